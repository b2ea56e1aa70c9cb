# ---------------------------------------------------------------
# liberty_shifted_arc.awk : model with one setup arc 20 ps late
# ---------------------------------------------------------------

# Moves the rising setup constraint of smp_in[17] against clk by 20 ps
# and leaves every other line as it is.

/^ *pin\("/ {
  in_pin = ($0 ~ /pin\("smp_in\[17\]"\)/)
}

in_pin && /timing_type : setup_rising;/ { in_setup = 1 }
in_pin && /timing_type : hold_rising;/  { in_setup = 0 }
in_pin && in_setup && /rise_constraint/ { in_rise = 1 }

in_rise && /values\("/ {
  match($0, /"[-0-9.]+"/)
  value = substr($0, RSTART + 1, RLENGTH - 2) + 20.0
  $0 = substr($0, 1, RSTART - 1) sprintf("\"%.5f\"", value) substr($0, RSTART + RLENGTH)
  in_rise = 0
  in_setup = 0
  shifted++
}

{ print }

END {
  if (shifted != 1) {
    print "liberty_shifted_arc: shifted " shifted + 0 " arcs, not 1" > "/dev/stderr"
    exit 1
  }
}
