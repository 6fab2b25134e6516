#!/usr/bin/env bash
# Four-state reset simulation of re_top in Icarus; extra arguments go to vvp as plusargs.
# Icarus does not read every SystemVerilog form of the RTL, so Yosys first elaborates it
# (processes only, no optimisation across registers) into plain Verilog.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/reset_x
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
seq_model=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/*SEQ*.v | head -n 1)
files=$(python3 -c 'import json; print(" ".join(json.load(open("'"$root"'/design.json"))["files"]))')
cd "$root"
echo "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule" > "$out/icg_box.v"
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -sv -lib views/fakeram_256x64.sv views/fakeram7_128x64.sv views/thermal_sensor.sv
  read_verilog -lib $out/icg_box.v
  read_slang --ignore-assertions $files
  hierarchy -top re_top
  proc
  opt_clean
  bwmuxmap
  bmuxmap
  demuxmap
  write_verilog -noattr $out/re_top_elab.v
" || { echo "RESET_X FAIL: elaboration"; exit 1; }
iverilog -g2012 -o "$out/reset_x.vvp" -s re_reset_x_tb \
  views/fakeram_256x64.sv views/fakeram7_128x64.sv views/thermal_sensor.sv "$seq_model" \
  "$out/re_top_elab.v" tb/re_reset_x_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET_X FAIL: compile"; exit 1; }
vvp -n "$out/reset_x.vvp" "$@" | tee "$out/run.log"
grep -q '^RESET_X PASS$' "$out/run.log" && ! grep -q 'RESET_X FAIL' "$out/run.log"
