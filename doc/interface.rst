Tulcan-SLC interface
====================

Tulcan-SLC terminates 256 HDLC signalling channels between a time-slot highway to the framer and two AXI4-Stream ports to the host. Each channel runs transparent HDLC, SS7 MTP2 basic error correction (Q.703) or ISDN LAPD (Q.921, modulo 128). A backplane bus of 72 bits each way passes through the block on its own clock. This document gives everything that can be seen at the ports and registers. The internal design is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_e1``
     - in
     -
     - 81.92 MHz core clock for E1 cards
   * - ``clk_t1``
     - in
     -
     - 77.2 MHz core clock for T1 cards
   * - ``rate_sel``
     - in
     - async
     - 0 selects ``clk_e1``, 1 selects ``clk_t1`` as ``core_clk``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``hwy_rx_valid``
     - in
     - core_clk
     - receive byte present
   * - ``hwy_rx_chan[7:0]``
     - in
     - core_clk
     - channel of the receive byte
   * - ``hwy_rx_data[7:0]``
     - in
     - core_clk
     - receive byte, bit 0 first on the line
   * - ``hwy_tx_req``
     - in
     - core_clk
     - transmit byte request
   * - ``hwy_tx_req_chan[7:0]``
     - in
     - core_clk
     - channel of the request
   * - ``hwy_tx_valid``
     - out
     - core_clk
     - transmit byte present
   * - ``hwy_tx_chan[7:0]``
     - out
     - core_clk
     - channel of the transmit byte
   * - ``hwy_tx_data[7:0]``
     - out
     - core_clk
     - transmit byte, bit 0 first on the line
   * - ``clk_host``
     - in
     -
     - 62.5 MHz host clock
   * - ``rst_host_n``
     - in
     - async
     - host reset, active low
   * - ``s_axis_*``
     - in
     - clk_host
     - host-in AXI4-Stream: ``tdata[31:0]``, ``tkeep[3:0]``, ``tlast``, ``tvalid``, and ``tready`` out
   * - ``m_axis_*``
     - out
     - clk_host
     - host-out AXI4-Stream: ``tdata[31:0]``, ``tkeep[3:0]``, ``tlast``, ``tid[7:0]``, ``tuser[1:0]``, ``tvalid``, and ``tready`` in
   * - ``clk_bp``
     - in
     -
     - 77.76 MHz backplane bus clock
   * - ``rst_bp_n``
     - in
     - async
     - backplane bus reset, active low
   * - ``bp_w_in[71:0]``, ``bp_e_out[71:0]``
     - in, out
     - clk_bp
     - bus from the west edge to the east edge
   * - ``bp_e_in[71:0]``, ``bp_w_out[71:0]``
     - in, out
     - clk_bp
     - bus from the east edge to the west edge
   * - ``scan_clk``
     - in
     -
     - 25 MHz scan shift clock
   * - ``scan_en``
     - in
     - scan_clk
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - 1 puts every register on ``scan_clk`` and bypasses the reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - eight scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

All inputs and outputs of one interface are timed to the clock in the table. The highway is timed to ``core_clk``, which is ``clk_e1`` or ``clk_t1`` as ``rate_sel`` selects, because the framer runs on the same trunk clock.

Receive highway
---------------

A byte is taken at every rising edge of ``core_clk`` at which ``hwy_rx_valid`` is 1. Bytes of one channel may arrive in consecutive cycles or at any spacing, and every channel's bytes are processed exactly as if the channels were processed one at a time in arrival order. There is no back-pressure. Bytes of a channel that is not enabled, and bytes that arrive while the core is in reset, are ignored.

Bit 0 of ``hwy_rx_data`` is the first bit in time. The bits of a channel form one serial HDLC stream, with no alignment between bytes and octets.

HDLC reception
^^^^^^^^^^^^^^

The receiver counts consecutive ones in the raw stream. A zero after exactly five ones is a stuffed zero and is deleted. A zero after exactly six ones completes a flag (``01111110``). A seventh consecutive one is an abort. After a reset, an initialization, an abort or a length error, the receiver hunts and ignores all bits up to the next flag.

Every other bit is a data bit. Data bits fill octets, least significant bit first. At a flag, the flag's first seven bits have already been taken as data bits and are removed again. A unit is the data between two flags, and one flag may close a unit and open the next. Two flags with nothing between them give no unit. A unit is octet aligned when exactly seven data bits are waiting at its closing flag.

The octets of a unit include its two FCS octets. The FCS is CRC-16 of ISO/IEC 13239 (initial value 0xFFFF, reflected polynomial 0x8408, complemented on transmit), so the register over all octets of a good unit, FCS included, ends at 0xF0B8.

A unit ends in one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ending
     - outcome
   * - closing flag, no whole octet
     - no host word; not counted by the monitors
   * - closing flag, 1 to 3 octets
     - no host word; counted as an errored unit by the MTP2 monitors
   * - closing flag, 4 octets or more
     - status word; ``STATUS_FCS`` if the FCS register is not 0xF0B8, ``STATUS_LENGTH`` if the unit is not octet aligned or is shorter than its protocol allows
   * - 280th octet
     - status word with ``STATUS_LENGTH`` at once, then hunt
   * - abort
     - status word with ``STATUS_ABORT`` if at least eight data bits came before the run of ones that ends in the abort, then hunt

Host words
^^^^^^^^^^

The octets of each unit are sent to the host in order, FCS included, as data words of four octets. The first octet is in bits 7:0. A unit ends with exactly one status word, which carries the last zero to three octets and the unit's status. Every word of a receive unit has ``m_axis_tid`` set to the channel. Words of different channels interleave, and the words of one channel stay in order.

.. list-table:: Status word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 7:0, 15:8, 23:16
     - last octets of the unit, in order; ``tkeep[2:0]`` marks those present (0, 1, 3 or 7)
   * - 31:24
     - status flags; ``tkeep[3]`` is 1
   * - ``tlast``
     - 1

.. list-table:: Status flags
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set when
   * - 24
     - ``STATUS_FCS``
     - the FCS register did not end at 0xF0B8
   * - 25
     - ``STATUS_ABORT``
     - the unit ended in an abort, or was ended by a ``CHANNEL_MODE`` write
   * - 26
     - ``STATUS_LENGTH``
     - not octet aligned, shorter than the protocol allows, or longer than 279 octets
   * - 27
     - ``STATUS_LI``
     - MTP2 length indicator does not match the length
   * - 28
     - ``STATUS_SEQUENCE``
     - MTP2 MSU or LAPD I frame not accepted in sequence (duplicate, gap or awaiting retransmission)
   * - 29
     - ``STATUS_LOST``
     - host back-pressure lost at least one word of the unit
   * - 30
     - ``STATUS_ACK``
     - abnormal BSN (MTP2) or N(R) error (LAPD); the unit was not processed further
   * - 31
     - ``STATUS_DROPPED``
     - one or more later units of the channel ended while this status word was held, and were dropped whole

A unit is accepted when its status flags are all 0. A unit that is not octet aligned has ``STATUS_LENGTH``, and its ``STATUS_FCS`` is not defined. An errored unit carries at most one data word for every four octets received. For a unit with ``STATUS_FCS``, ``STATUS_ABORT``, ``STATUS_LENGTH`` or ``STATUS_LI`` set, the contents of its data words and trailing octets are not defined, and only its status word is. The first three flags are checked before the protocol's rules, so a unit that fails one of them is not examined for sequence or acknowledgement, and does not change any sequence state.

Transparent HDLC
^^^^^^^^^^^^^^^^

Every unit of 4 octets or more is delivered. Nothing else is checked.

MTP2
^^^^

The first three octets of a signal unit are BSN and BIB (BSN in bits 6:0, BIB in bit 7), FSN and FIB, and the length indicator LI (bits 5:0). A unit of 4 octets is too short (``STATUS_LENGTH``). For an octet-aligned unit of 5 octets or more (n octets) with a good FCS, LI must equal n - 5 when n - 5 is below 63, and 63 otherwise (``STATUS_LI``). LI 0 is a FISU, 1 or 2 an LSSU, and 3 or more an MSU. Bits 7:6 of the LI octet are ignored.

A good FISU or MSU is checked against the channel's acknowledgement state: the last BSN received (RB), the BSN and BIB to send (SB, whose BSN is the FSN of the last accepted MSU) and the highest FSN sent (HS, which a retransmission never lowers).

1. BSN check. The BSN is valid when (BSN - RB) mod 128 is at most (HS - RB) mod 128. An invalid BSN sets ``STATUS_ACK`` and ends the unit's processing. For a FISU, which has no status word, it raises ``EVENT_ACK_ERROR`` instead.
2. The received BSN and BIB become RB. The transmitter releases every MSU up to the BSN. If the BIB differs from the FIB that the transmitter sends, this is a negative acknowledgement, and the transmitter retransmits from the oldest unacknowledged MSU and takes the received BIB as its FIB.
3. FSN check of an MSU. If its FIB equals the BIB to send: FSN equal to SB + 1 is accepted and becomes SB; FSN equal to SB is a duplicate and sets ``STATUS_SEQUENCE``; any other FSN sets ``STATUS_SEQUENCE`` and inverts the BIB to send (negative acknowledgement). If its FIB differs from the BIB to send, the MSU sets ``STATUS_SEQUENCE`` and nothing changes.
4. FSN check of a FISU. If its FIB equals the BIB to send and its FSN differs from SB, an MSU was lost and the BIB to send is inverted.

A good FISU gives no host word. A good LSSU gives a status word only when its status octet (octet 4) differs from that of the last good LSSU, or the last good unit was not an LSSU. The status word then carries octet 4 as its only trailing octet, and no data word is sent. A second status octet (LI 2) is not reported. An MSU is delivered in full, header and FCS included. The data words of a FISU or LSSU are never sent, because the unit's kind is known from its third octet. LSSUs have no sequence processing. Units with errors are always delivered with their status word.

After an initialization RB, SB and HS are 127, the BIB to send and the FIB sent are 1.

LAPD
^^^^

Octets 1 and 2 are the address and octet 3 the control field. Octet 3 bit 0 = 0 is an I frame, with N(S) in bits 7:1 of octet 3 and N(R) in bits 7:1 of octet 4. Bits 1:0 = 01 is an S frame (bits 3:2: 00 RR, 01 RNR, 10 REJ, and 11 is processed as RR), with N(R) in octet 4. Bits 1:0 = 11 is a U frame. A frame of fewer than 5 octets, or an I or S frame of fewer than 6, sets ``STATUS_LENGTH``.

For I and S frames the N(R) is valid when (N(R) - V(A)) mod 128 is at most (V(S)max - V(A)) mod 128, where V(A) is the last N(R) received and V(S)max is one past the highest N(S) sent (a retransmission never lowers it). An invalid N(R) sets ``STATUS_ACK`` and ends the frame's processing. A valid one becomes V(A), and the transmitter releases every I frame up to N(R) - 1. A REJ also makes the transmitter retransmit from N(R). An I frame whose N(S) equals V(R) is accepted and V(R) is incremented; otherwise it sets ``STATUS_SEQUENCE``. U frames have no sequence processing. RNR is treated as RR (flow control is left to the host). Every frame is delivered.

After an initialization V(S), V(R) and V(A) are 0.

Monitors
^^^^^^^^

MTP2 channels can run one of two Q.703 monitors, selected by ``LINK_CONTROL``. An errored unit is a unit of 1 to 3 octets, or one with ``STATUS_FCS``, ``STATUS_LENGTH`` or ``STATUS_LI``. Aborts and lengths over 279 octets are loss of alignment: the channel enters octet counting, raises ``EVENT_OCTET_COUNTING`` on entry, and leaves octet counting at the next good unit. In octet counting every 16th highway byte of the channel after the one that caused the entry counts as one errored unit, for SUERM and AERM but not for Ds. When one byte closes an errored unit and is also such a 16th byte, the unit is counted first. Aborted and over-long units are not errored units and are not counted in Ds. Octet counting and its event apply to every MTP2 channel, whatever its monitor. A good unit, for octet counting and for the LSSU rule, is one without ``STATUS_FCS``, ``STATUS_LENGTH`` or ``STATUS_LI``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - monitor
     - rule
   * - SUERM
     - for every unit of at least one octet, Ds is incremented, and when it reaches 256 it is cleared and Cs is decremented if above 0; then an errored unit increments Cs, and Cs reaching 64 raises ``EVENT_SUERM`` and clears Cs and Ds
   * - AERM
     - an errored unit increments Ca, and Ca reaching 4 (1 with emergency proving) raises ``EVENT_AERM`` and clears Ca

Every ``LINK_CONTROL`` write clears the monitor counts. Transparent and LAPD channels run no monitor.

Transmit highway
----------------

If ``hwy_tx_req`` is 1 at rising edge n of ``core_clk``, the block drives ``hwy_tx_valid`` = 1, ``hwy_tx_chan`` equal to ``hwy_tx_req_chan`` at edge n, and the channel's next byte on ``hwy_tx_data``, from edge n+6 until edge n+7. The framer therefore samples the byte at edge n+7, six cycles after the edge that sampled its request. ``hwy_tx_valid`` is 0 in every cycle whose edge n-6 saw no request. Requests can come in every cycle, for any channels. A request for a channel that is not enabled returns 0xFF. Requests during a core reset return nothing.

Every channel sends one continuous bit stream, bit 0 of each byte first. Units are separated by exactly one flag; with nothing to send, LAPD and transparent channels send flags and MTP2 channels send fill-in units. A zero is inserted after five consecutive ones inside a unit, and the FCS follows the last octet. After an initialization the stream starts with a flag.

What a channel sends next:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - mode
     - choice, in order
   * - transparent
     - the oldest queued unit not yet sent; otherwise flags
   * - MTP2
     - an LSSU with the status of ``LINK_CONTROL`` when that is not 0; otherwise a retransmitted MSU; otherwise the oldest new MSU, if fewer than 127 are unacknowledged; otherwise a FISU
   * - LAPD
     - a retransmitted I frame; otherwise the oldest unsent frame, unless it is an I frame and 127 are unacknowledged; otherwise flags

MTP2 units are built from the queued payload (SIO and SIF) behind a header of BSN and BIB (the BSN and BIB to send), FSN and FIB, and LI (the payload length, or 63 above 62). A new MSU takes the FSN after the last one assigned, and a retransmitted one keeps its FSN. A FISU carries the FSN before that of the next MSU in turn, which is the FSN of the last MSU sent unless a retransmission is due, or the last FSN acknowledged when the next MSU in turn is already acknowledged. An LSSU has LI 1, the FSN before that of the next MSU in turn, and in its fourth octet the Q.703 status code, which is the ``LINK_CONTROL`` status minus 1 (SIO 0 to SIB 5).

LAPD frames are sent as queued, except that an I frame gets N(S) (a new one V(S), which is then incremented, a retransmitted one its own) in bits 7:1 of octet 3 and V(R) in bits 7:1 of octet 4, and an S frame gets V(R) in bits 7:1 of octet 4. Bit 0 of octet 4 (P/F) and all other octets are sent as queued. U and S frames are unnumbered: they are sent once and released.

Retransmission
^^^^^^^^^^^^^^

A unit counts as queued 100 cycles of ``core_clk`` after the host-in port accepted its last word, or after the response to a configuration packet or command ahead of it, whichever is later, and from then on the channel sends it at its next opportunity (after the unit or fill-in unit in progress). Queued units are held in the retransmission store until acknowledged (MTP2 MSUs, LAPD I frames) or, for unnumbered units and every unit of a transparent channel, until sent. A retransmission (negative acknowledgement, REJ or time-out) begins after the unit being sent and resends every unacknowledged numbered unit from the oldest, in order, then carries on with new units. Requests that arrive before the retransmission begins start one retransmission. Fill-in units (MTP2, with the FSN before the first resent unit) or flags (LAPD) may come between the unit being sent and the first resent unit while the transmitter steps past units that the acknowledgement has released but the store has not yet freed. A time-out is taken at the channel's first flag after the timer has ticked ``TIMEOUT`` times since the latest of these requests of the channel: one that took the opening flag or the last data octet of a send of the oldest unacknowledged unit, one at whose flag a retransmission begins and starts its first unit, one that released the last segment of an acknowledged numbered unit, and one that took a time-out. The ticks are counted from the request's own cycle and the timer runs freely, so the time-out falls due (``TIMEOUT`` - 1) x (``TICK_DIVIDER`` + 1) + 1 to ``TIMEOUT`` x (``TICK_DIVIDER`` + 1) cycles of ``core_clk`` after that request. A LAPD channel also takes a due time-out at the last data octet of any unit other than the oldest unacknowledged one. When its next request follows within two cycles and a queued unit can start at the flag, that unit is sent first and the time-out is taken at its last data octet. A time-out raises ``EVENT_TIMEOUT``. ``TIMEOUT`` 0 turns time-outs off.

The store holds 128 segments of 32 octets, which all channels share. A unit takes one segment for every 32 octets of its queued payload. A unit that finds too few free segments when its header is parsed is discarded whole and raises ``EVENT_UNIT_DISCARDED``. A numbered unit is also discarded when it would leave fewer than 8 segments free, so that numbered units never hold the last 8 segments and an acknowledgement (an S frame, one segment) always finds room unless unnumbered units that wait to be sent hold them. For a unit of k segments:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - unit
     - discarded when the free segments are
   * - numbered (MTP2 MSU, LAPD I frame)
     - fewer than k + 8
   * - unnumbered (LAPD S or U frame, every unit of a transparent channel)
     - fewer than k

Segments are released as soon as their unit is acknowledged or, for unnumbered units, sent. This holds wherever the unit stands in its channel's queue, also behind unacknowledged I frames.

Host-in port
------------

The host-in port accepts a word at every rising edge of ``clk_host`` with ``s_axis_tvalid`` and ``s_axis_tready`` both 1. ``s_axis_tready`` is 0 while either side of the host-in FIFO is in reset, and while the FIFO is full. Packets begin with a header word and end at ``s_axis_tlast``.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 31:28
     - kind: 1 transmit unit, 2 configuration write, 3 configuration read, 4 command
   * - 27:16
     - unit length in octets, register address or command code
   * - 15:8
     - 0
   * - 7:0
     - channel

.. list-table:: Packets
   :header-rows: 1
   :widths: 22 78

   * - kind
     - words
   * - transmit unit
     - header, then the payload, octet 1 in bits 7:0 of the first word; ``tkeep`` of the last word marks 1 to 4 octets. The block takes the octet count from the header and does not read ``tkeep``. The length is 3 to 277 octets in every mode. An MTP2 payload is the SIO and SIF, at most 273 octets for a unit that the far end accepts; a LAPD or transparent payload is the frame without its FCS
   * - configuration write
     - header, then one data word with ``tlast``
   * - configuration read
     - header with ``tlast``
   * - command
     - header with ``tlast``

Packets are processed in order, and a packet after a configuration packet or command waits for its response, so an initialization never releases a unit queued behind it. Every configuration write, configuration read and command gets exactly one response word unless a reset meets it (Resets). A transmit unit gets none. A packet whose word count does not match its header, whose length is out of range, or whose kind is unknown is discarded through its ``tlast``; a malformed unit raises ``EVENT_UNIT_DISCARDED`` and any other malformed packet gets an error response. Words after an error are discarded through the next ``tlast``.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``CHANNEL_MODE``
     - read, write
     - bits 1:0 protocol (0 transparent, 1 MTP2, 2 LAPD), bit 2 enable. A write initializes the channel: its receive and transmit state, its acknowledgement state and monitors are cleared, its queued units are released, and then the enable bit is applied
   * - 0x001
     - ``LINK_CONTROL``
     - read, write
     - bits 2:0 LSSU status to send (0 none, 1 SIO, 2 SIN, 3 SIE, 4 SIOS, 5 SIPO, 6 SIB), bits 4:3 monitor (0 off, 1 SUERM, 2 AERM, 3 AERM with emergency proving). A write changes nothing else
   * - 0x002
     - ``RX_STATUS``
     - read
     - bits 6:0 monitor count (Cs or Ca), bit 7 octet counting, bits 15:8 BSN and BIB to send (MTP2) or V(R) (LAPD, bit 15 0), bits 23:16 last BSN and BIB received (MTP2) or V(A) (LAPD, bit 23 0); 0 for a transparent channel
   * - 0x003
     - ``TX_STATUS``
     - read
     - bits 7:0 highest FSN sent and the FIB in use (MTP2) or V(S)max (LAPD, bit 7 0), 0 for a transparent channel; bit 8 1 when the channel holds no unit, sent or not. A unit counts as sent from its first octet
   * - 0x100
     - ``TICK_DIVIDER``
     - read, write
     - bits 15:0: a timer tick every value + 1 cycles of ``core_clk``; reset 0xFFFF
   * - 0x101
     - ``TIMEOUT``
     - read, write
     - bits 3:0: time-out in ticks, 0 off; reset 0

Responses leave in packet order. A write to a read-only register gets the error response and changes nothing. A ``CHANNEL_MODE`` write also returns the LSSU status and the monitor to 0. A core reset returns ``TICK_DIVIDER`` and ``TIMEOUT`` to their reset values and disables every channel; a host reset alone changes no register. Channel registers take the channel from the header; global registers (0x100 and up) ignore it. Reserved bits read 0. The response word has ``m_axis_tuser`` 3, ``m_axis_tid`` the header's channel, ``tkeep`` 0xF and ``tlast`` 1. Its data is the register for a read, 0 for a write or command, and 0x8000_0000 for an unknown address, kind or command, or a malformed packet.

Commands
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - action
   * - 0x001
     - ``FLUSH_QUEUE``
     - releases every queued unit of the channel, sent or not; the sequence state is kept: the numbers of the released MSUs and I frames stay unacknowledged until the far end acknowledges them, count against the window of 127, and their time-outs go on and resend the units queued since

Host-out port
-------------

Words leave at every rising edge of ``clk_host`` with ``m_axis_tvalid`` and ``m_axis_tready`` both 1. Once ``m_axis_tvalid`` is 1 it stays 1, with the same word, until the word is taken, even across a core reset.

.. list-table:: Word kinds
   :header-rows: 1
   :widths: 12 18 70

   * - ``tuser``
     - kind
     - content
   * - 0
     - unit data
     - four octets of a received unit, ``tkeep`` 0xF, ``tlast`` 0
   * - 1
     - unit status
     - see Status word, ``tlast`` 1
   * - 2
     - event
     - bits 6:0 event flags of the channel in ``tid``, bits 31:7 0, ``tkeep`` 0xF, ``tlast`` 1
   * - 3
     - response
     - see Registers

.. list-table:: Event flags
   :header-rows: 1
   :widths: 8 28 64

   * - bit
     - name
     - raised when
   * - 0
     - ``EVENT_SUERM``
     - SUERM reached its threshold
   * - 1
     - ``EVENT_AERM``
     - AERM reached its threshold
   * - 2
     - ``EVENT_OCTET_COUNTING``
     - the channel entered octet counting
   * - 3
     - ``EVENT_ACK_ERROR``
     - a FISU carried an abnormal BSN
   * - 4
     - ``EVENT_UNIT_DISCARDED``
     - a transmit unit was discarded (pool full or malformed)
   * - 5
     - ``EVENT_FLUSH``
     - a reset flushed the host FIFOs; every receive unit that had a word in them is closed without a status word, and a unit that had none goes on. A closed unit's status word is still sent when later units of its channel were dropped behind it (``STATUS_DROPPED``), then with ``STATUS_LOST`` and without the unit's data words from after the flush, and it can come ahead of this event. Sent with ``tid`` 0
   * - 6
     - ``EVENT_TIMEOUT``
     - a retransmission time-out occurred

Events are held per channel until sent, so none is lost. Flags raised again before their word leaves are merged into one word. An event word can come before or after other words of its channel.

Order and back-pressure
^^^^^^^^^^^^^^^^^^^^^^^

Words from the receive pipeline take precedence over events, and events over responses. The block produces at most one receive word for every four highway bytes on average, far below what the host drains at 0.76 words a cycle of ``core_clk``, so with ``m_axis_tready`` held at 1 no word is ever lost, however many channels finish words in consecutive slots.

When the host-out FIFO has no free entry for a finished data word, the word is held in the channel's state and offered again at the channel's next byte. If that byte brings another octet while the word is still held, the held word and every later data word of the unit are dropped, and the unit's status word has ``STATUS_LOST``. A data word finished by the byte that closes the unit is held the same way, and the unit's status word follows it. A status word is never dropped. While one is held, the octets of the channel's next units are dropped. A unit that ends while the status word is still held is dropped whole, with no word at all, and sets ``STATUS_DROPPED`` in the held status word. Every unit that ends behind the held word counts, a FISU, an LSSU or a unit of 1 to 3 octets included, but not an abort after fewer than eight data bits, which is no unit, nor a unit of no whole octet. A unit counts even when it would give no word, because its octets were not examined. A unit counts as open when at least one of its octets was dropped, and a unit that is still open when the held status word leaves is marked lost, its data words are dropped, and it is closed by its own status word with ``STATUS_LOST``. Two units therefore never merge, and the host learns of every unit that it did not get whole. Loss to back-pressure does not change the sequence processing of the units concerned.

A ``CHANNEL_MODE`` write to an enabled channel ends its receive unit in progress with a status word with ``STATUS_ABORT``, after any word of the channel that is held, and a held status word is delivered as it was. A unit that has not yet filled its first data word gives no word. Data words that were dropped behind back-pressure stay dropped, and the status word then has ``STATUS_LOST``. A word that cannot leave with the write, because the host-out FIFO is full or because a held word leaves first, is held and offered at the channel's next bytes by the rules above, so the first unit in the new mode always follows the words of the old one. The unit ended by the write is not counted by the monitors or for octet counting. A write to a disabled channel does not read its receive state, which is not defined after a core reset, so a word still held when an earlier write disabled the channel is lost.

Backplane bus
-------------

``bp_e_out`` repeats ``bp_w_in``, and ``bp_w_out`` repeats ``bp_e_in``, two rising edges of ``clk_bp`` later. Both outputs are 0 while the bus is in reset and until data has passed the two stages after it.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock. The core and host resets reach the other side of the host link through a synchronizer in that side's clock, which asserts and releases them at its own edges. A reset has effect only while it is held for at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - effect alone
     - minimum length
   * - ``rst_core_n``
     - the core clock mux restarts on its source; every channel is disabled, queues and tables are cleared, and both host FIFOs are flushed; highway bytes and requests are ignored until release; ``s_axis_tready`` falls at the second or third rising edge of ``clk_host`` after the pin falls and is 0 until release, and words accepted before it fell are flushed and get no response; a configuration packet or command in progress gets no response unless the response is already on the host-out port when ``s_axis_tready`` falls; after release ``EVENT_FLUSH`` is sent
     - see the plan, Resets
   * - ``rst_host_n``
     - host-side logic is cleared, both host FIFOs are flushed, and the packet being parsed is aborted with its segments freed; ``m_axis_tvalid`` and ``s_axis_tready`` are 0 until both sides are out of reset; a configuration packet or command accepted before the reset whose response has not been taken may or may not take effect, and gets no response; after release ``EVENT_FLUSH`` is sent
     - see the plan, Resets
   * - ``rst_bp_n``
     - both bus pipelines are cleared to 0
     - see the plan, Resets

After a flush that the host-in side did not share (a core reset alone), the host-in side discards words through the next ``s_axis_tlast`` only if a packet was open, that is, if the last word accepted before the flush did not have ``s_axis_tlast``. Otherwise the next word is a header. The context macros are not cleared by a reset. A channel must be initialized by a ``CHANNEL_MODE`` write before it is enabled, and until then its ``CHANNEL_MODE`` bits 1:0, ``LINK_CONTROL`` and status registers are not defined.

Clock switching
---------------

``rate_sel`` may change at any time, also back again within one cycle. ``core_clk`` then stops for a few cycles and restarts on the selected source. It is never high or low for less than half a period of ``clk_e1`` (6.1 ns, judged at the mux output without cell delays). Contexts and queues keep their state, and traffic resumes without a reset. Highway bytes and requests are sampled only at edges of ``core_clk``, so the framer, which runs on the same trunk clock, sends nothing while the clock is stopped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - bytes of one channel at any gap, 1 to 8 cycles and more
     - each byte sees the channel's state left by the byte before it
   * - context read and write of one channel in one cycle
     - the read sees the write
   * - requests of one channel at any gap
     - each request gets the next byte of the channel's stream
   * - acknowledgement state written by the receiver while the transmitter reads it
     - the transmitter sees the new value at the channel's next request at the latest
   * - tail of a queue written by an append while the queue empties
     - the unit is appended to an empty queue and is sent; no order is needed
   * - segment allocation and release in one cycle
     - both happen; a released segment can be allocated again from the next cycle
   * - host-out FIFO full
     - see Order and back-pressure
   * - configuration operation and traffic on one channel
     - the operation takes effect between two bytes (or requests) of the channel: earlier ones see the old state, later ones the new
   * - configuration operation waiting for an idle highway cycle
     - waits at most one 125 us frame, because every frame has at least 2,176 idle cycles at E1 and 1,586 at T1
   * - rate switch during traffic
     - see Clock switching
   * - ``rst_core_n`` during a host-in packet
     - see Resets
