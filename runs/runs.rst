Runs
====

Each row is one run of the flow, named as in ``build/flow/NAME``. Up to run ``blk`` the runs end at placement: slack is the worst setup (WNS) and hold slack at ss_100C_1v60 after placement and repair, with scan flip-flops, clock gates, 5% OCV and the specification's uncertainties, and ideal clocks (no tree yet), and the area is the synthesized area with the macros. From run ``fp1`` on the runs reach a GDS: slack is the sign-off command's, on its own extraction with propagated clocks (worst setup at ss in each mode, worst hold or removal over all modes and corners), DRC is the router's count and the kit's deck where it ran, and the area is the routed cell area with taps and macros. TNS is the sum over failing endpoints in func_e1. Overflow is from global routing. Utilization is cells, taps and macros over the core. Cells are the standard cells of the final netlist (taps and fill left out), recorded from run fp9 on; n/r marks runs whose count was not recorded.

.. list-table::
   :header-rows: 1
   :widths: 8 10 11 11 11 8 9 9 8 9 8 8

   * - run
     - source
     - stage reached
     - WNS func_e1 (ns)
     - WNS func_t1 (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - util.
     - cells
   * - main
     - tree at 7f456da, depth 32
     - placement
     - -0.224
     - +0.522
     - -0.273
     - +0.141
     - 0 (tightest 120%)
     - not run
     - 2.661
     - 45.2%
     - n/r
   * - d16
     - 3cd752f
     - placement, global route
     - +0.342
     - +1.088
     - 0
     - +0.155
     - 0 (tightest 130%)
     - not run
     - 2.628
     - 44.5%
     - n/r
   * - fix1
     - tree at 3cd752f with the transmit fixes
     - placement
     - +0.071
     - +0.817
     - 0
     - +0.154
     - not run
     - not run
     - 2.638
     - 44.8%
     - n/r
   * - ci-e592862
     - e592862, clean clone, as CI runs it
     - placement, global route
     - +0.044
     - +0.790
     - 0
     - +0.146
     - 0 (tightest 141%)
     - not run
     - 2.674
     - 45.5%
     - n/r
   * - rxfix5
     - 57ea1e2
     - placement
     - -0.908
     - -0.162
     - not read
     - +0.150
     - not run
     - not run
     - not read
     - 45.5%
     - n/r
   * - rt2
     - d0fc3a0 (setup repair after global placement), also run as CI runs it from a clean clone
     - placement, global route
     - +0.716
     - +1.462
     - 0
     - +0.147
     - 119 (tightest 160%)
     - not run
     - 2.675
     - 45.5%
     - n/r
   * - blk
     - soft blockages over the macro gaps, on d0fc3a0
     - placement, global route
     - +0.732
     - +1.478
     - 0
     - +0.143
     - 0 (tightest 120%)
     - not run
     - 2.675
     - 45.3%
     - n/r
   * - fp1
     - e4a1e68, core 3,120 x 2,080 um
     - GDS, sign-off (without DRC)
     - -1.525
     - -0.779
     - -266.7
     - -0.443 (removal, scan_shift)
     - 0
     - router 0; deck not run
     - not read
     - 46.2% placed
     - n/r
   * - fp2
     - 527371b on the old outline, repair by sign-off mode
     - routed and repaired (stopped before fill)
     - +0.429 (flow's reading)
     - +1.175 (flow's reading)
     - 0
     - +0.124 (flow's reading)
     - 0
     - router 0
     - 2.990
     - 46.1%
     - n/r
   * - fp3
     - 527371b, frozen core 3,158.36 x 2,105.28 um
     - GDS, sign-off
     - met (72 of 72 slack items)
     - met
     - 0
     - met
     - 0
     - router 0; deck in the record
     - 3.017
     - 45.4%
     - n/r
   * - fp4
     - c4e9e19, port buffers
     - GDS, sign-off (stopped in DRC; electrical failed on ``scan_out[6]``)
     - met (72 of 72)
     - met
     - 0
     - met
     - 0
     - router 0; deck not finished
     - 3.011
     - 45.3%
     - n/r
   * - fp5
     - 5b90879, cell LEF with SET_B as one port
     - GDS; not signed off
     - +0.553 (flow's reading)
     - +1.298 (flow's reading)
     - 0
     - +0.115 (flow's reading)
     - 0
     - router 0
     - 3.015
     - 45.4%
     - n/r
   * - fp6
     - 156cbd4 (RTL 584e51b), resynthesized
     - GDS, sign-off (stopped after DRC; electrical failed on 18 bus outputs)
     - met (72 of 72)
     - met
     - 0
     - met
     - 0
     - router 0; deck: npc.2 2, ct.1_b 0
     - 3.001
     - 45.1%
     - n/r
   * - fp7
     - 559547b, port buffers by their pins
     - GDS, sign-off (stopped in DRC; electrical failed behind hold buffers)
     - met (72 of 72)
     - met
     - 0
     - met
     - 0
     - router 0; deck not finished
     - 3.017
     - 45.4%
     - n/r
   * - fp8
     - b6f34dd, limits after hold, last round
     - GDS, sign-off (stopped in DRC)
     - met (72 of 72)
     - met
     - 0
     - met
     - 0
     - router 0; deck not finished
     - 3.017
     - 45.4%
     - n/r
   * - fp9
     - 17d8bd7, and2_0 barred
     - GDS, whole sign-off
     - +0.637
     - +1.383
     - 0
     - +0.103 (ff)
     - 0
     - router 0; deck 0
     - 3.032
     - 45.6%
     - 84,487
   * - ct1
     - b3276fd + planned core_clk tree (first)
     - GDS, sign-off timing subset
     - -0.544
     - -0.544
     - -27.080
     - +0.107
     - 0
     - router 0
     - 3.025
     - 45.5%
     - 81,415
   * - ct2
     - ct1 + clock port nets to the builder
     - GDS, sign-off timing subset
     - +0.154
     - +0.154
     - 0 (scan_shift recovery -1.340)
     - +0.108
     - 0
     - router 0
     - 3.028
     - 45.5%
     - 81,640
   * - ct3
     - ct2 + spaced upper tree nets
     - GDS, sign-off timing subset
     - +0.333
     - +0.333
     - 0 (scan_shift recovery -0.241)
     - +0.109
     - 0
     - router 0
     - 3.024
     - 45.5%
     - 81,490
   * - ct10
     - timer-balanced tree, own reset buffer
     - GDS, sign-off timing subset
     - -0.834
     - -0.834
     - -66.810
     - +0.096
     - 0
     - router 0
     - 3.026
     - 45.5%
     - 82,206
   * - ct12
     - balancing dropped, scan_clk delay cells
     - GDS, sign-off timing subset
     - +1.120
     - +1.142
     - 0
     - +0.105
     - 0
     - router 0
     - 3.022
     - 45.5%
     - 80,872
   * - ct13
     - ct12 + synchronizer gates by the pins
     - GDS, sign-off timing subset
     - +0.448
     - +1.194
     - 0
     - +0.090
     - 0
     - router 0
     - 3.017
     - 45.4%
     - 80,363
   * - ct14
     - fan-out buffers, four levels
     - GDS, sign-off timing subset
     - +0.525
     - +1.271
     - 0
     - +0.054
     - 0
     - router 0
     - 3.014
     - 45.3%
     - 80,144
   * - ct15
     - ct14 + SRAM input drivers (b7f6415)
     - GDS, sign-off timing subset
     - +0.982
     - +1.728
     - 0
     - +0.103
     - 0
     - router 0
     - 3.024
     - 45.5%
     - 82,089
   * - main
     - 2ffc113, release 1.0, clean clone
     - GDS, whole sign-off (--release)
     - +0.546
     - +1.291
     - 0
     - +0.101 (ff)
     - 0
     - router 0; deck 0
     - 3.016
     - 45.4%
     - 81,580

   * - bal4
     - two routed balance rounds on the layout tool's extraction
     - GDS, sign-off timing subset
     - n/r
     - n/r
     - 0
     - n/r
     - 0
     - router 0
     - n/r
     - n/r
     - n/r
   * - bal6
     - balance on the sign-off extraction, RTL of 41902a6
     - GDS, sign-off subset with --record
     - +0.614
     - n/r
     - 0
     - +0.107 (ff)
     - 0
     - router 0
     - 3.052
     - 46.0%
     - n/r
   * - main
     - 10eb3d9, release 1.1, clean clone
     - GDS, whole sign-off
     - +0.471
     - +1.215
     - 0
     - +0.105 (ff)
     - 0
     - router 0; deck 0
     - 3.050
     - 45.9%
     - 85,060
   * - main
     - d7c2448, release 1.2 (release 1.1's layout, scan_capture added), clean clone
     - GDS, whole sign-off, release bars
     - +0.471
     - +1.215
     - 0
     - +0.105 (ff)
     - 0
     - router 0; deck 0
     - 3.050
     - 45.9%
     - 85,060
   * - tr1
     - trunk tree, attempt 1, on the placement of 10eb3d9
     - GDS, sign-off timing subset and power
     - +0.443
     - +1.189
     - 0
     - +0.108 (ff)
     - n/r
     - n/r
     - n/r
     - 45.5%
     - n/r
   * - tr2
     - trunk tree, attempt 2, on the placement of 10eb3d9
     - GDS, sign-off timing subset and power
     - +0.655
     - +1.401
     - 0
     - +0.103 (ff)
     - n/r
     - n/r
     - n/r
     - 45.5%
     - n/r
   * - tr3
     - trunk tree, attempt 3, on the placement of 10eb3d9
     - GDS, sign-off timing subset and power
     - +0.433
     - +1.179
     - 0
     - +0.109 (ff)
     - n/r
     - n/r
     - n/r
     - 46.1%
     - n/r
   * - a1
     - clock mux attempt 1, 667f369
     - GDS, sign-off timing subset
     - +0.602
     - +1.348
     - 0
     - +0.112 (ff)
     - n/r
     - n/r
     - n/r
     - 45.9%
     - 85,959
   * - a2
     - clock mux attempt 2, b1bf3c6
     - GDS, sign-off slack and electrical
     - +0.559
     - +1.305
     - 0
     - +0.105 (ff)
     - n/r
     - n/r
     - n/r
     - 45.8%
     - 83,768
   * - a3
     - clock mux attempt 3, 3fdd069
     - GDS, sign-off timing subset
     - +0.596
     - +1.342
     - 0
     - +0.115 (ff)
     - n/r
     - n/r
     - n/r
     - 46.0%
     - 85,954
   * - a4
     - attempt 3 with a buf_12 root and lighter clock gates, 7b23914
     - GDS, sign-off slack and electrical, record figures
     - +0.416
     - +1.134
     - 0
     - +0.117 (ff)
     - n/r
     - n/r
     - 2.996
     - 46.2%
     - 85,733
   * - main
     - a3b606d, release 1.3 (run a4 with the SRAM drivers locked), clean clone
     - GDS, whole sign-off, release bars
     - +0.786
     - +1.532
     - 0
     - +0.108 (ff)
     - 0
     - router 0; deck 0
     - 2.999
     - 46.3%
     - 85,803
   * - pins
     - release 1.3's flow with the pins fixed at release 1.2's places (star tree), 1eafbc0's floorplan
     - GDS, tree balance only
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - pinsA
     - as ``pins``, global routing keeping 40% of met4 and 20% of met3 free in the cluster channel
     - GDS, tree balance only
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - pinsB
     - as ``pins``, 60% of met4 and 30% of met3 kept free there
     - second routed balance round (stopped)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - pinsT
     - the trunk tree with ``pinsA``'s channel share
     - GDS, sign-off slack and electrical, clock-tree check
     - n/r
     - n/r
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - pinsT2
     - the trunk tree, no channel share (410f42c's settings, 7 threads)
     - GDS, sign-off slack, electrical and clocks
     - +0.794
     - +1.540
     - 0
     - +0.115 (ff)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - main
     - 410f42c, release 1.4 (run pinsT2 with 8 threads), clean clone
     - GDS, whole sign-off, release bars
     - +0.794
     - +1.540
     - 0
     - +0.115 (ff)
     - 0
     - router 0; deck 0
     - 2.965
     - 45.8%
     - 83,439

   * - sp1
     - release 1.4 with 101 spare-cell islands (16 cells each) and the spare flip-flops as sinks of the planned trees
     - first routed balance round (stopped)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - sp2
     - as ``sp1``, the spare flip-flops on the nearest leaf buffer's net
     - placement balance (stopped)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 44.5% placed
     - n/r
   * - main
     - release 1.5: spare cells, clock paths at 0.5 ns, scan input buffers, builder's leaf aim 0.15 ns (a97689a), skew repair stage (b2e2d1e), clean clone
     - GDS, whole sign-off, release bars
     - +0.986
     - +1.732
     - 0
     - +0.112 (ff)
     - 0
     - router 0; deck 0
     - 2.981
     - 46.0%
     - 85,112
   * - main
     - release 1.6: the RTL of ten mends, tap load 0.32 pF (d76807d), clean clone at e25c920, skew repair stage at f9aa1e1
     - GDS, whole sign-off
     - +0.985
     - +1.731
     - 0
     - +0.067 (ff)
     - 0
     - router 0; deck 0
     - 3.082
     - 47.5%
     - 93,949
   * - main
     - the host link's cut-unit mend (72b9bd8), trunk inverter pair, at 8f6b833 (synthesis of the clean ``inv_16`` trial kept)
     - GDS, whole sign-off
     - +0.281
     - +1.027
     - 0
     - +0.109 (ff)
     - 0
     - router 0; deck 0
     - 3.078
     - 47.5%
     - 93,916
   * - main
     - core tree taps as inverter pairs (5f2011f), ECO repair with 5% limit margins (cb55868), clean clone at eda1785
     - GDS, whole sign-off, release bars
     - +0.227
     - +0.973
     - 0
     - +0.102 (ff)
     - 0
     - router 0; deck 0
     - 3.081
     - 47.5%
     - 93,215
   * - main
     - SRAM reads timed at 3 ns from placement on (edd506e), clean clone
     - GDS, sign-off record
     - +0.289
     - n/r
     - 0
     - +0.105 (ff)
     - 0
     - router 0; deck not run
     - 3.079
     - 47.5%
     - n/r
   * - main
     - release 1.7: the same with a repeater on the long core-tree net (0f3bf54), clean clone and an empty build folder
     - GDS, whole sign-off, release bars
     - +0.290
     - +1.036
     - 0
     - +0.106 (ff)
     - 0
     - router 0; deck 0
     - 3.079
     - 47.5%
     - 95,851

Runs ct1 to ct15 and a1 to a3 ran the sign-off command's parasitics, electrical, slack and clocks checks only (the timing subset); their clock-tree figures are in the record of the core clock tree and in that of the clock mux. Their overflow is 0: global routing wrote no congestion report and detailed routing ended without violations.

The figures of the release layout are also in ``runs/signoff.csv``, which the sign-off command writes with ``--record`` (run ``main`` of release 1.7, built at 0f3bf54, recorded in 8368ae5). The first three layouts of release 1.7 (at 8f6b833, eda1785 and edd506e) each failed one of the project's checks, and the release record of release 1.7 gives the check and its figure. The trials of the SRAM read delay (in the ECO rounds alone, and from placement on, each a whole ``make layout`` from eda1785's inputs) are in the same record. The first three clean builds of release 1.5 (at d0fd493, 9946cdf and a97689a, each as run ``main``) are in the release record of release 1.5, with the check that each failed. The builds of release 1.6 before the release layout (at d76807d, e25c920 and 0e3f9ad, each as run ``main``) are in the release record of release 1.6. The trials of the trunk's front inverter for release 1.7 (``inv_4``, ``inv_6`` and ``inv_8``, each a whole ``make layout`` as run ``main`` in a clone of its own, and release 1.6's layout rebuilt at 1c77feb for comparison) reached the GDS without a sign-off run, and their phases at the sinks are in the release record of release 1.7.

Records
-------

.. toctree::

   first_placement
   fifo_depth
   transmit_fixes
   landing_placement
   setup_repair
   first_full_pass
   signoff_fp9
   clock_tree
   release_1_0
   release_1_1
   release_1_2
   clock_mux
   release_1_3
   release_1_4
   release_1_5
   release_1_6
   release_1_7
