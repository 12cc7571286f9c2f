Tulcan-SLC timing-side layout checks
====================================

Four scripts in ``checks/timing`` measure targets that the sign-off command does not: the insertion delay and skew of the core_clk and clk_bp trees, the slew on every clock path against the constraints' limit, the slew at the SRAM inputs against the plan's limit, and the utilization of the final layout. ``make signoff`` runs them after the sign-off command, on the same routed layout and with the parasitics that the command extracted. Each script prints one result line with its figures, writes a report and exits non-zero on a miss.

.. list-table::
   :header-rows: 1
   :widths: 20 34 20 26

   * - target
     - figure
     - limit
     - measured in
   * - ``check-clock-tree``
     - core_clk insertion and skew
     - 3.8 ns, 0.6 ns
     - func_e1 and func_t1, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``check-clock-tree``
     - clk_bp insertion and skew
     - 3.0 ns, 0.5 ns
     - func_e1 and func_t1, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``check-clock-slew``
     - slew at every clock tree pin
     - the constraints' limit on the pin
     - all three modes, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``check-sram-slew``
     - slew at every SRAM input but the clocks
     - 0.15 ns, the plan's (Floorplan)
     - all three modes, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``check-utilization``
     - utilization of the routed layout
     - 40% to 50%
     - the final DEF

``check-timing`` runs all four and fails if any of them fails.

Clock trees
-----------

The figure is the one that the plan defines under Clocks and modes, Core clock tree. The tree of a clock port is every pin that the port reaches through cells other than registers and macros. Its sinks are the clock pins of flip-flops, latches (lock-up latches included), SRAMs and clock gates; the walk goes on through a clock gate (a kit cell ``dlclkp`` or ``sdlclkp``) to the registers it drives, which are sinks too. The core_clk tree is the part that both clk_e1 and clk_t1 reach, which begins at the output of the clock mux. The mux's own synchronizers and enable latches lie ahead of it and are left out.

One timer session is run for each mode and corner, with the mode's constraints as committed and every clock propagated. Insertion at a sink is the late arrival of its rising clock transition, counted from the clock edge at the source port. It is read twice in the session: with the constraints' derates, and again after the derates are removed (``unset_timing_derate``). The check judges the figure without derate, since the 5% OCV is a margin of the setup and hold checks and not a delay of the tree, and prints the derated insertion and skew beside it. In func_e1 the source is clk_e1, and in func_t1 it is clk_t1. Skew is the latest minus the earliest insertion among the sinks of one tree, in one mode and corner. The limits hold at every corner.

The changed check was seen to fail on the layout of run ``fp9``, whose tree misses the limits: core_clk insertion 6.074 ns at ss in func_t1 without derate (6.378 ns with it, the figure of the earlier check) and skew 1.475 ns with the clock gates' own pins counted; at tt 3.295 ns and 0.800 ns. A ``pins.tsv`` cut short by one field was refused as unread.

Clock-path slew
---------------

Every pin of every clock tree that carries a clock in the mode is held to the tightest ``set_max_transition`` that applies to it: the design's, a clock port's own, and the ``-clock_path`` limit of any clock on the pin. The constraints set 1.5 ns on the whole design and nothing on clock paths alone. The limits are read back from the constraints as the timer holds them (``write_sdc``) and applied by the script, because the timer was seen to hold the tree's pins to a clock's ``-data_path`` limit and not to its ``-clock_path`` limit, so its own slew report would miss a clock-path limit. A tree pin that carries a clock in none of the three modes fails, because its slew was never measured.

SRAM inputs
-----------

The kit's views limit the address and mask inputs of the SRAMs to 0.04 ns of slew, which no cell meets, and the sign-off command holds the listed pins to the constraints' 1.5 ns instead (``[[timing.macro_pin]]``). The plan puts a ``buf_4`` beside each SRAM input and holds the inputs to 0.15 ns, the limit that the flow's copy of the views carries. The clock-tree session of each mode and corner also writes every SRAM input but the clocks with its rising and falling slew (``sram_pins.tsv``), and the check fails on any pin over the limit, on a missing or unread file, or on a folder with no pin. It was seen to fail on run ``ct10``, whose SRAM inputs had no drivers beside them: 454 of 499 pins over the limit at ss, the worst 1.102 ns (``u_store1.u_sram/din0[3]``); and on a session whose macro filter matched no instance, which wrote a file with no pin.

Utilization
-----------

Utilization is the area of the standard cells (taps included, fill and decap excluded) and the macros over the core area of the floorplan settings, as the plan defines it under Floorplan. The target is 45%. Because the outline is frozen and the tree and repair only add cells, the final layout is allowed the same band of 40% to 50% as the placed layout in the floorplan check. The die of the DEF must hold the settings' core and margin.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - variable
     - meaning
     - default
   * - ``TIMING_DEF``
     - routed layout
     - ``build/flow/main/final.def``
   * - ``TIMING_SIGNOFF_DIR``
     - sign-off output, whose ``parasitics/CORNER.spef`` each session reads
     - ``build/signoff/tulcan_slc``
   * - ``TIMING_PARASITICS``
     - ``signoff``, or ``placement`` for wire estimates on a layout without routes
     - ``signoff``
   * - ``TIMING_DIR``
     - sessions and reports
     - ``build/checks/timing``
   * - ``TIMING_THREADS``
     - threads of each session
     - 4

Each session writes ``MODE/CORNER/pins.tsv`` (every tree pin with its kind, trees, clocks, slews and sink insertion), ``constraints.sdc`` and ``session.log``. The reports are ``clock_tree.txt``, ``clock_slew.txt`` and ``utilization.txt``. Sessions are run again on every call, so that a report never rests on an older layout. On the routed layout the nine sessions take about three minutes with ``make -j 4 TIMING_THREADS=1``, and the utilization check takes two seconds.

Placement estimates serve only while the tree is being built and never sign off.

A check that cannot measure fails. That covers a missing DEF, SPEF, LEF, Liberty file or session file, a sign-off run whose copy of the DEF differs from the one checked, a clock net that the SPEF does not annotate, a line that a script cannot read, a tree without sinks, a sink without an arrival, a pin without a limit and a mode or corner left out.

The SRAM clock pins load the tree with the capacitance of the typical-only SRAM view, so the insertion and skew figures are estimates in that respect.

Failure on bad inputs
---------------------

Each check was run on inputs that it must reject:

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - check
     - input
     - result
   * - ``check-clock-tree``
     - the placed layout before the clock tree, with placement estimates
     - FAIL, core_clk insertion 213 ns at ss_100C_1v60
   * - ``check-clock-slew``
     - the placed layout before the clock tree, with placement estimates
     - FAIL, 309 ns against 1.5 ns at an SRAM clock pin
   * - ``check-clock-slew``
     - the clock tree layout's constraints with ``set_max_transition -clock_path -rise 0.3`` added on clk_e1
     - FAIL, 91 pins over 0.3 ns (a ``-data_path`` limit of 0.01 ns alone passed, as it must)
   * - ``check-utilization``
     - the placed DEF without its nine macros
     - FAIL, 15.91%
   * - ``check-utilization``
     - the placed DEF cut off in its nets
     - FAIL, cannot measure
   * - ``check-clock-tree`` and ``check-clock-slew``
     - a session file with an unread line or without pins, an unknown form of ``set_max_transition``, a SPEF missing one clock net, no SPEF, the SPEF of an older layout
     - FAIL, cannot measure

Not measured
------------

The tree check judges the two rate modes at the slow and the fast corner only. It does not measure the typical corner, the scan_clk trees of scan_shift (which the specification gives no limit) or the early arrivals that hold would use, so its skew is the late skew alone. Insertion includes the constraints' 5% late derate, so it reads about 5% above the tree's own delay.

Figures of the layout
---------------------

Run ``fp9`` of the first full pass was measured with the SPEF that its whole sign-off extracted.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - limit
   * - core_clk insertion, func_e1 and func_t1
     - 6.322 and 6.378 ns
     - 2.255 and 2.275 ns
     - 3.8 ns
   * - core_clk skew, both modes
     - 0.553 ns
     - 0.166 ns
     - 0.6 ns
   * - clk_bp insertion and skew
     - 2.078 and 0.021 ns
     - 0.777 and 0.011 ns
     - 3.0 and 0.5 ns
   * - worst clock-path slew, all modes
     - 0.440 ns
     - 0.190 ns
     - 1.5 ns

The worst clock-path slew at tt_025C_1v80 is 0.266 ns, and utilization is 45.61%. The core_clk insertion misses its limit at the slow corner, which binds, in both rate modes. The first routed layout (run ``fp1``) gave 7.001 and 7.030 ns there, with the test mux placed in the south band.
