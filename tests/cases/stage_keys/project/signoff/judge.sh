#!/bin/sh
# Stand-in sign-off: notes the run, passes unless STUB_VERDICT names this run
name=$1
mkdir -p "$2/verdict"
echo "$name" >> "$2/judged.log"
if [ "${STUB_VERDICT:-}" = "$name" ]; then
  echo "$name FAIL" > "$2/verdict/$name.txt"
  exit 1
fi
echo "$name PASS" > "$2/verdict/$name.txt"
