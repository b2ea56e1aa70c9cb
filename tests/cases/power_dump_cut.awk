# ---------------------------------------------------------------
# power_dump_cut.awk : window dump cut after 100 times
# ---------------------------------------------------------------

# Ends the dump before its 101st time, as a full disk or a stopped
# simulation would leave it.

/^#[0-9]+$/ && ++times > 100 { exit }

{ print }

END {
  if (times <= 100) {
    print "power_dump_cut.awk: dump has 100 times or fewer" > "/dev/stderr"
    exit 1
  }
}
