Release 1.3: the release run
============================

Release 1.3 changes the clock mux, so that core_clk keeps the specification's 6.1 ns phases at the mux output with the sign-off delays, and the timed ten-switch check, which now leaves every synchronizer's first stage unchecked and holds the sinks to their own steady phases. Its RTL differs from release 1.2's in ``core_clock_mux.sv`` and in the clocks of the select synchronizers in ``clk_rst.sv``; the reason for the change after the RTL freeze is the failing timed check. The mux was built in three attempts and the release takes the third with a ``buf_12`` at the tree's root, after the core tree's insertion failed on the first three layouts (the record of the clock mux). The flow balances the core tree in a third routed round, plans clock gates for 0.022 pF and no longer buffers the rate clock ports.

The layout is that of commit 7b23914, built as run ``main`` by ``make signoff`` from a clean clone with an empty HOME; its final DEF and netlist equal those of run ``a4``.

The layout is that of commit a3b606d, built as run ``main`` by ``make signoff`` from a clean clone of that commit with an empty HOME and no other folder beside it that the build reads but the lock. Its final DEF differs from run ``a4``'s, because the SRAM drivers are now locked from the tree stage on.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``make signoff``, layout
     - the whole flow from synthesis to GDS, 11.7 minutes of stage time
   * - ``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions``, on that layout from the working checkout
     - ``runs/signoff.csv`` written from it, committed as 9d0096e and pulled into the clone while its sign-off run was under way, before the ``record`` check read it (the clone held no other change)
   * - ``make signoff``, sign-off command
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; about 68 minutes
   * - ``make signoff``, the project's checks
     - scan shift, four-state and ten-switch PASS; clock tree, clock-path slew, SRAM input slew and utilization PASS in all four modes; pin order PASS; timed ten-switch PASS at ss, tt and ff; ``make signoff`` ended with status 0 after 107 minutes
   * - ``signoff run signoff/tulcan_slc.toml --release``, the same layout, in the clone at 9d0096e
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; report marked as a release run; 65 minutes
   * - ``make handoff``, ``make check-handoff``, at 9d0096e
     - 17 views and the MANIFEST (commit 9d0096e, tree clean); manifest PASS, pins PASS (448 pins against the LEF, the netlist and 8 models), arcs PASS (6,784 arcs, 0 faults, largest difference 53.2 ps, at ``m_axis_tready``'s setup at ff, where the model asks 0.054 ns more than flat timing); 11 minutes
   * - the bench's seed sweep, ``make regress`` over seeds 1 to 64 of every run and both variants
     - 896 of 896 on the release RTL (commit 7b23914, the same RTL as a3b606d), 25 minutes on 4 threads
   * - ``make test`` (coverage and mutants), at 7b23914
     - design, bench 19 of 19, coverage (lines 98.5%, branches 98.2%) and mutants (26 of 30, 14 of 20 in control logic) PASS; the sign-off run above gave the same
   * - CI, ``bash .ci/run`` in clean clones with an empty HOME
     - passes at f19eb14 in 23 minutes 45 seconds, beside layout runs, and at 4692ece in 18 minutes 35 seconds, beside the release run; later commits change only documents, records, tool notes and one comment of a flow script (14330f6)

Figures
-------

From the sign-off command's run in ``make signoff`` unless marked.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - setup slack at ss
     - +0.786 ns (func_e1), +1.532 ns (func_t1), +3.774 ns (scan_shift and scan_capture)
   * - hold slack
     - +0.113 ns at ff (func_e1, func_t1), +0.108 ns at ff (scan_shift, scan_capture), +0.415 ns at ss (scan_capture)
   * - slack items
     - 102 of 102 (four modes, three corners)
   * - port skew
     - 0.198 ns at worst against 0.5 ns (clk_host at ss); scan_clk 0.405 ns against 1.2 ns
   * - clock-pin slew at tt
     - 121.5 ps against 150 ps, 0 of 19,277 pins over
   * - IR drop
     - 0.128% (2.31 mV)
   * - power, workload at tt
     - 158.1 mW (clock 52.4 mW, SRAMs 67.1 mW)
   * - DRC, LVS
     - 0 violations (SRAMs as black boxes, density not checked); LVS passes
   * - coverage
     - lines 98.5%, branches 98.2%
   * - mutants
     - 26 of 30 (bar 26), 14 of 20 in control logic (bar 14)
   * - cells, die
     - 66,662 synthesized; 85,803 placed; utilization 46.28% (the project's check), 46.3% (the sign-off command's); die 3,178.36 x 2,125.28 um
   * - core_clk insertion and skew (the project's check)
     - ss 3.626 / 3.652 ns (func_e1 / func_t1), tt 2.009 / 2.026, ff 1.337 / 1.338; skew 0.532, 0.319 and 0.223 ns
   * - clk_bp insertion and skew (the project's check)
     - ss 2.002 ns and 0.050 ns
   * - clock-path slew (the project's check)
     - worst 1.194 ns against the constraints' 1.5 ns, at ``core_tree_2_62/A`` (ss), in all four modes
   * - SRAM input slew (the project's check)
     - worst 0.103 ns at ss, in all four modes, against 0.15 ns
   * - core_clk tree
     - 633 delay cells, 1,449 hold buffers (``hold*`` cells) in the final layout
   * - clock mux output, static, ideal port edge
     - falling minus rising arrival 0.0 ps (ss), +0.4 ps (tt), -1.2 ps (ff); with the constraints' ``clkbuf_8`` driver -9.9, -3.7 and -2.2 ps from the port, of which -8.6, -4.8 and -3.0 ps come between the port and the first cell
   * - ten-switch simulation, without delays
     - 10 switches each way with 10 change-backs each, shortest core_clk phase 6.104 ns high and low, 0 scoreboard errors
   * - ten-switch simulation with sign-off delays (``make signoff``)
     - mux output high / low 6.1034 / 6.1036 ns (ss), 6.1040 / 6.1030 (tt), 6.1024 / 6.1046 (ff); latest sink 5.8690 / 6.3380, 5.9680 / 6.2390, 6.0197 / 6.1873; earliest sink 5.9321 / 6.2749, 6.0075 / 6.1995, 6.0488 / 6.1582; no switch phase shorter than steady; 0 timing-check violations outside the synchronizers' first stages; every switch completed, 0 scoreboard errors; PASS at each corner
   * - sign-off pulse-width slack
     - 4.790 ns (ss), 4.939 ns (tt) and 5.029 ns (ff) in func_e1, 5.358 to 5.437 ns in func_t1, all at ``u_store1.u_sram/clk0``; it holds each pin only to its cell's minimum width, so the sinks' shorter high phases above do not appear in it

Missed: the pins were to stay where release 1.2 had them. The floorplan places them afresh in every run, and 428 of the 446 signal pins moved (median 16 um, at most 408 um). The pin order page gives release 1.3's places.

Not run on release 1.3: the trunk tree's attempts again, and flat timing of the block with the arcs from held pins kept against the models (the integration notes, Views), whose figures are those of run ``bal6``.
