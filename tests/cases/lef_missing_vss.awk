# ---------------------------------------------------------------
# lef_missing_vss.awk : abstract without its ground pin
# ---------------------------------------------------------------

/^ *PIN VSS *$/ { in_pin = 1; removed++ }

!in_pin { print }

in_pin && /^ *END VSS *$/ { in_pin = 0 }

END {
  if (!removed) {
    print "lef_missing_vss: no PIN VSS" > "/dev/stderr"
    exit 1
  }
}
