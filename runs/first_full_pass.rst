First full pass (runs fp1 to fp8)
=================================

The placed design of run ``blk`` was taken through clock trees, global and detailed routing on met1 to met4, antenna repair, a repair on extracted wires, decap and fill, and a KLayout stream to GDS, and the whole sign-off ran on the result. Each stage of the flow takes under a minute, so the pass was repeated, each run on the fixes that the one before called for.

Run fp1
-------

The first layout routed without a router violation and without antenna faults. The flow's own reading, on the platform's extraction rules, gave +2.5 ns setup and -0.7 ns hold. The whole sign-off of it (stopped before DRC, which would have read a broken GDS) failed in four ways:

.. code-block:: text

   ERROR rtl  ... Cannot add cell `\scan_lockup_0' because a signal with the same name was already created
   FAIL  lvs  fail gds/cells: 4379 cells differ between the GDS and the database: sky130_fd_sc_hd__conb_1 has no layout in the GDS ...
   FAIL  slack  fail setup/func_e1/ss_100C_1v60: -1.525 ns ... timeout_ticks[1]$_DFF_PP0_/Q to u_tx_proc.t5_ctx[38]$_DFF_P_/D; 599 of 40280 endpoints miss
                fail removal/scan_shift/ss_100C_1v60: -0.44273 ns ... rst_host_n to u_clk_rst.u_core_side_host_reset.stage2$_DFF_PN0_/RESET_B
   FAIL  electrical  fail slew/func_e1/ss_100C_1v60: 2 pins over; worst rebuffer25884/A 3.023 ns (at most 1.5)

* Names. The scan stitching gave each lock-up latch and its output net the same name, which a Verilog reader refuses, so every check that reads the final netlist stopped (rtl, structure, equivalence, crossings, power, IR, the gate simulation of the final netlist). The net now has a suffix.
* GDS. The merge deleted the kit's unused top cells with their children, and with them every cell master that a kit cell also instantiates (``inv_2``, ``nand2_2``, ``conb_1`` and others), so 4,379 cells had no layout. It now prunes only what nothing uses and fails if a master goes missing.
* Setup. One net after the post-route repair, driven by an ``inv_2`` into 414 fF, had a slew of 2.96 ns and cost 4.5 ns on its path; without it the path met by about 3 ns. The flow's repair had read the wires with the platform's rules, not the kit's max and min rules with their via resistances that sign-off uses, and had run on the flow constraints only.
* Removal in scan_shift. The flow constraints bound the reset ports as asynchronous inputs, so their removal checks against ``scan_clk``, which the scan_shift constraints time, were never repaired.

The repair on extracted wires became one round for each sign-off mode, on that mode's own constraints and on the kit's extraction at the slow and fast corners, each routed incrementally. A stage now saves its database before extracting, since the extraction drops the router's patches. The clock insertion was 7.0 ns at ss, with the test mux placed in the south band near ``scan_clk``: the clock ran 1.5 mm south from the clock pins and back. The clock mux cells and the test mux now keep their RTL sizes, which were raised (``dlclkp_4``, ``clkinv_4``, ``nand2_4``, ``mux2_8``), and are placed beside the clock pins at the north end of the channel.

Run fp2
-------

With the repair by mode, the flow read +0.43 ns setup at the slow corner and repaired -0.88 ns of hold in scan_shift to +0.12 ns. Its routed area, before fill, sets the outline: 1.010 mm2 of standard cells and 0.076 mm2 of taps beside 1.904 mm2 of macros, 46.1% of the old core. The core is frozen at 3,158.36 x 2,105.28 um (45%, 3:2), as the plan derives under Floorplan.

Run fp3
-------

The frozen outline, routed with no router violation. The sign-off of fp3 passed slack in all 72 items (setup and hold in every mode at ss, tt and ff), and the clocks, constraints, exceptions, SDC, LVS, IR drop, power grid, antenna, placement and routing checks. It failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tkeep[0] ...
   FAIL  crossings    fail unlisted/func_e1: 9446 crossings with no [[crossing]] entry
   FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: hwy_tx_req_chan[2], ...
   FAIL  gatesim      fail synth/test=retransmit: fails from seed1, seed2, seed3, ones: ... ERROR cycle 4532: channel 41: idle flag while a retransmission waits

The crossings are now listed by scheme, the unread ``tkeep`` inputs are allowed with their reason, and every port that switches gets a buffer that repair may not remove (run fp4). The gate-level failure was in the bench, not the netlist: the random start of the gate simulation changes the bench's own random stream, and the new stimulus met a rewind taken at a flag, after which the plan sends one FISU (MTP2) or up to three flags (LAPD) before the first resent unit. The reference model forbade any fill there. It now allows that much, and the interface says so.

The project's checks on fp3 gave:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - core_clk insertion, ss_100C_1v60
     - 6.596 ns (func_e1), 6.629 ns (func_t1)
     - 3.8 ns
     - fail
   * - core_clk insertion, ff_n40C_1v95
     - 2.330 ns (func_e1), 2.344 ns (func_t1)
     - 3.8 ns
     - pass
   * - core_clk skew
     - 0.555 ns at ss, 0.153 ns at ff
     - 0.6 ns
     - pass
   * - clk_bp insertion and skew
     - 2.025 ns and 0.014 ns at ss
     - 3.0 ns and 0.5 ns
     - pass
   * - clock-path slew
     - 0.518 ns at ss in scan_shift
     - 1.5 ns
     - pass
   * - utilization
     - 45.37%
     - 40% to 50%
     - pass
   * - scan shift, four-state, ten switches
     - 8 chains of 2,408 to 2,409; no control output unknown; 10 switches each way, shortest phase 6.104 ns
     - as the plan states
     - pass

The core_clk insertion misses at the slow corner. About 1.3 ns passes before the tree's root (the latch gate, inverter, NAND and test mux), and the tree below takes 12 levels of 0.3 to 0.5 ns each at ss to reach 18,360 sinks, 1,312 of whose groups hang behind clock gates that the builder balances against the ungated flops. The tree builder was tried with sink clusters of 40 to 64 and slew aims of 0.3 to 0.35 ns: the best gave 5.5 ns at ss in an estimate, and its register slew would break the sign-off's 150 ps limit at the typical corner. A hand-built trunk down the channel, or a budget of insertion at ss agreed with the specification's owner, is the next step.

Runs fp4 to fp8
---------------

* fp4 put a buffer on every port that switches. Its sign-off left one port, ``scan_out[6]``, whose buffer sat by the last flop of its chain and drove 410 fF to the pin (1.95 ns of slew). The scan_out buffers now sit by their pins.
* fp5 read a run-time copy of the cell LEF in which ``SET_B`` of ``sdfstp_1``, ``_2`` and ``_4`` is one port with both of its cuts: in fp3 all 26 ct.1_b faults were a router via 0.125 um beside a cut that the layout has and the LEF left out. ``and2_0`` cells, beside which the two npc.2 faults sat, keep a site free on each side.
* fp6 carried the RTL fix of the transmit flush after a core reset (see the verification plan, Status against the RTL), so it was synthesized again. Its sign-off found 18 bus outputs over the slew limit, because the port buffers had been inserted beside their drivers and drove the wire to the east edge (``bp_e_out[55]`` 1.709 ns). New port buffers now sit by their pins.
* fp7 then showed hold buffers at the pin end of the bus inputs driving the whole wire (``hold26958/X`` 220 fF, 4.03 ns at ``u_bp_pipe.westward[68]``): scan-shift hold at the bus inputs needs up to 0.8 ns there. Each post-route round now repairs limits after hold, and a last scan_shift round (fp8) reads the extraction of the rounds before, since the hold buffers of a round are sized on estimates.

* fp9: the DRC of fp6 found npc.2 twice more, both at an ``and2_0`` below a cell of the row above, which side padding does not reach. ``and2_0`` is now barred in synthesis and every layout stage. The whole sign-off of fp9 gives SIGNOFF PASS (see the sign-off record of run fp9), with the DRC deck and LVS clean.

Run fp9 is the layout of this pass.

.. list-table::
   :header-rows: 1

   * - figure
     - fp1
     - fp9
   * - worst setup at ss, func_e1
     - -1.525 ns
     - +0.637 ns
   * - worst hold or removal
     - -0.443 ns (scan_shift removal)
     - +0.103 ns (ff)
   * - electrical items failing
     - 13
     - 0
   * - DRC faults (kit's deck)
     - not run (fp3: 28)
     - 0
   * - core_clk insertion at ss
     - 7.030 ns
     - 6.378 ns
   * - sign-off verdict
     - FAIL
     - PASS

Not run or not checked
----------------------

Each post-route round still repeats its limit and hold repairs twice on estimated wires, although the last round now repairs both on extracted wires. Dropping the repetition would move the layout that fp9 signs off, so it stays until the next layout change.

The DRC of fp1 was not run, because its GDS was broken. Capture mode is not timed, as the plan records. The SRAMs have a typical view only, so every path through them is an estimate.
