# re_top, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
set main_period 1111
set fabric_period 3333
set sensor_period 40000
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name sens_clk -period $sensor_period [get_ports sens_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/re_derate.tcl

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan
if {[info exists ::flow_scan]} {
  # The flow leaves scan_en free, so that the shift paths through SI stay timed at the functional
  # periods and get their hold repair. scan_en itself is held by case analysis in both modes, so
  # its own paths are never timed.
  set_false_path -from [get_ports scan_en]
} else {
  # Functional mode holds scan_en low.
  set_case_analysis 0 [get_ports scan_en]
}

# The scan ports stay timed in this mode with a third of the main period outside, so that every
# endpoint keeps a constraint; the shift mode gives them their own budget.
set scan_budget 370
source constraints/re_top_scan.tcl
# Scan inputs carry no data in this mode: scan_en is held at 0, and every path from a scan input
# ends at a scan flop's SI, which the flop's scan mux then leaves unselected. The kit's scan flop
# Liberty also checks SI without a condition on SE, so the timer would hold these paths to the
# 1.111 ns period (flat timing of the fifth pass: -80 ps on scan_in[8] to u_lane2's first scan
# flop). make flat-timing proves both halves on the final netlists: in shift every endpoint of a
# path from a scan input is an SI or a scan output, in func every SE pin is at 0. The hold check
# stays, and shift mode times the same paths at its own period. The flow keeps the setup check
# too, so that its repair sees the paths as before.
if {![info exists ::flow_scan]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

source constraints/re_top_ports.tcl
source constraints/re_top_crossings.tcl
