# ---------------------------------------------------------------
# power_breakdown_nan_row.tcl : Clock row of the report unreadable
# ---------------------------------------------------------------

# The switching power of the report's Clock row reads nan, as a Liberty
# table without values would give. The row is changed in the captured
# text, where power_breakdown reads it, and must be refused.
rename ::sta::redirect_string_end ::sta::case_redirect_string_end
proc ::sta::redirect_string_end {} {
  set text [case_redirect_string_end]
  regsub -line {^(Clock\s+\S+\s+)\S+} $text {\1nan} text
  return $text
}
puts "case: switching power of the report's Clock row read as nan"
