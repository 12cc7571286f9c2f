module rx_link
  import tulcan_pkg::*;
  import rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  hdlc_to_link_t         from_hdlc,
  output link_to_hdlc_t         to_hdlc,

  output logic                  ctx_wr_en,
  output logic [7:0]            ctx_wr_addr,
  output logic [127:0]          ctx_wr_data,

  output logic                  resp_valid,
  output logic [31:0]           resp_data,

  input  logic                  hout_credit,
  output logic                  reserve,
  output logic                  unreserve,
  output logic                  word_valid,
  output logic [7:0]            word_chan,
  output logic [1:0]            word_kind,
  output logic [31:0]           word_data,
  output logic [3:0]            word_keep,

  output logic                  event_valid,
  output logic [7:0]            event_chan,
  output logic [EVENT_BITS-1:0] event_flags,

  input  logic [7:0]            ackrx_rd_chan,
  output logic [15:0]           ackrx_rd_data,
  output logic [7:0]            acktx_rd_chan,
  input  logic [7:0]            acktx_rd_data
);

  function automatic logic [15:0] fcs_update(input logic [15:0] fcs, input logic [7:0] octet);
    logic [15:0] value;
    value = fcs ^ {8'd0, octet};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? (value >> 1) ^ 16'h8408 : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [1:0] lapd_class(input logic [3:0] control);
    if (!control[0]) begin
      return LAPD_I;
    end else if (control[1]) begin
      return LAPD_U;
    end else if (control[3:2] == 2'b10) begin
      return LAPD_REJ;
    end
    return LAPD_S;
  endfunction

  function automatic logic [2:0] keep_mask(input logic [1:0] count);
    return 3'((4'd1 << count) - 4'd1);
  endfunction

  // later stage registers, declared here for the bypass network
  logic            r4_valid;
  rx_item_t        r4_item;
  logic [3:1]      r4_match;
  rx_ctx_t         r4_ctx;
  rx_unit_result_t r4_result;
  logic            r5_valid;
  logic [7:0]      r5_chan;
  rx_ctx_t         r5_ctx;
  logic [15:0]     r5_ack_row;
  logic            r5_word_valid;
  logic [1:0]      r5_word_kind;
  logic [31:0]     r5_word_data;
  logic [3:0]      r5_word_keep;
  logic [EVENT_ACK_ERROR:0] r5_event_flags;
  logic            r5_resp_valid;
  logic [31:0]     r5_resp_data;
  logic            r6_valid;
  logic [7:0]      r6_chan;
  rx_ctx_t         r6_ctx;
  logic            r6_word_valid;
  logic [1:0]      r6_word_kind;
  logic [31:0]     r6_word_data;
  logic [3:0]      r6_word_keep;
  logic [EVENT_ACK_ERROR:0] r6_event_flags;
  logic            r6_resp_valid;
  logic [31:0]     r6_resp_data;
  logic            r7_valid;
  logic [7:0]      r7_chan;
  rx_ctx_t         r7_ctx;

  // acknowledgement table, written at the R5 edge
  logic [15:0] ack_read;
  logic [15:0] ack_row;

  rx_ack_table u_ack_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_en       (r4_valid && r4_result.ack_write),
    .wr_chan     (r4_item.chan),
    .wr_data     (ack_row),
    .link_rd_chan(from_hdlc.item.chan),
    .link_rd_data(ack_read),
    .tx_rd_chan  (ackrx_rd_chan),
    .tx_rd_data  (ackrx_rd_data)
  );

  assign acktx_rd_chan = from_hdlc.item.chan;

  // R4: header, length, FCS, word assembly and host-out reservation, one-cycle loop
  logic            valid;
  rx_item_t        item;
  hdlc_event_t     bits;
  rx_unit_t        unit_in;
  rx_unit_t        unit_out;
  rx_unit_result_t result;

  assign valid = from_hdlc.valid;
  assign item = from_hdlc.item;
  assign bits = from_hdlc.bits;

  always_comb begin
    unit_in = from_hdlc.ctx.unit;
    if (from_hdlc.match[2]) begin
      unit_in = r5_ctx.unit;
    end
    if (from_hdlc.match[1]) begin
      unit_in = r4_ctx.unit;
    end
  end

  logic        mtp2;
  logic        lapd;
  logic        is_byte;
  logic        cut;
  logic        slot;
  logic        skip;
  logic        held_status;
  logic        held_pending;
  logic        no_payload;
  logic        octet_in;
  logic [8:0]  length;
  logic [15:0] fcs;
  logic        at_limit;
  logic [13:0] header;
  logic [5:0]  li;
  logic        flag_close;
  logic        abort_close;
  logic        close;
  logic        skip_end;
  logic        has_unit;
  logic [8:0]  min_length;
  logic        fcs_error;
  logic        length_error;
  logic        li_mismatch;
  logic        li_error;
  logic        good;
  logic        fisu;
  logic        lssu;
  logic        repeated_lssu;
  logic        base_need;
  logic        need;
  logic        send_held;
  logic        keep_held;
  logic        keep_data;
  logic        trailing;
  logic        keep_trailing;
  logic        has_trailing;
  logic [7:0]  trailing_octet;
  logic        status_ahead;
  logic        drop_octet;
  logic        drop_held;
  logic        lost;
  logic        store;
  logic [23:0] word;
  logic        complete;
  logic        new_data;
  logic        data_send;
  logic        hold_data;
  logic        hold_pending;
  logic        release_pending;
  logic        dropped;
  logic        status_send;
  logic        hold_status;
  logic        hold_three;
  logic [1:0]  keep_count;

  always_comb begin
    mtp2 = from_hdlc.ctx.settings.mode == MODE_MTP2;
    lapd = from_hdlc.ctx.settings.mode == MODE_LAPD;
    is_byte = valid && !item.op;
    // OP_INIT of an enabled channel ends the unit in progress as an abort does
    cut = valid && item.op && item.code == OP_INIT && item.data[2];
    slot = is_byte || cut;
    skip = unit_in.length == SKIP_LENGTH;
    held_pending = unit_in.held && unit_in.length == 9'd0 && unit_in.header[PENDING_MARK];
    held_status = unit_in.held && (unit_in.lost || skip || unit_in.length < 9'd4) && !held_pending;
    no_payload = mtp2 && unit_in.length >= 9'd3 && unit_in.header[13:8] <= 6'd2;

    // octet
    octet_in = is_byte && bits.octet_valid && !skip;
    length = unit_in.length + 9'(octet_in);
    fcs = octet_in ? fcs_update(unit_in.fcs, bits.octet) : unit_in.fcs;
    at_limit = octet_in && unit_in.length == SKIP_LENGTH - 9'd1;

    header = unit_in.header;
    if (octet_in && mtp2 && length == 9'd1) begin
      header[7:0] = bits.octet;
    end
    // an LSSU has no BSN processing, so its status octet takes the BSN bits,
    // where it is kept even when the octet is dropped behind a held word
    if (octet_in && no_payload && length == 9'd4 && unit_in.header[13:8] != 6'd0) begin
      header[7:0] = bits.octet;
    end
    if (octet_in && mtp2 && length == 9'd3) begin
      header[13:8] = bits.octet[5:0];
    end
    if (octet_in && lapd && length == 9'd3) begin
      header[1:0] = lapd_class(bits.octet[3:0]);
    end
    if (octet_in && lapd && length == 9'd4) begin
      header[8:2] = bits.octet[7:1];
    end
    li = header[13:8];

    // unit end and its checks
    flag_close = is_byte && bits.close && !skip && !at_limit;
    abort_close = ((is_byte && bits.aborted) || cut) && !skip && !at_limit;
    close = flag_close || abort_close || at_limit;
    skip_end = skip && ((is_byte && (bits.close || bits.aborted)) || cut);

    if (flag_close) begin
      has_unit = length != 9'd0;
    end else if (abort_close) begin
      has_unit = length != 9'd0 || bits.abort_octet;
    end else begin
      has_unit = at_limit;
    end

    if (lapd && header[1:0] != LAPD_U) begin
      min_length = 9'd6;
    end else if (mtp2 || lapd) begin
      min_length = 9'd5;
    end else begin
      min_length = 9'd4;
    end

    if (li == 6'd63) begin
      li_mismatch = length < 9'd68;
    end else begin
      li_mismatch = length != {3'd0, li} + 9'd5;
    end

    fcs_error = flag_close && fcs != FCS_GOOD;
    length_error = (flag_close && (!bits.aligned || length < min_length)) || at_limit;
    li_error = flag_close && mtp2 && !fcs_error && !length_error && li_mismatch;
    good = flag_close && !fcs_error && !length_error && !li_error;

    // FISU and LSSU repeats give no status word
    fisu = li == 6'd0;
    lssu = li == 6'd1 || li == 6'd2;
    repeated_lssu = lssu && unit_in.lssu_seen && header[7:0] == unit_in.lssu_status;
    if (flag_close) begin
      base_need = length >= 9'd4 && !(mtp2 && good && (fisu || repeated_lssu));
    end else begin
      base_need = 1'b1;
    end

    // held word first, then a finished word or status
    send_held = slot && unit_in.held && hout_credit;
    keep_held = slot && unit_in.held && !hout_credit;
    keep_data = keep_held && !held_status && !held_pending;
    status_ahead = (keep_held && held_status) || (slot && held_pending);
    drop_octet = octet_in && keep_held && (held_status || held_pending);

    // An octet that arrives with the closing flag or abort behind a held data
    // word becomes the waiting status's trailing octet instead of dropping the
    // word. Only a good unit keeps it, since errored units have no defined
    // trailing octets.
    trailing = keep_data && octet_in && (flag_close || abort_close);
    drop_held = keep_held && !held_status && octet_in && !trailing;
    lost = unit_in.lost || drop_octet || drop_held;
    need = close && has_unit && (base_need || lost);

    store = octet_in && !at_limit && !keep_held;
    word = unit_in.word;
    if (store && no_payload) begin
      if (length == 9'd4) begin
        word[7:0] = bits.octet;
      end
    end else if (store) begin
      // lanes by case: the mutation flow's netlist lost the variable part-select
      case (unit_in.length[1:0])
        2'd0: word[7:0] = bits.octet;
        2'd1: word[15:8] = bits.octet;
        2'd2: word[23:16] = bits.octet;
        default: ;
      endcase
    end
    complete = store && !no_payload && unit_in.length[1:0] == 2'd3;
    new_data = complete && !lost;

    data_send = new_data && hout_credit;
    hold_data = new_data && !hout_credit;

    // A data word that the closing byte finishes or finds held stays held, and
    // the unit's status waits behind it in header and numbering, which the
    // closed unit no longer needs.
    hold_pending = close && (hold_data || (keep_data && !at_limit));
    release_pending = slot && held_pending && (hout_credit || octet_in);
    keep_trailing = trailing && good;
    has_trailing = unit_in.header[STATUS_FCS] && unit_in.header[STATUS_LI];
    trailing_octet = {unit_in.header[6:4], unit_in.header[12:8]};

    // a unit that ends behind a held or waiting status is dropped whole
    dropped = close && has_unit && status_ahead;
    status_send = need && !unit_in.held && !new_data && hout_credit;
    hold_status = need && !status_send && !dropped && !hold_pending;
    keep_count = no_payload ? 2'd1 : length[1:0];
    hold_three = keep_count == 2'd3 && good && !lost;
    reserve = send_held || data_send || status_send;

    // next unit state
    unit_out = unit_in;
    unit_out.fcs = fcs;
    unit_out.length = length;
    unit_out.header = header;
    unit_out.word = word;
    unit_out.lost = lost;
    unit_out.held = hold_data || hold_status || held_pending || (unit_in.held && !send_held && !drop_held);
    if (hold_status && !hold_three) begin
      unit_out.word[23:16] = {6'd0, keep_count};
    end

    if (good && mtp2) begin
      unit_out.lssu_seen = lssu;
      unit_out.lssu_status = header[7:0];
    end
    if (close) begin
      unit_out.length = at_limit && !bits.close && !bits.aborted ? SKIP_LENGTH : 9'd0;
      unit_out.fcs = FCS_INIT;
      unit_out.lost = 1'b0;
      unit_out.header[PENDING_MARK] = 1'b0;
    end
    if (skip_end) begin
      unit_out.length = 9'd0;
      unit_out.fcs = FCS_INIT;
    end

    // The waiting status keeps the flags known here and at most one trailing
    // octet, in the header bits that no flag uses. STATUS_FCS with STATUS_LI
    // marks that the octet is there.
    if (hold_pending) begin
      unit_out.header = '0;
      unit_out.header[PENDING_MARK] = 1'b1;
      unit_out.header[STATUS_FCS] = fcs_error || keep_trailing;
      unit_out.header[STATUS_ABORT] = abort_close;
      unit_out.header[STATUS_LENGTH] = length_error;
      unit_out.header[STATUS_LI] = li_error || keep_trailing;
      {unit_out.header[6:4], unit_out.header[12:8]} = bits.octet;
    end
    if (held_pending && !release_pending) begin
      unit_out.header[PENDING_MARK] = 1'b1;
      if (dropped) begin
        unit_out.header[STATUS_DROPPED] = 1'b1;
      end
    end
    // The next unit's first octet can arrive with the release and takes lane
    // 0, so a trailing octet waits in lane 2, which that unit reaches only
    // after the status word has left or the unit is lost.
    if (release_pending) begin
      unit_out.header[PENDING_MARK] = 1'b0;
      unit_out.word[23:16] = has_trailing ? trailing_octet : 8'd0;
    end

    result.word_send = reserve;
    result.word_held = unit_in.held;
    result.word_status = unit_in.held ? held_status : !data_send;
    result.word_low = unit_in.held ? unit_in.word : word;
    result.word_octet = bits.octet;
    result.keep_count = keep_count;
    result.hold_data = hold_data;
    result.hold_status = hold_status;
    result.hold_pending = hold_pending;
    result.release_pending = release_pending;
    result.pending_flags = unit_in.header[7:0];
    result.pending_flags[STATUS_LOST] = drop_held;
    if (has_trailing) begin
      result.pending_flags[STATUS_ABORT] = 1'b1;
      result.pending_flags[STATUS_LI] = 1'b0;
    end
    result.hold_three = hold_three;
    result.dropped = dropped && (!held_pending || release_pending);
    result.fcs_error = fcs_error;
    result.aborted = abort_close;
    result.length_error = length_error;
    result.li_error = li_error;
    result.lost = lost;
    result.good = good;
    result.unit_end = flag_close && length != 9'd0;
    result.errored = flag_close && length != 9'd0 && (fcs_error || length_error || li_error);
    result.alignment_loss = is_byte && (bits.abort_seen || at_limit);
    result.sequence_octet = octet_in && ((mtp2 && length == 9'd2) || (lapd && length == 9'd3));
    result.octet = bits.octet;
    result.header = header;
    result.ack_write = (item.op && item.code == OP_INIT) || (good && (mtp2 || lapd));
    result.ack_row = ack_read;
    result.ack_sent = acktx_rd_data;

    // the context of a disabled channel is not defined after a core reset, so
    // its OP_INIT clears the unit group without reading it
    if (item.op && !cut) begin
      reserve = 1'b0;
      unit_out = unit_in;
      result = '0;
      result.ack_write = item.code == OP_INIT;
      result.ack_row = ack_read;
      if (item.code == OP_INIT) begin
        unit_out = '0;
        unit_out.fcs = FCS_INIT;
      end
    end
    if (cut) begin
      unit_out.lssu_seen = 1'b0;
      unit_out.lssu_status = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_item.op <= item.op;
    r4_item.code <= item.code;
    r4_item.data <= item.data;
    r4_item.chan <= item.chan;
    r4_match <= from_hdlc.match;
    r4_ctx.settings <= from_hdlc.ctx.settings;
    r4_ctx.hdlc <= from_hdlc.ctx.hdlc;
    r4_ctx.unit <= unit_out;
    r4_ctx.link <= from_hdlc.ctx.link;
    r4_result <= result;
  end

  // R5: acknowledgement, sequence, monitors and status flags, one-cycle loop
  rx_link_t  link_in;
  rx_link_t  link_out;
  logic [15:0] row_in;

  always_comb begin
    link_in = r4_ctx.link;
    if (r4_match[3]) begin
      link_in = r7_ctx.link;
    end
    if (r4_match[2]) begin
      link_in = r6_ctx.link;
    end
    if (r4_match[1]) begin
      link_in = r5_ctx.link;
    end
  end

  assign row_in = r4_match[1] ? r5_ack_row : r4_result.ack_row;

  logic        link_mtp2;
  logic        link_lapd;
  logic        link_byte;
  logic [13:0] link_header;
  logic        link_fisu;
  logic        link_msu;
  logic [1:0]  numbering;
  logic [6:0]  received;
  logic        in_range;
  logic        sequence_error;
  logic        ack_error;
  logic        ack_event;
  logic [7:0]  flags;
  logic        tick;
  logic [1:0]  errors;
  logic [7:0]  suerm_units;
  logic [6:0]  suerm_count;
  logic [2:0]  aerm_count;
  logic [2:0]  aerm_limit;
  logic [EVENT_ACK_ERROR:0] events;
  logic        held_three;
  logic        held_shifted;
  logic [7:0]  held_flags;
  logic [23:0] held_low;
  logic [1:0]  held_keep;
  logic [1:0]  word_kind_next;
  logic [31:0] word_data_next;
  logic [3:0]  word_keep_next;
  logic [31:0] resp_data_next;

  always_comb begin
    link_mtp2 = r4_ctx.settings.mode == MODE_MTP2;
    link_lapd = r4_ctx.settings.mode == MODE_LAPD;
    link_byte = r4_valid && !r4_item.op;
    link_header = r4_result.header;
    link_fisu = link_header[13:8] == 6'd0;
    link_msu = link_header[13:8] >= 6'd3;
    link_out = link_in;
    ack_row = row_in;
    events = '0;

    // FSN or N(S) class, fixed for the rest of the unit
    numbering = link_in.numbering;
    if (r4_result.sequence_octet && link_mtp2) begin
      if (r4_result.octet[7] != row_in[7]) begin
        numbering = FSN_OTHER_FIB;
      end else if (r4_result.octet[6:0] == row_in[6:0] + 7'd1) begin
        numbering = FSN_NEXT;
      end else if (r4_result.octet[6:0] == row_in[6:0]) begin
        numbering = FSN_SAME;
      end else begin
        numbering = FSN_GAP;
      end
    end
    if (r4_result.sequence_octet && link_lapd) begin
      numbering = {1'b0, r4_result.octet[7:1] == row_in[6:0]};
    end
    link_out.numbering = numbering;

    // acknowledgement and sequence checks of a good unit
    if (link_mtp2) begin
      received = link_header[6:0];
    end else begin
      received = link_header[8:2];
    end
    in_range = received - row_in[14:8] <= r4_result.ack_sent[6:0] - row_in[14:8];
    sequence_error = 1'b0;
    ack_error = 1'b0;
    ack_event = 1'b0;

    if (r4_result.good && link_mtp2 && (link_fisu || link_msu)) begin
      if (!in_range) begin
        ack_error = link_msu;
        ack_event = link_fisu;
      end else begin
        ack_row[15:8] = {link_header[7], received};
        if (link_msu) begin
          sequence_error = numbering != FSN_NEXT;
          if (numbering == FSN_NEXT) begin
            ack_row[6:0] = row_in[6:0] + 7'd1;
          end
          if (numbering == FSN_GAP) begin
            ack_row[7] = !row_in[7];
          end
        end else if (numbering == FSN_NEXT || numbering == FSN_GAP) begin
          ack_row[7] = !row_in[7];
        end
      end
    end

    if (r4_result.good && link_lapd && link_header[1:0] != LAPD_U) begin
      if (!in_range) begin
        ack_error = 1'b1;
      end else begin
        ack_row[14:8] = received;
        if (link_header[1:0] == LAPD_REJ) begin
          ack_row[15] = !row_in[15];
        end
        if (link_header[1:0] == LAPD_I) begin
          sequence_error = !numbering[0];
          if (numbering[0]) begin
            ack_row[6:0] = row_in[6:0] + 7'd1;
          end
        end
      end
    end

    flags = '0;
    flags[STATUS_FCS] = r4_result.fcs_error;
    flags[STATUS_ABORT] = r4_result.aborted;
    flags[STATUS_LENGTH] = r4_result.length_error;
    flags[STATUS_LI] = r4_result.li_error;
    flags[STATUS_SEQUENCE] = sequence_error;
    flags[STATUS_LOST] = r4_result.lost;
    flags[STATUS_ACK] = ack_error;
    events[EVENT_ACK_ERROR] = ack_event;

    // a status waiting behind a held data word keeps these two here
    if (r4_result.hold_pending) begin
      link_out.numbering = {ack_error, sequence_error};
    end

    // octet counting: every 16th byte counts as one errored unit
    // The byte that closes a good unit gives no tick, because the channel has
    // left octet counting by the end of it.
    tick = link_byte && link_mtp2 && link_in.octet_counting && link_in.byte_count == 4'd15 && !r4_result.good;
    if (link_byte && link_mtp2 && link_in.octet_counting) begin
      link_out.byte_count = link_in.byte_count + 4'd1;
    end
    if (link_mtp2 && r4_result.good) begin
      link_out.octet_counting = 1'b0;
    end
    if (link_mtp2 && r4_result.alignment_loss && !link_out.octet_counting) begin
      events[EVENT_OCTET_COUNTING] = 1'b1;
      link_out.octet_counting = 1'b1;
      link_out.byte_count = 4'd0;
    end

    // SUERM or AERM
    errors = 2'(r4_result.errored) + 2'(tick);
    suerm_units = link_in.monitor_count[13:6] + 8'(r4_result.unit_end);
    suerm_count = {1'b0, link_in.monitor_count[5:0]} + 7'(errors);
    if (r4_result.unit_end && suerm_units == 8'd0 && link_in.monitor_count[5:0] != 6'd0) begin
      suerm_count = suerm_count - 7'd1;
    end
    aerm_limit = r4_ctx.settings.monitor == MONITOR_AERM_EMERGENCY ? 3'd1 : 3'd4;
    aerm_count = link_in.monitor_count[2:0] + 3'(errors);

    if (link_mtp2 && r4_ctx.settings.monitor == MONITOR_SUERM) begin
      if (suerm_count >= 7'd64) begin
        events[EVENT_SUERM] = 1'b1;
        link_out.monitor_count = {8'd0, suerm_count[5:0]};
      end else begin
        link_out.monitor_count = {suerm_units, suerm_count[5:0]};
      end
    end
    if (link_mtp2 && r4_ctx.settings.monitor[1]) begin
      if (aerm_count >= aerm_limit) begin
        events[EVENT_AERM] = 1'b1;
        aerm_count = aerm_count - aerm_limit;
      end
      if (aerm_count >= aerm_limit) begin
        aerm_count = aerm_count - aerm_limit;
      end
      link_out.monitor_count = {11'd0, aerm_count};
    end

    // a word held for the host keeps its top byte here
    if (r4_result.hold_data) begin
      link_out.word_top = r4_result.word_octet;
    end
    if (r4_result.hold_status) begin
      link_out.word_top = {1'b0, flags[6:0]};
    end
    // Three trailing octets leave no room for the count in word, so they are
    // marked by STATUS_FCS with STATUS_LI, a pair that no unit can carry.
    if (r4_result.hold_status && r4_result.hold_three) begin
      link_out.word_top[STATUS_FCS] = 1'b1;
      link_out.word_top[STATUS_LI] = 1'b1;
    end
    if (r4_result.release_pending) begin
      link_out.word_top = r4_result.pending_flags;
      link_out.word_top[STATUS_SEQUENCE] = link_in.numbering[0];
      link_out.word_top[STATUS_ACK] = link_in.numbering[1];
    end
    if (r4_result.dropped) begin
      link_out.word_top[STATUS_DROPPED] = 1'b1;
    end

    // host word
    // STATUS_FCS with STATUS_ABORT marks one trailing octet waiting in lane 2
    held_three = link_in.word_top[STATUS_FCS] && link_in.word_top[STATUS_LI];
    held_shifted = link_in.word_top[STATUS_FCS] && link_in.word_top[STATUS_ABORT];
    held_flags = link_in.word_top;
    if (held_three) begin
      held_flags[STATUS_FCS] = 1'b0;
      held_flags[STATUS_LI] = 1'b0;
    end
    if (held_shifted) begin
      held_flags[STATUS_FCS] = 1'b0;
      held_flags[STATUS_ABORT] = 1'b0;
    end
    held_keep = held_three ? 2'd3 : held_shifted ? 2'd1 : r4_result.word_low[17:16];
    held_low = r4_result.word_low;
    if (held_shifted) begin
      held_low[7:0] = r4_result.word_low[23:16];
    end
    if (r4_result.word_held && r4_result.word_status) begin
      word_kind_next = WORD_STATUS;
      word_data_next = {held_flags, held_low};
      word_keep_next = {1'b1, keep_mask(held_keep)};
    end else if (r4_result.word_held) begin
      word_kind_next = WORD_DATA;
      word_data_next = {link_in.word_top, r4_result.word_low};
      word_keep_next = 4'hf;
    end else if (r4_result.word_status) begin
      word_kind_next = WORD_STATUS;
      word_data_next = {flags, r4_result.word_low};
      word_keep_next = {1'b1, keep_mask(r4_result.keep_count)};
    end else begin
      word_kind_next = WORD_DATA;
      word_data_next = {r4_result.word_octet, r4_result.word_low};
      word_keep_next = 4'hf;
    end

    // configuration operations
    resp_data_next = '0;
    if (r4_item.op) begin
      ack_row = row_in;
      events = '0;
      if (r4_item.code != OP_INIT) begin
        link_out = link_in;
      end
      // a cut unit keeps its held word and waiting status, and is not counted
      if (r4_item.code == OP_INIT) begin
        link_out.monitor_count = '0;
        link_out.octet_counting = 1'b0;
        link_out.byte_count = '0;
        if (!r4_item.data[2]) begin
          link_out = '0;
        end
        ack_row = link_mtp2 ? ACK_INIT_MTP2 : 16'd0;
      end
      if (r4_item.code == OP_UPDATE) begin
        link_out.monitor_count = '0;
      end
      if (r4_item.code == OP_READ) begin
        case (r4_item.data[1:0])
          2'd0: resp_data_next = {30'd0, r4_ctx.settings.mode};
          2'd1: resp_data_next = {27'd0, r4_ctx.settings.monitor, 3'd0};
          2'd2: resp_data_next = {8'd0, row_in[15] && !link_lapd, row_in[14:0], link_in.octet_counting, 1'b0, link_in.monitor_count[5:0]};
          default: resp_data_next = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
      r5_word_valid <= 1'b0;
      r5_resp_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r5_word_valid <= r4_valid && r4_result.word_send;
      r5_resp_valid <= r4_valid && r4_item.op;
    end
  end

  always_ff @(posedge clk) begin
    r5_chan <= r4_item.chan;
    r5_ctx.settings <= r4_ctx.settings;
    r5_ctx.hdlc <= r4_ctx.hdlc;
    r5_ctx.unit <= r4_ctx.unit;
    r5_ctx.link <= link_out;
    r5_ack_row <= ack_row;
    r5_word_kind <= word_kind_next;
    r5_word_data <= word_data_next;
    r5_word_keep <= word_keep_next;
    r5_event_flags <= r4_valid ? events : '0;
    r5_resp_data <= resp_data_next;
  end

  // R6: context write and host word; R7 holds the write the macros are making
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
      r6_word_valid <= 1'b0;
      r6_resp_valid <= 1'b0;
      r6_event_flags <= '0;
      r7_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
      r6_word_valid <= r5_word_valid;
      r6_resp_valid <= r5_resp_valid;
      r6_event_flags <= r5_event_flags;
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk) begin
    r6_chan <= r5_chan;
    r6_ctx <= r5_ctx;
    r6_word_kind <= r5_word_kind;
    r6_word_data <= r5_word_data;
    r6_word_keep <= r5_word_keep;
    r6_resp_data <= r5_resp_data;
    r7_chan <= r6_chan;
    r7_ctx <= r6_ctx;
  end

  assign ctx_wr_en = r6_valid;
  assign ctx_wr_addr = r6_chan;
  assign ctx_wr_data = r6_ctx;

  assign word_valid = r6_word_valid;
  assign word_chan = r6_chan;
  assign word_kind = r6_word_kind;
  assign word_data = r6_word_data;
  assign word_keep = r6_word_keep;

  assign event_valid = r6_event_flags != '0;
  assign event_chan = r6_chan;
  assign event_flags = EVENT_BITS'(r6_event_flags);

  assign resp_valid = r6_resp_valid;
  assign resp_data = r6_resp_data;

  // R4 reserves only words that will be written, so no entry is ever returned
  assign unreserve = 1'b0;

  assign to_hdlc.r4.valid = r4_valid;
  assign to_hdlc.r4.chan = r4_item.chan;
  assign to_hdlc.r4.settings = r4_ctx.settings;
  assign to_hdlc.r4.hdlc = r4_ctx.hdlc;
  assign to_hdlc.r4.unit = r4_ctx.unit;
  assign to_hdlc.r5.valid = r5_valid;
  assign to_hdlc.r5.chan = r5_chan;
  assign to_hdlc.r5.ctx = r5_ctx;
  assign to_hdlc.r6.valid = r6_valid;
  assign to_hdlc.r6.chan = r6_chan;
  assign to_hdlc.r6.ctx = r6_ctx;
  assign to_hdlc.r7.valid = r7_valid;
  assign to_hdlc.r7.chan = r7_chan;
  assign to_hdlc.r7.ctx = r7_ctx;

endmodule
