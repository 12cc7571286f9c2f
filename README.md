# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

**Release 1.2 is signed off.** `make signoff` and `signoff run --release` give SIGNOFF PASS on it, every check of the project passes in all four modes but the timed ten-switch simulation, which is a listed miss, and the hand-off views pass their check.

## Targets and results

The figures come from the release 1.2 run: run `main`, built in a clean clone with an empty HOME (its layout at 45f08fb with the release's flow settings) and signed off there by `make signoff` at commit d7c2448, then `signoff run signoff/tulcan_slc.toml --release` on the same layout ([release record](runs/release_1_2.rst)). Release 1.2's layout is release 1.1's: its flow rebuilds the same final DEF and netlist. Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties, in four modes: func_e1, func_t1, scan_shift and scan_capture. The project's own checks ran on the same layout and parasitics.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.471 ns at ss | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.215 ns at ss | met |
| setup and hold, every mode and corner | no violation | 108 of 108 slack items pass; worst hold +0.105 ns (ff) | met |
| scan capture | setup at ss, hold at ss and ff, between the trees as one clock | setup +3.267 ns at ss, hold +0.470 ns at ss and +0.119 ns at ff; the three trees reach their registers on scan_clk at 4.34 to 4.73 ns mean at ss (the same layout's sign-off extraction of the release 1.1 run) | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.179 ns against 0.5 ns (0.514 ns for scan_clk against 1.2 ns) | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 12 of 12 runs; 60 of 60 regression cases (`make regress`, CI at 7c6e709) | met |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.2% | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 14 of 20 | met, at the bar |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` pass | met |
| cells | about 34,000 planned | 67,216 synthesized, 85,060 placed with tree, repair, scan and drivers | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2), 45.9% | met; frozen |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.599 ns (func_e1) and 3.655 ns (func_t1); tt 2.046 ns; ff 1.353 ns | met |
| core_clk skew | 0.6 ns | ss 0.575 ns, tt 0.353 ns, ff 0.240 ns, clock gates' pins included | met, 0.025 ns to spare at ss |
| core_clk skew margin (plan) | 0.05 ns to spare at ss; first routed figure within 0.05 ns of placement's forecast | 0.025 ns; the first routed round missed its forecast by up to 0.15 ns (release 1.1's record). Trunk tree at best 0.014 ns and 0.14 ns (run tr3) | missed |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 2.030 ns and 0.092 ns at ss | met |
| clock-pin slew | 150 ps at typical; tree pins 0.5 ns at ss (plan) | 123.7 ps at typical; worst tree pin 1.204 ns at ss, against the constraints' 1.5 ns, which stay. Trunk tree at best 0.484 ns (run tr3) | typical met; 0.5 ns missed |
| delay cells in the core tree | at most 150 (plan) | 658. Trunk tree at best 94 (run tr3) | missed |
| clock power, workload at tt | below release 1.1's 49.4 mW (plan) | 49.4 mW (parts from the release 1.1 run's power of each instance, the same layout: tree cells 26.2, tree wires 13.2, pins 10.0). Trunk tree 36.7 to 40.5 mW (runs tr1 to tr3) | missed |
| SRAM input slew | the plan's 0.15 ns | 0.105 ns at ss, every mode | met |
| static IR drop | 3% per rail | 0.132% (2.38 mV) | met |
| power, workload at tt | reported | 155.6 mW, 49.4 mW of it in the clock network | reported |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | without delays: shortest phase 6.104 ns, 0 scoreboard errors | met |
| ten switches with sign-off delays | no phase under 6.1 ns at the mux output and the sinks, timing checks | mux output low 6.043 ns (ss), 6.102 ns (ff); sinks high 5.966 ns (ss), 6.056 ns (ff); setup violations at the host FIFOs' pointer synchronizers' first stages; every switch completes, 0 scoreboard errors | missed, listed |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,408 to 2,409 | met |
| DRC and LVS | clean | 0 (density not checked, SRAMs as black boxes); LVS passes | met |
| hand-off views | every view, checked | 17 views; manifest, 448 pins and 6,784 model arcs of 8 models pass (no arc more than 5.0 ps optimistic) | met |
| sign-off | SIGNOFF PASS and the project's checks pass, also with `--release` | SIGNOFF PASS from `make signoff` and from `--release` (30 checks pass, 4 not applicable); every project check passes but the timed ten-switch simulation | met, but the timed switch |

## State

RTL freeze is declared at commit 584e51b. Changes after it, each named in its commit with the failing run or the report that called for it: the clock mux of two NAND levels (the first full pass's 1.4 ns before the tree's root), the FSN of FISUs during the walk over acknowledged units (run `retransmit +nack_long`), and `TX_STATUS` counting a new unit from its first octet (run `resets +seed=50`). Release 1.2 changes no RTL.

Closed since release 1.1:
- Capture mode is timed. scan_capture holds `test_mode` at 1 and `scan_en` at 0, every tree runs on scan_clk, and the paths between the core, host and bus trees are paths of one clock with setup and hold (the plan, Clocks and modes). Timed first on release 1.1's layout, it passed every timing check; the crossings check failed on `rate_sel` and on the resets' test-mode bypass, which now have entries of their own. The last repair round runs in scan_capture, the timing checks and hand-off views take the mode, and release 1.2's layout is release 1.1's.
- The rate switches are simulated with the sign-off delays at ss, tt and ff, with timing checks on (the netlist checks, Ten rate switches with sign-off delays), and `make signoff` runs the simulation at ss and ff.
- The trunk tree of the plan was planned, reviewed (the design review, TR-1 to TR-8) and built three times (the [record of the core clock tree](runs/clock_tree.rst), Trunk tree). `make layout CORE_TREE=trunk` builds its third attempt.
- `signoff run --release` ran on the release layout.

Open:
- The timed ten-switch check fails (listed in `tb/pending`). Every switch completes, traffic resumes and no switch gives a shorter pulse than the steady clock, but the cells' rise and fall shorten one phase of the steady clock: the mux output's low phase is 6.043 ns at ss, and a sink's high phase 5.966 ns at ss and 6.056 ns at ff, against 6.1 ns (E1's half period is 6.1035 ns). The plan's host chapter (Clock mux) judges that a mux of matched rise and fall would not be worth its cost, since the tree's difference is three times the mux's. The check also counts 51 setup violations at ss at the first stages of the host FIFOs' pointer synchronizers, which sample the other clock; only the select synchronizers' first stages have their checks off.
- The trunk tree's aims, missed in three attempts: skew at ss with 0.05 ns to spare (best 0.586 ns, 0.014 ns to spare; the star has 0.575 ns), and the first routed figure within 0.05 ns of the placement's forecast (best 0.14 ns). A buffer that drives clock gates must land in a window of about 0.1 ns, because the gate's own pin is a sink, and routing moves the long top wires against the estimate. Release 1.2 keeps release 1.1's star, which the specification's skew figure favours, so the aims that the trunk tree met stay unmet in the release: tree-pin slew 1.204 ns at ss against 0.5 ns (trunk 0.484 ns; the constraints keep 1.5 ns), 658 delay cells against 150 (trunk 94), and clock power 49.4 mW (trunk 36.7 to 40.5 mW).
- Skew at ss has 0.025 ns to spare, and the first routed balance round has missed its forecast by up to 0.15 ns, so a change of placement or routing can take it past 0.6 ns, which the clock-tree check reports.
- The sign-off command reads one list of open items, `tb/pending` or `signoff/pending`, and refuses both, so the timed check's row stands in `tb/pending`, the locked list, beside the bench's row: the rate-switch task's probe cannot run with cell delays, and the timed check uses switch steps of its own.
- Flat timing of the block with the arcs from held pins kept puts the core registers up to 29 ps later on scan_clk at ss in scan_shift than the hand-off models do (the integration notes, Views).
- Not run on release 1.2: the seed sweep (seeds 1 to 64 of every bench run), which passed on release 1.1; the RTL and the bench have not changed since.
- Not run on the trunk tree's attempts: the sign-off command's DRC, LVS, IR and logic checks (only its timing checks and power ran), the netlist simulations and the hand-off views; attempt 3's SRAM input slew failure (0.209 ns, a driver 117 um from its pin) was not traced to its cause, since the attempt was not taken.

## Release 1.2

- Commit: d7c2448 (signed off there; later commits change only documents, records and the list of open items, which the release run read at 431f8a3).
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed.
- Rebuild: the build needs only a clean checkout and the installed tools (see Tools). `make signoff` builds the layout as `build/flow/main` and signs it off (the layout takes about 10 minutes and the sign-off about an hour and a quarter, most of it the DRC deck), `signoff run signoff/tulcan_slc.toml --release` applies the release bars to the same layout, and `make handoff` writes the views into `build/handoff`, which `make check-handoff` checks.
- Views: GDS, LEF abstract (met5 straps as supply pins), final netlist, SPEF at the slow and fast extraction corners, the four modes' constraints, and Liberty models of func_e1, func_t1, scan_shift and scan_capture at ss and ff ([integration notes](doc/integration.rst), [pin order](doc/pin_order.rst)).
- Release 1.1 (commit 10eb3d9) and release 1.0 (commit 2ffc113) are in their records ([1.1](runs/release_1_1.rst), [1.0](runs/release_1_0.rst)). `make layout CORE_TREE=trunk` builds the trunk tree of the plan (its third attempt) in place of the star, and `LIMITS_MODE=scan_shift` runs the last repair round as release 1.1 did, which gives the same layout.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/tulcan_slc.toml --only lock,design,bench,mutants,coverage` |
| `make function` | the same without mutants and coverage |
| `make flow-ci` | synthesis, floorplan, scan, power grid and placement, the floorplan check, equivalence with the RTL and the early sign-off |
| `make layout` | the whole flow to `build/flow/main/final.gds` (`FLOW_RUN` names the run folder, `CORE_TREE` the core_clk tree's structure) |
| `make signoff` | the layout, the whole sign-off on every mode and corner, then the project's own checks (`check-netlist`, `check-timing`, `check-pin-order`, `check-ten-switch-timed` at ss and ff) |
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
