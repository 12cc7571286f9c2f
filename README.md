# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

The routed layout of release 1.6 (run `main`, commit f9aa1e1), drawn by `flow/picture.tcl`, the script of `make flow-layout-picture`.

**Release 1.6 is signed off.** `make signoff` gives SIGNOFF PASS and ends with status 0 with every check of the project passing in all four modes, `signoff run --release` gives SIGNOFF PASS on the same layout, and the hand-off views pass their check. Release 1.6 mends ten faults of release 1.5's RTL (store allocation, unnumbered release, the store's reserve, receive units met by a `CHANNEL_MODE` write, MTP2 initialization, held retransmission requests, time-out ticks, the LAPD resend at the rewinding flag, flushed numbers and the reset crossings into the host link) and is laid out anew on release 1.5's pins, outline and spare-cell table.

## Targets and results

The figures come from the release 1.6 run: run `main`, built by `make layout` in a clean clone with an empty HOME at commit e25c920 and brought to f9aa1e1, where make ran the skew repair stage and the stages after it again, and signed off there by `make signoff` and `signoff run --release` at 0ead241, which adds the testbench's mutant phases, the recorded sign-off figures and documents ([release record](runs/release_1_6.rst)). Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties, in four modes: func_e1, func_t1, scan_shift and scan_capture. The project's own checks ran on the same layout and parasitics.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.985 ns at ss | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.731 ns at ss | met |
| setup and hold, every mode and corner | no violation | 102 of 102 slack items pass; worst hold +0.067 ns (ff, every mode) | met |
| scan capture | setup at ss, hold at ss and ff, between the trees as one clock | setup +4.577 ns at ss, hold +0.342 ns at ss and +0.067 ns at ff | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.297 ns against 0.5 ns (clk_host at ss); scan_clk 0.245 ns against 1.2 ns | met |
| pins | release 1.2's pins kept | every signal pin fixed at release 1.2's place by the floorplan; 446 of 446 pins equal to the released pin placement, and the pin order page equals release 1.2's | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 19 of 19 bench items with seed 1; `make regress`: 179 of 179 regression cases (the twelve runs, `store`, `resend`, `reinit` and three variants over their listed seeds), no listed miss | met; the twelve runs take 50 to 51 s of processor time together against the sign-off command's aim of 40 s (see State) |
| coverage | 90% of lines and branches | lines 99.1%, branches 98.9% | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 18 of 20 (`make test`, the release run); 26 of 30 and 17 of 20 in `make signoff`, where the proof that sets aside one control mutant did not finish and it counted as a survivor | met, at the bar over all modules |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` pass | met |
| reset crossings | every asynchronous clear launched from its own clock's domain | `check-reset-domains` PASS on the final netlist: 2 first stages sample another domain's reset | met |
| cells | about 34,000 planned | 74,559 synthesized (73,910 by the sign-off's count against its limit of 102,000), 93,949 placed with tree, repair, scan, drivers and spare cells | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2); 47.52% by the project's check | met; the outline is release 1.5's |
| core_clk at the mux output, steady E1 | 6.1 ns high and low at ss, tt and ff | timed simulation with sign-off delays: 6.1052 / 6.1018 ns (ss), 6.1056 / 6.1014 ns (tt), 6.1036 / 6.1034 ns (ff) | met |
| core_clk at the sinks | no switch gives a phase shorter than the steady one | 0 such phases at the earliest and latest sink at ss, tt and ff; steady high phases 5.784, 5.912 and 5.996 ns at the latest sink and 5.908, 6.003 and 6.056 ns at the earliest (ss, tt, ff), against 6.1 ns at the mux output, see State | met (the 6.1 ns at the sinks is not met, see State) |
| timing checks in the timed simulation | 0 violations outside the synchronizers' first stages | 0 at ss, tt and ff after power-up (30 first-stage flops of 14 synchronizers unchecked) | met |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.534 ns (func_t1) | met |
| core_clk skew | 0.6 ns | ss 0.595 ns (func_e1), clock gates' pins included | met, 0.005 ns to spare at ss |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 2.354 ns and 0.069 ns at ss | met |
| clock-pin slew | 150 ps at typical; tree pins 0.5 ns at ss (plan and constraints) | 124.2 ps at typical; worst tree pin 0.492 ns at ss (`core_tree_2_87/A`) | met |
| SRAM input slew | the plan's 0.15 ns | 0.107 ns at ss, every mode | met |
| static IR drop | 3% per rail | 0.063% (1.14 mV) on vccd1 at `u_store0`, 0.083% (1.49 mV) on vssd1 | met |
| power, workload at tt | reported | 154.4 mW, 46.8 mW of it in the clock network | reported |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | without delays: shortest phase 6.104 ns, 0 scoreboard errors | met |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,611 flops | met |
| DRC and LVS | clean | DRC 0 (SRAMs as black boxes, density not checked); LVS passes | met |
| hand-off views | every view, checked | 17 views at 0ead241; manifest, 448 pins and 6,784 model arcs of 8 models pass (largest difference 10.7 ps, 0 faults) | met |
| sign-off | SIGNOFF PASS and the project's checks pass, also with `--release` | `make signoff`: SIGNOFF PASS (30 checks pass, 4 not applicable) and every project check passes, status 0; `--release`: SIGNOFF PASS (30 checks pass, 4 not applicable), marked as a release run (63 minutes) | met |

## State

RTL freeze was declared at commit 584e51b. Release 1.6 changes the RTL to mend ten faults, each shown first by a test of the project's testbench or, for the reset crossings, by the netlist check `check-reset-domains` (the release record, Mends): a segment released into an empty store is allocated, the store keeps room for unnumbered units, sent S and U frames are unlinked at once, a `CHANNEL_MODE` write that meets a receive unit ends it with its own status word, both halves of an initialization take effect at one point, retransmission requests are held until the next rewind point, a time-out counts its ticks in a saturating count per channel, a LAPD resend starts at the rewinding flag, flushed numbers stay outstanding, and each half of the host link takes the other domain's reset through a synchronizer of its own clock. The LSSU repeat fault of release 1.5 is mended in the RTL since commit 6c36269. `eco/lssu_repeat.patch` and its rules (`eco/eco.mk`) stay in the tree outside the build and CI, and run at commit c86cc20 (`make -f Makefile -f eco/eco.mk eco-regress`).

Closed in release 1.6:
- The ten RTL faults above, with `store`, `resend` and `reinit` as regression runs (the sign-off command takes at most twelve bench runs) and the interface and plan stating the rules that the mends make true.
- Time-out tick. The plan's limit on the tick against the request gap is removed: the time-out counts ticks per channel, saturating at 15.
- Core_clk skew. The skew repair stage now also tries weaker sizes, takes the size nearest the window where none reaches it, and moves loads of slow tree nets to `clkbuf_16`; in release 1.6 it resized 93 buffers, and the skew at ss is 0.595 ns.

Open:
- The bench's run time. The twelve runs take 50 to 51 s of processor time together (50.9 s in `make test` and 50.1 s in the release run, both at 0ead241 on a loaded machine), over the sign-off command's aim of 40 s, which it notes without failing. The pool phases that catch the store's segment mutants added about 1 s; the channel choices of `workload`, `t1` and `retransmit` added none.
- Mutants over all modules are at their bar (26 of 30), so one more survivor there fails `make test`. One control mutant is set aside by a proof of about 20 s, which did not finish in `make signoff` at 0ead241, so there the control count was 17 of 20 (18 of 20 in `make test` and the release run); the bar is 14.
- Core_clk skew has 0.005 ns to spare at ss (0.595 ns); the routed balance rounds move the skew by 0.02 to 0.05 ns from build to build, so a rebuild may need the repair stage to work harder.
- The sinks' phases. No tree of the kit's buffers holds rise and fall within 3.5 ps at every sink and corner. The tree delays the rising edge more than the falling one, so a register's high phase is 5.784, 5.912 and 5.996 ns at the latest sink at ss, tt and ff. The registers are held only to their minimum pulse width, which the sign-off command checks, and no switch gives a shorter phase than the steady clock.
- The clock port drivers. The constraints model the chip's driver as a `clkbuf_8`, whose own rising edge reaches the first cell later than its falling edge at ss, so the static high phase at the mux output with the constraints is below 6.1 ns at ss (the integration notes, Rate switch).
- The sign-off command reads one list of open items, `tb/pending` or `signoff/pending`, and refuses both, so the bench's row (the rate-switch task's probe, which cannot run with cell delays) stands in `tb/pending`.
- A `FLUSH_QUEUE` that cuts a unit in the middle of its send is not run by the bench, because the interface does not say what the stream then carries; a control mutant that only such a flush shows (the time-out restart at a new oldest unit) survives (the verification plan, Mutants).
- Not run on release 1.6: the sweep of seeds 1 to 64 over the twelve runs and the variants, and the bench in the four-state simulator; the last of each ran on earlier RTL (the verification plan). A few figures of the integration notes that no report gives were not measured on release 1.6 and carry release 1.5's value, marked so.

## Release 1.6

- Commit: 0ead241 (layout built at e25c920 in a clean clone, its skew repair stage and the stages after it at f9aa1e1, and signed off at 0ead241, which changes the testbench, records and documents only; later commits change only documents and records).
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed. The final DEF has sha256 618e96e2… and the final netlist 40d470c1… (the release record gives them in full), so that a rebuild can be shown equal.
- Rebuild: the build needs only a clean checkout and the installed tools (see Tools). `make signoff` builds the layout as `build/flow/main` and signs it off (the layout takes about 20 minutes and the sign-off about an hour and a half, most of it the DRC deck), `signoff run signoff/tulcan_slc.toml --release` applies the release bars to the same layout, and `make handoff` writes the views into `build/handoff`, which `make check-handoff` checks.
- Views: GDS, LEF abstract (met5 straps as supply pins), final netlist, SPEF at the slow and fast extraction corners, the four modes' constraints, and Liberty models of func_e1, func_t1, scan_shift and scan_capture at ss and ff ([integration notes](doc/integration.rst), [pin order](doc/pin_order.rst)).
- Releases 1.5 (commit ce5e2a5), 1.4 (commit 7d4c5a4), 1.3 (commit a3b606d), 1.2 (commit d7c2448), 1.1 (commit 10eb3d9) and 1.0 (commit 2ffc113) are in their records ([1.5](runs/release_1_5.rst), [1.4](runs/release_1_4.rst), [1.3](runs/release_1_3.rst), [1.2](runs/release_1_2.rst), [1.1](runs/release_1_1.rst), [1.0](runs/release_1_0.rst)). `make layout CORE_TREE=star` builds the star tree of releases 1.0 to 1.3 in place of the trunk.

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
| [Timing checks](doc/timing_checks.rst) | clock insertion and skew, clock-path and SRAM input slew, utilization, and the hand-off views' checks |
| [Integration notes](doc/integration.rst) | supplies, clocks, resets, port timing, scan, the bus feed-through, keep-outs and the views, for the chip team |
| [Pin order](doc/pin_order.rst) | every pin along each edge, generated from the routed DEF; the pins are release 1.2's, fixed by the floorplan |
| [Runs](runs/runs.rst) | the table of runs and the record of each run that decided something, the core clock tree's attempts and the releases |
