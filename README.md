# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

**Release 1.1 is signed off.** `make signoff` gives SIGNOFF PASS on it, every check of the project passes, and the hand-off views pass their check (see State for how the record was written).

## Targets and results

The figures come from the release 1.1 run: the layout of commit 10eb3d9, built as run `main` by `make signoff` from a clean clone with an empty HOME and signed off there at 9c97600 ([release record](runs/release_1_1.rst)). Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties. The project's own checks ran on the same layout and parasitics.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.471 ns at ss | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.215 ns at ss | met |
| setup and hold, every mode and corner | no violation | 84 of 84 slack items pass; worst hold +0.105 ns (ff) | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.180 ns against 0.5 ns (0.514 ns for scan_clk against 1.2 ns) | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 12 of 12 runs; 60 of 60 regression cases (`make regress`); seeds 1 to 64 of every run pass | met |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.2% | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 15 of 20 | met, at the bar |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` (24 of 24) pass | met |
| cells | about 34,000 planned | 67,216 synthesized, 85,060 placed with tree, repair, scan and drivers | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2), 45.9% | met; frozen |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.599 ns (func_e1) and 3.655 ns (func_t1); tt 2.046 ns; ff 1.353 ns | met |
| core_clk skew | 0.6 ns | ss 0.575 ns, tt 0.353 ns, ff 0.240 ns, clock gates' pins included | met, 0.025 ns to spare at ss |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 2.030 ns and 0.092 ns at ss | met |
| clock-pin slew | 150 ps at typical; the constraints' 1.5 ns on every tree pin | 123.7 ps at typical; 1.204 ns worst tree pin at ss | met |
| SRAM input slew | the plan's 0.15 ns | 0.105 ns at ss | met |
| static IR drop | 3% per rail | 0.132% (2.38 mV) | met |
| power, workload at tt | reported | 155.6 mW, 49.4 mW of it in the clock network | reported |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | shortest phase 6.104 ns, 0 scoreboard errors | met |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,408 to 2,409 | met |
| DRC and LVS | clean | 0 (density not checked, SRAMs as black boxes); LVS passes | met |
| hand-off views | every view, checked | 14 views; manifest, 448 pins and 5,052 model arcs pass (no arc more than 5.0 ps optimistic) | met |
| sign-off | SIGNOFF PASS and the project's checks pass | SIGNOFF PASS (30 checks pass, 4 not applicable); every project check passes | met |

## State

RTL freeze is declared at commit 584e51b. Changes after it, each named in its commit with the failing run or the report that called for it: the clock mux of two NAND levels (the first full pass's 1.4 ns before the tree's root), the FSN of FISUs during the walk over acknowledged units (run `retransmit +nack_long`), and `TX_STATUS` counting a new unit from its first octet (run `resets +seed=50`).

Closed since release 1.0: core_clk skew and insertion meet the specification at every corner in both rate modes, with the clock gates' own pins counted. The tree has lighter clock gates, and each buffer of the level above the leaves takes delay cells and a size chosen at placement and again twice on the routed wires, extracted as the sign-off command extracts them ([record of the core clock tree](runs/clock_tree.rst)). Both rate clocks reach the mux through one equal buffer, the clock-pin slew at typical passes, the net from each SRAM input driver to its pin is kept from repair, the bench's `resets` seed 50 is fixed in the RTL and kept as a regression case, and the hand-off check compares the models with flat timing that no longer takes the slew of pins held by case analysis.

The first `make signoff` of the clean clone at 10eb3d9 failed only the record check: `runs/signoff.csv` had been written from run bal6, whose layout differs from release 1.1 by the hold buffers that the kept SRAM driver nets moved, and `excepted_endpoints` (992 against 984) must match exactly. The figures were recorded again from the release 1.1 layout (9c97600), and `make signoff` in the same clone, with its layout stages up to date, then gave SIGNOFF PASS.

Open, outside the limits:
- Skew at ss has 0.025 ns to spare. The balance foresees a round within about 0.05 ns, but the first routed round of several runs missed its forecast by up to 0.15 ns, so any change of placement or routing can take skew past 0.6 ns, which the clock-tree check then reports.
- Not measured: the duty cycle of core_clk at the mux output at the corners (the netlist simulations run without delays), and capture mode, which is not timed.
- Not run on release 1.1: `signoff run --release`. `make signoff` runs the sign-off command without that option, and release 1.0 was the last layout run with it.
- Flat timing of the block with the arcs from held pins kept, as the sign-off command times it, puts the core registers up to 29 ps later on scan_clk at ss in scan_shift than the hand-off models do (the integration notes, Views).

## Release 1.1

- Commit: 10eb3d9 for the layout, signed off at 9c97600 with the record of that layout; later commits change only documents, records, the hand-off check's flat timing and the pictures.
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed.
- Rebuild: in a clean clone with the reference documents beside it, `make signoff` builds the layout as `build/flow/main` and signs it off (the layout takes about 13 minutes and the sign-off about an hour, most of it the DRC deck), then `make handoff` writes the views into `build/handoff` and `make check-handoff` checks them.
- Views: GDS, LEF abstract (met5 straps as supply pins), final netlist, SPEF at the slow and fast extraction corners, the three modes' constraints, and Liberty models of func_e1, func_t1 and scan_shift at ss and ff ([integration notes](doc/integration.rst), [pin order](doc/pin_order.rst)).
- Release 1.0 (commit 2ffc113) and what failed on it are in its [record](runs/release_1_0.rst).

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/tulcan_slc.toml --only lock,design,bench,mutants,coverage` |
| `make function` | the same without mutants and coverage |
| `make flow-ci` | synthesis, floorplan, scan, power grid and placement, the floorplan check, equivalence with the RTL and the early sign-off |
| `make layout` | the whole flow to `build/flow/main/final.gds` (`FLOW_RUN` names the run folder) |
| `make signoff` | the layout, the whole sign-off on every mode and corner, then the project's own checks (`check-netlist`, `check-timing`, `check-pin-order`) |
| `make regress` | the bench's regression cases of `tests/cases` in Verilator |
| `make handoff`, `make check-handoff` | the hand-off views of the run's final layout, and their check |
| `make model` | the Murphi models of the retransmission protocol and the pipelines (outside CI) |
| `bash .ci/run` | what CI runs |

Results go to `build/`, which should be a link to a folder outside the checkout.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS is signed off. Synthesis, placement and routing, simulation and equivalence use the team's tools, listed with their versions and steps in the [tool notes](tools/README.rst) under tools/. Verilator runs the testbench, OpenROAD draws the pictures, runs the timing checks and extracts the routed tree for its balance, KLayout merges the GDS, and the models need Murphi (`rumur`).

## Documents

| document | content |
|---|---|
| [Interface](doc/interface.rst) | ports, highway timing, host formats, registers, events, resets, and every case where requests meet |
| [Plan](doc/plan.rst) | the specification: units, sizes, floorplan, clocks, pipelines, context maps, bypass tables, reset lengths, models |
| [Design review](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [Verification plan](doc/verification.rst) | the testbench runs, coverage, mutants and what they cover |
| [Netlist checks](doc/netlist_checks.rst) | the scan shift, four-state and ten-switch simulations of the final netlist |
| [Timing checks](doc/timing_checks.rst) | clock insertion and skew, clock-path and SRAM input slew, utilization, and the hand-off views' checks |
| [Integration notes](doc/integration.rst) | supplies, clocks, resets, port timing, scan, the bus feed-through, keep-outs and the views, for the chip team |
| [Pin order](doc/pin_order.rst) | every pin along each edge, generated from the routed DEF |
| [Runs](runs/runs.rst) | the table of runs and the record of each run that decided something, the core clock tree's attempts and the release |
