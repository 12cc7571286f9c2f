Tulcan-SLC integration
======================

Tulcan-SLC goes into the chip as one hard block, ``tulcan_slc``, in sky130hd. It holds nine SRAM macros and its standard cells in a frozen outline, takes five clocks and three resets, and passes a 72-bit backplane bus through in both directions between its west and east edges. Its supply pins are the met5 straps of its power grid, and its signals use met1 to met4 only. What the ports do is specified in the interface. This document gives what the top level needs to place, supply, clock, time and test the block.

The block holds 101 islands of spare cells for metal-only changes (the plan, Spare cells), and its constraints hold the clock paths of every clock to 0.5 ns. Each island with spare flip-flops clocks them through a ``clkbuf_2`` of its own, fed from the tree beside it (``core_tree_spare_NN`` on core_clk, ``host_tree_spare_NN`` on clk_host). The core_clk tree is the plan's trunk tree, and the pins are release 1.2's.

Release 1.7 mends one fault of the host link's RTL: the status word of a receive unit cut by a host reset is now sent, with ``STATUS_LOST``, when it records units dropped behind it (the interface, Events). It changes no port, pin or mode. The outline, the clock mux, the spare cells and the constraints are release 1.6's. The core tree's trunk is now driven by an inverter pair, an ``inv_16`` and a ``clkinv_16``, in place of a ``clkbuf_16``, which brings the register sinks' high phases nearer the mux output's (see Rate switch). Each tap of the trunk is driven by a ``clkinv_4`` and a ``clkinv_16``, which keeps its long wire within the clock paths' 0.5 ns of slew at ss.

The layout is built as run ``main`` by ``make layout`` at commit 0f3bf54 with an empty HOME, and a build from an empty build folder gives the same layout bit for bit. Its placement and every setup repair time SRAM read data at 3 ns after the falling clock edge in late timing (see SRAM inputs), and the clock-tree skew stage puts one repeater on a long core-tree net (see Clock mux and trees). Commit 8368ae5 adds the sign-off record of this layout, and tables of measured figures name run ``main`` and that commit. A figure that was not measured on this layout is marked so. Figures that no check prints were read from the run's routed DEF with ``scripts/routed_def_figures.py``, from the sign-off timing tables and from the pin tables of the timing checks' sessions.

Release 1.7 is signed off on this layout: the sign-off command gives SIGNOFF PASS in ``make signoff`` and with ``--release`` (30 checks pass, four are not applicable), and every project check passes.

Outline and pins
----------------

The die is 3,178.36 x 2,125.28 um, with its origin at the lower left corner, and the core of 3,158.36 x 2,105.28 um lies inside a 10 um margin (the plan, Floorplan). Standard cells and macros stay in the core, so the margin holds only pins and the wires to them. Signal pins sit on the die edge and keep 50 um from the corners. The Tulcan-SLC pin order lists every pin in order along its edge, with its position and layer. From release 1.4 on, the floorplan places every signal pin from the released pin placement, which holds release 1.2's pins, and fixes it, and the pin order check fails a layout whose pins differ from it by any amount (the timing-side layout checks, Pin order). Release 1.4's to 1.7's pins are therefore release 1.2's, and a later layout change moves none of them. Before that the pins were placed afresh in every run: 428 of the 446 signal pins of release 1.1 lay elsewhere than in release 1.0, and release 1.3 moved 428 against release 1.2 (``clk_e1`` 30 um and ``clk_bp`` 408 um among them). A top built on release 1.3's pin order must move back to release 1.2's.

.. figure-from: main
.. list-table:: Signal pins (run main, commit 8368ae5), equal to release 1.2's
   :header-rows: 1
   :widths: 10 8 10 14 26 10 22

   * - edge
     - pins
     - layer
     - pin shape (um)
     - centres (um)
     - closest pitch (um)
     - signals
   * - north
     - 47
     - met2
     - 0.14 x 0.485
     - x 1,220.15 to 1,418.87
     - 0.92
     - highway, ``clk_e1``, ``clk_t1``, ``rate_sel``, ``rst_core_n``
   * - south
     - 109
     - met2
     - 0.14 x 0.485
     - x 50.83 to 3,127.31
     - 0.92
     - host ports, ``clk_host``, ``rst_host_n``, scan pins
   * - west
     - 146
     - met3
     - 0.8 x 0.3
     - y 258.74 to 455.94
     - 1.36
     - ``bp_w_in``, ``bp_w_out``, ``clk_bp``, ``rst_bp_n``
   * - east
     - 144
     - met3
     - 0.8 x 0.3
     - y 260.10 to 454.58
     - 1.36
     - ``bp_e_in``, ``bp_e_out``

The north pins face the framer at the north end of the channel between the two SRAM clusters. The south pins face the host and the tester, and the bus pins sit in the band below the macros. The 446 signal pins of this layout's routed DEF have the edges, layers, shapes, ranges and pitches of the table. The project's pin placement and pin order checks in ``make signoff``, which compare the pins box for box with the released pin placement and release 1.2's pin order, pass on this layout.

The core holds 95,851 placed standard cells besides taps and fill (93,949 in release 1.6), from 73,947 cells after synthesis. Among them are the 101 spare-cell islands, 1,556 cells of 12,526 um2 with 142 spare flip-flops, and the 71 ``clkbuf_2`` that clock those flip-flops (69 on core_clk, 2 on clk_host). A metal-only change uses them by rewiring met1 to met4 inside the outline and keeps the pins and the met5 straps (the plan, Spare cells), so the top needs no change for it. By the project's utilization check, standard cells, taps and macros cover 47.48% of the core, and 47.29% without the spare cells and their leaf buffers (12,881 um2), against 47.52% and 47.33% in release 1.6.

Supplies
--------

The power grid has met1 rails of 0.48 um along the rows, vertical met4 straps of 1.6 um at a 54.4 um pitch, and horizontal met5 straps of 1.6 um at a 54.4 um pitch, joined by vias from met1 to met4 and from met4 to met5. The SRAMs' rings on met4 are joined by the met5 straps that cross them. The met5 straps are the block's supply pins, ``vccd1`` (power) and ``vssd1`` (ground). Within one net the straps repeat every 54.4 um, and the two nets alternate 27.2 um apart, centre to centre.

.. figure-from: main
.. list-table:: Supply pins on met5, 1.6 um wide (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 12 12 44 32

   * - net
     - straps
     - centres (y, um)
     - extent (x, um)
   * - ``vssd1``
     - 39
     - 38.08 to 2,105.28, every 54.4
     - 10.12 to 3,168.02
   * - ``vccd1``
     - 38
     - 65.28 to 2,078.08, every 54.4
     - 10.12 to 3,168.02
   * - ``vccd1``
     - 1
     - 2,096.10
     - 172.52 to 3,002.92

The topmost ``vccd1`` strap is the exception. It is shorter than the others and lies off the 27.2 um spacing, just below the topmost ``vssd1`` strap, as in every release since 1.1. No record gives the reason for it.

Because met5 is the top metal of the process, the top level connects to the block on met5 itself. Its met5 supply straps can run onto the block's straps at the same heights, or join them at their ends in the margin. The block puts nothing else on met5, so the top may route on met5 over the block in the gaps between straps, which are 25.6 um wide between regular neighbours. Such wires lie above the block's met4 signals and clocks, which were extracted without them, so the top's extraction and timing must include that coupling.

The sign-off command computes the static drop inside the block with every met5 pin shape held at the ideal supply, from the power of the workload testbench run. The specification allows 3% per rail, which is 54 mV of the 1.80 V typical supply, and the top may spend what the block leaves between its supply and the straps. The block's figure assumes that every strap is held at the supply along its whole length. Where the top feeds the straps only at their ends, the drop along the straps is part of the top's share.

.. figure-from: main
.. list-table:: Power and static drop, sign-off record and ``make signoff`` (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``vccd1``
     - ``vssd1``
   * - block power, workload run, func_e1, tt_025C_1v80
     - 153.9 mW (85.5 mA at 1.80 V)
     -
   * - static drop inside the block
     - 1.40 mV (0.078%)
     - 1.03 mV (0.057%)
   * - worst point
     - the top buffer ``core_tree_2_21``, (1,226.36, 1,422.56) um
     - ``u_store0``, (1,894.58, 1,332.46) um
   * - left to the top of the specification's 54 mV
     - 52.60 mV
     - 52.97 mV

The power is that of the sign-off command run on this layout with ``--record``. It is 153.9 mW, against 154.4 mW in release 1.6, with 46.5 mW in the clock network (46.8 mW in release 1.6) and 67.1 mW in the SRAMs as before. The record run does not analyse the drop, so the drops are those of the sign-off command's static drop analysis in ``make signoff`` on this layout. Release 1.6 had 1.14 mV for ``vccd1`` at the SRAM ``u_store0`` and 1.49 mV for ``vssd1`` at the top buffer ``core_tree_2_18``. The SRAMs' power, and with it every figure of the table, is an estimate (see Estimates).

Clocks
------

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 13 13 12 14 48

   * - port
     - frequency
     - period
     - setup uncertainty
     - reaches
   * - ``clk_e1``
     - 81.92 MHz
     - 12.207 ns
     - 0.35 ns
     - ``core_clk`` in func_e1, through the glitch-free core clock mux
   * - ``clk_t1``
     - 77.2 MHz
     - 12.953 ns
     - 0.35 ns
     - ``core_clk`` in func_t1, through the same mux
   * - ``clk_host``
     - 62.5 MHz
     - 16.0 ns
     - 0.5 ns
     - host halves of both host FIFOs and the AXI4-Stream ports, through its test mux
   * - ``clk_bp``
     - 77.76 MHz
     - 12.86 ns
     - 0.35 ns
     - the bus pipeline, through its test mux
   * - ``scan_clk``
     - 25 MHz
     - 40.0 ns
     - 1.0 ns
     - every scan register in scan_shift and scan_capture, through the core clock mux and the two test muxes

Hold uncertainty is 0.05 ns on every clock. The constraints apply 5% OCV (early 0.95, late 1.05), with 10% on the SRAM cells.

The block is signed off in four modes. func_e1 holds ``rate_sel``, ``test_mode`` and ``scan_en`` at 0, func_t1 holds ``rate_sel`` at 1 and the other two at 0, scan_shift holds ``test_mode`` and ``scan_en`` at 1, and scan_capture holds ``test_mode`` at 1 and ``scan_en`` at 0. In scan_capture the core, host and bus trees all run on ``scan_clk``, so the paths between them are timed as paths of one clock, with hold, at the tester's 40 ns; at-speed capture is not part of the specification and is not timed. ``core_clk`` is not a clock of its own in the constraints. In func_e1 the core is timed on ``clk_e1``, and the gate of ``clk_t1`` in the mux is disabled whole, as after a completed switch, so neither ``clk_t1`` nor its enable latch reaches the tree. In func_t1 it is the other way round. The top must therefore time the highway against ``clk_e1`` in func_e1 and against ``clk_t1`` in func_t1, from the per-mode constraints of the hand-off. Release 1.2 was timed with these constraints.

Clock mux and trees
^^^^^^^^^^^^^^^^^^^

The core clock mux sits beside the clock pins at the north end of the channel (the plan's host chapter, Clock mux). Each rate clock passes a pair of ``clkinv_4`` from its pin, then its source gate: a ``nand2_4`` for ``clk_e1`` and an ``a22oi_4`` for ``clk_t1``, whose second AND term passes ``scan_clk`` while ``test_mode`` is 1. A ``nand2_4`` combines the two into the mux output, ``u_clk_rst.u_core_clock_mux.u_combine/Y``, which is ``core_clk`` as the specification defines it, and a ``buf_12`` beside it (``u_root``) starts the tree. Each gate's enable is the second stage of a ``rate_sel`` synchronizer in that source's clock, held by a latch (``dlxbn_1``) that is open while the source is low, so a gate opens and closes only in its source's low phase. In test mode ``scan_clk`` thus reaches the core registers through the core clock mux, and ``core_clk`` has no test mux of its own. Only ``clk_host`` and ``clk_bp`` pass a test mux. The four synchronizer flip-flops and the two latches take their source clocks through a ``clkbuf_2`` beside each source gate, in every mode.

The core_clk and clk_host trees are planned from the places of their sinks and built by the layout flow (the plan, Clocks and modes, Core clock tree and Trunk tree). The tree builder makes only the clk_bp and scan_clk trees and the buffers at the ``clk_host``, ``clk_bp`` and ``scan_clk`` ports. The ``clk_e1`` and ``clk_t1`` ports each drive only the first ``clkinv_4`` of their pair, about 10 fF with its wire, so both rate modes reach the mux through the same kind of cells. The leaf drivers are buffers over ungated registers, the clock gates themselves, in the core tree a buffer beside each SRAM clock pin, and from release 1.5 on the ``clkbuf_2`` beside each island's pair of spare flip-flops, which takes its clock from the net that feeds the nearest leaf buffer or clock gate copy. A clock gate is thus a leaf driver, and gating adds no level.

From release 1.4 the core tree is the plan's trunk tree; releases 1.0 to 1.3 had a star, whose 69 or 70 root wires ran from root buffers beside the mux to top buffers spread over the core. The mux's ``buf_12`` drives an ``inv_16``, which drives a ``clkinv_16`` beside it. The ``clkinv_16`` drives the trunk, 1,281 um of routed wire, down the channel towards the centre of the buffers above the leaves. Eight tap pairs stand at the trunk's end. In each pair a ``clkinv_4`` (``core_tree_tap1_N_front``) takes the trunk and drives a ``clkinv_16`` (``core_tree_tap1_N``) beside it, and the ``clkinv_16`` drives one wire of 718 to 1,094 um to a tap point, where the top buffers of its group stand. Each top buffer drives the buffers above the leaves of its share of the core. The clk_host tree keeps the star form: its test mux drives four root buffers directly.

The buffers above the leaves balance the tree, with the top buffers: each takes a size and a chain of up to two delay cells at its input, chosen so that every sink falls in a window of 0.55 ns below the latest sink at ss. The choice is made twice at placement and three times on the routed wires of the slow corner, extracted as the sign-off command extracts them. On this layout 56 of the 86 top buffers have a chain (47 of one delay cell, 9 of two) and 54 of the 518 buffers above the leaves have one of one delay cell, 119 delay cells in all. The spare flip-flops' leaf buffers are measured with every other sink in these rounds.

A last stage after the repair rounds measures the tree on the sign-off extraction at ss. It resizes each buffer above clock gates that lie more than 0.57 ns below the latest sink, choosing among the balance's sizes and two weaker ones (``buf_4``, ``buf_2``, ``clkbuf_2``) whose output slew stays under 0.48 ns, and accepts 0.59 ns where no size reaches 0.57 ns. It then gives the loads of a top buffer whose inputs see more than 0.49 ns of slew a ``clkbuf_16`` in place of a ``buf_16``. A core-tree net whose loads still see more than 0.49 ns after that gets a ``clkbuf_16`` halfway between its driver and its loads. The repeater adds about 0.15 ns to the sinks below it, so the stage stops the flow where those sinks lie less than 0.25 ns ahead of the tree's latest sink. Nothing else is added or moved, and only the changed nets are routed again. On this layout the sinks lay between 2.625 and 3.245 ns at ss before the stage, a skew of 0.620 ns. The stage resized 39 buffers above clock gates (14 ``clkbuf_4`` to ``buf_2``, 14 ``clkbuf_8`` to ``buf_4``, 6 ``clkbuf_8`` to ``clkbuf_4``, 4 ``clkbuf_16`` to ``clkbuf_8`` and one ``buf_16`` to ``clkbuf_4``) and left 4 others as they were, within 0.59 ns, which put the sinks between 2.656 and 3.245 ns, a skew of 0.589 ns. It swapped no load. The one load of the top buffer ``core_tree_2_83``, the buffer ``core_tree_1_516``, still saw 0.516 ns, so the stage put the repeater ``core_tree_repeater47039`` (``clkbuf_16``) on the net ``core_tree_2_83_clk``, whose sinks lay no later than 2.921 ns. The stage does not extract the repeater's wires, and the timing checks measure them on the sign-off extraction (see Insertion and skew). On the finished layout the loads of the tap pairs see at most 0.361 ns of input slew at ss without derate, at ``core_tree_2_81/A`` (0.220 ns at tt, 0.161 ns at ff), in the timing sessions of the project's timing checks. The clk_host tree is not balanced this way.

.. figure-from: main
.. list-table:: Core clock tree (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 28 12 20 40

   * - level
     - cells
     - cell
     - drives
   * - trunk inverters
     - 2
     - ``inv_16``, ``clkinv_16``
     - the ``inv_16``, from the mux's ``buf_12``, drives the ``clkinv_16`` over 4 um; the ``clkinv_16`` drives the first inverters of the eight tap pairs over 1,281 um of routed wire
   * - tap pairs
     - 16
     - ``clkinv_4`` (8), ``clkinv_16`` (8)
     - each ``clkinv_4`` drives its ``clkinv_16`` over 1 to 20 um; each ``clkinv_16`` drives 8 to 15 top buffers or their delay chains over 718 to 1,094 um of routed wire
   * - top level
     - 86
     - ``clkbuf_16``
     - 1 to 9 buffers above the leaves or their delay chains, over 390 to 1,500 um of routed wire; 56 of the top buffers are behind a delay chain
   * - repeater
     - 1
     - ``clkbuf_16``
     - ``core_tree_repeater47039``, on the net of the top buffer ``core_tree_2_83`` 474 um from it, drives the buffer ``core_tree_1_516`` over 538 um of routed wire
   * - delay cells
     - 119
     - ``clkbuf_1`` (43), ``clkbuf_2`` (33), ``clkdlybuf4s15_1`` (26), ``clkbuf_4`` (15), ``clkdlybuf4s18_1`` (2)
     - a top buffer, a buffer above the leaves or the second cell of a chain
   * - above the leaves
     - 518
     - ``clkbuf_16`` (153), ``buf_12`` (94), ``buf_16`` (88), ``clkbuf_8`` (88), ``clkbuf_4`` (67), ``buf_2`` (14), ``buf_4`` (14)
     - 2 to 11 leaf drivers
   * - leaf buffers
     - 546
     - ``clkbuf_16``
     - up to 12 ungated registers
   * - spare leaf buffers
     - 69
     - ``clkbuf_2``
     - the two spare flip-flops of one island
   * - clock gates
     - 4,008
     - ``sdlclkp_4``
     - the gated registers of up to 0.022 pF each; 1,554 are the design's gates and 2,454 are copies of them
   * - SRAM clock buffers
     - 18
     - ``clkbuf_4``
     - one SRAM clock pin each

The counts, sizes and fan-outs were read from the routed DEF of this layout with ``scripts/routed_def_figures.py``, with the wire lengths of its routes. Against release 1.6 the tree has 6 fewer top buffers, the same number of buffers above the leaves, 6 more leaf buffers and 32 more copies of the design's clock gates. The wires that the trunk, tap and top cells drive run on met3 and met4 (all but 2.4 mm of their 73.3 mm) with twice the minimum spacing, and the levels below also use met1 and met2 near their sinks. Of the core tree's 215 mm of wire (the clock gates' outputs not counted), 106.5 mm lie on met1 and met2 (224 mm and 108 mm in release 1.6).

.. figure-from: main
.. list-table:: clk_host clock tree (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 28 12 20 40

   * - level
     - cells
     - cell
     - drives
   * - root buffers
     - 4
     - ``clkbuf_8`` (3), ``clkbuf_16`` (1)
     - one top-level buffer each, over 288 to 656 um of routed wire, from the test mux
   * - top level
     - 4
     - ``clkbuf_16``
     - 2 to 8 second-level buffers
   * - second level
     - 16
     - ``clkbuf_16``
     - 7 to 9 leaf drivers
   * - leaf buffers
     - 13
     - ``clkbuf_16``
     - 2 to 14 ungated registers (one of them a lock-up latch)
   * - spare leaf buffers
     - 2
     - ``clkbuf_2``
     - the two spare flip-flops of one island
   * - clock gates
     - 112
     - ``sdlclkp_4``
     - 2 to 9 gated registers each. 16 are the design's gates and 96 are copies of them

The clk_host tree's counts, fan-outs and wire lengths were read from the routed DEF of this layout. Release 1.6's tree had three root buffers over 203 to 293 um, 13 second-level buffers and 87 clock gates (71 of them copies). Its planning and options did not change after release 1.1. Its wires keep the default spacing.

In shift, ``scan_clk`` reaches the ``clk_host`` and ``clk_bp`` trees through their test muxes, and the core registers through the core clock mux and the whole core tree. The flow therefore puts delay cells on ``scan_clk`` ahead of each test mux, as many as bring that tree's registers to within 0.15 ns of the core registers' mean arrival, so that hold repair need not pad the shift paths between the trees. On this layout no delay cell sits ahead of the ``clk_host`` test mux and one ``clkdlybuf4s50_1`` sits ahead of the ``clk_bp`` test mux, and the tree stage, on placement parasitics, put the registers' mean arrival at ss at 3.654 ns (``clk_host``) and 3.918 ns (``clk_bp``) against the core registers' 3.787 ns. In release 1.6 no delay cell sat ahead of the ``clk_host`` test mux and two ``clkbuf_2`` sat ahead of the ``clk_bp`` test mux, with 3.925 and 4.058 ns against 4.070 ns. Functional clocks do not pass these cells.

Insertion and skew
^^^^^^^^^^^^^^^^^^

Insertion is the late arrival of the rising edge of the source at a sink, counted from the clock edge at the block's pin, on the sign-off's extraction and without the constraints' OCV derate (the plan, Clocks and modes, Core clock tree). The sinks are the clock pins of flip-flops, latches (lock-up latches included), SRAMs and clock gates, and the registers behind a clock gate are sinks as well. Skew is the latest minus the earliest insertion in one tree, mode and corner. The core_clk tree is what ``clk_e1`` and ``clk_t1`` both reach, from the mux output on. The figures with the 5% late derate are given in parentheses beside them.

.. figure-from: main
.. list-table:: Latest insertion and skew in ns without derate, derated in parentheses (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 10 15 8 17 17 17 8 8

   * - tree
     - source, mode
     - sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - limit
     - judged
   * - core_clk
     - ``clk_e1``, func_e1
     - 24,124
     - 3.243, 0.588 (3.405, 0.617)
     - 1.820, 0.331 (1.911, 0.348)
     - 1.204, 0.204 (1.264, 0.214)
     - 3.8, 0.6
     - ss, tt, ff
   * - core_clk
     - ``clk_t1``, func_t1
     - 24,124
     - 3.267, 0.588 (3.430, 0.617)
     - 1.837, 0.331 (1.929, 0.348)
     - 1.205, 0.204 (1.265, 0.214)
     - 3.8, 0.6
     - ss, tt, ff
   * - clk_host
     - ``clk_host``, func_e1 and func_t1
     - 755
     - 2.315, 0.841 (2.431, 0.883)
     - 1.266, 0.450 (1.329, 0.472)
     - 0.847, 0.298 (0.889, 0.313)
     - none
     - no
   * - clk_bp
     - ``clk_bp``, func_e1 and func_t1
     - 291
     - 1.972, 0.081 (2.070, 0.085)
     - 1.102, 0.050 (1.157, 0.053)
     - 0.739, 0.037 (0.775, 0.039)
     - 3.0, 0.5
     - ss, tt, ff
   * - scan_clk
     - ``scan_clk``, scan_shift
     - 25,170
     - 4.245, 0.965 (4.457, 1.013)
     - 2.372, 0.564 (2.490, 0.592)
     - 1.562, 0.355 (1.640, 0.373)
     - none
     - no

The clock-tree check judges core_clk and clk_bp in both rate modes at all three corners (the timing-side layout checks, Clock trees). The clk_host and scan_clk rows were read from the pin tables of the same timing sessions by the check's own rule, and no limit is applied to them. The figures above are those of the project's clock-tree check (``make check-timing``) on this layout, timed on the extraction of the sign-off command's record run, and of the pin tables of its timing sessions. The check passes at every corner. core_clk insertion is at most 3.267 ns (func_t1 at ss) against the specification's 3.8 ns, and its skew at most 0.588 ns (ss, both rate modes) against 0.6 ns, which leaves 12 ps. With the derate the skew at ss is 0.617 ns, but the limit applies without it. Against release 1.6 the latest core_clk sink is 0.267 ns earlier and the skew 0.007 ns smaller (3.534 and 0.595 ns). The 24,124 sinks include the 138 spare flip-flops of the core tree. The earliest core_clk sink at every corner is the clock pin of a clock gate, whose registers are sinks one gate delay later (the design review, CR-3), and the latest is a register. The earliest clk_host sink is also a clock gate's clock pin. In scan_shift the earliest scan_clk sink is a clock gate of the clk_host tree, which ``scan_clk`` reaches through its test mux, so the scan_clk skew is larger than that of core_clk. Both rate modes reach the mux through the same number of stages, and the latest core_clk sink is 0.024 ns later in func_t1 than in func_e1 at ss.

The project's clock-slew check passes on this layout, timed on the extraction of the sign-off command's record run. The worst clock pin is the input of the leaf buffer ``core_tree_leaf_454`` with 0.488 ns at ss, in every mode, against the 0.5 ns that the constraints give every clock path. Each tap of the core tree is an inverter pair whose ``clkinv_16`` drives the tap wire, and the tap loads see at most 0.361 ns at ss (``core_tree_2_81``, a load of ``core_tree_tap1_7``).

The sign-off's clock check holds the slew at every register clock pin to 150 ps at tt. The clk_bp tree is made by the tree builder, which takes a ``-clock_path`` transition limit as the slew to aim at in its leaves. With the constraints' 0.5 ns it aims at 286 ps at ss and puts about 40 registers on a leaf, which fails that check (the release record of release 1.5), so the layout flow gives it 0.15 ns to aim at. The clk_bp tree of this layout has 19 leaf buffers of 12 to 18 registers over up to 162 um of wire, and one for the lock-up latch (release 1.6: 18 of 7 to 23 registers over up to 230 um). The sign-off's clock check passes in every mode with 0 of 21,038 pins over, and the worst is 108.9 ps at ``u_host_link.u_in_fifo.g_entry[6].word[9]`` (release 1.6: 124.2 ps). The early arrivals that hold at the top would use are not measured.

Rate switch
^^^^^^^^^^^

``rate_sel`` is asynchronous and may change at any time, also back again within one cycle. The mux then stops ``core_clk`` for at most three periods of the old source and four of the new one, about 90 ns, and restarts it on the selected source (the plan's host chapter, Clock mux). Both ``clk_e1`` and ``clk_t1`` must run for the whole switch. Outside a switch the source that is not selected may stop. If the old source stops during a switch, the second stage of its synchronizer never falls, and the switch hangs until a core reset (the design review, CR-10). No reset is needed otherwise. Contexts and queues keep their state and traffic resumes. The highway is sampled only at edges of ``core_clk``, so the framer, which runs on the same trunk clock, sends nothing while the clock is stopped.

With the cells taken as having no delay, no high or low phase at the mux output is shorter than half an E1 period (6.1035 ns). With cell delays the mux is built so that the path from each rate clock pin to the mux output makes its rising and falling edges differ by at most 3.5 ps, which keeps both phases of ``core_clk`` within the specification's 6.1 ns at the mux output. This holds for a clock that arrives at the pin with its 50% crossings half a period apart and equal rising and falling ramps. A driver whose rising and falling ramps or delays differ passes its own difference on: the constraints' ``clkbuf_8`` driver model delays the rising edge more than the falling one, and with it the static high phase at the mux output is 6.096 ns at ss and 6.101 ns at tt on this layout, 10.0 ps and 4.5 ps less than the timed simulation below gives there with an ideal clock at the pin (release 1.6: 6.095 and 6.101 ns). The static figures come from the timer of the project's timed ten-switch check, on the extraction of the sign-off command's record run. The top should drive ``clk_e1`` and ``clk_t1`` from a cell whose rise and fall match as closely as its own budget for the E1 duty cycle allows.

The levels of the tree below the trunk delay the rising edge more than the falling one, so a register would see a shorter high phase than the mux output. The trunk's inverter pair delays the falling edge more and gives it back (the plan, Trunk tree). In the timed simulation of this layout at ss the latest register sink's high phase is 0.011 ns longer than the mux output's and its low phase 0.011 ns shorter, where in release 1.6 its high phase was 0.321 ns shorter. No switch gives a register a phase shorter than its steady one. The timed netlist simulation of this layout, with the sign-off delays and an ideal clock at the pins (the netlist checks, Ten rate switches with sign-off delays), gives these shortest phases on a steady E1 clock, in ns. The registers are held only to their own minimum pulse width (0.54 ns), which the sign-off command checks with 5.026 ns of slack at ss in func_e1 on this layout (at ``u_store0.u_sram/clk1``; 4.791 ns on release 1.6):

.. figure-from: main
.. list-table:: Shortest core_clk phases on E1, timed simulation (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 34 22 22 22

   * - point
     - ss high / low
     - tt high / low
     - ff high / low
   * - mux output
     - 6.1061 / 6.1009
     - 6.1056 / 6.1014
     - 6.1030 / 6.1040
   * - earliest register sink
     - 6.1577 / 6.0493
     - 6.1167 / 6.0903
     - 6.1239 / 6.0831
   * - latest register sink
     - 6.1174 / 6.0896
     - 6.0925 / 6.1145
     - 6.1273 / 6.0797

Both phases at the mux output are within the specification's 6.1 ns at every corner, and the timed check passes at ss, tt and ff. The shortest is the low phase at ss, 6.1009 ns. The earliest register sink is a spare flip-flop (``spare_59_dfrtp_1_0`` at ss, ``spare_08_dfrtp_1_0`` at tt and ff), clocked through the ``clkbuf_2`` of its island, and the latest is ``u_retx_mgr.sent[9]`` at ss and ``u_tx_proc.t5_ctx[56]`` at tt and ff. At ss and ff both sinks have a low phase under 6.1 ns, and at tt the earliest sink's low phase and the latest sink's high phase are under it. Static timing of all 20,116 register sinks of the core tree (the 18 SRAM clock pins among them), on the flow's extraction without derate and with an ideal edge at ``clk_e1``, gives high phases from 6.053 to 6.304 ns at ss, so 17,452 sinks have a low phase under 6.1 ns and 1,656 a high phase under it. After each switch at least 70 highway bytes and 14 host words pass (16 at ss and tt), with 0 scoreboard errors and 0 timing-check violations outside the 30 first-stage flip-flops of the synchronizers.

The ten-switch simulation runs the routed netlist with six channels at 90% load in both directions, through ten rounds of four switches, with change-backs within one source period and after the synchronizers have started (the netlist simulations, Ten rate switches). The table gives the figures of the timed simulation, which are the same at ss, tt and ff unless a corner is named, and the mux output's phases in the simulation without cell delays.

.. figure-from: main
.. list-table:: Rate switches on the routed netlist (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - result
   * - completed switches
     - 10 from E1 to T1, 10 from T1 to E1, 39 clock stops
   * - change-backs
     - 10 from E1, 10 from T1
   * - shortest ``core_clk`` phase at the mux output, with the sign-off delays
     - 6.1030 ns high (ff), 6.1009 ns low (ss)
   * - shortest ``core_clk`` phase at the mux output, without cell delays
     - 6.104 ns high, 6.104 ns low
   * - traffic after every switch
     - at least 70 highway bytes and 14 host words (16 at ss and tt)
   * - scoreboard errors
     - 0
   * - worst pulse-width slack, sign-off, ss_100C_1v60
     - +5.026 ns, at ``u_store0.u_sram/clk1`` (func_e1)

Resets
------

Each reset is active low, clears the registers of its own domain asynchronously, and is released through a two-stage synchronizer in their clock. The core and host resets also reach the other half of the host link, where a two-stage synchronizer in that half's clock (``foreign_reset_sync``) asserts and releases them on its own edges. The host halves of the FIFOs therefore see ``rst_core_n`` one to two ``clk_host`` periods after the pin falls (16 to 32 ns), and the core halves and the parser see ``rst_host_n`` one to two ``core_clk`` periods after it (12.2 to 24.4 ns at E1, 13.0 to 25.9 ns at T1), as the plan's host chapter gives them (Resets). Until then that half runs on, so the host-in port can accept a word or two after ``rst_core_n`` falls, and those words are flushed with the FIFO. Each reset can be asserted alone. A pulse shorter than the minimum length is not guaranteed to reset the block. The minimum is two periods of the slowest clock that the reset reaches while it is held (``core_clk`` does not count for ``rst_core_n``, which stops it). Times after release are worst cases, in which the pin rises just inside an edge's recovery window (the plan, Reset lengths).

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 40 12 36

   * - pin
     - effect alone
     - minimum length
     - after release, E1 and T1
   * - ``rst_core_n``
     - the core clock mux restarts on its source, every channel is disabled, queues and tables are cleared, ``TICK_DIVIDER`` and ``TIMEOUT`` return to their reset values, both host FIFOs are flushed (the host halves one to two ``clk_host`` periods later), highway bytes and requests are ignored and ``s_axis_tready`` is 0 until release
     - 32 ns
     - first ``core_clk`` edge out of reset 73 and 78 ns, ``s_axis_tready`` 121 and 126 ns
   * - ``rst_host_n``
     - host-side logic is cleared, both host FIFOs are flushed (the core halves one to two ``core_clk`` periods later) and the packet being parsed is aborted with its segments freed, ``m_axis_tvalid`` and ``s_axis_tready`` are 0 until both FIFO halves are out of reset, no register changes
     - 32 ns
     - ``s_axis_tready`` 97 and 100 ns, receive words queued for host-out again after 162 and 168 ns
   * - ``rst_bp_n``
     - both bus pipelines are cleared to 0
     - 26 ns
     - bus outputs follow the inputs after 64 ns

The first highway byte or request is taken at the first ``core_clk`` edge out of reset, and the first host-in word when ``s_axis_tready`` rises. A rate switch in progress adds its stop of about 90 ns to every ``core_clk`` figure. The core side can therefore miss a ``rst_host_n`` pulse of the minimum length that meets a rate switch, so a host reset that can meet a switch must be held for 122 ns (the plan's host chapter, Reset lengths). After a core or host reset the block sends ``EVENT_FLUSH``. A word already presented on the host-out port stays until it is taken, also across a core reset. The context macros are not cleared by a reset, so after a core reset every channel must be initialized by a ``CHANNEL_MODE`` write before it is enabled (the interface, Resets).

The constraints bound each reset port to its registers with a 10 ns maximum delay and cut hold. The paths from ``rst_core_n`` and ``rst_host_n`` to the first stage of the synchronizer in the other half of the host link are bounded by the shorter of the core and host periods instead (12.207 ns in func_e1, 12.953 ns in func_t1), and the clears that this synchronizer drives are timed as recovery and removal paths of its own clock. The top therefore needs no timing relation between a reset and a clock. In test mode the synchronized resets follow their pins, so scan controls them, and scan_shift and scan_capture time the reset ports to ``scan_clk`` with the 10 ns budget of every port.

Port timing
-----------

Each interface has a budget, which is the part of its clock period that belongs to the outside. An input may arrive as late as the budget after the clock edge, and an output reaches its pin early enough to leave the budget to the logic outside before the next edge. The minimum delay is 0 ns on both sides, so an input must not change before the edge, and an output does not change before it either. The edge is not the one at the clock pin. It is the clock's mean arrival at the block's registers (the plan, Clocks and modes).

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 16 34 18 12 20

   * - interface
     - ports
     - clock
     - budget, in and out
     - modes
   * - highway
     - ``hwy_*``
     - ``clk_e1`` or ``clk_t1``
     - 5.5 ns
     - func_e1, func_t1
   * - host
     - ``s_axis_*``, ``m_axis_*``
     - ``clk_host``
     - 8.0 ns
     - func_e1, func_t1
   * - backplane bus
     - ``bp_w_*``, ``bp_e_*``
     - ``clk_bp``
     - 6.4 ns
     - func_e1, func_t1
   * - scan
     - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 10.0 ns
     - func_e1, func_t1
   * - every port
     -
     - ``scan_clk``
     - 10.0 ns
     - scan_shift, scan_capture

The functional modes give the resets no budget, because they bound them inside the block (see Resets), and they hold ``rate_sel`` and ``scan_en`` constant. In scan_shift and scan_capture ``rate_sel`` and ``rst_core_n`` also reach the mux's select synchronizers, which keep their source clocks, and are bounded there by 20 ns. ``test_mode`` is held constant in every mode and is not timed.

The constraints assume ``sky130_fd_sc_hd__buf_4`` driving every input other than a clock, ``sky130_fd_sc_hd__clkbuf_8`` driving every clock port, and a load of 20 fF (0.020 pF) on every output, with a maximum transition of 1.5 ns on the whole block and, from release 1.5 on, 0.5 ns on the clock paths of every clock. The block's timing holds for these only. A weaker driver or a larger load at the top must be timed again with the block's models.

To use the budgets, the top balances its clocks so that the registers across each interface see the edge when the block's registers do, which is the arrival at the pin plus the mean insertion below. The mean is taken over all registers of the clock. The last column gives the number of port registers and the largest distance of one of them from the mean, both as the sign-off command reads them.

.. figure-from: main
.. list-table:: Mean clock arrival at the registers in ns, sign-off timing (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 14 22 14 14 14 22

   * - clock
     - mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - port registers, largest distance at ss
   * - ``clk_e1``
     - func_e1
     - 3.073
     - 1.705
     - 1.140
     - 47, 0.193
   * - ``clk_t1``
     - func_t1
     - 3.085
     - 1.712
     - 1.135
     - 47, 0.193
   * - ``clk_host``
     - func_e1 and func_t1
     - 2.037
     - 1.114
     - 0.741
     - 612, 0.277
   * - ``clk_bp``
     - func_e1 and func_t1
     - 1.965
     - 1.097
     - 0.735
     - 288, 0.006
   * - ``scan_clk``
     - scan_shift
     - 4.061
     - 2.247
     - 1.492
     - 10,553, 0.480

The figures above come from the sign-off command's clocks check and its report's clock arrivals, run on this layout with ``--record``. Release 1.6's were 3.324, 3.327, 2.090, 2.337 and 4.348 ns at ss in the same order. The sign-off command holds every port register within 0.5 ns of its clock's mean (1.2 ns for ``scan_clk``), and on this layout every port register meets that rule at every corner. The furthest at ss are a highway input register (``u_rx_hdlc.r0_data[5]``), 0.193 ns before the mean of ``clk_e1`` or ``clk_t1``, a host-in FIFO entry (``u_host_link.u_in_fifo.g_entry[4].word[5]``), 0.277 ns after the mean of ``clk_host``, and another host-in FIFO entry (``u_host_link.u_in_fifo.g_entry[11].word[5]``), 0.480 ns before the mean of ``scan_clk``. The ``clk_t1`` means lie 0.012 ns after the ``clk_e1`` means at ss, 0.007 ns after them at tt and 0.004 ns before them at ff (see Insertion and skew). The port slack below is timed with each register's own arrival against budgets counted from the mean, and it passes.

Registered ports
^^^^^^^^^^^^^^^^

No input reaches an output through logic alone, except ``test_mode``, which gates ``scan_out``. The table gives what lies behind each pin in the final netlist. Every port that switches was given a buffer by its pin in placement, but repair and hold repair have since resized or replaced many of them, so the cell at the pin varies. The sign-off held every output to the 20 fF load, and the top must keep every output at or below it. Every output is driven by a ``buf_4``.

.. figure-from: main
.. list-table:: Behind the pins, routed DEF (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 26 46 28

   * - ports
     - first register or macro
     - cell at the pin
   * - ``hwy_rx_valid``, ``hwy_rx_chan``, ``hwy_rx_data``
     - a flip-flop (R0)
     - ``buf_4`` on 10 bits, ``clkbuf_1`` on 5, ``buf_2`` on 2; one bit (``hwy_rx_valid``) passes a delay cell
   * - ``hwy_tx_req``, ``hwy_tx_req_chan``
     - ``hwy_tx_req_chan``: one level of logic into the read addresses of the three transmit context macros and into the T1 register. ``hwy_tx_req``: logic into the read ports (address and chip select) of the three transmit context macros, the chip selects of the four receive context macros, the T1 register and three flip-flops of the configuration and receive paths. Most of these paths end at an SRAM
     - ``buf_4``, and on ``hwy_tx_req_chan[0]``, ``[1]``, ``[3]`` and ``[5]`` also an antenna repair gate with an open output (``inv_2`` on ``[0]`` and ``[5]``, ``buf_1`` on ``[1]``, ``clkinv_1`` on ``[3]``)
   * - ``hwy_tx_valid``, ``hwy_tx_chan``, ``hwy_tx_data``
     - flip-flops
     - ``buf_4``
   * - ``s_axis_tdata``
     - the host-in FIFO entries
     - ``buf_4`` on 11 bits, ``clkbuf_1`` on 10, ``buf_2`` on 1, a delay cell on 10 (``dlygate4sd3_1`` on 6, ``dlygate4sd2_1`` on 2, ``dlygate4sd1_1`` on 2); 12 bits pass a delay cell
   * - ``s_axis_tlast``
     - the FIFO entries, and two gates into the packet tracking
     - ``buf_2``
   * - ``s_axis_tvalid``
     - logic into the write pointer, level and entry clock gates of the host-in FIFO and into the packet tracking
     - ``dlygate4sd1_1``
   * - ``m_axis_tready``
     - logic into the read pointer of the host-out FIFO and the enables of the host-out register
     - ``buf_4``
   * - ``s_axis_tkeep``
     - nothing (the interface leaves it unread)
     -
   * - ``s_axis_tready``
     - logic from ``clk_host`` registers (the host-in FIFO's write level, the core-live synchronizer, the discard flag)
     - ``buf_4``
   * - ``m_axis_*`` outputs
     - the host-out register
     - ``buf_4``
   * - ``bp_w_in``, ``bp_e_in``
     - flip-flops (see Backplane bus)
     - ``buf_4``
   * - ``bp_e_out``, ``bp_w_out``
     - flip-flops
     - ``buf_4``
   * - ``rate_sel``
     - one gate for each select synchronizer (with the hold-off of the other side) into its first stage
     - ``buf_4``
   * - ``rst_core_n``, ``rst_host_n``, ``rst_bp_n``
     - the reset synchronizers, for ``rst_core_n`` and ``rst_host_n`` also the first stage of the synchronizer in the other half of the host link, and the asynchronous clears through the test-mode selection
     - ``buf_12``, ``buf_1``, ``buf_6``; ``rst_host_n`` then passes two delay cells
   * - ``scan_in``
     - the scan data input of each chain's first flip-flop
     - ``buf_4``, the port buffer that scan stitching puts beside each pin
   * - ``scan_en``
     - the scan enables of every flip-flop and clock gate
     - ``buf_4``
   * - ``test_mode``
     - the three gates of the core clock mux, the ``clk_host`` and ``clk_bp`` test muxes, the test reset selection, the ``scan_out`` gates
     - a ``buf_4`` and a ``buf_2``
   * - ``scan_out``
     - an AND of the chain's last flip-flop and ``test_mode``
     - ``buf_4``
   * - clock ports
     - the clock trees
     - ``clkbuf_16`` at ``clk_host``, ``clk_bp`` and ``scan_clk``, the mux's ``clkinv_4`` at ``clk_e1`` and ``clk_t1``

The cells at the pins were read from the routed DEF of this layout, and the first registers from its connectivity through buffers and inverters, and for ``hwy_tx_req`` and ``hwy_tx_req_chan`` through the logic up to the registers and macros. Release 1.6's table had ``clkbuf_1`` on 26 bits of ``s_axis_tdata`` and ``buf_8`` and ``buf_6`` on ``rst_core_n`` and ``rst_host_n``.

Port slack
^^^^^^^^^^

The sign-off's timing tables keep the worst path of each endpoint. The table gives the worst of those that start or end at a port of each group, setup at the slow corner and hold at the corner where it is least. The functional interfaces are taken in func_e1 and func_t1, and the scan ports in scan_shift.

.. figure-from: main
.. list-table:: Worst port slack in ns, sign-off timing (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 22 30 26 22

   * - ports
     - setup, ss_100C_1v60
     - hold, worst corner and mode
     - worst path
   * - highway inputs
     - +1.512 (func_e1), +2.232 (func_t1)
     - +0.201 (ff, func_t1)
     - setup from ``hwy_tx_req_chan[3]`` to the read address of a transmit context macro (``u_txc2.u_sram/addr1[3]``), an estimate; the worst path to a register starts at ``hwy_tx_req`` and ends at ``u_tx_proc.t1_chan[2]`` with +2.273 (func_e1)
   * - highway outputs
     - +4.157 (func_e1), +4.903 (func_t1)
     - +0.259 (ff)
     - setup to ``hwy_tx_valid``
   * - host inputs
     - +2.605
     - +0.156 (ff)
     - setup from ``s_axis_tvalid`` to the write level of the host-in FIFO (``u_host_link.u_in_fifo.wr_level[4]``)
   * - host outputs
     - +4.541
     - +0.556 (ff)
     - setup from the host-out register to ``m_axis_tkeep[0]``
   * - bus inputs
     - +3.582
     - +0.384 (ff)
     -
   * - bus outputs
     - +3.401
     - +0.455 (ff)
     -
   * - scan inputs, scan_shift
     - +25.608
     - +0.192 (ff)
     -
   * - scan outputs, scan_shift
     - +25.080
     - +0.469 (ff)
     -

The figures were read for this document from the timing tables of the sign-off command run on this layout with ``--record``, each mode and corner. Release 1.6's had +1.802 ns at the highway inputs, and its smallest hold was +0.135 ns at the highway inputs. The highway input setup slack at ss in func_e1 is 0.290 ns less than in release 1.6, and its worst path ends at an SRAM. In scan_shift the highway inputs hold by +0.166 ns at ff (``hwy_rx_data[3]``), the least hold slack of any port in that mode.

Backplane bus
-------------

``bp_e_out`` repeats ``bp_w_in``, and ``bp_w_out`` repeats ``bp_e_in``, two rising edges of ``clk_bp`` later. Both outputs are 0 while the bus is in reset and until data has passed the two stages after it. Each direction has two register stages, and every bus port meets a flip-flop through buffers and inverters only. The bus crosses the block inside it, so the top needs no tracks around the block for it. Abutted neighbours connect at the pins, with the budget of 6.4 ns on each side.

The bits are not in index order along the edges, and a bit does not leave at the height at which it entered. A neighbour must therefore follow the Tulcan-SLC pin order, or the top must route the difference.

.. figure-from: main
.. list-table:: Bus feed-through (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - bus pins, west and east edges
     - 146 (with ``clk_bp`` and ``rst_bp_n``) and 144, on met3 at a 1.36 um pitch
   * - bits leaving at the height where they entered
     - 3 of 72 eastward, 5 of 72 westward
   * - bus registers, all four stages
     - 288, placed between x 1,077 and 1,322 um and y 277 and 422 um
   * - wiring from each pin to its register, eastward
     - 1.10 to 1.33 mm in (``bp_w_in``), 1.88 to 2.11 mm out (``bp_e_out``)
   * - wiring from each pin to its register, westward
     - 1.89 to 2.14 mm in (``bp_e_in``), 1.12 to 1.39 mm out (``bp_w_out``)
   * - routed length of the bus wiring
     - 271.7 mm on met3, 170.9 mm on met1, 12.5 mm on met2, 3.1 mm on met4
   * - tracks with runs over 100 um
     - 162 on met3 between y 253.72 and 455.44 um, 156 on met1 between y 260.27 and 453.05 um
   * - clk_bp insertion and skew at ss_100C_1v60, without derate
     - 1.972 ns, skew 0.081 ns (see Insertion and skew)

Scan
----

``test_mode`` is static. At 1 it puts every scan register on ``scan_clk``, makes each synchronized reset follow its pin and opens ``scan_out``. At 0 every ``scan_out`` bit is held at 0. ``scan_en`` selects the scan data of every flip-flop and enables every clock gate, and must be 0 in functional operation, where the constraints hold it. Shift runs at 25 MHz (``scan_clk``, 40 ns), with the scan ports timed to 10 ns on each side. A faster shift has not been timed, and capture is not one of the signed-off modes, so capture timing is not checked (the plan, Clocks and modes).

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains hold flip-flops only, and the SRAM macros lie outside them. The four flip-flops of the clock mux's select synchronizers are the only ones left out, because they keep their source clocks in test mode. Within a chain the flip-flops are grouped by clock tree. Where a chain passes from one tree to the next, a lock-up latch (``sky130_fd_sc_hd__dlxtn_1`` or ``dlxtn_2``) on the clock of the flip-flop before it, open while that clock is low, passes the bit on. A synchronizer's second stage follows its first, and no chain ends on a first stage. The resets must stay released during shift, because in test mode they reach the registers' clears directly.

.. figure-from: main
.. list-table:: Scan (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - chain lengths
     - 2,611 in each of chains 0 to 7, 20,888 flip-flops in all; the 142 spare flip-flops are on no chain
   * - lock-up latches
     - 2
   * - shift simulation of the routed netlist
     - passes: it finds every chain's length (2,611) and at least 1,997 bits of each in order, and ``scan_out`` 0 outside test mode
   * - worst setup or recovery slack, and worst hold slack, in scan_shift, sign-off timing
     - +4.713 ns at ss (recovery of ``rst_core_n`` at a select synchronizer's second stage, ``u_clk_rst.e1_stage2_noscan``), +0.106 ns at ff (from ``u_tx_proc.t4_window_word[1]`` to the scan input of ``u_tx_proc.t4_window[32]``, the worst hold path of the functional modes as well)
   * - worst setup and hold slack in scan_capture, sign-off timing
     - setup or recovery +4.713 ns at ss, hold +0.513 ns at ss and +0.106 ns at ff
   * - mean insertion of ``scan_clk`` at the core, host and bus registers in capture, ss_100C_1v60
     - 4.020, 3.787 and 4.099 ns, clock gates' pins counted (release 1.6: 4.304, 4.229 and 4.381 ns)
   * - ``scan_clk`` insertion and skew at ss_100C_1v60, without derate
     - 4.245 ns and 0.965 ns (see Insertion and skew)

Keep-outs, layers and antennas
------------------------------

Signals and clocks inside the block use met1 to met4, the upper levels of the clock trees mainly met3 and met4, and the pins are on met2 and met3. met5 carries only the supply straps. The top must not place cells inside the outline or route on met1 to met4 over it. The SRAM halo of 2 um and the soft placement blockages over the gaps between side-by-side SRAMs are internal to the block. The block's flow asks for no halo around the outline, since its cells keep to the core.

The block's antenna check sees only the block's own wires. Antenna repair puts ``sky130_fd_sc_hd__diode_2`` cells on the nets over the ratio, with a 30% margin, once after global routing and in up to three rounds after detailed routing and after each post-route repair round. The top's wire to an input pin adds metal to the gates behind that pin, so the top's antenna check must count those gates. It needs the pins' gate and diffusion areas from the LEF abstract, and the view check does not compare them.

.. figure-from: main
.. list-table:: Layers and antennas (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - routed length by layer
     - met1 1,908.0 mm, met2 2,159.9 mm, met3 1,800.7 mm, met4 1,073.7 mm, met5 0
   * - nets above met4, nets above met5
     - 0, 0
   * - router violations after the skew repair stage
     - 0
   * - nets over an antenna rule, the layout flow's check after the skew repair stage
     - not counted after the stage. Its global router found two nets over a rule among the rerouted nets and gave each a jumper, and the check of the limits repair stage before it found 0
   * - diodes in the block
     - 303: 202 placed by antenna repair and the 101 ``diode_2`` of the spare-cell islands, which are connected to no net
   * - input pins whose nets carry a diode
     - ``hwy_tx_req_chan[0]`` to ``[3]`` and ``[5]``, ``rst_host_n``, ``scan_clk``

The lengths above were summed from the routed DEF of this layout, 6,942.3 mm in all (release 1.6: 6,821 mm, 1,881.3 mm on met1), and the violation counts are those of the layout flow's router and antenna check in its last routing stage, the skew repair stage. The sign-off's own routing check passes on this layout (no open, short or rule violation, no net above met4). In ``make signoff`` on this layout its antenna check finds no net over an antenna rule, its DRC passes with the 236 rules of the KLayout deck, and its LVS compares 489,312 instances, 96,631 nets and 448 ports without an open, a short or a port fault.

Views
-----

``make handoff`` writes the views of the routed layout of one run to ``build/handoff/``, without building the layout again, with a manifest that gives each file's checksum, the step that wrote it and the commit. The per-mode constraints carry the clocks and port budgets above. The driving cells of the five clock ports are left out of them, because the top drives those ports from its own trees.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 46 30

   * - view
     - content
     - corners and modes
   * - GDS
     - the merged layout of the block
     -
   * - LEF abstract
     - size, signal pins with layers and positions, the met5 straps as supply pins ``vccd1`` and ``vssd1``, obstructions over the whole die on li1, met1 to met4 and the wells
     -
   * - Liberty
     - timing models of the ports, eight in all
     - ss_100C_1v60 and ff_n40C_1v95, for each of func_e1, func_t1, scan_shift and scan_capture
   * - netlist
     - the final netlist, scan-inserted, with the clock trees, repair and port buffers, without taps and fill
     -
   * - SPEF
     - parasitics of the routed block, two in all
     - one for each extraction corner, with the kit's maximum rules (ss_100C_1v60) and minimum rules (ff_n40C_1v95)
   * - SDC
     - constraints as the top reads them
     - func_e1, func_t1, scan_shift

The pin positions of the views are those of the Tulcan-SLC pin order of the same run. A check of the views compares the pins of the LEF, the Liberty models, the netlist and the routed layout by name, direction and position, and the port arcs of the Liberty models with flat timing of the routed block in the same mode and corner (the timing-side layout checks, Hand-off views).

.. tolerance: 20 ps optimistic, 100 ps pessimistic

A model may ask at most 20 ps less and at most 100 ps more than flat timing of the routed block at the same mode and corner. A model that asks less would hide a miss at the top, and one that asks more only costs the top margin. For the early clock-to-output, asking more means an earlier value. Arcs count from the block's clock ports, with no clock uncertainty. Setup and hold arcs include the block's OCV derate, and clock-to-output arcs carry none, so the top applies its own 5% to them as it does to any cell.

The views of this layout were written from the routed layout of run ``main`` by ``make handoff``, and their manifest names commit 8368ae5 and a clean tree. Their check (``make check-handoff``) finds no fault in the 448 pins or in the 6,784 arcs of the eight models. The largest difference, 47.3 ps, is pessimistic, and it lies in the setup arcs of ``s_axis_tvalid`` at ss in func_e1 and func_t1 (47.0 ps in scan_shift and scan_capture). The largest optimistic difference is 2.5 ps, in the setup arcs of ``bp_e_in`` at ss in the scan modes, and 2.2 ps in the functional modes (the timing-side layout checks, Hand-off views). Release 1.6's views had their largest difference, 10.7 ps, in the late clock-to-output arcs of ``bp_w_out`` at ss in the scan modes.

The check's flat timing cuts the arcs from pins that case analysis holds, as the models' timer does. Flat timing that keeps them, as the sign-off command's own timing does, sees the slew of the ``test_mode`` net at the core clock mux and puts the core registers later on scan_clk in the scan modes, so a top that times the block flat sees slightly worse margins there than the models give. ``make handoff-held-arcs`` times the routed block flat on each mode's hand-off constraints and SPEF with ``scripts/held_arcs_flat_timing.tcl``, once with those arcs kept and once with them cut, and the check's own comparison then reads the kept port slacks against the models. On this layout's views, keeping the arcs puts the 20,116 register clock pins behind the core clock mux 23 ps later at ss and 10 ps later at ff in scan_shift and scan_capture, and 13 ps and 3 ps later in func_t1. It leaves them as they are in func_e1, and the 934 of the clk_host and clk_bp trees in every mode. Against that flat timing the models ask at most 25.2 ps less, in the hold arcs of ``hwy_rx_chan`` at ss in scan_shift and scan_capture (15.4 ps in func_t1, in the same arcs, and 5.1 ps in func_e1). That is over the 20 ps tolerance, and the comparison reports 102 of the 6,784 arcs, all at ss in the two scan modes: 66 hold arcs of the highway inputs and ``scan_in``, and 36 late clock-to-output arcs of ``hwy_tx_chan``, ``hwy_tx_data`` and ``scan_out``. A top that times the scan modes with the models therefore sees up to 25.2 ps more margin on those arcs at ss than flat timing with the held arcs kept gives. On release 1.6's views the core registers moved 13 ps at ss in the scan modes, and the models asked at most 17.1 ps less. Release 1.5's views, timed the same way, put the core registers 17 ps later at ss in the scan modes, and the models asked at most 19.4 ps less.

.. figure-from: main
.. list-table:: Check of the hand-off views (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 30 20 50

   * - models
     - arcs over the tolerance
     - largest difference from flat timing
   * - func_e1, ss_100C_1v60 and ff_n40C_1v95
     - 0
     - 2.2 ps optimistic, 47.3 ps pessimistic
   * - func_t1, ss_100C_1v60 and ff_n40C_1v95
     - 0
     - 2.2 ps optimistic, 47.3 ps pessimistic
   * - scan_shift, ss_100C_1v60 and ff_n40C_1v95
     - 0
     - 2.5 ps optimistic, 47.0 ps pessimistic
   * - scan_capture, ss_100C_1v60 and ff_n40C_1v95
     - 0
     - 2.5 ps optimistic, 47.0 ps pessimistic

Estimates
---------

The SRAM macros have a typical Liberty view only, so the sign-off derates their cells by 10% in place of 5%, and every figure that rests on them is an estimate. In this document these are the following.

* Every path through an SRAM. Among them are the highway input paths into the context macros' read ports, which hold the worst highway input setup slack on this layout, and the arcs of ``hwy_tx_req`` and ``hwy_tx_req_chan`` in the Liberty models.
* The pulse-width slack, whose worst pin is an SRAM clock pin.
* The insertion and skew of core_clk and scan_clk, because the SRAM clock pins load these trees with the typical view's capacitance.
* The mean arrivals of ``clk_e1``, ``clk_t1`` and ``scan_clk`` at the registers, which come from the same trees.
* The block's power and its static drop, because the SRAMs' power is only what their Liberty view and the sign-off limits' 4.0 mW for each macro state.

SRAM inputs
^^^^^^^^^^^

The kit's views limit the slew at the SRAM address and mask inputs to 0.04 ns, which no cell meets. Each SRAM address, mask, data and control input that logic drives therefore has a ``buf_4`` beside its pin, placed 4 um outside the macro edge before repair, and the inputs are held to the plan's 0.15 ns (the plan, Floorplan). In the routed DEF of this layout, as in release 1.6, 454 of the 499 inputs are driven by a ``buf_4`` and the other 45 are tied off. The net from each driver to its pin is kept from repair, so no other cell is placed on it. The flow's copy of the SRAM views carries that limit, and a timing-side check measures the slew at every SRAM input but the clocks in every mode and corner. The sign-off command itself holds the listed pins to the constraints' 1.5 ns.

.. figure-from: main
.. list-table:: Slew at the SRAM inputs (run main, commit 8368ae5)
   :header-rows: 1
   :widths: 25 15 20 40

   * - corner
     - pins
     - worst slew
     - worst pin
   * - ss_100C_1v60
     - 499
     - 0.124 ns
     - ``u_store1.u_sram/addr0[5]``
   * - tt_025C_1v80
     - 499
     - 0.074 ns
     - ``u_store1.u_sram/addr0[5]``
   * - ff_n40C_1v95
     - 499
     - 0.053 ns
     - ``u_store1.u_sram/addr0[5]``

No pin is over the limit, and the four modes give the same figures. They come from the project's SRAM input slew check (``make check-timing``) on this layout, timed on the extraction of the sign-off command's record run. Release 1.6 had 0.107 ns at ss.

The layout times SRAM read data at 3 ns after the falling clock edge, the delay of the SRAM simulation model, while the Liberty views give 0.339 to 0.484 ns (the 1-kbyte context macros) and 0.383 to 0.529 ns (the 2-kbyte store macros). Every path from an SRAM output meets setup at that delay in every mode and corner on the sign-off extraction, with a worst slack of +0.120 ns in func_e1 at ss (``u_txc1.u_sram/dout1[10]`` to ``u_tx_proc.t2_ctx[42]``, the project's ``make check-sram-read``), and the sign-off timing and the hand-off views use the Liberty views.

Not measured
------------

* Early clock arrivals and the skew that hold would use at the top.
* The clk_host and scan_clk trees against any limit, since the specification gives them none.
* The phases of ``core_clk`` at the mux output at the corners (see Rate switch).
* Capture timing in test mode, and a shift faster than 25 MHz.
* Coupling from top-level met5 wires to the block's met4 wiring.
* The top's antenna ratio at the block's inputs.
* Dynamic voltage drop. Only the static drop is analysed.
* Metal density, which the sign-off's DRC does not check, and the inside of the SRAM macros, which DRC and LVS take as black boxes.
* Each reset alone on the netlist with delays. The four-state simulation asserts the three resets together and only in E1 mode (the netlist simulations, Not covered). The testbench covers each reset alone (run ``resets``) and the minimum lengths (run ``reset_length``) on the RTL (the verification plan, Seed sweep), and the sign-off's gate-level simulation in ``make signoff``, with functional cell models and no delays, passes both runs with every seed on the final netlist of this layout.
