Tulcan-SLC netlist simulations
==============================

Three self-checking simulations run on the scan-inserted netlist of the layout: a shift through every scan chain, a four-state run in which no control output may stay unknown after reset, and ten rate switches each way with traffic running. ``make signoff`` runs them. Each prints one result line with its figures and exits non-zero on a miss, on a missing input and on a run that ends without its result line.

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

``check-netlist`` runs all three and fails if any of them fails.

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

Scan capture is not simulated, and chains are checked for order and length, not for the order of flops within a chain. The four-state run asserts the three resets together and only in E1 mode, with an idle highway. Cell delays and duty-cycle distortion through the cells and the clock tree are left to the timer's pulse-width checks.
