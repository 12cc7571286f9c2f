package tulcan_ref;

  typedef logic [7:0] octets_t[$];

  // host-out word kinds
  localparam int WORD_DATA = 0;
  localparam int WORD_STATUS = 1;
  localparam int WORD_EVENT = 2;
  localparam int WORD_RESPONSE = 3;

  // status flags, bit of the flags octet
  localparam int FLAG_FCS = 0;
  localparam int FLAG_ABORT = 1;
  localparam int FLAG_LENGTH = 2;
  localparam int FLAG_LI = 3;
  localparam int FLAG_SEQUENCE = 4;
  localparam int FLAG_LOST = 5;
  localparam int FLAG_ACK = 6;
  localparam int FLAG_DROPPED = 7;

  // event flags
  localparam int EVENT_SUERM = 0;
  localparam int EVENT_AERM = 1;
  localparam int EVENT_OCTET_COUNTING = 2;
  localparam int EVENT_ACK_ERROR = 3;
  localparam int EVENT_UNIT_DISCARDED = 4;
  localparam int EVENT_FLUSH = 5;
  localparam int EVENT_TIMEOUT = 6;

  // protocol modes
  localparam int MODE_HDLC = 0;
  localparam int MODE_MTP2 = 1;
  localparam int MODE_LAPD = 2;

  // host-in packets and registers
  localparam int PACKET_UNIT = 1;
  localparam int PACKET_WRITE = 2;
  localparam int PACKET_READ = 3;
  localparam int PACKET_COMMAND = 4;
  localparam int REG_CHANNEL_MODE = 'h000;
  localparam int REG_LINK_CONTROL = 'h001;
  localparam int REG_RX_STATUS = 'h002;
  localparam int REG_TX_STATUS = 'h003;
  localparam int REG_TICK_DIVIDER = 'h100;
  localparam int REG_TIMEOUT = 'h101;
  localparam int COMMAND_FLUSH_QUEUE = 'h001;
  localparam logic [31:0] RESPONSE_ERROR = 32'h8000_0000;

  // segments of the retransmission store that only unnumbered units may take
  localparam int POOL_RESERVE = 8;

  // timing margins of the checks, in core_clk cycles
  localparam int ACK_VISIBLE = 12;
  // a rewind taken at a flag may be followed by this much fill before the first
  // resent unit, because the windows of the channel's next requests are already formed
  localparam int REWIND_FILL_MTP2 = 1;
  localparam int REWIND_FILL_LAPD = 3;
  localparam int UNIT_READY = 100;
  localparam int RELEASE_DONE = 300;
  localparam int PIPELINE_WORDS = 24;
  localparam int TIMEOUT_EVENT_LATE = 1000;
  // the timer's tick phase is not seen at the ports, so a time-out is judged
  // to within one tick, with this many cycles for the pipeline
  localparam int TIMER_SLACK = 2;
  localparam longint LOSS_OPEN = 64'h7fff_ffff_ffff_ffff;

  // what a flush leaves of a receive unit open across it
  localparam int FLUSH_KEEPS = 0;
  localparam int FLUSH_CUTS = 1;
  localparam int FLUSH_EITHER = 2;

  longint cycle;
  int errors;
  int printed;
  int shown_errors = 40;
  bit trace;

  function automatic void fail(string text);
    errors++;
    if (printed < shown_errors)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (printed == shown_errors)
      $display("ERROR further errors are not printed");
    printed++;
    if (errors == 300) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic int span_of(int from, int to);
    return (to - from) & 127;
  endfunction

  function automatic logic [15:0] fcs_octet(logic [15:0] fcs, logic [7:0] octet);
    fcs = fcs ^ {8'h00, octet};
    for (int i = 0; i < 8; i++)
      fcs = fcs[0] ? (fcs >> 1) ^ 16'h8408 : fcs >> 1;
    return fcs;
  endfunction

  function automatic logic [15:0] fcs_of(octets_t octets);
    logic [15:0] fcs = 16'hffff;
    foreach (octets[i])
      fcs = fcs_octet(fcs, octets[i]);
    return fcs;
  endfunction

  function automatic octets_t with_fcs(octets_t body);
    logic [15:0] fcs = ~fcs_of(body);
    octets_t frame = body;
    frame.push_back(fcs[7:0]);
    frame.push_back(fcs[15:8]);
    return frame;
  endfunction

  // zeros that the far end inserts into these octets, from a run of no ones
  function automatic int stuffed_bits(octets_t octets);
    int ones = 0;
    int count = 0;
    foreach (octets[i])
      for (int b = 0; b < 8; b++)
        if (!octets[i][b]) begin
          ones = 0;
        end else if (++ones == 5) begin
          count++;
          ones = 0;
        end
    return count;
  endfunction

  function automatic octets_t random_octets(int length);
    octets_t result;
    repeat (length)
      result.push_back(8'($urandom));
    return result;
  endfunction

  function automatic string hex_of(octets_t octets);
    string text = "";
    foreach (octets[i])
      if (i < 12)
        text = {text, $sformatf("%02h", octets[i])};
    if (octets.size() > 12)
      text = {text, "..."};
    return text;
  endfunction

  function automatic logic [3:0] keep_of(int count);
    case (count)
      0: return 4'b0000;
      1: return 4'b0001;
      2: return 4'b0011;
      3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  // history of a value: each setting holds from its start until the next
  // one has certainly taken over
  class History;
    int values[$];
    longint starts[$];
    longint ends[$];

    function new(int value);
      reset(value);
    endfunction

    function void reset(int value, longint from = -1);
      values.delete();
      starts.delete();
      ends.delete();
      values.push_back(value);
      starts.push_back(from < 0 ? cycle : from);
      ends.push_back(-1);
    endfunction

    function void set_between(int value, longint from, longint to);
      if (values[values.size() - 1] == value)
        return;
      ends[ends.size() - 1] = to;
      values.push_back(value);
      starts.push_back(from);
      ends.push_back(-1);
      if (values.size() > 64) begin
        void'(values.pop_front());
        void'(starts.pop_front());
        void'(ends.pop_front());
      end
    endfunction

    function void set(int value);
      set_between(value, cycle, cycle);
    endfunction

    function void close_previous(longint to);
      if (ends.size() > 1)
        ends[ends.size() - 2] = to;
    endfunction

    function int now();
      return values[values.size() - 1];
    endfunction

    function string text();
      string result = "";
      foreach (values[i])
        if (i + 8 >= values.size())
          result = {result, $sformatf(" %0d@%0d", values[i], starts[i])};
      return result;
    endfunction

    // true when the value may have been in force at some point of [from, to],
    // each setting being seen late by up to lag cycles
    function bit seen(int value, longint from, longint to, int lag);
      for (int i = 0; i < values.size(); i++) begin
        longint end_at = ends[i] < 0 ? to + lag + 1 : ends[i] + lag;
        if (values[i] == value && starts[i] <= to && end_at >= from)
          return 1;
      end
      return 0;
    endfunction
  endclass

  // expected host-out words of one received unit
  class ExpectedUnit;
    int chan;
    logic [31:0] words[$];
    octets_t trail;
    bit data_defined;
    int max_words;
    logic [7:0] flags;
    logic [7:0] flags_care;
    bit optional;
    longint start_cycle;
    longint end_cycle;
    octets_t octets;

    // back-pressure and flushes: a cut unit may lose any tail of its words,
    // a droppable one may be missing whole behind a STATUS_DROPPED, and a
    // stalled one had a byte while host-out loss was possible
    bit cut;
    bit droppable;
    int drop_group;
    bit stalled;
    bit after_silent;
    bit lost_only;
    // ended by a CHANNEL_MODE write after a flush: data words that it took
    // go to the next unit if its status word does not come
    bit refeed;
    // open across a flush, which decided its fate. a closed one had a word in
    // the host FIFOs and may give only its status word, with STATUS_DROPPED
    // and STATUS_LOST, when units of its channel were dropped behind it
    bit flush_open;
    bit closed;

    function bit required();
      return !optional && !droppable && !cut;
    endfunction
  endclass

  // far end of one channel: builds the bit stream sent on the receive highway
  class FarEnd;
    int chan;
    int mode;
    bit bits[$];
    int ones;
    bit automatic_traffic;
    int min_payload = 4;
    int max_payload = 24;
    int msu_percent = 60;
    int lssu_percent = 0;
    int lssu_statuses = 3;
    int idle_flags;
    bit idle_fill = 1;
    bit auto_ack = 1;
    int last_nr;
    int units_sent;

    // MTP2 state of the far end
    int fsn = 127;
    bit fib = 1;
    int bsn = 127;
    bit bib = 1;

    // LAPD state of the far end
    int vs;
    int vr;

    function new(int chan);
      this.chan = chan;
    endfunction

    function void restart(int mode);
      this.mode = mode;
      bits.delete();
      ones = 0;
      fsn = 127;
      fib = 1;
      bsn = 127;
      bib = 1;
      vs = 0;
      vr = 0;
      last_nr = 0;
      flag();
    endfunction

    function void flag();
      bits.push_back(0);
      repeat (6)
        bits.push_back(1);
      bits.push_back(0);
      ones = 0;
    endfunction

    function void flags(int count);
      repeat (count)
        flag();
    endfunction

    function void stuffed_bit(bit value);
      bits.push_back(value);
      if (value) begin
        ones++;
        if (ones == 5) begin
          bits.push_back(0);
          ones = 0;
        end
      end else begin
        ones = 0;
      end
    endfunction

    function void stuffed_octets(octets_t octets);
      foreach (octets[i])
        for (int b = 0; b < 8; b++)
          stuffed_bit(octets[i][b]);
    endfunction

    // a unit and its closing flag; the opening flag is already in the stream
    function void frame(octets_t body, bit good_fcs = 1, int extra_bits = 0);
      octets_t octets = with_fcs(body);
      if (!good_fcs)
        octets[octets.size() - 1] ^= 8'h5a;
      stuffed_octets(octets);
      repeat (extra_bits)
        stuffed_bit($urandom_range(0, 1));
      flag();
      units_sent++;
    endfunction

    // octets with no FCS, then a flag
    function void raw_unit(octets_t octets);
      stuffed_octets(octets);
      flag();
    endfunction

    // part of a unit ended by seven ones, then a flag to resynchronize
    function void abort(octets_t body);
      stuffed_octets(body);
      repeat (7)
        bits.push_back(1);
      flag();
      ones = 0;
    endfunction

    function octets_t mtp2_header(int li);
      octets_t header;
      header.push_back({bib, 7'(bsn)});
      header.push_back({fib, 7'(fsn)});
      header.push_back(8'(li));
      return header;
    endfunction

    function octets_t fisu();
      return mtp2_header(0);
    endfunction

    function octets_t lssu(logic [7:0] status);
      octets_t unit = mtp2_header(1);
      unit.push_back(status);
      return unit;
    endfunction

    function octets_t msu(octets_t payload);
      octets_t unit;
      fsn = (fsn + 1) & 127;
      unit = mtp2_header(payload.size() > 62 ? 63 : payload.size());
      foreach (payload[i])
        unit.push_back(payload[i]);
      return unit;
    endfunction

    function octets_t lapd_i(octets_t info);
      octets_t unit;
      unit.push_back(8'h00);
      unit.push_back(8'(chan * 2 + 1));
      unit.push_back({7'(vs), 1'b0});
      unit.push_back({7'(vr), 1'b0});
      last_nr = vr;
      vs = (vs + 1) & 127;
      foreach (info[i])
        unit.push_back(info[i]);
      return unit;
    endfunction

    function octets_t lapd_s(int kind, bit poll = 0);
      octets_t unit;
      unit.push_back(8'h00);
      unit.push_back(8'(chan * 2 + 1));
      unit.push_back({4'b0000, 2'(kind), 2'b01});
      unit.push_back({7'(vr), poll});
      last_nr = vr;
      return unit;
    endfunction

    function octets_t lapd_u(logic [7:0] control, octets_t info);
      octets_t unit;
      unit.push_back(8'h00);
      unit.push_back(8'(chan * 2 + 1));
      unit.push_back(control | 8'h03);
      foreach (info[i])
        unit.push_back(info[i]);
      return unit;
    endfunction

    // what the far end received from the block
    function void block_msu(int fsn, bit fib);
      if (!auto_ack)
        return;
      bib = fib;
      if (fsn == ((bsn + 1) & 127))
        bsn = fsn;
    endfunction

    function void block_iframe(int ns);
      if (auto_ack && ns == vr)
        vr = (vr + 1) & 127;
    endfunction

    // keep at least one byte ready on the highway; an idle MTP2 far end
    // sends FISUs and an idle LAPD far end acknowledges with RR
    function void refill();
      while (bits.size() < 8) begin
        if (!automatic_traffic || idle_flags > 0) begin
          if (mode == MODE_MTP2 && idle_fill)
            frame(fisu());
          else if (mode == MODE_LAPD && idle_fill && vr != last_nr)
            frame(lapd_s(0));
          else
            flag();
          if (idle_flags > 0)
            idle_flags--;
        end else begin
          random_unit();
        end
      end
    endfunction

    function void random_unit();
      int length = $urandom_range(min_payload, max_payload);
      int pick = $urandom_range(0, 99);
      case (mode)
        MODE_MTP2: begin
          if (pick < lssu_percent)
            frame(lssu(8'($urandom_range(0, lssu_statuses - 1))));
          else if (pick < lssu_percent + msu_percent)
            frame(msu(random_octets(length < 3 ? 3 : length)));
          else
            frame(fisu());
        end
        MODE_LAPD: begin
          if (pick < 60)
            frame(lapd_i(random_octets(length)));
          else if (pick < 80)
            frame(lapd_s(0));
          else
            frame(lapd_u(8'h03, random_octets(length)));
        end
        default:
          frame(random_octets(length));
      endcase
    endfunction

    function logic [7:0] next_byte();
      logic [7:0] value;
      refill();
      for (int b = 0; b < 8; b++)
        value[b] = bits.pop_front();
      return value;
    endfunction
  endclass

  typedef class TxChannel;
  typedef class Scoreboard;

  // receiver of one channel as the interface describes it
  class RxChannel;
    int chan;
    bit enabled;
    int mode;
    int monitor;
    bit monitor_known;
    Scoreboard board;
    TxChannel tx;

    // HDLC
    bit hunt = 1;
    int ones;
    int nbits;
    logic [7:0] partial;
    octets_t octets;
    longint unit_start;

    // data words of the open unit, and what the last flush left of it
    int words_done;
    longint first_word_at;
    int words_at_flush;
    bit flush_met;
    int flush_fate;

    // MTP2 acknowledgement state
    int rb = 127;
    bit rbib = 1;
    int sb = 127;
    bit bib_send = 1;
    bit fib_logical = 1;
    History send_state;

    // LAPD
    int va;
    int vr;

    // repeat suppression
    int last_kind = -1;
    logic [7:0] last_status;

    // monitors
    int cs;
    int ds;
    int ca;
    bit octet_counting;
    int octet_counting_bytes;

    // counts for the summary
    int units;

    function new(int chan, Scoreboard board);
      this.chan = chan;
      this.board = board;
      send_state = new({1'b1, 7'd127});
    endfunction

    function void initialize(int mode, bit enable, longint from = -1);
      this.mode = mode;
      enabled = enable;
      hunt = 1;
      ones = 0;
      nbits = 0;
      octets.delete();
      rb = 127;
      rbib = 1;
      sb = 127;
      bib_send = 1;
      fib_logical = 1;
      send_state.reset(mode == MODE_LAPD ? 0 : {1'b1, 7'd127}, from);
      va = 0;
      vr = 0;
      last_kind = -1;
      monitor = 0;
      monitor_known = 1;
      clear_monitor();
      octet_counting = 0;
    endfunction

    function void disable_all();
      enabled = 0;
      monitor_known = 0;
      hunt = 1;
    endfunction

    // a data word is finished once its fourth octet has seven data bits
    // behind it, because until then those bits may still open a flag
    function bit gives_words();
      return mode != MODE_MTP2 || (octets.size() >= 3 && octets[2][5:0] >= 3);
    endfunction

    // A flush cuts a unit that had a word in the host FIFOs, as one whose
    // words the host has taken did, and the others go on. A word finished
    // within the pipeline's time of the flush, or while host-out could hold
    // it back, may have been written or held.
    function void flush_started();
      int fate;
      if (!enabled || hunt || nbits == 0)
        return;
      if (words_done == 0)
        fate = FLUSH_KEEPS;
      else if (board.early[chan].size() > 0)
        fate = FLUSH_CUTS;
      else if (first_word_at + PIPELINE_WORDS < cycle && unit_start > board.loss_byte[chan]
               && board.loss_until < cycle)
        fate = FLUSH_CUTS;
      else
        fate = FLUSH_EITHER;
      if (!flush_met || flush_fate == FLUSH_KEEPS)
        flush_fate = fate;
      flush_met = 1;
      words_at_flush = words_done;
    endfunction

    // a word finished from the start of a flush until the host side takes
    // words again may have been written and then flushed, or held
    function void word_in_flush();
      if (!board.flush_pending || cycle < board.flush_last || cycle > board.flush_to)
        return;
      if (!flush_met) begin
        words_at_flush = words_done - 1;
        flush_fate = FLUSH_EITHER;
      end else if (flush_fate == FLUSH_KEEPS) begin
        flush_fate = FLUSH_EITHER;
      end
      flush_met = 1;
    endfunction

    // a unit that ends after a flush met it: it goes on whole, may have been
    // closed, or was closed
    function void flush_fate_of(ExpectedUnit unit);
      unit.flush_open = 1;
      if (flush_fate == FLUSH_EITHER)
        unit.cut = 1;
      if (flush_fate != FLUSH_CUTS)
        return;
      unit.closed = 1;
      unit.optional = 1;
      unit.flags[FLAG_LOST] = 1;
      unit.flags[FLAG_DROPPED] = 1;
      unit.data_defined = 0;
      unit.words.delete();
      unit.max_words = 0;
    endfunction

    // a CHANNEL_MODE write ends the unit in progress as an abort does, but
    // without the monitors, and gives a status word once the unit has filled
    // its first data word. the bench keeps the channel's receive line still
    // or at flags from the write's last word until its response, so the state
    // here is the one that the operation meets
    function void write_accepted();
      if (enabled && !hunt && nbits >= 32 && !(flush_met && flush_fate == FLUSH_CUTS)) begin
        ExpectedUnit unit = new_unit();
        unit.flags[FLAG_ABORT] = 1;
        unit.flags_care[FLAG_FCS] = 0;
        unit.flags_care[FLAG_LENGTH] = 0;
        unit.flags_care[FLAG_LI] = 0;
        // the fourth octet is filled from 32 data bits on, but the design
        // counts it only once seven more follow; both readings are accepted
        unit.optional = nbits < 39;
        if (flush_met) begin
          unit.max_words = words_done - words_at_flush + (flush_fate == FLUSH_EITHER ? 1 : 0);
          unit.refeed = 1;
          // a word held at the flush is lost to the next octet, as behind a
          // full host-out FIFO
          if (flush_fate == FLUSH_EITHER) begin
            unit.optional = 1;
            unit.flags_care[FLAG_LOST] = 0;
          end
        end
        board.expect_unit(unit);
        units++;
      end
      hunt = 1;
      nbits = 0;
      octets.delete();
    endfunction

    function void clear_monitor();
      cs = 0;
      ds = 0;
      ca = 0;
    endfunction

    function void select_monitor(int value);
      monitor = value;
      monitor_known = 1;
      clear_monitor();
    endfunction

    function void count_unit();
      if (mode != MODE_MTP2 || monitor != 1)
        return;
      ds++;
      if (ds == 256) begin
        ds = 0;
        if (cs > 0)
          cs--;
      end
    endfunction

    function void errored_unit();
      if (mode != MODE_MTP2 || monitor == 0)
        return;
      if (monitor == 1) begin
        cs++;
        if (cs == 64) begin
          cs = 0;
          ds = 0;
          board.raise(chan, EVENT_SUERM, 1);
        end
      end else begin
        ca++;
        if (ca == (monitor == 3 ? 1 : 4)) begin
          ca = 0;
          board.raise(chan, EVENT_AERM, 1);
        end
      end
    endfunction

    function void loss_of_alignment();
      if (mode != MODE_MTP2)
        return;
      if (!octet_counting) begin
        board.raise(chan, EVENT_OCTET_COUNTING, 1);
        octet_counting_bytes = 0;
      end
      octet_counting = 1;
    endfunction

    function void good_unit();
      octet_counting = 0;
    endfunction

    // the byte that caused the entry is number 1
    function void octet_counting_byte();
      if (!octet_counting)
        return;
      octet_counting_bytes++;
      if (octet_counting_bytes > 1 && (octet_counting_bytes - 1) % 16 == 0)
        errored_unit();
    endfunction

    function void byte_in(logic [7:0] value);
      board.byte_seen(chan);
      if (!enabled)
        return;
      for (int b = 0; b < 8; b++)
        bit_in(value[b]);
      octet_counting_byte();
    endfunction

    function void bit_in(bit value);
      if (value) begin
        ones++;
        if (ones == 7) begin
          if (!hunt)
            unit_abort();
          hunt = 1;
        end else if (ones < 7 && !hunt) begin
          data_bit(1);
        end
      end else begin
        if (ones == 6)
          flag_found();
        else if (ones < 5 && !hunt)
          data_bit(0);
        ones = 0;
      end
    endfunction

    function void data_bit(bit value);
      if (nbits == 0) begin
        unit_start = cycle;
        words_done = 0;
        first_word_at = -1;
        flush_met = 0;
      end
      partial[nbits % 8] = value;
      nbits++;
      if (nbits >= 39 && (nbits - 39) % 32 == 0 && gives_words()) begin
        if (words_done == 0)
          first_word_at = cycle;
        words_done++;
        word_in_flush();
      end
      if (nbits % 8 == 0) begin
        octets.push_back(partial);
        if (octets.size() == 280)
          unit_too_long();
      end
    endfunction

    function void flag_found();
      if (!hunt)
        unit_closed();
      hunt = 0;
      nbits = 0;
      octets.delete();
    endfunction

    function ExpectedUnit new_unit();
      ExpectedUnit unit = new;
      unit.chan = chan;
      unit.start_cycle = unit_start;
      unit.end_cycle = cycle;
      unit.data_defined = 0;
      unit.max_words = octets.size() / 4;
      unit.flags = 0;
      unit.flags_care = 8'hff;
      return unit;
    endfunction

    function void unit_too_long();
      ExpectedUnit unit = new_unit();
      unit.flags[FLAG_LENGTH] = 1;
      unit.flags_care[FLAG_FCS] = 0;
      unit.flags_care[FLAG_LI] = 0;
      board.expect_unit(unit);
      units++;
      loss_of_alignment();
      hunt = 1;
      nbits = 0;
      octets.delete();
    endfunction

    // six ones of the run were taken as data bits before the seventh
    function void unit_abort();
      if (nbits - 6 >= 8) begin
        ExpectedUnit unit = new_unit();
        unit.flags[FLAG_ABORT] = 1;
        unit.flags_care[FLAG_FCS] = 0;
        unit.flags_care[FLAG_LENGTH] = 0;
        unit.flags_care[FLAG_LI] = 0;
        board.expect_unit(unit);
        units++;
      end
      loss_of_alignment();
      nbits = 0;
      octets.delete();
    endfunction

    function void unit_closed();
      int keep = nbits > 7 ? nbits - 7 : 0;
      int count = keep / 8;
      bit aligned = keep % 8 == 0;
      octets_t unit_octets;
      if (keep == 0)
        return;
      for (int i = 0; i < count; i++)
        unit_octets.push_back(octets[i]);
      if (count == 0) begin
        fail($sformatf("channel %0d: bench sent a unit of %0d bits, which the interface leaves open", chan, keep));
        return;
      end
      units++;
      count_unit();
      if (count <= 3) begin
        board.silent_unit(chan, unit_start);
        errored_unit();
        return;
      end
      unit_end(unit_octets, aligned);
    endfunction

    function void unit_end(octets_t o, bit aligned);
      ExpectedUnit unit = new_unit();
      int n = o.size();
      bit fcs_bad = fcs_of(o) != 16'hf0b8;
      bit short_unit = 0;
      bit lapd_numbered = mode == MODE_LAPD && (o[2][0] == 0 || o[2][1:0] == 2'b01);
      unit.octets = o;
      if (mode == MODE_MTP2 && n < 5)
        short_unit = 1;
      if (mode == MODE_LAPD && (n < 5 || (lapd_numbered && n < 6)))
        short_unit = 1;
      if (!aligned) begin
        unit.flags[FLAG_LENGTH] = 1;
        unit.flags_care[FLAG_FCS] = 0;
        unit.flags_care[FLAG_LI] = 0;
      end else begin
        unit.flags[FLAG_FCS] = fcs_bad;
        unit.flags[FLAG_LENGTH] = short_unit;
        if (short_unit)
          unit.flags_care[FLAG_LI] = 0;
      end
      if (!aligned || fcs_bad || short_unit) begin
        board.expect_unit(unit);
        errored_unit();
        return;
      end
      for (int i = 0; i + 4 <= n; i += 4)
        unit.words.push_back({o[i + 3], o[i + 2], o[i + 1], o[i]});
      for (int i = n - n % 4; i < n; i++)
        unit.trail.push_back(o[i]);
      unit.data_defined = 1;
      case (mode)
        MODE_MTP2: mtp2_unit(unit, o);
        MODE_LAPD: lapd_unit(unit, o);
        default: begin
          good_unit();
          board.expect_unit(unit);
        end
      endcase
    endfunction

    function void mtp2_unit(ExpectedUnit unit, octets_t o);
      int n = o.size();
      int li = o[2][5:0];
      int expected_li = n - 5 < 63 ? n - 5 : 63;
      int bsn = o[0][6:0];
      bit bib = o[0][7];
      int fsn = o[1][6:0];
      bit fib = o[1][7];
      if (li != expected_li) begin
        unit.data_defined = 0;
        unit.words.delete();
        unit.trail.delete();
        unit.flags[FLAG_LI] = 1;
        board.expect_unit(unit);
        errored_unit();
        return;
      end
      good_unit();
      if (li == 1 || li == 2) begin
        if (last_kind != 1 || last_status != o[3]) begin
          unit.words.delete();
          unit.trail.delete();
          unit.trail.push_back(o[3]);
          board.expect_unit(unit);
        end else begin
          board.silent_unit(chan, unit_start);
        end
        last_kind = 1;
        last_status = o[3];
        return;
      end
      last_kind = li == 0 ? 0 : 2;
      if (span_of(rb, bsn) > span_of(rb, tx_highest())) begin
        if (li == 0) begin
          board.silent_unit(chan, unit_start);
          board.raise(chan, EVENT_ACK_ERROR, 1);
        end else begin
          unit.flags[FLAG_ACK] = 1;
          board.expect_unit(unit);
        end
        return;
      end
      rb = bsn;
      rbib = bib;
      tx_acknowledge(bsn);
      if (bib != fib_logical) begin
        fib_logical = bib;
        tx_negative(bib);
      end
      if (li == 0) begin
        if (fib == bib_send && fsn != sb)
          bib_send = !bib_send;
      end else if (fib == bib_send) begin
        if (fsn == ((sb + 1) & 127))
          sb = fsn;
        else if (fsn == sb)
          unit.flags[FLAG_SEQUENCE] = 1;
        else begin
          unit.flags[FLAG_SEQUENCE] = 1;
          bib_send = !bib_send;
        end
      end else begin
        unit.flags[FLAG_SEQUENCE] = 1;
      end
      send_state.set({bib_send, 7'(sb)});
      if (li != 0)
        board.expect_unit(unit);
      else
        board.silent_unit(chan, unit_start);
    endfunction

    function void lapd_unit(ExpectedUnit unit, octets_t o);
      logic [7:0] control = o[2];
      bit numbered = control[0] == 0 || control[1:0] == 2'b01;
      good_unit();
      if (numbered) begin
        int nr = o[3][7:1];
        if (span_of(va, nr) > span_of(va, tx_highest())) begin
          unit.flags[FLAG_ACK] = 1;
          board.expect_unit(unit);
          return;
        end
        va = nr;
        tx_acknowledge(nr);
        if (control[1:0] == 2'b01 && control[3:2] == 2'b10)
          tx_reject(nr);
        if (control[0] == 0) begin
          if (control[7:1] == vr)
            vr = (vr + 1) & 127;
          else
            unit.flags[FLAG_SEQUENCE] = 1;
        end
        send_state.set(vr);
      end
      board.expect_unit(unit);
    endfunction

    extern function int tx_highest();
    extern function void tx_acknowledge(int value);
    extern function void tx_negative(bit bib);
    extern function void tx_reject(int nr);

    // register fields as the interface describes them; care is cleared for
    // every bit that the bench cannot predict
    function void rx_status(output logic [31:0] value, output logic [31:0] care);
      value = 0;
      care = 32'hffffffff;
      case (mode)
        MODE_MTP2: begin
          value[6:0] = 7'(monitor == 1 ? cs : monitor >= 2 ? ca : 0);
          value[7] = octet_counting;
          if (!monitor_known)
            care[7:0] = 0;
          value[15:8] = {bib_send, 7'(sb)};
          value[23:16] = {rbib, 7'(rb)};
        end
        MODE_LAPD: begin
          value[14:8] = 7'(vr);
          value[22:16] = 7'(va);
        end
      endcase
    endfunction
  endclass

  typedef struct {
    longint at;
    int kind;
    int value;
  } tx_event_t;

  localparam int TX_ACK = 0;
  localparam int TX_NACK = 1;
  localparam int TX_REJECT = 2;

  typedef class ExpectedResponse;

  class QueuedUnit;
    int chan;
    ExpectedResponse blocker;
    octets_t payload;
    longint accepted;
    bit maybe;
    int segments;
    int number;
    longint last_sent;
    bit numbered;
    bit started;
    bit doomed;
    bit flushed;
    longint released_at;
  endclass

  // transmitter of one channel: decodes the transmit stream and holds it to
  // the rules of the interface
  class TxChannel;
    int chan;
    bit enabled;
    int mode;
    Scoreboard board;
    RxChannel rx;
    FarEnd far;

    // decoder
    bit expect_opening;
    int ones;
    int nbits;
    logic [7:0] partial;
    octets_t octets;
    longint octet_request[$];
    longint octet_taken[$];
    longint octet_start;
    longint byte_request;
    longint last_byte_request;
    longint flag_request;
    longint opening_request;
    int bit_index;
    longint request_log[$];
    int byte_count;
    int flag_byte_count;
    int item_requests;
    bit in_unit;
    logic [7:0] early_values[$];
    longint early_requests[$];

    // bytes sent while a CHANNEL_MODE write of an enabled channel waits for
    // its response, split there into the old stream and the new one
    bit switching;
    longint switch_from;
    logic [7:0] switch_values[$];
    longint switch_requests[$];
    int switch_cut;
    int switch_spare;
    int opening_spare;

    // units decoded while a run asks for them
    bit logging;
    string unit_log[$];

    // queue and sequence state
    QueuedUnit fresh[$];
    QueuedUnit unacked[$];
    int resend = -1;
    int rewind_fill = 0;
    bit rewind_open;
    int rewind_steps;
    longint fill_from = -1;
    tx_event_t pending[$];
    int next_number;
    int highest;
    bit fib = 1;
    int last_msu_fsn = 127;
    int acked;
    History lssu_status;

    // time-out, with the value before the last TIMEOUT write, which took
    // effect between the write's last word and its response
    int timeout_ticks;
    int timeout_before;
    longint timeout_from = -1;
    longint timeout_to = -1;
    int tick_cycles = 65536;
    int tick_before = 65536;
    longint tick_changed_at;
    longint ack_restart_lo = -1;
    longint ack_restart_from = -1;
    int ack_restart_steps;

    // summary
    int timeouts;
    int resent;
    int units_checked;
    int idle_units;
    longint matched_upto;

    // every unit decoded from the stream, kept while a run asks for them
    bit log_sent;
    octets_t sent_units[$];

    function new(int chan, Scoreboard board);
      this.chan = chan;
      this.board = board;
      lssu_status = new(0);
    endfunction

    function void initialize(int mode, bit enable);
      this.mode = mode;
      enabled = enable;
      expect_opening = 1;
      in_unit = 0;
      ones = 0;
      nbits = 0;
      octets.delete();
      octet_request.delete();
      octet_taken.delete();
      pending.delete();
      resend = -1;
      rewind_fill = 0;
      rewind_open = 0;
      rewind_steps = 0;
      fill_from = -1;
      next_number = 0;
      highest = mode == MODE_MTP2 ? 127 : 0;
      acked = mode == MODE_MTP2 ? 127 : 0;
      fib = 1;
      last_msu_fsn = 127;
      ack_restart_lo = -1;
      ack_restart_from = -1;
      opening_spare = 0;
      // units queued behind the write take the new mode's numbering
      foreach (fresh[i])
        fresh[i].numbered = numbered_payload(fresh[i].payload);
    endfunction

    function void post(int kind, int value);
      tx_event_t item;
      item.at = cycle;
      item.kind = kind;
      item.value = value;
      pending.push_back(item);
    endfunction

    function void apply(tx_event_t item);
      int popped = 0;
      int steps = 0;
      case (item.kind)
        TX_ACK: begin
          int span = span_of(acked, item.value);
          while (unacked.size() > 0 && span_of(acked, unacked[0].number) >= (mode == MODE_MTP2 ? 1 : 0)
                 && span_of(acked, unacked[0].number) < span + (mode == MODE_MTP2 ? 1 : 0)) begin
            QueuedUnit unit = unacked.pop_front();
            popped++;
            if (unit.flushed) begin
              steps++;
              continue;
            end
            unit.released_at = cycle;
            board.release_unit(unit);
            steps += unit.segments;
            if (rewind_open)
              rewind_steps += unit.segments;
          end
          // the timer restarts at the first request that sees the release;
          // the walk frees one segment a request
          if (popped > 0) begin
            ack_restart_lo = item.at;
            ack_restart_from = item.at + ACK_VISIBLE;
            ack_restart_steps = steps;
          end
          acked = item.value;
          // an acknowledgement past the last MSU sent in a retransmission
          // covers MSUs that the far end holds, so FISUs carry its FSN
          if (mode == MODE_MTP2 && resend >= 0 && span_of(last_msu_fsn, acked) > 0
              && span_of(last_msu_fsn, acked) <= span_of(last_msu_fsn, highest))
            last_msu_fsn = acked;
          if (resend >= 0) begin
            resend -= popped;
            if (resend < flushed_count())
              resend = flushed_count();
            if (resend >= unacked.size())
              resend = -1;
          end
          if (resend < 0)
            rewind_open = 0;
        end
        TX_NACK: begin
          fib = item.value;
          if (unacked.size() > flushed_count())
            rewound(REWIND_FILL_MTP2);
        end
        TX_REJECT: begin
          if (unacked.size() > flushed_count())
            rewound(REWIND_FILL_LAPD);
        end
      endcase
    endfunction

    // numbers of units released by FLUSH_QUEUE stay unacknowledged, ahead of
    // every unit queued since; a retransmission resends only the latter
    function int flushed_count();
      int count = 0;
      while (count < unacked.size() && unacked[count].flushed)
        count++;
      return count;
    endfunction

    // the walk from the head steps over the segments of released units that
    // the store may not have freed yet, one a request, and fill goes on meanwhile
    function void rewound(int fill);
      resend = flushed_count();
      rewind_fill = fill;
      rewind_open = 1;
      rewind_steps = board.unfreed_segments(chan);
    endfunction

    function bit fill_allowed();
      return resend == flushed_count() && (rewind_fill > 0 || rewind_steps > 0);
    endfunction

    function void fill_used();
      if (rewind_steps > 0)
        rewind_steps = rewind_steps > item_requests ? rewind_steps - item_requests : 0;
      else if (rewind_fill > 0)
        rewind_fill--;
    endfunction

    function void resend_started();
      rewind_fill = 0;
      rewind_open = 0;
      rewind_steps = 0;
    endfunction

    // the first fill after a unit is the earliest a later time-out can rewind
    function void fill_seen(longint earliest);
      if (fill_from < 0)
        fill_from = earliest;
    endfunction

    function bit numbered_payload(octets_t payload);
      if (mode == MODE_LAPD)
        return payload.size() > 2 && payload[2][0] == 0;
      return mode == MODE_MTP2;
    endfunction

    function void enqueue(QueuedUnit unit);
      unit.numbered = numbered_payload(unit.payload);
      fresh.push_back(unit);
    endfunction

    function void flush();
      foreach (fresh[i])
        board.release_unit(fresh[i]);
      foreach (unacked[i])
        board.release_unit(unacked[i]);
      fresh.delete();
      unacked.delete();
      resend = -1;
      rewind_open = 0;
      ack_restart_lo = -1;
      ack_restart_from = -1;
    endfunction

    // a flush or initialization releases the units queued before its packet;
    // until its response they may still be sent
    function void doom();
      foreach (fresh[i]) begin
        fresh[i].doomed = 1;
        fresh[i].maybe = 1;
      end
      foreach (unacked[i])
        unacked[i].doomed = 1;
    endfunction

    // FLUSH_QUEUE keeps the numbers of the units it releases
    function void bury(bit keep_numbers);
      for (int i = fresh.size() - 1; i >= 0; i--)
        if (fresh[i].doomed) begin
          board.release_unit(fresh[i]);
          fresh.delete(i);
        end
      for (int i = unacked.size() - 1; i >= 0; i--)
        if (unacked[i].doomed) begin
          board.release_unit(unacked[i]);
          if (keep_numbers)
            unacked[i].flushed = 1;
          else
            unacked.delete(i);
        end
      if (resend >= 0 && resend < flushed_count())
        resend = flushed_count();
      if (resend >= unacked.size())
        resend = -1;
      if (resend < 0)
        rewind_open = 0;
    endfunction

    // the write's own enable reaches the stream before its response reaches
    // host-out, so bytes sent in between are judged once the response arrives
    function void replay_early();
      logic [7:0] values[$] = early_values;
      longint requests[$] = early_requests;
      early_values.delete();
      early_requests.delete();
      foreach (values[i])
        byte_out(values[i], requests[i]);
    endfunction

    function void switch_begin();
      if (switching || !enabled)
        return;
      switching = 1;
      switch_from = cycle;
      switch_values.delete();
      switch_requests.delete();
    endfunction

    // true when the bytes after the flag at k carry only FISUs, each behind
    // one flag, the last one perhaps cut off where the buffer ends. a FISU
    // with its FCS is 40 data bits, and the first seven bits of the flag that
    // closes it are taken as data as well, hence 47
    function bit fill_follows(int k);
      int run = 0;
      int count = 0;
      logic [7:0] partial;
      octets_t body;
      for (int i = k + 1; i < switch_values.size(); i++)
        for (int b = 0; b < 8; b++) begin
          if (switch_values[i][b]) begin
            run++;
            if (run == 7)
              return 0;
            partial[count % 8] = 1;
            count++;
          end else begin
            if (run == 6) begin
              if (count != 47 || fcs_of(body) != 16'hf0b8 || body[2][5:0] != 0)
                return 0;
              count = 0;
              body.delete();
            end else if (run < 5) begin
              partial[count % 8] = 0;
              count++;
            end
            run = 0;
          end
          if (count > 47)
            return 0;
          if (count > 0 && count % 8 == 0 && body.size() < count / 8)
            body.push_back(partial);
        end
      return 1;
    endfunction

    // the new stream starts with a flag on a byte boundary and carries only
    // fill until the response: under MTP2 from the first flag after which
    // only FISUs come, otherwise from the run of flags that ends the buffer.
    // an old flag on a byte boundary looks like the opening flag, so under
    // MTP2 one more flag may follow a buffer that ends in one
    function void switch_old(int new_mode, bit new_enable);
      int n = switch_values.size();
      int cut = n;
      switch_spare = 0;
      if (!switching) begin
        switch_cut = 0;
        return;
      end
      switching = 0;
      if (new_enable && new_mode == MODE_MTP2) begin
        for (int k = 0; k < n && cut == n; k++)
          if (switch_values[k] === 8'h7e && fill_follows(k))
            cut = k;
        switch_spare = cut == n - 1;
      end else begin
        while (cut > 0 && (switch_values[cut - 1] === 8'h7e || (!new_enable && switch_values[cut - 1] === 8'hff)))
          cut--;
      end
      if (trace) begin
        string text = "";
        foreach (switch_values[i])
          text = {text, i == cut ? " |" : "", $sformatf(" %02h", switch_values[i])};
        $display("trace %0d channel %0d stream across the CHANNEL_MODE write:%s", cycle, chan, text);
      end
      for (int i = 0; i < cut; i++)
        byte_out(switch_values[i], switch_requests[i]);
      switch_cut = cut;
    endfunction

    // a disabled channel's new stream is left unjudged
    function void switch_new();
      opening_spare = switch_spare;
      if (enabled)
        for (int i = switch_cut; i < switch_values.size(); i++)
          byte_out(switch_values[i], switch_requests[i]);
      switch_values.delete();
      switch_requests.delete();
    endfunction

    function void byte_out(logic [7:0] value, longint request);
      if (switching) begin
        switch_values.push_back(value);
        switch_requests.push_back(request);
        return;
      end
      if (!enabled && value !== 8'hff && board.enable_due(chan)) begin
        early_values.push_back(value);
        early_requests.push_back(request);
        return;
      end
      if (!enabled) begin
        if (value !== 8'hff)
          fail($sformatf("channel %0d is not enabled but sent %02h, not ff", chan, value));
        else
          matched_upto = request;
        return;
      end
      last_byte_request = byte_request;
      byte_request = request;
      byte_count++;
      request_log.push_back(request);
      if (request_log.size() > 600)
        void'(request_log.pop_front());
      if (expect_opening) begin
        expect_opening = 0;
        if (value !== 8'h7e)
          fail($sformatf("channel %0d: stream after initialization starts with %02h, not a flag", chan, value));
        flag_request = request;
        opening_request = request;
        in_unit = 1;
        nbits = 0;
        ones = 0;
        octets.delete();
        octet_request.delete();
        octet_taken.delete();
        matched_upto = request;
        return;
      end
      if (opening_spare > 0) begin
        opening_spare = 0;
        if (value === 8'h7e) begin
          flag_request = request;
          matched_upto = request;
          return;
        end
      end
      for (int b = 0; b < 8; b++) begin
        bit_index = b;
        bit_in(value[b]);
      end
    endfunction

    function void bit_in(bit value);
      if (value) begin
        ones++;
        if (ones == 7)
          fail($sformatf("channel %0d: seven ones in the transmit stream", chan));
        else if (ones < 7)
          data_bit(1);
      end else begin
        if (ones == 6)
          flag_seen();
        else if (ones < 5)
          data_bit(0);
        ones = 0;
      end
    endfunction

    function void data_bit(bit value);
      if (nbits % 8 == 0)
        octet_start = byte_request;
      partial[nbits % 8] = value;
      nbits++;
      if (nbits % 8 == 0) begin
        octets.push_back(partial);
        octet_request.push_back(byte_request);
        octet_taken.push_back(octet_start);
        if (octets.size() > 300) begin
          fail($sformatf("channel %0d: transmitted unit longer than 300 octets", chan));
          octets.delete();
          octet_request.delete();
          octet_taken.delete();
          nbits = 0;
        end
      end
    endfunction

    function void flag_seen();
      int keep = nbits - 7;
      longint earliest = flag_request - 2;
      longint latest = octet_request.size() > 0 ? octet_request[0] : byte_request;
      item_requests = byte_count - flag_byte_count;
      flag_byte_count = byte_count;
      if (keep <= 0) begin
        idle_flag(earliest, byte_request);
      end else if (keep % 8 != 0) begin
        fail($sformatf("channel %0d: transmitted unit of %0d bits is not octet aligned", chan, keep));
      end else begin
        octets_t body;
        int n = keep / 8;
        for (int i = 0; i < n; i++)
          body.push_back(octets[i]);
        if (n < 3 || fcs_of(body) != 16'hf0b8) begin
          fail($sformatf("channel %0d: transmitted unit %s has a bad FCS or is too short", chan, hex_of(body)));
        end else begin
          body = body[0:n - 3];
          if (logging)
            unit_log.push_back(hex_of(body));
          unit_seen(body, earliest, latest);
        end
      end
      flag_request = last_byte_request;
      // the request that sends a flag's first bit chooses what follows it
      opening_request = bit_index >= 7 ? byte_request : last_byte_request;
      nbits = 0;
      octets.delete();
      octet_request.delete();
      octet_taken.delete();
    endfunction

    // events seen for certain by a choice made no earlier than earliest
    function void settle(longint earliest);
      while (pending.size() > 0 && pending[0].at + ACK_VISIBLE <= earliest)
        apply(pending.pop_front());
    endfunction

    function bit ambiguous_left(longint latest);
      return pending.size() > 0 && pending[0].at < latest;
    endfunction

    // the epoch restarts at the request that takes the last data octet, which
    // sends its first bit; the channel's next request, which completes it,
    // can come many cycles later
    function longint last_data_request(int n);
      return octet_taken[n - 1];
    endfunction

    // the n-th request of the channel at or after a cycle, or -1 if it has
    // not come yet
    function longint nth_request(longint from, int n);
      foreach (request_log[i])
        if (request_log[i] >= from) begin
          if (i + n - 1 < request_log.size())
            return request_log[i + n - 1];
          return -1;
        end
      return -1;
    endfunction

    // a time-out is taken at the first flag after TIMEOUT ticks since the
    // later of the oldest unit's last data octet and the first request after
    // an acknowledgement that released a unit. decision is the request that
    // sent the flag's first bit
    // TIMEOUT as a decision saw it; inside the write's span a time-out is
    // required only under both values and allowed under either
    function int ticks_at(longint decision, bit certain);
      int low;
      int high;
      if (decision >= timeout_to || timeout_before == timeout_ticks)
        return timeout_ticks;
      if (decision < timeout_from)
        return timeout_before;
      low = timeout_before < timeout_ticks ? timeout_before : timeout_ticks;
      high = timeout_before < timeout_ticks ? timeout_ticks : timeout_before;
      if (certain)
        return low == 0 ? 0 : high;
      return low == 0 ? high : low;
    endfunction

    function bit timeout_due(longint decision, bit certain);
      longint start_lo;
      longint start_hi;
      int period = tick_cycles;
      int ticks = ticks_at(decision, certain);
      if (ticks == 0 || unacked.size() == 0 || resend >= 0)
        return 0;
      start_lo = unacked[0].last_sent;
      start_hi = start_lo;
      if (ack_restart_lo > start_lo) begin
        longint released = nth_request(ack_restart_from, ack_restart_steps > 0 ? ack_restart_steps : 1);
        start_lo = ack_restart_lo;
        start_hi = released < 0 ? decision : released;
      end
      if (certain) begin
        // a flushed oldest unit also restarts at every rewind, which the
        // stream does not show when nothing else is unacknowledged
        if (unacked[0].flushed || start_lo < tick_changed_at)
          return 0;
        return decision - start_hi >= longint'(ticks) * period + TIMER_SLACK;
      end
      if (start_lo < tick_changed_at && tick_before < period)
        period = tick_before;
      return decision - start_lo >= longint'(ticks - 1) * period + 1 - TIMER_SLACK;
    endfunction

    // a unit behind a configuration packet of its own channel is ordered
    // after that packet's operation, which may wait for idle highway cycles
    function bit fresh_ready(longint earliest);
      longint ready;
      if (fresh.size() == 0 || fresh[0].maybe)
        return 0;
      ready = fresh[0].accepted;
      if (fresh[0].blocker != null) begin
        if (fresh[0].blocker.arrived == 0)
          return 0;
        if (fresh[0].blocker.arrived > ready)
          ready = fresh[0].blocker.arrived;
      end
      if (ready + UNIT_READY > earliest)
        return 0;
      if (fresh[0].numbered && unacked.size() >= 127)
        return 0;
      return 1;
    endfunction

    function void idle_flag(longint earliest, longint latest);
      string reason;
      if (mode == MODE_MTP2) begin
        fail($sformatf("channel %0d: MTP2 stream sent two flags in a row", chan));
        return;
      end
      settle(earliest);
      forever begin
        reason = "";
        if (resend >= 0) begin
          if (!fill_allowed())
            reason = "a retransmission waits";
        end else if (timeout_due(opening_request, 1))
          reason = "a time-out is missing";
        else if (fresh_ready(earliest))
          reason = $sformatf("a unit (%s) queued at cycle %0d waits", hex_of(fresh[0].payload), fresh[0].accepted);
        if (reason == "" || !ambiguous_left(latest))
          break;
        apply(pending.pop_front());
      end
      if (reason != "")
        fail($sformatf("channel %0d: idle flag while %s", chan, reason));
      else
        matched_upto = byte_request;
      if (reason == "" && resend == flushed_count())
        fill_used();
      fill_seen(earliest);
      idle_units++;
    endfunction

    function void unit_seen(octets_t body, longint earliest, longint latest);
      string reason;
      if (log_sent)
        sent_units.push_back(body);
      settle(earliest);
      forever begin
        case (mode)
          MODE_MTP2: reason = mtp2_match(body, earliest, latest, 0);
          MODE_LAPD: reason = lapd_match(body, earliest, latest, 0);
          default: reason = hdlc_match(body, earliest, 0);
        endcase
        if (reason == "" || !ambiguous_left(latest))
          break;
        apply(pending.pop_front());
      end
      if (reason != "") begin
        fail($sformatf("channel %0d: sent %s: %s", chan, hex_of(body), reason));
        return;
      end
      case (mode)
        MODE_MTP2: void'(mtp2_match(body, earliest, latest, 1));
        MODE_LAPD: void'(lapd_match(body, earliest, latest, 1));
        default: void'(hdlc_match(body, earliest, 1));
      endcase
      if (mode == MODE_MTP2 && body[2][5:0] == 0)
        fill_seen(earliest);
      else
        fill_from = -1;
      units_checked++;
      matched_upto = byte_request;
      if (trace)
        $display("trace %0d transmit channel %0d unit %s", cycle, chan, hex_of(body));
    endfunction

    function bit same(octets_t a, octets_t b);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] !== b[i])
          return 0;
      return 1;
    endfunction

    function string expected_text(string kind);
      if (fresh.size() == 0)
        return $sformatf("%s with nothing queued", kind);
      return $sformatf("expected %s %s", kind, hex_of(fresh[0].payload));
    endfunction

    // drop units that may have been discarded when they do not match
    function int fresh_match(octets_t body, int skip_header);
      for (int i = 0; i < fresh.size(); i++) begin
        octets_t expected = fresh[i].payload;
        bit equal = expected.size() + skip_header == body.size();
        if (equal)
          for (int k = 0; k < expected.size(); k++)
            if (body[k + skip_header] !== expected[k])
              equal = 0;
        if (equal)
          return i;
        if (!fresh[i].maybe)
          return -1;
      end
      return -1;
    endfunction

    function void drop_maybe(int count);
      repeat (count) begin
        QueuedUnit unit = fresh.pop_front();
        board.release_unit(unit);
      end
    endfunction

    function string hdlc_match(octets_t body, longint earliest, bit commit);
      int index = fresh_match(body, 0);
      if (index < 0)
        return expected_text("unit");
      if (commit) begin
        drop_maybe(index);
        fresh[0].released_at = cycle;
        board.release_unit(fresh.pop_front());
      end
      return "";
    endfunction

    function string mtp2_match(octets_t body, longint earliest, longint latest, bit commit);
      int n = body.size();
      int li = body[2][5:0];
      int fsn = body[1][6:0];
      bit unit_fib = body[1][7];
      if (li != (n - 3 > 62 ? 63 : n - 3))
        return $sformatf("LI %0d for %0d octets", li, n);
      if (!rx.send_state.seen(body[0], earliest - ACK_VISIBLE, octet_request[0], ACK_VISIBLE))
        return $sformatf("BSN and BIB %02h were never the values to send", body[0]);
      if (li == 1 || li == 2) begin
        if (body[3] == 8'hff || !lssu_status.seen(body[3] + 1, earliest, latest, 0))
          return $sformatf("LSSU status code %0d does not follow a LINK_CONTROL status", body[3]);
        if (unit_fib != fib)
          return $sformatf("LSSU FIB %0d, expected %0d", unit_fib, fib);
        if (fsn != last_msu_fsn)
          return $sformatf("LSSU FSN %0d, expected %0d", fsn, last_msu_fsn);
        return "";
      end
      if (!lssu_status.seen(0, earliest, latest, 0))
        return "an LSSU was due";
      if (unit_fib != fib)
        return $sformatf("FIB %0d, expected %0d", unit_fib, fib);
      if (li == 0) begin
        if (resend >= 0) begin
          if (!fill_allowed())
            return "FISU during a retransmission";
          if (fsn != ((unacked[resend].number - 1) & 127))
            return $sformatf("FISU FSN %0d after a rewind, expected %0d", fsn, (unacked[resend].number - 1) & 127);
          if (commit)
            fill_used();
          return "";
        end
        if (timeout_due(opening_request, 1))
          return "FISU where a time-out was due";
        if (fresh_ready(earliest))
          return $sformatf("FISU while a queued MSU (%s) waits", hex_of(fresh[0].payload));
        if (fsn != last_msu_fsn)
          return $sformatf("FISU FSN %0d, expected %0d", fsn, last_msu_fsn);
        return "";
      end
      if (resend < 0 && unacked.size() > flushed_count() && fsn == unacked[flushed_count()].number
          && timeout_due(opening_request, 0)) begin
        if (!commit)
          return "";
        resend = flushed_count();
        timeouts++;
        board.timeout_seen(chan, fill_from >= 0 ? fill_from : earliest);
      end
      if (resend >= 0) begin
        QueuedUnit unit = unacked[resend];
        if (fsn != unit.number)
          return $sformatf("retransmission FSN %0d, expected %0d", fsn, unit.number);
        if (!same(body[3:n - 1], unit.payload))
          return $sformatf("retransmitted payload, expected %s", hex_of(unit.payload));
        if (commit) begin
          unit.last_sent = last_data_request(n);
          resent++;
          resend++;
          resend_started();
          if (resend >= unacked.size())
            resend = -1;
          last_msu_fsn = fsn;
          if (far != null)
            far.block_msu(fsn, fib);
        end
        return "";
      end
      begin
        int index = fresh_match(body, 3);
        if (index < 0)
          return expected_text("MSU");
        if (unacked.size() >= 127)
          return "new MSU with 127 unacknowledged";
        if (timeout_due(opening_request, 1))
          return "new MSU where a time-out was due";
        if (fsn != ((highest + 1) & 127))
          return $sformatf("new MSU FSN %0d, expected %0d", fsn, (highest + 1) & 127);
        if (commit) begin
          QueuedUnit unit;
          drop_maybe(index);
          unit = fresh.pop_front();
          unit.number = fsn;
          unit.last_sent = last_data_request(n);
          unacked.push_back(unit);
          highest = fsn;
          last_msu_fsn = fsn;
          if (far != null)
            far.block_msu(fsn, fib);
        end
      end
      return "";
    endfunction

    function string lapd_match(octets_t body, longint earliest, longint latest, bit commit);
      int n = body.size();
      bit is_i = n > 2 && body[2][0] == 0;
      bit is_s = n > 2 && body[2][1:0] == 2'b01;
      if ((is_i || is_s) && n < 4)
        return "numbered frame too short";
      if ((is_i || is_s) && !rx.send_state.seen(body[3][7:1], earliest - ACK_VISIBLE, octet_request[3], ACK_VISIBLE))
        return $sformatf("N(R) %0d was never V(R) in %0d..%0d (%s)", body[3][7:1], earliest, octet_request[3],
                         rx.send_state.text());
      if (resend < 0 && unacked.size() > flushed_count() && is_i && body[2][7:1] == unacked[flushed_count()].number
          && timeout_due(opening_request, 0)) begin
        if (!commit)
          return "";
        resend = flushed_count();
        timeouts++;
        board.timeout_seen(chan, fill_from >= 0 ? fill_from : earliest);
      end
      if (resend >= 0) begin
        QueuedUnit unit = unacked[resend];
        if (!is_i || body[2][7:1] != unit.number)
          return $sformatf("expected retransmission of N(S) %0d", unit.number);
        if (!lapd_same(body, unit.payload))
          return $sformatf("retransmitted frame, expected %s", hex_of(unit.payload));
        if (commit) begin
          unit.last_sent = last_data_request(n);
          resent++;
          resend++;
          resend_started();
          if (resend >= unacked.size())
            resend = -1;
          lapd_far(body[2][7:1]);
        end
        return "";
      end
      begin
        int index = -1;
        for (int i = 0; i < fresh.size(); i++) begin
          if (lapd_same(body, fresh[i].payload)) begin
            index = i;
            break;
          end
          if (!fresh[i].maybe)
            break;
        end
        if (index < 0)
          return expected_text("frame");
        if (timeout_due(opening_request, 1))
          return "new frame where a time-out was due";
        if (is_i) begin
          if (unacked.size() >= 127)
            return "new I frame with 127 unacknowledged";
          if (body[2][7:1] != next_number)
            return $sformatf("N(S) %0d, expected V(S) %0d", body[2][7:1], next_number);
        end
        if (commit) begin
          QueuedUnit unit;
          drop_maybe(index);
          unit = fresh.pop_front();
          if (is_i) begin
            unit.number = next_number;
            unit.last_sent = last_data_request(n);
            unacked.push_back(unit);
            next_number = (next_number + 1) & 127;
            highest = next_number;
            lapd_far(unit.number);
          end else begin
            unit.released_at = cycle;
            board.release_unit(unit);
          end
        end
      end
      return "";
    endfunction

    function void lapd_far(int ns);
      if (far != null)
        far.block_iframe(ns);
    endfunction

    // octets 3 and 4 carry the numbers of I and S frames
    function bit lapd_same(octets_t body, octets_t queued);
      if (body.size() != queued.size())
        return 0;
      foreach (body[i]) begin
        if (i == 2 && queued[2][0] == 0) begin
          if (body[2][0] !== 0)
            return 0;
        end else if (i == 3 && (queued[2][0] == 0 || queued[2][1:0] == 2'b01)) begin
          if (body[3][0] !== queued[3][0])
            return 0;
        end else if (body[i] !== queued[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int unacked_count();
      return unacked.size();
    endfunction

    function bit queue_empty();
      return fresh.size() == 0 && unacked.size() == flushed_count();
    endfunction

    // a unit that the stream has begun may already count as sent, so the
    // value after it is accepted too. the design counts it from the request
    // that takes its first octet, so when the channel's requests stop there
    // the stream can end a few bits into that octet
    function void tx_status(output logic [31:0] value, output logic [31:0] care, output logic [31:0] alt);
      bit started = nbits > 0;
      value = 0;
      care = 32'hffffffff;
      case (mode)
        MODE_MTP2: value[7:0] = {fib, 7'(highest)};
        MODE_LAPD: value[6:0] = 7'(highest);
      endcase
      value[8] = queue_empty();
      alt = value;
      if (started && mode == MODE_MTP2 && resend < 0 && (octets.size() < 2 || octets[1][6:0] == 7'(highest + 1)))
        alt[6:0] = 7'(highest + 1);
      if (started && mode == MODE_LAPD && resend < 0
          && (octets.size() < 3 || (octets[2][0] == 0 && octets[2][7:1] == 7'(next_number))))
        alt[6:0] = 7'(next_number + 1);
      if (started && unacked.size() == 0 && fresh.size() == 1)
        if (!fresh[0].numbered)
          alt[8] = 1;
    endfunction
  endclass

  function int RxChannel::tx_highest();
    return tx.highest;
  endfunction

  function void RxChannel::tx_acknowledge(int value);
    tx.post(TX_ACK, value);
  endfunction

  function void RxChannel::tx_negative(bit bib);
    tx.post(TX_NACK, bib);
  endfunction

  function void RxChannel::tx_reject(int nr);
    tx.post(TX_REJECT, nr);
  endfunction

  // one host-in packet and what it should cause
  class HostPacket;
    int kind;
    int chan;
    int address;
    logic [31:0] words[$];
    logic [3:0] keeps[$];
    octets_t payload;
    logic [31:0] write_data;
    bit malformed;
    bit expect_response;
    bit cut;
    longint header_accepted;
    longint last_accepted;
    QueuedUnit unit;
  endclass

  function automatic HostPacket unit_packet(int chan, octets_t payload);
    HostPacket packet = new;
    packet.kind = PACKET_UNIT;
    packet.chan = chan;
    packet.payload = payload;
    packet.words.push_back({4'(PACKET_UNIT), 12'(payload.size()), 8'h00, 8'(chan)});
    packet.keeps.push_back(4'hf);
    for (int i = 0; i < payload.size(); i += 4) begin
      logic [31:0] word = 0;
      int count = payload.size() - i > 4 ? 4 : payload.size() - i;
      for (int k = 0; k < count; k++)
        word[8 * k +: 8] = payload[i + k];
      packet.words.push_back(word);
      packet.keeps.push_back(keep_of(count));
    end
    packet.malformed = payload.size() < 3 || payload.size() > 277;
    return packet;
  endfunction

  function automatic HostPacket write_packet(int chan, int address, logic [31:0] data);
    HostPacket packet = new;
    packet.kind = PACKET_WRITE;
    packet.chan = chan;
    packet.address = address;
    packet.write_data = data;
    packet.words.push_back({4'(PACKET_WRITE), 12'(address), 8'h00, 8'(chan)});
    packet.words.push_back(data);
    packet.keeps = '{4'hf, 4'hf};
    packet.expect_response = 1;
    return packet;
  endfunction

  function automatic HostPacket read_packet(int chan, int address);
    HostPacket packet = new;
    packet.kind = PACKET_READ;
    packet.chan = chan;
    packet.address = address;
    packet.words.push_back({4'(PACKET_READ), 12'(address), 8'h00, 8'(chan)});
    packet.keeps = '{4'hf};
    packet.expect_response = 1;
    return packet;
  endfunction

  function automatic HostPacket command_packet(int chan, int code);
    HostPacket packet = new;
    packet.kind = PACKET_COMMAND;
    packet.chan = chan;
    packet.address = code;
    packet.words.push_back({4'(PACKET_COMMAND), 12'(code), 8'h00, 8'(chan)});
    packet.keeps = '{4'hf};
    packet.expect_response = 1;
    return packet;
  endfunction

  // response expected for a packet
  class ExpectedResponse;
    HostPacket packet;
    bit optional;
    bit error;
    longint arrived;
  endclass

  class Scoreboard;
    RxChannel rx[256];
    TxChannel tx[256];
    FarEnd far[256];
    ExpectedUnit expected[256][$];
    int word_index[256];
    int data_words_seen[256];
    ExpectedResponse responses[$];

    // events
    logic [6:0] required[256];
    logic [6:0] allowed[256];
    logic [6:0] early_event[256];
    logic [31:0] early[256][$];
    longint early_at[256][$];
    longint timeout_word_at[256];

    // channel registers as written
    logic [2:0] channel_mode[256];
    bit channel_mode_known[256];
    logic [4:0] link_control[256];
    bit link_control_known[256];
    bit status_known[256];
    logic [15:0] tick_divider = 16'hffff;
    logic [3:0] timeout = 0;
    longint timeout_off_at = 0;

    // retransmission store
    QueuedUnit pool[$];
    bit parked[256];
    int discard_words[256];

    // host-out loss and resets
    longint loss_until = -1;
    bit loss_pending[256];
    longint loss_byte[256];
    longint release_byte[256];
    longint byte_log[256][$];
    longint last_end[256];
    bit flush_pending;
    longint flush_from;
    longint flush_to;
    longint flush_last;
    longint flush_release;
    bit flush_core;
    longint silent_end[256];
    longint drop_mark[256];
    int drop_groups;
    int open_group[256];

    // bare STATUS_LOST words taken by units that give no host word, any of
    // which may have been the word of a later unit instead
    longint spare_at[256][$];
    logic [31:0] spare_data[256][$];

    // data words taken by a unit that may give them back (ExpectedUnit.refeed)
    logic [31:0] taken_words[256][$];

    // a unit closed by a flush whose words did not come, so units that ended
    // behind it are missing unless its status word reported them
    ExpectedUnit report_passed[256];

    // summary
    int words_matched;
    int units_matched;
    int events_seen;
    int responses_matched;
    int units_discarded;
    int lost_units;
    int dropped_units;
    int dropped_statuses;
    int flush_reports;
    int reports_ahead;
    longint rx_matched_upto[256];

    // end cycles of receive units, kept while a run asks for them
    bit logging_ends;
    longint end_log[256][$];

    function new();
      for (int c = 0; c < 256; c++) begin
        rx[c] = new(c, this);
        tx[c] = new(c, this);
        far[c] = new(c);
        rx[c].tx = tx[c];
        tx[c].rx = rx[c];
        tx[c].far = far[c];
        channel_mode[c] = 0;
        link_control[c] = 0;
        required[c] = 0;
        allowed[c] = 0;
        early_event[c] = 0;
        timeout_word_at[c] = -1;
        loss_byte[c] = -1;
        release_byte[c] = -1;
      end
    endfunction

    // a word can find the host-out FIFO full from the cycle tready falls until
    // the host has emptied it again. A word held then leaves at the channel's
    // next byte, so that byte still counts, and units that ended just before
    // the stall may still be in the receive pipeline.
    function void host_stalled();
      if (cycle > loss_until) begin
        if (trace)
          $display("trace %0d host-out loss possible", cycle);
        for (int c = 0; c < 256; c++)
          loss_pending[c] = 1;
        foreach (expected[c])
          foreach (expected[c][i])
            if (expected[c][i].end_cycle >= cycle - PIPELINE_WORDS)
              expected[c][i].stalled = 1;
      end
      loss_until = LOSS_OPEN;
    endfunction

    function void host_emptied();
      if (loss_until == LOSS_OPEN) begin
        loss_until = cycle + PIPELINE_WORDS;
        if (trace)
          $display("trace %0d host-out loss possible until %0d", cycle, loss_until);
      end
    endfunction

    function void byte_seen(int c);
      byte_log[c].push_back(cycle);
      if (byte_log[c].size() > 8)
        void'(byte_log[c].pop_front());
      if (cycle > loss_until && release_byte[c] <= loss_until)
        release_byte[c] = cycle;
      if (cycle <= loss_until) begin
        loss_byte[c] = cycle;
      end else if (loss_pending[c]) begin
        loss_byte[c] = cycle;
        loss_pending[c] = 0;
      end
    endfunction

    // a flag reported before the bench raised it (a time-out seen at the
    // host before the retransmission reaches the highway) is kept as early
    function void raise(int chan, int flag, bit certain);
      if (certain && early_event[chan][flag])
        early_event[chan][flag] = 0;
      else if (certain)
        required[chan][flag] = 1;
      allowed[chan][flag] = 1;
    endfunction

    // a time-out whose rewind may have come before the channel's last
    // EVENT_TIMEOUT word was formed may have been merged into that word
    function void timeout_seen(int chan, longint since);
      if (!required[chan][EVENT_TIMEOUT] && !early_event[chan][EVENT_TIMEOUT] && timeout_word_at[chan] >= since)
        allowed[chan][EVENT_TIMEOUT] = 1;
      else
        raise(chan, EVENT_TIMEOUT, 1);
    endfunction

    // data words leave before the unit closes, so a word that arrives while
    // the channel has no closed unit waits here for the unit it belongs to
    function void expect_unit(ExpectedUnit unit);
      int c = unit.chan;
      unit.stalled = unit.start_cycle <= loss_byte[c];
      unit.after_silent = silent_end[c] > last_end[c];
      last_end[c] = unit.end_cycle;
      if (logging_ends)
        end_log[c].push_back(unit.end_cycle);
      if (unit.stalled && unit.start_cycle <= drop_mark[c] && open_group[c] != 0) begin
        unit.droppable = 1;
        unit.drop_group = open_group[c];
      end
      if (rx[c].flush_met && !unit.refeed && !unit.lost_only)
        rx[c].flush_fate_of(unit);
      if (unit.closed)
        closed_words(c, unit);
      if (flush_pending && unit.start_cycle < flush_last && unit.end_cycle >= flush_last && !unit.flush_open)
        unit.cut = 1;
      if (trace) begin
        string text = $sformatf("trace %0d channel %0d unit %s from %0d", cycle, c,
                                unit.lost_only ? "with no word" : hex_of(unit.octets), unit.start_cycle);
        if (unit.stalled)
          text = {text, " stalled"};
        if (unit.droppable)
          text = {text, " droppable"};
        $display("%s", text);
      end
      expected[c].push_back(unit);
      if (expected[c].size() == 1)
        while (early[c].size() > 0 && expected[c].size() > 0)
          unit_word(early[c].pop_front(), 4'hf, 0, WORD_DATA, c, early_at[c].pop_front());
    endfunction

    // the data words that a closed unit gave before the flush are its own, and
    // it gives none from after the release. the host can still take a word at
    // the edge where the reset falls, so a unit that ends in the reset has none
    // from after it
    function void closed_words(int c, ExpectedUnit unit);
      foreach (early[c][i])
        if (early_at[c][i] > flush_release && flush_release > flush_last && !flush_core)
          fail($sformatf("channel %0d: data word %08h after the flush of unit %s, which the flush closed", c, early[c][i],
                         hex_of(unit.octets)));
      early[c].delete();
      early_at[c].delete();
    endfunction

    // configuration as applied once its response has arrived
    function void apply_write(HostPacket packet);
      int c = packet.chan;
      case (packet.address)
        REG_CHANNEL_MODE: begin
          int mode = packet.write_data[1:0];
          bit enable = packet.write_data[2];
          longint from = tx[c].switching ? tx[c].switch_from : cycle;
          channel_mode[c] = packet.write_data[2:0];
          channel_mode_known[c] = 1;
          link_control[c] = 0;
          link_control_known[c] = 1;
          status_known[c] = 1;
          tx[c].switch_old(mode, enable);
          rx[c].initialize(mode, enable, from);
          tx[c].bury(0);
          tx[c].initialize(mode, enable);
          tx[c].timeout_ticks = timeout;
          tx[c].tick_cycles = tick_divider + 1;
          tx[c].lssu_status.reset(0, from);
          far[c].restart(mode);
          tx[c].switch_new();
          tx[c].replay_early();
          if (mode_write_due(c))
            tx[c].switch_begin();
        end
        REG_LINK_CONTROL: begin
          link_control[c] = packet.write_data[4:0];
          link_control_known[c] = 1;
          rx[c].select_monitor(packet.write_data[4:3]);
          tx[c].lssu_status.close_previous(cycle);
        end
        REG_TICK_DIVIDER: begin
          tick_divider = packet.write_data[15:0];
          foreach (tx[i]) begin
            tx[i].tick_before = tx[i].tick_cycles;
            tx[i].tick_changed_at = cycle;
            tx[i].tick_cycles = tick_divider + 1;
          end
        end
        REG_TIMEOUT: begin
          if (timeout != 0 && packet.write_data[3:0] == 0)
            timeout_off_at = cycle;
          timeout = packet.write_data[3:0];
          foreach (tx[i]) begin
            tx[i].timeout_before = tx[i].timeout_ticks;
            tx[i].timeout_from = packet.last_accepted;
            tx[i].timeout_to = cycle;
            tx[i].timeout_ticks = timeout;
          end
        end
      endcase
    endfunction

    // segments in use, counted as late and as early as they can be released
    function int pool_upper();
      int count = 0;
      foreach (pool[i])
        if (pool[i].released_at == 0 || pool[i].released_at + RELEASE_DONE > cycle)
          count += pool[i].segments;
      return count;
    endfunction

    // a unit certainly holds its segments while the bench keeps its channel
    // parked (no requests), and a numbered one while no acknowledgement of
    // its channel is on its way
    function int pool_lower();
      int count = 0;
      foreach (pool[i]) begin
        QueuedUnit unit = pool[i];
        if (unit.maybe || unit.doomed || unit.released_at != 0)
          continue;
        if (parked[unit.chan] || (unit.numbered && tx[unit.chan].pending.size() == 0))
          count += unit.segments;
      end
      return count;
    endfunction

    // segments released by the channel that may not be free yet
    function int unfreed_segments(int chan);
      int count = 0;
      foreach (pool[i])
        if (pool[i].chan == chan && pool[i].released_at != 0 && pool[i].released_at + RELEASE_DONE > cycle)
          count += pool[i].segments;
      return count;
    endfunction

    function void release_unit(QueuedUnit unit);
      if (unit.released_at == 0)
        unit.released_at = cycle;
    endfunction

    function void prune_pool();
      while (pool.size() > 0 && pool[0].released_at != 0 && pool[0].released_at + RELEASE_DONE <= cycle)
        void'(pool.pop_front());
      for (int i = pool.size() - 1; i >= 0; i--)
        if (pool[i].released_at != 0 && pool[i].released_at + RELEASE_DONE <= cycle)
          pool.delete(i);
    endfunction

    function void header_accepted(HostPacket packet);
      packet.header_accepted = cycle;
      if (packet.cut)
        return;
      if (packet.kind == PACKET_UNIT && !packet.malformed) begin
        QueuedUnit unit = new;
        int need = (packet.payload.size() + 31) / 32;
        prune_pool();
        unit.chan = packet.chan;
        unit.payload = packet.payload;
        unit.segments = need;
        unit.numbered = tx[packet.chan].numbered_payload(packet.payload);
        if (unit.numbered)
          need += POOL_RESERVE;
        if (128 - pool_upper() >= need) begin
          unit.maybe = 0;
        end else if (128 - pool_lower() < need) begin
          raise(packet.chan, EVENT_UNIT_DISCARDED, 1);
          units_discarded++;
          return;
        end else begin
          unit.maybe = 1;
          raise(packet.chan, EVENT_UNIT_DISCARDED, 0);
        end
        packet.unit = unit;
        pool.push_back(unit);
      end
    endfunction

    function void packet_accepted(HostPacket packet);
      packet.last_accepted = cycle;
      if (packet.cut)
        return;
      if (packet.kind == PACKET_UNIT) begin
        if (packet.malformed) begin
          raise(packet.chan, EVENT_UNIT_DISCARDED, 1);
          units_discarded++;
        end else if (packet.unit != null) begin
          packet.unit.accepted = cycle;
          // a unit waits for the response of every configuration packet
          // ahead of it, whatever that packet's channel, except those from
          // before a flush
          for (int i = responses.size() - 1; i >= 0 && packet.unit.blocker == null; i--)
            if (!responses[i].optional)
              packet.unit.blocker = responses[i];
          tx[packet.chan].enqueue(packet.unit);
        end
      end
      if (!packet.malformed && ((packet.kind == PACKET_WRITE && packet.address == REG_CHANNEL_MODE)
                                || (packet.kind == PACKET_COMMAND && packet.address == COMMAND_FLUSH_QUEUE)))
        tx[packet.chan].doom();
      if (!packet.malformed && packet.kind == PACKET_WRITE && packet.address == REG_CHANNEL_MODE) begin
        rx[packet.chan].write_accepted();
        tx[packet.chan].switch_begin();
      end
      if (packet.kind == PACKET_WRITE && packet.address == REG_LINK_CONTROL && !packet.malformed)
        tx[packet.chan].lssu_status.set_between(packet.write_data[2:0], packet.header_accepted, cycle + 100000);
      if (packet.expect_response) begin
        ExpectedResponse item = new;
        item.packet = packet;
        item.error = packet.malformed;
        responses.push_back(item);
      end
    endfunction

    function void predict(HostPacket packet, output logic [31:0] value, output logic [31:0] care,
                          output logic [31:0] alt);
      int c = packet.chan;
      value = 0;
      care = 32'hffffffff;
      alt = 32'hffffffff;
      case (packet.address)
        REG_CHANNEL_MODE: begin
          value[2:0] = channel_mode[c];
          if (!channel_mode_known[c])
            care[1:0] = 0;
        end
        REG_LINK_CONTROL: begin
          value[4:0] = link_control[c];
          if (!link_control_known[c])
            care[4:0] = 0;
        end
        REG_RX_STATUS: rx[c].rx_status(value, care);
        REG_TX_STATUS: tx[c].tx_status(value, care, alt);
        REG_TICK_DIVIDER: begin
          value[15:0] = tick_divider;
        end
        REG_TIMEOUT: begin
          value[3:0] = timeout;
        end
        default: value = RESPONSE_ERROR;
      endcase
      // a channel's status is not defined from a core reset until its initialization
      if (packet.address inside {REG_RX_STATUS, REG_TX_STATUS} && !status_known[c])
        care = 0;
      if (packet.address != REG_TX_STATUS)
        alt = value;
    endfunction

    function void response_word(logic [31:0] data, logic [7:0] tid);
      ExpectedResponse item;
      logic [31:0] value;
      logic [31:0] care;
      logic [31:0] alt;
      while (responses.size() > 0 && responses[0].optional && responses[0].packet.chan != tid)
        void'(responses.pop_front());
      if (responses.size() == 0) begin
        fail($sformatf("response %08h for channel %0d was not expected", data, tid));
        return;
      end
      item = responses.pop_front();
      item.arrived = cycle;
      if (item.packet.chan != tid) begin
        fail($sformatf("response for channel %0d, expected channel %0d", tid, item.packet.chan));
        return;
      end
      alt = 32'hx;
      if (item.error) begin
        value = RESPONSE_ERROR;
        care = 32'hffffffff;
      end else begin
        case (item.packet.kind)
          PACKET_WRITE: begin
            value = 0;
            care = 32'hffffffff;
            if (!(item.packet.address inside {REG_CHANNEL_MODE, REG_LINK_CONTROL, REG_TICK_DIVIDER, REG_TIMEOUT}))
              value = RESPONSE_ERROR;
            if (value == 0)
              apply_write(item.packet);
          end
          PACKET_READ: predict(item.packet, value, care, alt);
          PACKET_COMMAND: begin
            care = 32'hffffffff;
            value = item.packet.address == COMMAND_FLUSH_QUEUE ? 0 : RESPONSE_ERROR;
            if (value == 0)
              tx[tid].bury(1);
          end
          default: begin
            value = RESPONSE_ERROR;
            care = 32'hffffffff;
          end
        endcase
      end
      if (item.packet.kind != PACKET_READ || item.error)
        alt = value;
      if (((data ^ value) & care) !== 0 && ((data ^ alt) & care) !== 0)
        fail($sformatf("response to packet %0d at %03h on channel %0d is %08h, expected %08h (care %08h)",
                       item.packet.kind, item.packet.address, tid, data, value, care));
      else
        responses_matched++;
    endfunction

    function void event_word(logic [31:0] data, logic [7:0] tid);
      logic [6:0] flags = data[6:0];
      events_seen++;
      if (data[31:7] !== 0)
        fail($sformatf("event word %08h for channel %0d has reserved bits set", data, tid));
      if (flags == 0)
        fail($sformatf("event word with no flag for channel %0d", tid));
      if (flags[EVENT_TIMEOUT])
        timeout_word_at[tid] = cycle;
      if (flags[EVENT_UNIT_DISCARDED])
        discard_words[tid]++;
      for (int f = 0; f < 7; f++) begin
        if (!flags[f])
          continue;
        if (f == EVENT_TIMEOUT && timeout != 0 && !required[tid][f])
          early_event[tid][f] = 1;
        else if (f == EVENT_TIMEOUT && !required[tid][f] && cycle > timeout_off_at + TIMEOUT_EVENT_LATE)
          fail($sformatf("EVENT_TIMEOUT for channel %0d with time-outs off since cycle %0d", tid, timeout_off_at));
        else if (!allowed[tid][f])
          fail($sformatf("event flag %0d for channel %0d was not expected", f, tid));
        required[tid][f] = 0;
      end
    endfunction

    // a unit that gives no host word still gets a status word with
    // STATUS_LOST when it was open as a held status word left
    function void silent_unit(int chan, longint start);
      silent_end[chan] = cycle;
      if (start <= loss_byte[chan]) begin
        ExpectedUnit unit = new;
        unit.chan = chan;
        unit.start_cycle = start;
        unit.end_cycle = cycle;
        unit.flags = 8'h1 << FLAG_LOST;
        unit.flags_care = 8'h1 << FLAG_LOST;
        unit.optional = 1;
        unit.lost_only = 1;
        expect_unit(unit);
      end
    endfunction

    // a word of a receive unit
    function void unit_word(logic [31:0] data, logic [3:0] keep, bit last, int kind, int c, longint at = -1);
      ExpectedUnit unit;
      bit first;
      forever begin
        if (expected[c].size() == 0 && kind == WORD_DATA && keep == 4'hf && !last) begin
          early[c].push_back(data);
          early_at[c].push_back(at < 0 ? cycle : at);
          return;
        end
        if (expected[c].size() == 0) begin
          fail($sformatf("channel %0d: %s word %08h with no unit expected", c, kind == WORD_DATA ? "data" : "status", data));
          return;
        end
        unit = expected[c][0];
        first = word_index[c] == 0 && data_words_seen[c] == 0;
        if (first && unit.droppable && stale(unit)) begin
          drop_front(c);
          continue;
        end
        if (!fits(unit, data, keep, kind, c)
            && (unit.cut || (first && (unit.optional || unit.droppable))
                || (first && flush_pending && unit.start_cycle >= flush_from && unit.start_cycle <= flush_to))) begin
          if (unit.flush_open && (unit.closed || unit.cut))
            report_passed[c] = unit;
          drop_front(c);
          continue;
        end
        if (!fits(unit, data, keep, kind, c) && first && take_spare(c, unit)) begin
          drop_front(c);
          continue;
        end
        // a unit that ended behind a closed one while host-out was stalled
        // and whose own words can no longer come was dropped behind its status
        if (first && report_passed[c] != null && unit.stalled && unit.required()
            && (stale(unit) || !fits(unit, data, keep, kind, c))) begin
          missing_behind(c, unit, report_passed[c]);
          drop_front(c);
          continue;
        end
        if (!fits(unit, data, keep, kind, c) && !first && unit.refeed && !unit.required()) begin
          logic [31:0] words[$] = taken_words[c];
          drop_front(c);
          foreach (words[i])
            unit_word(words[i], 4'hf, 0, WORD_DATA, c);
          continue;
        end
        break;
      end

      // any other word settles the units ahead of it
      if (!(kind == WORD_STATUS && data[24 + FLAG_LOST] === 1)) begin
        spare_at[c].delete();
        spare_data[c].delete();
        report_passed[c] = null;
      end

      // units behind a held status are dropped in a row, so the first one
      // that arrives ends the run; a bare STATUS_LOST word may belong to any
      // candidate and leaves the run open
      if (first && unit.drop_group != 0 && !(kind == WORD_STATUS && data[24 + FLAG_LOST] === 1)) begin
        int group = unit.drop_group;
        open_group[c] = 0;
        foreach (expected[c][i])
          if (expected[c][i].drop_group == group) begin
            expected[c][i].droppable = 0;
            expected[c][i].drop_group = 0;
          end
      end

      if (kind == WORD_DATA) begin
        if (keep != 4'hf || last)
          fail($sformatf("channel %0d: data word with tkeep %h tlast %0d", c, keep, last));
        if (unit.data_defined) begin
          if (word_index[c] >= unit.words.size() || data !== unit.words[word_index[c]]) begin
            fail($sformatf("channel %0d: data word %08h, expected %s of unit %s", c, data,
                           word_index[c] < unit.words.size() ? $sformatf("%08h", unit.words[word_index[c]]) : "the status word",
                           hex_of(unit.octets)));
          end else begin
            words_matched++;
          end
          word_index[c]++;
        end else begin
          data_words_seen[c]++;
          if (unit.refeed)
            taken_words[c].push_back(data);
          if (data_words_seen[c] > unit.max_words)
            fail($sformatf("channel %0d: %0d data words in an errored unit that may carry %0d", c, data_words_seen[c],
                           unit.max_words));
        end
        return;
      end
      // A unit that takes a bare STATUS_LOST word may have had an earlier
      // spare word instead. The later word is then the one kept as spare,
      // since only a unit that ended before it can have had it.
      if (!unit.lost_only && first && data[24 + FLAG_LOST] === 1) begin
        int index = spare_for(c, unit, spare_at[c], spare_data[c]);
        if (index >= 0) begin
          repeat (index + 1) begin
            void'(spare_at[c].pop_front());
            void'(spare_data[c].pop_front());
          end
          spare_at[c].push_back(cycle);
          spare_data[c].push_back(data);
        end
      end
      // a unit that a flush may have closed can take the bare STATUS_LOST word
      // of the unit after it in the same way
      if (unit.lost_only || (unit.flush_open && unit.cut && first && data[24 + FLAG_LOST] === 1
                             && data[24 + FLAG_DROPPED] !== 1)) begin
        spare_at[c].push_back(cycle);
        spare_data[c].push_back(data);
      end
      status_word(unit, data, keep, last, c);
      drop_front(c);
      if (data[24 + FLAG_DROPPED] === 1)
        units_dropped(c, unit);
    endfunction

    // the unit after the one closed with STATUS_DROPPED ended while its
    // status was held; later units that have ended may have gone the same way.
    // When that next unit gives no host word, nothing more is certain.
    function void units_dropped(int c, ExpectedUnit closed);
      bit certain = expected[c].size() > 0 && !expected[c][0].after_silent && !expected[c][0].lost_only;
      dropped_statuses++;
      if (expected[c].size() == 0 && silent_end[c] <= closed.end_cycle) begin
        fail($sformatf("channel %0d: STATUS_DROPPED but no later unit of the channel had ended", c));
        return;
      end
      if (certain && !expected[c][0].stalled && !expected[c][0].cut) begin
        fail($sformatf("channel %0d: STATUS_DROPPED but the next unit %s had no byte while loss was possible", c,
                       hex_of(expected[c][0].octets)));
        return;
      end
      if (certain) begin
        void'(expected[c].pop_front());
        dropped_units++;
      end
      drop_groups++;
      if (trace)
        foreach (expected[c][i])
          $display("trace %0d channel %0d dropped candidate %s from %0d to %0d", cycle, c, hex_of(expected[c][i].octets),
                   expected[c][i].start_cycle, expected[c][i].end_cycle);
      foreach (expected[c][i])
        if (expected[c][i].stalled) begin
          expected[c][i].droppable = 1;
          expected[c][i].drop_group = drop_groups;
        end
      drop_mark[c] = cycle;
      open_group[c] = drop_groups;
    endfunction

    // held words leave from the channel's first byte after the loss window,
    // or after the unit's end if that is later, and the last of a unit's
    // words can wait for two more bytes of the channel; a word that comes
    // later than the pipeline's time after those is not one of the unit's
    function bit stale(ExpectedUnit unit);
      int c = unit.chan;
      longint last_out;
      int after = 0;
      if (loss_until >= cycle)
        return 0;
      if (unit.end_cycle > loss_until)
        last_out = unit.end_cycle;
      else if (release_byte[c] > loss_until)
        last_out = release_byte[c];
      else
        return 0;
      foreach (byte_log[c][i])
        if (byte_log[c][i] > last_out) begin
          after++;
          if (after == 2)
            return byte_log[c][i] + PIPELINE_WORDS < cycle;
        end
      return 0;
    endfunction

    // A unit with a byte in a loss window may have had its bare STATUS_LOST
    // word taken by a unit that gives no host word before it. The word must
    // have come after the unit ended, and the words so taken keep their order.
    function int spare_for(int c, ExpectedUnit unit, longint at[$], logic [31:0] words[$]);
      if (!unit.stalled || unit.lost_only || !unit.required())
        return -1;
      foreach (at[i])
        if (at[i] > unit.end_cycle && fits(unit, words[i], 4'h8, WORD_STATUS, c))
          return i;
      return -1;
    endfunction

    function bit take_spare(int c, ExpectedUnit unit);
      int index = spare_for(c, unit, spare_at[c], spare_data[c]);
      if (index < 0)
        return 0;
      repeat (index + 1) begin
        void'(spare_at[c].pop_front());
        void'(spare_data[c].pop_front());
      end
      if (trace)
        $display("trace %0d channel %0d unit %s from %0d taken as closed by an earlier STATUS_LOST word", cycle, c,
                 hex_of(unit.octets), unit.start_cycle);
      return 1;
    endfunction

    // a unit that is still awaited, after the spare words have gone to the
    // units ahead of it
    function bit unit_required(int c, int index);
      longint at[$] = spare_at[c];
      logic [31:0] words[$] = spare_data[c];
      for (int i = 0; i <= index; i++) begin
        int taken = -1;
        if (i > 0 || (word_index[c] == 0 && data_words_seen[c] == 0))
          taken = spare_for(c, expected[c][i], at, words);
        if (i == index)
          return expected[c][i].required() && taken < 0;
        repeat (taken + 1) begin
          void'(at.pop_front());
          void'(words.pop_front());
        end
      end
      return 0;
    endfunction

    // a status word without STATUS_LOST carries the unit's trailing octets,
    // which tell apart units whose flags are the same
    function bit fits(ExpectedUnit unit, logic [31:0] data, logic [3:0] keep, int kind, int c);
      if (unit.lost_only)
        return kind == WORD_STATUS && data[24 + FLAG_LOST] === 1;
      if (unit.closed && !(kind == WORD_STATUS && data[24 + FLAG_DROPPED] === 1))
        return 0;
      if (kind == WORD_DATA)
        return unit.data_defined ? unit.words.size() > word_index[c] && unit.words[word_index[c]] === data
                                 : data_words_seen[c] < unit.max_words;
      if (((data[31:24] ^ unit.flags) & unit.flags_care & ~(8'h1 << FLAG_LOST) & ~(8'h1 << FLAG_DROPPED)) != 0)
        return 0;
      if (!unit.data_defined || data[24 + FLAG_LOST] === 1)
        return 1;
      if (keep[2:0] != keep_of(unit.trail.size()))
        return 0;
      foreach (unit.trail[i])
        if (data[8 * i +: 8] !== unit.trail[i])
          return 0;
      return 1;
    endfunction

    // the status word that a unit closed by a flush gives when units of its
    // channel were dropped behind it; its trailing octets are not judged
    function string report_text(ExpectedUnit unit);
      logic [31:0] word = 0;
      int n = unit.octets.size();
      word[31:24] = unit.flags | (8'h1 << FLAG_LOST) | (8'h1 << FLAG_DROPPED);
      for (int i = n - n % 4; i < n; i++)
        word[8 * (i % 4) +: 8] = unit.octets[i];
      return $sformatf("%08h", word);
    endfunction

    function void missing_behind(int c, ExpectedUnit unit, ExpectedUnit closed);
      fail($sformatf("channel %0d: no status word %s (STATUS_DROPPED, STATUS_LOST) for unit %s, which the flush closed, though unit %s, which ended behind it, is missing",
                     c, report_text(closed), hex_of(closed.octets), hex_of(unit.octets)));
    endfunction

    function void drop_front(int c);
      void'(expected[c].pop_front());
      word_index[c] = 0;
      data_words_seen[c] = 0;
      taken_words[c].delete();
    endfunction

    function void status_word(ExpectedUnit unit, logic [31:0] data, logic [3:0] keep, bit last, int c);
      logic [7:0] flags = data[31:24];
      logic [7:0] care = unit.flags_care;
      bit lost = flags[FLAG_LOST];
      bit short = unit.data_defined && word_index[c] < unit.words.size();
      bit bad = 0;
      if (unit.stalled || unit.cut) begin
        care[FLAG_LOST] = 0;
        care[FLAG_DROPPED] = 0;
      end
      if (((flags ^ unit.flags) & care) !== 0) begin
        fail($sformatf("channel %0d: status flags %02h, expected %02h (care %02h) for unit %s", c, flags, unit.flags,
                       care, hex_of(unit.octets)));
        bad = 1;
      end
      if (short && !lost && !unit.cut) begin
        fail($sformatf("channel %0d: status word after %0d of %0d data words", c, word_index[c], unit.words.size()));
        bad = 1;
      end
      if (unit.closed && !lost) begin
        fail($sformatf("channel %0d: status word %08h of unit %s, which the flush closed, without STATUS_LOST", c, data,
                       hex_of(unit.octets)));
        bad = 1;
      end
      if (unit.flush_open && (unit.closed || unit.cut) && flags[FLAG_DROPPED]) begin
        flush_reports++;
        if (required[0][EVENT_FLUSH])
          reports_ahead++;
        if (trace)
          $display("trace %0d channel %0d unit %s reported after the flush with %08h%s", cycle, c, hex_of(unit.octets), data,
                   required[0][EVENT_FLUSH] ? ", ahead of EVENT_FLUSH" : "");
      end
      if (!keep[3] || !last) begin
        fail($sformatf("channel %0d: status word with tkeep %h tlast %0d", c, keep, last));
        bad = 1;
      end
      if (!(keep[2:0] inside {3'b000, 3'b001, 3'b011, 3'b111})) begin
        fail($sformatf("channel %0d: status word tkeep %h", c, keep));
        bad = 1;
      end
      if (unit.data_defined && !lost) begin
        if (keep[2:0] != keep_of(unit.trail.size())) begin
          fail($sformatf("channel %0d: status tkeep %h for %0d trailing octets", c, keep, unit.trail.size()));
          bad = 1;
        end
        foreach (unit.trail[i])
          if (data[8 * i +: 8] !== unit.trail[i]) begin
            fail($sformatf("channel %0d: trailing octet %0d is %02h, expected %02h", c, i, data[8 * i +: 8], unit.trail[i]));
            bad = 1;
          end
      end
      if (lost)
        lost_units++;
      if (!bad) begin
        words_matched++;
        units_matched++;
        rx_matched_upto[c] = unit.end_cycle;
      end
    endfunction

    function void host_word(logic [31:0] data, logic [3:0] keep, logic last, logic [7:0] tid, logic [1:0] user);
      if ($isunknown({keep, last, tid, user}) || (user == WORD_EVENT && $isunknown(data[6:0]))) begin
        fail($sformatf("host-out word %08h with unknown bits (tkeep %h tlast %b tid %h tuser %b)", data, keep, last, tid,
                       user));
        return;
      end
      case (user)
        WORD_DATA, WORD_STATUS: unit_word(data, keep, last, user, tid);
        WORD_EVENT: begin
          if (keep != 4'hf || !last)
            fail($sformatf("event word with tkeep %h tlast %0d", keep, last));
          if (data[EVENT_FLUSH] && tid == 0)
            flush_word();
          event_word(data, tid);
        end
        default: begin
          if (keep != 4'hf || !last)
            fail($sformatf("response word with tkeep %h tlast %0d", keep, last));
          response_word(data, tid);
        end
      endcase
    endfunction

    // a reset that flushes the host FIFOs: every unit open or waiting may
    // lose its remaining words
    function void flush_started();
      if (!flush_pending) begin
        flush_from = cycle;
        flush_core = 0;
      end
      flush_last = cycle;
      flush_pending = 1;
      flush_to = cycle + 1000000;
      foreach (rx[c])
        rx[c].flush_started();
      foreach (expected[c])
        foreach (expected[c][i])
          expected[c][i].cut = 1;
      foreach (responses[i])
        responses[i].optional = 1;
      for (int c = 0; c < 256; c++) begin
        required[c] = 0;
        allowed[c] = 7'h7f;
      end
    endfunction

    // units still in the host-in FIFO at a flush may be lost
    function void recent_units_maybe(int margin);
      foreach (tx[c])
        foreach (tx[c].fresh[i])
          if (tx[c].fresh[i].accepted + margin > cycle)
            tx[c].fresh[i].maybe = 1;
    endfunction

    function void flush_ended(longint margin);
      flush_to = cycle + margin;
      flush_release = cycle;
      raise(0, EVENT_FLUSH, 1);
    endfunction

    function bit enable_due(int c);
      foreach (responses[i])
        if (!responses[i].error && responses[i].packet.chan == c && responses[i].packet.kind == PACKET_WRITE
            && responses[i].packet.address == REG_CHANNEL_MODE && responses[i].packet.write_data[2])
          return 1;
      return 0;
    endfunction

    function bit mode_write_due(int c);
      foreach (responses[i])
        if (!responses[i].error && !responses[i].optional && responses[i].packet.chan == c
            && responses[i].packet.kind == PACKET_WRITE && responses[i].packet.address == REG_CHANNEL_MODE)
          return 1;
      return 0;
    endfunction

    function int responses_due();
      int count = 0;
      foreach (responses[i])
        if (!responses[i].optional)
          count++;
      return count;
    endfunction

    // responses of packets from before a flush either came ahead of the
    // flush event or never come; units that started before the last flush
    // are closed without a status word, except that a unit which ended just
    // before it may still be in the receive pipeline behind the event
    function void flush_word();
      for (int i = responses.size() - 1; i >= 0; i--)
        if (responses[i].optional)
          responses.delete(i);
      if (!flush_pending)
        return;
      for (int c = 0; c < 256; c++) begin
        // after a host reset the host FIFOs start empty, so words taken since
        // its release are new
        for (int i = early[c].size() - 1; i >= 0; i--)
          if (flush_core || early_at[c][i] <= flush_release) begin
            early[c].delete(i);
            early_at[c].delete(i);
          end
        spare_at[c].delete();
        spare_data[c].delete();
        for (int i = expected[c].size() - 1; i >= 0; i--)
          if (expected[c][i].start_cycle < flush_last && expected[c][i].end_cycle < flush_last - PIPELINE_WORDS) begin
            expected[c].delete(i);
            if (i == 0) begin
              word_index[c] = 0;
              data_words_seen[c] = 0;
              taken_words[c].delete();
            end
          end
      end
    endfunction

    // once the event has been seen and the pipeline has emptied, no unit from
    // before the flush can come but the rest of one already begun, so a later
    // unit with the same octets is not taken for it
    function void flush_settled();
      flush_pending = 0;
      foreach (expected[c])
        for (int i = expected[c].size() - 1; i >= 0; i--)
          if (expected[c][i].start_cycle < flush_last && !expected[c][i].flush_open) begin
            if (i == 0 && (word_index[c] > 0 || data_words_seen[c] > 0)) begin
              expected[c][i].cut = 1;
              expected[c][i].optional = 1;
            end else begin
              expected[c].delete(i);
            end
          end
    endfunction

    function void core_reset();
      flush_core = 1;
      for (int c = 0; c < 256; c++) begin
        rx[c].disable_all();
        tx[c].enabled = 0;
        tx[c].early_values.delete();
        tx[c].early_requests.delete();
        tx[c].switching = 0;
        tx[c].switch_values.delete();
        tx[c].switch_requests.delete();
        tx[c].flush();
        tx[c].pending.delete();
        channel_mode[c][2] = 0;
        channel_mode_known[c] = 0;
        link_control_known[c] = 0;
        status_known[c] = 0;
        tx[c].timeout_ticks = 0;
        tx[c].timeout_before = 0;
        tx[c].tick_before = tx[c].tick_cycles;
        tx[c].tick_changed_at = cycle;
        tx[c].tick_cycles = 65536;
      end
      tick_divider = 16'hffff;
      timeout = 0;
      timeout_off_at = cycle;
      foreach (pool[i])
        release_unit(pool[i]);
    endfunction

    function int outstanding_words();
      int count = 0;
      foreach (expected[c])
        foreach (expected[c][i])
          if (unit_required(c, i))
            count++;
      return count;
    endfunction

    function void final_check(bit quiet_tx);
      foreach (expected[c])
        foreach (expected[c][i])
          if (unit_required(c, i)) begin
            ExpectedUnit closed = null;
            for (int k = 0; k < i; k++)
              if (expected[c][k].flush_open && (expected[c][k].closed || expected[c][k].cut))
                closed = expected[c][k];
            if (closed != null && expected[c][i].stalled)
              missing_behind(c, expected[c][i], closed);
            else
              fail($sformatf("channel %0d: unit %s never closed by a status word", c, hex_of(expected[c][i].octets)));
          end
      foreach (required[c])
        if (required[c] != 0)
          fail($sformatf("channel %0d: event flags %02h never reported", c, required[c]));
      foreach (early[c])
        if (early[c].size() > 0)
          fail($sformatf("channel %0d: %0d data words of no unit", c, early[c].size()));
      foreach (tx[c])
        if (tx[c].early_values.size() > 0)
          fail($sformatf("channel %0d: %0d bytes sent ahead of an enabling write that got no response", c,
                         tx[c].early_values.size()));
      foreach (tx[c])
        if (tx[c].switch_values.size() > 0)
          fail($sformatf("channel %0d: %0d bytes sent during a CHANNEL_MODE write that got no response", c,
                         tx[c].switch_values.size()));
      foreach (responses[i])
        if (!responses[i].optional)
          fail($sformatf("no response to packet kind %0d at %03h on channel %0d", responses[i].packet.kind,
                         responses[i].packet.address, responses[i].packet.chan));
      if (quiet_tx)
        foreach (tx[c])
          if (tx[c].enabled) begin
            int waiting = 0;
            foreach (tx[c].fresh[i])
              if (!tx[c].fresh[i].maybe)
                waiting++;
            if (waiting > 0)
              fail($sformatf("channel %0d: %0d queued units never sent", c, waiting));
          end
    endfunction
  endclass

endpackage
