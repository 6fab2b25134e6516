#!/usr/bin/env bash
# A level's timing view under the port budgets against the routed level's own timing:
# scripts/view_budget_check.sh LEVEL SS|FF VIEW [OUT]
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: scripts/view_budget_check.sh re_lane|re_top SS|FF VIEW.lib [OUT]" >&2
  exit 2
fi
level=$1
corner=$2
view=$3
out=${4:-build/view_budget/${level}_$corner}
timeout=${VIEW_BUDGET_TIMEOUT:-1800}
threads=${VIEW_BUDGET_THREADS:-2}
sta=${STA:-sta}

case $level in
  re_lane) groups=signoff/re_lane.toml ;;
  re_top) groups=signoff/re_top.limits.toml ;;
  *) echo "FAIL: the level is $level, not re_lane or re_top" >&2; exit 1 ;;
esac
case $corner in
  SS) lane_view=build/re_lane/views/re_lane_slow.lib ;;
  FF) lane_view=build/re_lane/views/re_lane_fast.lib ;;
  *) echo "FAIL: the corner is $corner, not SS or FF" >&2; exit 1 ;;
esac
if ! command -v "$sta" >/dev/null; then
  echo "FAIL: $sta is not on PATH" >&2
  exit 1
fi

# Sign-off's extraction of the corner when there is one, else the flow's
results=build/$level/results/asap7/$level/base
netlist=${VIEW_BUDGET_NETLIST:-$results/6_final.v}
spef=${VIEW_BUDGET_SPEF:-}
if [ -z "$spef" ]; then
  spef=build/signoff/$level/parasitics/$corner.spef
  [ -f "$spef" ] || spef=$results/6_final.spef
fi
for file in "$view" "$netlist" "$spef" "$groups" signoff/$level.toml constraints/${level}_func.sdc; do
  if [ ! -s "$file" ]; then
    echo "FAIL: missing input $file" >&2
    exit 1
  fi
done

mkdir -p "$out"
rm -f "$out"/budgets.txt "$out"/own.csv "$out"/view.csv "$out"/*.log
if ! python3 scripts/view_budget_spec.py signoff/$level.toml --groups "$groups" > "$out/budgets.txt"; then
  echo "FAIL: no budgets read from signoff/$level.toml" >&2
  exit 1
fi

# One session a side. VIEW_BUDGET_OWN names the results of an earlier own session to reuse.
export VIEW_BUDGET_LEVEL=$level VIEW_BUDGET_CORNER=$corner VIEW_BUDGET_SPEC=$out/budgets.txt \
  VIEW_BUDGET_THREADS=$threads
own=${VIEW_BUDGET_OWN:-}
if [ -z "$own" ]; then
  own=$out/own.csv
  VIEW_BUDGET_OUT=$own VIEW_BUDGET_WORK=$out VIEW_BUDGET_NETLIST=$netlist VIEW_BUDGET_SPEF=$spef \
    VIEW_BUDGET_SDC=constraints/${level}_func.sdc VIEW_BUDGET_LANE_VIEW=$lane_view \
    timeout "$timeout" "$sta" -threads "$threads" -no_splash -exit scripts/view_budget_own.tcl \
    > "$out/own.log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || [ ! -s "$own" ]; then
    echo "FAIL: the level's own session ended with status $rc (see $out/own.log)" >&2
    grep -h "^FAIL" "$out/own.log" >&2
    exit 1
  fi
fi
VIEW_BUDGET_OUT=$out/view.csv VIEW_BUDGET_WORK=$out VIEW_BUDGET_VIEW=$view VIEW_BUDGET_OWN=$own \
  timeout "$timeout" "$sta" -threads "$threads" -no_splash -exit scripts/view_budget_view.tcl \
  > "$out/view.log" 2>&1
rc=$?
if [ $rc -ne 0 ] || [ ! -s "$out/view.csv" ]; then
  echo "FAIL: the view's session ended with status $rc (see $out/view.log)" >&2
  grep -h "^FAIL" "$out/view.log" >&2
  exit 1
fi

python3 scripts/view_budget_compare.py "$own" "$out/view.csv" --corner "$corner" --spec "$out/budgets.txt" \
  | tee "$out/compare.txt"
exit "${PIPESTATUS[0]}"
