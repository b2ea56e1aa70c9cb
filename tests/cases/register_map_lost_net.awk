# ---------------------------------------------------------------
# register_map_lost_net.awk : flip-flop table with one unknown net
# ---------------------------------------------------------------

# Renames the output net of the first flip-flop of the table, as a
# table of another database would name it.

BEGIN { FS = OFS = "," }

/^#/ || $1 == "instance" || $4 == "spare" || done { print; next }

{
  $8 = $8 "_lost"
  done = 1
  print
}

END {
  if (!done) {
    print "register_map_lost_net.awk: table has no flip-flop" > "/dev/stderr"
    exit 1
  }
}
