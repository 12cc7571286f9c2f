Tulcan-SLC verification
=======================

The block is verified at its ports by one self-checking testbench, ``tulcan_tb`` in ``tb/tulcan_tb.sv``, with a reference model in the package ``tulcan_ref`` in ``tb/tulcan_ref.sv``. Both were written from the interface document alone, so the bench checks what the host, the framer and the bus owner can see and nothing of the internal design. The design stands once as ``dut`` with its default ``HOST_FIFO_DEPTH``.

Testbench
---------

The bench plays the framer, the far end of every channel, the host and the bus owner. Each run configures its channels through host-in packets, runs traffic on both highways, streams transmit units from the host and takes every host-out word.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - far end
     - builds each channel's receive bit stream: flags, units with zero insertion and FCS, fill-in units, aborts and deliberately broken units. An MTP2 far end acknowledges the MSUs that it decodes from the block and a LAPD far end counts its I frames, so the two directions stay consistent
   * - receiver model
     - follows the interface bit by bit (flag, stuffed zero, abort, octet assembly, FCS, length, LI, sequence and acknowledgement rules, repeat suppression, monitors) and lists the host words that each unit must give
   * - transmit checker
     - decodes every channel's transmit stream and holds each unit to the rules of the interface: flag separation, FCS, LI, BSN and BIB or N(R), FSN and N(S), the choice of the next unit, retransmission and time-out
   * - host packet builder
     - transmit units, configuration writes and reads, commands, and malformed packets
   * - scoreboard
     - matches host-out words per channel (data, status with flags and trailing octets, events, responses), the transmit units against the host's queue, the retransmission store's occupancy and the register values

Checks in every run:

* Every transmit request gets its byte exactly six rising edges of ``core_clk`` after the edge that sampled it, with the requested channel, and ``hwy_tx_valid`` is 0 in every other cycle (immediate assertion at each falling edge).
* AXI4-Stream rules on both ports. A presented host-out word stays, unchanged, until it is taken, also across a core reset. ``s_axis_tready`` and ``m_axis_tvalid`` are 0 while ``rst_host_n`` is asserted. ``s_axis_tready`` may still be 1 at the first three rising edges of ``clk_host`` after ``rst_core_n`` falls, and must be 0 at every falling edge from the third of them through the first rising edge after the pin rises. An edge at the same instant as the pin counts as before a fall and after a rise.
* ``bp_e_out`` and ``bp_w_out`` repeat the other edge's input two rising edges of ``clk_bp`` later, and are 0 during ``rst_bp_n``. They are sampled 1 ns after each rising edge and must not have changed 1 ns after the falling edge that follows.
* ``EVENT_TIMEOUT`` is not sent again once ``TIMEOUT`` has been 0 for 1,000 cycles, unless the bench raised it after that.
* ``scan_out`` is 0 while ``test_mode`` is 0.
* A run ends by draining all traffic, and then fails for any expected word, event or response that never came and for any queued unit that was never sent.

Nothing is judged before the power-up reset has acted. A run prints one summary (cycles, units, words matched, responses, events, transmit units checked) and ends with ``BENCH PASS``, or with ``BENCH FAIL`` after its error lines. It stops early after 300 errors, and a watchdog ends it after 2 ms of simulated time. ``+trace`` lists every host word, transmit unit and test step, and ``+show=N`` prints the first N errors.

Each run toggles only the clocks it uses, because every clock edge costs simulation time. Together the runs apply every clock at its stated period: ``clk_e1`` in all of them, ``clk_host`` in all of them, ``clk_t1`` in ``t1``, ``rate_switch`` and ``reset_length``, ``clk_bp`` in ``workload``, ``resets``, ``config`` and ``reset_length``, and ``scan_clk`` in ``config`` and ``reset_length``.

Runs
----

Each run is one plusargs entry (``+test=NAME``), with ``+period_ns`` added by the sign-off command. Cycles are counted in ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - run
     - covers
     - answers
     - cycles
   * - ``workload``
     - twelve channels, four in each mode, one byte per cycle each way with bursts of one channel in consecutive cycles, host units streaming. Prints ``FIGURE rx_bytes_per_cycle`` and ``FIGURE tx_bytes_per_cycle`` over a window of 2,000 cycles, counting only bytes whose results were matched. It is also the activity for power
     - throughput; DR-1 (gap 1)
     - 4,300
   * - ``t1``
     - traffic of the same kind as ``workload``, with ``rate_sel`` at 1 and ``clk_t1`` at 12.953 ns, with a window of 1,000 cycles, on another twelve channels (8, 69, 74, 112, 121, 141, 152, 175, 208, 231, 243 and 250), so that per-channel table rows other than those of ``workload`` carry traffic. Then one time-out on each numbered channel and on channel 185, which had no traffic before, while ``m_axis_tready`` is held at 0 for 2,400 host cycles. An abnormal BSN gives channel 243 an event word that waits for room at host-out while its own time-out is raised. Every ``EVENT_TIMEOUT`` must arrive exactly once, and none in the 1,300 cycles after ``TIMEOUT`` returns to 0
     - T1 rate; the interface, Retransmission
     - 8,900
   * - ``gaps``
     - every same-channel gap from 1 to 8 cycles on both highways, in each mode, then random gaps; fails if any gap was seen fewer than ten times on either highway
     - DR-1, DR-10
     - 3,000
   * - ``errors``
     - FCS errors, aborts after one and two octets (a status word only when eight data bits came before the run of ones), units not octet aligned, 1 to 3 octets, too short for MTP2 and LAPD, 279 and 280 octets, over 279 octets, LI errors with LI 62 and 63, LI bits 7:6, a bad FCS on a long MSU followed by its good retransmission, an abort straight after a flag with the flag ending at each bit of an octet, and on channel 13 a FISU that shows a lost MSU (the BIB to send is inverted) followed by the far end's retransmission with its FIB inverted
     - S-5
     - 5,100
   * - ``monitors``
     - SUERM to 63 and over its threshold and the leak of Ds, AERM at 4 and with emergency proving at 1, octet counting after an abort (every 16th byte after the entry byte), a ``LINK_CONTROL`` write clearing the counts, LSSU repeat suppression (LI 1 and 2), FISU suppression, LSSU sending with the Q.703 status code and the FSN of the last MSU, and the return to FISUs. Then errored units of 2 octets during octet counting with emergency proving, so that an errored unit and a counted byte meet in one update, and 24 ``LINK_CONTROL`` writes that set and withdraw the LSSU status at random points of the stream
     - the interface, Monitors
     - 7,800
   * - ``retransmit``
     - MTP2 negative acknowledgement and time-out retransmission, negative acknowledgements whose BSN also acknowledges the first one or two of four MSUs (with the channel's requests spread out, then in every cycle), a negative acknowledgement with nothing outstanding, a late acknowledgement just after a time-out rewind, FSNs 120 to 4 outstanding with BSN 10 in a FISU and in an MSU, a unit queued as its queue empties; LAPD unnumbered frames between I frames, REJ, 63 LAPD units of 41 to 48 octets queued into the empty store (two segments each, so that every odd segment ends a unit), then 126 LAPD units of one segment and of 4 to 31 octets queued into the empty store while the channel gets no requests (so that they take segments 0 to 125 in turn, every seventh unnumbered), then sent and acknowledged (in both, the units that go into the 8 segments of the reserve are U frames). An MSU queued for the MTP2 channel (97) behind the 126 units must be discarded with ``EVENT_UNIT_DISCARDED``, because it would leave fewer than 8 segments free. Last come N(R) errors at the wrap of V(S) and a LAPD time-out followed by 1,300 cycles with ``TIMEOUT`` at 0
     - DR-7, S-1, S-3, S-4
     - 21,100
   * - ``resend``
     - retransmission requests that meet before the rewind, time-outs against every spacing of ticks and requests, and the numbers that ``FLUSH_QUEUE`` leaves unacknowledged, in the parts of the table below
     - the interface, Retransmission and Commands
     - see below
   * - ``pool``
     - units placed on chosen segments of the empty store, which takes the lowest free segment first (the plan, Queue rules). Parked transparent channels 50 and 51 fill segments 0 to 120, and LAPD channels 54 and 55 each hold a U frame of 32 octets among them, on segments 72 and 121. Each LAPD channel then sends its U frame alone and meets a REJ that acknowledges everything while the frame is on the line, and ``TX_STATUS`` must then show no unit held. A ``FLUSH_QUEUE`` of channel 51 frees segment 81, whose unit of 12 octets read as an I frame, and a U frame of three octets of channel 55 takes it, after which ``TX_STATUS`` must show no unit held and no I frame sent. Two more units fill the store to 128 segments. Then discarded units on channels 112 and 53 with ``EVENT_UNIT_DISCARDED`` while configuration packets pass, a unit that ends one word early on channel 50 while the pool is full, and ``FLUSH_QUEUE`` freeing segments for new units. Once the store is empty, the first I frame of each LAPD channel must carry N(S) 0. Next, 120 and then 5 I frames of channel 54 are sent and flushed, and two more (10 and 5 octets) fill the window of 127. With ``TICK_DIVIDER`` 0, ``TIMEOUT`` 15 and a request in every cycle, each time-out from the second on falls due at the flag between the two resent frames, where the second must start at once. Last, configuration in idle cycles during traffic, and a request in every cycle for a whole frame of 10,240 cycles while units stream in, which must stay at 1.0 transmit bytes per cycle with no unit waiting
     - DR-3; the interface, Retransmission
     - 19,700
   * - ``backpressure``
     - 64 channels in consecutive slots (LAPD and plain HDLC). First a lock-step burst with ``m_axis_tready`` held at 1: after 1,024 idle cycles every channel starts a unit in the same highway byte and sends eight units back to back of 8, 12, 6, 16, 7, 9, 10 and 8 octets with the FCS. Each unit has exactly one inserted zero, so the units at one place in the burst end within one round of 64 cycles on every channel and their words finish in consecutive slots. In units of 8, 12 and 16 octets the last data word ends with the last FCS octet, so it is known to be a data word only when the closing flag arrives. In this burst any ``STATUS_LOST`` or ``STATUS_DROPPED`` and any missing word is an error, and the run fails unless all 512 units arrive whole and each group of 64 ended within one round. Then random units of 14 octets finishing words and units together, first with ``m_axis_tready`` at 1, then with two stretches at 0 shorter than a unit and one longer than a unit of every channel (every unit that arrives closed by exactly one status word, lost units with ``STATUS_LOST`` and a prefix of their data words, units dropped whole behind a status word with ``STATUS_DROPPED``), then at 1 again, where only units that had a byte during the stretches may show loss. Fails if no status word had ``STATUS_LOST`` or ``STATUS_DROPPED``
     - DR-4, S-2, V-1
     - 15,600
   * - ``resets``
     - each reset alone in mid-traffic: a core reset between host packets with a word held at host-out, a core reset in the middle of a unit packet whose remaining words would read as headers, a host reset in the middle of a unit packet, a bus reset; an access on the highway and on host-in in the first cycle after each release; ``TICK_DIVIDER`` at its reset value after a core reset
     - DR-6, S-6
     - 3,600
   * - ``reset_length``
     - power-up at the minimum lengths, a core reset in each of six cycles after a host-in word, a host reset in each of four host cycles after a response, the bus reset at four phases of ``clk_bp``, and all three together, each at its minimum length (the plan, Reset lengths). Last, ``test_mode`` at 1 with ``scan_en`` at 0: the bus runs on ``scan_clk`` and ``rst_bp_n`` acts without its synchronizer, so the first word after release must leave at the second rising edge of ``scan_clk``. Port checks end there, because the host and core sides are then on ``scan_clk`` too
     - the interface, Resets
     - 5,700
   * - ``rate_switch``
     - eight switches each way and eight change-backs after 0.3 to 10.8 ns, over a sweep of eight phase offsets, with traffic between them and checked throughout
     - DR-5
     - 4,700
   * - ``config``
     - register values after reset and after writes, reserved bits, writes to read-only registers, unknown addresses, kinds and commands, word counts that do not match the header, malformed transmit units never sent, a unit packet of its header alone, a disabled channel (0xFF, receive bytes ignored), configuration waiting 3,000 cycles for an idle highway cycle
     - the interface, Host-in port
     - 6,000
   * - ``store``
     - three parts, separated by a core reset. First the store is filled with 64 one-segment units of a sender channel and 64 of a holder channel, and a unit of 3 to 32 octets for one of sixteen parked channels meets the release of one of the sender's units. Its packet starts from 16 cycles ahead of the sender's requests to the point where units are taken, one cycle a trial, then five more sweeps cover ten offsets around that point, so that a unit's first word follows a release into the full store by exactly one cycle. Every channel must then send its own units, each exactly once (octets 1 to 3 carry the channel and a serial), and 128 units must fill the store again, with the 129th discarded. Second, one LAPD I frame that the far end does not acknowledge, 127 S and U frames of one segment sent behind it, and a transparent unit of two segments that must be taken. A REJ must then resend the I frame alone. Third, the reserve at its edge on parked channels (an I frame of two segments and an MSU that leave exactly 8 segments free are taken, an I frame or MSU that would leave 7 is discarded, an unnumbered unit that takes the last free segments is taken), then two LAPD channels joined back to back. 128 I frames of 24 octets are queued on one, of which 120 must be taken, and the other's host queues an RR frame about every 1,000 cycles, which must be taken and sent until every I frame is acknowledged. A discard is read from the ``EVENT_UNIT_DISCARDED`` words 400 cycles after the packet
     - the interface, Retransmission
     - 34,600
   * - ``reinit``
     - ``CHANNEL_MODE`` writes that meet traffic. Twelve transparent channels (140 to 151) receive units of 100 to 200 octets while ``m_axis_tready`` is 0. The unit of one channel closes behind the full host-out FIFO, so its status word is held, and another channel stops at the byte that finishes a data word, which is held too. Both get a ``CHANNEL_MODE`` write (transparent, enabled), ``m_axis_tready`` returns to 1, and each then receives three good units of 8 to 37 octets. Channel 152 gets the same write in MTP2, with no back-pressure, while an MSU is open and its first data word has been sent. Each unit that a write meets must be closed by its own status word (with ``STATUS_ABORT`` when it was open, as it was held when it had closed), and exactly the words of the three new units must follow. Last come twenty writes that switch channels 70 and 71 between MTP2 and LAPD or transparent while the line carries fill and the channel is requested in bursts of one to four cycles every 1 to 25 cycles. Every unit from the write up to the channel's first unit of its own must be the FISU ``ff ff 00``, and at least one must come under MTP2
     - the interface, Where requests meet, MTP2, and Order and back-pressure
     - 10,600
   * - ``flush``
     - host resets in mid-traffic. Nine transparent channels receive units of 18 to 78 octets. Channel 222 receives a unit of 67 octets, and once the host has taken its first two data words, ``rst_host_n`` is low for 40 ns. From 100 cycles after the release ``m_axis_tready`` is 0 for 30 us, so the unit's status word is held while three more units of 18 to 28 octets end behind it. Then three host resets of 32 to 200 ns follow, each 0 to 300 cycles before a stall of host-out of 600 to 2,500 cycles. A unit that a flush closed must give no data word from after the flush, and when units of its channel were dropped behind its held status word, that word must come with ``STATUS_DROPPED`` and ``STATUS_LOST``; a unit that ended behind it is otherwise reported missing. The run fails when no such word came at all
     - the interface, Events (``EVENT_FLUSH``), and Order and back-pressure
     - 26,100

The cycle counts are those of the present RTL. The sign-off command asks that the twelve runs stay under 40 seconds of simulation together, and notes, without failing, a bench that takes longer, because gate simulation and mutants repeat the runs. In ``make test`` at commit 0ead241 they took 50.9 seconds of processor time together, six checks side by side on a loaded machine, so the bench is over that aim. The longest are ``retransmit`` (8.8 seconds), ``pool`` (8.2), ``config`` (5.1), ``backpressure`` (4.9) and ``t1`` (4.7). ``store``, ``resend``, ``reinit`` and ``flush`` are regression runs and are not among the bench plusargs of ``design.json``, because the sign-off command takes at most twelve bench runs and with ``store`` the runs took 43 seconds in all. It took 10.9 seconds of processor time with seed 1, and ``retransmit`` 7.2, when both were run alone on that machine later. A run that waits for traffic to drain gives up after 8,000 cycles, so a failing design does not lengthen the runs by much. The parts of ``store`` wait 2,000 cycles.

A core reset flushes every host-in word accepted before ``s_axis_tready`` falls, including the words taken at the first three rising edges of ``clk_host`` after ``rst_core_n`` falls. A packet any of whose words was accepted by then gets no response, no unit and no event. Its remaining words, if any, are presented after release and discarded by the block through ``s_axis_tlast``. A packet none of whose words was accepted is presented whole after release and must be answered. The core side sees a host reset one to two ``core_clk`` periods after the pin falls, and units whose last word was accepted in the 64 cycles before a host reset may be lost.

While the rate switches, ``core_clk`` is seen through the highway. Disabled channels 128 to 255 are requested with a channel number that changes every 0.2 ns, so ``hwy_tx_chan`` changes at every rising edge of ``core_clk``. Two rising edges closer than the ``clk_e1`` period fail the run. With the mux gates replaced by a plain select, this check failed on four of the first six switches.

The scoreboard keeps 8 segments of the store for unnumbered units (the interface, Retransmission). A unit of k segments counts as taken when at least k segments, or k + 8 for a numbered unit, are certainly free, and as discarded when fewer can be free. Between the two, either outcome is accepted. A segment is certainly held while the run keeps its unit's channel without requests or, for a numbered unit, while no acknowledgement of its channel is on its way, and it counts as free 300 cycles after its unit was released.

The ``resend`` run
^^^^^^^^^^^^^^^^^^

The run uses MTP2 channel 90, LAPD channel 91 and plain channel 92, and sets the request and byte rotation of each part itself. ``+part=NAME`` runs one part alone. Besides the model's checks on every unit, each part counts the units that the model saw resent or the time-outs it saw, and fails when the count is short or too high.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - part
     - input
     - checked
   * - ``nack``
     - eight rounds of one MSU of 32 octets in a rotation of three channels. While it is on the line the far end sends two good FISUs or MSUs with a valid BSN whose BIB goes 1, 0, 1, with 0 to 11 flags between them
     - exactly one retransmission after the MSU, with the FIB equal to the last BIB received
   * - ``reject``
     - eight rounds of three I frames of 24 to 54 octets in a rotation of five slots. While the third is on the line the far end sends REJ with N(R) of the first or second frame, 0 to 50 flags and the same REJ again
     - exactly one retransmission from N(R), after the third frame
   * - ``lapd_timeout``
     - a LAPD and an MTP2 channel among 40 channels that take every cycle in turn (38 of them disabled), ``TICK_DIVIDER`` 9 and ``TIMEOUT`` 3, three units queued on each, the far ends silent for 6,000 cycles
     - the oldest unit again after every unit, at least four time-outs on each channel
   * - ``long_msu``
     - a request every 16 cycles, ``TICK_DIVIDER`` 15 and ``TIMEOUT`` 15, an MSU of 3 octets and one of 277 octets, FISUs from the far end that acknowledge nothing
     - MSU 0 straight after each send of the long MSU, two time-outs
   * - ``fast_ticks``
     - a request every 48 cycles, ``TICK_DIVIDER`` 5 (eight ticks a request) and ``TIMEOUT`` 12, one MSU
     - the MSU again after every send, three time-outs
   * - ``ack_restart``
     - a request every 16 cycles, ``TICK_DIVIDER`` 127 and ``TIMEOUT`` 6, two MSUs of 3 octets, and an acknowledgement of the first some 250 cycles after the second was sent
     - the time-out of the second MSU counted from the acknowledgement
   * - ``flush_mtp2``, ``flush_lapd``
     - 127 MSUs or I frames sent and not acknowledged, ``FLUSH_QUEUE``, three new units, then an acknowledgement of the 127 flushed numbers
     - no new unit while the flushed numbers are unacknowledged, a valid BSN or N(R) for them, then the new units with the next three numbers
   * - ``flush_timeouts``
     - three MSUs sent, ``FLUSH_QUEUE``, then ``TICK_DIVIDER`` 49 and ``TIMEOUT`` 6 and two new MSUs, with nothing acknowledged
     - two time-outs at least, each resending the two new MSUs only

The model takes a time-out at the first flag of the channel once the timer has ticked ``TIMEOUT`` times since the later of two requests: the one that sent the first bit of the last data octet of the oldest unacknowledged unit's last send, and the channel's first request after an acknowledgement that released a numbered unit. The flag is judged at the request that sent its first bit. While the oldest unacknowledged number belongs to a unit released by ``FLUSH_QUEUE``, a time-out is allowed from that unit's last send on but not required, because a time-out with no unit to resend shows only as ``EVENT_TIMEOUT``. A new unit and a fill unit or flag are errors wherever a time-out was due.

Bench margins
-------------

The interface gives no cycle count for some effects. The bench then allows these margins, which a design that breaks the rule would still exceed:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - effect
     - margin
     - reason
   * - a received BSN, BIB, N(R) or REJ reaching the transmitter
     - 12 cycles
     - "at the channel's next request at the latest"
   * - fill between a rewind and the first resent unit
     - one FISU (MTP2) or three flags (LAPD), and one request of the channel for every segment that the channel released up to 300 cycles before the rewind or releases before the first resent unit
     - the windows formed before the rewind, and the walk over released segments at one segment a request (the transmit plan, Lookahead)
   * - a unit counting as queued after its last word was accepted, or after the response of the last configuration packet ahead of it, of any channel
     - 100 cycles
     - the interface, Retransmission and Host-in port
   * - a released segment counting as free
     - 300 cycles
     - one segment a cycle from release
   * - highway results judged after ``rst_core_n`` rises
     - 16 cycles
     - the mux restart and the core synchronizer
   * - a unit that ended before a flush still delivered after ``EVENT_FLUSH``
     - 24 cycles
     - the receive pipeline
   * - bus outputs judged after ``rst_bp_n`` rises
     - 8 cycles of ``clk_bp``
     - the synchronizer and the two stages
   * - time-out
     - allowed from ``TIMEOUT`` minus 1 ticks and 1 cycle, required after ``TIMEOUT`` ticks, each with 2 cycles more
     - the phase of the global tick is not seen at the ports
   * - start of a timer by an acknowledgement
     - from the cycle that the receiver took it to the channel's first request 12 cycles later, and one more request for every further segment released
     - "at the channel's next request at the latest", and the walk over released segments
   * - time-out after a ``TICK_DIVIDER`` write that came after the timer started
     - allowed from ``TIMEOUT`` minus 1 ticks of the shorter period, never required
     - the interface does not say where the divider restarts

Where the interface leaves an outcome open, the bench accepts every outcome that the text allows:

* the data words of a unit with ``STATUS_FCS``, ``STATUS_ABORT``, ``STATUS_LENGTH`` or ``STATUS_LI``, of which there may be one for every four octets that the receiver assembled (octets completed by bits of the closing flag or the abort included), and ``STATUS_FCS`` on a unit that is not octet aligned or is aborted or over 279 octets;
* ``TX_STATUS`` read while the channel's stream is inside a unit, which may count that unit as sent or not;
* the words of units that had ended before a reset's flush, which may arrive whole, lose any tail (with or without ``STATUS_LOST``) or be missing. Units that started before the last flush and ended more than 24 cycles before it must not appear after ``EVENT_FLUSH``, and none may begin to appear more than 24 cycles after it. A status word without ``STATUS_LOST`` is taken for such a unit only if its flags and trailing octets fit;
* which units lost words to back-pressure. A word can find the host-out FIFO full from the cycle in which ``m_axis_tready`` falls until the host has emptied the FIFO again (``m_axis_tvalid`` seen at 0 with ``m_axis_tready`` at 1), plus 24 cycles. A word held then leaves at the channel's next byte, so that byte still counts, and units that ended up to 24 cycles before the stretch began are treated as if they had a byte in it. ``STATUS_LOST`` and ``STATUS_DROPPED`` are accepted on exactly those units that had at least one byte in such a window, whenever they end, and fail on every other unit;
* which units were dropped behind a status word with ``STATUS_DROPPED``. The unit that ended next after the closed one must be missing, unless it was a unit that gives no host word (a FISU, a suppressed LSSU or a unit of 1 to 3 octets), which counts as well. Later units that had ended by the time the status word arrived, and the unit open then, may be missing too if they had a byte in the window, as long as the missing units follow one another. The first of them that arrives ends the run, and any of them may carry ``STATUS_LOST``. A status word with ``STATUS_LOST`` and no data words may belong to any of them, so it does not end the run. A candidate goes stale, and takes no more words, 24 cycles after the second byte of its channel that follows its end or, if it ended within the loss window, the window's close, because a held word leaves at the channel's next byte and the last words of a unit can wait for two;
* a status word with ``STATUS_LOST`` for a unit that gives no host word and had a byte in the window, which was open as the held word left. Such a bare word (``STATUS_LOST`` and no data words before it) cannot be told from the bare word of a later unit, so every bare word that a unit giving no host word takes is kept as a spare. A later unit that had a byte in the window may then be missing if a spare word whose flags fit it came after it ended. Each spare word excuses one unit, in order. A unit that takes a bare word while an earlier spare word would fit it leaves the later word as the spare, and any word other than a bare ``STATUS_LOST`` word clears the spares of its channel;
* ``CHANNEL_MODE`` bits 1:0, ``LINK_CONTROL``, ``RX_STATUS`` and ``TX_STATUS`` from power-up or a core reset until the channel's next ``CHANNEL_MODE`` write;
* the request at which a ``CHANNEL_MODE`` write of an enabled channel takes effect, anywhere between the acceptance of the write's last word and its response. The bytes sent meanwhile are held back and split at the new stream's opening flag, which is taken as the first flag on a byte boundary after which only fill comes (FISUs under MTP2, flags otherwise). The bytes before it are judged as the old stream. An old flag on a byte boundary cannot be told from the opening flag, so under MTP2 one more flag is accepted when those bytes end in one;
* ``EVENT_TIMEOUT`` for a time-out whose rewind may have come before the channel's last ``EVENT_TIMEOUT`` word left, since flags raised again before their word leaves are merged. The rewind is taken as no earlier than the first fill unit or flag after the channel's last unit.

Self-tests of the bench
-----------------------

The checks for back-pressure and flushes pass on a correct design, so each was also seen to fail. The plusarg ``+selftest=NAME`` alters one host-out word on its way to the scoreboard, holds words back or adds one, and the run must then end with ``BENCH FAIL``. A self-test that finds no word to alter fails the run too. These runs are not among those above, and they were run once on the bench that ``make function`` builds, for example::

   build/signoff/bench/bench/obj/bench +test=backpressure +period_ns=12.207 +selftest=dropped_extra

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - self-test
     - run
     - alteration
     - first error printed
   * - ``dropped_extra``
     - ``backpressure``
     - ``STATUS_DROPPED`` set on the first status word of a channel that never had a byte while loss was possible
     - ``ERROR cycle 2498: channel 100: status flags 80, expected 00 (care ff) for unit 00c903cf5c881bfa``
   * - ``dropped_missing``
     - ``backpressure``
     - ``STATUS_DROPPED`` cleared on the first status word that has it, so that the unit dropped behind it has gone missing unannounced
     - ``ERROR cycle 20644: channel 144: data word 00012100, expected 00062100 of unit 0021060098f463e144289de1...``
   * - ``lost_extra``
     - ``backpressure``
     - ``STATUS_LOST`` set on the first status word of a unit with no byte in a stretch, on a channel that had bytes in one
     - ``ERROR cycle 12979: channel 160: status flags 20, expected 00 (care ff) for unit 00410100acb9``
   * - ``lockstep_lost``
     - ``backpressure``
     - the last data word of the first unit of one channel in the lock-step burst held back, and ``STATUS_LOST`` set on its status word
     - ``ERROR cycle 2498: channel 100: status flags 20, expected 00 (care ff) for unit 00c903cf5c881bfa``
   * - ``flush_prune``
     - ``resets``
     - the last status word of each channel before a flush held back and given after ``EVENT_FLUSH``
     - ``ERROR cycle 1342: channel 80: status word 00005e63 with no unit expected``
   * - ``abort_word``
     - ``errors``
     - a data word added ahead of the status word of an aborted unit too short to carry one
     - ``ERROR cycle 4473: channel 10: 1 data words in an errored unit that may carry 0``
   * - ``lost_missing``
     - ``backpressure`` ``+mtp2_quarter``
     - the bare ``STATUS_LOST`` word of a unit on an MTP2 channel held back, where no earlier word taken by a FISU or LSSU can stand in for it, and every later ``STATUS_LOST`` word of that channel up to its next word of another kind
     - ``ERROR cycle 20919: channel 162: data word 9b0e82ff, expected the status word of unit ff800100382c``

When these self-tests were run, the RTL of that time failed ``backpressure`` on its own in the lock-step burst, with errors from cycle 2,595 to 7,716. For ``dropped_missing`` and ``lost_extra`` the table therefore gives the first error after those, which the plain run did not print. The other two self-tests of ``backpressure`` fail before cycle 2,595.

All six self-tests were run again, with seed 1, on the regression build of this revision (see Regression cases), and each ended with ``BENCH FAIL``. ``abort_word`` is new there. ``dropped_missing`` now first fails with ``ERROR cycle 20760: channel 132: data word 38030900, expected 00010900 of unit 000901001879`` and ``lost_extra`` with ``ERROR cycle 13064: channel 116: status flags 20, expected 00 (care ff) for unit 00e90100b970``. The other three print the lines of the table.

``lost_missing`` was added with the spare words of Failures diagnosed at commit 7fd4df4. The seven self-tests were run once more with seed 1 on the bench of that revision's last form (40% LSSUs in ``+mtp2_quarter``), the six older ones on the RTL of commit 7b23914 and ``lost_missing`` on the copy with ``eco/lssu_repeat.patch``, because the unpatched RTL fails the variant by itself. All seven ended with ``BENCH FAIL``, and the six older ones printed the same first errors as before. ``lost_missing`` also failed with seeds 2 and 3. In its first form it withheld one word only, and with seed 1 it then passed, because a later bare word of an LSSU on the channel stood in for the withheld one, which the ports cannot tell apart. It now holds back the channel's later ``STATUS_LOST`` words as well. That change touches the self-test alone, so after it only plain ``backpressure`` and ``+mtp2_quarter`` were run again over seeds 1 to 64 on the unpatched RTL, with the same outcomes, summary lines and first errors as before it. The other runs were not run again. It finds no word to alter in plain ``backpressure``, which has no MTP2 channel, and fails there for that reason alone. Its error comes late because the drain waits its full 8,000 cycles.

The lock-step check itself was seen to fail with the first unit of one channel made one octet longer in a copy of the bench. That run printed ``ERROR cycle 7730: lock-step burst: unit 0 ended over cycles 2476 to 2545, more than one round``, and the same for the seven units after it.

With the pruning at ``EVENT_FLUSH`` taken out of a copy of the bench, ``flush_prune`` ends with ``BENCH PASS``, so that self-test fails because of the pruning and not for another reason. In ``dropped_missing`` the error comes late because the bare ``STATUS_LOST`` word of the next unit is first taken for the missing unit, and the drain then waits its full 8,000 cycles.

The check that ``EVENT_TIMEOUT`` stops once ``TIMEOUT`` is 0 was seen to fail in ``retransmit`` with a copy of the reference model that takes the write of ``TIMEOUT`` 2 as 0. That run printed ``ERROR cycle 10056: EVENT_TIMEOUT for channel 41 with time-outs off since cycle 1422`` among the transmit errors that the same change causes. The check that the bus outputs hold between rising edges was seen to fail in ``workload`` with ``clk_bp`` inverted at the bus clock mux.

Coverage
--------

Coverage is the sign-off command's own check, which ``make test`` runs in CI: lines and branches of the RTL at 90% or more, toggles at 85% or more, over the runs of ``design.json``. Its figures for this revision of the bench stand in the README with the run that made them.

While the phases below were written, a Verilator build with line coverage of the twelve runs (seed 1, instances of a module counted once, branch points told from line points by the kind that Verilator gives each point) was used to find the arms that no run reaches. That count gave 1,446 of 1,469 lines (98.4%) and 714 of 733 branches (97.4%), with ``retx_mgr.sv`` (181 of 182 lines, 96 of 98 branches), ``rx_link.sv`` (399 of 407, 174 of 178) and ``tx_proc.sv`` (356 of 370, 196 of 209) short and every other file complete. Continuous assignments without ``?:`` and functions in packages carry no point in that count, so ``tx_pkg.sv``, ``rx_pkg.sv``, ``tulcan_pkg.sv`` and the modules made of instances alone add nothing to it; the mutants reach them. The build is not part of the project, since sign-off measures coverage itself.

Before those phases the same count gave 1,435 lines (97.7%) and 704 branches (96.0%). These arms are not reached:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - reason
   * - ``retx_mgr.sv`` 174, ``else`` of ``if (unit_first)``
     - cannot be reached. The parser marks the first word of every unit, and the writer returns to ``WRITER_IDLE`` only after a unit's last word or after an abort that also ends the parser's packet.
   * - ``retx_mgr.sv`` 240, ``default`` (``WRITER_APPEND``)
     - cannot be reached. ``word_take`` needs ``unit_ready``, which is 0 in ``WRITER_APPEND``.
   * - ``rx_link.sv`` 48 to 53, the three ``return`` arms of ``lapd_class``
     - reached, but counted 0 by Verilator 5.046, which loses the count of an ``if`` arm that ends in ``return``. A 20-line case with the same function, whose four results were all seen, gave 0 on the same three arms. I, U, S and REJ frames are decoded in ``errors`` and ``retransmit`` and checked by the scoreboard. The arms stay counted as missed.
   * - ``rx_link.sv`` 356, ``STATUS_DROPPED`` while a waiting status is not released
     - a unit aborted after one octet behind a waiting status word while host-out has no room. Only the variant ``+stall_aborts`` reaches it, which is a regression case and not a sign-off run (see Variants).
   * - ``tx_proc.sv`` 579, 650 and 828, ``PHASE_ABORT``
     - ``FLUSH_QUEUE`` while the channel is inside a unit on the highway. The plan ends the unit with 0xFF and a flag, but the interface does not say what the stream then carries, so the bench cannot judge it and no run does it.
   * - ``tx_proc.sv`` 726 and 728, ``?:`` arms for a lookahead base that no longer matches at a rewind, and 778 to 785, stepping over an acknowledged or sent unit
     - the plan sends FISUs or flags before a retransmission in these cases (more than two acknowledged segments at the head, or a stale base). ``+nack_long`` reaches all of them but the parking arm of 782, and it is a regression case and not a sign-off run (see Variants). Some random sequences of the plain runs reach the arms of 778 to 782 and pass.
   * - ``tx_proc.sv`` 735 and 736, ``?:`` arms for an MTP2 rewind that starts the head unit at once with a stale lookahead base
     - not reached, even by ``+nack_long``. It needs a release of the head in a request of the same channel one to three cycles before the rewinding request.
   * - ``tx_proc.sv`` 766, ``else`` of ``if (fresh_new)``
     - a unit appended to a parked queue that starts while ``last_seq`` is behind ``high_seq``, that is, behind a retransmission that has not caught up. No run produces it, and the case was not analysed further. The arm is gone since the fix of ``resets`` seed 50, which no longer raises ``high_seq`` at a unit's start (see Seed sweep).

Mutants
-------

Sign-off draws 30 mutants over the whole RTL and 20 in control logic. With the runs above, ``make test`` at commit 0ead241 catches 26 of the 30 (bar 26) and 18 of the 20 (bar 14). One control mutant, the unnumbered bit of segment 94 written in every cycle as at allocation, was set aside by sign-off's own rule, on a proof of about 20 seconds, and drawn again; on a loaded machine that proof can be cut off, and the mutant then counts as a survivor. The draw of rows in generated blocks moves with the RTL text, so these figures belong to the RTL of release 1.6. The count over all modules is at its bar, so one more survivor there fails ``make test``.

These survivors of the first draw on this RTL now fail a run:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - mutant
     - run
     - phase that catches it
   * - queue tail row of channel 142 written at every tail write
     - ``workload``
     - steady traffic, with channel 142 among the busy channels
   * - mode row of channel 97 in the store read as transparent
     - ``retransmit``
     - the MSU on channel 97 that must be discarded behind the 126 one-segment LAPD units, since it would take the reserve
   * - waited-ticks count of channel 208 started one tick ahead
     - ``t1``
     - time-outs while host-out is held, with channel 208 among the run's channels
   * - waited-ticks count of channel 141 restarted by any channel's restart
     - ``t1``
     - the same, with channel 141
   * - end mark of segment 121 not clocked, and of segment 72 not set
     - ``pool``
     - a REJ while a 32-octet U frame on that segment is on the line, so the rewind steps over the sent frame
   * - unnumbered bit of segment 81 written at the end mark instead of at allocation
     - ``pool``
     - a flushed unit that reads as an I frame leaves segment 81 to a 3-octet U frame, which must stay unnumbered
   * - ``~is_new`` stuck at 0 in the LAPD time-out held at a flag
     - ``pool``
     - two I frames resent behind 125 flushed numbers, with a time-out due at the flag between them

These survivors change nothing that the interface makes observable at the ports in the conditions that it allows:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - reason
   * - ``r1_valid`` of the receive HDLC stage without reset
     - ``core_clk`` stops while ``rst_core_n`` is held, so the stage keeps its byte through the reset. The byte is taken at the first edge after release for a channel that the reset has disabled, and bytes of a disabled channel are ignored.
   * - first stage of the host-out FIFO's read-pointer synchronizer without reset
     - after a reset the write side can see the old read pointer for one cycle, which can only make the FIFO look fuller. The interface gives no cycle count for the first word after a flush.
   * - ``e1_stage2_noscan`` left out of the T1 select
     - the T1 enable can then be set one ``clk_e1`` cycle earlier. Because ``clk_t1`` is slower than ``clk_e1``, its second stage still rises after the E1 enable has fallen, so no extra rising edge of ``core_clk`` appears. A shorter phase at the mux output is judged by the netlist simulation of rate switches, not at the ports.
   * - ``flush_pending`` of the retransmission manager without reset
     - ``core_clk`` stops while ``rst_core_n`` is held, and the first edge after release clears the stale flag while the store manager is still held by the synchronized reset, so the walker and the free count never see it.
   * - ``scan_clk`` inverted at the clk_host test mux
     - test mode, in which that input carries the clock, is not simulated by the bench (see Not covered). The netlist's scan shift simulation was not run on such a mutant.

One control survivor is observable, but no run reaches the condition that shows it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - condition that would show it
   * - no restart of the time-out at the opening flag of a new unit that becomes the oldest unacknowledged one
     - the unit's last data octet restarts the count again, and no time-out can be taken in between, unless the send is cut before that octet. Only a ``FLUSH_QUEUE`` during the unit does that, which no run gives, because the interface does not say what the stream then carries (see Not covered).

The reasons above rest on reading the RTL and the interface, not on simulation, except where a run is named.

Not covered
-----------

* ``HOST_FIFO_DEPTH`` stays at its default, because the bench must not override a parameter. DR-4 is therefore checked at one depth only.
* Scan shift, and ``test_mode`` everywhere but on the bus. The chains are stitched after placement and have their own shift simulation.
* The 6.1 ns floor of each phase of ``core_clk``: the ports show only rising edges, so a short high or low phase that adds no rising edge cannot be seen. The ten-switch netlist simulation judges it at the mux output.
* The cycle in which a configuration operation meets traffic on the same channel, apart from the ``LINK_CONTROL`` writes of ``monitors`` and the ``CHANNEL_MODE`` writes of ``reinit``. Even there, a channel's receive line carries nothing or flags from the write's last word until its response, because the model cannot tell at which byte the write met the unit. Elsewhere the bench configures a channel while it carries no traffic and reads status registers of quiet channels only. ``FLUSH_QUEUE`` during a unit is not run, because the interface does not say what the stream then carries.
* A host reset while receive traffic goes on. Every reset step holds the highways quiet, so no receive unit is open across a flush and goes on after it.
* Transmit streams of units that the far end does not accept. The far end never rejects a unit from the block except where a run asks it to.
* Host resets in mid-traffic in the sign-off runs. Only ``flush`` runs them, a regression run. Its model takes a unit whose word was finished between the start of a flush and the host side's restart as either cut or kept, because the bench cannot see whether that word reached the host FIFOs before the flush, and it judges only that such a unit gives no data word from after the flush.
* Units that give no host word behind a held status word in the sign-off runs. ``backpressure`` has no MTP2 channel, so no FISU or LSSU ends behind a held word there. The variant ``+mtp2_quarter`` runs these cases (see Variants), but it is a regression case and not a sign-off run, and its MTP2 channels send only flags during the lock-step burst.
* A missing ``STATUS_DROPPED`` for a unit that gives no host word. The bench cannot tell whether such a unit ended before or after the held word left.
* Lock-step bursts of more than 64 channels. The burst uses the 64 channels of ``backpressure``, one byte each in every round of 64 cycles.

Variants
--------

Three plusargs extend a run with harder cases. All three are regression cases (see Regression cases). All three pass on the present RTL. They are not made part of the twelve runs, because ``+nack_long`` adds 6,500 cycles to ``retransmit`` and the sign-off runs and their coverage and mutant figures are kept as they stand.

.. list-table::
   :header-rows: 1
   :widths: 18 16 44 22

   * - plusarg
     - run
     - case
     - cycles (seed 1)
   * - ``+nack_long``
     - ``retransmit``
     - the negative acknowledgements acknowledge three MTP2 units of 72 octets (three segments each), and a REJ acknowledges the first half of the 63 two-segment LAPD units
     - 27,647 (21,139 without)
   * - ``+stall_aborts``
     - ``backpressure``
     - every channel aborts a unit after one octet at the start of each stretch with ``m_axis_tready`` at 0
     - 15,563 (the same without)
   * - ``+mtp2_quarter``
     - ``backpressure``
     - MTP2 instead of HDLC on channels 102, 106 and every fourth channel up to 162, with FISUs as fill and 40% LSSUs, all of status 0, so that FISUs and repeated LSSUs, which give no host word, end behind held status words. These channels send flags during the lock-step burst, which therefore runs on the other 48 channels
     - 15,706 (15,563 without)

``+mtp2_quarter`` is not a sign-off run, and the bench plusargs of ``design.json`` hold the twelve runs alone. A thirteenth run would add some 16,000 cycles to the sign-off bench, and the sign-off coverage and the draw of mutants, whose figures stand for the twelve runs, would have to be measured again with ``make test`` before it joins them.

Status against the RTL
----------------------

With seed 1 all twelve runs pass in Verilator on the RTL of release 1.7, and so do ``make test`` in CI at commit 2a7cda3 and the release run of the sign-off command at 8368ae5 (lines 99.1%, branches 98.9%, 26 of 30 mutants over all modules and 18 of 20 in control logic, the same survivors as on release 1.6). The twelve runs took 52 s together in the release run. ``make regress`` passes all 187 cases in CI at commit 2a7cda3, the bench with ``flush`` on the RTL of release 1.7, with no listed miss. ``flush`` fails every one of seeds 1 to 40 on the RTL of release 1.6 (commit 1c77feb), whose host link dropped the held status word of a unit cut by a flush, for example with seed 1::

   ERROR cycle 7505: channel 147: no status word a000f8c6 (STATUS_DROPPED, STATUS_LOST) for unit 61890f814a7aad74e300e0f6..., which the flush closed, though unit d180d1d21e9e9758a817a36b..., which ended behind it, is missing

On the RTL of release 1.7 it passes seeds 1 to 40, in about 11.5 s of processor time each.

The bench of commit 341b109 passed all twelve runs in the team's four-state simulator (see the tool notes), which was not run again on release 1.6, with the kit's cell models and the same SRAM models. Before, five runs failed there on transmitted units. The power-up resets had no falling edge, so the T1 half of the clock select stayed unknown, ``core_clk`` went unknown in its high phases and the clock-gate latches fired a cycle early. The bench now raises the resets at time 0 and drops them at 1 ns.

Earlier sweeps of the bench's random stream (``+seed=N``) found these defects, each fixed then:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - found by
     - defect and fix
   * - ``resets``, 10 of seeds 1 to 16
     - design: after a core reset a ``CHANNEL_MODE`` write handed the free walker a chain from the stale head in the transmit context, which freed segments that other channels then held, so channel 82 sent channel 85's frame (seed 4, cycle 1233). A disabled channel's flush now starts at its first-segment entry.
   * - ``t1`` (seeds 2, 3, 5, 6) and the sign-off coverage build
     - reference model: time-outs counted from the decoded closing flag, up to 93 cycles after the last data octet from which the plan restarts the epoch. They now count from that octet's request.
   * - ``config`` (seeds 3, 4)
     - reference model: a channel was enabled only when the write's response arrived, after the design's first flag. Its bytes are now held until the response arrives.
   * - ``resets``, seed 16
     - reference model: a ``TX_STATUS`` read may count a unit whose first octet has begun.

Failures diagnosed at commit 8cfd143
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The misses listed at commit 8cfd143, the two variants and the new failures of the sweep below were traced to these causes. The first error lines come from the bench and RTL of that commit, built as ``make regress`` builds them. One cause is in the design and the others are in the reference model or the bench.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - run, seeds
     - first error
     - cause
     - fix
   * - ``pool`` 6
     - ``ERROR cycle 3186: channel 63: idle flag while a unit (1adbf2aa8a) queued at cycle 3060 waits``
     - model (``Scoreboard.packet_accepted``): a unit was held back only by a configuration packet of its own channel. Every packet waits for the response of a configuration packet ahead of it, and the unit of channel 63 waited behind a ``TICK_DIVIDER`` read whose response came at cycle 3190.
     - the unit waits for the last outstanding response of any channel
   * - ``reset_length`` 3
     - ``ERROR cycle 3317: channel 111: trailing octet 0 is 02, expected 01``
     - model (``Scoreboard.fits``): an LSSU that ended two cycles before a host reset stayed expected after the flush, and a status word was matched to a unit by its flags alone, so the status word of the next LSSU was taken for it
     - a status word without ``STATUS_LOST`` fits a unit only if its trailing octets do too
   * - ``reset_length`` 4, 12, 27, 31, 37, 38, 54, 63
     - ``ERROR cycle 852: response 000001ff for channel 111 was not expected``
     - bench (``core_reset_pulse``): a core reset cut the packet being presented even when none of its words had entered, so the model dropped a read that the design took whole after release. A word presented in the half cycle before the reset was also counted as taken, although ``s_axis_tready`` fell with the reset.
     - the packet is cut only if a word of it entered, and the refused word is offered again
   * -
     - ``ERROR cycle 541: response to packet 3 at 003 on channel 110 is 00000000, expected 00000100`` (seed 12, after the fix above)
     - model (``Scoreboard.predict``): such a read now falls between the core reset and the channel's initialization, where the interface leaves the status registers undefined (the interface, Resets)
     - ``RX_STATUS`` and ``TX_STATUS`` are not judged from a core reset until the channel's ``CHANNEL_MODE`` write
   * - ``reset_length`` 16, 28
     - ``ERROR cycle 1658: channel 112: data word 0000e100, expected 0001e100 of unit 00e101007bb6`` (seed 28)
     - model (``Scoreboard.flush_settled``): an RR frame that ended three cycles before a core reset stayed expected after the flush had settled, and the same frame sent again after the reset was taken for it
     - once the flush has settled, units from before it are removed unless their words have begun
   * - ``retransmit`` 37, 55
     - ``ERROR cycle 29357: channel 41: event flags 40 never reported`` (seed 37)
     - model (``TxChannel.lapd_match``): the design's event scan visits a channel every 256 cycles, so two LAPD time-outs 200 cycles apart were merged into one word, as the interface allows. The model sees a time-out only when the resent frame is decoded, 12 cycles after the word of the merged pair had left, and required another word.
     - a time-out whose rewind may have come before the channel's last ``EVENT_TIMEOUT`` word left is allowed and not required
   * - ``t1`` 26, 30, 36, 47, 52
     - ``ERROR cycle 6095: channel 185: sent ff800a07d5c22615c4023bf6...: MSU with nothing queued`` (seed 26)
     - model (``TxChannel.last_data_request``): the time-out was counted from the request that completed the last data octet. The design restarts the epoch at the request that takes that octet and sends its first bit, which on channel 185 came 146 cycles earlier, so the time-out came before the model's earliest bound.
     - the epoch is taken from the request that sends the octet's first bit
   * - ``retransmit +nack_long`` 1
     - ``ERROR cycle 5996: channel 40: sent ff8a00: FISU FSN 10 after a rewind, expected 13``
     - design (``tx_proc.sv``, the FSN octet): while the walk steps over acknowledged units after a rewind, a FISU carries ``last_seq``, which lags behind the acknowledgement (FSN 10 and 12 where MSU 14 is resent first). The interface asks for the FSN before the first resent unit, and a far end takes any other FSN in a FISU for a lost MSU (the interface, MTP2, rule 4).
     - a FISU sent while ``seq_acked`` carries the acknowledged FSN (``ack_next`` - 1)
   * -
     - ``ERROR cycle 17755: channel 41: idle flag while a retransmission waits`` (51 errors)
     - model (``TxChannel.rewound``): the fill after a rewind was bounded at one FISU or three flags. The interface lets fill go on while the transmitter steps past units that the acknowledgement released and the store has not freed, which the design does at one segment a request, 54 segments for the REJ of this case.
     - the bound of Bench margins
   * - ``retransmit +nack_long`` 5, 9, 10, 11, 12, 19, 20, 22, 24, 29, 38, 45, 49, 51, 56, 57, 59
     - ``ERROR cycle 2460: channel 40: sent ff8600: FISU FSN 6, expected 5`` (seed 5)
     - model (``TxChannel.apply``): an acknowledgement of MSU 6 before it was resent ended the retransmission, and the model still expected FISUs to carry the FSN of the last MSU resent (5). The far end holds MSU 6, and the design sends 6, also at commit 8cfd143.
     - an acknowledgement past the last MSU resent sets the FSN of FISUs
   * - ``backpressure +stall_aborts`` 1, 26, 40, 45, 58
     - ``ERROR cycle 13914: channel 127: status flags 00, expected 02 (care 52) for unit`` (seed 1)
     - model (``Scoreboard.fits``): an errored unit took any number of data words, so the aborted unit of channel 127, which the design had dropped behind a held status word, took the words of the next unit. The interface allows an errored unit one data word for every four octets received.
     - an errored unit takes at most that many data words
   * - ``backpressure +stall_aborts`` 17, 29, 43, 60, and 45 and 58 after the fix above
     - ``ERROR cycle 13332: channel 128: data word 00040100, expected 00010100 of unit 00010100dabf`` (seed 17)
     - model (``Scoreboard.unit_word``): a candidate for a unit dropped behind a held status word stayed a candidate after host-out had emptied, so it took the words of a later RR frame with the same octets
     - candidates go stale (Bench margins)

The design fix is one line in ``rtl/tx_proc.sv``, the ``PHASE_FSN`` octet. With it and the fixes of the model and bench, every case above passes. The sign-off command's bench check (``--only lock,design,bench`` on commit e2856ce with these changes) passed its 19 items twice, with the note that the twelve runs took 45 s and 47 s in all. Those runs shared the machine with other jobs. Run side by side in the regression build, the twelve runs took 64.7 s of processor time with this bench and 65.1 s with that of commit 8cfd143, so the changes add no run time. The bench also has a self-test for the new limit on data words (``+selftest=abort_word``, see Self-tests of the bench).

Regression cases
^^^^^^^^^^^^^^^^

``tests/cases`` holds one list of seeds for each run and for each variant, named after the run and its plusargs (``retransmit+nack_long.seeds`` runs ``+test=retransmit +nack_long``). A line holds one seed, and a comment names the failure that the seeds below it found. Every list holds seed 1 and every seed that has failed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - seeds
   * - ``workload``
     - 1
   * - ``t1``
     - 1, 2, 8, 10, 11, 24, 26, 30, 36, 39, 46, 47, 49, 51, 52, 58
   * - ``gaps``
     - 1
   * - ``errors``
     - 1
   * - ``monitors``
     - 1
   * - ``retransmit``
     - 1, 14, 15, 19, 20, 27, 36, 37, 41, 49, 54, 55, 62
   * - ``retransmit`` ``+nack_long``
     - 1, 5, 9 to 12, 19 to 22, 24, 29, 31, 32, 38, 45, 46, 49, 51, 56, 57, 59, 60
   * - ``resend``
     - 1 to 8
   * - ``pool``
     - 1, 6
   * - ``backpressure``
     - 1
   * - ``backpressure`` ``+stall_aborts``
     - 1, 17, 26, 29, 37, 40, 43, 45, 58, 60
   * - ``backpressure`` ``+mtp2_quarter``
     - 1 to 23, 25 to 30, 32 to 54, 56 to 64
   * - ``resets``
     - 1, 50
   * - ``reset_length``
     - 1, 3, 4, 12, 16, 20, 27, 28, 30, 31, 37, 38, 51, 54, 63, 64
   * - ``rate_switch``
     - 1
   * - ``config``
     - 1
   * - ``store``
     - 1 to 8, 23, 28, 40, 43, 51
   * - ``reinit``
     - 1 to 8
   * - ``flush``
     - 1 to 8

``make regress`` builds the bench once and runs every case on 4 threads (``REGRESS_THREADS``), with logs in ``build/regress/logs`` (``REGRESS_DIR``). Every run must end with ``BENCH PASS``. The target fails on a failing run, on a missing or empty log, on a run without an outcome (a crash or the time-out of ``REGRESS_TIMEOUT`` seconds) and on a line of a list that is not a seed. CI runs it after ``make test``.

The bench is built as the sign-off command builds it, in Verilator with the kit's cell models and the SRAM models, because a seed names a random stream of Verilator. In the simulator every process draws from a generator of its own, as the standard asks, so ``+seed`` reseeds only the main process. ``pool`` then ran the same 16,415 cycles with seeds 6 and 7, and the failing seeds found in Verilator do not repeat there.

``make regress`` took 3 min 44 s for its 59 cases from a clean build folder on the shared build machine, 2 min of it the build (the bench of this revision on the RTL of commit 8cfd143 with the ``tx_proc.sv`` fix). On the RTL of commit e2856ce with the same fix it passed all 59 cases in 4 min 31 s, while other jobs held the machine's load near 11. On the bench and RTL of commit 8cfd143 it passes 13 of the 59 cases and fails the other 46 as the table above says. The 13 are the twelve runs with seed 1 and seed 37 of ``+stall_aborts``, which failed only with a first form of the rule on stale candidates (see Seed sweep).

With seed 50 of ``resets`` added, the list holds 60 cases. On the RTL of commit 5325059 with the fix of that seed (see Seed sweep) ``make regress`` passed all 60 in 1 min 47 s, with the bench already built. The unchanged RTL fails ``resets`` 50 alone of the 60, as the sweep below shows.

With the 43 seeds of ``+mtp2_quarter`` the list holds 103 cases. On the RTL of commit 7b23914, with the model fix of Failures diagnosed at commit 7fd4df4, ``make regress`` passed all 103 in 4 min 1 s on 6 threads, the build of the bench included. With the seeds of Failures diagnosed at commit 7013cb8 the variant's list holds 61 seeds and the regression 121 cases. On the RTL of commit 7b23914 ``make regress`` then passes 67 and fails the 54 listed misses (4 min 26 s with the build), and a copy of the tree with ``eco/lssu_repeat.patch`` applied passed all 121 in 4 min 42 s.

The target was also seen to fail on each kind of bad input. A list with the line ``6x`` stopped it with ``pool.seeds:2: not a seed: 6x``, and an empty list folder with ``no case lists``. ``REGRESS_TIMEOUT=1`` gave ``gaps.1: FAIL, no outcome (exit status 124, ...)``, a bench that printed nothing gave ``no outcome (exit status 0, ...)``, and a bench that removed its own log gave ``gaps.1: FAIL, no log``.

The checks that this revision changed were seen to fail too. With ``EVENT_TIMEOUT`` never raised in a copy of ``retx_mgr.sv``, ``retransmit`` with seeds 1 and 37 ended with ``ERROR cycle 29357: channel 40: event flags 40 never reported`` (seed 37) and the same for channel 41, so a merged time-out does not excuse a missing one. With the walk over released segments stepping only when ``bit_count`` is even, in a copy of ``tx_proc.sv``, ``+nack_long`` failed with ``ERROR cycle 6044: channel 40: sent ff8d00: FISU during a retransmission`` and then with idle flags on channel 41 from cycle 17,988, while plain ``retransmit`` passed.

Seed sweep
^^^^^^^^^^

Every run and both variants were run with seeds 1 to 64 (896 runs) in the regression build, on the RTL of commit 8cfd143 with the ``tx_proc.sv`` fix. The first sweep, with the first of the model fixes, found the new failures of the table above: ``reset_length`` 12, 16, 27, 28, 31, 37, 38, 54 and 63, ``t1`` 26, 30, 36, 47 and 52, ``+nack_long`` 5 and 16 other seeds, ``+stall_aborts`` 17, 29, 43, 45, 58 and 60, and ``resets`` 50. It took 23 min on 4 threads. All of them fail on the bench of commit 8cfd143 as well.

The second sweep, with every fix, passed 892 of the 896 runs. It failed ``resets`` 50 and ``+stall_aborts`` 26, 37 and 40, where a unit closed at the very byte at which the held status word left, so its own ``STATUS_LOST`` word waited one more byte of the channel. The rule on stale candidates now allows two bytes of the channel after the end or the window, and ``backpressure``, ``+stall_aborts``, ``t1`` and ``resets`` then passed over seeds 1 to 64 again, but for ``resets`` 50. The rule concerns only units that had a byte while host-out could lose words, which happens in these four runs alone, so the others were not run again.

The third sweep ran every run and both variants over seeds 1 to 64 on the RTL of commit 5325059, with the bench of that commit, once unchanged and once with the fix of ``resets`` seed 50 below. The unchanged RTL passed 895 of the 896 runs and failed only ``resets`` 50. With the fix all 896 passed, and the summary lines of every other run (cycles, units, words, responses and transmit units checked) are the same in both sweeps. The sweeps took 18 min 16 s and 18 min 46 s on 4 threads.

Release 1.3 changes the clock mux (``core_clock_mux.sv``) and the clocks of the select synchronizers in ``clk_rst.sv``, and no other RTL. Its RTL (commit 7b23914) passed every run and both variants over seeds 1 to 64, 896 of 896 runs, in 25 min 24 s on 4 threads beside other jobs. The mux's earlier forms, at commits 667f369 and 7696ae2, had passed the same 896 runs. The bench is unchanged, and the sweep uses the kit's functional cell models, so it checks the mux's logic and not its delays.

``resets`` seed 50
^^^^^^^^^^^^^^^^^^

A host reset stops the highways while channel 82 sends the closing flag of I frame 1. The ``TX_STATUS`` read that follows gave V(S)max 3 where the model accepts 1 or 2::

   ERROR cycle 2071: response to packet 3 at 003 on channel 82 is 00000003, expected 00000001 (care ffffffff)

The cause was in the design. ``tx_proc.sv`` raised ``high_seq`` in the ``start`` and ``fresh_start`` arms of T5, at the request that takes the flag and starts the next I frame. That is one flag before the frame's first octet, whereas the interface counts a unit as sent from its first octet (the interface, Registers). The transmit acknowledgement row, which the receiver uses for its range check, took the early value as well.

The transmit context has no spare bit (the plan, Transmit pipeline and retransmission store, Context), and the fix needs none. A start now sets ``last_seq`` alone, and the request that sends the unit's first octet (the BSN of an MSU, the first data octet of an I frame) raises ``high_seq`` to ``last_seq``. That request is found as an octet inside a numbered unit with ``last_seq`` equal to ``high_seq`` + 1. A resent unit keeps a number from ``head_seq`` to ``high_seq``, and that span stays under 128 numbers, as the range check of acknowledgements already requires, so it never holds ``high_seq`` + 1. The read now returns 00000002 and the run passes. The seed is a regression case.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - RTL of commit 5325059
     - with the fix
   * - ``resets``, seed 50
     - ``BENCH FAIL``, read 00000003
     - ``BENCH PASS``, read 00000002
   * - ``make regress``, 60 cases
     - 59 pass (from the sweep)
     - 60 pass
   * - every run and variant, seeds 1 to 64
     - 895 of 896
     - 896 of 896

The sign-off command's bench, coverage and mutant checks (``make test``) passed on the fixed RTL: 19 of 19 bench items, lines 98.5% and branches 98.2%, mutants 26 of 30 and 15 of 20 in control logic. The netlist figures come from the layout runs named in the README. No run gives ``OP_FLUSH`` between a new unit's flag and its first octet. By the RTL, that unit then ends with an abort before any of its octets, is not counted, and its number goes to the next new unit.

Failures diagnosed at commit 7fd4df4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit 7fd4df4 adds ``+mtp2_quarter`` (see Variants) to the bench, on the RTL of commit 7b23914. Built as ``make regress`` builds it, the variant passed 22 of seeds 1 to 64. The 42 failing seeds give four kinds of first error. One seed of each kind was traced with ``+trace`` and with a monitor of the ``rx_link.sv`` R4 stage in a copy of the bench (held word, credit, dropped and lost octets, and the status of every byte of the channel). All four have one cause, in the reference model. On each traced channel the design kept to the interface, Order and back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - run, seeds
     - first error
     - cause
     - fix
   * - ``backpressure +mtp2_quarter`` 2, 3, 5, 6, 7, 9, 10, 13, 15, 16, 17, 18, 19, 21, 22, 23, 26, 27, 28, 30, 32, 34, 35, 37, 39, 40, 44, 45, 47, 54, 56, 57, 58, 61, 62, 63
     - ``ERROR cycle 13704: channel 114: data word 810e83ff, expected e90e82ff of unit ff820ee9d408311fd1c42663...`` (seed 5)
     - model (``Scoreboard.unit_word``): a FISU of channel 114 was open as the held status word of MSU 0 left at cycle 9918 and closed with a bare ``STATUS_LOST`` word. The next FISU had a byte in the window and gave no word. MSU 1 lost a data word, and MSU 2 opened behind its held status word, so both closed with bare ``STATUS_LOST`` words. The model gave the word of MSU 1 to the second FISU and that of MSU 2 to MSU 1, and then expected MSU 2 where MSU 3 came. A bare word taken by a FISU excused only the next unit, and only until that unit took a word itself.
     - bare words taken by units that give no host word are kept as spares (below)
   * - ``backpressure +mtp2_quarter`` 8, 50
     - ``ERROR cycle 13780: channel 126: status word after 0 of 4 data words`` (seed 8)
     - model, the same cause: two FISUs took the bare words of MSU 1 and MSU 2, and the status word of the LSSU after them was taken for MSU 2
     - the same
   * - ``backpressure +mtp2_quarter`` 36, 41, 64
     - ``ERROR cycle 13319: channel 114: data word 150e83ff, expected the status word of unit ff8201010988`` (seed 36)
     - model, the same cause: a FISU took the bare word of MSU 2, MSU 2 took that of the LSSU that opened behind its held status word, and the LSSU was expected where MSU 3 began
     - the same
   * - ``backpressure +mtp2_quarter`` 60
     - ``ERROR cycle 15706: channel 102: unit ff820e08417cde8091e2cfdc... never closed by a status word``
     - model, the same cause: two FISUs took the bare words of MSU 1 and MSU 2, and MSU 2 was still awaited when the run ended
     - the same

The interface, Order and back-pressure, gives FISUs and LSSUs these words: "Every unit that ends behind the held word counts, a FISU, an LSSU or a unit of 1 to 3 octets included, because its octets were not examined. A unit counts as open when at least one of its octets was dropped, and a unit that is still open when the held status word leaves is marked lost, its data words are dropped, and it is closed by its own status word with ``STATUS_LOST``." The host cannot see when the held word left, and the trailing octets of a ``STATUS_LOST`` word are not judged, so a bare word of a FISU or LSSU and one of a later unit cannot be told apart. The model now keeps every bare word that a unit giving no host word takes as a spare (``Scoreboard.spare_at``). A later unit that had a byte in the window may then be missing, if a spare word whose flags fit it came after the unit ended (``Scoreboard.take_spare``). Each spare word stands for one unit and the units take them in order. A unit that takes a bare word itself while an earlier spare word would fit it leaves its own, later word as the spare. Any word of the channel other than a bare ``STATUS_LOST`` word clears the spares. The drain and the final check count a unit as awaited only after the spare words have gone to the units ahead of it (``Scoreboard.unit_required``). This accepts no more missing units than there were bare words taken by FISUs and LSSUs, so a unit whose word the design left out still fails unless a FISU or LSSU after it gave the word instead, which the ports cannot tell apart. The self-test ``lost_missing`` shows the first case.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - runs, seeds 1 to 64
     - before
     - with the model fix
   * - ``backpressure +mtp2_quarter``
     - 22 of 64 (bench of commit 7fd4df4)
     - 64 of 64
   * - the twelve runs, ``+nack_long`` and ``+stall_aborts``
     - 896 of 896 (bench of commit 9b85ff7)
     - 896 of 896

Both sweeps ran on the RTL of commit 7b23914, built as ``make regress`` builds it, on 6 threads beside other jobs. The 896 runs took 14 min 22 s before the fix, and all 960 took 16 min 1 s after it. The summary lines of the 896 runs (cycles, units, words, responses and transmit units checked) are the same before and after, so the spare words changed no outcome of the earlier runs. The variant took 7.2 s a seed on average (6.3 s to 8.3 s, 7.1 s of processor time), against 6.7 s for plain ``backpressure`` in the same sweep, and ran 15,606 to 17,056 cycles. These figures are for the variant in that form, with 5% LSSUs of three statuses. None of these causes was in the design.

Failures diagnosed at commit 7013cb8
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With 5% LSSUs of three statuses a repeated LSSU seldom ended behind a held status word, so commit 7013cb8 makes the variant's MTP2 channels send 40% LSSUs, all of status 0 (the other runs keep their random streams). On the RTL of commit 7b23914 and the bench of that commit the variant passes 10 of seeds 1 to 64. The cause of every failure is in the design. Seed 16 was traced with ``+trace`` and the R4 monitor, seed 6 with the same, and the patched copy below passes all 64 seeds with nothing else changed.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - run, seeds
     - first error
     - cause
     - fix
   * - ``backpressure +mtp2_quarter`` 1, 2, 3, 4, 5, 7, 8, 9, 10, 12, 14, 15, 16, 18, 19, 20, 21, 22, 23, 25, 26, 27, 28, 29, 30, 32, 33, 34, 35, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 51, 52, 53, 56, 57, 58, 59, 61, 64
     - ``ERROR cycle 10506: channel 110: status word 00018000 with no unit expected`` (seed 16)
     - design (``rx_link.sv``, ``lssu_seen``): an LSSU that lost octets behind a held status word clears the LSSU memory, so the next LSSU with the same status octet gives a status word
     - ``eco/lssu_repeat.patch``, in the RTL since commit 6c36269
   * - ``backpressure +mtp2_quarter`` 6, 11, 60
     - ``ERROR cycle 12257: channel 110: status word after 0 of 4 data words`` (seed 6)
     - design, the same cause: the status word of the repeated LSSU reached the host behind a stretch, after the model had passed over the LSSU as one that gives no word, so it was taken for the MSU that followed
     - the same

On channel 110 of seed 16, MSU 0 closes at cycle 9594 with its status word held. The octets 0xFF, 0x80 and 0x01 of the next LSSU are dropped behind it, so the LSSU is lost. Its status octet 0x00 arrives at cycle 9914 in the byte whose credit sends the held word, and is stored. The LSSU closes at cycle 10042 with a good FCS and LI 1 and gets its own ``STATUS_LOST`` word, ``20342d00`` with that octet as its trailing octet. R4 then sets ``unit_out.lssu_seen`` to ``lssu && !lost``, which is 0. The next LSSU, with the same octets, closes at cycle 10490 with ``repeated_lssu`` at 0, and R6 gives ``00018000`` at cycle 10493. The interface, Host words, says: "A good LSSU gives a status word only when its status octet differs from that of the last good LSSU, or the last good unit was not an LSSU." The interface, Monitors, defines the good unit for that rule: "A good unit, for octet counting and for the LSSU rule, is one without ``STATUS_FCS``, ``STATUS_LENGTH`` or ``STATUS_LI``." The lost LSSU is such a unit, and the interface, Order and back-pressure, adds that "loss to back-pressure does not change the sequence processing of the units concerned". The second LSSU must therefore give no word. The plan (Receive pipeline, Interface points left open) takes the other reading, "A lost LSSU clears the memory, so the next LSSU is reported", which the interface's text does not leave open.

The status octet of an LSSU whose octet 4 is dropped is not in ``word``, which holds the held word, and all 128 bits of the receive context are in use (the plan, Receive pipeline, Context). An LSSU has no BSN processing, so ``eco/lssu_repeat.patch`` stores octet 4 of an MTP2 unit with LI 1 or 2 in ``header[7:0]``, the BSN bits, in every byte whether or not it is dropped. It compares and keeps the LSSU memory from there and sets ``lssu_seen`` for every good LSSU, lost or not. A lost or dropped LSSU still gets its own ``STATUS_LOST`` word or counts for ``STATUS_DROPPED`` as before, because ``need`` and ``dropped`` do not look at the memory. An LSSU dropped whole behind the held word then counts as the last good LSSU as well, which the model has always expected. The patch applies with ``patch -p1`` to a copy of the RTL of commit 7b23914, and ``rtl/`` carries it since commit 6c36269.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - runs, seeds 1 to 64, bench of commit 7013cb8
     - RTL of commit 7b23914
     - with ``eco/lssu_repeat.patch``
   * - ``backpressure +mtp2_quarter``
     - 10 of 64
     - 64 of 64
   * - the twelve runs, ``+nack_long`` and ``+stall_aborts``
     - 896 of 896
     - 896 of 896

Both sweeps ran on 6 threads beside other jobs and took 15 min 55 s and 15 min 25 s. In both, the summary lines of the 896 runs of the twelve runs and the two older variants are the same as those of the bench of commit 9b85ff7 on the unpatched RTL, so neither the new LSSU mix nor the patch changes them. With the patch the variant took 6.3 s a seed on average (5.4 s to 7.4 s, the same in processor time), against 6.6 s for plain ``backpressure`` in the same sweep, and ran 15,556 to 17,106 cycles. On the unpatched RTL its 64 seeds took 7.0 s on average.

The RTL carries the fix of ``eco/lssu_repeat.patch`` since commit 6c36269, and the failing seeds of ``+mtp2_quarter`` stay in its list of regression cases. ``tests/misses.tsv`` lists a case known to fail on the RTL, with its cause, and is empty. ``make regress`` expects a listed miss to fail, and fails on a listed miss that passes, on any other failing case and on a miss that names no case. It was seen to fail on both kinds of bad input: with the 54 seeds listed as misses on the fixed RTL it failed with 54 faults ("passes, but is listed as a miss"), and on the RTL of commit 7b23914 with seed 16 left out of the list it failed on ``backpressure+mtp2_quarter.16``. ``eco/eco.mk`` stays in the tree outside the build, and its rules run at commit c86cc20. ``tb/pending`` takes rows for items of the sign-off command, and the variant is not one, so it has no row there.
