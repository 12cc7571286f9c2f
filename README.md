# Tulcan-SLC

Tulcan-SLC is the channelized signalling link engine of a digital switch line card: 256 HDLC channels of SS7 MTP2, ISDN LAPD or transparent HDLC between the framer's time-slot highway and two 32-bit AXI4-Stream host ports, with a 72-bit backplane bus passing through. It is one flat block, `tulcan_slc`, in sky130hd with nine SRAM macros, running at 81.92 MHz on E1 cards and 77.2 MHz on T1 cards from one layout.

![routed layout](doc/images/layout.png)

## Targets and results

The figures come from run `fp9` of the first full pass (flow at commit 17d8bd7, the layout in `build/flow/fp9`) and its whole sign-off, `signoff run signoff/tulcan_slc.toml -D run=fp9 --record` on commit 17d8bd7, followed by the project's own checks on the same layout. Timing is the sign-off command's: its own extraction, propagated clocks, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 5% OCV (10% on the SRAMs, whose typical-only view makes every path through them an estimate) and the specification's uncertainties. The [run table](runs/runs.rst) and the [record of the first full pass](runs/first_full_pass.rst) hold the runs before it.

| target | required | measured | state |
|---|---|---|---|
| clock, E1 | 81.92 MHz (12.207 ns) | worst setup slack +0.637 ns at ss | met |
| clock, T1 | 77.2 MHz (12.953 ns) | worst setup slack +1.383 ns at ss | met |
| setup and hold, every mode and corner | no violation | 72 of 72 slack items pass; worst hold +0.103 ns (ff) | met |
| receive throughput | 1 byte per cycle | `bench_rx_bytes_per_cycle` = 1 | met |
| transmit throughput | 1 byte per cycle | `bench_tx_bytes_per_cycle` = 1 | met |
| transmit latency | within 7 cycles | 6 cycles, asserted on every request | met |
| testbench | every run passes | 12 of 12 runs in Verilator (fp9 sign-off), and in the team's four-state simulator at 341b109 | met at seed 1; three seeds fail, see the verification plan |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.1% (sign-off's check, in CI) | met |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30 and 15 of 20 | met |
| equivalence, final netlist against RTL | proved | sign-off `equiv` passes; placed netlist EQUIVALENT in CI | met |
| cells | about 34,000 planned | 66,901 synthesized, 84,487 in the final netlist with tree, repair, antenna and port cells | planned size corrected, see the plan, Sizes |
| outline | 3:2, 45% utilization | core 3,158.36 x 2,105.28 um, die 3,178.36 x 2,125.28 um, 45.6% routed | met; frozen |
| signal layers | met1 to met4 | met1 to met4, no router violation | met |
| scan | eight chains of equal length, shift through every chain | 2,408 to 2,409 flip-flops each; the netlist shift check passes | met |
| core_clk insertion and skew | 3.8 ns and 0.6 ns in both rate modes | insertion 6.38 ns at ss and 2.28 ns at ff (5% late derate included; typical not measured); skew 0.553 ns at ss | insertion open at ss |
| clk_bp insertion and skew | 3.0 ns and 0.5 ns | 2.08 ns and 0.021 ns at ss | met |
| clock-path slew | the constraints' limit at every tree pin | worst 0.440 ns against 1.5 ns | met |
| static IR drop | 3% per rail | 0.06% (1.1 mV), sign-off `ir` | met |
| ten-switch netlist simulation | no phase under 6.1 ns, traffic resumes | 10 switches each way with change-backs, shortest phase 6.104 ns, 0 scoreboard errors | met |
| four-state simulation | no control output unknown after reset | 0 of 170 bits unknown | met |
| DRC and LVS | clean | the kit's deck clean (density not checked, SRAMs as black boxes), no router violation; LVS passes | met |
| sign-off | SIGNOFF PASS and the project's checks pass | SIGNOFF PASS from the command (29 checks); the project's clock-tree check fails | not signed off |

Excerpts of the sign-off report are in the [sign-off record](runs/signoff_fp9.rst).

## State

RTL freeze is declared at commit 584e51b. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

The sign-off command passes the layout of run `fp9` (SIGNOFF PASS), but the design is not signed off, because the project's clock-tree check fails on core_clk insertion at the slow corner.

Closed: the specification, the Murphi models, the RTL, the testbench with its reference model, the per-mode constraints, the flow from RTL to GDS (synthesis, floorplan, scan swap and stitching, power grid, placement, clock trees, routing, antenna repair, four post-route repair rounds on the kit's extraction, fill, GDS merge), the outline, and `make signoff` with the project's own checks.

Open:
- core_clk insertion at the slow corner, 6.38 ns against 3.8 ns (`signoff/pending`, key `check-clock-tree`). About 1.3 ns passes before the tree's root, and the tree takes 12 levels at ss to reach 18,360 sinks. At the fast corner it is 2.28 ns.
- The SRAM address and mask pins are held to the constraints' 1.5 ns slew limit in place of the kit's 0.04 ns (listed under `[[timing.macro_pin]]`); the planned drivers beside each pin are not placed.
- Seeds of the bench other than the sign-off's miss three cases (`pool` seed 6, `reset_length` seeds 3 and 4), and `retransmit` seeds 37 and 55 missed an event; none was diagnosed. Two bench variants that fail stay listed in the verification plan.
- The locked planned size of 68,000 cells misstates the specification's 34,000 and stands in `signoff/pending`.
- Capture mode is not timed, as the plan records.
- `make signoff` ran as one target from a clean clone of commit 7a412a7 with an empty HOME (69 min): it rebuilt the layout, whose final netlist equals run `fp9`'s, and gave SIGNOFF PASS with 30 checks (the figures matching `runs/signoff.csv`), scan shift, four-state and ten-switch PASS, clock-path slew and utilization PASS, and failed on the clock-tree check alone, as above. The target therefore exits with an error until core_clk insertion is met.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/tulcan_slc.toml --only lock,design,bench,mutants,coverage` |
| `make function` | the same without mutants and coverage |
| `make flow-ci` | synthesis, floorplan, scan, power grid and placement, the floorplan check, equivalence with the RTL and the early sign-off |
| `make layout` | the whole flow to `build/flow/main/final.gds` (`FLOW_RUN` names the run folder) |
| `make signoff` | the layout, the whole sign-off on every mode and corner, then the project's own checks (`check-netlist`, `check-timing`) |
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
| [Timing checks](doc/timing_checks.rst) | clock insertion and skew, clock-path slew and utilization on the routed layout |
| [Runs](runs/runs.rst) | the table of runs and the record of each run that decided something |
