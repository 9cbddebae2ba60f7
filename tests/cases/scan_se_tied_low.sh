#!/bin/bash
# Ties the SE pin of the 5000th scan flop in the netlist low, so that it captures D while the chain shifts.
set -euo pipefail
awk -v target=5000 '
  /^ SDFH/ { flop++ }
  flop == target && !done && /\.SE\(/ { done = sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") }
  { print }
  END { if (!done) exit 1 }
' "$1" > "$2"
