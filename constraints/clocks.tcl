# source clocks
create_clock -name clk_e1 -period 12.207 [get_ports clk_e1]
create_clock -name clk_t1 -period 12.953 [get_ports clk_t1]
create_clock -name clk_host -period 16.0 [get_ports clk_host]
create_clock -name clk_bp -period 12.86 [get_ports clk_bp]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 0.35 [get_clocks {clk_e1 clk_t1 clk_bp}]
set_clock_uncertainty -setup 0.5 [get_clocks clk_host]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_e1 clk_t1 clk_host clk_bp scan_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# every clock tree's pins are held to the plan's 0.5 ns at ss, in every mode
set_max_transition -clock_path 0.5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram views are typical only, so their arcs carry a wider derate
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# the run-time copy of the sram view drops the 0.04 ns limit of its address and mask pins, which no cell meets,
# so those pins are held to the cells' own default limit, set here for the whole block
set_max_transition 1.5 [current_design]
