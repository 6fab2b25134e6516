#!/bin/sh
# Stand-in ECO stage: starts again from the finished block that it kept on its first run
results=$1
echo blk-eco >> "$2"
if [ -f "$results/6_final_eco_base.odb" ]; then
  cp "$results/6_final_eco_base.odb" "$results/6_final.odb"
else
  cp "$results/6_final.odb" "$results/6_final_eco_base.odb"
fi
cat "$(dirname "$0")/eco.tcl" | cksum >> "$results/6_final.odb"
