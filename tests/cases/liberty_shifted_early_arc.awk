# ---------------------------------------------------------------
# liberty_shifted_early_arc.awk : early model 20 ps too fast
# ---------------------------------------------------------------

# Moves every value of the rising clock-to-output table of res_data[0]
# 20 ps earlier and leaves every other line as it is.

/^ *pin\("/ {
  in_pin = ($0 ~ /pin\("res_data\[0\]"\)/)
}

in_pin && /cell_rise\(/ { in_rise = 1 }

in_rise && /values\("/ {
  match($0, /"[^"]+"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  line = ""
  for (i = 1; i <= count; i++) {
    line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] - 20.0)
  }
  $0 = substr($0, 1, RSTART) line substr($0, RSTART + RLENGTH - 1)
  in_rise = 0
  shifted++
}

{ print }

END {
  if (shifted != 1) {
    print "liberty_shifted_early_arc: shifted " shifted + 0 " tables, not 1" > "/dev/stderr"
    exit 1
  }
}
