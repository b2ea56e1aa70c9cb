# ---------------------------------------------------------------
# liberty_shifted_early_arc.awk : early model 20 ps too fast
# ---------------------------------------------------------------

# Moves every entry of the rising clock-to-output table of res_data[0]
# 20 ps earlier and leaves every other line as it is.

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
  in_pin = ($0 ~ /pin\("res_data\[0\]"\)/)
}

in_pin && /cell_rise\(/ { in_rise = 1 }
in_rise && /values\("/ { in_values = 1 }

in_values {
  $0 = shift($0, -20.0)
  if ($0 ~ /\);/) {
    in_values = 0
    in_rise = 0
    shifted++
  }
}

{ print }

END {
  if (shifted != 1) {
    print "liberty_shifted_early_arc: shifted " shifted + 0 " tables, not 1" > "/dev/stderr"
    exit 1
  }
}
