# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

The routed layout of release 1.7 (run `main`, commit 8f6b833), drawn by `flow/picture.tcl`, the script of `make flow-layout-picture`.

**Release 1.7 is not signed off.** Its layout is complete and `signoff run --release` gives SIGNOFF PASS on it, but two of the project's own checks fail on it: the clock-path slew at ss (0.511 ns against the plan's 0.5 ns at the 13 loads of one tap buffer of the core tree) and the timed ten-switch simulation at ss, where the clock mux output's low phase is 6.0997 ns, 0.3 ps under the specification's 6.1 ns. Release 1.6 (commit 0ead241) is the last signed-off layout. Release 1.7 mends the loss of units behind the held status word of a receive unit cut by a host reset (the host now gets that word with `STATUS_DROPPED` and `STATUS_LOST`), and drives the core clock trunk from an inverter pair, which brings the register sinks' high phases nearer 6.1 ns. Pins, outline, spare-cell table, modes and constraints are release 1.6's.

## Targets and results

The figures come from the release 1.7 run: run `main`, built by `make layout` with an empty HOME at commit 8f6b833 in the clean clone of a trial of the same tree, whose synthesis make kept since its inputs did not change, with the sign-off command's figures from `signoff run --release` at dc1cf5f and the project's checks from `make signoff` at 8febf76, which adds only documents and records ([release record](runs/release_1_7.rst)). Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties, in four modes: func_e1, func_t1, scan_shift and scan_capture. The project's own checks ran on the same layout and parasitics.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.281 ns at ss (release 1.6: +0.985 ns) | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.027 ns at ss | met |
| setup and hold, every mode and corner | no violation | 102 of 102 slack items pass; worst hold +0.109 ns (ff, every mode) | met |
| scan capture | setup at ss, hold at ss and ff, between the trees as one clock | setup +4.231 ns at ss, hold +0.514 ns at ss and +0.109 ns at ff | met |
| port budgets and skew at port registers | within the sign-off command's bounds | worst port-register skew 0.253 ns against 0.5 ns (clk_host at ss); scan_clk 0.577 ns against 1.2 ns | met |
| pins | release 1.2's pins kept | every signal pin fixed at release 1.2's place by the floorplan; 446 of 446 pins equal to the released pin placement, and the pin order page equals release 1.2's | met |
| receive and transmit throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1, `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 19 of 19 bench items with seed 1 (release run); `make regress` in CI at 31ddf8f: 187 of 187 regression cases (the twelve runs, `store`, `resend`, `reinit`, `flush` and three variants over their listed seeds), no listed miss | met; the twelve runs take 41 s together in the release run against the sign-off command's aim of 40 s (see State) |
| coverage | 90% of lines and branches | lines 99.1%, branches 98.9% (release run) | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 18 of 20 (the release run) | met, at the bar over all modules |
| equivalence, gate simulation | proved, every run passes | `equiv` and `gatesim` pass (release run) | met |
| reset crossings | every asynchronous clear launched from its own clock's domain | `check-reset-domains` PASS on the final netlist: 2 first stages sample another domain's reset | met |
| cells | about 34,000 planned | 73,947 synthesized (the sign-off's count, against its limit of 102,000), 93,916 placed with tree, repair, scan, drivers and spare cells | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization, die at most 6,754,905 um2 | die 3,178.36 x 2,125.28 um (6,754,905 um2); 47.47% by the project's check | met; the outline is release 1.5's |
| core_clk at the mux output, steady E1 | 6.1 ns high and low at ss, tt and ff | timed simulation with sign-off delays: 6.1073 / 6.0997 ns (ss), 6.1059 / 6.1011 ns (tt), 6.1036 / 6.1034 ns (ff); 3,950 phases under 6.1 ns at ss | not met at ss (low phase 0.3 ps short), see State |
| core_clk at the sinks | 6.1 ns high and low; the latest register sink's high phase at least release 1.5's 5.863, 5.979 and 6.049 ns (ss, tt, ff) | timed simulation, steady E1, high / low: latest sink 5.978 / 6.230 (ss), 6.039 / 6.168 (tt), 6.096 / 6.112 ns (ff); earliest sink 6.066 / 6.141, 6.075 / 6.132, 6.099 / 6.108 ns; no switch gives a sink a phase shorter than its steady one; static timing of all 20,116 sinks of the same DEF (18_finish, the flow's extraction, no derate) gives low phases down to 6.026 ns at ss | 6.1 ns not met (high phases under 6.1 ns at both sinks at every corner); the latest sink's high phase is above release 1.5's at every corner |
| timing checks in the timed simulation | 0 violations outside the synchronizers' first stages | 0 at ss, tt and ff after power-up (30 first-stage flops of 14 synchronizers unchecked) | met |
| core_clk insertion | 3.8 ns, every corner and rate mode | ss 3.342 ns (func_t1; release 1.6: 3.534 ns) | met |
| core_clk skew | 0.6 ns | ss 0.550 ns (func_t1; release 1.6: 0.595 ns), clock gates' pins included | met |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 1.973 ns and 0.086 ns at ss | met |
| clock-pin slew | 150 ps at typical; tree pins 0.5 ns at ss (plan and constraints) | 129.0 ps at typical; worst tree pin 0.511 ns at ss (`core_tree_2_75/A`, one of the 13 loads of `core_tree_tap1_7`; release 1.6: 0.492 ns) | 150 ps met; 0.5 ns not met at ss |
| SRAM input slew | the plan's 0.15 ns | 0.115 ns at ss, every mode | met |
| static IR drop | 3% per rail | 0.063% (1.14 mV) on vccd1 and 0.057% (1.03 mV) on vssd1, both at `u_store0` | met |
| power, workload at tt | reported | 153.8 mW, 46.6 mW of it in the clock network | reported |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | without delays: shortest phase 6.104 ns, 0 scoreboard errors | met |
| four-state and scan-shift simulations | no unknown control output; shift through every chain | 0 of 170 bits unknown; 8 chains of 2,611 flops | met |
| DRC and LVS | clean | DRC 0 (SRAMs as black boxes, density not checked); LVS passes | met |
| hand-off views | every view, checked | 17 views at dc1cf5f; manifest, 448 pins and 6,784 model arcs of 8 models pass (largest difference 12.0 ps, 0 faults) | met |
| sign-off | SIGNOFF PASS and the project's checks pass, also with `--release` | `--release`: SIGNOFF PASS (30 checks pass, 4 not applicable), marked as a release run (46 minutes); `make signoff` at 8febf76: SIGNOFF PASS (30 checks pass, 4 not applicable), and two project checks fail (clock-path slew, timed ten-switch at ss), status 2 after 60 minutes | not met |

## State

RTL freeze was declared at commit 584e51b. Release 1.7 changes the RTL in one place, shown first by the testbench's regression run `flush`, which fails on release 1.6's RTL: `host_merge` now writes the status word of a receive unit cut by a host reset when that word carries `STATUS_DROPPED`, with `STATUS_LOST` added, and still drops the unit's data words from after the flush. The interface's `EVENT_FLUSH` entry says so. The LSSU repeat fault of release 1.5 is mended in the RTL since commit 6c36269. `eco/lssu_repeat.patch` and its rules (`eco/eco.mk`) stay in the tree outside the build and CI, and run at commit c86cc20 (`make -f Makefile -f eco/eco.mk eco-regress`).

Closed in release 1.7:
- Units lost behind the held status word of a unit cut by a host reset. The host now learns of them from that word. `flush` is a regression run over seeds 1 to 8 (the sign-off command takes at most twelve bench runs).
- The latest register sink's high phase. The trunk's driver is an `inv_16` then a `clkinv_16` in place of a `clkbuf_16`, so the latest sink's high phase in the timed simulation is 5.978, 6.039 and 6.096 ns at ss, tt and ff (release 1.6: 5.784, 5.912 and 5.996 ns), with core_clk insertion, skew and hold better than release 1.6's.

Open:
- Clock-path slew at ss. The tap buffer `core_tree_tap1_7` (a `clkbuf_16`, the largest clock buffer of the kit) drives its 13 top buffers with 0.510 to 0.511 ns of slew at ss, over the 0.5 ns that the plan and the constraints give every clock path (release 1.6: 0.492 ns at worst). The mended RTL moved placement, and the tree plan's tap load limit of 0.32 pF left this group on one tap; a lower limit, which halves the group, is the next change, and it has not been run. The sign-off command's own slew check, which holds the clock pins to 150 ps at typical, passes.
- The mux output's low phase at ss. The router gave the output of the clock mux's source inverter `u_source_e1` 4.34 fF of wire (1.16 fF in release 1.6), so the mux output's falling edge arrives 3.7 ps later than its rising one at ss and the low phase is 6.0997 ns in the timed simulation, 0.3 ps under 6.1 ns. The mux's nets were not routed again.
- The sinks' phases. The register sinks' high phases are under 6.1 ns at both simulated sinks at every corner (5.978 ns at the latest sink at ss), and static timing of all sinks gives some low phases under 6.1 ns (6.026 ns at ss). No switch gives a sink a phase shorter than its steady one, and the registers are held only to their minimum pulse width, which the sign-off command checks.
- Setup slack at ss in func_e1 fell from +0.985 ns to +0.281 ns (`u_tx_proc.t4_hit5` to `u_tx_proc.t5_ctx[47]`). It is met, and was not analysed further.
- These misses cannot be listed in the sign-off command's open items: the pending list is locked, the project may add only 'tool:' rows to it, and the list `tb/pending` holds the bench's row (the rate-switch task's probe, which cannot run with cell delays).
- The bench's run time. The twelve runs took 41 s together in the release run, just over the sign-off command's aim of 40 s, which it notes without failing.
- Mutants over all modules are at their bar (26 of 30), so one more survivor there fails `make test`.
- The clock port drivers. The constraints model the chip's driver as a `clkbuf_8`, whose own rising edge reaches the first cell later than its falling edge at ss, so the static high phase at the mux output with the constraints is below 6.1 ns at ss (the integration notes, Rate switch).
- A `FLUSH_QUEUE` that cuts a unit in the middle of its send is not run by the bench, because the interface does not say what the stream then carries; a control mutant that only such a flush shows (the time-out restart at a new oldest unit) survives (the verification plan, Mutants).
- Not run on release 1.7: the seed sweep of seeds 1 to 64 over the twelve runs and the variants, the bench in the four-state simulator, and `make handoff-held-arcs`; the last of each of the first two ran on earlier RTL (the verification plan). A few figures of the integration notes that no report gives were not measured on release 1.7 and carry release 1.6's value, marked so.

## Release 1.7

- Commit: dc1cf5f (layout built at 8f6b833 with an empty HOME, in the clean clone of the `inv_16` trial, whose synthesis make kept; the sign-off record at 78c544b and the bench's `flush` run at dc1cf5f change no input of the layout; `make signoff` ran at 8febf76; be111a4 moves the `flush` run's channel set-up into the bench's `bring_up` task, with logs equal to CI's at 31ddf8f, and the other later commits change only documents and records). Release 1.7 is not signed off; release 1.6 (commit 0ead241) is the last signed-off release.
- Contents: the RTL, constraints, flow, checks and sign-off configuration of this repository; the layout is rebuilt, not committed. The final DEF has sha256 8785765c… and the final netlist 73b5c39d… (the release record gives them in full), so that a rebuild can be shown equal.
- Rebuild: the build needs only a clean checkout and the installed tools (see Tools). `make signoff` builds the layout as `build/flow/main` and signs it off (the layout took 24 minutes on four threads from an empty build folder in the trial, and the release run of the sign-off command 46 minutes alone, most of it the DRC deck), `signoff run signoff/tulcan_slc.toml --release` applies the release bars to the same layout, and `make handoff` writes the views into `build/handoff`, which `make check-handoff` checks. The two sign-off runs need more memory than this machine's 47 GB when they run side by side.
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
| [Timing checks](doc/timing_checks.rst) | clock insertion and skew, clock-path and SRAM input slew, utilization, and the hand-off views' checks |
| [Integration notes](doc/integration.rst) | supplies, clocks, resets, port timing, scan, the bus feed-through, keep-outs and the views, for the chip team |
| [Pin order](doc/pin_order.rst) | every pin along each edge, generated from the routed DEF; the pins are release 1.2's, fixed by the floorplan |
| [Runs](runs/runs.rst) | the table of runs and the record of each run that decided something, the core clock tree's attempts and the releases |
