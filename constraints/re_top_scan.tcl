# Scan ports of re_top by chain clock: chains 0 to 17 on clk, 18 on hclk, 19 on sens_clk.
# The mode sets scan_budget (ps) before it sources this file.
set chain_clocks {clk {0 17} hclk {18 18} sens_clk {19 19}}
dict for {clock range} $chain_clocks {
  lassign $range first last
  set inputs {}
  set outputs {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend inputs "scan_in\[$index\]"
    lappend outputs "scan_out\[$index\]"
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $scan_budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}
