Release 1.5: the release run
============================

Release 1.5 is release 1.4's block with spare cells, so that a fault found once the base layers stand can be mended in metal. 101 islands of spare cells stand over the standard-cell area, placed by the flow's spare stage from the committed table ``flow/spares.tsv`` (the plan, Spare cells). The constraints hold the clock paths of every clock to 0.5 ns in every mode, each ``scan_in`` pin has a port buffer, and a repair stage after the last repair round brings early clock gates into core_clk's skew window. The RTL, the pins and the outline are release 1.4's.

The layout is run ``main``, built by ``make layout`` in a clean clone of commit a97689a with an empty HOME. The clone was then brought to b2e2d1e, which adds the skew repair stage (``flow/eco_skew.tcl``) between the last repair round and the finish; ``make layout`` there ran the sign-off extraction of the last repair round, the new stage, the finish and the GDS merge, and found every earlier stage up to date by its inputs' content. A copy of the same stage run on that build's database beforehand gave the same ``17_eco_skew.def`` byte for byte.

.. list-table:: Hashes of the release layout (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - ``final.def``
     - ``266191fb102a030ba369473ec60a5df2edffab5458f3163180c41e20fc5b99e2``
   * - ``final.v``
     - ``656001c102f391971effc8020a37c1bcdbf0af493b08e0c03b6c4c8bc2d1fe36``

The GDS is not hashed, since its structures carry the date of the merge.

Builds before the release
-------------------------

The first three clean builds of release 1.5 each failed one check, and each failure was mended at its cause before the next build.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - commit
     - failed
     - cause and fix
   * - d0fd493
     - the sign-off electrical check's port-buffer item: ``scan_in[1]`` met its first flip-flop with no buffer
     - the scan stitching gave the scan inputs no port buffer, and only hold repair had put a cell there in earlier releases; the stitching now places a ``buf_4`` beside each ``scan_in`` pin (1755a88). The same build had core_clk skew 0.594 ns at ss
   * - 9946cdf
     - the sign-off clocks check: 161.25 ps at tt against 150 ps at ``u_bp_pipe.eastward[48]``, 40 of 19,419 register clock pins over
     - with the new clock-path limit of 0.5 ns in the constraints, the tree builder aimed its leaves at 286 ps at ss in place of the libraries' 143 ps, and clk_bp's leaves took about 40 registers each instead of 18; the builder's aim is set to 0.15 ns in the tool hooks (a97689a)
   * - a97689a
     - the project's clock-tree check: core_clk skew 0.606 ns at ss (func_e1 and func_t1) against 0.6 ns
     - the third routed balance round left ten clock gate pins at 2.841 ns against a latest sink of 3.446 ns; the skew repair stage (b2e2d1e) resized their buffer ``core_tree_1_187`` from ``clkbuf_16`` to ``clkbuf_8``, 0.119 ns later, and left three other buffers whose gates were within 0.59 ns. Skew after routing: 0.589 ns

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``make layout``, clean clone of a97689a, then at b2e2d1e
     - the whole flow from synthesis to GDS, 19.8 minutes of stage time, then the skew repair stage and the stages after it, 3.4 minutes
   * - ``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,parasitics``, on that layout in a second clone at 884be4d
     - every check passed; ``runs/signoff.csv`` written from it and committed as ce5e2a5, and the release clone brought to ce5e2a5, which changes no input of the layout
   * - the project's timing checks on the record run's extraction
     - clock tree, clock-path slew, SRAM input slew and utilization PASS; the same checks ran again in ``make signoff`` (below)
   * - ``make signoff``, sign-off command, in the clone at ce5e2a5
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; the ``record`` check passed 17 of 17 against the committed ``runs/signoff.csv``; the DRC deck took 3,352 s
   * - ``make signoff``, the project's checks
     - scan shift, four-state and ten-switch PASS; clock tree, clock-path slew, SRAM input slew and utilization PASS in all four modes; pin placement PASS (446 of 446 pins equal to the released pin placement) and pin order PASS (the page equals release 1.2's); timed ten-switch PASS at ss, tt and ff; ``make signoff`` ended with status 0 after 74 minutes (4,427 s)
   * - ``signoff run signoff/tulcan_slc.toml --release``, in the same clone at ce5e2a5
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; report marked as a release run; record 17 of 17; 47 minutes, started once ``make signoff``'s own DRC deck had ended, beside its last project checks and a CI run
   * - ``make handoff``, ``make check-handoff``
     - 17 views and the MANIFEST (commit ce5e2a5, tree clean); manifest PASS, pins PASS (448 pins against the LEF, the netlist and 8 models), arcs PASS (6,784 arcs, 0 faults, largest difference 32.1 ps); 9 minutes, beside ``make signoff``
   * - CI, ``bash .ci/run`` in a clean clone with an empty HOME
     - passes at d0fd493 in 19 minutes 20 seconds, at ce5e2a5 in 20 minutes 3 seconds, beside ``make signoff``, and at c9cf536 in 16 minutes 29 seconds, beside the release run; a run at 884be4d failed its lock check only, against an outdated copy of the locked files beside that clone, which was replaced before the run at ce5e2a5; later commits change only documents and records, and in d1023e5 the spare-cell script by refactoring only (its table, report and picture come out byte for byte as before); 3ba3948 puts the hand-off check's held-arc cut and port slack table into one file of procedures that its flat timing and the held-arcs measurement both source, and gives that measurement the target ``make handoff-held-arcs``: the eight flat timing tables of the views' check and the held-arcs tables of release 1.5 came out byte for byte as before
   * - the bench's seed sweep
     - seeds 1 to 64 of the twelve runs, ``+nack_long``, ``+stall_aborts`` and ``+mtp2_quarter`` on release 1.4's RTL with this release's bench (the verification plan, Failures diagnosed at commit 7013cb8): 896 of 896 for the first three groups, 10 of 64 for ``+mtp2_quarter``; on the RTL patched by ``eco/lssu_repeat.patch``, 960 of 960
   * - ``make regress`` and ``make eco-regress``
     - 67 of 121 cases passed and the 54 listed misses failed as listed, on the released RTL; 121 of 121 on the patched copy. The listed-miss rule was seen to fail on a bad input: with the list of misses on the patched copy the target failed with 54 faults ("passes, but is listed as a miss"), and with one miss left out of the list it failed on that case

Figures
-------

From the sign-off command's run in ``make signoff`` unless marked.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - setup slack at ss
     - +0.986 ns (func_e1), +1.732 ns (func_t1), +4.380 ns (scan_shift and scan_capture)
   * - hold slack
     - +0.112 ns at ff (every mode), +0.403 ns at ss (scan_shift, scan_capture)
   * - slack items
     - 102 of 102 (four modes, three corners)
   * - port skew
     - 0.214 ns at worst against 0.5 ns (clk_host at ss); scan_clk 0.240 ns against 1.2 ns
   * - clock-pin slew at tt
     - 117.3 ps against 150 ps, 0 of 19,419 pins over
   * - IR drop
     - 0.063% (1.14 mV) on vccd1 and 0.057% (1.03 mV) on vssd1, at ``u_store0``
   * - power, workload at tt
     - 147.4 mW (clock 41.1 mW, SRAMs 67.1 mW)
   * - DRC, LVS
     - 0 violations (236 rules of the kit's deck; SRAMs as black boxes, density not checked); LVS passes (480,232 instances, 85,972 nets, 448 ports)
   * - coverage
     - lines 98.5% (1,469 of 1,491), branches 98.2% (715 of 728)
   * - mutants
     - 26 of 30 (bar 26), 14 of 20 in control logic (bar 14)
   * - cells, die
     - 66,662 synthesized; 85,112 placed (taps, fill and SRAMs aside), of them 1,556 spare cells and 71 leaf buffers of the spare flip-flops; utilization 46.01% with the spare cells and 45.82% without (the project's check); die 3,178.36 x 2,125.28 um
   * - pins
     - 446 signal pins, each equal in layer and box to the released pin placement (release 1.2's)
   * - core_clk insertion and skew (the project's check)
     - ss 3.459 / 3.486 ns (func_e1 / func_t1), tt 1.932 / 1.950, ff 1.285 / 1.288; skew 0.589, 0.339 and 0.219 ns
   * - clk_bp insertion and skew (the project's check)
     - ss 2.040 ns and 0.103 ns
   * - clock-path slew (the project's check)
     - worst 0.482 ns against the constraints' 0.5 ns, at ``core_tree_1_241/A`` (ss), in all four modes
   * - SRAM input slew (the project's check)
     - worst 0.101 ns at ss (``u_store1.u_sram/din0[11]``), in all four modes, against 0.15 ns
   * - core_clk tree
     - trunk tree: 1 trunk, 8 tap and 75 top buffers, 269 above the leaves, 93 delay cells (48 below level 1, 45 below the top level), 549 leaf buffers, 18 SRAM buffers, 2,220 clock gate copies, 69 leaf buffers of spare flip-flops (and 2 on the clk_host tree); 427 hold buffers (``hold*`` cells) in the final layout
   * - skew repair stage
     - one buffer resized (``core_tree_1_187``, ``clkbuf_16`` to ``clkbuf_8``, +0.119 ns at its ten early gates); worst hold slack unchanged on the stage's parasitics
   * - ten-switch simulation, without delays
     - 10 switches each way with 10 change-backs each, shortest core_clk phase 6.104 ns high and low, 0 scoreboard errors
   * - ten-switch simulation with sign-off delays (``make signoff``)
     - mux output high / low 6.1053 / 6.1017 ns (ss), 6.1060 / 6.1010 (tt), 6.1038 / 6.1032 (ff); latest sink 5.8628 / 6.3442, 5.9785 / 6.2285, 6.0488 / 6.1582; earliest sink 5.9235 / 6.2835, 6.0011 / 6.2059, 6.0531 / 6.1539; no switch phase shorter than steady; 0 timing-check violations outside the synchronizers' first stages; every switch completed, 0 scoreboard errors; PASS at each corner

Spare cells in the final netlist
--------------------------------

``make flow-spare-report`` reads them from the final netlist, by kind, with the nets that each pin reaches: the island's tie nets (``spare_NN_low``, ``spare_NN_high``), the clock net of the island's own leaf buffer, or no net. No spare cell drives a net.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - cell
     - count
     - pins
   * - ``inv_2``
     - 202
     - A: tie low; Y: no net
   * - ``buf_2``
     - 202
     - A: tie low; X: no net
   * - ``nand2_2``
     - 202
     - A, B: tie low; Y: no net
   * - ``nor2_2``
     - 202
     - A, B: tie low; Y: no net
   * - ``xor2_1``
     - 101
     - A, B: tie low; X: no net
   * - ``mux2_2``
     - 101
     - A0, A1, S: tie low; X: no net
   * - ``a22o_2``
     - 101
     - A1, A2, B1, B2: tie low; X: no net
   * - ``dfrtp_1``
     - 142
     - CLK: the clock net of the island's leaf buffer (138 on core_clk, 4 on clk_host); D: tie low; RESET_B: tie high; Q: no net
   * - ``dlygate4sd3_1``
     - 101
     - A: tie low; X: no net
   * - ``diode_2``
     - 101
     - DIODE: no net
   * - ``conb_1``
     - 101
     - HI: the island's tie-high net (it reaches the flip-flops' ``RESET_B`` in the 71 islands that have them); LO: the island's tie-low net

What changed against release 1.4: the spare cells and the leaf buffers of their flip-flops, the clock-path limit in the constraints and the tree builder's leaf aim, the scan input buffers, the skew repair stage, and with them the tree's balance (93 delay cells in place of 74) and the figures above. The RTL and the pins are release 1.4's.

Not run on release 1.5: the metal-only ECO of the LSSU repeat fault (the README, State); coverage and mutants on the patched copy of the RTL.
