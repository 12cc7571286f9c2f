Host link, clocks and resets
----------------------------

The host link (``host_link``) joins the two AXI4-Stream ports at ``clk_host`` to the core at ``core_clk``. Each direction passes through an asynchronous FIFO of ``HOST_FIFO_DEPTH`` entries. Host-in packets are read by a parser in ``core_clk``, which forwards transmit units to the retransmission manager and turns configuration packets and commands into pipeline operations. Host-out words from R6, the event table and the configuration responses are merged ahead of the host-out FIFO, which never overflows because every word is counted against a reservation or a free entry before it is written. Clocks and resets come from ``clk_rst``, and the backplane bus passes through ``bp_pipe``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - module
     - clock
     - contents
   * - ``host_link``
     - both
     - FIFOs, host-in port with packet tracking, host-out register, liveness and flush synchronizers
   * - ``host_parser``
     - core_clk
     - header decode, unit forwarding, packet checks, response reservation
   * - ``host_config``
     - core_clk
     - pipeline operations and answers, channel enable table, ``TICK_DIVIDER``, ``TIMEOUT``
   * - ``host_merge``
     - core_clk
     - host-out write port, reservation accounting, ``hout_credit``, table of units cut by a flush
   * - ``host_events``
     - core_clk
     - pending event table and its round-robin scan
   * - ``async_fifo``
     - both
     - entries behind clock gates, Gray pointers, two-stage pointer synchronizers
   * - ``clk_rst``
     - all
     - core clock mux and its select synchronizers, test clock muxes, reset synchronizers
   * - ``bp_pipe``
     - clk_bp
     - two 72-bit buses, two register stages each

Asynchronous FIFO
^^^^^^^^^^^^^^^^^

Each entry is a register row behind its own clock gate (``clock_gate``, test enable on ``scan_en``), written at the write pointer. Host-in entries hold 37 bits (``tlast``, ``tkeep``, ``tdata``), host-out entries 47 (``tuser``, ``tid``, ``tlast``, ``tkeep``, ``tdata``). Read data is a multiplexer on the read index, so the reader sees the oldest word without a read cycle.

Both pointers count from 0 to 2 x ``HOST_FIFO_DEPTH`` - 1 and cross as Gray codes through two-stage synchronizers. A pointer is sent as the reflected Gray code of its count plus an offset of 2\ :sup:`n-1` - ``HOST_FIFO_DEPTH``, where n is the pointer width. The codes used then lie symmetric about the middle of the code space, where the first and last differ in the top bit only, so the pointer changes one bit per step at the wrap for any depth. An entry is written on the same edge that advances the write pointer, and the reader sees the pointer two of its own edges later at the earliest, so the entry is stable when read.

The write side keeps a registered level, computed from its own count and the synchronized read pointer. It lags the reader by up to three cycles, which only delays the reuse of freed entries. ``HOST_FIFO_DEPTH`` can be any integer from 3 upwards. The code window was checked for every depth from 2 to 64, and the link was simulated at 16, 17, 32, 33 and 48. A depth that is not a power of two adds a compare on each count's wrap.

Packet parser
^^^^^^^^^^^^^

The parser takes one word a cycle from the host-in FIFO. A header selects one of four states: header, configuration write data, unit payload and discard. Packet checks follow the interface document, Host-in port.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - packet
     - handling
   * - transmit unit, length 3 to 277
     - payload words go to ``unit_*``, ``unit_first`` and ``unit_length`` on the first, ``unit_last`` on word ceil(length / 4), which must carry ``tlast``
   * - transmit unit, malformed
     - ``EVENT_UNIT_DISCARDED`` for the channel; if a word was already forwarded, one ``unit_abort`` cycle once that word is taken; the rest is discarded through ``tlast``
   * - configuration write, read, command
     - a host-out entry is reserved before the header is taken; the request goes to ``host_config``
   * - unknown kind or wrong word count
     - error response, discarded through ``tlast``

The parser starts a configuration packet only when ``host_config`` is idle and the last unit word has been taken, so configuration operations stay in packet order with the units around them. A configuration packet therefore holds back the packets behind it until both pipelines have answered, which is at most one frame.

``host_config`` issues the operations of the plan, Configuration operations. ``rx_op_*`` and ``tx_op_*`` are raised together and dropped separately as each is accepted, except that ``rx_op_valid`` is held at 0 while the transmit operation waits. The receive operation is therefore accepted in the same cycle as the transmit one or later, which lets both halves of ``OP_INIT`` take effect for the transmitter between the same two requests of the channel (Transmit pipeline and retransmission store, Context). For ``OP_INIT`` the operation data carries the channel's enable bit in bit 2, which tells the receive pipeline whether it may read the channel's context. The answers are ORed into the response, which for a ``CHANNEL_MODE`` read also carries the enable bit. A ``CHANNEL_MODE`` write sets or clears the channel's enable bit only after both pipelines have answered ``OP_INIT``. The response word is then offered to the merge.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - register
     - reset
     - storage
   * - ``CHANNEL_MODE``, ``LINK_CONTROL``, ``RX_STATUS``, ``TX_STATUS``
     -
     - in the pipelines, through ``OP_INIT``, ``OP_UPDATE`` and ``OP_READ``
   * - channel enable
     - 0
     - 256 flops in ``host_config``, cleared by a core reset
   * - ``TICK_DIVIDER``
     - 0xFFFF
     - 16 flops behind a clock gate
   * - ``TIMEOUT``
     - 0
     - 4 flops behind a clock gate

A write to ``RX_STATUS`` or ``TX_STATUS``, which are read only, gets the error response and changes nothing.

The gates of ``TICK_DIVIDER`` and ``TIMEOUT`` are also enabled while the core reset is asserted. The asynchronous clear then acts at the first ``core_clk`` edges after the mux restarts as well, which a simulator needs when the reset is held from time 0 and so never changes.

Merge and reservation accounting
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The host-out FIFO has one write port. An R6 word takes it first, then an event word, then a response. Entries are accounted in ``core_clk`` as the FIFO level plus the count of reservations not yet written, where a reservation is made by R4 (``rx_reserve``) or by the parser for a response, and ends with the R6 word, ``rx_unreserve`` or the response word. Event words take a free entry without a reservation.

Every cycle the merge registers three flags from that count less the entries taken in the same cycle (R4's reservation, the parser's reservation and an event word):

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - flag
     - free entries needed
     - use
   * - ``hout_credit``
     - 1
     - R4 may reserve in the next cycle
   * - event room
     - 2
     - an event word may be written, leaving one entry for R4
   * - response room
     - 3
     - the parser may reserve for a response, leaving one for R4 and one for an event

Reads of the host side can only add free entries, so each flag stays true through the cycle in which it is used. ``hout_credit`` is therefore computed from registers alone and counts every reservation up to the previous edge, as the plan requires.

Events
^^^^^^

``host_events`` registers ``rx_event_*``, ``retx_event_*`` and the parser's discard events, and ORs them into a table of 256 rows. The receive pipeline raises only ``EVENT_SUERM``, ``EVENT_AERM``, ``EVENT_OCTET_COUNTING`` and ``EVENT_ACK_ERROR``, and the retransmission manager only ``EVENT_UNIT_DISCARDED`` and ``EVENT_TIMEOUT``, so other flags on those inputs are ignored. A row holds those six flags, and ``EVENT_FLUSH`` has one flop of its own for channel 0.

A scan reads one row a cycle into a holding register. A row with flags waits there until the merge writes it as an event word, and only the flags it carried are cleared from the table, so a flag raised meanwhile stays pending. A flag is therefore sent at the latest one full scan (256 cycles) after it is raised, plus any wait for room.

Clock mux
^^^^^^^^^

``core_clk`` is the OR of two gated clocks and, in test mode, ``scan_clk``, built of ``nand2_4`` gates. The specification bounds ``core_clk`` at the mux output (``u_combine/Y``) to 6.1 ns high and low, and E1's half period is 6.1035 ns, so the path from the ``clk_e1`` port to that pin may make its rising and falling edges differ by 3.5 ps at most. The E1 path is therefore built of two pairs of equal stages. Each edge of ``clk_e1`` passes two ``clkinv_4`` and then two ``nand2_4``, and in each pair it passes one cell rising and the other falling, at the same input pin and about the same load. The pair's rise and fall delays then add up to the same sum for both edges, at every corner, since whatever a corner does to the cell's rise and fall it does to both cells of a pair alike.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - instance in ``u_clk_rst.u_core_clock_mux``
     - cell
     - function
   * - ``u_port_e1``, ``u_source_e1``
     - ``clkinv_4``
     - the ``clk_e1`` port's buffer, a pair of inverters; the second drives the source gate and ``u_branch_e1``
   * - ``u_gate_e1``
     - ``nand2_4``
     - E1 source gate, clock at pin B, enable at pin A; drives ``u_combine`` and ``u_load_gate``
   * - ``u_combine``
     - ``nand2_4``
     - mux output, clock at pin B; drives ``u_root`` and ``u_load_mux``
   * - ``u_load_gate``, ``u_load_mux``
     - ``clkbuf_16``, ``nand2_4``
     - loads without outputs, so that each ``nand2_4`` of the pair drives one ``nand2_4`` pin B and one ``clkbuf_16`` pin A
   * - ``u_root``
     - ``clkbuf_16``
     - first buffer of the core_clk tree
   * - ``u_port_t1``, ``u_source_t1``
     - ``clkinv_4``
     - the ``clk_t1`` port's buffer, as E1's
   * - ``u_gate_t1``
     - ``a22oi_4``
     - T1 source gate (A1 the clock, A2 its enable) and, in test mode, the ``scan_clk`` gate (B1 ``scan_clk``, B2 ``test_mode``); drives ``u_combine`` pin A, so that T1 passes as many stages as E1
   * - ``u_hold_e1``, ``u_hold_t1``
     - ``dlxbn_1``
     - enable latches, open while their source clock is low
   * - ``u_open_e1``, ``u_enable_e1``
     - ``nor2_1``, ``buf_8``
     - E1 gate enable, the latch's output and ``!test_mode``
   * - ``u_open_t1``
     - ``nor2_1``
     - T1 gate enable, the latch's output and ``!test_mode``
   * - ``u_branch_e1``, ``u_branch_t1``
     - ``clkbuf_2``
     - clocks of the enable latches and the select synchronizers, from each source
   * - ``e1_stage1_noscan``, ``e1_stage2_noscan``, ``t1_stage1_noscan``, ``t1_stage2_noscan``
     - flops
     - select synchronizers, the only flops left out of scan

The enable of each source is the second stage of a synchronizer of ``rate_sel`` in that source's clock, held by a latch that is open while its clock is low. The first stage of each synchronizer is held at 0 while either stage of the other synchronizer is 1. In test mode both source enables are 0 and the T1 gate passes ``scan_clk`` on its second AND term. The constant ``test_mode`` holds the E1 gate's output at 1 in test mode, so the timer cuts it by case analysis. The timer does not cut an AND term's input by the other input's constant, so the constraints disable the T1 gate's ``scan_clk`` input in the functional modes and its ``clk_t1`` input in the scan modes, and they stop the idle source in a rate mode at its gate (``set_disable_timing``), because a constant does not pass the enable latch. Sign-off times the gating setup and hold of both source gates. The layout keeps the cells at these sizes and places them, with the select synchronizers, beside the clock pins at the north end of the channel, the E1 cells side by side in path order so that the paired cells drive wires of about the same length.

*Derivation from the kit's tables.* ``scripts/clock_mux_trial.py`` builds each candidate as a small netlist with its loads and the wires of a placed cluster (1.3 fF at the inverters, 2 fF at the NAND gates) and times it on the kit's Liberty at each corner, with the port as an ideal edge (as the timed netlist simulation drives it) and with the constraints' ``clkbuf_8`` driver. Differences in ps, output from the falling edge minus output from the rising edge:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - structure
     - ss
     - tt
     - ff
   * - release 1.2: ``clkbuf_16``, ``nand3_4`` and ``nand3_4`` at pin A, ideal port
     - +61.8
     - +17.5
     - +3.6
   * - two ``nand2_4`` at pin A, no port cell, ideal port
     - +1.6
     - +4.0
     - +1.3
   * - two ``clkinv_4``, two ``nand2_4`` at pin A, ideal port
     - +4.0
     - +4.8
     - +1.9
   * - two ``clkinv_4``, two ``nand2_4`` at pin B, ideal port (built)
     - +1.8
     - +2.5
     - -0.4
   * - the same, ``clkbuf_8`` driver, from the first pin
     - +0.5
     - +3.0
     - +1.6
   * - the same, ``clkbuf_8`` driver, from the port
     - -8.0
     - -1.7
     - -1.4
   * - ``clkbuf_4``, two ``nand2_4`` at pin B, ideal port
     - +4.5
     - +6.3
     - +3.8

A pair cancels its own rise and fall exactly only where both cells see the same input slew for the same output edge. The first cell of each pair sees the slew of the stage before it, so a residue of a few picoseconds remains, and it follows the slews of the two pairs at each corner rather than one cell's tuning. Three choices keep it small. The clock enters each NAND at pin B, because an edge at pin A (the enable, driven by ``buf_8``) gives a slower output slew than one at pin B, and the timer carries the worst slew at a pin into the next gate's delay: with the clock at pin A the difference was 4 to 5 ps at tt. Each NAND drives one ``nand2_4`` pin B and one ``clkbuf_16`` pin A, since the tree's root alone would load the combining gate 1.3 fF less than the source gate. The inverter pair, rather than a buffer, takes the port: a ``clkbuf_4`` is one unpaired cell whose rise and fall differ by 4 to 6 ps at tt and ff.

The constraints' ``clkbuf_8`` driver brings a difference of its own. Its rising edge into the port's 12 fF is 9 ps later than its falling edge at ss (5 ps at tt, 3 ps at ff), and the timer counts that delay between the port and the first pin. This belongs to the driver of the clock, not to the path from the port, so the bound is judged on the ideal edge and from the first pin, and the driven figure is reported beside them (the integration notes give it to the chip team). The same holds for any driver whose rise and fall differ.

Why no phase is shorter than the E1 half period, with zero cell delays:

1. A latch gate passes a change of its enable only while its clock is low, so each gated clock is made of whole high phases of its source, separated by whole low phases or longer gaps.
2. A side's gate can open only after its first stage was set at an edge where both stages of the other side were 0. From then until its second stage falls, that first or second stage is 1, so the other side's first stage stays at 0 and the other gate stays closed.
3. When the other side's second stage fell at its edge k, its gate still passed the high phase that began at k, which ends by k + T_other / 2. This side sets its first stage at an edge s after k, its second stage one period later, and its gate passes the edge at s + 2 T_this at the earliest. The low gap at the mux output is at least 2 T_this - T_other / 2, which is 17.9 ns in the shorter case (E1 after T1).
4. Every high phase at the output is therefore a whole source high phase, and every low phase is a whole source low phase or a switch gap, so none is shorter than 6.1035 ns.

Rule 1 needs the latch to change its output only while the gate's clock pin is low. Each latch and its synchronizers are clocked by a ``clkbuf_2`` (``u_branch_e1``, ``u_branch_t1``) from the gate's own clock net, so the latch opens after the gate's clock pin falls and its data, from the second synchronizer stage, changes only after the branch's rising edge, when the latch has closed. Sign-off's clock gating hold check at both source gates holds exactly this ordering at every corner.

Rule 2 is what covers a ``rate_sel`` that changes back within one cycle. With a hold-off from the other side's second stage alone, the first stage of the side being left can set again while the other side's first stage is already set, and both gates open (the design review, DR-5). The remaining case is two first stages that sample each other within their metastability windows at the moment ``rate_sel`` changes, which is a synchronizer failure and has a synchronizer's failure rate.

With cell delays, the tree below the mux output shortens one phase of a steady clock, because no tree of the kit's buffers holds rise and fall within 3.5 ps at every sink and corner. Release 1.2's tree made the rising edge 0.14 ns slower than the falling one to the sinks, mostly in its weakened root buffers, and a sink's high phase was 5.97 ns at ss, 6.03 ns at tt and 6.06 ns at ff. The registers are timed by their own minimum pulse widths (0.54 ns), which the sign-off command checks, and the timed netlist simulation holds each switch at the earliest and latest sink to that sink's steady phases (Netlist checks, Ten rate switches with sign-off delays).

A switch stops ``core_clk`` for at most three periods of the old source and four of the new one (about 90 ns). A core reset clears all four stages at once. Both gates then close at the end of the current high phase, and the selected side opens its gate again on its own clock after the reset. The asynchronous clear can meet a latch at its closing edge and leave a short pulse, but only while every register on ``core_clk`` is held in reset.

Resets
^^^^^^

Each reset pin clears the registers of its own domain asynchronously and is released through a two-stage synchronizer (``reset_sync``) in their clock. The core and host resets also reach the other half of the host link, and there they are sampled like data by a two-stage synchronizer in that half's clock (``foreign_reset_sync``). Such a reset asserts as well as releases on an edge of the half's own clock, so its clears are recovery and removal paths of that clock, and no register is cleared between two of its edges by the other domain. The flops of ``foreign_reset_sync`` are cleared by their own domain's pin. In ``test_mode`` every synchronized reset follows its pin, so scan controls it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 24 36

   * - output of ``clk_rst``
     - pin
     - asserted, released in
     - clears
   * - ``core_rst_sync_n``
     - ``rst_core_n``
     - at once, core_clk
     - core logic, core halves of both FIFOs
   * - ``host_rst_sync_n``
     - ``rst_host_n``
     - at once, clk_host
     - host halves of both FIFOs, host-out register, packet tracking
   * - ``bp_rst_sync_n``
     - ``rst_bp_n``
     - at once, clk_bp
     - ``bp_pipe``
   * - ``host_side_core_rst_n``
     - ``rst_core_n``
     - clk_host, clk_host
     - host halves of both FIFOs
   * - ``core_side_host_rst_n``
     - ``rst_host_n``
     - core_clk, core_clk
     - core halves of both FIFOs and the parser

The other side sees a reset at the second edge of its own clock that samples the pin low. The edge before it may meet the falling pin inside its setup window, so the delay from the pin is one to two periods of that clock, with the clock-to-output delay of the second stage added.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pin falls, seen by
     - E1
     - T1
     - clk_host
   * - ``rst_core_n``, host halves (``host_side_core_rst_n``)
     -
     -
     - 16 to 32 ns
   * - ``rst_host_n``, core halves and parser (``core_side_host_rst_n``)
     - 12.2 to 24.4 ns
     - 13.0 to 25.9 ns
     -

Until then the other half runs on, so the host-in port can accept a word or two after ``rst_core_n`` falls, and those words are flushed with the FIFO. The release through these synchronizers takes the same two edges as through ``reset_sync``. A rate switch in progress adds its stop of about 90 ns to the core_clk figures.

The clock mux synchronizers are cleared by ``rst_core_n`` directly. The core reset synchronizer cannot release before ``core_clk`` runs again, so the mux always restarts first.

A FIFO half is reset by its own domain's reset and by the other domain's reset as its own clock samples it, so a reset of either side clears both halves, the other half one to two of its cycles later. Each half keeps a flop that is 1 out of reset, and the other half synchronizes it. ``s_axis_tready`` is 0 until the host half sees the core half live, and ``hout_credit`` is 0 until the core half sees the host half live and four more cycles have passed. R6 words and returns seen in those four cycles belong to reservations made before the flush and are not counted, which holds while R4 to R6 is at most three cycles.

After a flush of the core side alone, the host side drops the rest of a packet that was open, that is, one whose last accepted word had no ``tlast``. The host-out register is cleared only by a host reset, so a word already presented stays until taken.

After a host reset alone, ``host_link`` sees the reset two ``core_clk`` cycles after the core FIFO half (``u_host_reset_sync``) and then does the following in one cycle: it raises ``unit_abort`` (also when no unit is open, so the manager must ignore an abort without an open unit), marks ``EVENT_FLUSH`` pending, cancels the response of a configuration in progress, and marks every receive unit that had a word written as cut. A configuration in progress still completes in the pipelines. A cut unit's later words are dropped through its status word, which is dropped too, so no unit reaches the host without its start. A status word with ``STATUS_DROPPED`` is the only record of the units dropped behind it, so ``host_merge`` writes it with ``STATUS_LOST`` added instead. A word that R6 offers while the host-out half cannot take it also cuts its unit. This table of units cut by a flush has two bits a channel. The ``OP_INIT`` of an enabled channel closes the unit in progress with a status word, at once or behind a held word, and that status word releases a cut unit as any other does. The ``OP_INIT`` of a disabled channel discards its receive state without a word, so a cut unit of a disabled channel is released when the receive answer to that ``OP_INIT`` leaves R6. The channel's first unit after the ``CHANNEL_MODE`` write is delivered in both cases.

Registers of ``host_parser`` that a host reset clears are valid flags only, and the fields behind them have no reset. The clear starts at a ``core_clk`` edge from ``core_side_host_rst_n`` and is timed to the next edge as a recovery and removal path. ``host_config``, ``retx_mgr`` and ``host_events`` therefore take a configuration request, a unit word or an event that is valid at that edge whole, in every receiving flop, and see none after it. On the host side, the host-out register and ``s_axis_tready`` change only at ``clk_host`` edges during a core reset, so a word presented on the host-out port stays whole and the host and ``packet_open`` agree on every word taken.

Reset lengths
^^^^^^^^^^^^^

The registers of a reset's own domain are cleared asynchronously, and every synchronized reset stays asserted until two edges of its clock after the pin is released, so in its own domain a reset takes full effect for any pulse that reaches all of its registers. The flops' minimum reset pulse width is 0.47 ns at ss, and the reset network is not built yet. The other half of the host link sees the reset only if one edge of its clock samples the pin low outside the setup and hold window, and a pulse of two periods always holds such an edge. The minimum length is therefore set at two periods of the slowest clock that the reset reaches while it is held, which also covers the reset network and a synchronizer's two stages with a wide margin. ``core_clk`` is not counted for ``rst_core_n``, because the reset stops it. For ``rst_host_n``, 32 ns spans two ``core_clk`` periods at T1 (25.9 ns). A rate switch stops ``core_clk`` for up to about 90 ns, so a host reset that can meet a switch must be held for 122 ns, or the core side can miss it.

Times after release count the worst case, in which the pin rises just inside an edge's recovery window and costs one more edge. T is the ``core_clk`` source period, 12.207 ns (E1) or 12.953 ns (T1).

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - pin
     - minimum length
     - E1
     - T1
     - chain
   * - ``rst_core_n``
     - 2 x 16.0 ns
     - 32 ns
     - 32 ns
     - clk_e1 or clk_t1 (mux synchronizers), clk_host (sampled by ``u_host_side_core_reset``)
   * - ``rst_host_n``
     - 2 x 16.0 ns
     - 32 ns
     - 32 ns
     - clk_host, core_clk (sampled by ``u_core_side_host_reset``)
   * - ``rst_bp_n``
     - 2 x 12.86 ns
     - 26 ns
     - 26 ns
     - clk_bp

.. list-table::
   :header-rows: 1
   :widths: 36 30 17 17

   * - after release of
     - chain
     - E1
     - T1
   * - ``rst_core_n``: first core edge out of reset
     - mux restart 4 T, core synchronizer 2 T
     - 73 ns
     - 78 ns
   * - ``rst_core_n``: ``s_axis_tready``
     - 6 T, then 3 clk_host periods
     - 121 ns
     - 126 ns
   * - ``rst_host_n``: ``s_axis_tready``
     - 4 T, then 3 clk_host periods
     - 97 ns
     - 100 ns
   * - ``rst_host_n``: ``hout_credit``
     - 4 clk_host periods, then 3 T and 5 T
     - 162 ns
     - 168 ns
   * - ``rst_bp_n``: bus outputs follow inputs
     - 3 clk_bp periods, then the two stages
     - 64 ns
     - 64 ns

A rate switch in progress adds its stop of about 90 ns to every ``core_clk`` figure.

Host-out burst
^^^^^^^^^^^^^^

The host drains one word per ``clk_host`` cycle, 0.763 words a ``core_clk`` cycle at E1 and 0.810 at T1. When N channels finish a word in N consecutive slots, the FIFO is short of N (1 - r) entries at the end of the burst, for a drain rate r. For N = 256 that is 61 words at E1 and 49 at T1, more than the planned 16 to 48 entries hold. R4 then finds no credit and the word stays in the channel's context. The channel's next byte in that rotation comes N slots later, and by then the host has drained r N words (195 at E1), more than the words deferred, so each deferred word finds credit at its retry. A channel produces at most one word for every four of its bytes, so a later rotation adds at most N / 4 words. No word is lost with ``m_axis_tready`` held at 1, whatever the depth.

Decisions
^^^^^^^^^

- The keep of a unit's last payload word is passed to the manager as received. The header's length is what counts.
- Header bits 15:8 are not checked.
- Event words already in the host-out FIFO are lost with it at a flush. ``EVENT_FLUSH`` tells the host that this can have happened.
