# re_lane, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/re_derate.tcl

# Port drive and load
# The lane's timing views are written without the driving cell, because write_timing_model would
# add its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Scan
if {[info exists ::flow_scan] || [info exists ::timing_views]} {
  # The flow leaves scan_en free, so that the shift paths through SI stay timed at the functional
  # period and get their hold repair, and the timing views keep the scan arcs for the top's shift
  # mode. scan_en itself is held by case analysis in both modes, so its own paths are never timed.
  set_false_path -from [get_ports scan_en]
} else {
  # Functional mode holds scan_en low.
  set_case_analysis 0 [get_ports scan_en]
}

# The scan ports stay timed in this mode with the boundary budget of every other lane port, so that
# every endpoint keeps a constraint; the shift mode gives them their own budget.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Boundary budgets
# Every boundary signal is registered on both sides. The top owns 700 ps of each cycle for its
# launch or capture flop, wire and repeaters (doc/partitions.rst).
set lane_inputs [get_ports {rst_n stg_valid stg_rd_data[*] ldec_credit lfin_valid lfin_data[*]}]
set lane_outputs [get_ports {stg_release stg_rd_en stg_rd_addr[*] ldec_valid ldec_data[*] lfin_drop lmb_done lbusy}]
set_input_delay {*}$outside -max 700 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 700 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
