Release 1.6: the release run
============================

Release 1.6 mends ten faults of release 1.5's RTL and lays the block out anew. The pins, the outline, the spare-cell table and the modes are release 1.5's. The RTL now allocates a segment released into an empty store, keeps room in the store for unnumbered units, unlinks sent S and U frames at once, ends a receive unit that a ``CHANNEL_MODE`` write meets with its own status word, applies both halves of an initialization at one point, holds a retransmission request until the next rewind point, counts the ticks of a time-out in a saturating count of its own, starts a LAPD resend at the rewinding flag, keeps flushed numbers outstanding, and takes the other domain's reset through a synchronizer in each half of the host link. The LSSU repeat fault of release 1.5 is mended in the RTL too (commit 6c36269), so ``eco/lssu_repeat.patch`` is no longer applied.

The layout is run ``main``, built by ``make layout`` in a clean clone of commit e25c920 with an empty HOME, and brought to f9aa1e1 through two changes of the skew repair stage (below). Later commits change the testbench, documents and records only.

.. list-table:: Hashes of the release layout (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - ``final.def``
     - ``618e96e2c3fcddbd1de88720664da724e2c361c9c94623c6066758dd711fbaf3``
   * - ``final.v``
     - ``40d470c1f991d06acd9d6a3b699aa3d4e229e1cf2a8e5d2669e47be75556ada1``

The GDS is not hashed, since its structures carry the date of the merge.

Mends
-----

Each fault was first shown by a test of the project's testbench that fails on the RTL of commit 6c36269 (see Failures diagnosed at commit 6c36269, below) or, for the reset crossings, by a static check of the netlist. ``store``, ``resend`` and ``reinit`` are regression runs (``make regress``), because the sign-off command takes at most twelve bench runs.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - fault
     - mend
     - test that failed before
   * - a segment released into an empty store is not the one allocated, so a queued unit of another channel is overwritten
     - 675e5fd
     - ``store``, segment reuse: 128 units, one of sixteen parked channels' units swept across a release
   * - a ``CHANNEL_MODE`` write that meets a receive unit merges it into the next one
     - 58c4825, 72d3cca
     - ``reinit``, held and open units: ``ERROR cycle 3228: channel 143: data word 6eb26ff1, expected 1d9362d9`` (seed 1)
   * - an initialization to MTP2 sends a FISU of neither state first
     - 3639990
     - ``reinit``, open MTP2 channels: ``ERROR cycle 22043: channel 71: sent ff7f00: FIB 0, expected 1`` (seed 1)
   * - two negative acknowledgements or REJ frames before the retransmission cancel it
     - 1d28c20
     - ``resend``, parts ``nack`` and ``reject``
   * - a LAPD time-out due again at the next flag stops the transmitter
     - 1d28c20, 6ab3543
     - ``resend``, part ``lapd_timeout``; ``retransmit`` 1; ``t1`` 26, 47 and 52
   * - time-outs up to 16 ticks late, or never
     - 1d28c20
     - ``resend``, parts ``long_msu`` and ``fast_ticks``
   * - sent S and U frames keep their segments behind an unacknowledged I frame
     - 675e5fd
     - ``store``, unnumbered release
   * - no room for an acknowledgement once numbered units fill the store
     - 675e5fd
     - ``store``, reserve: two LAPD channels back to back
   * - more than 127 numbers outstanding after ``FLUSH_QUEUE``
     - 1d28c20
     - ``resend``, parts ``flush_mtp2`` and ``flush_lapd``
   * - the other domain's reset asserts a host-link half between its clock edges
     - 3701b17
     - ``make check-reset-domains`` (d98c8f4): 142 registers on the synthesized netlist of 6c36269, 84 of the core cleared by ``rst_host_n`` and 58 of the host cleared by ``rst_core_n``; PASS with 2 first stages after the mend

The interface and the plan state the rules that the mends make true (b7d6954, c9501bb, 2113d90, 7b321c3, 5090cbe). The bench follows them (fd485a9, e65814c, 7a947f4).

Builds before the release
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - commit
     - failed
     - cause and fix
   * - d76807d
     - none of the flow's checks; built to try the tap load of the trunk tree
     - the tree plan limits a tap buffer to 0.32 pF and gives a heavier group two taps (d76807d). This build preceded the merge of the last transmitter mend, so it is not the release layout
   * - e25c920
     - the skew repair stage stopped: ``no size of core_tree_1_139 brings its gates (2.907 ns, latest sink below it 3.336 ns) into the window``
     - the stage tried only the stronger sizes. It now also tries ``buf_4``, ``buf_2`` and ``clkbuf_2`` under 0.48 ns of slew, and takes the size nearest the window where none reaches it, within the 0.59 ns bound (0e3f9ad)
   * - 0e3f9ad
     - the project's clock-path slew check: 0.508 ns at ``core_tree_1_430/A`` against 0.5 ns (func_e1, ss), 8 pins in 4 mode-corner runs; the sign-off subset passed (setup +0.985 ns, hold +0.067 ns)
     - a ``buf_16`` chosen by the stage drove tree nets whose input slew was over 0.49 ns; such loads now go to ``clkbuf_16`` where their sinks have room (f9aa1e1)

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``make layout``, clean clone of e25c920 with an empty HOME, then at 0e3f9ad and f9aa1e1
     - the whole flow from synthesis to GDS (18 min 54 s, stopped in the skew repair stage), then the skew repair stage and the stages after it at each commit (2 min 19 s and 1 min 55 s)
   * - ``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,parasitics``, in the same clone at f9aa1e1
     - every check passed (21 min); ``runs/signoff.csv`` written from it and committed in ab202e8, which changes no input of the layout
   * - ``make signoff`` in the same clone at ab202e8
     - SIGNOFF FAIL on the mutant check alone (24 of 30 and 12 of 20, with the bench of that commit), 29 checks passed, 4 not applicable; every project check passed; 78 minutes. The bench's mutant phases of 0ead241 answer that failure
   * - ``make handoff``, ``make check-handoff`` in the same clone at ab202e8
     - 17 views and the MANIFEST; manifest, pins (448 pins against the LEF, the netlist and 8 models) and arcs (6,784 arcs, largest difference 10.7 ps, 0 faults) PASS; 8 min 37 s
   * - ``make handoff-held-arcs`` on those views
     - PASS, models at most 17.1 ps optimistic against flat timing with the held arcs kept (the integration notes, Views)
   * - ``make signoff`` in the same clone at 0ead241, beside the release run and the CI run
     - stopped: the machine ran out of memory after 50 minutes and killed a process of the sign-off command (11 GB), so its run ended without a verdict after the checks up to ``ir``, which had passed; the project's checks after it all passed
   * - ``make signoff`` in the same clone at 0ead241, run again beside the hand-off views only
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; mutants 26 of 30 and 17 of 20 (the proof that sets aside the unnumbered-bit mutant of segment 94 did not finish, so it counted as a survivor); record 17 of 17; the DRC deck took 3,618 s. The project's checks all passed (scan shift, four-state, ten-switch, reset domains, clock tree, clock-path slew, SRAM input slew, utilization, pin placement, pin order, timed ten-switch at ss, tt and ff), and ``make signoff`` ended with status 0 after 79 minutes
   * - ``signoff run signoff/tulcan_slc.toml --release`` in the same clone at 0ead241, beside ``make signoff``
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, rebuilt, levels, faults; report marked as a release run; mutants 26 of 30 and 18 of 20; record 17 of 17 against the committed ``runs/signoff.csv``; 63 minutes
   * - ``make handoff``, ``make check-handoff`` at 0ead241
     - 17 views and the MANIFEST (commit 0ead241, tree clean); manifest, pins and arcs PASS as at ab202e8 (6,784 arcs, largest difference 10.7 ps, 0 faults); 11 minutes
   * - ``make test``, ``make regress`` at 0ead241
     - ``make test``: lock, design, bench (19 of 19), coverage (lines 99.1%, branches 98.9%) and mutants (26 of 30, 18 of 20) PASS; ``make regress``: 179 of 179 cases, no listed miss
   * - CI, ``bash .ci/run`` in a clean clone with an empty HOME at 6535a72
     - passes in 30 minutes, beside ``make signoff`` and the release run

Not run on release 1.6: the seed sweep of seeds 1 to 64 over the twelve runs and the variants, and the four-state simulator runs of the bench (the verification plan gives the last of each, on earlier RTL).

Failures diagnosed at commit 6c36269
------------------------------------

The ``resend`` run and the exact time-out of the model failed on the RTL of commit 6c36269. The first errors below are those of seed 1, each part run alone. The causes were in ``tx_proc.sv``.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - part or case
     - first error
     - cause
   * - ``nack``
     - ``ERROR cycle 278: channel 90: sent 808000: FISU FSN 0 after a rewind, expected 127``
     - the receiver kept the request as one bit of the acknowledgement row, which the transmitter compared with its own only at rewind points (``nack``). Two requests before that point left the bits equal, so nothing was resent
   * - ``reject``
     - ``ERROR cycle 818: channel 91: idle flag while a retransmission waits``
     - the same, with the REJ bit of the LAPD row
   * - ``lapd_timeout``
     - ``ERROR cycle 1008: channel 91: idle flag while a time-out is missing``
     - a time-out due again at the next flag made every flag a rewind, and LAPD started no unit at a rewinding flag, so only flags followed
   * - ``long_msu``, ``fast_ticks``
     - ``ERROR cycle 5128: channel 90: sent ff8100: FISU where a time-out was due`` (``long_msu``)
     - ``expired`` compared the tick and the epoch modulo 16 and only at flags, so more than 15 ticks between two flags wrapped it
   * - ``flush_mtp2``, ``flush_lapd``
     - ``ERROR cycle 2008: channel 90: sent ffff05ff8ac539dd: new MSU with 127 unacknowledged`` (``flush_mtp2``)
     - after the flush the next unit set ``head_seq`` to ``high_seq`` + 1, so ``unacked`` counted the stored units only
   * - ``retransmit`` 1, ``+nack_long`` 24, 38 and 49, ``t1`` 47 and 52
     - ``ERROR cycle 18946: channel 41: idle flag while a time-out is missing`` (``retransmit`` 1)
     - one flag after the rewinding flag before the resent I frame, for the reason of ``lapd_timeout``

``ack_restart`` and ``flush_timeouts`` passed on that RTL. With the start of the timer by an acknowledgement taken out of a copy of the model, ``ack_restart`` failed with ``ERROR cycle 1336: channel 90: sent ff8100: FISU where a time-out was due``, so the part does judge that start.

Failures diagnosed at commit c9501bb
------------------------------------

Commit c9501bb mends the two faults of ``CHANNEL_MODE`` writes that meet traffic, which ``reinit`` found on the RTL of commit 6c36269. On that RTL ``reinit`` failed every part of seeds 1 to 8. On the mended RTL it passed seeds 1 to 40, at up to 4.6 s of wall time a run.

The mend made 13 older regression cases fail (``resets`` 1 and 50, ``reset_length`` 1, 3, 4, 16, 27, 28, 31, 37, 38, 54 and 63), with the bench of commit 6c36269 as well, for example ``ERROR cycle 2201: channel 82: status word 02781d10 with no unit expected`` (``resets`` 1). Channel 82 had begun a unit of at least eight data bits, and no data word of it, when the host reset of cycle 2065 flushed host-out, and the ``CHANNEL_MODE`` write of the reopen, after ``EVENT_FLUSH``, ended that unit with ``STATUS_ABORT``. The interface, Event flags, closes every open receive unit at a flush without a status word. Commit 72d3cca gives the write's status word only once the unit has filled a data word, and the 13 cases pass again.

After the transmitter mend of 6ab3543, seeds of ``t1``, ``retransmit`` and ``+nack_long`` that had shown flags before a LAPD resend passed, and 25 of them joined the regression lists (46e02a7).

Figures
-------

From the release run unless marked. The sign-off lines:

.. code-block:: text

   PASS  slack        102 of 102 items passed
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tulcan_slc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.5
     - release 1.6
   * - setup slack at ss, func_e1 / func_t1
     - +0.986 / +1.732 ns
     - +0.985 / +1.731 ns
   * - hold slack at ff
     - +0.112 ns
     - +0.067 ns
   * - synthesized cells, flip-flops
     - 66,662
     - 74,559, 20,894
   * - placed standard cells (taps, fill and decap aside)
     - 85,112
     - 93,949
   * - utilization (the project's check)
     - 46.01%
     - 47.52%
   * - power, workload at tt (clock network)
     - 147.4 mW (41.1 mW)
     - 154.4 mW (46.8 mW)
   * - core_clk insertion and skew at ss (the project's check)
     - 3.486 ns, 0.589 ns
     - 3.534 ns, 0.595 ns
   * - clk_bp insertion and skew at ss
     - 2.040 ns, 0.103 ns
     - 2.354 ns, 0.069 ns
   * - clock-path slew, worst tree pin at ss
     - 0.482 ns
     - 0.492 ns (``core_tree_2_87/A``)
   * - register clock-pin slew at tt
     - 117.3 ps
     - 124.2 ps
   * - static IR drop, vccd1 / vssd1
     - 1.14 / 1.03 mV
     - 1.14 / 1.49 mV
   * - skew repair stage
     - 1 buffer resized
     - 93 buffers resized, 3 moved to ``clkbuf_16``
   * - coverage, lines / branches
     - 98.5% / 98.2%
     - 99.1% / 98.9%
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 26 of 30 / 18 of 20
   * - the twelve bench runs, processor time
     - not in its record
     - 50 s

