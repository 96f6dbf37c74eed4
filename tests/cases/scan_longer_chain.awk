# Deliberately bad input for scan-bad-frm_slice and scan-bad-bartin_frm: the stitched chain
# lengths, with chain CHAIN (counted from 0) one flop longer.
NR == CHAIN + 1 {
  $1 += 1
  changed = 1
}

{ print }

END {
  if (!changed) {
    print "no chain " CHAIN " in the lengths" > "/dev/stderr"
    exit 1
  }
}
