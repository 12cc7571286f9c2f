Tulcan-SLC plan
===============

Tulcan-SLC is one flat block, ``tulcan_slc``, in sky130hd: 256 HDLC signalling channels (transparent HDLC, MTP2 and LAPD) between the framer's time-slot highway and two AXI4-Stream host ports, with a 72-bit backplane bus passing through. It holds nine SRAM macros and about 34,000 standard cells, and runs at 81.92 MHz (E1) or 77.2 MHz (T1) on one layout. What is seen at the ports and registers is specified in the interface document; this plan gives the design behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - unit
     - module
     - clock
     - job
   * - receive HDLC
     - ``rx_hdlc``
     - core_clk
     - R0 to R3: highway input, context read, bypass, flag hunt, zero deletion, abort, FCS, octet assembly
   * - receive link processor
     - ``rx_link``
     - core_clk
     - R4 to R7: unit delineation, length and LI checks, repeat suppression, monitors, sequence checks, host words, context write, receive acknowledgement table
   * - transmit processor
     - ``tx_proc``
     - core_clk
     - T1 to T7: context read, store window, header generation, fill, zero insertion, FCS, context write
   * - retransmission manager
     - ``retx_mgr``
     - core_clk
     - unit writer, segment pool, link, first-segment and tail tables, free walker, transmit acknowledgement table, timer tick
   * - host link
     - ``host_link``
     - clk_host, core_clk
     - two asynchronous FIFOs, packet parser, configuration registers, channel enables, events, host-out merge
   * - backplane pass-through
     - ``bp_pipe``
     - clk_bp
     - two 72-bit buses, two register stages each
   * - clocks and resets
     - ``clk_rst``
     - all
     - glitch-free core clock mux, test clock muxes, reset synchronizers

SRAMs, clock gates, the clock mux cells and synchronizers sit behind wrappers in ``rtl/lib``. The nine macros are instantiated in the top level (``u_rxc0`` to ``u_rxc3``, ``u_txc0`` to ``u_txc2``, ``u_store0`` and ``u_store1``), so that the floorplan finds them by name.

Unit interfaces
---------------

All signals below are on ``core_clk`` unless stated. A valid and ready pair transfers when both are 1 at a rising edge.

Configuration operations
^^^^^^^^^^^^^^^^^^^^^^^^

The host link turns a configuration packet into operations on the receive and transmit pipelines (``rx_op_*``, ``tx_op_*``: valid, ready, chan, code, data). The receive pipeline is ready in cycles whose R0 register holds no highway byte, and the operation takes the byte's place from R1 on. The transmit pipeline is ready in cycles with ``hwy_tx_req`` at 0, and the operation then addresses the transmit context macros in place of the request. An operation flows down the pipeline like a byte or request, so it is ordered with the channel's traffic by the same bypasses.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - code
     - operation
   * - ``OP_INIT``
     - initialize the channel; ``data[1:0]`` is the protocol mode and ``data[2]`` the channel's enable bit before the write. Receive: on an enabled channel the unit in progress ends as an abort, then hunt, monitor off, acknowledgement row to its initial values. Transmit: stream restarts with a flag, queue released, acknowledgement row to its initial values. The receive operation is accepted in the same cycle as the transmit one or later
   * - ``OP_UPDATE``
     - ``data[2:0]`` LSSU status to send (transmit), ``data[4:3]`` monitor (receive, counts cleared); nothing else changes
   * - ``OP_READ``
     - ``data[1:0]`` selects the register: 0 ``CHANNEL_MODE``, 1 ``LINK_CONTROL``, 2 ``RX_STATUS``, 3 ``TX_STATUS``. Each pipeline returns its own bits of the register and 0 elsewhere; the host link ORs the two answers and adds the enable bit
   * - ``OP_FLUSH``
     - transmit only: release every queued unit of the channel, keep the sequence state

Each accepted operation returns exactly one ``resp_valid`` pulse, with ``resp_data`` for ``OP_READ`` and 0 otherwise. The host link issues the response word after both pipelines have answered.

Host-out words and reservations
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

R4 reserves a host-out FIFO entry (``rx_reserve``) for every word that the byte, or the ``OP_INIT`` of an enabled channel, may produce: a finished data word, or the status word at the end of a unit. ``hout_credit`` is computed from registers alone and counts every reservation made up to the previous edge, so R4 can use it in the cycle it reads it. R5 may return an entry that is not needed (``rx_unreserve``); the receive pipeline as built decides every suppression in R4 and reserves only what it sends, so it holds ``rx_unreserve`` at 0. R6 writes a word (``rx_word_valid``, ``_chan``, ``_kind``, ``_data``, ``_keep``) only against a reservation, so the host link always accepts it. When R4 finds no credit, the word stays in the channel's context and R4 tries again at the channel's next byte.

Events
^^^^^^

``rx_event_*`` (from R5) and ``retx_event_*`` (from the retransmission manager) carry a channel and seven flags (the interface document, Event flags). The host link ORs them into a 256 x 7 table of pending events, which a round-robin scan empties into event words when the host-out FIFO has room that no receive word needs.

Transmit units
^^^^^^^^^^^^^^

The parser passes a unit's payload to the retransmission manager as words (``unit_valid``, ``unit_ready``, ``unit_chan``, ``unit_first`` with ``unit_length`` in octets, ``unit_last``, ``unit_data``, ``unit_keep``). The manager allocates segments at the first word, writes the store and appends the unit with two table writes, so it never waits for the highway. It keeps 8 segments that numbered units cannot take, so that the unnumbered S frames that carry LAPD acknowledgements always find room, and it cuts sent unnumbered units out of their channel's chain behind unacknowledged I frames (Transmit pipeline and retransmission store, Queue rules). ``unit_abort`` drops the open unit and frees its segments (a malformed packet, or a host reset in mid-packet).

Acknowledgement tables
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - table
     - written
     - read
     - row
   * - receive side, 256 x 16, in ``rx_link``
     - R5
     - R5, T3 (``ackrx_rd_*``)
     - bits 6:0 BSN to send or V(R), bit 7 BIB to send, bits 14:8 last BSN received or V(A), bit 15 last BIB received (MTP2) or REJ toggle (LAPD)
   * - transmit side, 256 x 10, in ``retx_mgr``
     - T6
     - R5 (``acktx_rd_*``), unit writer
     - bits 6:0 highest FSN sent or V(S)max, bit 7 FIB sent, bits 9:8 the channel's mode for the store's reserve

The transmitter keeps its own copy of the last received BIB or REJ toggle in its context and compares the table's bit with it at every request of the channel. A difference is held until the next rewind point, where the queue is rewound and the copy is updated, so one rule serves both the MTP2 negative acknowledgement and the LAPD REJ, and two of them before the rewind give one retransmission.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size
     - note
   * - receive context
     - 256 x 128 bits
     - four ``sky130_sram_1kbyte_1rw1r_32x256_8``, bit map in Receive pipeline
   * - transmit context
     - 256 x 96 bits
     - three ``sky130_sram_1kbyte_1rw1r_32x256_8``, bit map in Transmit pipeline
   * - retransmission store
     - 128 x 32 octets
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8``, even and odd words
   * - receive acknowledgement table
     - 256 x 16 flip-flops
     - clock-gated by row
   * - transmit acknowledgement with mode, queue tail, first segment
     - 256 x 10 and 2 x 256 x 8 flip-flops
     - clock-gated by row
   * - segment link table
     - 128 x 20 flip-flops
     - clock-gated by row
   * - waited ticks
     - 256 x 4 flip-flops
     - clock-gated by row
   * - pending events
     - 256 x 6 flip-flops
     -
   * - host FIFOs
     - 2 x ``HOST_FIFO_DEPTH`` entries
     - 37 and 47 bits wide, clock-gated by entry

The macros cover 1,904,073 um2 (7 x 479.78 x 397.50 um and 2 x 683.10 x 416.54 um).

The plan's first budget of about 34,000 cells assumed 10,500 flip-flops. The first synthesis of the whole design (run ``d16``) gives 58,765 cells with 19,150 flip-flops at ``HOST_FIFO_DEPTH`` 16, 61,673 at 32 and 64,034 at 48. The tables alone hold 13,300 flip-flops, and their 256-way and 128-way reads add most of the logic. Depth 16 comes nearest to the planned figure and is used, and the planned size is corrected rather than met by cutting function. The fixes that followed the first testbench runs, chiefly the transmit lookahead with its extra link table read ports, bring the count to about 66,700 cells with 19,273 flip-flops (66,692 in run ``rt2``), which is the corrected planned size. The mends of release 1.6 add the waited-ticks count (1,024 flip-flops behind clock gates), the store's reserve and unlink logic and the held retransmission requests, and bring the count to 74,559 cells with 20,894 flip-flops (layout run ``main`` of release 1.6). The sign-off limit is 68,000 planned cells with its 1.5 margin, 102,000 cells, and the sign-off command counts 73,910 with buffers and ties aside.

Floorplan
---------

Utilization is the area of the standard cells (taps included, fill and decap excluded) and the macros over the core area, and the target is 45%. After scan swap and placement repair, run ``d16`` holds 0.99 mm2 of cells and taps beside the 1.90 mm2 of macros, so the core needs (1.90 + 0.99) / 0.45 = 6.43 mm2, which as a 3:2 rectangle is 3,106 x 2,071 um. The core is set at 3,120 x 2,080 um inside a 10 um margin (die 3,140 x 2,100 um). It gave 44.5% placed in run ``d16`` and 45.3% with the larger netlist of run ``blk``.

The outline is frozen from the routed area of the first full pass. Routed and repaired in every mode, before fill, run ``fp2`` holds 1.010 mm2 of standard cells and 0.076 mm2 of taps beside the 1.904 mm2 of macros (46.1% of the 3,120 x 2,080 um core). Taps keep their density of 1.17% of the core, so the core needs (1.904 + 1.010) / (0.45 - 0.0117) = 6.649 mm2, which as a 3:2 rectangle is 3,158 x 2,105 um. In whole sites (0.46 um) and rows (2.72 um) the frozen core is 3,158.36 x 2,105.28 um (6,866 sites by 774 rows) inside the 10 um margin, and the die is 3,178.36 x 2,125.28 um.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - macros
     - orientation
     - place
   * - ``u_rxc0``, ``u_rxc1``
     - MX
     - receive cluster, north-west top row, read data facing south
   * - ``u_rxc2``, ``u_rxc3``
     - R0
     - receive cluster, second row, read data facing north across a 150 um channel that holds the receive pipeline
   * - ``u_txc0`` to ``u_txc2``
     - MX
     - transmit cluster, north-east top row
   * - ``u_store0``, ``u_store1``
     - R0
     - transmit cluster, second row, read-write ports facing south to the unit writer

Each SRAM address, mask, data and control input that logic drives gets a ``buf_4`` beside its pin, placed 4 um outside the macro edge before repair, and kept by repair. Such a driver gives under 0.1 ns of slew at ss into the pin's 0.007 pF and 20 um of wire, and 0.13 ns at 0.025 pF, so the SRAM inputs are held to 0.15 ns: the flow's copy of the SRAM timing views carries that limit in place of the kit's 0.04 ns on address and mask pins, which no cell meets, and a timing-side check measures the slew at every SRAM input in every mode and corner.

Side-by-side macros keep 60 um. Soft placement blockages keep cells out of these gaps, because logic packed there crowded their mouths and overflowed global routing. A 200 um channel between the clusters carries the north-south traffic and the core clock trunk, with the highway and core clocking pins at its north end. The band south of the macros holds the host link, the FIFOs, the tables and the bus pipeline, with the bus pins on the west and east edges of that band and the host and scan pins on the south edge. From release 1.4 on, every signal pin stands where release 1.2 placed it: the floorplan takes each pin's layer and box from the released pin placement and fixes it, so that a change of the layout moves no pin (release 1.3's pin placer had moved 428 of the 446). Signals use met1 to met4. The power grid has met1 rails and 1.6 um straps on met4 and met5 at a 54.4 um pitch, and the met5 straps are the block's supply pins (``vccd1``, ``vssd1``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - period
     - reaches
   * - ``clk_e1``
     - 12.207 ns
     - ``core_clk`` in ``func_e1`` through the glitch-free mux
   * - ``clk_t1``
     - 12.953 ns
     - ``core_clk`` in ``func_t1``
   * - ``clk_host``
     - 16.0 ns
     - host side of both FIFOs, through its test mux
   * - ``clk_bp``
     - 12.860 ns
     - the bus pipeline, through its test mux
   * - ``scan_clk``
     - 40.0 ns
     - every register in ``scan_shift`` and ``scan_capture``, through the three test muxes

``func_e1`` holds ``rate_sel``, ``test_mode`` and ``scan_en`` at 0, ``func_t1`` holds ``rate_sel`` at 1, ``scan_shift`` holds ``test_mode`` and ``scan_en`` at 1, and ``scan_capture`` holds ``test_mode`` at 1 and ``scan_en`` at 0. In capture every tree runs on scan_clk at 25 MHz, so the paths between the core, host and bus trees, which the functional modes bound as crossings, are paths of one clock with a setup and a hold check, and the mode has no exception between them. Only the select synchronizers keep their source clocks, as in shift. Capture is timed at the scan clock only, because the specification asks for no at-speed capture. Setup is signed off at ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95, with 5% OCV, and 10% on the SRAMs, whose typical view makes every figure that rests on them an estimate. The views give SRAM read data 0.339 to 0.484 ns (context macros) and 0.383 to 0.529 ns (store macros) after the falling clock edge, and the SRAM simulation model 3 ns after it, so placement and every setup repair of the layout time the reads at 3 ns in late timing, and the timing checks hold every path from an SRAM output to setup at that delay in every mode and corner. Sign-off and the hand-off views read the view. Port budgets count from the mean clock arrival at the registers.

In capture the three trees reach their registers on scan_clk as in shift, because the delay cells on scan_clk ahead of the clk_host and clk_bp test muxes set them to the core registers' mean arrival (Core clock tree). Insertion on scan_clk in scan_capture, from the scan_clk port, on the sign-off extraction of release 1.2's layout without derate, clock gates' clock pins counted:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - tree
     - registers and clock pins
     - ss_100C_1v60, min / mean / max
     - ff_n40C_1v95, min / mean / max
   * - core
     - 21,453
     - 4.356 / 4.733 / 4.931 ns
     - 1.589 / 1.729 / 1.829 ns
   * - host (clk_host)
     - 722
     - 3.902 / 4.340 / 4.567 ns
     - 1.391 / 1.544 / 1.642 ns
   * - bus (clk_bp)
     - 291
     - 4.527 / 4.610 / 4.619 ns
     - 1.662 / 1.701 / 1.705 ns

Core clock tree
^^^^^^^^^^^^^^^

*Insertion and skew.* Core_clk insertion is the propagated latency from the source port (``clk_e1`` in func_e1, ``clk_t1`` in func_t1) through the port buffer and the clock mux to each sink of the tree. The sinks are the register clock pins, the clock-gate clock pins and the SRAM clock pins; the registers behind a clock gate are sinks as well. The latency is taken on the sign-off extraction at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one timer session for each mode and corner, without the OCV derate, since the derate is a margin of the setup and hold checks and not a delay of the tree; the derated figure is reported beside it. Skew is the latest minus the earliest insertion over the sinks of one tree in one mode and corner. The specification's 3.8 ns and 0.6 ns hold at every corner and in both rate modes, and clk_bp's 3.0 ns and 0.5 ns are measured the same way from ``clk_bp``. The timing-side layout checks measure exactly this figure.

*Why the first tree missed.* In run ``fp9`` insertion was 6.07 ns at ss without derate (6.38 ns with it) and 2.15 ns at ff. About 1.4 ns passed before the tree's root (a port buffer, a latch clock gate, an inverter, a ``nand2_4`` and a ``mux2_8`` driving 0.16 pF), and the builder's tree below it took eleven buffer levels of 0.28 to 0.56 ns, several with a fan-out of one or two, to reach 18,360 sinks, because it balanced 1,298 clock gates against ungated registers by adding levels. Measured the way above, its skew is 1.48 ns at ss, since the gates' own clock pins arrive a whole level before their registers.

*Structure.* This section gives the star of releases 1.0 to 1.3; from release 1.4 the flow builds the trunk tree (Trunk tree, below), with the same mux and leaf level and a balance that also sets the top buffers' delay chains. The tree is planned from the sinks' places by a script of the layout flow and built by the flow, not by the tree builder, which builds only the clk_bp and scan_clk trees and the buffers at the clk_host, clk_bp and scan_clk ports. The clk_host tree below its test mux is planned the same way, because the builder does not balance gated branches when it is given a list of nets, and left the host's ungated port registers about 1 ns ahead of the mean at ss. For core_clk:

* the clock mux (Clock mux, in the host chapter), with its port inverters and synchronizers, beside the clock pins at the north end of the channel; both rate modes pass four stages to the mux output, which drives the mux's own ``buf_12`` (``u_root``), the tree's first buffer (before release 1.3 the flow put one ``clkbuf_16`` at each port and the mux output drove the fan-out buffers);
* up to 14 root buffers under each of five fan-out buffers beside the mux, one root buffer for each top buffer, each driving a single wire to it;
* two levels of ``clkbuf_16`` buffers, each over a group of the level below that is halved across its longer side until its estimated load is under 0.25 pF and it has at most 12 children, which gives about 70 top buffers;
* the leaf level: a buffer over at most 16 ungated registers and 0.08 pF, a clock gate (``sdlclkp_4``) placed among its registers and driving at most 16 of them and 0.022 pF (0.03 pF before release 1.3), with a copy of the gate for each further group of its registers, and a ``clkbuf_4`` beside each SRAM clock pin. A clock gate is thus itself a leaf driver, and gating adds no level;
* every buffer above the leaves is a ``clkbuf_16``, except the root buffers: each drives a single wire of 0.3 to 3.1 mm, and one with a short wire is made the weakest of ``clkbuf_2`` to ``clkbuf_16`` that, with its slew into the buffer below, reaches no later than the slowest root branch;
* the balance: each buffer of the level just above the leaves takes a chain of up to two delay cells at its input (``clkbuf_1``, ``clkbuf_2``, ``clkbuf_4`` and ``clkdlybuf4s15_1`` to ``clkdlybuf4s50_1``, 0.25 to 1 ns at ss) and a size (``clkbuf_16`` or ``clkbuf_8``). They are chosen so that every sink falls in a window of 0.55 ns below the latest sink at ss: a gate's clock pin no earlier than the window's start and its registers no later than its end, a leaf buffer's registers and an SRAM pin inside it. The choice is foretold from the slow corner's tables (the delay cells, the buffer on its load and the leaves on the buffer's output slew) and corrected by what was measured for the chain in place, and the latest sink is aimed at the earliest that the choices allow. The tree stage makes two rounds on placement parasitics. Routing moved the arrivals by up to 0.35 ns, so two rounds after detailed routing repeat the choice on the slow corner's wires extracted as the sign-off command extracts them, each routed incrementally. The layout tool's own extraction reads less coupling on the long clock nets, and a balance on it missed the limit by 0.1 ns on the sign-off extraction (run bal4). Weakening the early buffers of every level on estimates (runs ct4 and ct10) had not survived routing;
* in shift, scan_clk reaches the clk_host and clk_bp trees through their test muxes long before it reaches the core registers through the clock mux and the core tree, which made hold repair pad every path between the trees and every output in scan_shift; delay cells on scan_clk ahead of those two muxes bring their registers to within 0.15 ns of the core registers' mean arrival in shift. Functional timing does not pass them.

Clock wires stay on met3 and met4, like the other clock nets, and the nets of the root buffers and the two levels below them keep twice the minimum spacing.

*Budget at ss, without derate, from the port to a register pin.*

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - stage
     - cell
     - budget, ns
     - load
   * - port inverters
     - ``clkinv_4`` twice
     - 0.15
     - the source gate and the synchronizers' clock buffer
   * - source gate and combining gate
     - ``nand2_4`` twice
     - 0.30
     - one ``nand2_4`` and one ``clkbuf_16`` input each
   * - the mux's root buffer
     - ``buf_12``
     - 0.27
     - five fan-out buffers, under 0.05 pF
   * - fan-out buffer
     - ``clkbuf_16``
     - 0.35
     - up to 14 root buffers, under 0.15 pF
   * - root buffer and its wire to a top buffer
     - ``clkbuf_16``
     - 0.75
     - up to 0.75 pF
   * - top level
     - ``clkbuf_16``
     - 0.80
     - under 0.25 pF, with up to 0.85 ns of slew at its input
   * - level above the leaves
     - ``clkbuf_16``
     - 0.50
     - under 0.25 pF
   * - leaf buffer or clock gate
     - ``clkbuf_16``, ``sdlclkp_4``
     - 0.45
     - under 0.08 pF, under 0.022 pF
   * - total
     -
     - 3.60
     -

The budget leaves 0.2 ns of the 3.8 ns (0.3 ns before release 1.3, whose mux adds the root buffer to keep the combining gate's load equal to the source gate's). It is the path of the latest branch, which takes no delay cell. The skew of 0.6 ns has a floor in this structure: a clock gate's clock pin is a sink and its registers are sinks one gate delay later. ``sdlclkp_4`` takes 0.39 to 0.47 ns at ss for 0.01 to 0.03 pF on placement estimates, and up to 0.54 ns routed, so the registers behind the most loaded gates arrive within about 0.1 ns of the latest sink and can set the latest sink themselves. That set release 1.3's first attempts 0.06 ns over the 3.8 ns, which is why gates now drive at most 0.022 pF (the record of the clock mux).

Trunk tree
^^^^^^^^^^

Release 1.1's tree is a star: 69 root wires of 0.3 to 3.1 mm (119 mm in all, 21.4 pF on the sign-off extraction) run from the mux to top buffers spread over the core. The short ones are slowed by weaker root buffers, with up to 1.2 ns of slew, and 658 delay cells bring the rest into the window. The trunk tree (make's ``CORE_TREE=trunk``) spends its wire on one trunk and matched taps instead, so that the levels arrive together by construction and the balance corrects only a residue. It was built three times (the run record of the core clock tree). Release 1.2 keeps the star, because no attempt met the skew with the margin asked for, and the best one is not better than the star on the specification's figures. Release 1.4 takes the trunk tree (Outcome, below).

*Clock-path slew.* The trunk tree is planned for 0.5 ns at ss at every clock pin. The largest loads that the plan gives one driver are the trunk, 1,250 um of clock wire and the eight tap inverters at its end, and a tap wire with its top buffers, up to 0.33 pF on the sign-off extraction. A ``clkbuf_16``, the kit's largest clock buffer, gives 0.5 ns at ss into 0.325 pF, so both are driven by a ``clkinv_16``, which gives about 0.35 ns into 0.33 pF. Below the limit a stage's delay follows its input slew by about 0.4 ns per ns (``clkbuf_16`` at 0.1 pF, 0.33 ns at 0.1 ns and 0.50 ns at 0.5 ns), a scan flip-flop's clock-to-output by the same (0.67 to 0.84 ns), and a clock gate's by 0.35 ns per ns (``sdlclkp_4`` at 0.03 pF, 0.44 to 0.52 ns from 0.2 to 0.45 ns). The balance holds the outputs of the buffers above the leaves, which drive the clock gates, to 0.45 ns. Release 1.2's constraints keep 1.5 ns, because the star's root buffers reach 1.2 ns. From release 1.5 on, the constraints hold the clock paths of every clock to 0.5 ns in every mode.

*Structure.* The trunk, tap and top wires are routed on met3 and met4 at the minimum width with twice the minimum spacing, the rule of release 1.1's root wires. Twice the width (run ``tr1``) gave no lower resistance on the sign-off extraction.

* The mux stays beside the rate clock pins. An inverter pair beside it, an ``inv_16`` driving a ``clkinv_16``, drives the trunk down the channel, vertical first, towards the centre of the buffers above the leaves, about 1,545 um of wire. The levels below delay the rising edge more than the falling one, and a buffer there would add to it. The ``inv_16`` sees the mux's rising edge as a falling one and drives the ``clkinv_16`` with a slower rise than fall, so the pair delays the falling edge more and gives back most of what the levels below take from the high phase (the netlist checks, Duty cycle).
* The trunk is cut into segments of at most 1,250 um, each driven by one ``clkbuf_16``. The first tap point lies where the first segment ends, on the line towards the centre and about 300 um short of it, so the trunk is one stage.
* Eight tap buffers stand at the first tap point, each an inverter pair: a ``clkinv_4`` drives a ``clkinv_16`` beside it, which drives the tap wire. Of the pairs whose slew fits, this one moves the sinks' phases least against a ``clkbuf_16``: at ss it makes the high phase about 0.06 ns longer, where an ``inv_16`` in front would make it 0.16 ns longer. The buffers above the leaves are split into eight groups of equal count, and each tap buffer drives one wire to its group's tap point. A group's tap point is its centre moved along the line from the first tap point to the median length of the eight, but kept inside the group's outline, so the eight wires are 800 to 1,030 um. A tap buffer drives at most 0.32 pF, its wire and its top buffers' pins: a group over it is halved into two groups with a tap buffer each, so that a region whose top buffers are many does not slow its tap wire (at 74,494 synthesized cells one tap took 27 top buffers, 0.63 ns of slew at their inputs at ss, and the limit gives nine taps).
* At each group's tap point stand the group's top buffers (``clkbuf_16``), one for each eighth of the group, halved again until each drives at most 0.2 pF (72 in all).
* The buffers above the leaves (285) each drive up to 16 leaf drivers and 0.2 pF. The leaf level is release 1.1's, except that a clock gate (``sdlclkp_4``) drives at most 0.022 pF, so that its own delay stays near 0.45 ns.
* Trunk, tap and top buffers keep their size. Each is sized for its wire and never made weaker to balance.

*Balance.* The top buffers' wires reach groups between 200 and 1,100 um from their tap point, so their branches arrive up to 0.4 ns apart. One balance chooses, for each top buffer, a chain of up to two delay cells at its input, and for each buffer below it a size and up to two delay cells, so that every sink lies in the window of 0.55 ns below the latest, clock gates' pins included. A gate-driving buffer must land in a window of about 0.1 ns (0.55 ns less the gate's own delay), while a delay cell takes at least 0.2 ns at ss. The sizes therefore include ``buf_16`` and ``buf_12`` beside ``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_4``. The plain buffers with the largest difference of rise and fall delay (``buf_8`` and weaker) are left out. The choice counts the load that a new size or delay cell puts on the top buffer (1.2 ns per pF at ss), and takes the fewest delay cells that leave 0.03 ns in the window. The placement estimate of these rounds takes the clock layers at the 0.45 ohm and 0.18 fF per um that the routed tree nets had on the sign-off extraction, in place of the platform's 0.157 ohm.

*Budget at ss, without derate, from the port to a register pin behind a clock gate (Liberty tables of ss_100C_1v60, wires at 0.18 pF per mm).*

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 12 22

   * - stage
     - cell
     - delay, ns
     - slew out, ns
     - load
   * - port, port buffer and clock mux
     - ``clkbuf_16``, ``nand3_4`` twice
     - 0.61
     - 0.25
     - release 1.1's, measured
   * - trunk inverters and their wire
     - ``inv_16``, ``clkinv_16``
     - 0.52
     - 0.31
     - 1,250 um, eight tap buffers, 0.29 pF
   * - tap inverters and their wire
     - ``clkinv_4``, ``clkinv_16``
     - 0.59
     - 0.27
     - 880 um, nine top buffers, 0.22 pF
   * - top buffer and its wire
     - ``clkbuf_16``
     - 0.60
     - 0.32
     - 0.2 pF
   * - buffer above the leaves
     - ``clkbuf_16``
     - 0.58
     - 0.32
     - 0.2 pF
   * - clock gate, to the register
     - ``sdlclkp_4``
     - 0.46
     - 0.16
     - 0.022 pF
   * - total
     -
     - 3.36
     -
     -

The latest branch takes no delay cell. Its largest slew is 0.32 ns, at the top buffers' wires' ends. The trunk inverters' delay is that of the falling edge at the trunk, the later one (0.42 ns for the rising edge). The tree has five buffer levels below the mux, as release 1.1's, and about 1.25 mm of trunk, 7 mm of taps and 43 mm of top wires against release 1.1's 119 mm of root wires.

*Outcome.* The three attempts met insertion with room (3.445 to 3.718 ns at ss), and the third met the tree-pin slew (0.484 ns), the delay cells (94 against 658) and the clock power (40.5 mW against 49.4 mW). Skew at ss came out at 0.577 to 0.61 ns, with the window of about 0.1 ns for every gate-driving buffer as the limiting case, and routing moved the first routed figure by 0.14 to 0.2 ns from the placement's forecast. Release 1.1's tree stays, with 0.575 ns of skew and 3.655 ns of insertion at ss.

*Release 1.4.* Release 1.4 takes the trunk tree. Its pins stand where release 1.2 placed them (Floorplan), and with them the star's 70 root wires, which all run south from the mux through the cluster channel, no longer found met4 tracks there: the router ran two of them 0.3 to 0.45 mm down the channel on met2, whose resistance per um is several times that of the trunk rule on met3 and met4, and the latest sink came out at 3.86 ns at ss (the run record of the core clock tree, Fixed pins). The trunk tree puts one wire in the channel. With the third routed balance round of release 1.3 its skew at ss comes within the limit: the release layout has core_clk insertion 3.342 / 3.365 ns (func_e1 / func_t1) and skew 0.560 ns at ss, against the star's 3.626 / 3.652 ns and 0.532 ns in release 1.3, and it meets the aims that the attempts met: tree-pin slew 0.449 ns at ss, 74 delay cells and 40.8 mW of clock power (the release record of release 1.4). The skew leaves 0.04 ns of the 0.6 ns, less than the star did.

*Release 1.5.* The spare flip-flops hang on 71 leaf buffers of their own (Spare cells), and a last stage after the repair rounds (``flow/eco_skew.tcl``) measures the core tree on the sign-off extraction and gives the buffer above clock gates that lie more than 0.57 ns before the latest sink the size that brings them into that window, where the registers behind it stay ahead of the latest sink; a buffer with no such size stays if its gates lie within 0.59 ns. Delay cells at the gates' own pins were tried first and add 0.26 ns or more at ss, more than the registers behind them could take. In release 1.5's build the third routed balance round had left ten gate pins at 2.841 ns against a latest sink of 3.446 ns (skew 0.606 ns); the stage resized one buffer, and the release has core_clk insertion 3.459 / 3.486 ns and skew 0.589 ns at ss, with 93 delay cells. The routed balance rounds move the skew by 0.02 to 0.05 ns from one build to the next, so the stage is the one that holds the limit.

Spare cells
-----------

From release 1.5 on, the layout carries spare cells, so that a fault found after the base layers are fixed can be mended in metal (Metal-only changes, below). They stand in islands of 16 cells each (14 where an island holds no flip-flops), chosen from the design's own cell mix and from what a fix usually needs. In the placed netlist of release 1.4, AND-OR and OR-AND gates make 35% of the logic cells, flip-flops 25% (half of them with a reset), inverters 12%, NAND gates 9%, buffers 8%, NOR gates 5%, and XOR gates and muxes under 1%. A fix most often inverts or adds a term to a condition, adds a register or a comparison bit, or selects between two values.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - cell
     - per island
     - use
   * - ``inv_2``
     - 2
     - an inverted condition, or a buffer pair
   * - ``buf_2``
     - 2
     - a repeater on an ECO wire, or a changed fan-out
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - a term added to a condition; either one builds any function
   * - ``xor2_1``
     - 1
     - a compared or toggled bit
   * - ``mux2_2``
     - 1
     - a choice between two values
   * - ``a22o_2``
     - 1
     - an AND-OR, the design's most frequent cell (``a22o_1``, 6,127 in release 1.4's placed netlist)
   * - ``dfrtp_1``
     - 2
     - a register, with reset or, with ``RESET_B`` left tied high, without
   * - ``dlygate4sd3_1``
     - 1
     - the ECO's own hold repair, which a metal-only change cannot add
   * - ``diode_2``
     - 1
     - the ECO's own antenna repair
   * - ``conb_1``
     - 1
     - the island's tie cell: its low output holds every spare input, its high output the spare flip-flops' ``RESET_B``, and an ECO can take a constant from either

The gates are of size 2 where the kit has one, so that a spare drives an ECO wire of a few hundred um. An island covers 138.9 um2.

*Share and places.* The islands follow the logic's area. In release 1.4's placed netlist the standard cells other than taps cover 0.959 mm2, and islands that take 1% of that area number 69. They are placed by weighted k-means over the placed cells, the area of the receive loop, the transmit processor, the retransmission manager and the host link counted in full and the rest (the bus pipeline, the clock and reset unit) at half, and each island is moved to the nearest placed logic, so that none lands on a macro or a channel keep-out. Islands are then added at the farthest cell until every standard cell has an island within 250 um, Manhattan: a spare's input and output then each need at most about 250 um of met2 or met3, which a size-2 cell drives in a few tenths of a nanosecond at ss. That adds 32 islands, 101 in all. Most of the added islands stand among port buffers at the die's edges or among the SRAM drivers in the top channel, far from any register, so an island whose eight nearest flip-flops lie more than 150 um away on average carries no spare flip-flops: a register is rarely needed there, and a clock would have to come from far away. That leaves 30 islands without flip-flops, and 1,556 spare cells of 12,526 um2 in all, 1.31% of the logic's area. With the 71 leaf buffers of the spare flip-flops (below) they cover 12,881 um2, 0.19% of the core, so that release 1.5's utilization is 46.01% with them and 45.82% without (the project's utilization check; release 1.4 had 45.76%). The table of islands (``flow/spares.tsv``), with each island's place, clock and cells, is written by ``scripts/spare_cells.py`` from release 1.4's placed DEF, and the flow's spare stage places it after global placement and scan stitching. Detailed placement then legalizes the islands with the design's cells.

.. figure:: images/spare_cells.svg

   The spare-cell islands of release 1.5 (run ``main``), drawn by ``make flow-spare-picture`` from the routed DEF: islands with flip-flops in red, those without in blue, each with the circle that lies within 250 um of it, over the density of the logic.

*Clock and scan.* A spare flip-flop whose clock pin is tied is an unclocked register to the timer, which every stage of the flow and the sign-off command refuse, and a metal-only change that later connected it would add a load to one leaf net of a tree whose skew left 0.04 ns of 0.6 ns at ss in release 1.4. The spare flip-flops are therefore clocked from the start. Each island's pair joins the clock of most of the 32 flip-flops nearest to it (69 islands on core_clk and 2 on clk_host). The planned trees are built without them. Each island's pair then takes a ``clkbuf_2`` of its own beside it as its leaf buffer, fed from the tree net of the nearest leaf buffer or clock gate copy, so that its clock comes over a short wire and the balance rounds measure the pair with every other sink. Its arrival lies between that of the clock gates' pins and that of the registers behind them. Two other ways were tried first. Taken into the plan as sinks, the spare flip-flops changed its clusters (612 leaf buffers for 550, 337 buffers above the leaves for 274), and after the first routed balance round the latest sink came out at 3.655 ns at ss and the skew at 0.649 ns, against release 1.4's 3.314 ns and 0.575 ns at the same point (run ``sp1``). Joined to the nearest leaf buffer's own net, some hung up to 957 um from it, since most registers sit behind clock gates and the plain leaf buffers are few (run ``sp2``). Their ``D`` is tied low and their ``RESET_B`` high. They are plain ``dfrtp_1`` and are added after the chains are stitched, so they sit on no scan chain: the scan stage swaps every flip-flop of the netlist into a scan cell and the floorplan check fails a scan cell on no chain, and a chain through unused cells would change the chains' equal lengths. A register that an ECO takes from a spare is therefore not scanned, and the ECO lists it. The spare flip-flops carry no dont_touch, because the tree builder stops on a dont_touch flip-flop. The other spare cells and the tie nets are dont_touch, so that no repair sizes or removes them.

*No spare clock gate.* A metal-only clock gate would stand between a leaf buffer and registers that the tree balanced without it, and ``sdlclkp_4`` takes 0.39 to 0.47 ns at ss (Core clock tree), against 0.04 ns of skew to spare in release 1.4 and 0.011 ns in release 1.5. No spare clock gate is placed; a fix that needs one is laid out in a new base.

*Metal-only changes.* A metal-only change keeps every cell and its place, the power grid, the pins and the outline, and may alter mcon, met1 to met4 and the vias between them (via, via2, via3), the layers of the signal routing, with mcon because a new connection to a cell's pin lands on li1 through it. li1 and everything below it (diffusion, poly, implants, the contacts to li1) belong to the cells, and so to the base. The power grid's met5 straps and their via4 are left as well: the block's supply pins are on met5, and no signal uses them.

.. include:: plan_rx.rst

.. include:: plan_tx.rst

.. include:: plan_host.rst

.. include:: protocol_models.rst
