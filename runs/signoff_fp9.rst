Sign-off of run fp9
===================

The whole sign-off ran on the layout of run ``fp9`` (flow at commit 17d8bd7) from a checkout of commit 17d8bd7, as ``signoff run signoff/tulcan_slc.toml -j 8 -D run=fp9 --record``. It took 51 minutes on the shared machine, most of it in the kit's DRC deck. The lines of its report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  bench        19 of 19 items passed, 189 s
   PASS  crossings    9 of 9 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  grid         7 of 7 items passed, 656 s
   PASS  parasitics   3 of 3 items passed, 754 s
   PASS  electrical   28 of 28 items passed, 758 s
   PASS  slack        72 of 72 items passed, 775 s
   PASS  antenna      1 of 1 items passed, 783 s
   PASS  rtl          6 of 6 items passed, 783 s
   PASS  gatesim      24 of 24 items passed, 784 s
   PASS  corners      15 of 15 items passed, 809 s
   PASS  macros       11 of 11 items passed, 832 s
   PASS  placement    4 of 4 items passed, 878 s
   PASS  power        5 of 5 items passed, 884 s
   PASS  clocks       27 of 27 items passed, 1136 s
   PASS  exceptions   3 of 3 items passed, 1137 s
   PASS  constrained  26 of 26 items passed, 1137 s
   PASS  sdc          33 of 33 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  lvs          11 of 11 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 3179 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tulcan_slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run:

.. code-block:: text

   bench_rx_bytes_per_cycle=1
   bench_tx_bytes_per_cycle=1
   synth_cells=66901
   die_area_um2=6.7549e+06
   core_area_um2=6.6397e+06
   cell_area_um2=1.0501e+06
   wire_length_um=6.6001e+06
   power_mw=132.49
   period_ns=12.207
   setup_slack_ns=0.63742
   hold_slack_ns=0.10291
   timed_endpoints=1.4984e+05
   exceptions=28
   excepted_endpoints=1004
   max_delays_ns=55.16

The project's own checks ran on the same layout and the sign-off's parasitics (``make check-netlist`` and ``make check-timing`` with the variables that ``make signoff`` passes):

.. code-block:: text

   scan-shift PASS: 8 chains of 2408 to 2409 flops (19269), at least 2199 bits of each in order, scan_out low outside test mode
   four-state PASS: 0 of 170 control output bits unknown in 1297 samples over 2000 ns from the release of the resets
   ten-switch PASS: 10 E1-to-T1 and 10 T1-to-E1 switches, 10 change-backs from E1 and 10 from T1, 36 clock stops, shortest core_clk high 6.104 ns and low 6.104 ns, after each switch at least 70 highway bytes and 15 host words, 0 scoreboard errors
   clock tree FAIL: core_clk insertion 6.378 ns (func_t1 ss_100C_1v60, limit 3.8) skew 0.553 ns (func_e1 ss_100C_1v60, limit 0.6); clk_bp insertion 2.078 ns (func_e1 ss_100C_1v60, limit 3.0) skew 0.021 ns (func_e1 ss_100C_1v60, limit 0.5)
   clock slew PASS: worst 0.440 ns against 1.500 ns at clkbuf_0_scan_clk/A (func_e1 ss_100C_1v60), 9 mode-corner runs
   utilization PASS: 45.61% of the core (band 40.0% to 50.0%)

The sign-off command gives SIGNOFF PASS, with the DRC deck clean (density not checked, the SRAMs black boxes) and LVS clean. The per-mode worst slacks at ss are +0.637 ns (func_e1), +1.383 ns (func_t1) and +2.223 ns (scan_shift); the worst hold is +0.103 ns at ff in every mode. The project's clock-tree check fails on core_clk insertion at the slow corner, so the design is not signed off: that check stands in ``signoff/pending`` under ``check-clock-tree``. The command's own ``clock_latency_ns`` figure (6.578 ns) agrees with it.
