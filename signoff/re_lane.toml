include = "signoff/re_lane.limits.toml"
design = "designs/re_lane.json"

[files]
synth = "build/re_lane/results/asap7/re_lane/base/1_2_yosys.v"
odb = "build/re_lane/results/asap7/re_lane/base/6_final.odb"
gds = "build/re_lane/results/asap7/re_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/re_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/re_lane_shift.sdc"]

# Partition budgets (doc/partitions.rst): every boundary signal is registered on both sides, and
# the top keeps 700 ps of the cycle for its flop and its repeated wire to the lane's pin.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]

# Only simulated: the lane is tested where it stands in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement and put in clock-branch order after the clock tree"

# Structure
[[allow]]
what = "constant_output"
names = ["ldec_data[49]", "ldec_data[50]", "ldec_data[51]"]
reason = "a shape's rate stays below 2^17 in 1/32 bit (about 88,000 at most), so the top three bits of R are 0"

[[allow]]
what = "unread_input"
names = ["lfin_data[12]"]
reason = "colZeroFlag of 8x8 block 0 decides only that block's direct vectors, and block 0 is on neither the bottom row nor the right column that the neighbour data keep"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, open while clk is low, where a chain passes between clock branches of different arrival. With scan_en at 0 the next flop's scan mux blocks their output"

# RTL registers with no flip-flop of their name in the synthesised lane (runs/retimed_registers.txt).
# What they feed rests on the random runs. scripts/retimed_proofs.sh proves the cost unit's constants
# and merged pairs.
[[retimed]]
registers = ["u_ctx.committed[6]", "u_ctx.committed[18]", "u_ctx.intra_pred_q"]
reason = "Contexts 20 and 35 take only the last bins of an intra 16x16 suffix, which intra_pred_q selects, and no price or bank load reads them. ABC finds that no other index of the context array reaches these flops, and they are removed as unused."

[[retimed]]
registers = ["u_ctx.gen_bank[0].regs[28]", "u_ctx.gen_bank[0].regs[29]", "u_ctx.gen_bank[1].regs[28]",
             "u_ctx.gen_bank[1].regs[29]", "u_ctx.gen_bank[2].regs[28]", "u_ctx.gen_bank[2].regs[29]"]
reason = "Only the 8x8 walk's bank prices sub_mb_type, so entries 28 and 29 of the other banks are loaded at MB start and never read. ABC finds that the mb_type index never reaches them, and they are removed as unused."

[[retimed]]
registers = ["u_seq.fin_data_q[12]", "commit_col_zero[0]"]
reason = "The colZeroFlag of 8x8 block 0 is registered with the final decision but never read, because block 0 is on neither the bottom row nor the right column that the neighbour data keep."

[[retimed]]
registers = ["u_cost.acc_present[0]", "u_cost.c_present[0]", "u_cost.b_ref[0]", "u_cost.b1_ref[0]", "u_cost.b2_ref[0]"]
reason = "These flops have no reset and are only ever loaded with 1, because reference 0 is always present and multiplier B takes references 1 and 3. Yosys ties them to 1."

[[retimed]]
registers = ["copy_lst", "copy_ref[1]", "copy_sub_type[1]", "u_cost.best[0]", "u_cost.best[3]"]
reason = "The key of the step best holds the same reference, list and sub-type as best_ref, best_lst and best_sub_type, loaded under the same enable, so Yosys keeps one flop of each pair."
