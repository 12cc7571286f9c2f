Tulcan-SLC timing-side layout checks
====================================

Five scripts in ``checks/timing`` measure targets that the sign-off command does not: the insertion delay and skew of the core_clk and clk_bp trees, the slew on every clock path against the constraints' limit, the slew at the SRAM inputs against the plan's limit, the setup slack of the paths from the SRAM outputs with the SRAM simulation model's read delay, and the utilization of the final layout. ``make signoff`` runs them after the sign-off command, on the same routed layout and with the parasitics that the command extracted. Each script prints one result line with its figures, writes a report and exits non-zero on a miss.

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
     - all four modes, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``check-sram-slew``
     - slew at every SRAM input but the clocks
     - 0.15 ns, the plan's (Floorplan)
     - all four modes, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``check-sram-read``
     - setup slack of every path from an SRAM output, with the simulation model's read delay
     - 0 ns
     - all four modes, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``check-utilization``
     - utilization of the routed layout
     - 40% to 50%
     - the final DEF

``check-timing`` runs all five and fails if any of them fails.

Clock trees
-----------

The figure is the one that the plan defines under Clocks and modes, Core clock tree. The tree of a clock port is every pin that the port reaches through cells other than registers and macros. Its sinks are the clock pins of flip-flops, latches (lock-up latches included), SRAMs and clock gates; the walk goes on through a clock gate (a kit cell ``dlclkp`` or ``sdlclkp``) to the registers it drives, which are sinks too. The core_clk tree is the part that both clk_e1 and clk_t1 reach, which begins at the output of the clock mux. The mux's own synchronizers and enable latches lie ahead of it and are left out.

One timer session is run for each mode and corner, with the mode's constraints as committed and every clock propagated. Insertion at a sink is the late arrival of its rising clock transition, counted from the clock edge at the source port. It is read twice in the session: with the constraints' derates, and again after the derates are removed (``unset_timing_derate``). The check judges the figure without derate, since the 5% OCV is a margin of the setup and hold checks and not a delay of the tree, and prints the derated insertion and skew beside it. In func_e1 the source is clk_e1, and in func_t1 it is clk_t1. Skew is the latest minus the earliest insertion among the sinks of one tree, in one mode and corner. The limits hold at every corner.

The changed check was seen to fail on the layout of run ``fp9``, whose tree misses the limits: core_clk insertion 6.074 ns at ss in func_t1 without derate (6.378 ns with it, the figure of the earlier check) and skew 1.475 ns with the clock gates' own pins counted; at tt 3.295 ns and 0.800 ns. A ``pins.tsv`` cut short by one field was refused as unread.

Clock-path slew
---------------

Every pin of every clock tree that carries a clock in the mode is held to the tightest ``set_max_transition`` that applies to it: the design's, a clock port's own, and the ``-clock_path`` limit of any clock on the pin. The constraints set 1.5 ns on the whole design and, from release 1.5 on, 0.5 ns on the clock paths of every clock in every mode, the plan's limit for the trees at ss, so that the hand-off constraints carry it too. The limits are read back from the constraints as the timer holds them (``write_sdc``) and applied by the script, because the timer was seen to hold the tree's pins to a clock's ``-data_path`` limit and not to its ``-clock_path`` limit, so its own slew report would miss a clock-path limit. A tree pin that carries a clock in none of the four modes fails, because its slew was never measured.

SRAM inputs
-----------

The kit's views limit the address and mask inputs of the SRAMs to 0.04 ns of slew, which no cell meets, and the sign-off command holds the listed pins to the constraints' 1.5 ns instead (``[[timing.macro_pin]]``). The plan puts a ``buf_4`` beside each SRAM input and holds the inputs to 0.15 ns, the limit that the flow's copy of the views carries. The clock-tree session of each mode and corner also writes every SRAM input but the clocks with its rising and falling slew (``sram_pins.tsv``), and the check fails on any pin over the limit, on a missing or unread file, or on a folder with no pin. It was seen to fail on run ``ct10``, whose SRAM inputs had no drivers beside them: 454 of 499 pins over the limit at ss, the worst 1.102 ns (``u_store1.u_sram/din0[3]``); and on a session whose macro filter matched no instance, which wrote a file with no pin.

SRAM reads
----------

The testbench's SRAM models, like the kit's own Verilog model of the macros, give read data 3 ns after the falling clock edge, and the simulations of the netlist use them. The macros' Liberty views give 0.339 to 0.484 ns (context macros) and 0.383 to 0.529 ns (store macros), and the sign-off command times the reads with it. The flow's repairs on extracted wires time every read at the model's delay (``sram_read_delay`` in the flow settings) under the constraints' derates, so that each path from an SRAM output keeps its setup margin in the timed simulation as well. The clock-tree session of each mode and corner sets that delay on the late arcs from ``clk0`` and ``clk1`` to ``dout0`` and ``dout1`` of every SRAM (``set_assigned_delay -max``; early timing keeps the view's delay), and writes the worst setup path to each endpoint that the SRAM outputs reach, with its slack (``sram_reads.tsv``). The check fails on a negative slack, on a missing or unread file and on a file with no path. The sessions carry the constraints' 5% OCV, the SRAMs' 10% and the setup uncertainty, which the timed simulation does not, so the check is stricter than that simulation.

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

Each session writes ``MODE/CORNER/pins.tsv`` (every tree pin with its kind, trees, clocks, slews and sink insertion), ``sram_pins.tsv``, ``sram_reads.tsv``, ``constraints.sdc`` and ``session.log``. The reports are ``clock_tree.txt``, ``clock_slew.txt``, ``sram_slew.txt``, ``sram_read.txt`` and ``utilization.txt``. Sessions are run again on every call, so that a report never rests on an older layout. On the routed layout the nine sessions take about three minutes with ``make -j 4 TIMING_THREADS=1``, and the utilization check takes two seconds.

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
   * - ``check-sram-read``
     - the layout of commit eda1785, whose repairs timed the reads with the view's delay, with its sign-off extraction, func_e1 at ss_100C_1v60
     - FAIL, 31 of 288 endpoints with negative slack, the worst -0.926 ns at ``u_tx_proc.t2_ctx[73]$_DFF_P_/D`` from ``u_txc2.u_sram/dout1[9]``
   * - ``check-sram-read``
     - a ``sram_reads.tsv`` with an unread slack, one with no path, none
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

Hand-off views
--------------

``make handoff`` writes the views of the final layout of ``$(RUN_DIR)`` (``FLOW_RUN`` names the run) into ``build/handoff`` (``HANDOFF_DIR``) for chip integration. The layout is taken as it stands and is never rebuilt by this target, so the views are those of the run that was signed off. The target fails if ``final.gds``, ``final.v``, ``final.def`` or ``17_finish.odb`` is missing, if ``final.def`` differs from the finish stage's DEF, or if the GDS is older than the DEF. Every view is written again on each call. The layout tool sessions use ``FLOW_THREADS`` threads each, and ``make -j 2`` runs two at once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``tulcan_slc.gds``
     - the flow's merged GDS, with the port shapes on the drawing layers as well as the pin layers
   * - ``tulcan_slc.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: die size, the signal pins with their layers and shapes, obstructions over the whole die on li1, met1 to met4 and the wells, and ``vccd1`` and ``vssd1`` as USE POWER and GROUND pins made of the met5 straps
   * - ``tulcan_slc.v``
     - the flow's final netlist, scan-inserted, without taps and fill
   * - ``tulcan_slc_slow.spef``, ``tulcan_slc_fast.spef``
     - parasitics extracted from the finish stage's database with the kit's max and min rules and the flow's via resistances, for ss_100C_1v60 and ff_n40C_1v95
   * - ``tulcan_slc_MODE.sdc``
     - the constraints of ``func_e1``, ``func_t1``, ``scan_shift`` and ``scan_capture``
   * - ``tulcan_slc_MODE_CORNER.lib``
     - timing models of the four modes at ss_100C_1v60 and ff_n40C_1v95
   * - ``MANIFEST``
     - the run, the commit and whether the tree was dirty, then every view with its size, SHA-256 and the step and script that wrote it

The abstract blocks every layer that the block uses over the whole die. The met5 obstruction is then removed, because met5 holds only the power straps and would otherwise cover the supply pins. The session compares the met5 shapes of each supply pin with the straps in the layout (39 each in run ``fp9``) and fails on any difference.

The constraints are written by ``write_sdc`` from a session that reads ``constraints/MODE.sdc`` on the final database with both corners' SPEF, so the port budgets follow the routed trees and their reference pins are resolved. The driving cell of the five clock ports is then removed, because the top drives them from its own tree. The other driving cells lose the name of the slow library, so that either corner's session finds the cell. ``HANDOFF_CONSTRAINTS`` names another folder of constraints when the working tree no longer holds those that the run was made with.

Each timing model is written in a session of its own with one corner loaded, the SPEF of that corner and the mode's hand-off constraints. With both corners loaded, the fast model takes the slow corner's clock-to-output. Both corners are written for ``scan_shift`` and ``scan_capture`` too, so that shift and capture hold can be judged at the fast corner. The integration notes take these properties of the models from here:

- Arcs count from the block's clock ports, with no clock uncertainty.
- Setup and hold arcs include the block's OCV derate (5%, and 10% on the SRAMs). Clock-to-output arcs carry no derate, so the top must apply its 5% to them as it does to any cell (``set_timing_derate -early 0.95 -late 1.05``).
- The capacitance of an output pin is the block's own wire to the port, and the load axis of its tables is the total net capacitance, which is that wire plus the top's load.
- Exceptions with ``-through`` or ``-to`` are left out of the models (the crossings between clocks and the lock-up latches), which touch no port. The reset inputs, and ``scan_in`` in the functional modes, keep their ``set_max_delay`` from the port as setup arcs.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-handoff`` runs three checks on ``HANDOFF_DIR`` and fails if any of them fails. It writes its reports to ``build/checks/handoff`` (``HANDOFF_CHECK_DIR``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - compares
   * - ``check-handoff-manifest``
     - every view against its size and checksum in ``MANIFEST``, with no view missing and no other file in the folder
   * - ``check-handoff-pins``
     - names, directions and shapes of every LEF pin against the routed DEF (to 1 nm), the LEF size against the DEF die, the obstruction layers, the netlist ports against the DEF, and the pins, directions and bus ranges of each timing model against the netlist
   * - ``check-handoff-arcs``
     - the port arcs of each model against flat timing of the routed block at the same mode and corner

Flat timing runs in OpenROAD on the routed DEF, the hand-off SPEF of the corner and the mode's hand-off constraints. Every port delay is set to 0 on its clock, the driving cells and clock uncertainty are removed, and every input has a transition of 0. For an input, setup is the period less the worst setup slack and hold is the negated worst hold slack. For an output, the late clock-to-output is the period less the setup slack, and the early one is the hold slack. The model is read at a clock and data transition of 0 and at the constraints' load of 0.020 pF plus the pin's own capacitance, and its clock-to-output values are multiplied by the constraints' late and early derates. A driver that the SPEF leaves unannotated fails the session unless its net has no load. Ports under a path exception from the port (the resets, ``rate_sel`` in ``scan_shift`` and ``scan_in`` in the functional modes) and ports held by case analysis are not compared. A port that has an arc on one side and no path on the other fails.

Before the ports are timed, the session disables (``set_disable_timing``) every combinational arc whose input pin is held at a constant by case analysis. OpenSTA leaves such an arc out of the path search but still takes its slew at the cell output, while the layout tool's timer, which writes the models, gives a held net no slew at all. In ``scan_shift`` of run ``bal6`` (release 1.1's clock mux) scan_clk passed the scan gate of the core clock mux, whose other input is ``test_mode`` at the end of a long net (0.725 ns rising slew at ss), and then ``u_combine``, whose other two inputs were the held source gates. Since release 1.3 scan_clk passes the T1 gate (``u_gate_t1``, an AND-OR whose other AND term is held) and ``u_combine``, whose E1 input is held, in the same way. With those arcs in run ``bal6``, the late scan gate output falls with 0.130 ns in place of 0.074 ns, and the early ``u_combine`` output rises with 0.221 ns in place of 0.258 ns. Every core register then sees scan_clk about 29 ps later and 15 ps earlier than in the models, an error that no timing model can carry. The session fails if the constraints hold a pin and no arc is disabled.

.. list-table:: Clock of ``u_rx_hdlc.r0_data[1]$_DFF_P_`` in scan_shift at ss_100C_1v60, run ``bal6``
   :header-rows: 1
   :widths: 40 20 20 20

   * - session
     - ``u_combine`` late delay
     - late arrival
     - early arrival
   * - model writer (layout tool)
     - 0.263 ns
     - 4.751 ns
     - 4.298 ns
   * - flat timing, held arcs kept
     - 0.292 ns
     - 4.780 ns
     - 4.283 ns
   * - flat timing, held arcs disabled
     - 0.263 ns
     - 4.750 ns
     - 4.298 ns

On run ``bal6`` the session disables 1,552 arcs in ``scan_shift`` and 1,577 in each functional mode. The views were written again from that run and are identical to those that failed. The worst differences of the scan_shift model at ss_100C_1v60 (model less flat) are these:

.. list-table:: Check of the views of run ``bal6``, before and after the held arcs were disabled
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc
     - held arcs kept
     - held arcs disabled
     - port after
   * - input hold
     - -29.9 ps
     - +2.2 ps
     - ``scan_in[4]``
   * - input setup
     - -17.4 ps
     - -2.7 ps
     - ``hwy_rx_chan[3]``
   * - clock to output, late
     - -23.0 ps
     - +12.7 ps
     - ``scan_out[0]``
   * - clock to output, early
     - +17.4 ps
     - +1.5 ps
     - ``scan_out[3]``
   * - faults in the six models
     - 46
     - 0
     -

In the functional models the most optimistic arc went from -4.8 to -3.5 ps and the most pessimistic one, ``m_axis_tready`` aside, from +9.6 to +12.6 ps. The scan_shift model at ff_n40C_1v95 was up to 15 ps optimistic and is now at most 2.8 ps. The largest difference left is the setup of ``m_axis_tready`` at ss (+26.7 ps in the functional modes), which is pessimistic.

A model may ask less than flat timing by at most 20 ps (``HANDOFF_TOLERANCE``), since such an error hides a miss at the top, and more than flat timing by at most 100 ps (``HANDOFF_PESSIMISM``), since such an error only costs the top margin; for the early clock-to-output, asking more means an earlier value. The limits were set once the first comparison below was read, and the integration notes state them. On run ``fp9`` (views of commit 8cfd143 with its constraints), 5,052 arcs were compared in the six models. Every arc agrees within 16 ps except those of ``m_axis_tready``, nine of which exceeded the first, symmetric tolerance of 20 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - arc, model less flat
     - ss_100C_1v60
     - ff_n40C_1v95
     - worst port
   * - input setup
     - -6 ps
     - -1 ps
     - ``bp_e_in[50]``
   * - input hold
     - +2 ps
     - +1 ps
     - ``hwy_rx_data[1]``
   * - clock to output, late
     - +16 ps
     - +5 ps
     - ``bp_w_out[30]``, scan_shift
   * - clock to output, early
     - +6 ps
     - -3 ps
     - ``bp_e_out[7]``, scan_shift
   * - ``m_axis_tready`` setup
     - +55 ps
     - +65 ps
     - every mode
   * - ``m_axis_tready`` hold
     - +30 ps
     - +9 ps
     - every mode

The model of ``m_axis_tready`` asks for its data 55 to 65 ps earlier than flat timing does, and the layout tool's own flat timing agrees with OpenROAD on its setup. At ss it also asks for 30 ps more hold, where the layout tool's flat timing gives the model's figure and OpenROAD's gives 30 ps less. Both errors are pessimistic. They failed the first, symmetric tolerance, and pass the limits above; on the views of release 1.0 (run ``main`` at 2ffc113) every arc but one agreed within 20 ps. The exception was the hold of ``hwy_rx_chan[0]`` in scan_shift at ss, which the model gave 20.1 ps below flat timing, with the pattern of the held arcs above. The views of release 1.1 (run ``main`` at 10eb3d9, written at 9c97600) pass with the arcs cut: no model asks more than 5.0 ps less than flat timing, and the largest difference is the pessimistic setup of ``m_axis_tready``, 26.2 ps. The views of release 1.2 (the same layout, written at 431f8a3) add the scan_capture models and pass alike: 6,784 arcs of eight models, at most 5.0 ps optimistic (``m_axis_tvalid`` in scan_capture at ss) and 26.2 ps pessimistic.

The check was run on views that it must reject, each a copy of the ``fp9`` views, or for the last two rows the ``bal6`` views, with one file changed:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - input
     - result
   * - ``check-handoff-pins``
     - the LEF with ``hwy_rx_valid`` moved 2.76 um east
     - FAIL, the LEF and DEF shapes of ``hwy_rx_valid`` differ
   * - ``check-handoff-pins``
     - the ``func_t1`` fast model with ``scan_en`` turned into an output
     - FAIL, ``scan_en`` is output in the model
   * - ``check-handoff-pins``
     - the LEF with one line replaced by a line that it cannot read
     - FAIL, unparsed line
   * - ``check-handoff-manifest``
     - the moved LEF above, and a folder without the ``scan_shift`` fast model
     - FAIL, checksum differs, and the model is missing
   * - ``check-handoff-arcs``
     - the ``func_e1`` slow model with 30 ps added to the setup tables of ``hwy_rx_data[3]``
     - FAIL, +29 ps on ``hwy_rx_data[3]``
   * - ``check-pin-order``
     - the pin order page with ``hwy_rx_data[3]`` 0.01 um off
     - FAIL, the page differs from the run
   * - ``check-pin-order``
     - the routed DEF of release 1.3, whose pins the pin placer had placed
     - FAIL, 428 pins differ from the released pin placement
   * - floorplan stage
     - the released pin placement with ``rate_sel`` renamed, with its row removed, and with it as an output
     - FAIL each time: ``rate_sel_x ... is no port of the block``, ``port rate_sel has no pin``, ``rate_sel is an INPUT port``
   * - ``check-handoff-arcs``
     - the ``scan_shift`` slow model with 30 ps taken from the hold tables of ``hwy_rx_data[1]``
     - FAIL, -30 ps on ``hwy_rx_data[1]``, the only fault
   * - flat timing session
     - the flat constraints replaced by one clock and a case analysis on ``s_axis_tkeep[0]``, which drives nothing
     - FAIL, case analysis holds pins, but no arc is disabled

Pin order
~~~~~~~~~

The floorplan places every signal pin from the released pin placement, ``flow/pins.tsv``: one row a pin with its direction, layer and box in database units, written by ``scripts/pin_placement.py write`` from the routed DEF of release 1.2 and fixed in the floorplan, so that no later stage and no layout change moves a pin. The floorplan fails on a row that names no port, a port with no row, a direction that differs from the port's or a layer that the kit lacks.

``make check-pin-order`` first runs ``scripts/pin_placement.py check``, which fails unless ``$(RUN_DIR)/final.def`` holds exactly the table's signal pins, each with the table's direction, layer and box. It then writes the pin order page again from the same DEF with ``scripts/pin_order.py`` and fails if it differs from the committed page in anything but the run named at its top, or if a pin lies on an edge other than the plan's. ``make signoff`` runs it after the timing checks.

The placement check was seen to fail on the routed DEF of release 1.3, whose pins were placed afresh by the pin placer: ``pin placement FAIL: 428 differences``, one line a moved pin (``bp_e_in[43]: box (3177560, 401390, 3178360, 401690) in the DEF, (3177560, 361950, 3178360, 362250) in the table``).
