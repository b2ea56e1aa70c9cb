# ---------------------------------------------------------------
# lef_m8_obstruction.awk : abstract with an M8 obstruction
# ---------------------------------------------------------------

# Adds an M8 rectangle over the whole outline to the obstruction, as the
# abstract writer does for a layer that holds any wire.

/^ *SIZE / { width = $2; height = $4 }

/^ *OBS *$/ { in_obs = 1 }

in_obs && /^ *END *$/ {
  print "    LAYER M8 ;"
  print "     RECT  0 0 " width " " height " ;"
  in_obs = 0
  added++
}

{ print }

END {
  if (!added || width == "") {
    print "lef_m8_obstruction: no OBS or no SIZE" > "/dev/stderr"
    exit 1
  }
}
