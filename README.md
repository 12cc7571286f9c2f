# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

**Release 1.0 is not signed off.** The sign-off command fails its `clocks` check by 1.7 ps of clock-pin slew at the typical corner on 8 of 19,277 pins, and the project's clock-tree check fails on core_clk skew at ss and tt and on core_clk insertion at ss in func_t1. The open items are listed below and in `signoff/pending`.

## Targets and results

The figures come from the release run: the layout of commit 2ffc113, built as run `main` by `make signoff` from a clean clone, and `signoff run signoff/tulcan_slc.toml --release -D run=main` on it ([release record](runs/release_1_0.rst)). Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties. The project's own checks ran on the same layout and parasitics.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.546 ns at ss | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.291 ns at ss | met |
| setup and hold, every mode and corner | no violation | 84 of 84 slack items pass; worst hold +0.101 ns (ff) | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.484 ns against 0.5 ns | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 12 of 12 runs; 59 of 59 regression cases (`make regress`); seeds 1 to 64 of every run pass but `resets` seed 50 | one design deviation open |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.1% | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 15 of 20 (release run, and CI at 5ed97b9; CI at 3a36022 drew 14 of 20) | met, at the bar |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` (24 of 24) pass | met |
| cells | about 34,000 planned | 66,103 synthesized, 81,580 placed with tree, repair, scan and drivers | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2), 45.4% | met; frozen |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.606 ns (func_e1) and 3.870 ns (func_t1); tt 2.118 ns; ff 1.386 ns | open at ss in func_t1 |
| core_clk skew | 0.6 ns | ss 1.264 ns, tt 0.688 ns, ff 0.430 ns, clock gates' pins included | open at ss and tt |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 2.051 ns and 0.072 ns at ss | met |
| clock-pin slew | 150 ps at typical; the constraints' 1.5 ns on every tree pin | 151.7 ps at typical on 8 pins; 0.956 ns worst tree pin at ss | open by 1.7 ps |
| SRAM input slew | the plan's 0.15 ns | 0.107 ns at ss | met |
| static IR drop | 3% per rail | 0.128% (2.31 mV) | met |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | shortest phase 6.104 ns, 0 scoreboard errors | met |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,408 to 2,409 | met |
| DRC and LVS | clean | 0 (density not checked, SRAMs as black boxes); LVS passes | met |
| hand-off views | every view, checked | 14 views; pins and manifest agree; 1 of 5,052 model arcs 0.1 ps past its tolerance | open by 0.1 ps |
| sign-off | SIGNOFF PASS and the project's checks pass | SIGNOFF FAIL on `clocks` alone in the `--record` run (28 checks pass; `runs/signoff.csv` recorded from it); the clock-tree check fails | not signed off |

## State

RTL freeze is declared at commit 584e51b. Changes after it, each named in its commit with the failing run or the report that called for it: the clock mux of two NAND levels (the first full pass's 1.4 ns before the tree's root) and the FSN of FISUs during the walk over acknowledged units (run `retransmit +nack_long`).

Closed since the first full pass: core_clk insertion is defined as the plan says and measured without derate at ss, tt and ff; the core_clk and clk_host trees are planned by the flow (leaf groups, clock gates as leaf drivers with copies, fan-out and root buffers beside the mux) in place of the tree builder's, which took insertion at ss from 6.07 ns to 3.58 ns in run ct15 and 3.61 to 3.87 ns in the release; scan_clk is balanced across the trees in shift; every failing bench seed and both bench variants are diagnosed and fixed at their causes and kept as regression cases in CI; the SRAM inputs have drivers beside them and meet the plan's 0.15 ns; the limits_cells row is gone; the hand-off views, their check, the pin order and the integration notes are in place.

Open (each in `signoff/pending` with its figure):
- `clocks`: clock-pin slew 151.7 ps against 150 ps at typical on 8 register pins behind clock gates of up to 0.04 pF.
- core_clk skew at ss (1.264 ns) and tt (0.688 ns) against 0.6 ns, and insertion at ss in func_t1 (3.870 ns against 3.8 ns): a clock gate's own pin is a sink one gate delay (0.45 to 0.6 ns at ss) ahead of its registers, and the tree builder put two buffers on the clk_t1 port's net where clk_e1 has one, which makes func_t1 0.26 ns later than func_e1. The attempts and what limits them are in the [record of the core clock tree](runs/clock_tree.rst).
- One hand-off model arc (hold of `hwy_rx_chan[0]` in scan_shift at ss) is 20.1 ps optimistic against the 20 ps allowed.
- The bench's `resets` seed 50: `TX_STATUS` counts a new I frame from its opening flag, one flag before the interface's count; not fixed.
- Not measured: the duty cycle of core_clk at the mux output at the corners (the netlist simulations run without delays), and capture mode, which is not timed.
- `make signoff` as one target did not finish its sign-off part on the release: the machine's memory handler killed it while a second whole sign-off and CI ran beside it. The same layout was signed off by `signoff run --release` (failed: clocks, and record against the figures of run fp9) and again with `--record` (failed: clocks), and the project's checks ran as part of `make signoff`.

## Release 1.0

- Commit: 2ffc113 (documents and records after it change no input of the flow or the sign-off).
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed.
- Rebuild: in a clean clone with the reference documents beside it, `make signoff` builds the layout as `build/flow/main` and signs it off (the layout takes about 10 minutes and the sign-off about an hour, most of it the DRC deck), then `make handoff` writes the views into `build/handoff` and `make check-handoff` checks them. The layout is deterministic: run ct15's rebuild from a clean clone gave the same DEF and netlist.
- Views: GDS, LEF abstract (met5 straps as supply pins), final netlist, SPEF at the slow and fast extraction corners, the three modes' constraints, and Liberty models of func_e1, func_t1 and scan_shift at ss and ff ([integration notes](doc/integration.rst), [pin order](doc/pin_order.rst)).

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

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS is signed off. Synthesis, placement and routing, simulation and equivalence use the team's tools, listed with their versions and steps in the [tool notes](tools/README.rst) under tools/. Verilator runs the testbench, OpenROAD draws the pictures and runs the timing checks, KLayout merges the GDS, and the models need Murphi (`rumur`).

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
