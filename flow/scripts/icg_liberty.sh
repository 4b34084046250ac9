#!/bin/bash
# Copy of a kit sequential Liberty whose clock-gate output arcs carry no `when`
#
# The kit's ICG cells condition the falling GCLK arc on "(ENA) + (!ENA * SE)".
# With scan enable or test mode held at 1 by case analysis, OpenSTA then passes
# no clock through the gate, and the registers behind it go untimed in shift
# mode. Sign-off reads the cell without that condition, so the flow's repair
# and the flat timing check read this copy.
set -euo pipefail
source=$1
target=$2

awk '
  /^ *cell *\(/ { icg = ($0 ~ /ICG/) }
  /timing_type : combinational_fall;/ { fall = icg; print; next }
  fall && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { removed++; fall = 0; next }
  { fall = 0; print }
  END {
    if (removed == 0) {
      print "icg_liberty: no conditioned clock-gate arc found" > "/dev/stderr"
      exit 1
    }
    printf "icg_liberty: %d clock-gate arcs unconditioned\n", removed > "/dev/stderr"
  }
' "$source" > "$target.tmp"
mv "$target.tmp" "$target"
