#!/usr/bin/env bash
# The derate fold on its own test inputs (tests/cases/view_fold): the good tables fold and move
# every check and delay table of the view, each bad one stops the fold.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/view_fold
out=${1:-build/fold_view_selftest}
mkdir -p "$out"
status=0

# The good view: every check arc a table over the three edges of edges_good.txt, the hold arc's
# rise at 80 ps being 1.52866 - 4.0
if python3 flow/scripts/fold_view_derates.py $cases/plain_fast.lib $cases/good.txt --edges $cases/edges_good.txt \
     --corner fast --out "$out/good.lib" > "$out/good.log" 2>&1 &&
   grep -q "2 delay, 2 hold, 2 setup tables moved" "$out/good.log" &&
   [ "$(grep -c 'constraint(view_input_edge)' "$out/good.lib")" -eq 4 ] &&
   grep -q 'values("3.62866, 2.52866, -2.47134")' "$out/good.lib"; then
  echo "PASS: good.txt folds"
else
  echo "FAIL: good.txt does not fold as expected"; cat "$out/good.log"; status=1
fi

# case table edges
fold_fails() {
  local name=$1 table=$2 edges=$3
  if python3 flow/scripts/fold_view_derates.py $cases/plain_fast.lib $cases/$table --edges $cases/$edges \
       --corner fast --out "$out/$name.lib" > "$out/$name.log" 2>&1; then
    echo "FAIL: $name folded"; status=1
  elif grep -q "^fold_view_derates: " "$out/$name.log"; then
    echo "PASS: $name stops the fold ($(tail -1 "$out/$name.log"))"
  else
    echo "FAIL: $name stopped the fold without its message"; cat "$out/$name.log"; status=1
  fi
}
for bad in missing_row bad_number loosen against_corner extra_row; do
  fold_fails $bad.txt $bad.txt edges_good.txt
done
for bad in edges_missing_row edges_short_row edges_extra_row; do
  fold_fails $bad.txt good.txt $bad.txt
done
exit $status
