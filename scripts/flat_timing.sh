#!/usr/bin/env bash
# Flat timing of re_top in both modes at both corners: scripts/flat_timing.sh [OUT]
set -u
cd "$(dirname "$0")/.."

export FLAT_OUT=${1:-${FLAT_OUT:-build/flat_timing}}
runs=${FLAT_RUNS:-"func_SS func_FF shift_SS shift_FF"}
jobs=${FLAT_JOBS:-4}
timeout=${FLAT_TIMEOUT:-1800}
sta=${STA:-sta}

# Four threads in all, shared by the sessions that run together
threads=$(( 4 / jobs ))
if [ "$threads" -lt 1 ]; then
  echo "FLAT_JOBS is $jobs; at most 4 sessions run together" >&2
  exit 1
fi
if ! command -v "$sta" >/dev/null; then
  echo "FAIL: $sta is not on PATH" >&2
  exit 1
fi

mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/*.csv "$FLAT_OUT"/*.failures

declare -A pids
status=0
finish_run() {
  local run=$1 rc
  wait "${pids[$run]}"
  rc=$?
  if [ "$rc" -eq 124 ]; then
    echo "FAIL: $run timed out after $timeout s" >>"$FLAT_OUT/$run.log"
  elif [ "$rc" -ne 0 ] || [ ! -s "$FLAT_OUT/$run.csv" ]; then
    echo "FAIL: $run ended with status $rc" >>"$FLAT_OUT/$run.log"
  fi
  if [ "$rc" -ne 0 ] || [ ! -s "$FLAT_OUT/$run.csv" ]; then
    status=1
  fi
}

started=()
for run in $runs; do
  mode=${run%_*}
  corner=${run#*_}
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_THREADS=$threads \
    timeout "$timeout" "$sta" -threads "$threads" -no_splash -exit scripts/flat_timing.tcl \
    >"$FLAT_OUT/$run.log" 2>&1 &
  pids[$run]=$!
  started+=("$run")
  if [ "${#started[@]}" -ge "$jobs" ]; then
    finish_run "${started[0]}"
    started=("${started[@]:1}")
  fi
done
for run in "${started[@]}"; do
  finish_run "$run"
done

# Summary of every run
{
  echo "mode,corner,parasitics,kind,group,wns_ns,tns_ns,count"
  for run in $runs; do
    if [ -s "$FLAT_OUT/$run.csv" ]; then
      tail -n +2 "$FLAT_OUT/$run.csv"
    else
      echo "${run%_*},${run#*_},,status,FAIL,,,"
    fi
  done
} >"$FLAT_OUT/summary.csv"
grep -h "^FAIL" "$FLAT_OUT"/*.log
grep -v ",check_setup," "$FLAT_OUT/summary.csv" | column -s, -t
exit $status
