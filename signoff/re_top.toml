include = ["signoff/re_top.limits.toml", "signoff/re_top_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/re_top/results/asap7/re_top/base/1_2_yosys.v"
odb = "build/re_top/results/asap7/re_top/base/6_final.odb"
gds = "build/re_top/results/asap7/re_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/re_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/re_top_shift.sdc"]

# Shift-mode budgets: the specification's limits give the port budgets for the functional mode only.
# Shift keeps the same budgets on the functional ports, and the scan ports get 40% of the 10 ns
# shift period on each side, since they reach the west edge directly.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fin_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor.sv"]

[[macro]]
name = "re_lane"
lef = "build/re_lane/views/re_lane.lef"
gds = "build/re_lane/results/asap7/re_lane/base/6_final.gds"
lib = { slow = "build/re_lane/views/re_lane_slow.lib", typical = "build/re_lane/views/re_lane_typical.lib", fast = "build/re_lane/views/re_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"
