# ---------------------------------------------------------------
# power_dump_real.awk : window dump with a real bench variable
# ---------------------------------------------------------------

# Declares a real variable under identifier #( and gives it a value at the
# first time, as job_cmd_ns[5] of the bench did in the dump of run r09.

{ print }

/\$scope module/ && !declared {
  print "  $var real 64 #( job_cmd_ns[5] $end"
  declared = 1
}

/^#[0-9]+$/ && !valued {
  print "r0 #("
  valued = 1
}

END {
  if (!declared || !valued) {
    print "power_dump_real.awk: no scope or no time in the dump" > "/dev/stderr"
    exit 1
  }
}
