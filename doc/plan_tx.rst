Transmit pipeline and retransmission store
------------------------------------------

The transmit processor ``tx_proc`` turns each highway request into the next byte of the channel's bit stream. Its context of 96 bits per channel lives in the three transmit context macros. Queued units live in the retransmission store, which ``retx_mgr`` writes from the host-in parser and keeps in linked 32-byte segments until they are acknowledged or, for unnumbered units, sent. The two modules exchange the packed structures ``proc_to_retx_t`` and ``retx_to_proc_t`` of package ``tx_pkg``.

Stages
^^^^^^

A request sampled at rising edge n passes the stages below. Every stage register holds a valid bit, the channel and the request or operation. Configuration operations take the place of a request in a cycle with ``hwy_tx_req`` at 0 and travel down the same stages.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - stage
     - loaded at
     - work
   * - T1
     - n
     - the macros' input registers sample ``hwy_tx_req_chan`` (or the operation's channel); request register
   * - T2
     - n+1
     - context captured from the macros or the bypass; channel enable; in the following cycle the store window address, the link-table read for it, the first-segment entry and the lookahead base
   * - T3
     - n+2
     - store macros sample the window address; receive acknowledgement row read; length and unnumbered flag of the window's segment read; link-table read at the lookahead base
   * - T4
     - n+3
     - window (two store words), acknowledgement row, first-segment entry, the window segment's length and the lookahead's first link entry captured; bypass selects for T5
   * - T5
     - n+4
     - one-cycle loop: octet choice, header and numbering, zero insertion, FCS, queue walk and release; the lookahead's second link read runs beside the loop; updates to the manager's tables take effect at this edge
   * - T6
     - n+5
     - context write issued to the macros; transmit acknowledgement row, waited-ticks restart, time-out event and response
   * - output
     - n+6
     - ``hwy_tx_valid``, ``hwy_tx_chan`` and ``hwy_tx_data``
   * - T7
     - n+6
     - holding copy of the context that the macros write at the falling edge after n+6

The byte is therefore driven from a register loaded at edge n+6 and sampled by the framer at n+7. Only T5 changes the context. T7 alone covers the read that meets the write, because the write is issued from T6. No second holding register is needed.

Context
^^^^^^^

The context is the packed structure ``tx_ctx_t``. Bits 31:0 are in ``u_txc0``, 63:32 in ``u_txc1`` and 95:64 in ``u_txc2``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - 8:0
     - ``bit_buffer``
     - line bits produced but not yet sent, bit 0 first
   * - 12:9
     - ``bit_count``
     - number of valid bits in ``bit_buffer``, 0 to 9
   * - 15:13
     - ``ones``
     - ones since the last inserted zero inside a unit, 0 to 4
   * - 31:16
     - ``fcs``
     - FCS register of the unit being sent
   * - 34:32
     - ``phase``
     - kind of the next octet: flag, BSN, FSN, LI, LSSU status, data, FCS, abort
   * - 36:35
     - ``queue_state``
     - empty, parked (``seg`` is the last segment sent, or the predecessor of an unlinked run, and has no next unit yet) or ready (``seg`` and ``offset`` give the next data byte)
   * - 43:37
     - ``seg``
     - segment of the next data byte, or the parked segment
   * - 48:44
     - ``offset``
     - byte offset of the next data byte in ``seg``
   * - 57:49
     - ``left``
     - octets left in the unit; 0 for a FISU and 1 for an LSSU in the header phases; in the FCS phase 1 before the first FCS octet and 0 before the second
   * - 64:58
     - ``last_seq``
     - FSN or N(S) of the last numbered unit started; FSN of a FISU. One past ``high_seq`` from a new unit's flag to its first octet
   * - 65
     - ``fib``
     - MTP2 FIB sent, LAPD copy of the REJ toggle
   * - 72:66
     - ``high_seq``
     - highest FSN or N(S) sent, raised at the unit's first octet (BSN of an MSU, first data octet of an I frame); a rewind never lowers it
   * - 79:73
     - ``head``
     - oldest segment not yet released
   * - 86:80
     - ``head_seq``
     - sequence number of the unit at ``head``
   * - 87
     - ``nack_pending``
     - a negative acknowledgement or REJ seen since the last rewind and not yet taken
   * - 88
     - ``flushed``
     - numbers of units released by a flush are still unacknowledged below ``head_seq``
   * - 90:89
     - ``spare``
     - 0
   * - 93:91
     - ``lssu``
     - LSSU status to send (``LINK_CONTROL`` bits 2:0)
   * - 95:94
     - ``mode``
     - protocol mode

``OP_INIT`` loads ``phase`` flag, ``queue_state`` empty, ``fcs`` 0xFFFF, ``last_seq`` and ``high_seq`` 127, ``fib`` 1 for MTP2 and 0 otherwise, the mode from the operation and 0 in every other field.

Both halves of an initialization meet the channel's requests at the same point, the slot of the transmit ``OP_INIT``. The host link lets the receive ``OP_INIT`` enter R1 no earlier than the transmit one enters T1, and R5 writes the row four cycles later, so every request ahead of the operation has read the old acknowledgement row at T3. When the operation enters T2, ``tx_proc`` notes its channel and mode, and until the receive pipeline answers (``rx_op_answered``) every request of that channel behind it reads the row as ``OP_INIT`` sets it at T3 (0xFFFF for MTP2, 0 otherwise) in place of the table. The receive side has written the row by the time it answers. A request thus sees the old transmit state with the old row, or the new state with the new row, and the first unit after an initialization to MTP2 is a FISU with BSN 127, BIB 1, FSN 127 and FIB 1.

Tables
^^^^^^

``retx_mgr`` holds the tables below in flip-flops. Rows that are written by the unit writer or by T6 sit behind clock gates with ``scan_en`` as test enable. Bits that T5 writes late in its cycle (the valid bits and the sent mark) are plain enabled flip-flops, so that no T5 decision reaches a clock-gate enable.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - table
     - size
     - content
   * - segment link
     - 128 x 20
     - next segment, next valid, end of unit, unnumbered (octet 3 bit 0 of the unit), sent, unit length on a first segment and 0 on the others
   * - free bitmap and count
     - 128 + 8
     - reset to all free
   * - queue tail
     - 256 x 8
     - last segment of the channel's newest unit, valid
   * - first segment
     - 256 x 8
     - first segment of a unit appended to an empty queue, valid until the transmitter takes it. While the queue is not empty the entry is not valid, and its segment field holds the predecessor for unlinks (Queue rules)
   * - transmit acknowledgement
     - 256 x 10
     - bits 6:0 highest FSN sent (MTP2) or V(S)max (LAPD), bit 7 FIB sent, bits 9:8 the channel's mode; written at T6, bits 7:0 read by R5 and the mode by the unit writer
   * - waited ticks
     - 256 x 4
     - timer ticks since the channel's last restart, saturating at 15; read at T3, cleared from the T5 register
   * - released chain
     - 15
     - head, tail and valid of the chain that the free walker releases

The unnumbered flag is ignored on MTP2 channels, and every unit of a transparent channel counts as unnumbered.

Bypass
^^^^^^

Only T5 owns context fields, so the bypass has two points: T2 takes the whole context, and T5 takes its loop state. The window address in the cycle after T2 uses the newest completed state for the position fields (``queue_state``, ``seg``, ``offset``). For a second request of one channel at gap g cycles the sources are:

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - gap
     - T2 capture
     - window position
     - T5 loop state
   * - 1
     - macro (stale)
     - T2 copy (stale)
     - T5 register
   * - 2
     - macro (stale)
     - T2 copy (stale)
     - T6 register
   * - 3
     - macro (stale)
     - T5 register
     - T7 register
   * - 4
     - T5 register
     - T2 copy
     - T2 copy, carried
   * - 5
     - T6 register
     - T2 copy
     - T2 copy, carried
   * - 6
     - T7 register (the read meets the write)
     - T2 copy
     - T2 copy, carried
   * - 7 and more
     - macro
     - T2 copy
     - T2 copy, carried

When several stages hold the channel, the newest wins. The acknowledgement row is read at T3 and the first-segment entry at T2, so they may be up to two requests old at T5.

Window
^^^^^^

T3 reads two adjacent words. Word w of segment s is in ``u_store{w[0]}`` at address s*4 + w[2:1], so the even word of the pair always comes from ``u_store0`` and the byte at offset o of the window is byte o[2:0] of the 64-bit read data. The base is the word of the position in the newest completed state. When that word is word 7, the second word is word 0 of the next segment from the link table. A parked position addresses word 0 of the next unit, or word 0 of ``head`` when the parked segment has no next link, and an empty queue addresses word 0 of the segment in the channel's first-segment entry. In these two cases the window is marked as holding a queued unit when the next link or the entry was valid at T2.

When the window address is formed, at most two requests of the channel are between T2 and T5 and not yet completed, and each takes at most one data byte. The byte that T5 needs is therefore at most two bytes past the position, which lies in the base word, so it is inside the window. A unit's octets 3 and 4, which LAPD numbering rewrites, are always in the first segment's word 0 at that point.

A LAPD or transparent unit starts its data right after its opening flag. T5 starts such a unit only when the request's own window is based on word 0 of the unit's first segment, which shows that the position was settled at least three requests earlier. Otherwise it sends another flag. MTP2 units start with three header octets, so they need no such check.

Lookahead
^^^^^^^^^

Skipping one segment per request is too slow in front of a unit that must start at the next flag, so a lookahead finds the walk's target ahead of T5. Its base is chosen with the window. When the newest completed state is inside a unit whose window segment ends the unit and has a next link, the base is that next segment. Otherwise the base is ``head``. T3 reads the link entry of the base and T4 registers it, with the number of units acknowledged from ``head_seq`` (0 when out of range, and always 0 for the first kind of base). T5 reads the link entry of the base's next segment from a register, so no loop state reaches either read.

A segment is stepped over when it has a next link and is not a first segment, or its numbered unit is acknowledged, or its unnumbered unit is sent. At most two segments are stepped over. The target is the base or one of the next two segments, and ``last_seq`` behind it is ``head_seq`` - 1 plus the numbered units passed.

T5 uses the target only when the state still matches the base:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - base
     - condition at T5
     - use
   * - next unit
     - ``seg`` equals the window segment
     - the last data byte moves to the target instead of the next segment
   * - ``head``
     - ``head`` and ``head_seq`` equal the base's
     - a rewind moves to the target, and an MTP2 rewind starts the unit there when it is the base or the next segment

Otherwise the walk goes on one segment per request as before. Units acknowledged at the end of a unit are not stepped over by the lookahead, because their count is only known against ``head``.

A unit that waits behind an empty or parked queue starts at the flag of the first request whose window was marked as holding it, in every mode. The take or advance and the start then happen in the same request. The length and unnumbered flag of the window's segment are read from the link table at T3, because the T5 link read still addresses the old position. Every later request of the channel forms its window on the same word 0 or on the new position, so the data bytes are inside the window.

Sending
^^^^^^^

A request takes a new octet when ``bit_count`` is below 8, stuffs it (flags and aborts are not stuffed), appends the result behind the waiting bits and sends the low eight. The octet follows ``phase``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - phase
     - octet and next phase
   * - flag
     - 0x7E. MTP2 continues with the BSN octet of an LSSU (``lssu`` not 0), an MSU if one can start, or a FISU. LAPD and transparent channels continue with the data of a unit that can start, else with another flag
   * - BSN
     - receive acknowledgement row bits 7:0
   * - FSN
     - ``fib`` and ``last_seq``, except that a FISU carries the received BSN when ``last_seq`` + 1 is already acknowledged
   * - LI
     - ``left``, or 63 above 62; then FCS, LSSU status or data
   * - LSSU status
     - ``lssu`` - 1 (SIO is 0)
   * - data
     - window byte at ``offset``; in a LAPD first segment, offset 2 of an I frame becomes N(S) (``last_seq``) and offset 3 of an I or S frame becomes V(R) with the queued P/F bit
   * - FCS
     - complemented FCS, low octet first, then a flag
   * - abort
     - 0xFF, then a flag

A unit can start when the queue is ready at a first segment that is not to be skipped. A new numbered unit (``last_seq`` equal to ``high_seq``) also needs fewer than 127 unacknowledged units, and an MTP2 channel needs ``lssu`` at 0. A numbered unit takes ``last_seq`` + 1, and a new one raises ``high_seq``. A request for a channel that is not enabled returns 0xFF and leaves the context unchanged.

Queue rules
^^^^^^^^^^^

The parser delivers a unit through the unit writer. At the first word the writer checks that the free count covers ceil(length/32) segments, and 8 more for a numbered unit, else it consumes the unit's words and raises ``EVENT_UNIT_DISCARDED``. A unit is numbered on an MTP2 channel, and on a LAPD channel when bit 0 of its octet 3 is 0. The writer takes the mode from the channel's transmit acknowledgement row through a register, which is current at the first word because the parser sets ``unit_chan`` at the header, at least one cycle earlier. After the last word it appends the unit in one cycle, in which ``unit_ready`` is 0: with a valid tail it links the old tail to the unit, otherwise it writes the channel's first-segment entry. It then sets the tail.

The writer allocates a segment at the first word and at every eighth word, so allocations are at least two cycles apart and the search for the lowest free segment (a tree of 7 levels over the bitmap) is registered. The registered result is then a cycle old. It stays correct, since only allocations clear bits, but it misses segments released at the last edge. A second register therefore notes whether the searched bitmap held a free segment, and the segments that the walker and T5 freed at the last edge are registered too. When the search held none, the writer allocates the segment that T5 freed, else the walker's. The free count agrees with the bitmap, so a unit that finds neither is short.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - rule
     - action at T5
   * - take
     - an empty queue with a valid first-segment entry becomes ready at that segment, ``head`` too, with ``head_seq`` = ``high_seq`` + 1; the entry's valid bit is cleared, and ``flushed`` is set when numbers are still unacknowledged. Not taken by the two requests that follow a flush of the channel, whose clear is not yet visible to their T2 read
   * - advance
     - a parked queue whose segment has gained a next link becomes ready at the next segment; the last data byte of a unit does the same at once when the link is there
   * - skip
     - a ready position between units steps over a segment that is not a first segment, and over a unit that is acknowledged (numbered) or sent (unnumbered); passing the end of a numbered unit increments ``last_seq``
   * - release
     - one head segment per request, when it is not a first segment, or its numbered unit is acknowledged, or its unnumbered unit is sent; and when ``head`` differs from ``seg`` or the queue is parked. Releasing the end of a numbered unit increments ``head_seq`` and restarts the timer. There is no release in a request that unlinks, nor in the channel's next request if it follows at gap 1
   * - predecessor
     - the last data octet of a LAPD numbered unit with ``last_seq`` equal to ``high_seq`` writes its segment to the channel's first-segment entry, without the valid bit
   * - unlink
     - the last data octet of a LAPD unnumbered unit while ``high_seq`` + 1 differs from ``head_seq``, or a parked position on such a unit, cuts the run of sent unnumbered units from the predecessor's next link to ``seg`` out of the chain (below)
   * - empty
     - releasing the parked last segment with no next link empties the queue and clears the tail's valid bit in the same edge. This is not done while the unit writer is appending to the channel, so emptying and appending never meet
   * - rewind
     - at a flag, when ``nack_pending`` is set or the table's BIB or REJ toggle differs from ``fib``, or on a time-out, ``fib`` takes the table's bit, ``nack_pending`` is cleared and a non-empty queue becomes ready at ``head`` (or the lookahead's target) with ``last_seq`` = ``head_seq`` - 1 plus the numbered units passed. On a LAPD channel a REJ also rewinds at the last data octet of a unit and in its FCS octets, so that the resent frame is addressed by the window of the closing flag. The numbered unit at the target starts at that flag when it is not yet acknowledged, and when it is new the window must be open. A LAPD frame starts there only when no request of the channel follows within two cycles, when the position was already at the target and the request's own window holds its word 0, or when the queue is parked with no next link, the target is ``head`` and the request's own window holds its word 0. Otherwise no unit starts at that flag, and a LAPD time-out is not taken there when a queued unit can start instead
   * - flush
     - ``OP_INIT`` and ``OP_FLUSH`` empty the queue; ``OP_FLUSH`` ends a unit being sent with an abort, ``OP_INIT`` with a flag. The chain from ``head`` of an enabled channel (otherwise from the first-segment entry, since a disabled channel's context may hold a queue from before a core reset) to the tail is handed to the free walker in the next cycle

An acknowledgement counts as in range when (ack - ``head_seq``) mod 128 is at most (``high_seq`` + 1 - ``head_seq``) mod 128, where ack is the received BSN + 1 (MTP2) or V(A) (LAPD). Outside that range nothing is released. Skipping acknowledged units moves the resend position past a late acknowledgement before their segments are released.

The window counts (``high_seq`` + 1 - ack) mod 128 numbers as unacknowledged when the acknowledgement is in range or ``flushed`` is set, and (``high_seq`` + 1 - ``head_seq``) mod 128 otherwise. After ``OP_FLUSH`` the numbers of the released units therefore stay outstanding below ``head_seq`` until the far end acknowledges them. A flush comes after the channel's initialization response, so the row is then the receive side's own and can be trusted below ``head_seq``. ``OP_INIT`` clears ``flushed``.

The table's BIB or REJ toggle is compared with ``fib`` at every request of the channel, and a difference seen between rewind points sets ``nack_pending``. A REJ toggles the bit, and a BIB can go back to the FIB sent, so two requests before the rewind would otherwise cancel each other. The bit changes at most once between two requests of a channel, because a unit takes several octets on the receive highway.

Released chains are joined to the walker's chain through the tail's next link. The walker frees one segment a cycle, and T5 frees one more. A flush, an unlink or an aborted unit (``unit_abort``) needs the chain port for one cycle, and the abort waits a cycle when it meets one of the others.

Unnumbered LAPD units are sent only when new, so every unit between ``head`` and the position is numbered, except a run of sent unnumbered units right behind the position. While ``high_seq`` + 1 differs from ``head_seq``, the newest numbered unit is not released and lies ahead of that run. Its last segment is the predecessor P, which the channel's first-segment entry holds, and P links to the first segment of the run. At the last data octet of an unnumbered unit, T5 hands the manager P, the unit's last segment L and L's next link. In the next cycle the manager reads P's next link (the run's first segment F) through the walker's read port, writes L's next link into P, and hands the run F to L to the walker. Doing this a cycle after T5 keeps T5 decisions off the clock-gate enables.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - action
   * - run in mid-chain
     - P links to the unit after L, and the position moves there as it would from L
   * - run at the tail
     - P's next link is cleared, the tail becomes P, and the position parks at P. An append to the channel in the T5 cycle defers the unlink, and an append in the following cycle waits, so it links to P
   * - flush in the following cycle
     - when the unlink moves the channel's tail, the flush takes P as the end of its chain
   * - walker busy
     - T5 unlinks only when the walker will be idle or on its last segment in the next cycle and no chain enters the port, so the run needs no join write. Otherwise the position parks at L and the unlink is tried again at the channel's next requests, and the position does not advance or take a new unit until then
   * - rewind in the same request
     - the position goes to ``head``, not to the lookahead's target, and the unlink goes ahead

In the cycle of the unlink the writer is held (``unit_ready`` and the append wait), so the relink has the link table's write port. The channel's next request, if it follows at gap 1, reads P's link before the relink, so it neither releases nor advances a parked position. Lookahead results whose link reads came before the relink are not used. The manager's first-segment and tail rows take these writes through the same row clock gates as the writer's, with the writer's append waiting a cycle.

The timer tick comes every ``TICK_DIVIDER`` + 1 cycles, counted at the edge after a cycle with ``tick_step``. Each channel has a saturating count of the ticks since its last restart in the waited-ticks table. The count restarts when the oldest unacknowledged unit starts and again at its last data octet, when a rewind starts a unit at its flag, when the last segment of a numbered unit is released, at a time-out and at ``OP_INIT``. A time-out is detected at a flag when numbers are unacknowledged and the count has reached ``TIMEOUT``. This is exact for every ``TICK_DIVIDER`` and every spacing of the channel's requests.

A LAPD frame sends data right after its opening flag, so its resent frame can start at the rewinding flag only when the windows of the requests behind it show the target (Queue rules, rewind). A LAPD channel therefore also takes a due time-out at the last data octet of every unit except the oldest unacknowledged one, whose last data octet restarts the count. The resent frame then starts at the closing flag, three requests later, as after a REJ. When the channel's requests come one or two cycles apart and the time-out falls due after that octet, a unit that can start at the flag is sent first and the time-out is taken at its last data octet. When nothing can start because the queue is parked with no unit behind it, the windows of those requests are formed on ``head``, and the resent frame starts at the rewinding flag. Up to three flags come before the resent frame when the lookahead steps past released units, after an unlink in the last three requests, or while new units wait for the window to open.

T5 decides the restart, and the row is written from the T5 register one cycle later, with the ticks of the two edges since the decision (0 to 2). T3 reads the row, and T4 adds the tick of its own edge. A restart by the request one or two ahead has not reached the row at that read, so T5 takes the count from the T5 register (the tick of the last edge) or from the T6 register (the value written to the row). The table costs 1,024 flip-flops and 256 clock gates, which are enabled by the registered tick or by a restart of their row.

Decisions left open by the interface
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - behaviour
   * - acknowledgement changes while a unit is sent
     - released at the channel's following requests; a negative acknowledgement or REJ is held in ``nack_pending``, and an MTP2 rewind waits for the next flag. A LAPD rewind is taken from the unit's last data octet on, and idle flags follow it only when the acknowledgement reaches the transmitter after that octet
   * - unit appended to an empty or parked queue
     - started at the first flag whose request formed its window after the append, which is well within the 100 cycles after which the unit counts as queued
   * - FISU after a rewind
     - sent only when more than two segments at the head are acknowledged but not yet released, or the lookahead base no longer matches, and carries the FSN before it
   * - ``LINK_CONTROL`` status set to 0 during an LSSU
     - before the LI octet the unit becomes a FISU; after it the status octet still carries the old status, and ``lssu`` is cleared behind it
   * - time-out accuracy
     - checked at the channel's flags, and on LAPD also at last data octets, against a count that saturates at 15 ticks, so no relation between the tick and the request rate is needed
   * - time-out due again at the next flag
     - a new rewind from the oldest unit, which starts at that flag, so the oldest unit is resent after every unit while the far end stays silent
   * - ``OP_FLUSH`` during a unit
     - the unit is ended with 0xFF and a flag; sequence state is kept
   * - flush while a unit is appended
     - a unit appended after the T2 read of the flush survives it
   * - ``unit_abort`` with no unit open
     - ignored; the host link raises any event for an aborted unit
   * - ``TX_STATUS`` bit 8
     - 1 when the queue is empty and no unit waits in the first-segment entry
