# Clock crossings and asynchronous ports of re_top, shared by both modes. The mode sets
# main_period, fabric_period and sensor_period (ps) before it sources this file.

# clk and hclk cross through two-flop synchronisers, four-phase handshakes with held data, and the
# lambda table, which is written only while the intake is stopped. Each path is bounded by the
# faster period, so that held data settle before the synchronised request is seen.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous clocks: no hold relation between them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hclk and sens_clk cross through the sensor interface: the enable through a two-flop
# synchroniser, each code by a four-phase handshake with held data. Bounded by the hclk period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sens_clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks hclk]
# Asynchronous clocks: no hold relation between them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sens_clk]
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks hclk]

# rst_n and sens_rst_n may assert at any time and enter two-flop synchronisers; they are bounded
# by their own clock's period.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival sens_clk] 0 [get_ports sens_rst_n]
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $sensor_period -ignore_clock_latency -from [get_ports sens_rst_n]
# Asynchronous reset inputs: no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n sens_rst_n}]

# Over-temperature alarm
# The alarm leaves the sensor macro with no clock. It goes straight to the west edge, where the chip
# synchronises it, and to the status synchroniser on hclk. Both paths are bounded to one fabric
# period so that they stay direct routes; hold does not apply to an unclocked source.
set_max_delay $fabric_period -ignore_clock_latency -from [get_pins u_tsens/alarm]
set_false_path -hold -from [get_pins u_tsens/alarm]
