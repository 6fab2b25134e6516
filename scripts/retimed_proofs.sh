#!/usr/bin/env bash
# Induction proofs for the cost unit's registers listed under [[retimed]] in signoff/re_lane.toml.
# Each claim in tests/cases/retimed/*.ys must be proved; each false claim among them (a name ending
# in _false) must fail, so that a proof that passes on anything is seen. The folder of claims may be
# given as the first argument.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/retimed_proofs
mkdir -p "$out"
cd "$root"
cases=${1:-tests/cases/retimed}
status=0

for script in "$cases"/*.ys; do
  name=$(basename "$script" .ys)
  log=$out/$name.log
  yosys -q -l "$log" -s "$script" > /dev/null 2>&1
  proved=$(grep -c 'Induction step proven: SUCCESS!' "$log")
  failed=$(grep -c -e 'proof failed' -e 'FAIL!' "$log")
  claims=$(grep -c '^sat ' "$script")

  if [[ $name == *_false ]]; then
    if (( failed >= 1 && proved == 0 )); then
      echo "ok   $name: the false claim fails"
    else
      echo "FAIL $name: the false claim was not refuted ($log)"; status=1
    fi
  elif (( proved == claims && failed == 0 )); then
    echo "ok   $name: $proved of $claims proved"
  else
    echo "FAIL $name: $proved of $claims proved ($log)"; status=1
  fi
done

(( status == 0 )) && echo "RETIMED PROOFS PASS" || echo "RETIMED PROOFS FAIL"
exit $status
