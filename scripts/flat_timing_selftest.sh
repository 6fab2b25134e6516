#!/usr/bin/env bash
# Bad inputs for make flat-timing: each run must fail, and fail for its own reason.
# scripts/flat_timing_selftest.sh [OUT]; reads the final netlists and the sign-off runs' SPEF.
set -u
cd "$(dirname "$0")/.."
out=${1:-build/flat_timing_selftest}
mkdir -p "$out"
top_netlist=build/re_top/results/asap7/re_top/base/6_final.v
lane_netlist=build/re_lane/results/asap7/re_lane/base/6_final.v
top_spef=build/signoff/re_top/parasitics/SS.spef
for file in "$top_netlist" "$lane_netlist" "$top_spef"; do
  if [ ! -s "$file" ]; then echo "FAIL: $file is missing" >&2; exit 1; fi
done

# Inputs of the bad cases
sed 's/^module re_lane\b/module re_lane_renamed/' "$lane_netlist" > "$out/lane_renamed.v"
head -c $(( $(stat -c %s "$top_spef") / 2 )) "$top_spef" > "$out/top_truncated.spef"
tests/cases/flat_timing/scan_in_to_d.sh "$top_netlist" "$out/top_scan_in_to_d.v"

status=0
# case: name, run, expected text in the failures, then the environment of the run
check() {
  local name=$1 run=$2 expected=$3
  shift 3
  rm -rf "${out:?}/$name"
  env "$@" FLAT_RUNS=$run FLAT_JOBS=4 scripts/flat_timing.sh "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  if [ $rc -ne 0 ] && grep -q -- "$expected" "$out/$name/$run.failures" 2>/dev/null; then
    echo "selftest $name: fails as it should ($expected)"
  else
    echo "FAIL: selftest $name: status $rc, '$expected' not among the failures"
    status=1
  fi
}
check missing_spef func_SS "missing input" FLAT_TOP_SPEF=/nonexistent/top.spef FLAT_LANE_SPEF=/nonexistent/lane.spef
check lane_renamed func_SS "does not link" FLAT_LANE_NETLIST="$out/lane_renamed.v" FLAT_PARASITICS=none
check truncated_spef func_SS "is not read\|no parasitics\|partial parasitics" \
  FLAT_TOP_SPEF="$out/top_truncated.spef" FLAT_LANE_SPEF=build/signoff/re_lane/parasitics/SS.spef
check scan_en_released func_SS "SE pins are not held at 0" \
  FLAT_SDC=tests/cases/flat_timing/func_scan_en_released.sdc FLAT_PARASITICS=none
check scan_in_to_d shift_SS "neither a scan flop's SI nor a scan output" \
  FLAT_TOP_NETLIST="$out/top_scan_in_to_d.v" FLAT_PARASITICS=none
exit $status
