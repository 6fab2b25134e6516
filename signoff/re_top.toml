include = "signoff/re_top.limits.toml"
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

[[timing.analog_port]]
name = ["temp_alarm"]
reason = "the sensor's over-temperature alarm goes from the macro to the west edge with no logic; it is asynchronous"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"
