Release 1.7: the release run
============================

Release 1.7 mends one fault of release 1.6's RTL in the host link, drives the core clock trunk and each tap of the core tree with an inverter pair, and times the SRAM reads at the delay of the SRAM simulation model. The release layout is run ``main``, built by ``make layout`` at commit 0f3bf54 with an empty HOME and four threads, and built again from an empty build folder at the same commit with the same final DEF. Commit 8368ae5 adds its sign-off record, and the later commits change documents and records only. The pins, the outline, the spare-cell table and the modes are release 1.6's.

.. list-table:: Hashes of the release layout (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - ``final.def``
     - ``4c711fedf460bafec87802dff76b0522a14bdc4fe726d993b6b83af2f41efba0``
   * - ``final.v``
     - ``9bd85602803c8e663922139b26fd460fceabc45c50d3faa69017b3cf0608f568``

The GDS is not hashed, since its structures carry the date of the merge. Release 1.7 is signed off: ``make signoff`` and ``signoff run --release`` give SIGNOFF PASS on this layout, and every project check passes.

Mend
----

After a host reset alone, ``host_link`` marks every receive unit that had a word in the host FIFOs as cut, and ``host_merge`` drops the cut unit's later words through its status word. When host-out was full, that status word could be held in the channel's receive state while later units of the channel ended and were dropped whole. Each of them sets ``STATUS_DROPPED`` in the held word, which is their only record. ``host_merge`` dropped that word too, so the host lost those units without a word, against the interface's promise (Order and back-pressure) that the host learns of every unit that it did not get whole. The loss applies to every channel mode, and on MTP2 and LAPD channels the lost units were still taken in sequence and acknowledged.

``host_merge`` now writes a cut unit's status word that carries ``STATUS_DROPPED``, with ``STATUS_LOST`` added, and still drops the unit's data words from after the flush (72b9bd8). The interface's ``EVENT_FLUSH`` entry says so (05a3541).

Core clock trunk
----------------

The requirements ask for a ``core_clk`` that is never high or low for under 6.1 ns. The mux output keeps it, but the tree below delays the rising edge more than the falling one, and in release 1.6 the timed simulation gave the latest register sink a high phase of 5.784, 5.912 and 5.996 ns at ss, tt and ff, shorter than release 1.5's 5.863, 5.979 and 6.049 ns. The trunk's driver was a ``clkbuf_16``. Its rising output is slower than its falling one into the trunk's load (0.45 ns against 0.31 ns of slew at ss in the Liberty tables), so every level below took more delay on the rising edge.

The flow now replaces the planned trunk buffer with an inverter pair at its place: an ``inv_16`` from the mux's ``buf_12`` drives a ``clkinv_16``, which drives the trunk (``tree_inverter_pair`` in the tree script, called from the clock tree stage). The mux's rising edge reaches the ``clkinv_16`` as a falling edge with a fast ramp and its falling edge as a slower rising one, so the pair delays the falling edge by about 0.1 ns more than the rising one, and the ``clkinv_16`` drives the trunk with nearly equal ramps.

Four front inverters were laid out from the same commit, each as a whole ``make layout`` in a clean clone with an empty HOME, and compared by static timing at ``18_finish`` on the flow's extraction. The clock was an ideal edge at ``clk_e1`` with propagated clocks and no derate, over all 20,116 core_clk register sinks, and a high phase is the falling minus the rising arrival. ``clkbuf`` is release 1.6's layout rebuilt at its commit.

.. list-table:: Core_clk high and low phases at the sinks by static timing, ns (ss / tt / ff)
   :header-rows: 1
   :widths: 12 24 24 24 16

   * - front
     - latest sink, high
     - shortest high
     - shortest low
     - mux NAND high, ss
   * - ``clkbuf_16``
     - 5.756 / 5.898 / 5.997
     - 5.746 / 5.898 / 5.997
     - 6.181 / 6.134 / 6.102
     - 6.1050
   * - ``inv_4``
     - 6.171 / 6.085 / 6.170
     - 6.027 / 6.085 / 6.119
     - 5.944 / 5.996 / 6.010
     - 6.1070
   * - ``inv_6``
     - 6.162 / 6.152 / 6.155
     - 6.036 / 6.075 / 6.115
     - 5.962 / 6.013 / 6.020
     - 6.1058
   * - ``inv_8``
     - 6.156 / 6.094 / 6.144
     - 6.013 / 6.058 / 6.104
     - 5.969 / 6.017 / 6.032
     - 6.1060
   * - ``inv_16``
     - 6.101 / 6.065 / 6.129
     - 5.984 / 6.043 / 6.086
     - 6.026 / 6.047 / 6.042
     - 6.1072

The smaller fronts drive the ``clkinv_16``'s 0.038 pF with a slow ramp and overshoot, so the low phase becomes the short one. ``inv_16`` gives the longest shortest phase at every corner and is taken. The phases still spread over about 0.12 ns at ss from sink to sink, so some sinks' high or low phase stays under 6.1 ns (State, below). The latest sink's rising arrival at ss fell from 3.436 ns to 3.240 ns. The front loads only the mux's ``buf_12``, behind the mux output. The mux output's high phase still differs by up to 2.2 ps between these layouts, with the routes of the mux's own nets. The first layout with this trunk (commit 8f6b833) gave the mux output a low phase of 6.0997 ns at ss in the timed simulation, 0.3 ps under 6.1 ns, and its tap buffer ``core_tree_tap1_7`` drove 13 loads with 0.511 ns of slew at ss, over the clock paths' 0.5 ns.

Core tree taps
--------------

Each tap of the trunk drives up to 1,100 um of wire to as many as 13 top buffers, about 0.33 pF on the sign-off extraction, which a ``clkbuf_16`` drives with 0.50 ns of slew at ss. Each tap buffer is now an inverter pair, a ``clkinv_4`` then a ``clkinv_16`` (5f2011f), which drives it with about 0.35 ns. On the layout of commit eda1785 the former worst loads, those of ``core_tree_tap1_7``, saw 0.365 ns, and the worst clock pin 0.468 ns. The ECO rounds' repair keeps slew and capacitance 5% inside their limits (cb55868), because the sign-off extraction reads long data nets 2 to 3% heavier than the flow's.

SRAM reads
----------

The layout of commit eda1785 gave SIGNOFF PASS, also with ``--release``, but the timed ten-switch simulation failed at ss::

   ten-switch-timed FAIL, 332 timing-check violations outside the first stages (u_tx_proc.t2_ctx[73]$_DFF_P_ setup): ss_100C_1v60, ...

Each violation was 6.4 ps short, on the read path from ``u_txc2.u_sram`` (``dout1[9]``, two ``inv_2`` repair buffers, then a ``buf_4`` driving 0.32 pF with 1.37 ns of slew). The testbench's SRAM models, like the kit's Verilog model of the macros, give read data 3 ns after the falling clock edge, and the Liberty views 0.339 to 0.484 ns (context macros) and 0.383 to 0.529 ns (store macros). The layout was timed with the view, so placement and repair saw about 2 ns of setup slack on this path and kept none of it for the model. With the model's delay in late timing, under the constraints' derates, that layout has 31 endpoints reached from SRAM outputs with negative setup slack in func_e1 at ss on its sign-off extraction, the worst -0.926 ns (``check-sram-read``).

The flow now assigns 3 ns to the late read arcs of every SRAM port at every loaded corner (``time_sram_reads``), ahead of timing-driven global placement and of the repairs of the clock tree stage, global routing and the ECO rounds. Early timing keeps the view's delay, and sign-off and the views still read the view. The project's timing checks add ``check-sram-read``, which holds every path from an SRAM output to setup at that delay in every mode and corner on the sign-off extraction.

Two trials started from eda1785's inputs, each as a whole ``make layout``. With the assigned delay in the ECO rounds alone, their repair only resized cells and left 12 endpoints short at ss in func_e1 on the flow's extraction. With it from placement on, none was short (worst +0.014 ns on the flow's extraction), and that flow was committed (edd506e). Its layout (final.def 14302e0e…) passed the sign-off record and every project check but one: the clock-path slew was 0.516 ns at ss at ``core_tree_1_516/A``, the one ``buf_12`` load of ``core_tree_2_83``, 900 um away with its vertical run on met2 (0.2026 pF of wire). The skew ECO stage had found that net over its 0.49 ns but could only swap ``buf_16`` loads. It now puts a ``clkbuf_16`` halfway between the driver and the loads of such a net, where the sinks below lie at least 0.25 ns ahead of the tree's latest sink (0f3bf54). Here they lay at 2.921 ns against 3.245 ns, and the flow's extraction gives the ``buf_12`` 0.182 ns and the repeater 0.217 ns. That layout is the release layout.

Test
----

The regression run ``flush`` of the testbench (the verification plan, Runs) reproduces the fault: on channel 222 a 67-octet unit is cut by a 40 ns host reset after the host has its first two data words, host-out is held for 30 us, and three units end behind the held status word. Three more host resets in traffic with host-out stalls follow. On the RTL of commit 1c77feb every one of seeds 1 to 40 fails, for example seed 1::

   ERROR cycle 7505: channel 147: no status word a000f8c6 (STATUS_DROPPED, STATUS_LOST) for unit 61890f814a7aad74e300e0f6..., which the flush closed, though unit d180d1d21e9e9758a817a36b..., which ended behind it, is missing

With the mend seeds 1 to 40 pass, and ``make regress`` passes 187 of 187 cases. Seeds 1 to 8 are regression cases.

What ran
--------

The first two layouts of release 1.7 are summarized here; their full runs are in the history of this record (commits 939c19f and 2717f2f).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - layout at 8f6b833 (trunk inverter pair), sign-off at dc1cf5f and 8febf76
     - SIGNOFF PASS from the sign-off command, with ``--release`` too; the project's clock-path slew check failed (0.511 ns at ``core_tree_2_75/A``) and the timed ten-switch check failed at ss (mux output low phase 6.0997 ns)
   * - layout at eda1785 (tap inverter pairs, 5% limit margins in the ECO rounds), ``make signoff`` and ``--release`` there
     - SIGNOFF PASS from both; every project check passed but the timed ten-switch check at ss (332 setup violations at ``u_tx_proc.t2_ctx[73]``); views and picture not made
   * - ``check-sram-read`` at 4c2101f on the layout of eda1785 with its sign-off extraction, func_e1 at ss
     - FAIL, 31 of 288 endpoints short, the worst -0.926 ns
   * - two trials from eda1785's inputs, each a whole ``make layout``: the SRAM read delay in the ECO rounds alone, and from placement on
     - 12 endpoints short at ss in func_e1 on the flow's extraction, and none (worst +0.014 ns)
   * - ``make layout`` with the flow of edd506e, and again at 4c2101f from an empty build folder with an empty HOME
     - final.def 14302e0e…, both builds equal; ``signoff run --record`` (5be7e89): every check passed; ``check-timing`` on its extraction failed on clock-path slew (0.516 ns at ``core_tree_1_516/A``), the timed ten-switch check passed at ss
   * - the skew stage with the repeater (0f3bf54), from that build's ``17_eco_limits``
     - the stage put ``core_tree_repeater47039`` on ``core_tree_2_83_clk``; final.def 4c711fed…
   * - ``make layout`` at 0f3bf54 from an empty build folder with an empty HOME, four threads
     - the same final DEF and netlist, 22 minutes
   * - ``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,parasitics`` at 0f3bf54
     - every check passed (about 20 minutes); ``runs/signoff.csv`` committed in 8368ae5, which changes no input of the layout
   * - ``check-timing`` and ``check-ten-switch-timed`` at ss, tt and ff on the record's extraction
     - all pass
   * - ``make signoff`` at 8368ae5, beside CI and the hand-off runs
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; every project check passed; 82 minutes
   * - CI, ``bash .ci/run`` in a clean clone with an empty HOME at 2a7cda3 (flow and checks of 0f3bf54)
     - ``make test`` (19 of 19 bench items, coverage and mutants), ``make regress`` (187 of 187 cases) and ``make flow-ci`` pass in 25 minutes
   * - ``make handoff``, ``make check-handoff`` and ``make handoff-held-arcs`` at 8368ae5
     - 17 views and the MANIFEST (commit 8368ae5, tree clean); manifest, pins (448) and arcs (6,784 arcs, largest difference 47.3 ps pessimistic, 0 faults) PASS; ``handoff-held-arcs`` FAIL, 102 faults (below)
   * - ``make flow-layout-picture`` at 8368ae5
     - the README's picture
   * - ``signoff run --release`` alone at 8368ae5
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; report marked as a release run; mutants 26 of 30 and 18 of 20; record 17 of 17 against the committed ``runs/signoff.csv``; the twelve bench runs took 52 s; the DRC deck took 3,453 s; 58 minutes, beside the rebuild below
   * - ``make layout`` at 9b1b552, which changes a comment of the flow settings, from an empty build folder with an empty HOME
     - the same final DEF and netlist as at 0f3bf54, 26 minutes beside the release run
   * - ``make layout`` at d089a2f, which changes two comments of the flow, from an empty build folder with an empty HOME
     - the same final DEF and netlist as at 0f3bf54

Not run on release 1.7: the seed sweep of seeds 1 to 64 over the twelve runs and the variants, and the four-state simulator runs of the bench.

Figures
-------

From ``make signoff`` at 8368ae5 and its project checks, unless marked.

.. code-block:: text

   PASS  slack        102 of 102 items passed, 653 s
   PASS  lvs          11 of 11 items passed, 1454 s
   PASS  clocks       32 of 32 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1877 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tulcan_slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock slew PASS: worst 0.488 ns against 0.500 ns at core_tree_leaf_454/A (func_e1 ss_100C_1v60), 12 mode-corner runs
   sram read PASS: worst slack +0.120 ns (func_e1 ss_100C_1v60, u_tx_proc.t2_ctx[42]$_DFF_P_/D) with 3.0 ns reads
   ten-switch-timed PASS: ss_100C_1v60, ... shortest core_clk high 6.1061 ns and low 6.1009 ns at the mux output, ... 0 timing-check violations outside the first stages ...

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.6
     - eda1785
     - release 1.7
   * - setup slack at ss, func_e1 / func_t1
     - +0.985 / +1.731 ns
     - +0.227 / +0.973 ns
     - +0.290 / +1.036 ns
   * - worst SRAM-read slack with 3 ns reads, ss
     - not measured
     - -0.926 ns (func_e1)
     - +0.120 ns (func_e1)
   * - timed ten-switch check at ss, violations outside the first stages
     - 0
     - 332
     - 0
   * - hold slack at ff
     - +0.067 ns
     - +0.102 ns
     - +0.106 ns
   * - placed standard cells (taps, fill and decap aside)
     - 93,949
     - 93,215
     - 95,851
   * - utilization (the project's check)
     - 47.52%
     - 47.52%
     - 47.48%
   * - power, workload at tt (clock network)
     - 154.4 mW (46.8 mW)
     - 153.9 mW (46.5 mW)
     - 153.9 mW (46.5 mW)
   * - core_clk insertion and skew at ss
     - 3.534 ns, 0.595 ns
     - 3.249 ns, 0.584 ns
     - 3.267 ns, 0.588 ns
   * - clk_bp insertion and skew at ss
     - 2.354 ns, 0.069 ns
     - 1.965 ns, 0.088 ns
     - 1.972 ns, 0.081 ns
   * - clock-path slew, worst tree pin at ss
     - 0.492 ns
     - 0.468 ns
     - 0.488 ns
   * - register clock-pin slew at tt
     - 124.2 ps
     - 130.3 ps
     - 108.9 ps
   * - mux output high / low at ss, timed simulation
     - 6.1052 / 6.1018 ns
     - 6.1058 / 6.1012 ns
     - 6.1061 / 6.1009 ns
   * - latest register sink high at ss / tt / ff, timed simulation
     - 5.784 / 5.912 / 5.996 ns
     - 6.075 / 6.095 / 6.126 ns
     - 6.117 / 6.093 / 6.127 ns
   * - static IR drop, vccd1 / vssd1
     - 1.14 / 1.49 mV
     - 1.14 / 1.03 mV
     - 1.40 / 1.03 mV
   * - coverage, lines / branches
     - 99.1% / 98.9%
     - 99.1% / 98.9%
     - 99.1% / 98.9%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

Open after release 1.7
----------------------

* The sinks' phases are not 6.1 ns high and low at every sink. In the timed simulation the earliest sink's low phase is 6.049 ns at ss and the latest sink's high phase 6.093 ns at tt, and static timing over all 20,116 register sinks at ss gives 6.053 to 6.304 ns. Each is longer than release 1.5's 5.863, 5.979 and 6.049 ns at ss, tt and ff.
* The router ran the vertical part of ``core_tree_2_83_clk`` on met2, although the clock layers are met3 and met4 and the net's global-route guides lie on them. The repeater mends the slew that followed, but the cause in the router was not analysed.
* Setup slack at ss in func_e1 is +0.290 ns (``u_tx_proc.t4_hit5`` to ``u_tx_proc.t5_ctx[47]``), against +0.985 ns in release 1.6. It is met and was not analysed further.
* The twelve bench runs take 52 s, over the sign-off command's aim of 40 s, and mutants over all modules are at their bar (26 of 30).
* ``make handoff-held-arcs`` fails. With the held arcs kept, the core registers come 23 ps later at ss in the scan modes (13 ps in release 1.6), and 102 arcs of the scan-mode models at ss are up to 25 ps optimistic against that flat timing, over the 20 ps tolerance. The check of the views itself passes.

.. code-block:: text

   handoff arcs FAIL: 6784 arcs of 8 models against flat timing, largest difference 45.0 ps, tolerance 20 ps optimistic and 100 ps pessimistic, 102 faults
   scan_shift slow hwy_rx_chan[0] hold: model 1.938 ns, flat 1.961 ns, -24 ps
