Release 1.7: the release run
============================

Release 1.7 mends one fault of release 1.6's RTL in the host link and changes the driver of the core clock trunk. Both go into one new layout, run ``main``, built by ``make layout`` at commit 8f6b833 with an empty HOME and four threads, because the RTL change moves synthesis and placement. It was built in the clean clone of the ``inv_16`` trial, where make kept the trial's synthesis, whose inputs 8f6b833 does not change, and ran every stage from the floorplan again. Later commits change the testbench, documents and records only; be111a4 changes the bench after the sign-off runs, with equal logs (What ran). The pins, the outline, the spare-cell table and the modes are release 1.6's.

.. list-table:: Hashes of the release layout (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - ``final.def``
     - ``8785765c9c28fe0073bdbd9dcc98fcb654d3990e87407b25d082df71cc0d62c2``
   * - ``final.v``
     - ``73b5c39d3725978244171fecf632e4c059cd11e4ba4ece87de3eae6fe80ebb55``

The GDS is not hashed, since its structures carry the date of the merge. Release 1.7 is not signed off: two of the project's checks fail on this layout (Figures, below), and release 1.6 stays the last signed-off layout.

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

The smaller fronts drive the ``clkinv_16``'s 0.038 pF with a slow ramp and overshoot, so the low phase becomes the short one. ``inv_16`` gives the longest shortest phase at every corner and is taken. The phases still spread over about 0.12 ns at ss from sink to sink, so some sinks' high or low phase stays under 6.1 ns (State, below). The latest sink's rising arrival at ss fell from 3.436 ns to 3.240 ns. The front loads only the mux's ``buf_12``, behind the mux output. The mux output's high phase still differs by up to 2.2 ps between these layouts, with the routes of the mux's own nets, and in the release layout its low phase at ss falls 0.3 ps under 6.1 ns (Figures).

Test
----

The regression run ``flush`` of the testbench (the verification plan, Runs) reproduces the fault: on channel 222 a 67-octet unit is cut by a 40 ns host reset after the host has its first two data words, host-out is held for 30 us, and three units end behind the held status word. Three more host resets in traffic with host-out stalls follow. On the RTL of commit 1c77feb every one of seeds 1 to 40 fails, for example seed 1::

   ERROR cycle 7505: channel 147: no status word a000f8c6 (STATUS_DROPPED, STATUS_LOST) for unit 61890f814a7aad74e300e0f6..., which the flush closed, though unit d180d1d21e9e9758a817a36b..., which ended behind it, is missing

With the mend seeds 1 to 40 pass, and ``make regress`` passes 187 of 187 cases. Seeds 1 to 8 are regression cases.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``make layout`` with ``inv_4``, ``inv_6``, ``inv_8`` and ``inv_16`` as the trunk's front inverter, each in a clean clone of 49bc87b (``inv_4`` as committed there, the others with the setting edited), an empty HOME and 4 or 7 threads; and at 1c77feb (release 1.6's layout)
     - all reached the GDS, the ``inv_16`` trial in 24 minutes with synthesis; the release 1.6 rebuild gave the final DEF of release 1.6 (sha256 618e96e2…) again
   * - ``make layout`` at 8f6b833 in the clone of the ``inv_16`` trial, an empty HOME, 4 threads
     - synthesis kept (its inputs unchanged), the floorplan to GDS in 19 minutes; the final DEF equals that of the ``inv_16`` trial bit for bit
   * - ``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,parasitics`` in the same clone at 8f6b833
     - every check passed (about 21 minutes); ``runs/signoff.csv`` written from it and committed in 78c544b, which changes no input of the layout
   * - ``make signoff`` in the same clone at 78c544b
     - stopped by hand after about 25 minutes, when the checkout moved to dc1cf5f under it (the bench's ``flush`` run), so that its checks would not mix two commits
   * - ``make signoff`` and ``signoff run --release`` side by side in the same clone at dc1cf5f
     - the kernel's out-of-memory killer stopped both runs of the sign-off command (about 11 GB each) after 18 checks of ``make signoff`` and 20 of the release run had passed. ``make signoff`` then ran the project's checks, which all passed but two: clock-path slew (``clock slew FAIL: worst 0.511 ns against 0.500 ns at core_tree_2_75/A (func_e1 ss_100C_1v60)``) and the timed ten-switch check at ss (``ten-switch-timed FAIL, 3950 phases under 6.1 ns at the mux output``); make ended with an error
   * - ``signoff run --release`` alone in the same clone at dc1cf5f
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; report marked as a release run; mutants 26 of 30 and 18 of 20; record 17 of 17 against the committed ``runs/signoff.csv``; the DRC deck took 2,717 s; 46 minutes
   * - ``make handoff``, ``make check-handoff`` in the same clone at dc1cf5f
     - 17 views and the MANIFEST (commit dc1cf5f, tree clean); manifest, pins (448 pins against the LEF, the netlist and 8 models) and arcs (6,784 arcs, largest difference 12.0 ps, 0 faults) PASS; 8 min 25 s, beside the release run
   * - ``make signoff`` alone in the same clone at 8febf76, which adds documents and records only
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; mutants 26 of 30 and 18 of 20; the DRC deck took 2589 s. The project's checks gave the same results as at dc1cf5f: all pass but the clock-path slew and the timed ten-switch check at ss; status 2 after 60 minutes
   * - ``make regress`` on the cases ``flush`` 1 to 8, ``workload`` 1 and ``resets`` 1 at be111a4, which moves the flush run's channel set-up into ``bring_up``
     - 10 of 10 pass; every log equals that of CI at 31ddf8f, apart from the simulator's time and speed lines. The sign-off runs were not repeated on this bench
   * - CI, ``bash .ci/run`` in a clean clone with an empty HOME at 31ddf8f
     - ``make test`` (19 of 19 bench items, coverage and mutants), ``make regress`` (187 of 187 cases) and ``make flow-ci`` pass in 25 minutes, beside the release run

Not run on release 1.7: ``make handoff-held-arcs``, the seed sweep of seeds 1 to 64 over the twelve runs and the variants, and the four-state simulator runs of the bench. The lower tap load of the tree plan that would halve the tap group of ``core_tree_tap1_7``, and a new route of the clock mux's nets, were not tried.

Figures
-------

From the release run and ``make signoff``'s project checks, both at dc1cf5f, unless marked.

.. code-block:: text

   PASS  slack        102 of 102 items passed, 686 s
   PASS  clocks       32 of 32 items passed, 1392 s
   PASS  lvs          11 of 11 items passed, 1330 s
   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  drc          3 of 3 items passed, 2717 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tulcan_slc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   clock slew FAIL: worst 0.511 ns against 0.500 ns at core_tree_2_75/A (func_e1 ss_100C_1v60), 12 mode-corner runs; 13 pins over their limit in 4 mode-corner runs
   clock tree PASS: core_clk insertion 3.342 ns (func_t1 ss_100C_1v60, limit 3.8) skew 0.550 ns (func_t1 ss_100C_1v60, limit 0.6); clk_bp insertion 1.973 ns (func_e1 ss_100C_1v60, limit 3.0) skew 0.086 ns (func_e1 ss_100C_1v60, limit 0.5)
   ten-switch-timed FAIL, 3950 phases under 6.1 ns at the mux output: ss_100C_1v60, ... shortest core_clk high 6.1073 ns and low 6.0997 ns at the mux output, high 6.0660 ns and low 6.1410 ns at the early sink when steady ..., high 5.9775 ns and low 6.2295 ns at the late sink when steady ...
   ten-switch-timed PASS: tt_025C_1v80, ... shortest core_clk high 6.1059 ns and low 6.1011 ns at the mux output, ... high 6.0391 ns and low 6.1679 ns at the late sink when steady ...
   ten-switch-timed PASS: ff_n40C_1v95, ... shortest core_clk high 6.1036 ns and low 6.1034 ns at the mux output, ... high 6.0955 ns and low 6.1115 ns at the late sink when steady ...

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.6
     - release 1.7
   * - setup slack at ss, func_e1 / func_t1
     - +0.985 / +1.731 ns
     - +0.281 / +1.027 ns
   * - hold slack at ff
     - +0.067 ns
     - +0.109 ns
   * - synthesized cells (the sign-off's count)
     - 73,910
     - 73,947
   * - placed standard cells (taps, fill and decap aside)
     - 93,949
     - 93,916
   * - utilization (the project's check)
     - 47.52%
     - 47.47%
   * - power, workload at tt (clock network)
     - 154.4 mW (46.8 mW)
     - 153.8 mW (46.6 mW)
   * - core_clk insertion and skew at ss (the project's check)
     - 3.534 ns, 0.595 ns
     - 3.342 ns, 0.550 ns
   * - clk_bp insertion and skew at ss
     - 2.354 ns, 0.069 ns
     - 1.973 ns, 0.086 ns
   * - clock-path slew, worst tree pin at ss
     - 0.492 ns (``core_tree_2_87/A``)
     - 0.511 ns (``core_tree_2_75/A``), over 0.5 ns
   * - register clock-pin slew at tt
     - 124.2 ps
     - 129.0 ps
   * - mux output high / low at ss, timed simulation
     - 6.1052 / 6.1018 ns
     - 6.1073 / 6.0997 ns
   * - latest register sink high at ss / tt / ff, timed simulation
     - 5.784 / 5.912 / 5.996 ns
     - 5.978 / 6.039 / 6.096 ns
   * - static IR drop, vccd1 / vssd1
     - 1.14 / 1.49 mV
     - 1.14 / 1.03 mV
   * - skew repair stage
     - 93 buffers resized, 3 moved to ``clkbuf_16``
     - nothing resized (skew 0.549 ns before the stage)
   * - coverage, lines / branches
     - 99.1% / 98.9%
     - 99.1% / 98.9%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

Open after release 1.7
----------------------

Two of the project's checks fail on this layout, so release 1.7 is not signed off.

* Clock-path slew. The tap buffer ``core_tree_tap1_7`` drives its 13 loads with 0.510 to 0.511 ns of slew at ss, over the 0.5 ns that the constraints give every clock path. The mended RTL moved placement, and with it the tree plan gave this tap group a load that the plan's limit of 0.32 pF a tap still allows. The same group reached 0.529 ns in the ``inv_4`` trial, so the front inverter is not its cause. A lower tap load limit, which halves the group, was not run.
* The mux output's low phase at ss. The timed simulation gives 6.0997 ns, 0.3 ps under 6.1 ns, because the router gave the source inverter ``u_source_e1`` 4.34 fF of output wire (1.16 fF in release 1.6) and the combining gate 3.21 fF (2.29 fF). The static figures with an ideal edge at ss: the falling edge at the mux output 3.7 ps later than the rising one, against 1.5 ps on release 1.6's layout rebuilt at 1c77feb. The mux's nets were not routed again.

The sinks' phases are 6.1 ns neither high nor low at every sink. At the two simulated sinks the high phase is under 6.1 ns at every corner, and static timing gives some sinks a low phase under 6.1 ns at ss (6.026 ns at worst). Setup slack at ss in func_e1 fell from +0.985 to +0.281 ns, at ``u_tx_proc.t4_hit5`` to ``u_tx_proc.t5_ctx[47]``, and was not analysed further.
