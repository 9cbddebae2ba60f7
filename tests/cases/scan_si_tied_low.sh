#!/bin/bash
# Ties the SI pin of the 5000th scan flop in the netlist low.
set -euo pipefail
awk -v target=5000 '
  /^ SDFH/ { flop++ }
  flop == target && !done && /\.SI\(/ { done = sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") }
  { print }
  END { if (!done) exit 1 }
' "$1" > "$2"
