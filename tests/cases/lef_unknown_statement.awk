# ---------------------------------------------------------------
# lef_unknown_statement.awk : abstract with one statement the check cannot read
# ---------------------------------------------------------------

# Adds a property statement to smp_in[0]. The check must refuse the file
# rather than skip the line.

{ print }

/^ *PIN smp_in\[0\]$/ {
  print "    PROPERTY feedthrough 1 ;"
  added++
}

END {
  if (!added) {
    print "lef_unknown_statement: no PIN smp_in[0]" > "/dev/stderr"
    exit 1
  }
}
