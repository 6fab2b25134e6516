# re_top, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Every clock shifts at 100 MHz; they stay asynchronous to each other.
set main_period 10000
set fabric_period 10000
set sensor_period 10000
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name sens_clk -period $sensor_period [get_ports sens_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/re_derate.tcl

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# Scan ports
# The west-edge scan pins reach u_lane2 across the die, so they get 40% of the shift period.
set scan_budget 4000
source constraints/re_top_scan.tcl

source constraints/re_top_ports.tcl
source constraints/re_top_crossings.tcl
