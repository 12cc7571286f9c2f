# reset inputs clear their own domain asynchronously and are released through synchronizers
set reset_ports [get_ports {rst_core_n rst_host_n rst_bp_n}]
set_input_delay 0.0 -clock $core_clock [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_host [get_ports rst_host_n]
set_input_delay 0.0 -clock clk_bp [get_ports rst_bp_n]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings are bounded by the shorter period, so the bits of a gray pointer reach the other side within one of its cycles
set core_period [get_property [get_clocks $core_clock] period]
set host_bound [expr {min($core_period, [get_property [get_clocks clk_host] period])}]

# the core and host resets also reach the first stage of a synchronizer in the other host FIFO half's clock,
# which then clears that half from its own edge, so the clears there are recovery and removal paths of that clock
set_max_delay $host_bound -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_host]
set_max_delay $host_bound -ignore_clock_latency -from [get_ports rst_host_n] -to [get_clocks $core_clock]

# core and host meet only at synchronizers (fifo gray pointers, live flags, resets) and at fifo words that the pointers hold
set_max_delay $host_bound -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_host]
set_max_delay $host_bound -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks $core_clock]

# each source's rate_sel synchronizer holds off the other's first stage
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_e1] -to [get_clocks clk_t1]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_t1] -to [get_clocks clk_e1]
set_false_path -hold -from [get_clocks clk_e1] -to [get_clocks clk_t1]
set_false_path -hold -from [get_clocks clk_t1] -to [get_clocks clk_e1]
