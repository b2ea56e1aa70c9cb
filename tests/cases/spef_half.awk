# ---------------------------------------------------------------
# spef_half.awk : parasitics of every second net left out
# ---------------------------------------------------------------

# Drops each even *D_NET section up to its *END, so that the SPEF stays
# readable but half of the routed nets have no parasitics.

/^\*D_NET / { nets++; skip = (nets % 2 == 0) }

skip && /^\*END/ { skip = 0; next }

!skip { print }

END {
  if (nets < 2) {
    print "spef_half.awk: fewer than two nets in the SPEF" > "/dev/stderr"
    exit 1
  }
}
