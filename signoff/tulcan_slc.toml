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
reason = "the kit's 0.04 ns slew limit on sram address and mask pins, which no cell meets; held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains, lock-up latches and the scan_out gates are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a chain passes from one clock tree to another"
