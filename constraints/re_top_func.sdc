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

source constraints/re_top_ports.tcl
source constraints/re_top_crossings.tcl
