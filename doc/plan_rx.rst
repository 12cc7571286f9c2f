Receive pipeline
----------------

The receive pipeline turns each highway byte into the channel's next state and at most one host word. ``rx_hdlc`` holds stages R0 to R3 and ``rx_link`` stages R4 to R7 with the receive acknowledgement table. The two modules exchange the packed structures ``hdlc_to_link_t`` (the R3 register) and ``link_to_hdlc_t`` (the R4 to R7 registers for the bypass) of package ``rx_pkg``. The context of 128 bits per channel lives in the four receive context macros and is neither reset nor read before ``OP_INIT`` has written it.

Stages
^^^^^^

A byte sampled at rising edge n passes the stages below. Every stage register holds a valid bit, the channel and the byte or operation. An operation from the host link enters R1 in a cycle whose R0 holds no byte (``op_ready`` is the inverse of the R0 valid bit) and travels down the same stages. Bytes of a disabled channel are dropped at R1.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - loaded at
     - work
   * - R0
     - n
     - highway input register
   * - R1
     - n+1
     - the macros' read ports sample the channel from R0 (or the operation's channel); channel enable
   * - R2
     - n+2
     - read data captured after the falling edge, each field group from the newest stage that holds the channel; operations set the settings group
   * - R3
     - n+3
     - one-cycle loop: flags, aborts, zero deletion over eight bits, octet release
   * - R4
     - n+4
     - one-cycle loop: length, FCS, header capture, word assembly, unit checks, host-out reservation
   * - R5
     - n+5
     - one-cycle loop: acknowledgement and sequence checks, acknowledgement table write, monitors, status flags, host word
   * - R6
     - n+6
     - context write issued to the macros; host word, event and response to the host link
   * - R7
     - n+7
     - holding copy of the context that the macros write at the falling edge after n+7

Each field group is changed by one stage only, so the stage that owns a group is the first at which the group is final.

Context
^^^^^^^

The context is the packed structure ``rx_ctx_t``. Bits 31:0 are in ``u_rxc0`` and bits 127:96 in ``u_rxc3``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 66

   * - bits
     - stage
     - field
     - content
   * - 1:0
     - R2
     - ``mode``
     - protocol mode
   * - 3:2
     - R2
     - ``monitor``
     - monitor selection
   * - 17:4
     - R3
     - ``bits``
     - data bits not yet released as an octet, oldest in bit 4
   * - 21:18
     - R3
     - ``bit_count``
     - number of waiting data bits, 0 to 14, or 15 while hunting
   * - 24:22
     - R3
     - ``ones``
     - consecutive ones on the line, 7 for seven or more
   * - 40:25
     - R4
     - ``fcs``
     - FCS register over the released octets of the unit
   * - 49:41
     - R4
     - ``length``
     - octets of the unit, or 280 while the rest of an over-long unit is skipped
   * - 63:50
     - R4
     - ``header``
     - MTP2: octet 1 (BSN, BIB) in bits 57:50 and LI in bits 63:58. LAPD: control class in bits 51:50 (I, S, REJ, U) and N(R) in bits 58:52. For a status word waiting behind a held data word, bit 63 set, the R4 flags in bits 57:50, and a trailing octet with bits 4:0 in 62:58 and bits 7:5 in 56:54
   * - 87:64
     - R4
     - ``word``
     - octets 1 to 3 of the word being assembled; for a held status its trailing octets, or the octet count in bits 81:80 when there are fewer than three or their contents are not defined. For a status that has waited with a trailing octet, the octet in bits 87:80
   * - 88
     - R4
     - ``held``
     - a word is held for the host
   * - 89
     - R4
     - ``lost``
     - an octet or a data word of this unit was dropped
   * - 90
     - R4
     - ``lssu_seen``
     - the last good unit was an LSSU
   * - 98:91
     - R4
     - ``lssu_status``
     - status octet of that LSSU
   * - 106:99
     - R5
     - ``word_top``
     - octet 4 of a held data word, or the flags of a held status word, ``STATUS_DROPPED`` included
   * - 108:107
     - R5
     - ``numbering``
     - MTP2: FSN class found at octet 2. LAPD: bit 107 set when N(S) equals V(R). For a status word waiting behind a held data word, ``STATUS_SEQUENCE`` in bit 107 and ``STATUS_ACK`` in bit 108
   * - 122:109
     - R5
     - ``monitor_count``
     - SUERM: Cs in bits 114:109, Ds in bits 122:115. AERM: Ca in bits 111:109
   * - 123
     - R5
     - ``octet_counting``
     - the channel is in octet counting
   * - 127:124
     - R5
     - ``byte_count``
     - bytes since entry into octet counting, modulo 16

The last accepted FSN and the last BSN received are not kept in the context. R5 reads them from the receive acknowledgement table, and the unit's own header fields wait in ``header``. The held/status distinction needs no bit of its own. A held word is a status word when ``lost`` is set, when ``length`` is 280 or below 4, except for a ``length`` of 0 with header bit 63 set. A data word is held only from octet 4 of a unit that has lost nothing, or in front of a waiting status. Header bit 63 is cleared at every unit end that leaves no status waiting, since it is also bit 5 of an MTP2 LI.

A held status word of a good unit with three trailing octets has no room for its octet count. R5 marks it instead by setting ``STATUS_FCS`` and ``STATUS_LI`` together in ``word_top``, a pair that no unit can carry because the LI is checked only after a good FCS, and clears both when the word is sent. A held status word that has waited with one trailing octet keeps the octet in ``word`` bits 87:80. R5 marks it by setting ``STATUS_FCS`` and ``STATUS_ABORT`` together, which no unit can carry either, and moves the octet to the first lane when the word is sent. Every other held status word keeps its count in ``word``.

Bypass
^^^^^^

A byte B of a channel reads the context at edge n+1. Every earlier byte or operation A of the same channel whose write has not reached the macros by then is taken from a stage register instead. At a gap of g cycles, A sits in register R(g+1) when B is captured at R2. R2 takes each group from the nearest such register in which the group is final. A group that is not yet final there is taken later by its own stage, from the register that then holds A. Gap 6 reads the word in the cycle in which R6 writes it, so R7 supplies it; from gap 7 on the macros return the new data.

The table gives the register that supplies each group, and in parentheses the stage that selects it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 14

   * - group
     - gap 1
     - gap 2
     - gap 3
     - gap 4
     - gap 5
     - gap 6
     - gap 7, 8
   * - settings
     - R2 (R2)
     - R3 (R2)
     - R4 (R2)
     - R5 (R2)
     - R6 (R2)
     - R7 (R2)
     - macros
   * - HDLC (R3)
     - R3 (R3)
     - R3 (R2)
     - R4 (R2)
     - R5 (R2)
     - R6 (R2)
     - R7 (R2)
     - macros
   * - unit (R4)
     - R4 (R4)
     - R5 (R4)
     - R4 (R2)
     - R5 (R2)
     - R6 (R2)
     - R7 (R2)
     - macros
   * - link (R5)
     - R5 (R5)
     - R6 (R5)
     - R7 (R5)
     - R5 (R2)
     - R6 (R2)
     - R7 (R2)
     - macros
   * - acknowledgement row
     - R5 (R5)
     - table
     - table
     - table
     - table
     - table
     - table

Where several earlier items of the channel are in flight, the nearest one wins at every stage. The match flags for gaps 1 to 3 are computed once at R2 and travel with the item, so the loop stages select with a flag that is ready at the start of the cycle.

HDLC reception
^^^^^^^^^^^^^^

R3 walks the eight bits of a byte in line order. Data bits are appended to ``bits``, and an octet is released to R4 once 15 data bits wait. The seven newest data bits are therefore never released, and they are exactly the bits that a closing flag takes back (its leading zero and six ones). Because a byte brings at most eight data bits and the count stays at or below 14 after a release, one octet a byte is always enough.

At a flag the unit in progress ends. It is octet aligned when exactly seven data bits wait. The seven waiting bits are discarded whether or not the flag's leading zero was a data bit, as the interface defines it. Bits after the flag start the next unit. At a seventh one the unit is aborted and R3 hunts. The abort gives a status word when at least eight data bits came before the run of ones. R3 has already taken six ones of the run as data bits, so it marks the abort as holding data when 14 bits wait. After an octet has been released, R4 finds a nonzero ``length`` and gives the status word whatever R3 marks. Only the first flag or abort of a byte can end a unit that holds octets, since a unit begun inside the byte has at most seven data bits. A later abort in the same byte is still reported for octet counting.

The FCS is updated in R4 over each released octet, because the octet is only final in R3's output.

Units and host words
^^^^^^^^^^^^^^^^^^^^

R4 counts the octets of the unit and ends it at a flag, an abort or the 280th octet. After the 280th octet it sets ``length`` to 280 and ignores octets until R3 reports the next flag or abort, so that ending is identical to a hunt. R4 decides exactly which words a unit produces: data words are assembled only for units that can carry them (MTP2 units with LI of 3 or more, every LAPD and transparent unit), and the status word at a unit's end is needed by the rules of the interface. For MTP2 units with LI of 2 or less, octet 4 is kept in the first byte of ``word`` and later octets are not assembled.

One host-out entry is reserved per byte (or ``OP_INIT`` of an enabled channel) at most, in R4, when ``hout_credit`` is 1:

1. A held word is offered first.
2. Otherwise a data word finished by this byte's octet, or the status word of a unit that ends in this byte.

A word that finds no credit is held in ``word`` and ``word_top`` and offered again at the channel's next byte. R4 never reserves a word that R6 does not write, so ``rx_unreserve`` stays 0.

A unit can end while its last data word is still held, or in the byte that finishes that word and finds no credit. The data word then stays held, and the unit's status word waits behind it. Once the unit has ended, its header, length and numbering fields are free until the next unit's octets arrive, so they hold the waiting status. R4 writes ``STATUS_FCS``, ``STATUS_ABORT``, ``STATUS_LENGTH`` and ``STATUS_LI`` into header bits 57:50 (at the positions of the status word) and sets bit 63 as the mark, and R5 writes ``STATUS_SEQUENCE`` and ``STATUS_ACK`` into ``numbering``. A data word always ends on a multiple of four octets, so the waiting status has a trailing octet only when the closing byte brings one more octet behind a data word still held. R4 keeps that octet in the free header bits and marks it by setting ``STATUS_FCS`` and ``STATUS_LI`` together. It is kept only for a good unit, because an errored unit's trailing octets are not defined. At the channel's next byte with credit the data word leaves, R5 moves the flags into ``word_top``, R4 moves the trailing octet into ``word`` bits 87:80, and the status word is held as usual until a later byte. A first octet of the next unit in that byte is assembled as usual. It takes the first lane, and the next unit reaches the third lane only after the status word has left or after it has been marked lost. Because R4 overwrites the header in the closing byte, R5 takes the unit's header from the R4 result and not from the R4 context.

The following cases cannot keep every word, and are resolved as shown.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case (no credit in the byte)
     - outcome
   * - data word held, the byte brings an octet
     - held word dropped, unit marked lost
   * - status word held, the byte brings an octet
     - octet not assembled and unit marked lost (header, length and FCS go on)
   * - data word held, and the byte brings the 280th octet
     - data word dropped, status word held with ``STATUS_LENGTH`` and ``STATUS_LOST``
   * - data word held with a status waiting, the byte brings an octet of the next unit
     - data word dropped, status word held with ``STATUS_LOST``, octet not assembled and next unit marked lost
   * - status word held or waiting, and the next unit ends
     - the unit is dropped without a word, and ``STATUS_DROPPED`` is set (by R4 in the header while the status waits, by R5 in ``word_top`` otherwise)

A unit whose octets were dropped behind a held status word and which is still open when that word leaves keeps ``lost``, so its later data words are not sent and its status word has ``STATUS_LOST``. When the held word leaves in the byte that closes the next unit, that unit is not dropped, and its own status word is held in turn. A unit marked lost always ends with a status word, even a FISU, a repeated LSSU or a unit of 1 to 3 octets, and the contents of its data words and trailing octets are not defined. Protocol processing (length, FCS, sequence and monitors) is the same for lost and dropped units as for others.

Acknowledgement and sequence
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

R4 reads the channel's acknowledgement row and the transmit acknowledgement row (``acktx_rd_chan`` is the R3 channel), and R5 uses both. R5 writes the row at the R5 edge on ``OP_INIT`` and on every good MTP2 or LAPD unit, and R5 of the next byte takes the row from the R5 register when the channel repeats at gap 1. The transmit pipeline reads the table on ``ackrx_rd_chan`` through a second read port.

Bit 15 carries the BIB of the last good FISU or MSU with a valid BSN, or is toggled by every REJ with a valid N(R). The transmitter compares it with its own copy at every request of the channel and holds a difference until its next rewind point (Transmit pipeline and retransmission store, Queue rules), so two negative acknowledgements or REJ frames before the rewind give one retransmission. The row changes at most once between two requests of a channel, because a unit takes several bytes.

The range check uses the highest number sent from the transmit row, which ``FLUSH_QUEUE`` does not change, and the transmitter sends no new number while 127 are unacknowledged. An acknowledgement of units released by a flush is therefore in range.

The FSN of an MTP2 unit is classed at octet 2 against the BSN and BIB to send (next, same, other FSN, or other FIB), and the N(S) of a LAPD I frame is compared with V(R) at octet 3. Only the channel's own unit ends change these values, so the class is still valid when the unit ends. The checks at the unit's end then follow the interface, MTP2 and LAPD.

.. list-table:: Acknowledgement row after ``OP_INIT``
   :header-rows: 1
   :widths: 20 20 60

   * - mode
     - row
     - meaning
   * - MTP2
     - 0xFFFF
     - SB 127, BIB to send 1, RB 127, last BIB received 1
   * - LAPD, transparent
     - 0x0000
     - V(R) 0, V(A) 0, REJ toggle 0

Monitors
^^^^^^^^

An errored unit ends at a flag with 1 to 3 octets or with ``STATUS_FCS``, ``STATUS_LENGTH`` or ``STATUS_LI``. Aborts and the 280th octet are loss of alignment. They are neither errored units nor units counted by Ds. Octet counting is kept for every MTP2 channel, whatever monitor is selected. ``byte_count`` starts at 0 on entry, and every 16th byte after it increments Cs or Ca like an errored unit but does not count in Ds. A good unit (ended by a flag without ``STATUS_FCS``, ``STATUS_LENGTH`` or ``STATUS_LI``) leaves octet counting, and the byte that closes it is not counted, even as the 16th byte. A byte can bring two errors (an errored unit and the 16th byte), and both are counted, the unit first. ``OP_UPDATE`` clears the counts even when it selects the same monitor.

Configuration operations
^^^^^^^^^^^^^^^^^^^^^^^^

Each stage applies an operation to its own group. ``OP_INIT`` sets the mode and monitor off at R2, hunting at R3, an empty unit with the FCS at 0xFFFF at R4, and cleared monitor count, octet counting and acknowledgement row at R5. The receive ``OP_INIT`` enters R1 in the cycle in which the transmit pipeline takes its own or later, so the row is written after the last request that sees the old transmit state has read it. Transmit requests between the two halves read the row as ``OP_INIT`` sets it (Transmit pipeline and retransmission store, Context).

Operation data bit 2 of ``OP_INIT`` is the channel's enable bit before the write. On an enabled channel the unit in progress is ended as an abort. R4 treats the operation as a byte that brings an abort and no octet, and gives the unit a status word only when its ``length`` has reached 4, that is, when its first data word has been filled. A unit open at a flush whose first word came before the flush is cut, so that status word is dropped. It offers a held word, reserves or holds the unit's status word, and lets a waiting status go on waiting, exactly as for such a byte. R4 also clears the LSSU memory. R5 keeps ``word_top`` and ``numbering`` for the words still held, and raises no event. The operation reserves at most one entry, so a status word that follows a held word is held in turn and offered at the channel's next byte. On a disabled channel, whose context is not defined after a core reset, R4 and R5 clear their groups without reading them.

``OP_UPDATE`` sets the monitor at R2 and clears the counts at R5. ``OP_READ`` is answered at R5 from the final context: ``CHANNEL_MODE`` bits 1:0, ``LINK_CONTROL`` bits 4:3, ``RX_STATUS`` with the monitor count, octet counting and the acknowledgement row (bit 23 is 0 for LAPD, where bits 22:16 hold V(A)). ``OP_FLUSH`` changes nothing. Every operation gives one response from R6.

Interface points left open
^^^^^^^^^^^^^^^^^^^^^^^^^^

The receive pipeline settles them as follows.

* The 280th octet counts the octets of the unit. Bits of the closing flag never complete an octet.
* ``STATUS_LOST`` does not change the acknowledgement or sequence checks of the unit.
* Every unit that ends while a status word is held sets ``STATUS_DROPPED``, also one that would give no host word (a FISU, a repeated LSSU or a unit of 1 to 3 octets), because its octet 4 was dropped and the LSSU rule can't be applied to it. A flag that comes before the unit's first octet, and an abort after fewer than eight data bits, find ``length`` at 0 without R3's data mark, so R4 ends no unit and nothing is set.
* A unit counts as open when the held status word leaves only if one of its octets has been dropped. A unit whose first octet arrives in the byte that sends the held word loses nothing.
* The next unit's first octet is assembled in the byte whose credit sends the data word in front of a waiting status, so that unit loses nothing. A later octet that finds no credit meets the held status word, and is dropped as for any held status word.
* The octet that the closing byte brings behind a held data word is the trailing octet of a good unit's status word. An errored unit's status word then has no trailing octet.
* The LSSU memory and the exit from octet counting count a unit as good when it has none of ``STATUS_FCS``, ``STATUS_LENGTH`` and ``STATUS_LI``. A lost LSSU clears the memory, so the next LSSU is reported. That reading breaks the interface (Host words, Monitors, Order and back-pressure), which counts a lost LSSU as a good one and leaves its repeat without a status word. It is a fault of the RTL released up to release 1.5, found by the testbench variant ``+mtp2_quarter`` (the verification plan, Failures diagnosed at commit 7013cb8). ``eco/lssu_repeat.patch`` fixes it: the status octet of an MTP2 unit of LI 1 or 2 is kept in the BSN bits of ``header``, which an LSSU does not use, even when the octet is dropped behind a held word, and every good LSSU, lost or not, sets the memory.
* An errored FISU or LSSU has a status word with ``tkeep[2:0]`` at 1 and undefined contents. Status octets not marked by ``tkeep`` are undefined.
* ``EVENT_OCTET_COUNTING`` is raised for an abort that follows a flag in the same byte, even when no octet was received.
* The transmit acknowledgement row is sampled one cycle before R5 uses it.
