include = "signoff/tulcan_slc.limits.toml"
design = "design.json"
patience = 3

# the flow's run folder, build/flow/RUN (make's FLOW_RUN)
[vars]
run = "main"

[files]
synth = "build/flow/$run/1_synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

[[mode]]
name = "func_e1"
sdc = ["constraints/func_e1.sdc"]

[[mode]]
name = "func_t1"
sdc = ["constraints/func_t1.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the run-time LEFs above add a gate area to every sram input, so that antenna repair sees the nets into them
[[timing.macro_pin]]
name = ["u_rxc0.u_sram/addr0", "u_rxc0.u_sram/addr1", "u_rxc0.u_sram/wmask0", "u_rxc1.u_sram/addr0", "u_rxc1.u_sram/addr1", "u_rxc1.u_sram/wmask0", "u_rxc2.u_sram/addr0", "u_rxc2.u_sram/addr1", "u_rxc2.u_sram/wmask0", "u_rxc3.u_sram/addr0", "u_rxc3.u_sram/addr1", "u_rxc3.u_sram/wmask0", "u_txc0.u_sram/addr0", "u_txc0.u_sram/addr1", "u_txc0.u_sram/wmask0", "u_txc1.u_sram/addr0", "u_txc1.u_sram/addr1", "u_txc1.u_sram/wmask0", "u_txc2.u_sram/addr0", "u_txc2.u_sram/addr1", "u_txc2.u_sram/wmask0", "u_store0.u_sram/addr0", "u_store0.u_sram/addr1", "u_store0.u_sram/wmask0", "u_store1.u_sram/addr0", "u_store1.u_sram/addr1", "u_store1.u_sram/wmask0"]
reason = "the kit's 0.04 ns slew limit on sram address and mask pins, which no cell meets; a buf_4 beside each sram input holds it to the plan's 0.15 ns, which the flow repairs to and the project's sram slew check measures at every corner; the command holds the pins to the SDC's limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains, lock-up latches and the scan_out gates are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a chain passes from one clock tree to another"

[[allow]]
what = "latch"
names = ["u_clk_rst.u_core_clock_mux.u_hold_e1", "u_clk_rst.u_core_clock_mux.u_hold_t1"]
reason = "the enable latches of the core clock mux, open while their source clock is low, so that a source gate opens and closes only in the low phase (the plan's host chapter, Clock mux)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep*"]
reason = "the host link takes a unit's octet count from its header, and the interface leaves tkeep on host-in unread"

# clock-domain crossings, as the plan draws them
[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_in_fifo.rd_gray", "u_host_link.u_in_fifo.wr_gray", "u_host_link.u_out_fifo.rd_gray", "u_host_link.u_out_fifo.wr_gray", "u_host_link.core_half_live", "u_host_link.host_half_live"]
reason = "Gray pointers of the two host FIFOs and the live flag of each FIFO half, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_in_fifo.g_entry[*].word", "u_host_link.u_out_fifo.g_entry[*].word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and rewritten only once the synchronized read pointer shows them read"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clk_rst.e1_stage1_noscan", "u_clk_rst.e1_stage2_noscan", "u_clk_rst.t1_stage1_noscan", "u_clk_rst.t1_stage2_noscan"]
reason = "the core reset clears both rate_sel synchronizers of the clock mux, whose first stages also hold each other off, so they are no plain reset chain; the reset runs and the ten-switch netlist simulation cover their release"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_host_n"]
to = ["u_clk_rst.u_host_side_core_reset.stage1", "u_clk_rst.u_core_side_host_reset.stage1"]
modes = ["func_e1", "func_t1"]
reason = "the core reset is sampled in clk_host and the host reset in core_clk by a two-stage synchronizer, which asserts and releases the other host FIFO half's reset on that half's own edges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_bp_n"]
modes = ["func_e1", "func_t1"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in the clock of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n", "rst_bp_n"]
modes = ["scan_capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets of every register directly, timed like every other port at 10 ns from scan_clk"

[[crossing]]
scheme = "other"
from = ["rate_sel"]
to = ["u_clk_rst.e1_stage1_noscan", "u_clk_rst.t1_stage1_noscan"]
modes = ["scan_capture"]
reason = "rate_sel stays asynchronous in capture: each source's two-stage select synchronizer samples it, its first stage gated by the other side's stages (the glitch-free mux); the functional modes hold it by case analysis"

[[crossing]]
scheme = "other"
from = ["u_clk_rst.e1_stage1_noscan", "u_clk_rst.e1_stage2_noscan", "u_clk_rst.t1_stage1_noscan", "u_clk_rst.t1_stage2_noscan"]
to = ["u_clk_rst.e1_stage1_noscan", "u_clk_rst.t1_stage1_noscan"]
reason = "the glitch-free clock mux: both stages of one source's rate_sel synchronizer hold the other source's first stage at 0, so two foreign bits meet at one first stage; the ten-switch netlist simulation exercises it"
