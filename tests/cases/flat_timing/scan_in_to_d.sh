#!/usr/bin/env bash
# Bad input for make flat-timing-selftest: a copy of the top's final netlist in which the first
# scan flop's D input is taken from scan_in[0], so that a path from a scan input ends at a D pin.
# tests/cases/flat_timing/scan_in_to_d.sh NETLIST OUT
set -euo pipefail
awk '
  !done && /^ *SDFH/ { inside = 1 }
  inside && !done && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(scan_in[0])"); done = 1 }
  inside && /;/ { inside = 0 }
  { print }
  END { if (!done) exit 1 }
' "$1" > "$2"
