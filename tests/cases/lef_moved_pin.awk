# ---------------------------------------------------------------
# lef_moved_pin.awk : abstract with one east sample pin moved
# ---------------------------------------------------------------

# Moves every shape of smp_out[17] up by one sample pin pitch (0.288 um),
# onto the offset of bit 18.

/^ *PIN / { in_pin = ($2 == "smp_out[17]") }

in_pin && /^ *RECT / {
  $3 = sprintf("%.3f", $3 + 0.288)
  $5 = sprintf("%.3f", $5 + 0.288)
  $0 = "        " $0
  moved++
}

{ print }

END {
  if (!moved) {
    print "lef_moved_pin: smp_out[17] has no shape" > "/dev/stderr"
    exit 1
  }
}
