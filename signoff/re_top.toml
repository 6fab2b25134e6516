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
reason = "the scan chains are stitched by location after global placement and put in clock-branch order after the clock tree"

# Structure: fields that the interface reserves
[[allow]]
what = "constant_output"
names = ["dec_data[113]", "dec_data[114]", "dec_data[115]", "dec_data[116]", "dec_data[117]", "dec_data[118]", "dec_data[119]", "dec_data[120]", "dec_data[121]", "dec_data[122]", "dec_data[123]", "dec_data[124]", "dec_data[125]"]
reason = "reserved bits of the decision beat, driven 0 as the interface states"

[[allow]]
what = "unread_input"
names = ["fin_data[18]", "fin_data[19]", "fin_data[20]", "fin_data[21]", "fin_data[22]", "fin_data[23]", "fin_data[24]", "fin_data[25]", "fin_data[26]", "fin_data[27]", "fin_data[28]", "fin_data[29]", "fin_data[30]", "fin_data[31]", "fin_data[32]", "fin_data[33]", "fin_data[34]", "fin_data[35]", "fin_data[36]", "fin_data[37]", "fin_data[38]", "fin_data[39]", "fin_data[40]", "fin_data[41]", "fin_data[42]", "fin_data[43]", "fin_data[44]", "fin_data[45]", "fin_data[46]", "fin_data[47]"]
reason = "reserved bits of the final decision, which the interface leaves unread"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 16 bits, so the upper half of a write is dropped"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only HTRANS[1] is decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, open while their clock is low, where a chain passes between clock branches of different arrival or between the north and south trees of clk. With scan_en at 0 the next flop's scan mux blocks their output"

# Crossings between clk, hclk and sens_clk
[[crossing]]
scheme = "synchroniser"
from = ["busy_q", "u_intake.held", "u_intake.stop_ack", "u_regs.stop_req", "u_regs.tsens_enable", "u_tsens.alarm"]
reason = "level signals through two-flop synchronisers: lane busy, intake held and stopped, stop request, sensor enable, sensor alarm"

[[crossing]]
scheme = "synchroniser"
from = ["gen_mb_events[*].u_mb_events.req", "gen_mb_events[*].u_mb_events.ack", "u_drop_events.req", "u_drop_events.ack", "u_tsens_if.req", "u_tsens_if.ack"]
reason = "request and acknowledge of four-phase handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_sync.meta"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["sens_rst_n"]
to = ["u_sens_rst_sync.u_sync.meta"]
modes = ["func"]
reason = "sens_rst_n is asserted asynchronously and released through the sens_clk reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_tsens_if.code_value"]
to = ["u_regs.tsens_code"]
reason = "the sensor code is held while its handshake request is up, and hclk loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["gen_mb_events[*].u_mb_events.add_count"]
to = ["u_regs.mb_count"]
reason = "the count to add is held while its handshake request is up, and hclk adds it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_drop_events.add_count"]
to = ["u_regs.fin_drops"]
reason = "the count to add is held while its handshake request is up, and hclk adds it on the synchronised request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is held at 0, and every path from a scan input ends at a scan flop's SI, through each lane's scan_in for chains 0 to 15, which the flop's scan mux then leaves unselected; make flat-timing proves both halves on the final netlists. The functional SDC therefore takes the setup check off these paths (set_false_path -setup) and keeps their hold check, and shift mode times them at its own period"

[[crossing]]
scheme = "static"
from = ["u_lambda.gen_entry[*].value"]
to = ["u_intake.lookup_lambda"]
reason = "a lambda entry can be written only while STATUS.STOPPED holds the intake closed. lookup_lambda follows the table every cycle, but a lane's lambda register takes it only in the cycle after an MB's first beat, which the intake accepts only while open, so the value taken never changes while clk reads it"
