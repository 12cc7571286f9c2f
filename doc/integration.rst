Tulcan-SLC integration
======================

Tulcan-SLC goes into the chip as one hard block, ``tulcan_slc``, in sky130hd. It holds nine SRAM macros and its standard cells in a frozen outline, takes five clocks and three resets, and passes a 72-bit backplane bus through in both directions between its west and east edges. Its supply pins are the met5 straps of its power grid, and its signals use met1 to met4 only. What the ports do is specified in the interface. This document gives what the top level needs to place, supply, clock, time and test the block.

Measured figures come from run ``ct15``, the layout with the planned core clock tree. They come from the sign-off command's parasitics, electrical, slack and clock checks of that layout, from the project's timing checks on the same extraction and from the netlist simulations of its final netlist. Figures that no check prints were read for this document from the run's routed layout, final netlist, sign-off timing tables and the pin tables of the timing checks' sessions. The rest of the sign-off (power, static drop, routing, antennas, DRC and LVS) has not been run on this layout yet, and where a figure can come only from it, the table gives that of run ``fp9`` of the first full pass and says so. Each table of measured figures names its run.

Outline and pins
----------------

The die is 3,178.36 x 2,125.28 um, with its origin at the lower left corner, and the core of 3,158.36 x 2,105.28 um lies inside a 10 um margin (the plan, Floorplan). Standard cells and macros stay in the core, so the margin holds only pins and the wires to them. Signal pins sit on the die edge and keep 50 um from the corners. The Tulcan-SLC pin order lists every pin in order along its edge, with its position and layer, for the run that it names. Pin placement is redone in every run, and 433 of the 446 signal pins of run ``ct15`` lie elsewhere than in run ``fp9``, so the top must take the pin order of the run that is handed off.

.. figure-from: ct15
.. list-table:: Signal pins, run ct15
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
     - y 404.26 to 601.46
     - 1.36
     - ``bp_w_in``, ``bp_w_out``, ``clk_bp``, ``rst_bp_n``
   * - east
     - 144
     - met3
     - 0.8 x 0.3
     - y 404.26 to 598.74
     - 1.36
     - ``bp_e_in``, ``bp_e_out``

The north pins face the framer at the north end of the channel between the two SRAM clusters. The south pins face the host and the tester, and the bus pins sit in the band below the macros.

Supplies
--------

The power grid has met1 rails of 0.48 um along the rows, vertical met4 straps of 1.6 um at a 54.4 um pitch, and horizontal met5 straps of 1.6 um at a 54.4 um pitch, joined by vias from met1 to met4 and from met4 to met5. The SRAMs' rings on met4 are joined by the met5 straps that cross them. The met5 straps are the block's supply pins, ``vccd1`` (power) and ``vssd1`` (ground). Within one net the straps repeat every 54.4 um, and the two nets alternate 27.2 um apart, centre to centre.

.. figure-from: ct15
.. list-table:: Supply pins on met5, 1.6 um wide, run ct15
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

The topmost ``vccd1`` strap is the exception. It is shorter than the others and lies off the 27.2 um spacing, just below the topmost ``vssd1`` strap. No record gives the reason for it.

Because met5 is the top metal of the process, the top level connects to the block on met5 itself. Its met5 supply straps can run onto the block's straps at the same heights, or join them at their ends in the margin. The block puts nothing else on met5, so the top may route on met5 over the block in the gaps between straps, which are 25.6 um wide between regular neighbours. Such wires lie above the block's met4 signals and clocks, which were extracted without them, so the top's extraction and timing must include that coupling.

The sign-off command computes the static drop inside the block with every met5 pin shape held at the ideal supply, from the power of the workload testbench run. The specification allows 3% per rail, which is 54 mV of the 1.80 V typical supply, and the top may spend what the block leaves between its supply and the straps. The block's figure assumes that every strap is held at the supply along its whole length. Where the top feeds the straps only at their ends, the drop along the straps is part of the top's share.

The power and the static drop of run ``ct15`` are not measured yet. The table gives those of run ``fp9``, whose clock mux and core clock tree differ from the present ones.

.. figure-from: fp9
.. list-table:: Power and static drop, sign-off of run fp9
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``vccd1``
     - ``vssd1``
   * - block power, workload run, func_e1, tt_025C_1v80
     - 132.5 mW (73.6 mA at 1.80 V)
     -
   * - static drop inside the block
     - 1.14 mV (0.063%)
     - 1.03 mV (0.057%)
   * - worst point
     - ``u_store0`` SRAM, (1,894.58, 1,332.46) um
     - ``u_store0`` SRAM, (1,894.58, 1,332.46) um
   * - left to the top of the specification's 54 mV
     - 52.86 mV
     - 52.97 mV

The SRAMs' power, and with it both figures, is an estimate (see Estimates).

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
     - every scan register in scan_shift, through the core clock mux and the two test muxes

Hold uncertainty is 0.05 ns on every clock. The constraints apply 5% OCV (early 0.95, late 1.05), with 10% on the SRAM cells.

The block is signed off in three modes. func_e1 holds ``rate_sel``, ``test_mode`` and ``scan_en`` at 0, func_t1 holds ``rate_sel`` at 1 and the other two at 0, and scan_shift holds ``test_mode`` and ``scan_en`` at 1. ``core_clk`` is not a clock of its own in the constraints. In func_e1 the core is timed on ``clk_e1``, and the gate of ``clk_t1`` in the mux is disabled whole, as after a completed switch, so neither ``clk_t1`` nor its enable latch reaches the tree. In func_t1 it is the other way round. The top must therefore time the highway against ``clk_e1`` in func_e1 and against ``clk_t1`` in func_t1, from the per-mode constraints of the hand-off. The sign-off timing of run ``ct15`` was made with the earlier constraints, which disabled only the clock input of that gate.

Clock mux and trees
^^^^^^^^^^^^^^^^^^^

The core clock mux is built of two levels of NAND gates beside the clock pins at the north end of the channel (the plan's host chapter, Clock mux). Each source clock passes a ``nand3_4`` with its enable and the inverse of ``test_mode``. The enable is the second stage of a ``rate_sel`` synchronizer in that source's clock, held by a latch (``dlxbn_1``) that is open while the source is low, so a gate opens and closes only in its source's low phase. ``scan_clk`` passes a ``nand2_4`` with ``test_mode``, and a ``nand3_4`` combines the three into ``core_clk``. In test mode ``scan_clk`` thus reaches the core registers through the core clock mux, and ``core_clk`` has no test mux of its own. Only ``clk_host`` and ``clk_bp`` pass a test mux (``mux2_8``). The four synchronizer flip-flops keep their source clocks in every mode.

The core_clk tree is planned from the places of its sinks and built by the layout flow (the plan, Clocks and modes, Core clock tree). Below the combining gate, fan-out buffers drive one root buffer for each top-level buffer. Each root buffer sits beside the mux and drives a single wire to its top-level buffer. Two more buffer levels lead to the leaf drivers, which are buffers over ungated registers, the clock gates themselves and a buffer beside each SRAM clock pin. A clock gate is thus a leaf driver, and gating adds no level. Clock wires use met3 and met4, and the nets of the root buffers and of the top-level buffers keep twice the minimum spacing.

.. figure-from: ct15
.. list-table:: Core clock tree, run ct15
   :header-rows: 1
   :widths: 28 12 20 40

   * - level
     - cells
     - cell
     - drives
   * - fan-out buffers
     - 3
     - ``clkbuf_16``
     - 12 or 13 root buffers each, from the combining gate
   * - root buffers
     - 38
     - ``clkbuf_16``
     - one top-level buffer each, over 413 to 2,782 um of routed wire
   * - top level
     - 38
     - ``clkbuf_16``
     - 2 to 9 second-level buffers
   * - second level
     - 266
     - ``clkbuf_16``
     - 1 to 12 leaf drivers
   * - leaf buffers
     - 573
     - ``clkbuf_16``
     - up to 12 ungated registers
   * - clock gates
     - 2,446
     - ``sdlclkp_4``
     - up to 11 gated registers each. 1,298 are the design's gates and 1,148 are copies of them
   * - SRAM clock buffers
     - 18
     - ``clkbuf_4``
     - one SRAM clock pin each

The counts and fan-outs were read from the final netlist of run ``ct15`` and the wire lengths from its routed layout.

The flow as committed now differs from that of run ``ct15`` in two points. It plans the ``clk_host`` tree below its test mux in the same way, with its clock gates as leaf drivers, where run ``ct15`` has the tree builder's. It also makes each root buffer the weakest of ``clkbuf_2`` to ``clkbuf_16`` that still reaches the level below no later than the slowest root branch, so that branches with short wires near the mux do not come early. Every root buffer of run ``ct15`` is a ``clkbuf_16``.

In shift, ``scan_clk`` reaches the ``clk_host`` and ``clk_bp`` trees through their test muxes, and the core registers through the core clock mux and the whole core tree. The flow therefore puts delay cells on ``scan_clk`` ahead of each test mux, as many as bring that tree's registers to the core registers' mean arrival, so that hold repair need not pad the shift paths between the trees. In run ``ct15`` two delay cells sit ahead of the ``clk_bp`` test mux and none ahead of the ``clk_host`` test mux, because the tree stage, on placement parasitics, already put the ``clk_host`` registers later than the core registers (4.528 ns against 4.165 ns at ss). Functional clocks do not pass these cells.

Insertion and skew
^^^^^^^^^^^^^^^^^^

Insertion is the late arrival of the rising edge of the source at a sink, counted from the clock edge at the block's pin, on the sign-off's extraction and without the constraints' OCV derate (the plan, Clocks and modes, Core clock tree). The sinks are the clock pins of flip-flops, latches (lock-up latches included), SRAMs and clock gates, and the registers behind a clock gate are sinks as well. Skew is the latest minus the earliest insertion in one tree, mode and corner. The core_clk tree is what ``clk_e1`` and ``clk_t1`` both reach, from the mux output on. The figures with the 5% late derate are given in parentheses beside them.

.. figure-from: ct15
.. list-table:: Latest insertion and skew in ns without derate, derated in parentheses, run ct15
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
     - 20,805
     - 3.545, 1.367 (3.723, 1.436)
     - 1.952, 0.717 (2.049, 0.753)
     - 1.275, 0.438 (1.338, 0.459)
     - 3.8, 0.6
     - ss, tt, ff
   * - core_clk
     - ``clk_t1``, func_t1
     - 20,805
     - 3.577, 1.367 (3.755, 1.436)
     - 1.969, 0.717 (2.067, 0.753)
     - 1.287, 0.438 (1.351, 0.459)
     - 3.8, 0.6
     - ss, tt, ff
   * - clk_host
     - ``clk_host``, func_e1 and func_t1
     - 655
     - 3.357, 1.314 (3.525, 1.380)
     - 1.856, 0.729 (1.949, 0.765)
     - 1.242, 0.493 (1.304, 0.518)
     - none
     - no
   * - clk_bp
     - ``clk_bp``, func_e1 and func_t1
     - 291
     - 2.159, 0.081 (2.267, 0.086)
     - 1.214, 0.054 (1.275, 0.057)
     - 0.808, 0.040 (0.848, 0.042)
     - 3.0, 0.5
     - ss, tt, ff
   * - scan_clk
     - ``scan_clk``, scan_shift
     - 21,751
     - 4.813, 1.436 (5.054, 1.507)
     - 2.670, 0.751 (2.804, 0.788)
     - 1.786, 0.493 (1.876, 0.518)
     - none
     - no

The clock-tree check judges core_clk and clk_bp in both rate modes at all three corners (the timing-side layout checks, Clock trees). The clk_host and scan_clk rows were read from the pin tables of the same timing sessions by the check's own rule, and no limit is applied to them. In run ``ct15`` core_clk insertion meets the specification's 3.8 ns at every corner, the largest being 3.577 ns at ss in func_t1. Its skew misses the 0.6 ns at ss (1.367 ns) and at tt (0.717 ns) in both rate modes, so the check fails and the block is not signed off. At ff both insertion and skew pass. The earliest core_clk sink at every corner is a clock gate's own clock pin, whose registers are sinks one gate delay later (the design review, CR-3). clk_bp passes at every corner. The clock-slew check passes in every mode and corner, and its worst pin is the input of a top-level buffer of the core tree, at the end of a root wire, with 1.219 ns at ss against the constraints' 1.5 ns. The early arrivals that hold at the top would use are not measured.

Rate switch
^^^^^^^^^^^

``rate_sel`` is asynchronous and may change at any time, also back again within one cycle. The mux then stops ``core_clk`` for at most three periods of the old source and four of the new one, about 90 ns, and restarts it on the selected source (the plan's host chapter, Clock mux). Both ``clk_e1`` and ``clk_t1`` must run for the whole switch. If the old source stops during a switch, the second stage of its synchronizer never falls, and the switch hangs until a core reset (the design review, CR-10). No reset is needed otherwise. Contexts and queues keep their state and traffic resumes. The highway is sampled only at edges of ``core_clk``, so the framer, which runs on the same trunk clock, sends nothing while the clock is stopped.

With the cells taken as having no delay, no high or low phase at the mux output is shorter than half an E1 period (6.1 ns). The combining gate's rising and falling delays differ, so at the corners a source's low phase is shorter at the mux output than at the pin, and the design review estimates 5.87 to 5.95 ns at ss (CR-5). This duty cycle is not measured. The netlist simulations run without cell delays, and no check measures the phases at the mux output at the corners. The sign-off's pulse-width check holds every clock pin only to its cell's minimum width.

The ten-switch simulation runs the routed netlist with six channels at 90% load in both directions, through ten rounds of four switches, with change-backs within one source period and after the synchronizers have started (the netlist simulations, Ten rate switches).

.. figure-from: ct15
.. list-table:: Rate switches on the routed netlist of run ct15
   :header-rows: 1
   :widths: 50 50

   * - figure
     - result
   * - completed switches
     - 10 from E1 to T1, 10 from T1 to E1, 36 clock stops
   * - change-backs
     - 10 from E1, 10 from T1
   * - shortest ``core_clk`` phase at the mux output, without cell delays
     - 6.104 ns high, 6.104 ns low
   * - traffic after every switch
     - at least 70 highway bytes and 15 host words
   * - scoreboard errors
     - 0
   * - worst pulse-width slack, sign-off, ss_100C_1v60
     - +4.965 ns, at an SRAM clock pin (func_e1)

Resets
------

Each reset is active low, asserted asynchronously, and released through a two-stage synchronizer in each clock whose registers it clears. Each can be asserted alone. A pulse shorter than the minimum length is not guaranteed to reset the block. The minimum is two periods of the slowest clock that the reset reaches while it is held (``core_clk`` does not count for ``rst_core_n``, which stops it). Times after release are worst cases, in which the pin rises just inside an edge's recovery window (the plan, Reset lengths).

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 40 12 36

   * - pin
     - effect alone
     - minimum length
     - after release, E1 and T1
   * - ``rst_core_n``
     - the core clock mux restarts on its source, every channel is disabled, queues and tables are cleared, ``TICK_DIVIDER`` and ``TIMEOUT`` return to their reset values, both host FIFOs are flushed, highway bytes and requests are ignored and ``s_axis_tready`` is 0 until release
     - 32 ns
     - first ``core_clk`` edge out of reset 73 and 78 ns, ``s_axis_tready`` 121 and 126 ns
   * - ``rst_host_n``
     - host-side logic is cleared, both host FIFOs are flushed and the packet being parsed is aborted with its segments freed, ``m_axis_tvalid`` and ``s_axis_tready`` are 0 until both FIFO halves are out of reset, no register changes
     - 32 ns
     - ``s_axis_tready`` 97 and 100 ns, receive words queued for host-out again after 162 and 168 ns
   * - ``rst_bp_n``
     - both bus pipelines are cleared to 0
     - 26 ns
     - bus outputs follow the inputs after 64 ns

The first highway byte or request is taken at the first ``core_clk`` edge out of reset, and the first host-in word when ``s_axis_tready`` rises. A rate switch in progress adds its stop of about 90 ns to every ``core_clk`` figure. After a core or host reset the block sends ``EVENT_FLUSH``. A word already presented on the host-out port stays until it is taken, also across a core reset. The context macros are not cleared by a reset, so after a core reset every channel must be initialized by a ``CHANNEL_MODE`` write before it is enabled (the interface, Resets).

The constraints bound each reset port to its registers with a 10 ns maximum delay and cut hold, so the top needs no timing relation between a reset and a clock. In test mode the synchronized resets follow their pins, so scan controls them, and scan_shift times the reset ports to ``scan_clk`` with the 10 ns budget of every port.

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
     - scan_shift

The functional modes give the resets no budget, because they bound them inside the block (see Resets), and they hold ``rate_sel`` and ``scan_en`` constant. In scan_shift ``rate_sel`` and ``rst_core_n`` also reach the mux's select synchronizers, which keep their source clocks, and are bounded there by 20 ns. ``test_mode`` is held constant in every mode and is not timed.

The constraints assume ``sky130_fd_sc_hd__buf_4`` driving every input other than a clock, ``sky130_fd_sc_hd__clkbuf_8`` driving every clock port, and a load of 20 fF (0.020 pF) on every output, with a maximum transition of 1.5 ns on the whole block. The block's timing holds for these only. A weaker driver or a larger load at the top must be timed again with the block's models.

To use the budgets, the top balances its clocks so that the registers across each interface see the edge when the block's registers do, which is the arrival at the pin plus the mean insertion below. The mean is taken over all registers of the clock. The last column gives the number of port registers and the largest distance of one of them from the mean, both as the sign-off command reads them.

.. figure-from: ct15
.. list-table:: Mean clock arrival at the registers in ns, sign-off timing of run ct15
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
     - 3.008
     - 1.671
     - 1.114
     - 45, 0.568
   * - ``clk_t1``
     - func_t1
     - 3.040
     - 1.689
     - 1.126
     - 45, 0.568
   * - ``clk_host``
     - func_e1 and func_t1
     - 3.064
     - 1.693
     - 1.131
     - 612, 0.994
   * - ``clk_bp``
     - func_e1 and func_t1
     - 2.148
     - 1.206
     - 0.802
     - 288, 0.012
   * - ``scan_clk``
     - scan_shift
     - 4.209
     - 2.356
     - 1.579
     - 10,032, 0.683

The sign-off command holds every port register within 0.5 ns of its clock's mean (1.2 ns for ``scan_clk``), and in run ``ct15`` its clock check fails on that rule. At ss 84 of the 612 ``clk_host`` port registers lie further from the mean, the furthest (a bit of the host-in FIFO's write level) 0.994 ns early, and at tt 84 lie further by up to 0.550 ns. One highway register of 45 (``u_rx_hdlc.r0_data[6]``) lies 0.568 ns before the mean of ``clk_e1`` or ``clk_t1`` at ss. At ff every port register is within the limit. The port slack below is timed with each register's own arrival against budgets counted from the mean, and it passes. Both misses lie in parts of the trees that the flow has changed since run ``ct15`` (see Clock mux and trees, and the run record of the core clock tree).

Registered ports
^^^^^^^^^^^^^^^^

No input reaches an output through logic alone, except ``test_mode``, which gates ``scan_out``. The table gives what lies behind each pin in the final netlist. Every port that switches was given a buffer by its pin in placement, but repair and hold repair have since resized or replaced many of them, so the cell at the pin varies. The sign-off held every output to the 20 fF load, and the top must keep the host outputs, most of which are driven by ``clkbuf_1``, at or below it.

.. figure-from: ct15
.. list-table:: Behind the pins, final netlist of run ct15
   :header-rows: 1
   :widths: 26 46 28

   * - ports
     - first register or macro
     - cell at the pin
   * - ``hwy_rx_valid``, ``hwy_rx_chan``, ``hwy_rx_data``
     - a flip-flop (R0)
     - buffers and inverters of drive 1 to 4, and one delay cell
   * - ``hwy_tx_req``, ``hwy_tx_req_chan``
     - one level of logic into the read port (address and chip select) of the three transmit context macros and into the T1 register, so these paths end at an SRAM
     - ``buf_4``
   * - ``hwy_tx_valid``, ``hwy_tx_chan``, ``hwy_tx_data``
     - flip-flops
     - ``buf_4``
   * - ``s_axis_tdata``
     - the host-in FIFO entries
     - delay cells on 20 bits, ``buf_4`` on 12
   * - ``s_axis_tlast``
     - the FIFO entries, and two gates into the packet tracking
     - a delay cell
   * - ``s_axis_tvalid``
     - logic into the write pointer, level and entry clock gates of the host-in FIFO and into the packet tracking
     - ``buf_4``
   * - ``m_axis_tready``
     - logic into the read pointer of the host-out FIFO and the enables of the host-out register
     - ``buf_4``
   * - ``s_axis_tkeep``
     - nothing (the interface leaves it unread)
     -
   * - ``s_axis_tready``
     - logic from ``clk_host`` registers (the host-in FIFO's write level, the core-live synchronizer, the discard flag)
     - ``buf_2``
   * - ``m_axis_*`` outputs
     - the host-out register
     - ``clkbuf_1`` on 35 of 48, ``buf_4`` on 12, ``buf_2`` on 1
   * - ``bp_w_in``, ``bp_e_in``
     - flip-flops (see Backplane bus)
     - ``buf_4`` on 140 of 144, ``clkbuf_4`` on 4
   * - ``bp_e_out``, ``bp_w_out``
     - flip-flops
     - ``buf_4``
   * - ``rate_sel``
     - one gate for each select synchronizer (with the hold-off of the other side) into its first stage
     - ``buf_4``
   * - ``rst_core_n``, ``rst_host_n``, ``rst_bp_n``
     - the reset synchronizers, and the asynchronous clears through the test-mode selection
     - ``buf_12``, ``clkbuf_8``, ``buf_6``
   * - ``scan_in``
     - the scan data input of each chain's first flip-flop
     - buffers of drive 2 to 16 and one inverter
   * - ``scan_en``
     - the scan enables of every flip-flop and clock gate
     - ``buf_4``
   * - ``test_mode``
     - the three gates of the core clock mux, the ``clk_host`` and ``clk_bp`` test muxes, the test reset selection, the ``scan_out`` gates
     - ``buf_4`` and ``clkbuf_16``
   * - ``scan_out``
     - an AND of the chain's last flip-flop and ``test_mode``
     - ``buf_4``
   * - clock ports
     - the clock trees
     - ``clkbuf_16``

Port slack
^^^^^^^^^^

The sign-off's timing tables keep the worst path of each endpoint. The table gives the worst of those that start or end at a port of each group, setup at the slow corner and hold at the corner where it is least. The functional interfaces are taken in func_e1 and func_t1, and the scan ports in scan_shift.

.. figure-from: ct15
.. list-table:: Worst port slack in ns, sign-off timing of run ct15
   :header-rows: 1
   :widths: 22 30 26 22

   * - ports
     - setup, ss_100C_1v60
     - hold, worst corner and mode
     - worst path
   * - highway inputs
     - +1.578 (func_e1), +2.322 (func_t1)
     - +0.204 (ff, func_t1)
     - setup ends at an SRAM address pin (estimate)
   * - highway outputs
     - +3.632 (func_e1), +4.378 (func_t1)
     - +0.405 (ff)
     -
   * - host inputs
     - +2.933
     - +0.371 (ff)
     - ``s_axis_tvalid`` to the FIFO level
   * - host outputs
     - +4.801
     - +0.264 (ff)
     - setup from the FIFO level to ``s_axis_tready``
   * - bus inputs
     - +3.375
     - +0.274 (ff)
     -
   * - bus outputs
     - +3.307
     - +0.469 (ff)
     -
   * - scan inputs, scan_shift
     - +25.888
     - +0.293 (ff)
     -
   * - scan outputs, scan_shift
     - +25.622
     - +0.473 (ff)
     -

Backplane bus
-------------

``bp_e_out`` repeats ``bp_w_in``, and ``bp_w_out`` repeats ``bp_e_in``, two rising edges of ``clk_bp`` later. Both outputs are 0 while the bus is in reset and until data has passed the two stages after it. Each direction has two register stages, and every bus port meets a flip-flop through buffers and inverters only. The bus crosses the block inside it, so the top needs no tracks around the block for it. Abutted neighbours connect at the pins, with the budget of 6.4 ns on each side.

The bits are not in index order along the edges, and a bit does not leave at the height at which it entered. A neighbour must therefore follow the Tulcan-SLC pin order, or the top must route the difference.

.. figure-from: ct15
.. list-table:: Bus feed-through, run ct15
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - bus pins, west and east edges
     - 146 (with ``clk_bp`` and ``rst_bp_n``) and 144, on met3 at a 1.36 um pitch
   * - bits leaving at the height where they entered
     - 4 of 72 eastward, 5 of 72 westward
   * - bus registers, all four stages
     - 288, placed mid-block between x 1,295 and 1,630 um and y 419 and 579 um
   * - wiring from each pin to its register, eastward
     - 1.33 to 1.67 mm in (``bp_w_in``), 1.59 to 1.94 mm out (``bp_e_out``)
   * - wiring from each pin to its register, westward
     - 1.61 to 2.01 mm in (``bp_e_in``), 1.35 to 1.70 mm out (``bp_w_out``)
   * - routed length of the bus wiring
     - 275.1 mm on met3, 168.2 mm on met1, 16.2 mm on met2, 4.5 mm on met4
   * - tracks with runs over 100 um
     - 144 on met3 between y 389.98 and 605.54 um, 174 on met1 between y 414.29 and 597.89 um
   * - clk_bp insertion and skew at ss_100C_1v60, without derate
     - 2.159 ns, skew 0.081 ns (see Clocks)

Scan
----

``test_mode`` is static. At 1 it puts every scan register on ``scan_clk``, makes each synchronized reset follow its pin and opens ``scan_out``. At 0 every ``scan_out`` bit is held at 0. ``scan_en`` selects the scan data of every flip-flop and enables every clock gate, and must be 0 in functional operation, where the constraints hold it. Shift runs at 25 MHz (``scan_clk``, 40 ns), with the scan ports timed to 10 ns on each side. A faster shift has not been timed, and capture is not one of the signed-off modes, so capture timing is not checked (the plan, Clocks and modes).

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains hold flip-flops only, and the SRAM macros lie outside them. The four flip-flops of the clock mux's select synchronizers are the only ones left out, because they keep their source clocks in test mode. Within a chain the flip-flops are grouped by clock tree. Where a chain passes from one tree to the next, a lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) on the clock of the flip-flop before it, open while that clock is low, passes the bit on. A synchronizer's second stage follows its first, and no chain ends on a first stage. The resets must stay released during shift, because in test mode they reach the registers' clears directly.

.. figure-from: ct15
.. list-table:: Scan, run ct15
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - chain lengths
     - 2,409 in chains 0 to 4, 2,408 in chains 5 to 7, 19,269 flip-flops in all
   * - lock-up latches
     - 2
   * - shift simulation of the routed netlist
     - every chain's length and at least 2,199 bits of each in order, ``scan_out`` 0 for 200 cycles after ``test_mode`` falls
   * - worst setup or recovery slack, and worst hold slack, in scan_shift, sign-off timing
     - +4.083 ns at ss (recovery of ``rst_core_n`` at a select synchronizer), +0.103 ns at ff
   * - ``scan_clk`` insertion and skew at ss_100C_1v60, without derate
     - 4.813 ns and 1.436 ns (see Clocks)

Keep-outs, layers and antennas
------------------------------

Signals and clocks inside the block use met1 to met4, clocks on met3 and met4, and the pins are on met2 and met3. met5 carries only the supply straps. The top must not place cells inside the outline or route on met1 to met4 over it. The SRAM halo of 2 um and the soft placement blockages over the gaps between side-by-side SRAMs are internal to the block. The block's flow asks for no halo around the outline, since its cells keep to the core.

The block's antenna check sees only the block's own wires. Antenna repair puts ``sky130_fd_sc_hd__diode_2`` cells on the nets over the ratio, with a 30% margin, once after global routing and in up to three rounds after detailed routing and after each post-route repair round. The top's wire to an input pin adds metal to the gates behind that pin, so the top's antenna check must count those gates. It needs the pins' gate and diffusion areas from the LEF abstract, and the view check does not compare them.

.. figure-from: ct15
.. list-table:: Layers and antennas, run ct15
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - routed length by layer
     - met1 1,800.1 mm, met2 2,000.0 mm, met3 1,657.3 mm, met4 977.7 mm, met5 0
   * - nets above met4, nets above met5
     - 0, 0
   * - router violations after the last repair round
     - 0
   * - nets over an antenna rule, the layout flow's check after the last repair round
     - 0
   * - diodes in the block
     - 123
   * - input pins whose nets carry a diode
     - ``hwy_rx_chan[0]`` to ``[6]``, ``scan_in[7]``

The sign-off's own routing and antenna checks have not been run on this layout. The lengths above were summed from the routed layout of run ``ct15``, and the violation counts are those of the layout flow's router and antenna check after its last repair round.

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
     - timing models of the ports, six in all
     - ss_100C_1v60 and ff_n40C_1v95, for each of func_e1, func_t1 and scan_shift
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

A model may ask at most 20 ps less and at most 100 ps more than flat timing of the routed block at the same mode and corner. A model that asks less would hide a miss at the top, and one that asks more only costs the top margin. For the early clock-to-output, asking more means an earlier value. Arcs count from the block's clock ports, with no clock uncertainty. Setup and hold arcs include the block's OCV derate, and clock-to-output arcs carry none, so the top applies its own 5% to them as it does to any cell. The views of run ``ct15`` have not been written or checked yet. The first comparison, on the views of run ``fp9``, is given in the timing-side layout checks (Hand-off views).

Estimates
---------

The SRAM macros have a typical Liberty view only, so the sign-off derates their cells by 10% in place of 5%, and every figure that rests on them is an estimate. In this document these are the following.

* Every path through an SRAM. Among them are the highway input setup slack, whose worst path ends at a transmit context macro's read address, and the arcs of ``hwy_tx_req`` and ``hwy_tx_req_chan`` in the Liberty models.
* The pulse-width slack, whose worst pin is an SRAM clock pin.
* The insertion and skew of core_clk and scan_clk, because the SRAM clock pins load these trees with the typical view's capacitance.
* The mean arrivals of ``clk_e1``, ``clk_t1`` and ``scan_clk`` at the registers, which come from the same trees.
* The block's power and its static drop, because the SRAMs' power is only what their Liberty view and the sign-off limits' 4.0 mW for each macro state.

SRAM inputs
^^^^^^^^^^^

The kit's views limit the slew at the SRAM address and mask inputs to 0.04 ns, which no cell meets. Each SRAM address, mask, data and control input that logic drives therefore has a ``buf_4`` beside its pin, placed 4 um outside the macro edge before repair, and the inputs are held to the plan's 0.15 ns (the plan, Floorplan). In the final netlist of run ``ct15`` 453 of the 499 inputs are driven by a ``buf_4``, 45 are tied off, and one (``addr1[2]`` of ``u_store0``) is driven by an ``inv_2`` that repair inserted. The flow's copy of the SRAM views carries that limit, and a timing-side check measures the slew at every SRAM input but the clocks in every mode and corner. The sign-off command itself holds the listed pins to the constraints' 1.5 ns.

.. figure-from: ct15
.. list-table:: Slew at the SRAM inputs, run ct15
   :header-rows: 1
   :widths: 25 15 20 40

   * - corner
     - pins
     - worst slew
     - worst pin
   * - ss_100C_1v60
     - 499
     - 0.109 ns
     - ``u_store1.u_sram/din0[4]``
   * - tt_025C_1v80
     - 499
     - 0.067 ns
     - ``u_store1.u_sram/din0[4]``
   * - ff_n40C_1v95
     - 499
     - 0.048 ns
     - ``u_store1.u_sram/din0[4]``

No pin is over the limit, and the three modes give the same figures.

Not measured
------------

* Early clock arrivals and the skew that hold would use at the top.
* The clk_host and scan_clk trees against any limit, since the specification gives them none.
* The phases of ``core_clk`` at the mux output at the corners (see Rate switch).
* Capture timing in test mode, and a shift faster than 25 MHz.
* Coupling from top-level met5 wires to the block's met4 wiring.
* The top's antenna ratio at the block's inputs.
* Dynamic voltage drop. Only the static drop is analysed.
* The power, static drop, routing, antenna, DRC and LVS checks of the sign-off on the layout of run ``ct15``, and the hand-off views of that run.
* Each reset alone on the netlist. The four-state simulation asserts the three resets together and only in E1 mode (the netlist simulations, Not covered). The testbench covers each reset alone (run ``resets``) and the minimum lengths (run ``reset_length``), and every seed of the regression lists passes. Over seeds 1 to 64 of every run only ``resets`` with seed 50 fails, which is a deviation of the design. ``TX_STATUS`` counts a new I frame from the flag that starts it, one flag before its first octet, whereas the interface counts a unit from its first octet. The fix needs another context bit, so the case stays open and is listed with the sign-off's pending items (the verification plan, Seed sweep).
