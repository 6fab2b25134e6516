# re_lane, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/re_derate.tcl

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# Scan ports
# The top reaches the lane's scan pins from its west edge, so they get 40% of the shift period.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Boundary budgets, as in the functional mode
set lane_inputs [get_ports {rst_n stg_valid stg_rd_data[*] ldec_credit lfin_valid lfin_data[*]}]
set lane_outputs [get_ports {stg_release stg_rd_en stg_rd_addr[*] ldec_valid ldec_data[*] lfin_drop lmb_done lbusy}]
set_input_delay {*}$outside -max 700 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 700 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
