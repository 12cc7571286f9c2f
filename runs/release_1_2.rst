Release 1.2: the release run
============================

Release 1.2 is the layout of commit d7c2448 (signed off there; later commits change only documents, records and the list of open items), built as run ``main`` by ``make signoff`` from a clean clone of that commit with an empty HOME and no other folder beside it that the build reads. Its layout equals release 1.1's: the flow now runs the last repair round in scan_capture (``LIMITS_MODE``), and a clean clone built that way gave a final DEF and netlist equal to those of release 1.1 (run ``main`` at 10eb3d9). Release 1.2 adds the scan_capture mode to the constraints, the sign-off command, the repair rounds, the timing checks and the hand-off views, the timed ten-switch simulation, and the crossing entries that capture needs. The trunk tree of the plan was built three times and not taken (the run record of the core clock tree).

Capture mode on release 1.1's layout
------------------------------------

The mode was first timed on release 1.1's layout unchanged (run ``rel11``), with the sign-off command's timing, crossings and structure checks. The timing checks passed: slack 108 of 108 with setup +3.25 ns at ss and hold +0.48 ns at ss and +0.12 ns at ff in scan_capture, clocks 32 of 32, sdc 42 of 42, constrained 33 of 33 and exceptions 3 of 3. The timer checks the functional data inputs of the scan flip-flops in scan_shift too, so capture's paths between the trees were already held there. The three trees arrive on scan_clk within 0.4 ns of each other on average (the plan, Clocks and modes), so no root needed aligning and no hold buffer was added. The crossings check failed by class, and each class was mended in the sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - class
     - cause
     - fix
   * - an unlisted asynchronous input, ``rate_sel`` into both select synchronizers' first stages
     - the functional modes hold ``rate_sel`` by case analysis, so only capture sees it reach the synchronizers
     - a crossing entry for scan_capture, the glitch-free mux's scheme
   * - ``rst_core_n`` reaching clock gates and 9,077 other pins that are no flip-flops
     - ``test_mode`` bypasses the reset synchronizers, so in capture the resets drive the registers directly
     - the reset synchronizer entry holds in func_e1 and func_t1, and test mode has an entry of its own

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``make layout LIMITS_MODE=scan_capture``, clean clone of 45f08fb with an empty HOME
     - the whole flow from synthesis to GDS, 8.7 minutes of stage time; final DEF and netlist equal to release 1.1's (run ``main`` at 10eb3d9)
   * - ``signoff run --record --only constrained,exceptions,slack`` on that layout
     - writes the figures that the new mode moves into ``runs/signoff.csv`` (timed endpoints 207,230, excepted endpoints 1,008, exceptions 37), committed as 58a8688 with the mode of the last repair round as the default
   * - ``make signoff``, in the clone at d7c2448 (the layout stages up to date and not run again)
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; 78 minutes in all
   * - ``make signoff``, the project's checks
     - scan shift, four-state and ten-switch PASS; clock tree, clock-path slew, SRAM input slew and utilization PASS in all four modes; pin order PASS; timed ten-switch FAIL at ss and ff (below), so ``make signoff`` ends with status 1
   * - ``signoff run signoff/tulcan_slc.toml --release``, the same layout, in the clone at 431f8a3
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; report marked as a release run; 55 minutes
   * - ``make handoff``, ``make check-handoff``, at 431f8a3
     - 17 views and the MANIFEST (commit 431f8a3, tree clean); manifest PASS, pins PASS (448 pins against the LEF, the netlist and 8 models), arcs PASS (6,784 arcs, 0 faults, at most 5.0 ps optimistic, largest difference 26.2 ps pessimistic)
   * - CI, ``bash .ci/run`` in clean clones with an empty HOME
     - passes at d7c2448 in 18 minutes 55 seconds, beside the sign-off run, and at 7c6e709 in 17 minutes 24 seconds
   * - not run
     - the seed sweep of the bench (seeds 1 to 64 of every run), which passed on release 1.1 with the same RTL and bench

Figures
-------

From the sign-off command's run in ``make signoff`` unless marked.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - setup slack at ss
     - +0.471 ns (func_e1), +1.215 ns (func_t1), +3.267 ns (scan_shift and scan_capture)
   * - hold slack
     - +0.105 ns at ff (func_e1, func_t1), +0.119 ns at ff (scan_shift, scan_capture), +0.470 ns at ss (scan_capture)
   * - slack items
     - 108 of 108 (four modes, three corners)
   * - port skew
     - 0.179 ns at worst against 0.5 ns (clk_host at ss); scan_clk 0.514 ns against 1.2 ns
   * - clock-pin slew at tt
     - 123.7 ps against 150 ps, 0 of 19,277 pins over
   * - IR drop
     - 0.123% (2.21 mV) on vccd1, 0.132% (2.38 mV) on vssd1
   * - power, workload at tt
     - 155.6 mW (clock 49.4 mW, SRAMs 67.1 mW)
   * - DRC, LVS
     - 0 violations (236 rules; SRAMs as black boxes, density not checked); LVS passes
   * - coverage
     - lines 98.5%, branches 98.2%
   * - mutants
     - 26 of 30 (bar 26), 14 of 20 in control logic (bar 14)
   * - cells, die
     - 67,216 synthesized; 85,060 placed; utilization 45.94% (the project's check), 46.0% (the sign-off command's); die 3,178.36 x 2,125.28 um
   * - core_clk insertion and skew (the project's check)
     - ss 3.599 / 3.655 ns (func_e1 / func_t1), tt 2.013 / 2.046, ff 1.330 / 1.353; skew 0.575, 0.353 and 0.240 ns
   * - clk_bp insertion and skew (the project's check)
     - ss 2.030 ns and 0.092 ns
   * - clock-path slew (the project's check)
     - worst 1.204 ns against the constraints' 1.5 ns, at ``core_tree_2_42/A`` (ss), in all four modes
   * - SRAM input slew (the project's check)
     - worst 0.105 ns at ss, in all four modes, against 0.15 ns
   * - core_clk tree
     - 658 delay cells, 1,271 hold buffers (``hold*`` cells) in the final layout
   * - ten-switch simulation, without delays
     - 10 switches each way with 10 change-backs each, shortest core_clk phase 6.104 ns high and low, 0 scoreboard errors
   * - ten-switch simulation with sign-off delays (``make signoff``)
     - ss: mux output high 6.165 ns, low 6.043 ns; earliest sink 5.966 / 6.242 ns, latest sink 5.981 / 6.227 ns; 51 setup violations on 18 instances (the host FIFOs' pointer synchronizers' first stages); ff: mux output 6.106 / 6.102 ns, sinks 6.056 / 6.152 and 6.092 / 6.116 ns, 2 violations; every switch completed, 0 scoreboard errors; FAIL

The timed check's miss is listed in ``tb/pending`` with its cause. The sign-off command reads one list of open items and refused to run with both ``tb/pending`` and ``signoff/pending``, so the timed check's row joined the bench's row in ``tb/pending`` (431f8a3) before the release run.
