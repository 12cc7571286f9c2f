# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

The routed layout of release 1.5 (run `main`, commit b2e2d1e), drawn by `flow/picture.tcl`, the script of `make flow-layout-picture`.

**Release 1.5 is signed off.** `make signoff` gives SIGNOFF PASS and ends with status 0 with every check of the project passing in all four modes, `signoff run --release` gives SIGNOFF PASS on the same layout, and the hand-off views pass their check. Release 1.5 is release 1.4's block with 101 islands of spare cells for fixes in metal (the plan, Spare cells), the clock paths held to 0.5 ns in the constraints, a port buffer at each scan input, and a repair stage that brings early clock gates into core_clk's skew window. The RTL, the pins and the outline are release 1.4's. A design fault found since (an LSSU that lost octets behind a held status word clears the LSSU memory) is fixed by a patch in `eco/`, which passes the whole regression on a patched copy of the RTL; the metal-only ECO that would put it into release 1.5's layout has not been built (see State).

## Targets and results

The figures come from the release 1.5 run: run `main`, built in a clean clone with an empty HOME at commit a97689a and brought to b2e2d1e, whose skew repair stage make then ran on the routed layout, and signed off there by `make signoff` at ce5e2a5, which adds only the record of the sign-off figures ([release record](runs/release_1_5.rst)). Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties, in four modes: func_e1, func_t1, scan_shift and scan_capture. The project's own checks ran on the same layout and parasitics.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.986 ns at ss | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.732 ns at ss | met |
| setup and hold, every mode and corner | no violation | 102 of 102 slack items pass; worst hold +0.112 ns (ff, every mode) | met |
| scan capture | setup at ss, hold at ss and ff, between the trees as one clock | setup +4.380 ns at ss, hold +0.403 ns at ss and +0.112 ns at ff | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.214 ns against 0.5 ns (clk_host at ss); scan_clk 0.240 ns against 1.2 ns | met |
| pins | release 1.2's pins kept | every signal pin fixed at release 1.2's place by the floorplan; 446 of 446 pins equal to the released pin placement box for box, and the pin order page equals release 1.2's | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 19 of 19 bench items; seeds 1 to 64 of the twelve runs and the variants `+nack_long` and `+stall_aborts`, 896 of 896 with the bench of this release on release 1.4's RTL; the variant `+mtp2_quarter` passes 10 of seeds 1 to 64 on that RTL and 64 of 64 on the RTL patched by `eco/lssu_repeat.patch` | not met for `+mtp2_quarter`: 54 seeds fail on a design fault, listed misses (see State) |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.2% | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 14 of 20 | met, at the bar |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` pass | met |
| cells | about 34,000 planned | 66,662 synthesized, 85,112 placed with tree, repair, scan, drivers and 1,556 spare cells | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2); 46.01% with the spare cells, 45.82% without | met; frozen |
| spare cells | islands in reach of every cell (plan) | 101 islands, 1,556 cells (71 islands with two flip-flops each), 12,526 um2, every standard cell within 250 um | met |
| core_clk at the mux output, steady E1 | 6.1 ns high and low at ss, tt and ff | timed simulation with sign-off delays: 6.1053 / 6.1017 ns (ss), 6.1060 / 6.1010 ns (tt), 6.1038 / 6.1032 ns (ff); the mux's cells are release 1.3's, placed beside release 1.2's clock pins | met |
| core_clk at the sinks | no switch gives a phase shorter than the steady one | 0 such phases at the earliest and latest sink at ss, tt and ff; steady high phases 5.863, 5.979 and 6.049 ns at the latest sink and 5.924, 6.001 and 6.053 ns at the earliest (ss, tt, ff), against 6.1 ns at the mux output, see State | met (the 6.1 ns at the sinks is not met, see State) |
| timing checks in the timed simulation | 0 violations outside the synchronizers' first stages | 0 at ss, tt and ff after power-up (30 first-stage flops of 14 synchronizers unchecked) | met |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.459 ns (func_e1) and 3.486 ns (func_t1); tt 1.950 ns; ff 1.288 ns | met |
| core_clk skew | 0.6 ns | ss 0.589 ns, tt 0.339 ns, ff 0.219 ns, clock gates' pins included | met, 0.011 ns to spare at ss |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 2.040 ns and 0.103 ns at ss | met |
| clock-pin slew | 150 ps at typical; tree pins 0.5 ns at ss (plan and constraints) | 117.3 ps at typical; worst tree pin 0.482 ns at ss (`core_tree_1_241/A`) | met |
| delay cells in the core tree | at most 150 (plan) | 93 (48 below level 1, 45 below the top level) | met |
| clock power, workload at tt | below release 1.1's 49.4 mW (plan) | 41.1 mW | met |
| SRAM input slew | the plan's 0.15 ns | 0.101 ns at ss, every mode | met |
| static IR drop | 3% per rail | 0.063% (1.14 mV) | met |
| power, workload at tt | reported | 147.4 mW, 41.1 mW of it in the clock network | reported |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | without delays: shortest phase 6.104 ns, 0 scoreboard errors | met |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,408 to 2,409 | met |
| DRC and LVS | clean | 0 (density not checked, SRAMs as black boxes); LVS passes (480,232 instances, 85,972 nets, 448 ports) | met |
| hand-off views | every view, checked | 17 views; manifest, 448 pins and 6,784 model arcs of 8 models pass (largest difference 32.1 ps, 0 faults) | met |
| sign-off | SIGNOFF PASS and the project's checks pass, also with `--release` | `make signoff`: SIGNOFF PASS (30 checks pass, 4 not applicable) and every project check passes, status 0 (74 minutes); `--release`: SIGNOFF PASS (30 checks pass, 4 not applicable), marked as a release run | met |

## State

RTL freeze is declared at commit 584e51b, and the RTL is locked as released in release 1.4 (commit 7b23914 and on). Changes after the freeze, each named in its commit with the failing run or the report that called for it: the clock mux of two NAND levels (the first full pass's 1.4 ns before the tree's root), the FSN of FISUs during the walk over acknowledged units (run `retransmit +nack_long`), `TX_STATUS` counting a new unit from its first octet (run `resets +seed=50`), and in release 1.3 the clock mux of paired stages (the failing timed ten-switch check of release 1.2). Releases 1.4 and 1.5 change no RTL. From release 1.5 on a design change is an ECO: a patch in `eco/`, which `make eco-rtl` applies to a copy of the RTL.

Closed since release 1.4:
- Spare cells. The layout carries 101 islands of 14 or 16 spare cells (inverters, buffers, two-input NAND, NOR and XOR, a 2:1 mux, an AND-OR, a delay cell, an antenna diode and a tie cell, and in 71 islands two reset flip-flops), 1,556 cells of 12,526 um2, placed by the flow's spare stage after scan stitching from the committed table `flow/spares.tsv`, which `scripts/spare_cells.py` writes from release 1.4's placement. Every standard cell has an island within 250 um. The spare flip-flops are clocked, each pair by a `clkbuf_2` of its own fed from the nearest leaf net of its tree, and sit on no scan chain; the plan gives the reasons and the two ways that were tried first (runs `sp1`, `sp2`). The release record lists the spare cells of the final netlist with the nets of their pins.
- The clock-path limit. The constraints hold the clock paths of every clock to the plan's 0.5 ns in every mode, so that the clock-path slew check and the hand-off constraints carry it. With it, the tree builder aimed its leaves at 286 ps in place of the libraries' 143 ps, and clk_bp's registers reached 161 ps at tt against the sign-off's 150 ps; the builder's aim is set to 0.15 ns in the tool hooks.
- Scan inputs. Each `scan_in` pin has a port buffer beside it, as every other port has; before, only hold repair had put a cell there, and on `scan_in[1]` of the first build with spare cells it put none, which the sign-off's port-buffer item failed.
- Core_clk skew. The third routed balance round left ten clock gates early, and the skew came out 0.606 ns at ss. A repair stage after the last repair round (`flow/eco_skew.tcl`) resizes the buffer above such gates on the sign-off extraction: one buffer, 0.589 ns after routing.
- The MTP2 back-pressure failures. The variant `backpressure +mtp2_quarter` (MTP2 on every fourth channel of the run's upper channels) was traced over seeds 1 to 64: its first 42 failures came from one cause in the reference model, which gave the bare `STATUS_LOST` word of a FISU or LSSU to the next unit, and the model now keeps such words as spares, as the interface (Order and back-pressure) allows; with 40% LSSUs the variant then showed a fault of the design (the verification plan, Failures diagnosed at commits 7fd4df4 and 7013cb8). The variant is a regression case with its 61 seeds; it is not a sign-off run (the verification plan, Variants).

Open:
- The LSSU repeat fault. In `rx_link.sv` an LSSU that lost octets behind a held status word clears the LSSU memory, so an identical LSSU after it gives a status word, against the interface (Host words, Monitors, Order and back-pressure). `eco/lssu_repeat.patch` fixes it: on the patched copy of the RTL (`make eco-rtl`) `make eco-regress` passes all 121 regression cases, and seeds 1 to 64 of the twelve runs, both older variants and `+mtp2_quarter` pass (960 of 960). On the released RTL 54 seeds of `+mtp2_quarter` fail; they are listed misses in `tests/misses.tsv`, which `make regress` expects to fail. Not done: the coverage and mutant figures on the patched copy, the patched netlist's equivalence, the metal-only ECO stage that maps the fix onto the spare cells of the receive loop, and its sign-off configuration with a `[frozen]` table, so there is no release 1.5.1. The fix changes the write of `header[7:0]`, the comparison for the repeat and the stored status octet, by the RTL about 8 XOR, 8 mux and a few NAND and NOR gates; the 31 islands over the receive loop's registers hold 31 of each XOR and mux and 62 of each NAND and NOR, but the fix was not mapped, so whether cells or tracks in reach run short is not known.
- Core_clk skew has 0.011 ns to spare at ss (0.589 ns), against release 1.4's 0.04 ns; the routed balance rounds move the skew by 0.02 to 0.05 ns from build to build.
- The sinks' phases. No tree of the kit's buffers holds rise and fall within 3.5 ps at every sink and corner. In release 1.5 the tree delays the rising edge more than the falling one, so a register's high phase is 5.863, 5.979 and 6.049 ns at the latest sink at ss, tt and ff; the earliest sink, a spare flip-flop behind its own leaf buffer, has 5.924 ns at ss. The registers are held only to their minimum pulse width, which the sign-off command checks, and no switch gives a shorter phase than the steady clock.
- The clock port drivers. The constraints model the chip's driver as a `clkbuf_8`, whose own rising edge reaches the first cell later than its falling edge at ss, so the static high phase at the mux output with the constraints is below 6.1 ns at ss (the integration notes, Rate switch).
- The sign-off command reads one list of open items, `tb/pending` or `signoff/pending`, and refuses both, so the bench's row (the rate-switch task's probe, which cannot run with cell delays) stands in `tb/pending`.
- Flat timing of the block with the arcs from held pins kept puts the core registers 17 ps later on scan_clk at ss in scan_shift than the hand-off models do (8 ps at ff); against it the models are at most 19.4 ps optimistic, inside the views' 20 ps tolerance (the integration notes, Views). Every table of the integration notes carries release 1.5's figures.
- Not run on the spare-cell attempts (runs `sp1`, `sp2`): the sign-off command and every check beyond the flow's own reports.

## Release 1.5

- Commit: ce5e2a5 (layout built at a97689a in a clean clone, its skew repair stage and the stages after it at b2e2d1e, and signed off there after the clone was brought to ce5e2a5, which adds `runs/signoff.csv` recorded from that layout; later commits change only documents and records, and in d1023e5 and 3ba3948 the spare-cell script and the hand-off checks' flat timing by refactoring only, whose outputs on release 1.5 came out byte for byte as before).
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed. The final DEF has sha256 266191fb… and the final netlist 656001c1… (the release record gives them in full), so that a rebuild of the base can be shown equal.
- Rebuild: the build needs only a clean checkout and the installed tools (see Tools). `make signoff` builds the layout as `build/flow/main` and signs it off (the layout takes about 20 minutes and the sign-off about an hour and a half, most of it the DRC deck), `signoff run signoff/tulcan_slc.toml --release` applies the release bars to the same layout, and `make handoff` writes the views into `build/handoff`, which `make check-handoff` checks.
- Views: GDS, LEF abstract (met5 straps as supply pins), final netlist, SPEF at the slow and fast extraction corners, the four modes' constraints, and Liberty models of func_e1, func_t1, scan_shift and scan_capture at ss and ff ([integration notes](doc/integration.rst), [pin order](doc/pin_order.rst)).
- Releases 1.4 (commit 7d4c5a4), 1.3 (commit a3b606d), 1.2 (commit d7c2448), 1.1 (commit 10eb3d9) and 1.0 (commit 2ffc113) are in their records ([1.4](runs/release_1_4.rst), [1.3](runs/release_1_3.rst), [1.2](runs/release_1_2.rst), [1.1](runs/release_1_1.rst), [1.0](runs/release_1_0.rst)). `make layout CORE_TREE=star` builds the star tree of releases 1.0 to 1.3 in place of the trunk.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/tulcan_slc.toml --only lock,design,bench,mutants,coverage` |
| `make function` | the same without mutants and coverage |
| `make flow-ci` | synthesis, floorplan, scan, power grid and placement, the floorplan check, equivalence with the RTL and the early sign-off |
| `make layout` | the whole flow to `build/flow/main/final.gds` (`FLOW_RUN` names the run folder, `CORE_TREE` the core_clk tree's structure, `trunk` or `star`) |
| `make signoff` | the layout, the whole sign-off on every mode and corner, then the project's own checks (`check-netlist`, `check-timing`, `check-pin-order`, `check-ten-switch-timed` at ss, tt and ff) |
| `make flow-mux-forecast` | the clock mux output's rise and fall at ss, tt and ff, on a stage's placement or on a sign-off extraction (`MUX_STAGE`, `MUX_SPEF_DIR`) |
| `make regress` | the bench's regression cases of `tests/cases` in Verilator; the listed misses of `tests/misses.tsv` must fail |
| `make eco-rtl`, `make eco-regress` | a copy of the RTL with the patches of `eco/` applied, and every regression case on it, with no miss allowed |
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
