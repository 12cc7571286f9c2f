# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

The routed layout of release 1.3 (run `main`, commit a3b606d), drawn by `make flow-layout-picture`.

**Release 1.3 is signed off.** `make signoff` gives SIGNOFF PASS and ends with status 0 with every check of the project passing in all four modes, `signoff run --release` gives SIGNOFF PASS on the same layout, and the hand-off views pass their check. The pins were to stay where release 1.2 had them and did not (see State). Release 1.3 rebuilds the core clock mux so that core_clk keeps the specification's 6.1 ns phases at the mux output with the sign-off delays, and the timed ten-switch simulation now treats every synchronizer's first stage alike.

## Targets and results

The figures come from the release 1.3 run: run `main`, built and signed off by `make signoff` in a clean clone of commit a3b606d with an empty HOME, then `signoff run signoff/tulcan_slc.toml --release` on the same layout ([release record](runs/release_1_3.rst)). Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties, in four modes: func_e1, func_t1, scan_shift and scan_capture. The project's own checks ran on the same layout and parasitics. Figures marked with another run name that run.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.786 ns at ss | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.532 ns at ss | met |
| setup and hold, every mode and corner | no violation | 102 of 102 slack items pass; worst hold +0.108 ns (ff, scan modes), +0.113 ns (ff, functional modes) | met |
| scan capture | setup at ss, hold at ss and ff, between the trees as one clock | setup +3.774 ns at ss, hold +0.415 ns at ss and +0.108 ns at ff | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.198 ns against 0.5 ns (clk_host at ss); scan_clk 0.405 ns against 1.2 ns | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 19 of 19 bench items; seeds 1 to 64 of every run and both variants, 896 of 896 on the release RTL (commit 7b23914, the same RTL) | met |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.2% | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 14 of 20 | met, at the bar |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` pass | met |
| cells | about 34,000 planned | 66,662 synthesized, 85,803 placed with tree, repair, scan and drivers | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2), 46.3% | met; frozen |
| core_clk at the mux output, steady E1 | 6.1 ns high and low at ss, tt and ff | timed simulation with sign-off delays: 6.1034 / 6.1036 ns (ss), 6.1040 / 6.1030 ns (tt), 6.1024 / 6.1046 ns (ff); rise and fall differ by 0.0, +0.4 and -1.2 ps (static, ideal port edge), within the 3.5 ps that E1's half period leaves | met |
| core_clk at the sinks | no switch gives a phase shorter than the steady one | 0 such phases at the earliest and latest sink at ss, tt and ff; steady high phases 5.869, 5.968 and 6.020 ns at the latest sink and 5.932, 6.008 and 6.049 ns at the earliest (ss, tt, ff), against 6.1 ns at the mux output, see State | met (the 6.1 ns at the sinks is not met, see State) |
| timing checks in the timed simulation | 0 violations outside the synchronizers' first stages | 0 at ss, tt and ff after power-up (30 first-stage flops of 14 synchronizers unchecked) | met |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.626 ns (func_e1) and 3.652 ns (func_t1); tt 2.026 ns; ff 1.338 ns | met |
| core_clk skew | 0.6 ns | ss 0.532 ns, tt 0.319 ns, ff 0.223 ns, clock gates' pins included | met |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 2.002 ns and 0.050 ns at ss | met |
| clock-pin slew | 150 ps at typical; tree pins 0.5 ns at ss (plan) | 121.5 ps at typical; worst tree pin 1.194 ns at ss, against the constraints' 1.5 ns, which stay | typical met; 0.5 ns missed |
| delay cells in the core tree | at most 150 (plan) | 633 | missed |
| clock power, workload at tt | below release 1.1's 49.4 mW (plan) | 52.4 mW; trunk tree 36.7 to 40.5 mW (runs tr1 to tr3) | missed |
| SRAM input slew | the plan's 0.15 ns | 0.103 ns at ss, every mode | met |
| static IR drop | 3% per rail | 0.128% (2.31 mV) | met |
| power, workload at tt | reported | 158.1 mW, 52.4 mW of it in the clock network | reported |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | without delays: shortest phase 6.104 ns, 0 scoreboard errors | met |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,408 to 2,409 | met |
| DRC and LVS | clean | 0 (density not checked, SRAMs as black boxes); LVS passes | met |
| hand-off views | every view, checked | 17 views; manifest, 448 pins and 6,784 model arcs of 8 models pass (largest difference 53.2 ps, 0 faults) | met |
| sign-off | SIGNOFF PASS and the project's checks pass, also with `--release` | `make signoff`: SIGNOFF PASS (30 checks pass, 4 not applicable) and every project check passes, status 0; `--release`: SIGNOFF PASS (30 checks pass, 4 not applicable), marked as a release run | met |

## State

RTL freeze is declared at commit 584e51b. Changes after it, each named in its commit with the failing run or the report that called for it: the clock mux of two NAND levels (the first full pass's 1.4 ns before the tree's root), the FSN of FISUs during the walk over acknowledged units (run `retransmit +nack_long`), `TX_STATUS` counting a new unit from its first octet (run `resets +seed=50`), and in release 1.3 the clock mux of paired stages (the failing timed ten-switch check of release 1.2).

Closed since release 1.2:
- The mux output keeps 6.1 ns. Each edge of `clk_e1` passes two `clkinv_4` and two `nand2_4`, once rising and once falling in each pair, at the same input pins and nearly the same loads, so their rise and fall delays cancel at every corner (the plan's host chapter, Clock mux, derives it from the kit's tables with `scripts/clock_mux_trial.py`). T1 passes its own `clkinv_4` pair and an `a22oi_4` gate that also passes `scan_clk` in test mode. Three attempts were built, each recorded with its cells, loads, static and simulated figures ([record of the clock mux](runs/clock_mux.rst)); all three met the 3.5 ps, and the first three layouts failed the core_clk insertion limit until the tree's root became a `buf_12` and the clock gates lighter.
- The timed ten-switch check leaves out the timing checks of every synchronizer's first stage, found from the RTL's two-flop chains and the netlist (14 synchronizers, 30 flops), fails on any other violation after power-up, holds the sinks to their own steady phases, and runs at ss, tt and ff at a 1 fs time step (the netlist checks, Ten rate switches with sign-off delays). Each rule was seen to fail on a bad input.
- `make signoff` ends with status 0 from a clean clone (107 minutes); the timed check's row left `tb/pending`.

Open:
- The pins moved. Release 1.3 was to keep release 1.2's pins, but the flow places the pins afresh in every run, and with the new mux the placer chose other places for 428 of the 446 signal pins (median 16 um, at most 408 um; `clk_e1` and `clk_t1` moved 30 um and 28 um along the north edge, `clk_bp` 408 um along the west edge). The top must take the pin order of release 1.3 ([pin order](doc/pin_order.rst)). Holding the pins needs the floorplan to place them from the released pin order rather than by the placer; that was not built.
- The sinks' phases. No tree of the kit's buffers holds rise and fall within 3.5 ps at every sink and corner, and release 1.2 aimed at 6.1 ns at the sinks too without meeting it. In release 1.3 the tree delays the rising edge more than the falling one, so a register's high phase is 5.869, 5.968 and 6.020 ns at the latest sink at ss, tt and ff. The mux's own root buffer, which keeps the combining gate's load equal to the source gate's, adds 37 ps of that at ss, and the levels below the rest. The registers are held only to their minimum pulse width (0.54 ns), which the sign-off command checks, and no switch gives a shorter phase than the steady clock.
- The clock port drivers. The 3.5 ps holds for a clock whose edges reach the pins with equal rising and falling ramps. The constraints model the chip's driver as a `clkbuf_8`, whose own rising edge reaches the first cell 8.6 ps after its falling edge at ss, so the static high phase at the mux output with the constraints is 6.094 ns at ss (the integration notes, Rate switch).
- The tree's aims from the plan: tree-pin slew 1.194 ns at ss against 0.5 ns (the constraints keep 1.5 ns), 633 delay cells against 150, and clock power 52.4 mW against release 1.1's 49.4 mW, with more clock-gate copies since gates drive at most 0.022 pF. The trunk tree's attempts (runs tr1 to tr3) met some of these and missed the skew margin; the release keeps the star.
- The sign-off command reads one list of open items, `tb/pending` or `signoff/pending`, and refuses both, so the bench's row (the rate-switch task's probe, which cannot run with cell delays) stands in `tb/pending`.
- Flat timing of the block with the arcs from held pins kept puts the core registers later on scan_clk in scan_shift than the hand-off models do (the integration notes, Views); not measured again on release 1.3.
- Not run on the mux attempts (runs a1 to a4): the sign-off command's checks beyond its timing subset (a2 and a4 without a finished clocks check, since the checkout changed or the release build started under them), the netlist simulations but the timed one, and the hand-off views; the release layout ran them all.
- Not run on the trunk tree's attempts: the sign-off command's DRC, LVS, IR and logic checks, the netlist simulations and the hand-off views.

## Release 1.3

- Commit: a3b606d (layout built and signed off there; `runs/signoff.csv` recorded from that layout at 9d0096e, which the sign-off run read; later commits change only documents, records, tool notes and, at 14330f6, a comment in `flow/common.tcl`).
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed.
- Rebuild: the build needs only a clean checkout and the installed tools (see Tools). `make signoff` builds the layout as `build/flow/main` and signs it off (the layout takes about 12 minutes and the sign-off about an hour and a half, most of it the DRC deck), `signoff run signoff/tulcan_slc.toml --release` applies the release bars to the same layout, and `make handoff` writes the views into `build/handoff`, which `make check-handoff` checks.
- Views: GDS, LEF abstract (met5 straps as supply pins), final netlist, SPEF at the slow and fast extraction corners, the four modes' constraints, and Liberty models of func_e1, func_t1, scan_shift and scan_capture at ss and ff ([integration notes](doc/integration.rst), [pin order](doc/pin_order.rst)).
- Release 1.2 (commit d7c2448), 1.1 (commit 10eb3d9) and 1.0 (commit 2ffc113) are in their records ([1.2](runs/release_1_2.rst), [1.1](runs/release_1_1.rst), [1.0](runs/release_1_0.rst)). `make layout CORE_TREE=trunk` builds the trunk tree of the plan (its third attempt) in place of the star.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/tulcan_slc.toml --only lock,design,bench,mutants,coverage` |
| `make function` | the same without mutants and coverage |
| `make flow-ci` | synthesis, floorplan, scan, power grid and placement, the floorplan check, equivalence with the RTL and the early sign-off |
| `make layout` | the whole flow to `build/flow/main/final.gds` (`FLOW_RUN` names the run folder, `CORE_TREE` the core_clk tree's structure) |
| `make signoff` | the layout, the whole sign-off on every mode and corner, then the project's own checks (`check-netlist`, `check-timing`, `check-pin-order`, `check-ten-switch-timed` at ss, tt and ff) |
| `make flow-mux-forecast` | the clock mux output's rise and fall at ss, tt and ff, on a stage's placement or on a sign-off extraction (`MUX_STAGE`, `MUX_SPEF_DIR`) |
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
| [Plan](doc/plan.rst) | the specification: units, sizes, floorplan, clocks and modes, the core clock tree and the trunk tree, pipelines, context maps, bypass tables, reset lengths, models |
| [Design review](doc/design_review.rst) | the review findings, their fixes and the tests that cover them, the trunk tree's review among them |
| [Verification plan](doc/verification.rst) | the testbench runs, coverage, mutants and what they cover |
| [Netlist checks](doc/netlist_checks.rst) | the scan shift, four-state and ten-switch simulations of the final netlist, and the ten switches with sign-off delays |
| [Timing checks](doc/timing_checks.rst) | clock insertion and skew, clock-path and SRAM input slew, utilization, and the hand-off views' checks |
| [Integration notes](doc/integration.rst) | supplies, clocks, resets, port timing, scan, the bus feed-through, keep-outs and the views, for the chip team |
| [Pin order](doc/pin_order.rst) | every pin along each edge, generated from the routed DEF |
| [Runs](runs/runs.rst) | the table of runs and the record of each run that decided something, the core clock tree's attempts and the releases |
