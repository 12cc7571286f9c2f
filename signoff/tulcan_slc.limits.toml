# Tulcan-SLC sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# twice the planned 34,000 synthesized cells
cells = 68000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

# clocks
[[timing.clock]]
name = ["clk_e1"]
modes = ["func_e1", "func_t1", "scan_shift"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_t1"]
modes = ["func_e1", "func_t1", "scan_shift"]
period_ns = 12.953
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_e1", "func_t1"]
uncertainty_ns = [0.05, 0.35]
optional = true

[[timing.clock]]
name = ["clk_host"]
modes = ["func_e1", "func_t1", "scan_shift"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_bp"]
modes = ["func_e1", "func_t1", "scan_shift"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func_e1", "func_t1", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# clock and asynchronous inputs
[[timing.port]]
name = ["clk_e1", "clk_t1", "clk_host", "clk_bp", "scan_clk"]
modes = ["func_e1", "func_t1", "scan_shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["rst_core_n", "rst_host_n", "rst_bp_n", "rate_sel"]
modes = ["func_e1", "func_t1", "scan_shift"]
driver = "sky130_fd_sc_hd__buf_4"

# highway, to core_clk
[[timing.port]]
name = ["hwy_*"]
modes = ["func_e1", "func_t1"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# host link, to clk_host
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func_e1", "func_t1"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# backplane bus, to clk_bp
[[timing.port]]
name = ["bp_*"]
modes = ["func_e1", "func_t1"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# scan capture: the capture cycle of the scan test, with test_mode at 1, scan_en at 0 and every tree
# on scan_clk; the same clocks, drivers and tester budgets as in scan shift. optional = true lets these
# entries bind nothing before the mode exists; once it exists they bind it.
[[timing.clock]]
name = ["clk_e1"]
modes = ["scan_capture"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.35]
optional = true

[[timing.clock]]
name = ["clk_t1"]
modes = ["scan_capture"]
period_ns = 12.953
uncertainty_ns = [0.05, 0.35]
optional = true

[[timing.clock]]
name = ["clk_host"]
modes = ["scan_capture"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]
optional = true

[[timing.clock]]
name = ["clk_bp"]
modes = ["scan_capture"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.35]
optional = true

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]
optional = true

[[timing.port]]
name = ["clk_e1", "clk_t1", "clk_host", "clk_bp", "scan_clk"]
modes = ["scan_capture"]
driver = "sky130_fd_sc_hd__clkbuf_8"
optional = true

[[timing.port]]
name = ["rst_core_n", "rst_host_n", "rst_bp_n", "rate_sel"]
modes = ["scan_capture"]
driver = "sky130_fd_sc_hd__buf_4"
optional = true

[[timing.port]]
name = ["*"]
modes = ["scan_capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0
optional = true

# every port in scan shift, to scan_clk
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# scan ports outside scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func_e1", "func_t1"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# sustained highway throughput, from the workload run
[[goal]]
figure = "bench_rx_bytes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_bytes_per_cycle"
min = 1.0

# outline frozen at RTL freeze: 45% utilization in a 3:2 rectangle (die 3,178.36 x 2,125.28 um)
[[goal]]
figure = "die_area_um2"
max = 6754905
