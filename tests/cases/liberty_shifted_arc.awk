# ---------------------------------------------------------------
# liberty_shifted_arc.awk : model with one setup table 20 ps late
# ---------------------------------------------------------------

# Moves every entry of the rising setup table of smp_in[17] against clk
# by 20 ps and leaves every other line as it is.

function shift(line, amount,    head, count, values, i, text) {
  head = ""
  while (match(line, /"[^"]+"/)) {
    count = split(substr(line, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) {
      text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + amount)
    }
    head = head substr(line, 1, RSTART) text "\""
    line = substr(line, RSTART + RLENGTH)
  }
  return head line
}

/^ *pin\("/ {
  in_pin = ($0 ~ /pin\("smp_in\[17\]"\)/)
}

in_pin && /timing_type : setup_rising;/ { in_setup = 1 }
in_pin && /timing_type : hold_rising;/  { in_setup = 0 }
in_pin && in_setup && /rise_constraint/ { in_rise = 1 }
in_rise && /values\("/ { in_values = 1 }

in_values {
  $0 = shift($0, 20.0)
  if ($0 ~ /\);/) {
    in_values = 0
    in_rise = 0
    in_setup = 0
    shifted++
  }
}

{ print }

END {
  if (shifted != 1) {
    print "liberty_shifted_arc: shifted " shifted + 0 " tables, not 1" > "/dev/stderr"
    exit 1
  }
}
