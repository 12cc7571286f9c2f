# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

The routed release 1.7 layout (run `main`, built at commit 0f3bf54), drawn by `flow/picture.tcl`, the script of `make flow-layout-picture`.

**Release 1.7 is signed off.** The layout of commit 8368ae5 (run `main`, built at 0f3bf54) gives SIGNOFF PASS from `make signoff`, with every project check passing, and from `signoff run --release`. Its placement and repairs time the SRAM reads at the SRAM simulation model's 3 ns, so the timed ten-switch simulation passes at ss, tt and ff. Pins, outline, spare-cell table, modes and constraints are release 1.6's.

## Targets and results

The figures come from run `main`, built by `make layout` with an empty HOME at commit 0f3bf54 (final DEF sha256 4c711fed…, built again from an empty build folder with the same DEF), signed off by `make signoff` and `signoff run --release` at 8368ae5, which adds only the sign-off record. The bench, coverage and mutant figures are those of the `make signoff` run unless marked. Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs) and the specification's uncertainties, in four modes.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.290 ns at ss (release 1.6: +0.985 ns) | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.036 ns at ss | met |
| setup and hold, every mode and corner | no violation | 102 of 102 slack items pass; worst hold +0.106 ns (ff, every mode) | met |
| SRAM reads at the simulation model's delay | every path from an SRAM output meets setup with read data 3 ns after the falling edge (the plan, Clocks and modes) | `check-sram-read`: worst slack +0.120 ns (func_e1 at ss, `u_tx_proc.t2_ctx[42]`), every mode and corner | met |
| scan capture | setup at ss, hold at ss and ff, between the trees as one clock | setup +4.713 ns at ss, hold +0.513 ns at ss and +0.106 ns at ff | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.277 ns against 0.5 ns (clk_host at ss); scan_clk 0.480 ns against 1.2 ns | met |
| pins | release 1.2's pins kept | every signal pin fixed at release 1.2's place by the floorplan; `check-pin-order`: the 446 signal pins equal the released pin placement, and the pin order page matches the run | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 19 of 19 bench items with seed 1; `make regress` in CI at 2a7cda3: 187 of 187 regression cases (the twelve runs, `store`, `resend`, `reinit`, `flush` and three variants over their listed seeds), no listed miss | met; the twelve runs took 45 s together in `make signoff` and 52 s in the release run, against the sign-off command's aim of 40 s (see Known issues) |
| coverage | 90% of lines and branches | lines 99.1%, branches 98.9% | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 18 of 20 | met, at the bar over all modules |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` pass | met |
| reset crossings | every asynchronous clear launched from its own clock's domain | `check-reset-domains` PASS on the final netlist: 2 first stages sample another domain's reset | met |
| cells | about 34,000 planned | 73,947 synthesized (the sign-off's count, against its limit of 102,000), 95,851 placed with tree, repair, scan, drivers and spare cells (routed DEF) | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2); 47.48% by the project's check | met; the outline is release 1.5's |
| core_clk at the mux output, steady E1 | 6.1 ns high and low at ss, tt and ff | timed simulation with sign-off delays: 6.1061 / 6.1009 ns (ss), 6.1056 / 6.1014 ns (tt), 6.1030 / 6.1040 ns (ff) | met |
| core_clk at the sinks | 6.1 ns high and low | timed simulation, steady E1, high / low: latest sink 6.117 / 6.090 (ss), 6.093 / 6.115 (tt), 6.127 / 6.080 ns (ff); earliest sink 6.158 / 6.049, 6.117 / 6.090, 6.124 / 6.083 ns | not met (a phase under 6.1 ns at both sinks) |
| timing checks in the timed simulation | 0 violations outside the synchronizers' first stages | 0 at ss, tt and ff | met |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.267 ns (func_t1) | met |
| core_clk skew | 0.6 ns | ss 0.588 ns (func_e1), clock gates' pins included | met |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 1.972 ns and 0.081 ns at ss | met |
| clock-pin slew | 150 ps at typical; clock paths 0.5 ns at ss (plan and constraints) | 108.9 ps at typical; worst clock pin 0.488 ns at ss (`core_tree_leaf_454/A`) | met |
| SRAM input slew | the plan's 0.15 ns | 0.124 ns at ss | met |
| static IR drop | 3% per rail | 0.078% (1.40 mV) on vccd1 at `core_tree_2_21` and 0.057% (1.03 mV) on vssd1 at `u_store0` | met |
| power, workload at tt | reported | 153.9 mW, 46.5 mW of it in the clock network | reported |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | without delays: shortest phase 6.1040 ns, 0 scoreboard errors | met |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,611 flops | met |
| DRC and LVS | clean | DRC 0 (SRAMs as black boxes, density not checked); LVS passes | met |
| hand-off views | every view, checked | `make handoff` and `check-handoff` at 8368ae5: 17 views, 448 pins, 6,784 arcs, largest difference 47.3 ps (pessimistic, `s_axis_tvalid` setup at ss), 0 faults | met; `make handoff-held-arcs`, outside the check, fails (see Known issues) |
| sign-off | SIGNOFF PASS and the project's checks pass, also with `--release` | `make signoff` at 8368ae5: SIGNOFF PASS (30 checks pass, 4 not applicable) and every project check passes; `--release` at 8368ae5: SIGNOFF PASS (30 checks pass, 4 not applicable) | met |

## State

RTL freeze was declared at commit 584e51b. Release 1.7 changes the RTL in one place, shown first by the testbench's regression run `flush`, which fails on release 1.6's RTL: `host_merge` now writes the status word of a receive unit cut by a host reset when that word carries `STATUS_DROPPED`, with `STATUS_LOST` added, and still drops the unit's data words from after the flush. The interface's `EVENT_FLUSH` entry says so. The LSSU repeat fault of release 1.5 is mended in the RTL since commit 6c36269. `eco/lssu_repeat.patch` and its rules (`eco/eco.mk`) stay in the tree outside the build and CI, and run at commit c86cc20 (`make -f Makefile -f eco/eco.mk eco-regress`).

Closed in release 1.7:
- Units lost behind the held status word of a unit cut by a host reset. The host now learns of them from that word. `flush` is a regression run over seeds 1 to 8 (the sign-off command takes at most twelve bench runs).
- The latest register sink's high phase. The trunk's driver is an `inv_16` then a `clkinv_16` in place of a `clkbuf_16`, so the latest sink's high phase in the timed simulation is 6.117, 6.093 and 6.127 ns at ss, tt and ff (release 1.6: 5.784, 5.912 and 5.996 ns).
- Clock-path slew at ss (the electrical items `tulcan_slc:electrical:slew/{func_e1,func_t1,scan_shift,scan_capture}/ss_100C_1v60`). Each tap of the core tree is an inverter pair, a `clkinv_4` then a `clkinv_16`, and the skew stage puts a `clkbuf_16` halfway along a tree net whose far end stays over 0.49 ns. The worst clock pin is 0.488 ns at ss.
- SRAM reads in the timed simulation. The SRAM simulation models give read data 3 ns after the falling clock edge, and the Liberty views 0.339 to 0.529 ns. Placement and every setup repair now time the reads at 3 ns, and `check-sram-read` holds every path from an SRAM output to setup at that delay in every mode and corner. The timed ten-switch simulation passes at ss, tt and ff with 0 timing-check violations outside the synchronizers' first stages.

## Known issues

- The sinks' phases. They are not 6.1 ns high and low at every sink: in the timed simulation the earliest sink's low phase is 6.049 ns at ss and the latest sink's high phase 6.093 ns at tt, and static timing of all 20,116 register sinks at ss gives phases from 6.053 to 6.304 ns (the integration notes, Rate switch). The registers are held only to their minimum pulse width, which the sign-off command checks.
- Hand-off views against flat timing with the held arcs kept. `make handoff-held-arcs`, outside the views' check, fails: with the arcs from pins held by case analysis kept, as the sign-off command times them, the 20,116 core registers come 23 ps later at ss in scan_shift and scan_capture, and 102 arcs of the scan-mode models at ss are more than the 20 ps tolerance optimistic against that flat timing, at most 25 ps, in the hold arcs of the highway inputs and `scan_in` and the late clock-to-output arcs of `hwy_tx_chan`, `hwy_tx_data` and `scan_out` (release 1.6: 13 ps and 17.1 ps). The functional modes' models are within it. A top that times the block in test mode should add 25 ps of margin there.
- Setup slack at ss in func_e1 is +0.290 ns (`u_tx_proc.t4_hit5` to `u_tx_proc.t5_ctx[47]`; release 1.6: +0.985 ns). It is met, and was not analysed further.
- One core-tree net (`core_tree_2_83_clk`) was routed with its 750 um vertical run on met2, although the tree's layers are met3 and met4 and its global-route guides lie there. The skew stage's repeater mends its slew (0.516 ns before, at the pin it drives), but why the router took met2 was not analysed, and another layout may meet it on other nets.
- The pending list `tb/pending` may take any item, since its locked row is `*`. It holds the bench's row (the rate-switch task's probe, which cannot run with cell delays). No project check fails on the release layout, so it holds no other row.
- The bench's run time. The twelve runs took 45 s together in `make signoff` and 52 s in the release run, over the sign-off command's aim of 40 s, which it notes without failing.
- Mutants over all modules are at their bar (26 of 30), so one more survivor there fails `make test`.
- The clock port drivers. The constraints model the chip's driver as a `clkbuf_8`, whose own rising edge reaches the first cell later than its falling edge at ss, so the static high phase at the mux output with the constraints is below 6.1 ns at ss (the integration notes, Rate switch).
- A `FLUSH_QUEUE` that cuts a unit in the middle of its send is not run by the bench; a control mutant that only such a flush shows (the time-out restart at a new oldest unit) survives (the verification plan, Mutants).
- Not run on release 1.7: the seed sweep of seeds 1 to 64 over the twelve runs and the variants, and the bench in the four-state simulator; the last of each ran on earlier RTL (the verification plan).

## Release 1.7

- Commit: 8368ae5. The layout is built by `make layout` at 0f3bf54 with an empty HOME and four threads, and again from an empty build folder at 0f3bf54 and at 9b1b552, which changes a comment of the flow settings, with the same final DEF each time. 8368ae5 adds the sign-off record; `make signoff` and `signoff run --release` ran at 8368ae5, and the later commits change only documents and comments (d089a2f changes two comments of the flow, and a build from an empty build folder there gives the same final DEF and netlist). Release 1.7 is signed off; release 1.6 (commit 0ead241) is the previous signed-off release.
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed. The final DEF has sha256 4c711fedf460bafe… and the final netlist 9bd85602803c8e66…, so that a rebuild can be shown equal.
- Rebuild: the build needs only a clean checkout and the installed tools (see Tools). `make signoff` builds the layout as `build/flow/main` and signs it off (the layout took about 22 minutes on four threads from an empty build folder, and `make signoff` about 80 minutes, most of it the DRC deck), `signoff run signoff/tulcan_slc.toml --release` applies the release bars to the same layout, and `make handoff` writes the views into `build/handoff`, which `make check-handoff` checks. The two sign-off runs need more memory than this machine's 47 GB when they run side by side.
- Views: GDS, LEF abstract (met5 straps as supply pins), final netlist, SPEF at the slow and fast extraction corners, the four modes' constraints, and Liberty models of func_e1, func_t1, scan_shift and scan_capture at ss and ff ([integration notes](doc/integration.rst), [pin order](doc/pin_order.rst)).
- Releases 1.6 (commit 0ead241), 1.5 (commit ce5e2a5), 1.4 (commit 7d4c5a4), 1.3 (commit a3b606d), 1.2 (commit d7c2448), 1.1 (commit 10eb3d9) and 1.0 (commit 2ffc113) are in their records ([1.6](runs/release_1_6.rst), [1.5](runs/release_1_5.rst), [1.4](runs/release_1_4.rst), [1.3](runs/release_1_3.rst), [1.2](runs/release_1_2.rst), [1.1](runs/release_1_1.rst), [1.0](runs/release_1_0.rst)). `make layout CORE_TREE=star` builds the star tree of releases 1.0 to 1.3 in place of the trunk.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/tulcan_slc.toml --only lock,design,bench,mutants,coverage` |
| `make function` | the same without mutants and coverage |
| `make flow-ci` | synthesis, floorplan, scan, power grid and placement, the floorplan check, equivalence with the RTL and the early sign-off |
| `make layout` | the whole flow to `build/flow/main/final.gds` (`FLOW_RUN` names the run folder, `CORE_TREE` the core_clk tree's structure, `trunk` or `star`) |
| `make signoff` | the layout, the whole sign-off on every mode and corner, then the project's own checks (`check-netlist`, `check-reset-domains`, `check-timing`, `check-pin-order`, `check-ten-switch-timed` at ss, tt and ff) |
| `make flow-mux-forecast` | the clock mux output's rise and fall at ss, tt and ff, on a stage's placement or on a sign-off extraction (`MUX_STAGE`, `MUX_SPEF_DIR`) |
| `make regress` | the bench's regression cases of `tests/cases` in Verilator; the listed misses of `tests/misses.tsv` must fail |
| `make flow-spare-table`, `make flow-spare-report`, `make flow-spare-picture` | the spare-cell table written again from a placed DEF (`SPARE_SOURCE`, `SPARE_RELEASE`), the spare cells of the run's final netlist by kind, and their picture |
| `make handoff`, `make check-handoff` | the hand-off views of the run's final layout, and their check |
| `make handoff-held-arcs` | flat timing of the block with the arcs from held pins kept and cut, and the models against the kept timing (outside the check) |
| `make model` | the Murphi models of the retransmission protocol and the pipelines (outside CI) |
| `bash .ci/run` | what CI runs |

Results go to `build/`, which should be a link to a folder outside the checkout.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS is signed off. Synthesis, placement and routing, simulation and equivalence use the team's tools, listed with their versions and steps in the [tool notes](tools/README.rst) under tools/. Verilator runs the testbench, OpenROAD draws the pictures, runs the timing checks and extracts the routed tree for its balance, KLayout merges the GDS, and the models need Murphi (`rumur`).

## Documents

| document | content |
|---|---|
| [Interface](doc/interface.rst) | ports, highway timing, host formats, registers, events, resets, and every case where requests meet |
| [Plan](doc/plan.rst) | the specification: units, sizes, floorplan, clocks and modes, the core clock tree and the trunk tree, pipelines, context maps, bypass tables, reset lengths, models |
| [Design review](doc/design_review.rst) | the review findings, their fixes and the tests that cover them, the trunk tree's review among them |
| [Verification plan](doc/verification.rst) | the testbench runs, coverage, mutants and what they cover |
| [Netlist checks](doc/netlist_checks.rst) | the scan shift, four-state and ten-switch simulations of the final netlist, and the ten switches with sign-off delays |
| [Timing checks](doc/timing_checks.rst) | clock insertion and skew, clock-path and SRAM input slew, SRAM reads at the simulation model's delay, utilization, and the hand-off views' checks |
| [Integration notes](doc/integration.rst) | supplies, clocks, resets, port timing, scan, the bus feed-through, keep-outs and the views, for the chip team |
| [Pin order](doc/pin_order.rst) | every pin along each edge, generated from the routed DEF; the pins are release 1.2's, fixed by the floorplan |
| [Runs](runs/runs.rst) | the table of runs and the record of each run that decided something, the core clock tree's attempts and the releases |
