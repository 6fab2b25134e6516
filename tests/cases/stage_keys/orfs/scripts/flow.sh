#!/bin/sh
# Stand-in for ORFS's step runner: notes the step, then writes a result from its inputs and hooks
stem=$1
shift 2
mkdir -p "$RESULTS_DIR" "$LOG_DIR"
echo "$stem" >> "$WORK_HOME/ran.log"
echo "$stem" > "$LOG_DIR/$stem.log"
if [ "${STUB_FAIL:-}" = "$stem" ]; then
  echo "flow.sh: $stem failed as asked" >&2
  exit 1
fi
hooks=$(env | sed -n 's/^[A-Z_]*_TCL=//p' | sort)
{ echo "$stem"; cat "$@" $hooks 2>/dev/null | cksum; } > "$RESULTS_DIR/$stem.odb"
