#!/usr/bin/env bash
# Bad inputs for scripts/view_budget_check.sh: tests/cases/view_budget/selftest.sh LEVEL SS|FF VIEW OUT
# The view itself is checked first, and its verdict is printed. A copy with one check arc raised by
# 5 ps must then fail, with its group's slack exactly 5 ps lower, and a missing view and
# own-timing results cut short must fail too.
set -u
cd "$(dirname "$0")/../../.."
if [ $# -ne 4 ]; then
  echo "usage: tests/cases/view_budget/selftest.sh re_lane|re_top SS|FF VIEW.lib OUT" >&2
  exit 2
fi
level=$1 corner=$2 view=$3 out=$4
mkdir -p "$out"

scripts/view_budget_check.sh "$level" "$corner" "$view" "$out/good" > "$out/good.log" 2>&1
rc=$?
if [ ! -s "$out/good/view.csv" ] || ! grep -q "^status,PASS" "$out/good/own.csv" "$out/good/view.csv" 2>/dev/null; then
  echo "FAIL: selftest good: the sessions did not finish (status $rc, see $out/good.log)"
  exit 1
fi
echo "selftest good: the check on the view itself ends with status $rc ($(tail -1 "$out/good.log"))"

# The judged check's worst input port, whose arc the bad view raises, so that its group's slack
# drops by exactly 5 ps. A group where the view does not read above the level's own slack comes
# first, since the drop then widens the difference.
check=$([ "$corner" = SS ] && echo setup || echo hold)
read -r slack own group port < <(awk -F, -v check="$check" '
  $1 == "worst" && $3 == "in" && $5 == check { key = FILENAME ~ /own/ ? "own" : "view"; slack[key, $2] = $6; start[key, $2] = $7; groups[$2] = 1 }
  END { for (group in groups) print (slack["view", group] > slack["own", group]), slack["view", group], slack["own", group], group, start["view", group] }
' "$out/good/own.csv" "$out/good/view.csv" | sort -k1,1n -k2,2g | head -1 | cut -d' ' -f2-)
if [ -z "${port:-}" ] || [ -z "${own:-}" ]; then
  echo "FAIL: selftest: no $check row of an input group in both sessions under $out/good"
  exit 1
fi
python3 tests/cases/view_budget/move_check_arc.py "$view" "$port" "$check" 5 "$out/moved.lib" || exit 1
head -n -1 "$out/good/own.csv" > "$out/own_cut.csv"

status=0
# case: name, view, expected text in the output, then the environment of the run
case_fails() {
  local name=$1 case_view=$2 expected=$3
  shift 3
  env "$@" scripts/view_budget_check.sh "$level" "$corner" "$case_view" "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  if [ $rc -ne 0 ] && grep -qF -- "$expected" "$out/$name.log"; then
    echo "selftest $name: fails as it should ($(grep -m1 -F -- "$expected" "$out/$name.log"))"
  else
    echo "FAIL: selftest $name: status $rc, '$expected' not in $out/$name.log"
    status=1
  fi
}
case_fails moved_arc "$out/moved.lib" "view_budget_compare $corner: FAIL" VIEW_BUDGET_OWN="$out/good/own.csv"
moved=$(awk -F, -v group="$group" -v check="$check" '$1 == "worst" && $2 == group && $3 == "in" && $5 == check { print $6 }' \
  "$out/moved_arc/view.csv" 2>/dev/null)
if [ -n "$moved" ] && awk -v a="$slack" -v b="$moved" -v d=5 'BEGIN { e = a - b - d; exit !(e < 0.01 && e > -0.01) }'; then
  echo "selftest moved_arc: $group in $check reads $moved ps, against $slack ps with the view as written and $own ps in the level's own timing"
else
  echo "FAIL: selftest moved_arc: $group in $check reads '${moved}' ps, not 5 ps below $slack ps"
  status=1
fi
case_fails missing_view "$out/no_such_view.lib" "missing input" VIEW_BUDGET_OWN="$out/good/own.csv"
case_fails own_cut "$view" "did not pass" VIEW_BUDGET_OWN="$out/own_cut.csv"
exit $status
