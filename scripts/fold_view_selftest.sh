#!/usr/bin/env bash
# The derate fold on its own test inputs (tests/cases/view_fold): the good table folds and moves
# every check and delay table of the view, each bad one stops the fold.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/view_fold
out=${1:-build/fold_view_selftest}
mkdir -p "$out"
status=0

if python3 flow/scripts/fold_view_derates.py $cases/plain_fast.lib $cases/good.txt --corner fast \
     --out "$out/good.lib" > "$out/good.log" 2>&1 &&
   grep -q "2 delay, 2 hold, 2 setup tables moved" "$out/good.log"; then
  echo "PASS: good.txt folds"
else
  echo "FAIL: good.txt does not fold as expected"; cat "$out/good.log"; status=1
fi

for bad in missing_row bad_number loosen against_corner extra_row; do
  if python3 flow/scripts/fold_view_derates.py $cases/plain_fast.lib $cases/$bad.txt --corner fast \
       --out "$out/$bad.lib" > "$out/$bad.log" 2>&1; then
    echo "FAIL: $bad.txt folded"; status=1
  elif grep -q "^fold_view_derates: " "$out/$bad.log"; then
    echo "PASS: $bad.txt stops the fold ($(tail -1 "$out/$bad.log"))"
  else
    echo "FAIL: $bad.txt stopped the fold without its message"; cat "$out/$bad.log"; status=1
  fi
done
exit $status
