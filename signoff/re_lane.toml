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
reason = "the scan chains are stitched by location after global placement"
