Release 1.0: the release run
============================

Release 1.0 is the layout of commit 2ffc113, built as run ``main`` by ``make signoff`` from a clean clone of that commit with an empty HOME, in a folder beside a copy of the reference documents. Later commits change only documents, records, the pin order page (regenerated from this layout) and the tree picture's generator; none is an input of the flow or of the sign-off configuration.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``make signoff``, layout
     - the whole flow to GDS in about 8 minutes, all stages from synthesis
   * - ``make signoff``, sign-off command
     - killed by the machine's out-of-memory handler after 18 minutes, while a second whole sign-off and CI ran beside it; every check that had finished passed (lock, design, size, structure, bench, crossings, antenna, grid, equiv, coverage, placement, gatesim, macros, parasitics, electrical, slack, corners, power, rtl)
   * - ``make signoff``, the project's checks
     - ran on the same layout and on the parasitics that the sign-off command had written: scan shift, four-state and ten-switch PASS; clock-path slew, SRAM input slew and utilization PASS; clock tree FAIL (below); pin order FAIL against the page of run fp9, which a later commit regenerated from this layout (the check then passes)
   * - ``signoff run signoff/tulcan_slc.toml --release -D run=main``
     - SIGNOFF FAIL, 28 checks passed; failed: clocks, record (below)
   * - ``signoff run signoff/tulcan_slc.toml -D run=main --record``
     - in place of the killed part of ``make signoff``, on the same layout and the same configuration (the checkout then at 5ed97b9): SIGNOFF FAIL, 28 checks passed, failed: clocks (the same three slew items); it wrote the 15 figures of ``runs/signoff.csv``
   * - ``make handoff``
     - 14 views and the MANIFEST (commit 2ffc113, tree clean)
   * - ``make check-handoff``
     - manifest PASS (14 files), pins PASS (448 pins against the LEF, the netlist and six models), arcs FAIL on one arc of 5,052 (below)

Figures
-------

From the ``--release`` run unless marked.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - setup slack at ss
     - +0.546 ns (func_e1), +1.291 ns (func_t1), +4.555 ns (scan_shift)
   * - hold slack
     - +0.101 ns at ff, every mode
   * - port skew
     - 0.484 ns at worst against 0.5 ns; clk_host 0.252, clk_bp 0.015, clk_e1 0.457 at ss
   * - clock-pin slew at tt
     - 151.7 ps against 150 ps (8 of 19,277 pins over)
   * - IR drop
     - 0.128% (2.31 mV) on vccd1, 0.127% on vssd1
   * - power, workload at tt
     - 142.9 mW (clock 37.1 mW, SRAMs 67.1 mW)
   * - DRC, LVS
     - 0 violations (236 rules; SRAMs as black boxes, density not checked); LVS passes
   * - coverage
     - lines 98.5%, branches 98.1%
   * - mutants
     - 26 of 30 (bar 26), 15 of 20 in control logic (bar 14)
   * - cells
     - 66,103 synthesized; 81,580 placed standard cells; utilization 45.36% (the project's check)
   * - die
     - 3,178.36 x 2,125.28 um, 6,754,905 um2, at the locked goal
   * - core_clk insertion and skew (the project's check)
     - ss 3.606 / 3.870 ns (func_e1 / func_t1), tt 1.971 / 2.118, ff 1.288 / 1.386; skew 1.264, 0.688 and 0.430 ns
   * - clk_bp insertion and skew (the project's check)
     - ss 2.051 ns and 0.072 ns; tt 1.141 and 0.045; ff 0.761 and 0.033
   * - SRAM input slew (the project's check)
     - worst 0.107 ns at ss, 0.066 at tt, 0.048 at ff, against 0.15 ns
   * - ten-switch simulation
     - 10 switches each way with 10 change-backs each, shortest core_clk phase 6.104 ns high and low, 0 scoreboard errors

Open, with the report lines
---------------------------

* ``clocks``: ``fail slew/func_e1/tt_025C_1v80: 151.7 ps (at most 150), u_rx_link.u_ack_table.g_row[6].row[14]$_DFF_PP0_/CLK; 8 of 19277 pins over``, the same in func_t1 and scan_shift.
* ``record``: ``fail power_mw: 142.86, recorded as 132.49``, ``excepted_endpoints: 976, recorded as 1004``, ``timed_endpoints: 1.5344e+05, recorded as 1.4984e+05``: the record was that of run fp9; the ``--record`` run of this layout wrote it again, and ``runs/signoff.csv`` now holds the release's figures.
* The project's clock-tree check: ``clock tree FAIL: core_clk insertion 3.870 ns (func_t1 ss_100C_1v60, limit 3.8) skew 1.264 ns (func_e1 ss_100C_1v60, limit 0.6)``.
* ``check-handoff``: ``scan_shift slow hwy_rx_chan[0] hold: model 2.506 ns, flat 2.526 ns, -20 ps``, 0.1 ps past the 20 ps that a model may ask less than flat timing.
* The bench's resets run with seed 50 (the verification plan).

Each stands in ``signoff/pending`` with its figure.
