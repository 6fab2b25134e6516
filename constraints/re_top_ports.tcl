# Port budgets of re_top against the mean clock arrival, shared by both modes

set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Candidate stream
set_input_delay {*}$main -max 390 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$main -max 390 [get_ports cand_ready]
set_output_delay {*}$main -min 0 [get_ports cand_ready]

# Decisions
set_input_delay {*}$main -max 500 [get_ports dec_ready]
set_input_delay {*}$main -min 0 [get_ports dec_ready]
set_output_delay {*}$main -max 500 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {dec_valid dec_data[*]}]

# Final decisions
set_input_delay {*}$main -max 555 [get_ports {fin_valid fin_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {fin_valid fin_data[*]}]

# AHB-Lite, ahb_hresetn included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Lane decision beats
# A shape's rate stays below 2^17 in 1/32 bit (about 88,000 at most), so the lane drives the top
# three bits of R (decision beat bits 51 to 49) from tie cells and its timing view has no arc to
# them. The merge's flops behind them would otherwise be unconstrained.
set_case_analysis 0 [get_pins {u_lane*/ldec_data[49] u_lane*/ldec_data[50] u_lane*/ldec_data[51]}]
