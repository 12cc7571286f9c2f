# kit
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $kit/sky130_fd_sc_hd_merged.lef
set macro_lefs [glob $kit/sky130_sram_*.lef]
set slow_libs [list $::env(SLOW_LIB) {*}[glob $kit/sky130_sram_*_TT_*.lib]]
set fast_libs [list $::env(FAST_LIB) {*}[glob $kit/sky130_sram_*_TT_*.lib]]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
# cells barred in synthesis and every layout stage; and2_0 puts npc so near its top edge that a cell
# in the row above breaks npc.2 (run fp6)
set dont_use {*probe* *lpflow* *sedf* *edf* sky130_fd_sc_hd__and2_0}
set_thread_count $::env(FLOW_THREADS)

# floorplan; the outline is frozen at 45% utilization of the first full pass's routed area,
# in whole sites and rows
set core_width 3158.36
set core_height 2105.28
set core_margin 10.0
set top_channel 27.2
set row_channel 150.0
set cluster_channel 200.0
# 60 um between side-by-side srams, over the 40 um minimum, also keeps their channel mouths routable
set macro_gap 60.0
set macro_halo 2.0
set tap_distance 14
set tap_row_width 14.0

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.4
set met5_pitch 54.4

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set trunk_nets {core_tree_root_*_clk core_tree_3_*_clk core_tree_2_*_clk}
set trunk_spacing {met3 0.6 met4 0.6}
set trunk_width {met3 0.3 met4 0.3}
set route_adjustments {}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3

# repair on extracted wires, with the kit's rules and via resistances, as sign-off reads them
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# fill
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# scan
set scan_chains 8
set asynchronous_inputs {rate_sel rst_core_n rst_host_n rst_bp_n}
# each chain runs back and forth over bands of ten rows
set scan_band 27.2
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_out_gate sky130_fd_sc_hd__and2_2

# the testbench's SRAM models, like the kit's own Verilog model of the macros, give read data 3 ns after
# the falling clock edge, where the Liberty views give 0.339 to 0.529 ns; the repairs time the reads at the
# model's delay (common.tcl, time_sram_reads), so that every path from an SRAM output keeps the timed
# simulation's margin as well as the view's
set sram_read_delay 3.0
set sram_count 9

# placement
set place_density 0.55
set place_seed 1
set port_buffer sky130_fd_sc_hd__buf_4
# beside each SRAM input: buf_4 gives under 0.1 ns of slew at ss into the pin and 20 um of wire
set sram_driver sky130_fd_sc_hd__buf_4
# cells kept a site apart from their neighbours at every legalization, as they break npc.2 beside some cells
set padded_cells {sky130_fd_sc_hd__conb_1}

# clock trees and the repair behind them
set tree_root sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set setup_margin 0.5
set hold_margin 0.1

# the core_clk tree, planned from the sinks' places; it starts at the mux's own first buffer, which is the
# combining gate's fixed load. a clock gate drives at most 0.022 pF: with 0.03 pF, gates took up to 0.54 ns
# at ss routed, their registers came out last, and the latest sink of run a3 was 3.864 ns
set core_tree_mux u_clk_rst.u_core_clock_mux.u_root/X
set core_tree_gate_cells sky130_fd_sc_hd__sdlclkp_*
set core_tree_plan_options {--leaf-size 16 --leaf-load 0.08 --gate-load 0.022 --level-load 0.25 --level-size 12 --top-count 80 --fan-size 14
    --buffer sky130_fd_sc_hd__clkbuf_16 --leaf-cell sky130_fd_sc_hd__clkbuf_16 --macro-cell sky130_fd_sc_hd__clkbuf_4
    --root-cells sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    --gate-cell sky130_fd_sc_hd__sdlclkp_4 --root-slew 0.3}
# the trunk tree (make's CORE_TREE=trunk, the default from release 1.4 on; attempt 3 of the run record): with
# the pins fixed at release 1.2's places, the star's 70 root wires crowded the cluster channel, the router ran
# two of them 0.3 to 0.45 mm down it on met2, and the latest sink came out at 3.86 ns at ss (run pins); the
# trunk runs one wire down the channel (3.37 ns, run pinsT). one clkbuf_16 beside the mux drives
# the trunk, 1,250 um of wire at most, towards the centre of the buffers above the leaves; from its end eight
# wires of matched length run to eight tap points with the top buffers, each of which drives at most 0.2 pF;
# a tap buffer drives at most 0.32 pF, its wire and its top buffers' pins, else its group takes two taps;
# clock gates drive 0.022 pF; wires at the 0.18 pF and 0.45 ohm per um that the tree nets had on sign-off's
# extraction (the plan, Clocks and modes, Trunk tree)
set core_tree_structure [expr {[info exists ::env(CORE_TREE)] ? $::env(CORE_TREE) : "trunk"}]
if {$core_tree_structure eq "trunk"} {
    set core_tree_plan_options {--leaf-size 16 --leaf-load 0.08 --gate-load 0.022 --level-load 0.2 --level-size 16
        --top-count 80 --fan-size 14 --trunk-segment 1250 --trunk-reach 1250 --tap-splits 8 8 --top-load 0.2 --tap-load 0.32
        --wire-cap 0.00018
        --wire-res 0.00045
        --buffer sky130_fd_sc_hd__clkbuf_16 --leaf-cell sky130_fd_sc_hd__clkbuf_16 --macro-cell sky130_fd_sc_hd__clkbuf_4
        --root-cells sky130_fd_sc_hd__clkbuf_16 --gate-cell sky130_fd_sc_hd__sdlclkp_4 --root-slew 0.3}
    set trunk_nets {core_tree_trunk_*_clk core_tree_tap1_*_clk core_tree_2_*_clk}
    # the trunk is driven by an inverter pair, inv_16 then clkinv_16. a clkbuf_16 there rose slower than it
    # fell, and every level below passed that on, so the latest register's high phase was 0.32 ns shorter
    # than the mux output's at ss. the pair's slower falling edge at the trunk gives about as much back
    set core_tree_trunk_driver {sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}
    # each tap buffer is an inverter pair as well, clkinv_4 then clkinv_16. a tap's wire runs up to 1,100 um
    # to as many as 13 top buffers, about 0.33 pF with their pins on sign-off's extraction, which a clkbuf_16
    # drives with 0.50 ns of slew at ss, at the clock paths' limit of 0.5 ns; the clkinv_16 drives it with
    # about 0.35 ns. of the pairs whose slew fits, this one changes the sinks' high phase least against a
    # clkbuf_16 (0.06 ns longer at ss)
    set core_tree_tap_driver {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
} elseif {$core_tree_structure ne "star"} {
    error "settings: CORE_TREE is star or trunk, not $core_tree_structure"
}
# the core tree's balance: delay cells from clkbuf_1 (0.3 ns at ss) to clkdlybuf4s50_1 (1 ns) and the size
# of each buffer of its lowest level above the leaves, so that every sink, the clock gates' clock pins
# among them, falls within 0.55 ns, which leaves 0.05 ns of the limit to what the choices miss
set core_tree_balanced_prefix core_tree_1_
set core_tree_balance_clock clk_e1
set core_tree_balance_options {--skew 0.55 --pad-length 2 --gate-cell sky130_fd_sc_hd__sdlclkp_4
    --buffer-cells sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    --pad-cells sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set core_tree_balance_rounds 2
set core_tree_top_prefix ""
set tree_layer_rc {}
# the trunk tree's balance takes the fewest delay cells that leave 0.03 ns in the window, and keeps each
# balanced buffer's output slew under 0.45 ns at ss; the plain buffers between the clock buffers' sizes
# give the steps under 0.25 ns that no delay cell gives
if {$core_tree_structure eq "trunk"} {
    set core_tree_balance_options {--skew 0.55 --pad-length 2 --gate-cell sky130_fd_sc_hd__sdlclkp_4 --enough 0.03 --max-slew 0.45
        --buffer-cells sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_4
        --pad-cells sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
        sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
    # the top buffers' wires to their groups differ in length, so the top buffers take delay cells at their
    # inputs too, chosen in the same round as the sizes below them
    set core_tree_top_prefix core_tree_2_
    # the placement estimate of the balance rounds takes the clock layers' wire as the sign-off extraction
    # gave it on run tr2's routed tree nets, about 0.45 ohm and 0.18 fF per um (kohm and pF per um here):
    # with the platform's 0.157 ohm per um, the buffers above the leaves were foretold 0.12 to 0.19 ns early
    set tree_layer_rc {met3 4.5e-4 1.8e-4 met4 4.5e-4 1.8e-4}
}
# each island's spare flip-flops take a leaf buffer of their own (the plan, Spare cells)
set spare_leaf_cell sky130_fd_sc_hd__clkbuf_2
# clk_host's tree is planned too: the builder left its ungated port registers 0.98 ns ahead of the mean
# at ss, since it balances no gated branch of a net list (runs ct12, ct13)
set host_tree_mux u_clk_rst.u_host_test_mux.u_cell/X
set host_tree_plan_options {--leaf-size 16 --leaf-load 0.08 --gate-load 0.04 --level-load 0.25 --level-size 12 --top-count 8
    --fan-size 8 --buffer sky130_fd_sc_hd__clkbuf_16 --leaf-cell sky130_fd_sc_hd__clkbuf_16 --macro-cell sky130_fd_sc_hd__clkbuf_4
    --root-cells sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    --gate-cell sky130_fd_sc_hd__sdlclkp_4 --root-slew 0.3}
# the builder's trees: clk_bp below its test mux, and the nets of the clock ports, which sign-off wants
# buffered; unbuffered, clk_bp's net ran 0.23 pF to its test mux (run ct1)
set builder_roots {u_clk_rst.u_bp_test_mux.u_cell/X}
set builder_ports {clk_host clk_bp scan_clk}
# delay cells on scan_clk ahead of the clk_host and clk_bp test muxes, coarse to fine, and how near the core
# registers' mean arrival in shift their registers come
set scan_balanced_muxes {u_clk_rst.u_host_test_mux.u_cell/X u_clk_rst.u_bp_test_mux.u_cell/X}
set scan_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_2}
set scan_balance_tolerance 0.15
