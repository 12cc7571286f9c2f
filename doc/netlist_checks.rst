Tulcan-SLC netlist simulations
==============================

Three self-checking simulations run on the scan-inserted netlist of the layout: a shift through every scan chain, a four-state run in which no control output may stay unknown after reset, and ten rate switches each way with traffic running. ``make signoff`` runs them. Each prints one result line with its figures and exits non-zero on a miss, on a missing input and on a run that ends without its result line. A fourth target runs the ten rate switches on the routed netlist with the sign-off delays of one corner (Ten rate switches with sign-off delays), and ``make signoff`` runs it at ss, tt and ff. A static check of the netlist (Reset domains) confirms that no register is cleared from another clock's domain.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - target
     - figure
     - limit
   * - ``check-scan-shift``
     - length of each chain and the bits that leave it
     - exactly the chain's flops, every bit in order
   * - ``check-four-state``
     - control output bits unknown after reset
     - 0
   * - ``check-ten-switch``
     - shortest high and low phase of core_clk at the clock mux output
     - 6.1 ns
   * - ``check-ten-switch``
     - completed switches each way, and traffic after every switch
     - 10, scoreboard without errors
   * - ``check-ten-switch-timed``
     - shortest high and low phase of core_clk at the mux output, with sign-off delays
     - 6.1 ns
   * - ``check-ten-switch-timed``
     - shortest high and low phase in switches at the earliest and latest sink
     - the sink's shortest steady phase of the same level, less 1 ps
   * - ``check-ten-switch-timed``
     - timing-check violations, completed switches, scoreboard
     - 0 outside the synchronizers' first stages, 10 each way, no errors

``check-netlist`` runs the first three and fails if any of them fails.

Simulation set-up
-----------------

The netlist is simulated with the cell models of the PDK (``FUNCTIONAL``) and the SRAM models of the testbench, in four states, with specify blocks off. Flip-flops and latches get a unit delay of 1 ns and gates get none. A zero-delay run of the placed netlist in Verilator measured chains up to 136 flops short, which is the usual race of a clock that reaches one flip-flop through more gates than its neighbour. Because gates have no delay, a phase at the clock mux output is exactly a phase of a source clock or a gap between two of them, which is how the specification judges the 6.1 ns limit.

Each check runs on its own copy of the netlist. Where a netlist gives a lock-up latch and its output net the same name, which Verilog does not allow, the copy adds ``_q`` to the net's name.

Scan shift
----------

``test_mode`` and ``scan_en`` are held at 1 and the resets are released. ``scan_in`` changes and ``scan_out`` is sampled in the low phase of ``scan_clk``, where the lock-up latches are open and no edge is near. Every chain is first filled with zeros for 4,096 cycles. Each chain is then given its own sequence of 4,608 bits, a leading 1 followed by a 16-bit LFSR seeded with the chain number. The cycle at which the leading 1 reaches ``scan_out`` is the chain's length, and every later bit must match the sequence. A chain that is broken, too long, or stitched to another chain's port fails.

The measured lengths must equal those of the layout's scan report, their sum must equal the number of scan flip-flops in the netlist, and no two chains may differ by more than one flop. Finally the chains are filled with ones and ``scan_out`` must read all ones. After ``test_mode`` falls it must read 0 for 200 cycles.

Four-state
----------

The netlist starts unknown with every input known and every reset released, and all five clocks run from time 0 with different phases. After 200 ns the check confirms that some control outputs are unknown, so that a run which is known from the start cannot pass. Then ``rst_core_n`` and ``rst_host_n`` are asserted for 32 ns and ``rst_bp_n`` for 26 ns, the minimum lengths of the plan (Reset lengths). For 2,000 ns from the last release the outputs below are sampled at every clock edge and at every change. ``m_axis_tready`` is 0 for the first half, so that the flush event word is held, and 1 for the second.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - counted because
   * - ``hwy_tx_valid``, ``s_axis_tready``, ``m_axis_tvalid``
     - they start or accept a transfer
   * - ``m_axis_tlast``, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tid``
     - they frame a host word, mark its octets, give its kind and route it to a channel
   * - ``bp_e_out``, ``bp_w_out``
     - the specification sets them to 0 in reset, and the inputs are held known
   * - ``scan_out``
     - the specification holds it at 0 outside test mode

``hwy_tx_chan``, ``hwy_tx_data`` and ``m_axis_tdata`` are data, defined only while their valid is 1, and are printed but not counted.

Ten rate switches
-----------------

This check runs the testbench's ``rate_switch`` test on the netlist, with the test's sequence replaced by the one in ``checks/netlist/ten_switch_sequence.svh``. The make target copies the testbench into the build folder and puts an include of that file in place of the body of ``test_rate_switch``, so the check uses the testbench's reset, traffic, switch task and scoreboard as they are. Six channels carry traffic in both directions at 90% load. Each of ten rounds has four switches, each followed by 80 cycles of traffic:

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - step
     - from, to
     - ``rate_sel``
   * - 1
     - E1, T1
     - set, at an offset of round / 10 of an E1 period after an E1 edge
   * - 2
     - T1, T1
     - cleared and set again
   * - 3
     - T1, E1
     - cleared
   * - 4
     - E1, E1
     - set and cleared again

As in the testbench's own test, the receive highway is quiet from ten cycles before each switch until the clock has settled, while disabled channels are requested in every cycle. In even rounds the change-back follows after 0.3 ns to 9.9 ns, within one source period. In odd rounds it follows after 14.5 ns to 30.5 ns, after the synchronizers have started the switch and before the new gate can open.

A monitor in the top module watches the output of the clock mux's NAND gate (``u_clk_rst.u_core_clock_mux.u_combine``), ahead of the test mux and the clock tree. From the release of the power-up reset on, it measures every high and low phase, counts a switch whenever three successive periods show the other source, and counts the highway bytes and host words between each switch and the next. The check passes when no phase is under 6.1 ns, no level is unknown, at least 10 switches were completed each way, a change-back was made from each side, traffic was seen after every switch, and the scoreboard has no errors.

Ten rate switches with sign-off delays
--------------------------------------

``check-ten-switch-timed`` runs the same ten rounds on the routed netlist (``final.v``) with the delays and timing checks of one sign-off corner. ``TIMED_CORNER`` chooses ``ss`` (ss_100C_1v60), ``tt`` (tt_025C_1v80) or ``ff`` (ff_n40C_1v95).

Delays
~~~~~~

The layout tool reads the layout's DEF, the technology and cell LEFs, the SRAM views of the run, the cell Liberty of the corner and the sign-off extraction of that corner (``parasitics/<corner>.spef`` of the sign-off run), and writes an SDF with ``checks/netlist/ten_switch_timer.tcl``. The SDF is written before any constraint is read. The mode constraints disable the idle source gate of the clock mux and hold pins by case analysis, so an SDF written under them would leave one source gate untimed. Unused arcs such as the asynchronous resets are given their computed values. As in the timing checks, the DEF must equal the copy that the sign-off run extracted.

The target then checks that the SDF has IOPATH entries for the clock mux cells listed in ``TIMED_REQUIRED`` in ``checks/netlist.mk``: the enable latches (``u_hold_e1``, ``u_hold_t1``), the source gates (``u_gate_e1``, ``u_gate_t1``) and the combining gate (``u_combine``). The timer reads the same list and takes the latches among them by their ``GATE_N`` pin. The mux output is ``u_clk_rst.u_core_clock_mux.u_combine/Y`` in every script of the check.

Every check of the SDF applies except those of the synchronizers' first stages (Synchronizer first stages). The SRAM models of the testbench, like the kit's own Verilog model of the macros, give read data 3 ns after the falling clock edge and have no timing checks, so the paths from the SRAM outputs are checked at the registers that they reach. The layout times these reads at 3 ns (the plan, Clocks and modes). The cell models are the kit's timing models, with their specify blocks, so neither ``FUNCTIONAL`` nor the unit delay is defined. The late delays of the SDF are used and negative limits act. Every module runs at a precision of 1 fs in place of the cells' 1 ps, because the SDF gives delays to 0.1 ps and E1's half period is 6.1035 ns; at 1 ps the rounding of the clock mux's eight delays and of the half period moved the mux output's low phase by up to 1.5 ps. A violation is written to a report and counted, but it does not turn the register unknown, so the run reaches its result line and every violation is listed. The target counts the violations by instance and check, compares the total with the simulator's own count, and writes ``violations_by_instance.tsv``.

Violations before the end of power-up are counted apart and not judged. Power-up ends when the three resets are released after the testbench's first reset (198 ns). Until then the netlist leaves its unknown start state, and the X-to-level changes of the reset and clock nets give pulses that the width checks report, while every register is held in reset. On run a1 at ff, 65 width violations at the reset synchronizers and host-side flops fell between 0.9 and 1.9 ns (3 on the release 1.3 layout at each corner), on pulses such as ``RESET_B`` of ``u_clk_rst.u_host_reset.stage1`` going from X to 0 at 0.58 ns and to 1 at 0.91 ns, before the testbench's reset falls at 1 ns.

Synchronizer first stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The first stage of every synchronizer samples a signal that is asynchronous to its clock. Its setup, hold, recovery and removal violations are the metastability that the second stage absorbs, so the target removes the TIMINGCHECK entries of these flops from the SDF. The list is derived from the design before the timer runs:

* The RTL files of the design description are searched for two-flop chains, a register ``<prefix>stage2<suffix>`` loaded from ``<prefix>stage1<suffix>``. This finds ``stage2 <= stage1`` in ``bit_sync``, ``reset_sync`` and ``foreign_reset_sync`` and the select pair ``*_stage2_noscan <= *_stage1_noscan`` in ``clk_rst``.
* The instance hierarchy is walked from ``tulcan_slc`` to give each first stage its path, with ``label[*]`` inside a generate loop.
* The group of a first stage is the set of flip-flops of the netlist named by that path, a bit index and the synthesis suffix (``u_host_link.u_in_fifo.u_wr_gray_sync.stage1[0]$_DFF_PN0_``).
* Every ``to`` name of a ``[[crossing]]`` entry in the sign-off configuration that ends in a first stage must be one of the groups.

The groups are written to ``first_stages.tsv`` and their flops to ``first_stage_flops.tsv``. A group without a flop in the netlist fails the check, as does a listed flop without timing checks in the SDF. On the release 1.2 netlist the derivation gives 14 groups with 30 flops, and 494 checks are removed.

.. list-table::
   :header-rows: 1
   :widths: 38 7 30 25

   * - first stage
     - flops
     - samples, in clock
     - reason
   * - ``u_clk_rst.e1_stage1_noscan``
     - 1
     - ``rate_sel`` and the T1 select stages, in ``clk_e1``
     - select of the glitch-free clock mux
   * - ``u_clk_rst.t1_stage1_noscan``
     - 1
     - ``rate_sel`` and the E1 select stages, in ``clk_t1``
     - select of the glitch-free clock mux
   * - ``u_clk_rst.u_core_reset.stage1``
     - 1
     - release of ``rst_core_n``, in ``core_clk``
     - reset released asynchronously
   * - ``u_clk_rst.u_host_reset.stage1``
     - 1
     - release of ``rst_host_n``, in ``host_clk``
     - reset released asynchronously
   * - ``u_clk_rst.u_bp_reset.stage1``
     - 1
     - release of ``rst_bp_n``, in ``bp_clk``
     - reset released asynchronously
   * - ``u_clk_rst.u_host_side_core_reset.stage1``
     - 1
     - ``rst_core_n``, in ``host_clk``
     - reset of the other FIFO half, sampled as data
   * - ``u_clk_rst.u_core_side_host_reset.stage1``
     - 1
     - ``rst_host_n``, in ``core_clk``
     - reset of the other FIFO half, sampled as data
   * - ``u_host_link.u_core_live_sync.stage1``
     - 1
     - ``core_half_live`` (``core_clk``), in ``host_clk``
     - live flag, set once after reset
   * - ``u_host_link.u_host_live_sync.stage1``
     - 1
     - ``host_half_live`` (``host_clk``), in ``core_clk``
     - live flag, set once after reset
   * - ``u_host_link.u_host_reset_sync.stage1``
     - 1
     - ``core_side_host_rst_n``, in ``core_clk``
     - a delay of two cycles, its input already in ``core_clk``
   * - ``u_host_link.u_in_fifo.u_wr_gray_sync.stage1``
     - 5
     - write pointer (``host_clk``), in ``core_clk``
     - Gray code, one bit changes per step
   * - ``u_host_link.u_in_fifo.u_rd_gray_sync.stage1``
     - 5
     - read pointer (``core_clk``), in ``host_clk``
     - Gray code, one bit changes per step
   * - ``u_host_link.u_out_fifo.u_wr_gray_sync.stage1``
     - 5
     - write pointer (``core_clk``), in ``host_clk``
     - Gray code, one bit changes per step
   * - ``u_host_link.u_out_fifo.u_rd_gray_sync.stage1``
     - 5
     - read pointer (``host_clk``), in ``core_clk``
     - Gray code, one bit changes per step

Sinks
~~~~~

In the same session the timer reads ``constraints/func_e1.sdc``, takes the derates off and walks the core_clk tree from the mux output to the register clock pins. It stops at macros and at clock gates, because a gated sink's low phase lasts as long as its gate stays closed. The pins with the smallest and the largest rising arrival are written to ``sinks.svh``, which the top module includes.

The top module measures every high and low phase at the mux output and at these two pins. A phase belongs to a switch if the testbench's ``switching`` flag was set at either of its edges or in between, and is steady otherwise. The flag is set ten T1 periods before ``rate_sel`` changes and cleared ten periods after the clock has settled on the final source. At the mux output every phase must be at least 6.1 ns. The tree delays rising and falling edges differently, so a sink's steady phases already differ from those at the mux output (Duty cycle). A sink fails only on a switch phase that is shorter than the sink's own shortest steady phase of the same level by more than the simulator's time step (1 fs, with 1.5 steps allowed for the rounding of real times), or when it shows no steady phase or no switch phase. A phase at the mux output fails when it is half a step or more under 6.1 ns. The figures of the three points are written to ``phases.tsv``.

Switch sequence
~~~~~~~~~~~~~~~

The timed run cannot use the testbench's switch task. Its probe counts every change of ``hwy_tx_chan`` as a rising edge of core_clk, and with delays the bits of that bus change a few picoseconds apart. In a run at tt the task raised 300 errors such as "core_clk rising edges 0.019 ns apart during a rate switch" within the first three switches, and the bench stopped. The same probe also changes ``hwy_tx_req_chan`` every 0.2 ns, outside the port's input timing, which gave setup violations at ``u_tx_proc.t1_chan`` and at the SRAMs ``u_txc0`` to ``u_txc2``. The testbench is left as it is.

``checks/netlist/ten_switch_timed_sequence.svh`` therefore replaces the body of ``test_rate_switch`` with the same rounds, offsets and change-backs and its own switch steps. It uses the testbench's reset, traffic, ``switching`` and ``rate_now`` flags and scoreboard. During a switch it requests the disabled channel 128 in every cycle and changes the highway inputs only at a falling source edge, as the testbench does. A switch counts as settled once the monitor at the mux output has seen six periods in a row of the final source.

Result
~~~~~~

The check fails on a phase under 6.1 ns at the mux output, a switch phase at a sink that is shorter than its steady phase, an unknown level, a timing-check violation outside the first stages, a first stage without flops in the netlist or without checks in the SDF, fewer than 10 switches each way, a missing change-back, a switch without traffic, a scoreboard error, a missing input, an incomplete SDF, a simulator log without its annotation and violation summaries, a time-out and a run without its result line. The result line gives the shortest phases at the mux output, the steady and switch figures of both sinks, and the violations outside the first stages and on them. ``make signoff`` runs the check at ss, tt and ff.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - variable
     - meaning
     - default
   * - ``TIMED_CORNER``
     - ``ss``, ``tt`` or ``ff``
     - ``ss``
   * - ``TIMED_NETLIST``
     - routed netlist
     - ``$(RUN_DIR)/final.v``
   * - ``TIMED_DEF``
     - layout that the sign-off run extracted
     - ``$(RUN_DIR)/final.def``
   * - ``TIMED_SIGNOFF_DIR``
     - sign-off run with ``parasitics/`` and ``layout/final.def``
     - ``$(SIGNOFF_OUT)``
   * - ``TIMED_KIT``
     - run-time SRAM LEFs and Liberty
     - ``kit`` beside ``RUN_DIR``
   * - ``TIMED_SDF``
     - an SDF to simulate in place of the one written
     -
   * - ``TIMED_DIR``
     - SDF, timer output, logs and reports
     - ``$(NETLIST_DIR)/ten_switch_timed/<corner>``
   * - ``TIMED_TIMEOUT``
     - seconds before the simulation is stopped and fails
     - 2400
   * - ``TIMED_RTL_FILES``
     - RTL searched for synchronizers
     - ``$(RTL_FILES)``
   * - ``TIMED_TOP``
     - top module of the hierarchy walk
     - ``$(DESIGN_TOP)``
   * - ``TIMED_CROSSINGS``
     - configuration with the ``[[crossing]]`` entries
     - ``$(CONFIG)``

The release 1.2 layout was run with::

   make check-ten-switch-timed TIMED_CORNER=ss RUN_DIR=<release>/build/flow/main \
       TIMED_SIGNOFF_DIR=<release>/build/signoff/full NETLIST_DIR=build/checks/netlist_timed

Figures
~~~~~~~

Release 1.3 layout (run ``main`` of commit a3b606d, built by ``make signoff`` in a clean clone), with the sign-off extraction of that layout. The simulation of one corner takes about 50 s on 4 threads at the 1 fs time step, and the timer sessions and the SDF's preparation take about 20 s.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - simulated
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - mux output, shortest high, low
     - 6.1034, 6.1036 ns
     - 6.1040, 6.1030 ns
     - 6.1024, 6.1046 ns
   * - earliest sink, steady high, low
     - 5.9321, 6.2749 ns
     - 6.0075, 6.1995 ns
     - 6.0488, 6.1582 ns
   * - earliest sink, in switches
     - 5.9321, 6.2749 ns
     - 6.0075, 6.1995 ns
     - 6.0488, 6.1582 ns
   * - latest sink, steady high, low
     - 5.8690, 6.3380 ns
     - 5.9680, 6.2390 ns
     - 6.0197, 6.1873 ns
   * - latest sink, in switches
     - 5.8690, 6.3380 ns
     - 5.9680, 6.2390 ns
     - 6.0197, 6.1873 ns
   * - earliest sink
     - ``u_tx_proc.t4_ctx[20]$_DFF_P_``, 3.258 ns
     - ``u_tx_proc.t4_ctx[20]$_DFF_P_``, 1.813 ns
     - ``u_tx_proc.t4_ctx[20]$_DFF_P_``, 1.202 ns
   * - latest sink
     - ``u_tx_proc.t4_ack[2]$_DFF_P_``, 3.599 ns
     - ``u_tx_proc.t4_ack[2]$_DFF_P_``, 2.009 ns
     - ``u_tx_proc.t4_ack[9]$_DFF_P_``, 1.329 ns
   * - phases under 6.1 ns at the mux output
     - 0
     - 0
     - 0
   * - timing-check violations after power-up, outside the first stages and on them; before power-up
     - 0, 0; 0
     - 0, 0; 0
     - 0, 0; 0
   * - switches, change-backs, scoreboard
     - 10 each way, 10 from each side, 0 errors
     - 10 each way, 10 from each side, 0 errors
     - 10 each way, 10 from each side, 0 errors
   * - result
     - PASS
     - PASS
     - PASS

The result line at ss was::

   ten-switch-timed PASS: ss_100C_1v60, 10 E1-to-T1 and 10 T1-to-E1 switches, 10 change-backs from E1 and
   10 from T1, 39 clock stops, shortest core_clk high 6.1034 ns and low 6.1036 ns at the mux output, high
   5.9321 ns and low 6.2749 ns at the early sink when steady and 5.9321 ns and 6.2749 ns in switches, high
   5.8690 ns and low 6.3380 ns at the late sink when steady and 5.8690 ns and 6.3380 ns in switches, after
   each switch at least 70 highway bytes and 15 host words, 0 scoreboard errors, 0 timing-check violations
   outside the first stages and 0 on the 30 first-stage flops of 14 synchronizers, whose checks were
   removed, after power-up at 198.000 ns; 0 before it, not judged

The mux output keeps 6.1 ns at every corner, with 2.4 ps to spare at the least (ff high phase). Run a4, one build before the release, had 0.1 ps to spare in its ss low phase (the record of the clock mux). The sinks' high phases are shorter than the mux output's, because the tree delays the rising edge more (Duty cycle), and no switch gave a sink a phase shorter than its steady one. Every switch was completed and at least 70 highway bytes and 15 host words followed each one.

On release 1.2's layout (run ``main``, the layout of release 1.1) the same check failed at ss and tt: the mux output's shortest low phase was 6.043 ns at ss, 6.088 ns at tt and 6.102 ns at ff (at 1 ps of time step), the earliest sink's high phase 5.966, 6.026 and 6.056 ns, with 4,051 and 3,899 phases under 6.1 ns at ss and tt and no violation outside the first stages. While only the select synchronizers' first stages were left unchecked, that layout gave 51 setup violations on 18 instances at ss, 23 on 11 at tt and 2 on 2 at ff, all at the first stages of the host FIFOs' Gray pointer synchronizers.

The top module used to read the mux output's count of short phases when the simulation started, so neither ten-switch check counted them. The 8,140 short phases in the earlier ss result line were all at the sinks. On the placed netlist with the T1 enable latch fed by ``rate_sel``, ``check-ten-switch`` now gives ``FAIL, 24 phases under 6.1 ns at the mux output, 7 scoreboard errors``, and the earlier top module gave ``FAIL, 7 scoreboard errors`` with a shortest low of 0.083 ns.

The timer's figures below come from the same extraction with the mode constraints and without derates. The enable latches' gate-to-output arcs are cut for these figures, because the opening edge of a latch reaches the mux output only when an enable changes. Arrivals are from the source edge of the same direction, and the phases follow from them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - static, mux output, release 1.3 layout
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``func_e1`` rise, fall arrival
     - 0.481, 0.471 ns
     - 0.265, 0.261 ns
     - 0.180, 0.178 ns
   * - ``func_e1`` high, low
     - 6.094, 6.113 ns
     - 6.100, 6.107 ns
     - 6.101, 6.106 ns
   * - ``func_t1`` rise, fall arrival
     - 0.488, 0.665 ns
     - 0.267, 0.367 ns
     - 0.175, 0.207 ns
   * - ``func_t1`` high, low
     - 6.653, 6.300 ns
     - 6.577, 6.376 ns
     - 6.508, 6.445 ns

The constraints give the clock ports a ``clkbuf_8`` driver, whose own rising edge reaches the first cell 8.6 ps after its falling edge at ss, so the static ``func_e1`` high phase is 6.094 ns at ss and 6.100 ns at tt. The SDF is written without the constraints, so the simulated ports switch in no time, as the specification's clock at the pin does, and the simulated phases equal the static ones of an ideal edge to within 0.1 ps (the record of the clock mux). ``func_t1``'s high phase is longer than its low one by 0.35 ns at ss, because the T1 gate (``a22oi_4``) rises slowly; T1's half period leaves 376 ps above 6.1 ns.

The sign-off command's pulse-width check does not see these phases. It holds each clock pin only to its cell's minimum width. In ``func_e1`` at ss_100C_1v60 its report gives ``u_bp_pipe.bp_e_out[71]$_DFF_PP0_/CLK (low)``, required 0.537 ns, actual 6.200 ns, slack 5.663 ns (MET), and its slack figure is 4.9315 ns at ``u_store1.u_sram/clk1`` (4.931 ns to 5.081 ns in ``func_e1`` and 5.286 ns to 5.440 ns in ``func_t1`` over the three corners). Its minimum period slack is 10.251 ns in ``func_e1`` and 10.997 ns in ``func_t1``, both at ``u_store0.u_sram/clk0``.

Duty cycle
~~~~~~~~~~

On a steady E1 clock each edge passes the mux's two ``clkinv_4`` and two ``nand2_4`` once rising and once falling (the plan's host chapter, Clock mux), so the mux output's phases are meant to stay within 3.5 ps of the half period. On the release 1.7 layout (run ``main``, commit 8368ae5) the timed simulation gives high phases of 6.1061, 6.1056 and 6.1030 ns at ss, tt and ff, within 2.6 ps of the half period, and low phases of 6.1009, 6.1014 and 6.1040 ns. The wire that the router gives the source inverters' and the combining gate's outputs sets the sign of that difference, so it changes from layout to layout. At the sinks the levels of the tree below the trunk make the rising edge the slower one, and the trunk's inverter pair (``inv_16``, ``clkinv_16``) makes the falling edge slower by about as much (the plan, Trunk tree). On the release 1.7 layout the latest sink's high phase is 6.1174, 6.0925 and 6.1273 ns at ss, tt and ff (release 1.6, with a ``clkbuf_16`` driving the trunk: 5.784, 5.912 and 5.996 ns), and the earliest sink's low phase at ss is 6.0493 ns. Release 1.2's mux lost 60 ps at ss in the simulation, mostly in its port buffer and combining NAND3, and its earliest sink had 5.97 ns.

Failure on a bad input
~~~~~~~~~~~~~~~~~~~~~~

The rules of the first stages and of the sinks were each run on an input that they must reject, on the release 1.2 layout and, for the power-up rule, on run a1. The SDFs are copies of the one that the timer wrote, edited by hand and given as ``TIMED_SDF``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - ff SDF with the setup limits of ``D`` at ``u_host_link.u_in_fifo.wr_gray[0]$_DFFE_PN0P_`` (write pointer, ``host_clk``) set to 20 ns
     - ``FAIL, 690 timing-check violations outside the first stages (u_host_link.u_in_fifo.wr_gray[0]$_DFFE_PN0P_ setup)``
   * - routed netlist with ``u_host_link.u_core_live_sync.stage1$_DFF_PN0_`` renamed to ``first$_DFF_PN0_``, as ``TIMED_NETLIST``, at ff
     - ``FAIL: no flop in <copy>/renamed.v for the first stage u_host_link.u_core_live_sync.stage1``
   * - ff SDF without the entry of ``u_host_link.u_host_live_sync.stage1$_DFF_PN0_`` (the script's ``prepare`` step alone)
     - ``FAIL: the SDF has no timing checks for 1 of the first-stage flops: u_host_link.u_host_live_sync.stage1$_DFF_PN0_``
   * - sign-off configuration with ``u_host_link.u_spare_sync.stage1`` added to a crossing's ``to`` (the ``stages`` step alone)
     - ``FAIL: crossing target u_host_link.u_spare_sync.stage1 in <copy> is no first stage of a synchronizer in the RTL``
   * - ff SDF of run a1 with the same setup limits at 20 ns, with the power-up rule
     - ``FAIL, 708 timing-check violations outside the first stages (u_host_link.u_in_fifo.wr_gray[0]$_DFFE_PN0P_ setup)``, and 65 before power-up at 198 ns, not judged
   * - the layout of commit eda1785, whose placement and repairs timed the SRAM reads with the views' 0.34 to 0.53 ns, at ss
     - ``FAIL, 332 timing-check violations outside the first stages (u_tx_proc.t2_ctx[73]$_DFF_P_ setup)``, each 6.4 ps short, on the read path from ``u_txc2.u_sram`` (``dout1[9]``); 0 at tt and ff
   * - ss SDF with the rising ``GATE_N`` to ``Q`` delay of ``u_hold_t1`` set to 6.77 ns (0.921 ns as written)
     - ``FAIL, 3953 phases under 6.1 ns at the mux output, 16 phases at the early sink shorter in a switch than steady, 16 phases at the late sink shorter in a switch than steady``, mux output shortest high 6.127 ns, earliest sink high 5.966 ns steady and 5.928 ns in switches, latest sink 5.981 ns and 5.943 ns

The enable latch passes a new enable at the falling edge of its source, and its output changes only when the enable has changed, which happens only in a switch. With the longer delay the T1 gate opens after ``clk_t1`` has risen, and the first T1 high phase of each opening is cut short. At the mux output that phase is 6.127 ns, which the 6.1 ns bound accepts, while at both sinks it is 0.038 ns shorter than the steady E1 high phase. A delay of a tree buffer can't serve here, because it changes the steady phases as much as those in switches. At ss the mux output also fails as in the normal run.

Earlier runs of the check gave ``FAIL`` for the tt SDF with the rising delays of ``u_combine`` lengthened by 0.2 ns (shortest core_clk high 5.920 ns at the mux output), ``FAIL: no IOPATH entries in the SDF for u_clk_rst.u_core_clock_mux.u_gate_t1`` for an SDF without that entry, ``FAIL: timed out after 8 s`` for ``TIMED_TIMEOUT=8``, and ``FAIL`` with the missing SPEF named for a sign-off folder without parasitics.

Reset domains
-------------

``check-reset-domains`` reads a structural netlist and the Liberty views of its cells (the slow corner of the cell library and the SRAM views) and checks that every asynchronous clear and set launches from the register's own domain. It is a static check and runs in a few seconds. The synthesized netlist of the run (``build/flow/$(FLOW_RUN)/1_synth.v``) is read unless ``NETLIST`` is given, and the target builds it when it is missing. ``make flow-ci`` runs it on the synthesized netlist, and ``make signoff`` runs it on ``final.v`` after ``check-netlist``. The full list goes to ``build/checks/netlist/reset_domains/report.txt``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - domain
     - clocks
     - reset port
   * - core
     - ``clk_e1``, ``clk_t1``, and ``core_clk`` behind the clock mux with its gated clocks
     - ``rst_core_n``
   * - host
     - ``clk_host``
     - ``rst_host_n``
   * - backplane
     - ``clk_bp``
     - ``rst_bp_n``

Every cell is classified from its Liberty group as a flip-flop, latch, integrated clock gate, macro, logic or tie cell. Constants are propagated from the tie cells and from the functional case analysis (``test_mode`` and ``scan_en`` at 0), and a path is followed only through the inputs that can still change a cell's output. A register's clock pin is traced back through logic and clock gates to the clock ports, which give its domain. Register outputs met on the way are enables of a gate, such as the clock mux latches. Each clear or set pin is then traced back through buffers, inverters and reset-combining gates:

- A reset port of the register's own domain is allowed.
- A reset port of another domain, or a register of another clock, is an offence.
- A register of the same domain is followed through its own clear and set pins, because its output changes with them between clock edges.

A reset port of another domain that reaches a register's data input through buffers and inverters alone is the first stage of a synchronizer and is counted. Through other logic it is an offence. Every output port must be driven from registers and reset ports of one domain, so that ``s_axis_tready``, which is combinational from registers of ``clk_host``, can only change at ``clk_host`` edges.

The check prints each offending register with its clock, the reset or register that reaches it and the same-domain register that it passes through, and exits with status 1. It also fails on a netlist or Liberty file that it cannot read, an unknown cell, an undriven net on a traced path, a clock pin that reaches no clock port or more than one domain, a clear reached by a port that is no reset, and a combinational loop.

On the synthesized netlist of commit 6c36269 the check failed with 142 registers, 84 of the core and 58 of the host. The core side's were cleared by ``rst_host_n`` through ``u_clk_rst.u_core_side_host_reset.stage2`` (the parser's valid flags and state, the core halves of both FIFOs, ``u_host_live_sync``, ``core_half_live`` and the merge's reservation registers), and the host side's by ``rst_core_n`` through ``u_clk_rst.u_host_side_core_reset.stage2`` (the host halves of both FIFOs, ``u_core_live_sync`` and ``host_half_live``). The four flops of those two synchronizers were reported directly.

.. code-block:: text

   reset-domains: u_host_link.u_parser.state[0]$_DFFE_PN0P_ on clk_e1/clk_t1 (core) is cleared by rst_host_n (host) through u_clk_rst.u_core_side_host_reset.stage2$_DFF_PN0_
   reset-domains: u_host_link.u_in_fifo.wr_index[0]$_DFFE_PN0P_ on clk_host (host) is cleared by rst_core_n (core) through u_clk_rst.u_host_side_core_reset.stage2$_DFF_PN0_
   reset-domains FAIL: 142 registers or outputs reached by another domain's reset; registers (core 18356, host 638, backplane 290), 218 outputs, 0 first stages sample another domain's reset

On the synthesized netlist of the present RTL the check passes. Its two first stages are ``u_clk_rst.u_host_side_core_reset.stage1`` (``rst_core_n`` in ``clk_host``) and ``u_clk_rst.u_core_side_host_reset.stage1`` (``rst_host_n`` in ``core_clk``).

.. code-block:: text

   reset-domains PASS: registers (core 18356, host 638, backplane 290), 218 outputs, 2 first stages sample another domain's reset

The register counts include the SRAM macros, each in the domain of its clock pins. The check was also run on copies of that netlist edited to be wrong, and failed on each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - result
   * - netlist cut off after 200,000 lines
     - ``FAIL: the netlist ends early``
   * - one ``nand2_1`` renamed to ``nand2_7``
     - ``FAIL: unknown cell sky130_fd_sc_hd__nand2_7``
   * - ``CLK`` of ``u_host_link.u_parser.request_valid`` on an undriven net
     - ``FAIL: clock net _undriven_ has no driver``
   * - the same ``CLK`` on ``s_axis_tvalid``
     - ``FAIL: clock net s_axis_tvalid is reached by port s_axis_tvalid, which is no clock``
   * - the same ``CLK`` on ``u_clk_rst.u_core_reset.stage1``
     - ``FAIL: cannot trace the clock of u_host_link.u_parser.request_valid$_DFF_PN0_ (sky130_fd_sc_hd__dfrtp_1) to a clock port``
   * - ``RESET_B`` of ``u_clk_rst.u_core_reset.stage1`` on ``s_axis_tvalid``
     - ``FAIL: reset net s_axis_tvalid is reached by port s_axis_tvalid, which is no reset``
   * - ``SLOW_LIB`` naming a missing file
     - ``FAIL: cannot read /nonexistent.lib``
   * - the SRAM views left out
     - ``FAIL: unknown cell sky130_sram_2kbyte_1rw1r_32x512_8``
   * - no netlist for the run
     - ``FAIL: no netlist build/flow/main/1_synth.v``

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - variable
     - meaning
     - default
   * - ``NETLIST``
     - scan-inserted netlist
     - ``build/flow/main/7_place_detail.v``
   * - ``NETLIST_SCAN_REPORT``
     - the layout's scan report
     - ``reports/scan_chains.txt`` beside ``NETLIST``
   * - ``NETLIST_DIR``
     - netlist copies, file lists and logs
     - ``build/checks/netlist``
   * - ``NETLIST_ARGS``
     - plusargs added to every run
     -
   * - ``NETLIST_TIMEOUT``
     - seconds before a run is stopped and fails
     - 900

Each check writes ``sim.log`` in its own folder. The simulator's command is kept in ``tools/netlist_sim.mk`` and runs on 4 threads. Compilation and the run are one command, so the times below include both.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - check
     - placed netlist (``7_place_detail.v``)
     - time
   * - ``check-scan-shift``
     - 8 chains of 2,408 to 2,409 flops, 19,269 in all, equal to the scan report and the netlist, at least 2,199 bits of each in order, ``scan_out`` low outside test mode
     - 12 s to 35 s
   * - ``check-four-state``
     - 0 of 170 control output bits unknown in 1,297 samples, 6 of the 10 outputs unknown before reset
     - 1 s
   * - ``check-ten-switch``
     - 10 switches each way, 10 change-backs from each side, shortest high and low phase 6.104 ns, at least 70 highway bytes and 15 host words after every switch, scoreboard 0 errors
     - 7 s

The routed netlist of run ``fp9`` (``build/flow/fp9/final.v``, with the clock tree, repair and port buffers) gave the same figures, as did those of runs ``fp3``, ``fp6``, ``fp7`` and ``fp8``. The spread of the scan shift time is the load of the machine.

Failure on bad inputs
---------------------

Each check was run on inputs that it must reject. The altered netlists are copies of the placed netlist with one connection changed by a text substitution, run with ``NETLIST`` pointing at the copy and ``NETLIST_SCAN_REPORT`` at the layout's report.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - check
     - input
     - result
   * - ``check-scan-shift``
     - placed netlist with ``scan_in[2]`` and ``scan_in[3]`` exchanged
     - FAIL, chains 2 and 3: 1,128 of 2,199 bits differ
   * - ``check-scan-shift``
     - placed netlist with the scan input of one flop of chain 6 tied to 0
     - FAIL, chain 6: nothing arrived, 16,861 flops against 19,269
   * - ``check-four-state``
     - placed netlist with the reset of the ``m_axis_tvalid`` register tied off
     - FAIL, 16 of 170 bits unknown (``m_axis_tvalid`` and its qualifiers)
   * - ``check-four-state``
     - ``NETLIST_ARGS=+core_reset_ns=0`` (core reset left out)
     - FAIL, 16 of 170 bits unknown
   * - ``check-ten-switch``
     - placed netlist with the T1 clock gate enabled by ``rate_sel`` directly
     - FAIL, 23 phases under 6.1 ns, shortest low 0.083 ns, 7 scoreboard errors
   * - ``check-ten-switch``
     - ``NETLIST_ARGS=+switch_rounds=9``
     - FAIL, fewer than 10 switches each way
   * - ``check-ten-switch``
     - ``NETLIST_ARGS=+selftest=dropped_extra`` (the testbench alters one host word)
     - FAIL, 2 scoreboard errors

The four-state check does not notice a missing ``rst_bp_n``, because the bus pipeline has no feedback and fills with the known inputs within two ``clk_bp`` edges.

Not covered
-----------

Scan capture is not simulated, and chains are checked for order and length, not for the order of flops within a chain. The four-state run asserts the three resets together and only in E1 mode, with an idle highway. The first three checks leave cell delays and duty-cycle distortion out. The timed run measures them at the mux output and at two sinks, and the timer's pulse-width checks hold each pin only to its cell's minimum width.
