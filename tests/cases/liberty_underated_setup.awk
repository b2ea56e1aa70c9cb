# ---------------------------------------------------------------
# liberty_underated_setup.awk : setup arcs without the derates
# ---------------------------------------------------------------

# Lowers every setup table of the smp_in pins by `shift` ps (given with
# -v), as a model written without the sign-off derates in its check arcs
# would hold them. Every other line is left as it is.

/^ *pin\("/ {
  in_pin = ($0 ~ /pin\("smp_in\[[0-9]+\]"\)/)
  in_setup = 0
}

in_pin && /timing_type : setup_/ { in_setup = 1 }
in_pin && /timing_type : hold_/  { in_setup = 0 }
in_pin && in_setup && /values\("/ { in_values = 1 }

in_values {
  line = $0
  out = ""
  while (match(line, /"[^"]+"/)) {
    count = split(substr(line, RSTART + 1, RLENGTH - 2), row, ",")
    text = ""
    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", row[i] - shift)
    out = out substr(line, 1, RSTART) text "\""
    line = substr(line, RSTART + RLENGTH)
    lowered++
  }
  print out line
  if ($0 ~ /\);/) in_values = 0
  next
}

{ print }

END {
  if (!shift || lowered < 36) {
    print "liberty_underated_setup: lowered " lowered + 0 " rows by " shift + 0 " ps" > "/dev/stderr"
    exit 1
  }
}
