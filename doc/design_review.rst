Tulcan-SLC design review
========================

The plan was reviewed before design work by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan, against the requirements, added cases S-1 to S-6. Each row gives the failing case, its severity, the fix now in the design or the reason for none, and the test or run that covers it. Run names are those of the testbench (the verification plan) and of the protocol models.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Channel 7 requests at cycles n and n+2 with another channel between. The second request reads stale context and finds the first one's T5 result already gone, so it resends the same byte and breaks the FCS. The receive side fails alike for R4 fields at a gap of 2, R5 fields at gaps of 2 and 3, and every field at a gap of 5, where the read meets the write edge.
     - serious
     - Every owning stage takes the newest same-channel copy from every later stage register, with holding registers R7 and T7 after the write (see A-1). The plan tabulates the source of each field group for gaps 1 to 8.
     - pipeline model; run ``gaps``; run ``workload`` (back-to-back bytes)
   * - DR-2
     - A request sampled by an input register and then by the macros leaves its byte at the eighth edge, one over the framer's limit of 7.
     - serious
     - The request pins drive the transmit context macros' read address, and the byte leaves from a register loaded six edges after the sampling edge.
     - the interface, Transmit highway; assertion on every request in every run
   * - DR-3
     - With appends made only in idle highway cycles, 8,064 back-to-back requests starve the parser for up to 98 us and the host delivers 15% (E1) to 34% (T1) too few words.
     - serious
     - A queue tail table owned by the parser and a next-valid bit in the link table make an append two table writes. Only configuration uses idle cycles.
     - run ``pool`` (busy transmit highway for a whole frame)
   * - DR-4
     - 252 channels finishing words in consecutive slots overflow a FIFO of 16 to 48, and a dropped status word lets the host merge two units.
     - serious
     - One status word per unit, carrying the last octets; a merge stage with R6 first; reserved entries for responses and events; finished words held in the context; a lost word closes its unit with a loss flag.
     - run ``backpressure`` (one FIFO depth only, see the verification plan)
   * - DR-5
     - rate_sel changes back 0.1 ns after a T1 edge, both first stages set before either enable falls, and a 0.031 ns low phase appears.
     - serious
     - Each side's first synchronizer stage is held off while either stage of the other side is set.
     - run ``rate_switch``; the ten-switch netlist simulation
   * - DR-6
     - A core reset after word 20 of a 71-word unit lets the parser take payload as a header, and host-out withdraws tvalid without a handshake.
     - serious
     - After a flush the host did not share, host-in discards through tlast if a packet was open; host-out never withdraws a presented word; an event reports the flush; a host reset aborts the parser's packet and frees its segments.
     - run ``resets`` with AXI4-Stream assertions
   * - DR-7
     - FSNs 120 to 4 outstanding, last BSN 119, BSN 10 arrives: (10 - 119) mod 128 = 19 looks valid and releases 19 units when 13 were sent.
     - serious
     - T6 writes the highest number sent into a transmit acknowledgement table that R5 reads for the range check.
     - run ``retransmit`` (abnormal BSN and N(R) at wrap); message model
   * - DR-8
     - An or2 at ss rises in 0.239 ns and falls in 0.513 ns, so the E1 low phase at its output is about 5.83 ns.
     - moderate
     - The gated clocks are combined by a NAND of their inverses; the 6.1 ns floor is judged without cell delays at the mux output, and distortion is left to the timer's pulse-width checks.
     - ten-switch netlist simulation; sign-off pulse-width slack
   * - DR-9
     - Read address pins sit on the east face and far corner, so side-by-side macros cannot abut, and 184 address and mask pins with a 0.04 ns slew limit are missed by buf_16.
     - moderate
     - Gaps of at least 40 um that take cells, a strong driver beside each address pin, mask pins tied high.
     - floorplan check in CI; sign-off electrical check
   * - DR-10
     - Three same-channel requests, not two, can be in flight between T2 and T5.
     - minor
     - The plan's statement is corrected; the eight-byte window still holds the byte T5 needs.
     - run ``gaps`` (transmit)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Channel 5's only unit, in segment 9, is acknowledged and freed; a new unit in segment 12 is appended to the empty queue, but only the tail table is written and the transmit context still points at segment 9. Once segment 9 belongs to channel 7, channel 5 sends channel 7's data with a good FCS.
     - serious
     - An empty flag in the transmit context and a per-channel first-segment entry written by the unit writer when the tail is invalid and read by T2; emptying and appending to one channel are mutually exclusive.
     - message model (empty append); run ``retransmit``
   * - S-2
     - With the host-out FIFO full, R6 refuses a finished word while the channel's next byte has already passed R4 and restarted the assembly field; four octets vanish and the unit reports a good FCS.
     - serious
     - The FIFO entry is reserved in R4, counting words in R5 and R6, so the held flag is settled in R4's loop and R6 is never refused; an unused entry is returned.
     - pipeline model (reservation); run ``backpressure``
   * - S-3
     - A LAPD queue of I0, UI and I1: N(R) = 2 releases I0 and the UI frame, and I1 is later resent as N(S) = 2 and accepted twice. A lone SABME or UI frame is resent at every time-out.
     - serious
     - An unnumbered flag in the link entry; unnumbered units are left out of the acknowledgement count and of resending, and are released once sent and at the head.
     - message model (unnumbered); run ``retransmit``
   * - S-4
     - After a time-out rewind the table says V(S) = 1, so a late RR with N(R) = 5 is rejected as an N(R) error and the link is re-established.
     - serious
     - The range check uses the highest number sent and not yet acknowledged, which a rewind never lowers; an acknowledgement past the resend position moves it forward before freeing.
     - message model (late acknowledgement); run ``retransmit``
   * - S-5
     - The 128-bit receive context has no field for the current unit's header, which R5 needs at the closing flag, and overwriting the accepted FSN with it corrupts sequence state on a bad unit.
     - serious
     - The current header is held in the 16 sequence bits, accepted values are read from the receive acknowledgement table, and LI is counted down in the length field with the monitor bits shared.
     - run ``errors`` (bad FCS on a long MSU, then its retransmission)
   * - S-6
     - After a core reset between packets, the host's next complete packet is discarded through its tlast, so a configuration write that re-enables a channel is lost.
     - serious
     - The clk_host side tracks whether a packet is open and discards only then.
     - run ``resets`` (core reset between packets)

Later changes
-------------

Changes to the architecture made during the design get a row of their own.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - id
     - case
     - severity
     - change
     - covered by
   * - A-1
     - The plan kept two holding registers after the write (R7, R8 and T7, T8), on the assumption that a read one edge after the write is also undefined. The macros take the write on the edge that loads R7 and complete it before the next read edge, so only the read on that same edge (gap 6) is undefined.
     - minor
     - R8 and T8 are left out. R7 and T7 supply gap 6, and the macros gaps 7 and 8.
     - pipeline model (the stricter rule fails the RTL at gap 7, the built rule passes); run ``gaps``
   * - A-2
     - The plan's first budget of 34,000 cells held 10,500 flip-flops; the tables need 13,300, and the whole design synthesizes to 58,765 cells at the smallest FIFO depth.
     - moderate
     - ``HOST_FIFO_DEPTH`` is 16 and the planned size is corrected to about 59,000 cells; the core grows to 3,120 x 2,080 um to keep 45% utilization.
     - runs ``main`` and ``d16``; floorplan check in CI
   * - A-3
     - An independent free walker would need each queue's head in flip-flops and would race with T5, which owns the head in the transmit context.
     - moderate
     - T5 releases one acknowledged head segment per request of its channel. The walker frees only queues dropped by a flush, an initialization or an aborted unit. A channel without requests keeps its acknowledged segments until its next request.
     - message model; runs ``retransmit`` and ``pool``
   * - A-4
     - With a status word held for lack of host-out room, a second unit of the channel can end before the first status leaves, and no fixed context storage can hold a second status.
     - serious
     - A unit that ends behind a held status word is dropped whole and sets ``STATUS_DROPPED`` in the held word; a unit still open when the held word leaves is closed with ``STATUS_LOST``.
     - run ``backpressure``
   * - A-5
     - A half-acknowledged MTP2 unit is resent, its freed first segment is reallocated to a LAPD UI frame, and the MTP2 transmitter marks that segment as sent, so the LAPD channel skips its frame. Found while writing the message model.
     - serious
     - The sent flag in the link entry is set only for unnumbered units.
     - message model (``resend_sent_flag_reuse``)

Clock plan review
-----------------

The core_clk tree of the first full pass missed its insertion budget at ss, and the plan was given a new clock mux and a planned tree (Clocks and modes, Core clock tree; the host chapter, Clock mux). Before that tree was taken into the flow, the plan with its budget went to a reviewer who had no part in it and read only the requirements and the plan. Rows CR-1 to CR-10 are the findings; the state gives what the design does about each and the run that shows it (the run record of the core clock tree).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - id
     - case
     - severity
     - state
     - seen by
   * - CR-1
     - Recomputed from the kit's tables at the plan's own load limits, the budget comes to 4.0 to 4.1 ns, not 3.5 ns: the combining gate with up to 16 root buffers takes 0.4 to 0.54 ns, a root buffer with 0.4 pF and its wire 0.87 ns, and the levels below 0.62 to 0.72 ns with the input slews that the loads give.
     - must fix
     - closed: the routed tree measured 3.84 to 3.91 ns at ss in run ``ct1`` and, with the port buffers that sign-off asks for, 4.01 to 4.16 ns; three fan-out buffers beside the mux, each over a share of the root buffers, took a level out and brought it to 3.545 / 3.577 ns at ss in run ``ct15`` (the release's figure is in the README)
     - run record of the core clock tree
   * - CR-2
     - The far corner of the core is about 3.95 mm from the clock pins at the north end of the channel; a single root wire of 3.3 mm carries 0.56 to 0.63 pF, beyond the 0.4 pF the budget allows. Moving the clock pins to the middle of the north edge would save about 270 um.
     - must fix
     - partly: the pins stay at the north end of the channel, where the framer's edge is; each top buffer has a root buffer of its own, so no wire carries more than one branch; the root stage measures 0.4 to 1.0 ns, and root buffers with short wires are made weaker so that their branches are not early
     - run record of the core clock tree
   * - CR-3
     - With a clock gate's own pin counted as a sink, skew has a floor of one gate delay: ``sdlclkp_4`` takes 0.47 to 0.60 ns at ss for 0.02 to 0.06 pF, leaving 0 to 0.13 ns for the spread of the taps.
     - must fix
     - closed: gates drive at most 0.03 pF (copies take the rest), so a gate's delay to its registers stays under 0.46 ns at ss, and each buffer of the level above the leaves takes delay cells and a size that bring every sink into a window of 0.55 ns, chosen twice more on the routed wires as the sign-off command extracts them; release 1.1 measures 0.575 ns at ss, 0.353 ns at tt and 0.240 ns at ff
     - run record of the core clock tree
   * - CR-4
     - Case analysis of ``test_mode`` alone does not stop the idle source at its gate, since constants do not pass the enable latch, so clk_t1 would reach every core register in func_e1.
     - must fix
     - not a defect of the design: the mode constraints disable the idle source's path from its clock pin through its gate (``set_disable_timing``), and sign-off times the gating checks of both gates (gating setup and hold pass in run ``ct1``). The plan now names both
     - sign-off slack, run ``ct1``
   * - CR-5
     - The combining gate's rising and falling delays differ (0.78 and 0.94 ns through the mux at ss), so a source's low phase at the mux output shrinks to 5.87 to 5.95 ns at ss, under the specification's 6.1 ns; the ten-switch simulation has no cell delays and cannot see it.
     - should fix
     - measured, open: the timed ten-switch simulation gives the mux output's low phase 6.043 ns at ss, 6.088 ns at tt and 6.102 ns at ff, and the sinks' high phase down to 5.966 ns at ss, from the cells' rise and fall on a steady clock, with no runt at any switch; listed in signoff/pending. A mux of matched rise and fall would not bring the sinks to 6.1 ns (the plan's host chapter, Clock mux)
     - timed ten-switch check
   * - CR-6
     - A core reset clears both synchronizers at once; a latch closing at that moment can pass a short pulse, and registers without a reset and the SRAMs are not held by the reset then.
     - should fix
     - open: the plan's argument covers only registers in reset; not changed
     - none
   * - CR-7
     - scan_clk enters on the south edge and runs north to the core mux and back down the core tree, so shift paths from the host and bus trees into the core tree capture late.
     - should fix
     - closed by sign-off timing: lock-up latches sit where a chain passes between trees, and scan_shift hold passes at every corner (run ``ct1``: +0.107 ns at ff)
     - sign-off slack, run ``ct1``
   * - CR-8
     - Gate copies, gated and ungated registers and the SRAM pin buffers arrive at different times, which puts hold at risk at ff, and SRAM hold rests on a typical view.
     - should fix
     - closed by sign-off timing for registers (hold passes at ff with repair); the SRAM paths remain estimates on the typical view, as everywhere
     - sign-off slack, run ``ct1``
   * - CR-9
     - The tree is balanced at ss only; weak cells scale with corner and wires do not, so skew must be measured at tt and ff too, with a clock slew limit.
     - note
     - done: the clock-tree check measures ss, tt and ff in both rate modes (tt and ff pass in run ``ct1``), and the clock-slew check holds every tree pin to the constraints' limit
     - clock-tree and clock-slew checks
   * - CR-10
     - If the old source stops during a switch, the old side's second stage never falls and the switch hangs until a core reset.
     - note
     - stated in the integration notes: both sources must run for the whole switch (about 90 ns)
     - none

Trunk tree review
-----------------

Before the trunk tree was built, its plan with the stage budget at ss (Clocks and modes, Trunk tree) went to a reviewer who had no part in it and read only the requirements and the plan's clock chapter. Rows TR-1 to TR-8 are the findings. The state gives what was done about each and the attempt that shows it (the run record of the core clock tree, Trunk tree). Release 1.2 keeps release 1.1's tree, so the trunk tree's states describe the attempts, not the release.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - id
     - case
     - severity
     - state
     - seen by
   * - TR-1
     - A clock gate takes 0.48 ns at 0.03 pF and 0.32 ns of input slew, so a buffer that drives gates has a window of 0.07 ns inside the 0.55 ns, not 0.1 ns. At 0.2 pF only ``clkbuf_16``, ``buf_16`` and ``buf_12`` keep the slew under 0.45 ns, 0.077 ns apart, and the smallest delay cell takes 0.20 ns, so a buffer left 0.12 to 0.15 ns early has no choice that lands.
     - must fix
     - partly: gates drive 0.022 pF in attempt 3 (0.41 to 0.50 ns), and the balance chooses the top buffers' delay cells with the sizes below them. The window still binds: at placement 1 to 4 buffers stay outside by up to 0.03 ns, and skew at ss is 0.585 ns there
     - attempts 1 to 3
   * - TR-2
     - Moving tap points to a median length puts some far outside their group, one outside the core, and leaves top wires of up to 1,935 um, over the 1,585 um at which a top buffer reaches 0.5 ns of slew.
     - must fix
     - done: tap points stay inside their group's outline (attempt 2 on) and a top buffer's group is halved until it drives at most 0.2 pF (attempt 3). In attempts 1 and 2 a top buffer with 700 um of wire gave 0.541 ns at the buffers below it
     - clock-slew check, attempts 1 to 3
   * - TR-3
     - Nothing in the tables changes at 0.5 ns, so the slew limit is not derived.
     - should fix
     - done: the plan gives the limit as the slew of the largest load it puts on one ``clkbuf_16`` and the delay it costs the stage, the clock gate and the registers below
     - the plan, Trunk tree
   * - TR-4
     - Doubling the width lowers the resistance and raises the capacitance, so the plan's wire model of release 1.1's nets does not hold, and a 0.05 pF error in the estimate moves a stage by 0.08 ns.
     - should fix
     - done: minimum width with twice the spacing (attempt 2 on; attempt 1's double width gave no lower resistance on the sign-off extraction), and the placement estimate takes the extraction's 0.45 ohm and 0.18 fF per um. Attempt 3 foretold its placement rounds within 0.003 ns, but routing still moved the first routed figure by 0.14 ns
     - attempts 1 to 3
   * - TR-5
     - The tree's rising edge is slower than its falling one, so a register's high phase is about 5.81 ns at ss against the 6.1 ns, and plain buffers add more (``buf_8`` 0.085 ns at 0.15 pF).
     - should fix
     - partly: ``buf_8`` and weaker are left out of the sizes (attempt 2 on). The timed netlist simulation measures the phases at the sinks (5.97 ns high at ss on the release's star tree), and the 6.1 ns at the sinks is a listed miss
     - timed ten-switch check
   * - TR-6
     - A branch matched at ss with delay cells is early by 0.06 to 0.07 ns at tt and ff, and gate delay falls to 0.24 ns at tt and 0.15 ns at ff.
     - note
     - measured: skew 0.30 to 0.33 ns at tt and 0.20 to 0.22 ns at ff in every attempt
     - clock-tree check, attempts 1 to 3
   * - TR-7
     - The scan_clk delay cells ahead of the clk_host and clk_bp muxes were set from release 1.1's core arrival, which the new tree moves, and the plan does not say how groups are formed.
     - should fix
     - done: the tree stage sets those cells again in every run from the core registers' measured mean arrival on scan_clk, and the plan gives the groups (halving at the median, equal counts)
     - capture hold, attempts 1 to 3
   * - TR-8
     - The plan gives no power estimate; its wires give 8.9 pF against release 1.1's 21.4 pF of root wire, about 3.3 mW less at tt.
     - note
     - measured: clock power 36.7 mW in attempts 1 and 2 against release 1.1's 49.4 mW, with its parts in the run record
     - sign-off power, attempts 1 to 3

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - id
     - case
     - severity
     - state
     - seen by
   * - V-1
     - After a long idle stretch, 64 channels start units on the same byte and finish them in lock step with ``m_axis_tready`` held at 1. The host-out FIFO of 16 fills, and a data word finished by a unit's closing byte finds no room and is dropped, so four units close with ``STATUS_LOST``. The interface promises no loss with the host draining, and the plan's deferral was meant to absorb such bursts at any FIFO depth. The receive pipeline holds a word for the channel's next byte only when the byte does not also close the unit, because the context has no room for a held data word and a pending status at once.
     - serious
     - fixed: a data word finished at the closing byte is held, the unit's status waits behind it in the header bits that the closed unit frees, an octet arriving with the closing byte is kept as the status's trailing octet, and a next unit's first octet is stored once the held word leaves
     - run ``backpressure``, lock-step burst phase
