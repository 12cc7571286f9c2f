module tx_proc
  import tulcan_pkg::*;
  import tx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  hwy_tx_req,
  input  logic [7:0]            hwy_tx_req_chan,
  output logic                  hwy_tx_valid,
  output logic [7:0]            hwy_tx_chan,
  output logic [7:0]            hwy_tx_data,

  input  logic [255:0]          chan_enable,

  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [7:0]            op_chan,
  input  logic [1:0]            op_code,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           op_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  resp_valid,
  output logic [31:0]           resp_data,

  output logic                  ctx_rd_en,
  output logic [7:0]            ctx_rd_addr,
  input  logic [95:0]           ctx_rd_data,
  output logic                  ctx_wr_en,
  output logic [7:0]            ctx_wr_addr,
  output logic [95:0]           ctx_wr_data,

  output logic                  store_rd_en,
  output logic [8:0]            store_rd_addr0,
  output logic [8:0]            store_rd_addr1,
  input  logic [63:0]           store_rd_data,

  output logic [7:0]            ackrx_rd_chan,
  input  logic [15:0]           ackrx_rd_data,
  input  logic                  rx_op_answered,

  output tx_pkg::proc_to_retx_t to_retx,
  input  tx_pkg::retx_to_proc_t from_retx
);

  // T1: the macros sample the request or operation address
  logic       op_take;
  logic       t1_valid;
  logic       t1_request;
  logic [7:0] t1_chan;
  logic [1:0] t1_code;
  logic [2:0] t1_data;

  assign op_ready = ~hwy_tx_req;
  assign op_take = op_valid & ~hwy_tx_req;
  assign ctx_rd_en = hwy_tx_req | op_valid;
  assign ctx_rd_addr = hwy_tx_req ? hwy_tx_req_chan : op_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= hwy_tx_req | op_take;
    end
  end

  always_ff @(posedge clk) begin
    t1_request <= hwy_tx_req;
    t1_chan <= ctx_rd_addr;
    t1_code <= op_code;
    t1_data <= op_data[2:0];
  end

  // later stage registers, declared here for the bypass network
  logic       t4_valid;
  logic [7:0] t4_chan;
  logic       t5_valid;
  logic [7:0] t5_chan;
  tx_ctx_t    t5_ctx;
  logic       t5_restart;
  logic       t6_valid;
  logic [7:0] t6_chan;
  tx_ctx_t    t6_ctx;
  logic       t6_restart;
  logic [1:0] t6_waited;
  logic       t7_valid;
  logic [7:0] t7_chan;
  tx_ctx_t    t7_ctx;
  logic       t5_unlink;
  logic       t6_unlink;
  logic       t7_unlink;

  // T2: context capture, newest copy from T5, T6 and T7 (gaps 4, 5 and 6)
  logic       t2_valid;
  logic       t2_request;
  logic [7:0] t2_chan;
  logic [1:0] t2_code;
  logic [2:0] t2_data;
  logic       t2_enabled;
  logic       t2_window_hit;
  tx_ctx_t    t2_ctx;
  tx_ctx_t    t2_capture;

  always_comb begin
    t2_capture = tx_ctx_t'(ctx_rd_data);
    if (t7_valid && t7_chan == t1_chan) begin
      t2_capture = t7_ctx;
    end
    if (t6_valid && t6_chan == t1_chan) begin
      t2_capture = t6_ctx;
    end
    if (t5_valid && t5_chan == t1_chan) begin
      t2_capture = t5_ctx;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_request <= t1_request;
    t2_chan <= t1_chan;
    t2_code <= t1_code;
    t2_data <= t1_data;
    t2_enabled <= chan_enable[t1_chan];
    t2_window_hit <= t4_valid && t4_chan == t1_chan;
    t2_ctx <= t2_capture;
  end

  // T2 cycle: store window from the newest completed state (T5 holds gap 3)
  logic [1:0]  window_queue;
  logic [6:0]  window_pos_seg;
  logic [6:0]  window_head;
  logic [2:0]  window_offset;
  window_link_t window_link;
  logic [6:0]  window_seg;
  logic [2:0]  window_word;
  logic        window_first;
  logic        window_fresh;
  logic [6:0]  window_next;

  assign window_queue = t2_window_hit ? t5_ctx.queue_state : t2_ctx.queue_state;
  assign window_pos_seg = t2_window_hit ? t5_ctx.seg : t2_ctx.seg;
  assign window_head = t2_window_hit ? t5_ctx.head : t2_ctx.head;
  assign window_offset = t2_window_hit ? t5_ctx.offset[4:2] : t2_ctx.offset[4:2];
  assign to_retx.window_link_seg = window_pos_seg;
  assign window_link = from_retx.window_link;

  // an empty queue addresses the unit that its first-segment entry holds, and
  // a parked queue with nothing behind it addresses head, where a rewind goes
  always_comb begin
    window_fresh = 1'b0;
    if (window_queue == QUEUE_PARKED) begin
      window_seg = window_link.next_valid ? window_link.next : window_head;
      window_word = 3'd0;
      window_first = 1'b1;
      window_fresh = window_link.next_valid;
    end else if (window_queue == QUEUE_EMPTY) begin
      window_seg = from_retx.first_seg;
      window_word = 3'd0;
      window_first = 1'b1;
      window_fresh = from_retx.first_valid;
    end else begin
      window_seg = window_pos_seg;
      window_word = window_offset;
      window_first = window_link.first;
    end
    window_next = window_word == 3'd7 ? window_link.next : window_seg;
  end

  // lookahead base: the unit after the window's last segment, else the head
  logic [2:0] window_phase;
  logic       ahead_end;
  logic [6:0] ahead_base;

  assign window_phase = t2_window_hit ? t5_ctx.phase : t2_ctx.phase;
  assign ahead_end = (window_queue == QUEUE_READY) & window_link.end_of_unit & window_link.next_valid
                   & ((window_phase == PHASE_DATA) | (window_phase == PHASE_BSN) | (window_phase == PHASE_FSN) | (window_phase == PHASE_LI));
  assign ahead_base = ahead_end ? window_link.next : window_head;

  // word w of segment s sits in u_store{w[0]} at s*4 + w[2:1]
  always_comb begin
    store_rd_addr1 = {window_seg, window_word[2:1]};
    if (!window_word[0]) begin
      store_rd_addr0 = {window_seg, window_word[2:1]};
    end else if (window_word == 3'd7) begin
      store_rd_addr0 = {window_next, 2'd0};
    end else begin
      store_rd_addr0 = {window_seg, window_word[2:1] + 2'd1};
    end
  end

  assign store_rd_en = t2_valid & t2_request;

  // Between the OP_INIT of a channel and the receive side's own, which writes
  // the acknowledgement row later, requests behind the operation read the
  // row as OP_INIT sets it.
  logic       init_row_wait;
  logic [7:0] init_row_chan;
  logic       init_row_mtp2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_row_wait <= 1'b0;
    end else if (t1_valid && !t1_request && t1_code == OP_INIT) begin
      init_row_wait <= 1'b1;
    end else if (rx_op_answered) begin
      init_row_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_valid && !t1_request && t1_code == OP_INIT) begin
      init_row_chan <= t1_chan;
      init_row_mtp2 <= t1_data[1:0] == MODE_MTP2;
    end
  end

  // T3: store read in flight
  logic       t3_valid;
  logic       t3_request;
  logic [7:0] t3_chan;
  logic [1:0] t3_code;
  logic [2:0] t3_data;
  logic       t3_enabled;
  tx_ctx_t    t3_ctx;
  logic [6:0] t3_window_seg;
  logic [2:0] t3_window_word;
  logic       t3_window_first;
  logic       t3_window_fresh;
  logic       t3_first_valid;
  logic [6:0] t3_first_seg;
  logic       t3_after_flush;
  logic       t3_init_row;
  logic       t3_ahead_end;
  logic [6:0] t3_ahead_pos;
  logic [6:0] t3_ahead_base;
  logic [6:0] t3_ahead_head_seq;
  logic [6:0] t3_ahead_high_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    t3_request <= t2_request;
    t3_chan <= t2_chan;
    t3_code <= t2_code;
    t3_data <= t2_data;
    t3_enabled <= t2_enabled;
    t3_ctx <= t2_ctx;
    t3_window_seg <= window_seg;
    t3_window_word <= window_word;
    t3_window_first <= window_first;
    t3_window_fresh <= window_fresh;
    t3_first_valid <= from_retx.first_valid;
    t3_first_seg <= from_retx.first_seg;
    t3_ahead_end <= ahead_end;
    t3_ahead_pos <= window_pos_seg;
    t3_ahead_base <= ahead_base;
    t3_ahead_head_seq <= t2_window_hit ? t5_ctx.head_seq : t2_ctx.head_seq;
    t3_ahead_high_seq <= t2_window_hit ? t5_ctx.high_seq : t2_ctx.high_seq;
    t3_init_row <= init_row_wait && init_row_chan == t2_chan;
    t3_after_flush <= (t3_valid && t3_chan == t2_chan && !t3_request && (t3_code == OP_INIT || t3_code == OP_FLUSH))
                   || (t4_valid && t4_chan == t2_chan && !t4_request && (t4_code == OP_INIT || t4_code == OP_FLUSH));
  end

  // the first-segment entry is read at T2 for the window, so a flush one or
  // two requests ahead is not yet visible in it
  assign ackrx_rd_chan = t3_chan;
  assign to_retx.waited_rd_chan = t3_chan;
  assign to_retx.first_rd_chan = t2_chan;
  assign to_retx.start_link_seg = t3_window_seg;
  assign to_retx.ahead_seg = t3_ahead_base;

  // acknowledgement row as read, or as OP_INIT sets it
  logic [15:0] ack_row;

  assign ack_row = t3_init_row ? {16{init_row_mtp2}} : ackrx_rd_data;

  // units acknowledged from the lookahead's head, 0 when out of range
  logic [6:0] ahead_ack_next;
  logic [6:0] ahead_acked;
  logic [6:0] ahead_span;

  assign ahead_ack_next = t3_ctx.mode == MODE_MTP2 ? ack_row[14:8] + 7'd1 : ack_row[14:8];
  assign ahead_acked = seq_distance(ahead_ack_next, t3_ahead_head_seq);
  assign ahead_span = seq_distance(t3_ahead_high_seq + 7'd1, t3_ahead_head_seq);

  // T4: window, acknowledgement row and first-segment entry captured
  logic        t4_request;
  logic [1:0]  t4_code;
  logic [2:0]  t4_data;
  logic        t4_enabled;
  tx_ctx_t     t4_ctx;
  logic [63:0] t4_window;
  logic [15:0] t4_ack;
  logic        t4_first_valid;
  logic [6:0]  t4_first_seg;
  logic [6:0]  t4_window_seg;
  logic [2:0]  t4_window_word;
  logic        t4_window_first;
  logic        t4_window_fresh;
  start_link_t t4_start_link;
  logic        t4_hit5;
  logic        t4_hit6;
  logic        t4_hit7;
  logic        t4_after_flush;
  logic        t4_ahead_end;
  logic [6:0]  t4_ahead_pos;
  logic [6:0]  t4_ahead_base;
  logic [6:0]  t4_ahead_head_seq;
  logic [6:0]  t4_ahead_acked;
  link_entry_t t4_ahead_link;
  logic [3:0]  t4_waited;
  logic        t4_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  always_ff @(posedge clk) begin
    t4_request <= t3_request;
    t4_chan <= t3_chan;
    t4_code <= t3_code;
    t4_data <= t3_data;
    t4_enabled <= t3_enabled;
    t4_ctx <= t3_ctx;
    t4_window <= store_rd_data;
    t4_ack <= ack_row;
    t4_first_valid <= t3_first_valid;
    t4_first_seg <= t3_first_seg;
    t4_window_seg <= t3_window_seg;
    t4_window_word <= t3_window_word;
    t4_window_first <= t3_window_first;
    t4_window_fresh <= t3_window_fresh;
    t4_start_link <= from_retx.start_link;
    t4_hit5 <= t4_valid && t4_chan == t3_chan;
    t4_hit6 <= t5_valid && t5_chan == t3_chan;
    t4_hit7 <= t6_valid && t6_chan == t3_chan;
    t4_after_flush <= t3_after_flush;
    t4_ahead_end <= t3_ahead_end;
    t4_ahead_pos <= t3_ahead_pos;
    t4_ahead_base <= t3_ahead_base;
    t4_ahead_head_seq <= t3_ahead_head_seq;
    t4_ahead_acked <= (ahead_acked <= ahead_span) && !t3_ahead_end ? ahead_acked : 7'd0;
    t4_ahead_link <= from_retx.ahead_link;
    t4_waited <= (from_retx.tick_step && from_retx.waited != 4'd15) ? from_retx.waited + 4'd1 : from_retx.waited;
    t4_close <= (t2_valid && t2_request && t2_chan == t3_chan) || (t1_valid && t1_request && t1_chan == t3_chan);
  end

  // T5 loop state: newest copy from T5, T6 and T7 (gaps 1, 2 and 3)
  tx_ctx_t state;

  always_comb begin
    state = t4_ctx;
    if (t4_hit7) begin
      state = t7_ctx;
    end
    if (t4_hit6) begin
      state = t6_ctx;
    end
    if (t4_hit5) begin
      state = t5_ctx;
    end
  end

  assign to_retx.seg_link_seg = state.seg;
  assign to_retx.head_link_seg = state.head;
  assign to_retx.queue_chan = t4_chan;

  // two segments past the lookahead base, stepped over where the walk would
  // skip them; only registered values feed this, so it stays off the loop
  link_entry_t ahead_next_link;
  logic        ahead_mtp2;
  logic        ahead_first0;
  logic        ahead_first1;
  logic        ahead_counted0;
  logic        ahead_counted1;
  logic        ahead_passed0;
  logic        ahead_passed1;
  logic        ahead_done0;
  logic        ahead_done1;
  logic        ahead_hop0;
  logic        ahead_hop1;
  logic [6:0]  ahead_target;
  logic [6:0]  ahead_last_seq;
  logic        ahead_start_ok;
  logic [8:0]  ahead_length;

  assign to_retx.ahead_next_seg = t4_ahead_link.next;
  assign ahead_next_link = from_retx.ahead_next_link;

  assign ahead_mtp2 = t4_ctx.mode == MODE_MTP2;
  assign ahead_first0 = t4_ahead_link.length != 9'd0;
  assign ahead_first1 = ahead_next_link.length != 9'd0;
  assign ahead_counted0 = ahead_mtp2 | ((t4_ctx.mode == MODE_LAPD) & ~t4_ahead_link.unnumbered);
  assign ahead_counted1 = ahead_mtp2 | ((t4_ctx.mode == MODE_LAPD) & ~ahead_next_link.unnumbered);
  assign ahead_passed0 = t4_ahead_link.end_of_unit & ahead_counted0;
  assign ahead_passed1 = ahead_next_link.end_of_unit & ahead_counted1;
  assign ahead_done0 = ~ahead_first0 | (ahead_counted0 ? t4_ahead_acked != 7'd0 : t4_ahead_link.sent);
  assign ahead_done1 = ~ahead_first1 | (ahead_counted1 ? t4_ahead_acked > {6'd0, ahead_passed0} : ahead_next_link.sent);
  assign ahead_hop0 = t4_ahead_link.next_valid & ahead_done0;
  assign ahead_hop1 = ahead_hop0 & ahead_next_link.next_valid & ahead_done1;

  always_comb begin
    ahead_target = t4_ahead_base;
    ahead_last_seq = t4_ahead_head_seq - 7'd1;
    ahead_start_ok = ahead_first0 & ahead_counted0 & ~ahead_done0;
    ahead_length = t4_ahead_link.length;
    if (ahead_hop0) begin
      ahead_target = t4_ahead_link.next;
      ahead_last_seq = t4_ahead_head_seq - 7'd1 + {6'd0, ahead_passed0};
      ahead_start_ok = ahead_first1 & ahead_counted1 & ~ahead_done1;
      ahead_length = ahead_next_link.length;
    end
    if (ahead_hop1) begin
      ahead_target = ahead_next_link.next;
      ahead_last_seq = t4_ahead_head_seq - 7'd1 + {6'd0, ahead_passed0} + {6'd0, ahead_passed1};
      ahead_start_ok = 1'b0;
    end
  end

  // T5 decisions
  link_entry_t head_link;
  link_entry_t seg_link;
  logic        request;
  logic        active;
  logic        op;
  logic        mtp2;
  logic        lapd;
  logic        numbered_mode;
  logic [7:0]  ack_send;
  logic [6:0]  ack_next;
  logic        ack_toggle;
  logic [6:0]  span;
  logic [6:0]  acked;
  logic        ack_in_range;
  logic        head_acked;
  logic [6:0]  unacked;
  logic [6:0]  next_seq;
  logic        is_new;
  logic        uncounted;
  logic        seq_acked;
  logic        window_open;
  logic        head_first;
  logic        head_counted;
  logic        seg_first;
  logic        seg_counted;
  logic        in_unit;
  logic        pending;
  logic        need_octet;
  logic        boundary;
  logic        release_allowed;
  logic        release_last;
  logic        append_here;
  logic        head_release;
  logic        parked_on_head;
  logic [3:0]  waited;
  logic        expired;
  logic        timeout_point;
  logic        timeout_held;
  logic        timeout;
  logic        nack_seen;
  logic        nack;
  logic        restart;
  logic        rewind_point;
  logic        rewind;
  logic        ahead_end_ok;
  logic        ahead_head_ok;
  logic        take;
  logic        convert;
  logic        seg_skip;
  logic        skip;
  logic        start_allowed;
  logic        start;
  logic        lssu_due;
  logic        lapd_control;
  logic        lapd_receive;

  assign head_link = from_retx.head_link;
  assign seg_link = from_retx.seg_link;

  assign request = t4_valid & t4_request;
  assign active = request & t4_enabled;
  assign op = t4_valid & ~t4_request;
  assign mtp2 = state.mode == MODE_MTP2;
  assign lapd = state.mode == MODE_LAPD;
  assign numbered_mode = mtp2 | lapd;

  assign ack_send = t4_ack[7:0];
  assign ack_next = mtp2 ? t4_ack[14:8] + 7'd1 : t4_ack[14:8];
  assign ack_toggle = t4_ack[15];

  // acknowledgement position against head and highest sent
  assign span = seq_distance(state.high_seq + 7'd1, state.head_seq);
  assign acked = seq_distance(ack_next, state.head_seq);
  assign ack_in_range = acked <= span;
  assign head_acked = ack_in_range & (acked != 7'd0);
  // numbers of flushed units stay outstanding, so the row is trusted below head_seq
  assign unacked = (ack_in_range | state.flushed) ? seq_distance(state.high_seq + 7'd1, ack_next) : span;
  assign next_seq = state.last_seq + 7'd1;
  assign is_new = state.last_seq == state.high_seq;
  assign seq_acked = ack_in_range & (seq_distance(next_seq, state.head_seq) < acked);
  assign window_open = unacked != 7'd127;

  assign head_first = head_link.length != 9'd0;
  assign head_counted = mtp2 | (lapd & ~head_link.unnumbered);
  assign seg_first = seg_link.length != 9'd0;
  assign seg_counted = mtp2 | (lapd & ~seg_link.unnumbered);

  assign in_unit = (state.phase == PHASE_DATA) | ((state.phase == PHASE_BSN || state.phase == PHASE_FSN || state.phase == PHASE_LI) & (state.left[8:1] != 8'd0));
  assign pending = (state.queue_state == QUEUE_READY) & ~in_unit;
  assign need_octet = ~state.bit_count[3];
  assign boundary = need_octet & (state.phase == PHASE_FLAG);

  // a new unit takes its number at its flag and counts as sent from its first
  // octet, with last_seq one past high_seq in between. a resent unit's number
  // lies from head_seq to high_seq and cannot match
  assign uncounted = in_unit & seg_counted & (state.last_seq == state.high_seq + 7'd1);

  // ticks since the last restart; a restart one or two requests ahead has not reached the table yet
  always_comb begin
    waited = t4_waited;
    if (t4_hit6 && t6_restart) begin
      waited = {2'd0, t6_waited};
    end
    if (t4_hit5 && t5_restart) begin
      waited = {3'd0, from_retx.tick_stepped};
    end
  end

  // rewind on a negative acknowledgement, REJ or time-out, at a unit boundary. LAPD
  // also takes a time-out at the last data octet of any unit but the oldest, whose
  // own last octet restarts the count
  assign expired = (from_retx.timeout_ticks != 4'd0) & (waited >= from_retx.timeout_ticks);
  assign timeout_point = boundary
                       | (lapd & need_octet & (state.phase == PHASE_DATA) & (state.left == 9'd1)
                          & ~(seg_counted & (state.last_seq == ack_next)));
  assign timeout = active & timeout_point & numbered_mode & (unacked != 7'd0) & expired & ~timeout_held;
  // LAPD also rewinds from its last data octet on, so that the resent frame
  // is found and addressed before the flag that has to start it
  assign rewind_point = boundary
                      | (lapd & ((state.phase == PHASE_FCS) | (need_octet & (state.phase == PHASE_DATA) & (state.left == 9'd1))));
  // a negative acknowledgement or REJ seen between rewind points waits in
  // nack_pending. the row changes at most once between two requests of a
  // channel, because a unit takes several octets on the receive highway
  assign nack_seen = numbered_mode & (state.fib != ack_toggle);
  assign nack = active & rewind_point & (nack_seen | state.nack_pending);
  assign rewind = timeout | nack;
  logic data_end;
  logic run_behind;
  logic unlink_end;
  logic unlink_parked;
  logic unlink;
  logic unlink_shadow;
  logic pred_write;

  // links read by the lookahead before an unlink of the channel took effect are stale
  logic ahead_fresh;

  assign ahead_fresh = ~((t4_hit5 & t5_unlink) | (t4_hit6 & t6_unlink) | (t4_hit7 & t7_unlink));
  assign ahead_end_ok = t4_ahead_end & (state.seg == t4_ahead_pos) & ahead_fresh;
  assign ahead_head_ok = ~t4_ahead_end & (state.head == t4_ahead_base) & (state.head_seq == t4_ahead_head_seq)
                       & ahead_fresh & ~unlink;

  // unnumbered LAPD units sent behind numbered ones are cut out of the chain at
  // their end: the predecessor is the last segment of the newest numbered unit,
  // kept in the first-segment entry, and valid while that unit is not released
  assign data_end = active & need_octet & (state.phase == PHASE_DATA) & (state.left == 9'd1);
  assign run_behind = lapd & ~seg_counted & (span != 7'd0);
  assign unlink_end = data_end & run_behind;
  assign unlink_parked = active & (state.queue_state == QUEUE_PARKED) & run_behind;
  assign unlink_shadow = t4_hit5 & t5_unlink;
  assign unlink = (unlink_end | unlink_parked) & from_retx.unlink_ready & ~unlink_shadow
                & ~(~seg_link.next_valid & append_here);
  assign pred_write = data_end & lapd & seg_counted & (state.last_seq == state.high_seq);

  // free walker step on the queue_state head
  assign parked_on_head = (state.queue_state == QUEUE_PARKED) & (state.head == state.seg);
  assign release_allowed = (state.queue_state == QUEUE_PARKED) | (state.head != state.seg);
  assign release_last = parked_on_head & ~head_link.next_valid;
  assign append_here = from_retx.append_valid & (from_retx.append_chan == t4_chan);
  assign head_release = active & ~rewind & (state.queue_state != QUEUE_EMPTY) & release_allowed
                   & (~head_first | (head_counted ? head_acked : head_link.sent))
                   & ~(release_last & append_here) & ~unlink & ~unlink_shadow;

  // queue_state position steps
  assign take = active & ~rewind & (state.queue_state == QUEUE_EMPTY) & t4_first_valid & ~t4_after_flush;
  assign convert = active & ~rewind & (state.queue_state == QUEUE_PARKED) & ~(head_release & parked_on_head) & seg_link.next_valid
                 & ~unlink_parked & ~unlink_shadow;
  assign seg_skip = seg_counted ? seq_acked : seg_link.sent;
  assign lssu_due = mtp2 & (state.lssu != 3'd0);

  always_comb begin
    if (mtp2) begin
      start_allowed = ~lssu_due & (~is_new | window_open);
    end else begin
      start_allowed = (~seg_counted | ~is_new | window_open) & (t4_window_seg == state.seg) & (t4_window_word == 3'd0);
    end
  end

  assign start = active & boundary & ~rewind & pending & seg_first & ~seg_skip & start_allowed;

  // a unit waiting behind an empty or parked queue starts at this flag when
  // the request's own window was formed on its first word
  logic        fresh_unit;
  logic        fresh_counted;
  logic        fresh_new;
  logic [6:0]  fresh_seq;
  logic        fresh_allowed;
  logic        fresh_start;
  logic        head_start;

  assign fresh_unit = t4_window_fresh & (t4_window_word == 3'd0)
                    & (((state.queue_state == QUEUE_EMPTY) & t4_first_valid & ~t4_after_flush & (t4_first_seg == t4_window_seg))
                     | ((state.queue_state == QUEUE_PARKED) & seg_link.next_valid & (seg_link.next == t4_window_seg)));
  assign fresh_counted = mtp2 | (lapd & ~t4_start_link.unnumbered);
  assign fresh_new = (state.queue_state == QUEUE_EMPTY) | is_new;
  assign fresh_seq = state.queue_state == QUEUE_EMPTY ? state.high_seq + 7'd1 : next_seq;
  assign fresh_allowed = mtp2 ? ~lssu_due & (~fresh_new | window_open) : (~fresh_counted | ~fresh_new | window_open);
  assign fresh_start = active & boundary & ~rewind & fresh_unit & fresh_allowed & ~unlink_parked & ~unlink_shadow;

  // the resent unit starts at the rewinding flag. LAPD data follows the flag at
  // once, and the windows of the channel's next two requests are already formed,
  // so a LAPD frame starts only with no such request or with the window on it
  logic [6:0] rewind_target;
  logic [6:0] rewind_last_seq;
  logic       window_on_target;
  logic       rewind_in_place;
  logic       rewind_parked;
  logic       rewind_window;

  assign rewind_target = ahead_head_ok ? ahead_target : state.head;
  assign rewind_last_seq = ahead_head_ok ? ahead_last_seq : state.head_seq - 7'd1;
  assign window_on_target = (t4_window_seg == rewind_target) & (t4_window_word == 3'd0);
  assign rewind_in_place = (state.queue_state == QUEUE_READY) & (state.seg == rewind_target) & window_on_target;

  // a parked queue with no next link forms every window on head. the link is
  // checked again here because the last of the two windows reads it in this
  // cycle, and an unlink of the last three requests may not be in it yet
  assign rewind_parked = (state.queue_state == QUEUE_PARKED) & ~seg_link.next_valid & ~t4_window_fresh
                       & ahead_fresh & (state.head == rewind_target) & window_on_target;
  assign rewind_window = ~t4_close | rewind_in_place | rewind_parked;

  // a LAPD time-out that could not start its frame at this flag waits for the
  // last data octet of the unit that starts here instead, so no idle flag comes
  // while that unit is queued
  assign timeout_held = lapd & boundary & t4_close & ~rewind_in_place & (state.queue_state == QUEUE_READY)
                      & (t4_window_seg == state.seg) & (t4_window_word == 3'd0) & (~is_new | window_open);
  assign head_start = rewind & boundary & (state.queue_state != QUEUE_EMPTY)
                    & (ahead_head_ok ? ahead_start_ok : head_first & head_counted & ~head_acked)
                    & ((rewind_last_seq != state.high_seq) | window_open)
                    & (mtp2 ? ~lssu_due : lapd & rewind_window);
  assign skip = active & ~rewind & pending & (~seg_first | seg_skip);

  // octet 3 and 4 of a LAPD I or S frame carry N(S) and N(R)
  logic [7:0] window_byte;
  logic [1:0] control;
  logic       i_frame;
  logic       s_frame;
  logic [7:0] data_octet;

  assign window_byte = t4_window[state.offset[2:0]*8 +: 8];
  assign control = t4_window[17:16];
  assign i_frame = ~control[0];
  assign s_frame = control == 2'b01;
  assign lapd_control = lapd & t4_window_first & (state.offset == 5'd2) & i_frame;
  assign lapd_receive = lapd & t4_window_first & (state.offset == 5'd3) & (i_frame | s_frame);

  always_comb begin
    data_octet = window_byte;
    if (lapd_control) begin
      data_octet = {state.last_seq, 1'b0};
    end
    if (lapd_receive) begin
      data_octet = {ack_send[6:0], window_byte[0]};
    end
  end

  // next octet and its zero insertion
  logic [7:0]  octet;
  logic        raw;
  logic        covered;
  stuffed_t    stuffed;
  logic [9:0]  line_bits;
  logic [3:0]  line_length;
  logic [16:0] combined;
  logic [7:0]  line_octet;

  always_comb begin
    raw = 1'b0;
    case (state.phase)
      PHASE_FLAG: begin
        octet = FLAG_OCTET;
        raw = 1'b1;
      end
      PHASE_ABORT: begin
        octet = ABORT_OCTET;
        raw = 1'b1;
      end
      PHASE_BSN: octet = ack_send;
      // a FISU during the walk over acknowledged units carries the FSN before the first one resent
      PHASE_FSN: octet = {state.fib, (state.left == 9'd0 && seq_acked) ? ack_next - 7'd1 : state.last_seq};
      PHASE_LI: octet = {2'b00, state.left > 9'd62 ? 6'd63 : state.left[5:0]};
      PHASE_STATUS: octet = {5'd0, state.lssu - 3'd1};
      PHASE_DATA: octet = data_octet;
      default: octet = state.left[0] ? ~state.fcs[7:0] : ~state.fcs[15:8];
    endcase
  end

  assign covered = ~raw & (state.phase != PHASE_FCS);
  assign stuffed = stuff_octet(octet, state.ones);
  assign line_bits = raw ? {2'b00, octet} : stuffed.bits;
  assign line_length = raw ? 4'd8 : stuffed.length;
  assign combined = {8'd0, state.bit_buffer} | ({7'd0, line_bits} << state.bit_count[2:0]);

  // next context
  tx_ctx_t     updated;
  tx_ctx_t     init;
  logic        sent_mark;
  logic [31:0] read_value;
  logic        queue_empty;

  assign queue_empty = (state.queue_state == QUEUE_EMPTY) & ~(t4_first_valid & ~t4_after_flush);

  always_comb begin
    init = '0;
    init.mode = t4_data[1:0];
    init.fib = t4_data[1:0] == MODE_MTP2;
    init.last_seq = 7'd127;
    init.high_seq = 7'd127;
    init.fcs = 16'hffff;
    init.phase = PHASE_FLAG;
    init.queue_state = QUEUE_EMPTY;
  end

  always_comb begin
    updated = state;
    line_octet = IDLE_OCTET;
    sent_mark = 1'b0;
    restart = 1'b0;

    // bit engine
    if (active) begin
      if (need_octet) begin
        line_octet = combined[7:0];
        updated.bit_buffer = combined[16:8];
        updated.bit_count = state.bit_count + line_length - 4'd8;
        updated.ones = raw ? 3'd0 : stuffed.ones;
        if (covered) begin
          updated.fcs = fcs_update(state.fcs, octet);
        end
      end else begin
        line_octet = state.bit_buffer[7:0];
        updated.bit_buffer = {8'd0, state.bit_buffer[8]};
        updated.bit_count = state.bit_count - 4'd8;
      end
    end

    // frame phase
    if (active && need_octet) begin
      if (uncounted) begin
        updated.high_seq = state.last_seq;
      end
      case (state.phase)
        PHASE_FLAG: begin
          updated.fcs = 16'hffff;
          if (mtp2) begin
            updated.phase = PHASE_BSN;
            updated.left = lssu_due ? 9'd1 : 9'd0;
          end
        end
        PHASE_ABORT: begin
          updated.phase = PHASE_FLAG;
        end
        PHASE_BSN: begin
          updated.phase = PHASE_FSN;
        end
        PHASE_FSN: begin
          updated.phase = PHASE_LI;
        end
        PHASE_LI: begin
          if (state.left == 9'd0) begin
            updated.phase = PHASE_FCS;
            updated.left = 9'd1;
          end else if (state.left == 9'd1) begin
            updated.phase = PHASE_STATUS;
          end else begin
            updated.phase = PHASE_DATA;
          end
        end
        PHASE_STATUS: begin
          updated.phase = PHASE_FCS;
          updated.left = 9'd1;
          if (state.left[1]) begin
            updated.lssu = 3'd0;
          end
        end
        PHASE_DATA: begin
          updated.offset = state.offset + 5'd1;
          updated.left = state.left - 9'd1;
          if (state.left == 9'd1) begin
            updated.phase = PHASE_FCS;
            updated.left = 9'd1;
            // the time-out counts from the end of the oldest unit, not its start
            if (seg_counted && state.last_seq == ack_next) begin
              restart = 1'b1;
            end
            if (unlink_end && !unlink) begin
              updated.queue_state = QUEUE_PARKED;
            end else if (seg_link.next_valid) begin
              updated.seg = ahead_end_ok ? ahead_target : seg_link.next;
              updated.offset = 5'd0;
            end else begin
              updated.queue_state = QUEUE_PARKED;
              if (unlink) begin
                updated.seg = t4_first_seg;
              end
            end
          end else if (state.offset == 5'd31) begin
            updated.seg = seg_link.next;
          end
        end
        default: begin
          updated.left = 9'd0;
          if (!state.left[0]) begin
            updated.phase = PHASE_FLAG;
          end
        end
      endcase
    end

    // unit start at the flag
    if (start) begin
      updated.left = seg_link.length;
      updated.phase = mtp2 ? PHASE_BSN : PHASE_DATA;
      if (seg_counted) begin
        updated.last_seq = next_seq;
        if (next_seq == ack_next) begin
          restart = 1'b1;
        end
      end else begin
        sent_mark = 1'b1;
      end
    end

    // rewind to the head
    if (active && nack_seen) begin
      updated.nack_pending = 1'b1;
    end
    if (rewind) begin
      updated.fib = ack_toggle;
      updated.nack_pending = 1'b0;
      if (state.queue_state != QUEUE_EMPTY) begin
        updated.last_seq = rewind_last_seq;
        updated.queue_state = QUEUE_READY;
        updated.seg = rewind_target;
        updated.offset = 5'd0;
      end
      if (timeout) begin
        restart = 1'b1;
      end
      if (head_start) begin
        updated.last_seq = ahead_head_ok ? ahead_last_seq + 7'd1 : state.head_seq;
        updated.left = ahead_head_ok ? ahead_length : head_link.length;
        updated.phase = mtp2 ? PHASE_BSN : PHASE_DATA;
        restart = 1'b1;
      end
    end

    // first unit of an empty queue_state
    if (take) begin
      updated.queue_state = QUEUE_READY;
      updated.seg = t4_first_seg;
      updated.head = t4_first_seg;
      updated.offset = 5'd0;
      updated.head_seq = state.high_seq + 7'd1;
      updated.last_seq = state.high_seq;
      updated.flushed = unacked != 7'd0;
    end

    if (convert) begin
      updated.queue_state = QUEUE_READY;
      updated.seg = seg_link.next;
      updated.offset = 5'd0;
    end

    // a parked unlink leaves the position on the next unit or the predecessor
    if (unlink_parked && unlink && !rewind) begin
      if (seg_link.next_valid) begin
        updated.queue_state = QUEUE_READY;
        updated.seg = seg_link.next;
        updated.offset = 5'd0;
      end else begin
        updated.seg = t4_first_seg;
      end
    end

    if (fresh_start) begin
      updated.queue_state = QUEUE_READY;
      updated.seg = t4_window_seg;
      updated.offset = 5'd0;
      updated.left = t4_start_link.length;
      updated.phase = mtp2 ? PHASE_BSN : PHASE_DATA;
      if (fresh_counted) begin
        updated.last_seq = fresh_seq;
        if (fresh_seq == ack_next) begin
          restart = 1'b1;
        end
      end else begin
        sent_mark = 1'b1;
      end
    end

    // step over a unit that is acknowledged or was sent once
    if (skip) begin
      if (seg_link.end_of_unit && seg_counted) begin
        updated.last_seq = next_seq;
      end
      if (seg_link.end_of_unit && !seg_link.next_valid) begin
        updated.queue_state = QUEUE_PARKED;
      end else begin
        updated.seg = seg_link.next;
      end
    end

    // head_release one head segment
    if (head_release) begin
      updated.head = head_link.next;
      if (head_link.end_of_unit && head_counted) begin
        updated.head_seq = state.head_seq + 7'd1;
        restart = 1'b1;
      end
      if (parked_on_head) begin
        if (head_link.next_valid) begin
          updated.queue_state = QUEUE_READY;
          updated.seg = head_link.next;
          updated.offset = 5'd0;
        end else begin
          updated.queue_state = QUEUE_EMPTY;
        end
      end
    end

    // configuration operations
    if (op) begin
      case (t4_code)
        OP_INIT: begin
          updated = init;
          restart = 1'b1;
        end
        // a status withdrawn during an LSSU turns it into a FISU before its LI
        // octet, and after it clears once the status octet is out (left 3)
        OP_UPDATE: begin
          updated.lssu = t4_data;
          if (t4_data == 3'd0 && mtp2 && state.left == 9'd1) begin
            if (state.phase == PHASE_BSN || state.phase == PHASE_FSN || state.phase == PHASE_LI) begin
              updated.left = 9'd0;
            end else if (state.phase == PHASE_STATUS) begin
              updated.lssu = state.lssu;
              updated.left = 9'd3;
            end
          end
        end
        OP_FLUSH: begin
          updated.queue_state = QUEUE_EMPTY;
          if (in_unit) begin
            updated.phase = PHASE_ABORT;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    case (t4_data[1:0])
      2'd0: read_value[1:0] = state.mode;
      2'd1: read_value[2:0] = state.lssu;
      2'd3: begin
        read_value[7:0] = mtp2 ? {state.fib, state.high_seq} : {1'b0, state.high_seq + 7'd1};
        read_value[8] = queue_empty;
      end
      default: begin
      end
    endcase
  end

  // retransmission manager updates, applied at the end of the T5 cycle
  assign to_retx.release_valid = head_release;
  assign to_retx.release_seg = state.head;
  assign to_retx.empty_valid = head_release & release_last;
  assign to_retx.take_valid = take;
  assign to_retx.sent_valid = sent_mark;
  assign to_retx.sent_seg = fresh_start ? t4_window_seg : state.seg;
  assign to_retx.flush_valid = op & (t4_code == OP_INIT || t4_code == OP_FLUSH);
  assign to_retx.pred_valid = pred_write;
  assign to_retx.pred_seg = state.seg;
  assign to_retx.unlink_valid = unlink;
  assign to_retx.unlink_pred = t4_first_seg;
  assign to_retx.unlink_last = state.seg;
  assign to_retx.unlink_next = seg_link.next;
  assign to_retx.unlink_next_valid = seg_link.next_valid;

  // a disabled channel keeps its units in the first-segment entry, and its
  // context may still hold a queue from before a core reset, whose segments
  // now belong to other channels, so its queue position is ignored
  logic flush_queue;

  assign flush_queue = t4_enabled & (state.queue_state != QUEUE_EMPTY);
  assign to_retx.flush_chain = flush_queue | (t4_first_valid & ~t4_after_flush);
  assign to_retx.flush_start = flush_queue ? state.head : t4_first_seg;

  // T5 register
  logic        t5_request;
  logic [7:0]  t5_octet;
  logic        t5_acktx;
  logic [7:0]  t5_acktx_data;
  logic        t5_timeout;
  logic        t5_resp;
  logic [31:0] t5_resp_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t5_valid <= 1'b0;
      t5_unlink <= 1'b0;
    end else begin
      t5_valid <= t4_valid;
      t5_unlink <= unlink;
    end
  end

  always_ff @(posedge clk) begin
    t5_request <= request;
    t5_chan <= t4_chan;
    t5_ctx <= updated;
    t5_octet <= line_octet;
    t5_acktx <= active | (op & (t4_code == OP_INIT));
    t5_acktx_data <= updated.mode == MODE_MTP2 ? {updated.fib, updated.high_seq} : {1'b0, updated.high_seq + 7'd1};
    t5_timeout <= timeout;
    t5_restart <= restart;
    t5_resp <= op;
    t5_resp_data <= t4_code == OP_READ ? read_value : 32'd0;
  end

  // T6: context write, acknowledgement row, response
  logic        t6_request;
  logic [7:0]  t6_octet;
  logic        t6_acktx;
  logic [7:0]  t6_acktx_data;
  logic        t6_timeout;
  logic        t6_resp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t6_valid <= 1'b0;
      t6_acktx <= 1'b0;
      t6_timeout <= 1'b0;
      t6_resp <= 1'b0;
      t6_unlink <= 1'b0;
      t6_restart <= 1'b0;
    end else begin
      t6_valid <= t5_valid;
      t6_unlink <= t5_unlink;
      t6_acktx <= t5_valid & t5_acktx;
      t6_timeout <= t5_valid & t5_timeout;
      t6_resp <= t5_valid & t5_resp;
      t6_restart <= t5_valid & t5_restart;
    end
  end

  always_ff @(posedge clk) begin
    t6_request <= t5_request;
    t6_chan <= t5_chan;
    t6_ctx <= t5_ctx;
    t6_octet <= t5_octet;
    t6_acktx_data <= t5_acktx_data;
    t6_waited <= 2'(from_retx.tick_stepped) + 2'(from_retx.tick_step);
    resp_data <= t5_resp_data;
  end

  assign ctx_wr_en = t6_valid;
  assign ctx_wr_addr = t6_chan;
  assign ctx_wr_data = t6_ctx;
  assign resp_valid = t6_resp;

  assign to_retx.acktx_valid = t6_acktx;
  assign to_retx.acktx_chan = t6_chan;
  assign to_retx.acktx_data = t6_acktx_data;
  assign to_retx.acktx_mode = t6_ctx.mode;
  assign to_retx.timeout_valid = t6_timeout;
  assign to_retx.timeout_chan = t6_chan;

  // the waited count restarts one cycle after T5, with the ticks of both edges since
  assign to_retx.restart_valid = t5_valid & t5_restart;
  assign to_retx.restart_chan = t5_chan;

  // highway output at edge n+6, and T7 holding the context written at n+6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hwy_tx_valid <= 1'b0;
      t7_valid <= 1'b0;
      t7_unlink <= 1'b0;
    end else begin
      hwy_tx_valid <= t6_valid & t6_request;
      t7_valid <= t6_valid;
      t7_unlink <= t6_unlink;
    end
  end

  always_ff @(posedge clk) begin
    hwy_tx_chan <= t6_chan;
    hwy_tx_data <= t6_octet;
    t7_chan <= t6_chan;
    t7_ctx <= t6_ctx;
  end

endmodule
