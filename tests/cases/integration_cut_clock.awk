# ---------------------------------------------------------------
# integration_cut_clock.awk : hclk register line cut short
# ---------------------------------------------------------------

# The line keeps its first fields and loses the latest arrival.
/^hclk +registers / {
  sub(/ +latest .*$/, "")
}

{ print }
