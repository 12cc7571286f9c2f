module retx_mgr
  import tulcan_pkg::*;
  import tx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  unit_valid,
  output logic                  unit_ready,
  input  logic [7:0]            unit_chan,
  input  logic                  unit_first,
  input  logic                  unit_last,
  input  logic [8:0]            unit_length,
  input  logic [31:0]           unit_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            unit_keep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  unit_abort,

  output logic                  store_wr_en0,
  output logic                  store_wr_en1,
  output logic [8:0]            store_wr_addr,
  output logic [31:0]           store_wr_data,

  input  logic [15:0]           tick_divider,
  input  logic [3:0]            timeout_ticks,

  input  logic [7:0]            acktx_rd_chan,
  output logic [7:0]            acktx_rd_data,

  output logic                  event_valid,
  output logic [7:0]            event_chan,
  output logic [EVENT_BITS-1:0] event_flags,

  input  tx_pkg::proc_to_retx_t from_proc,
  output tx_pkg::retx_to_proc_t to_proc
);

  localparam logic [1:0] WRITER_IDLE = 2'd0;
  localparam logic [1:0] WRITER_WRITE = 2'd1;
  localparam logic [1:0] WRITER_DISCARD = 2'd2;
  localparam logic [1:0] WRITER_APPEND = 2'd3;

  // segments that numbered units leave to unnumbered ones
  localparam int RESERVE_SEGMENTS = 8;

  // segment link table, 128 rows
  link_entry_t link [SEGMENTS];

  // queue table, tail and first segment per channel
  logic [6:0] tail [CHANNELS];
  logic       tail_valid [CHANNELS];
  logic [6:0] first [CHANNELS];
  logic       first_valid [CHANNELS];

  // transmit acknowledgement table, with the channel's mode
  logic [7:0] acktx [CHANNELS];
  logic [1:0] acktx_mode [CHANNELS];

  // free pool
  logic [SEGMENTS-1:0] free;
  logic [7:0]          free_count;
  logic [6:0]          free_search;
  logic [6:0]          lowest_free;
  logic                lowest_valid;
  logic                recent_walk;
  logic [6:0]          recent_walk_seg;
  logic                recent_release;
  logic [6:0]          recent_release_seg;
  logic [6:0]          allocate_seg;

  // lowest free segment, searched as a tree
  always_comb begin
    logic [SEGMENTS-1:0] found;
    logic [SEGMENTS*7-1:0] index;
    found = free;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (SEGMENTS >> (level + 1)); i++) begin
        index[i*7 +: 7] = found[2*i] ? index[2*i*7 +: 7] : (index[(2*i+1)*7 +: 7] | 7'(1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    free_search = index[6:0];
  end

  // allocations are at least two cycles apart, so the search has a whole cycle.
  // a search that found the pool empty is replaced by a segment released at the
  // last edge, which the search could not see yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_free <= 7'd0;
      lowest_valid <= 1'b1;
    end else begin
      lowest_free <= free_search;
      lowest_valid <= |free;
    end
  end

  always_comb begin
    allocate_seg = lowest_free;
    if (!lowest_valid) begin
      allocate_seg = recent_release ? recent_release_seg : recent_walk_seg;
    end
  end

  // unit writer state
  logic [1:0] writer_state;
  logic [7:0] writer_chan;
  logic [6:0] writer_first;
  logic [6:0] writer_seg;
  logic [2:0] writer_word;
  logic       writer_unnumbered;
  logic       abort_pending;

  // released chains wait here for the free walker
  logic       garbage_valid;
  logic [6:0] garbage_head;
  logic [6:0] garbage_tail;

  // shared read of the queue table, by an append or a flush
  logic [7:0] queue_rd_chan;
  logic [6:0] queue_tail;
  logic       queue_tail_valid;

  assign queue_rd_chan = from_proc.flush_valid ? from_proc.queue_chan : writer_chan;
  assign queue_tail = tail[queue_rd_chan];
  assign queue_tail_valid = tail_valid[queue_rd_chan];

  // a flush detaches the queue now and hands it to the walker in the next cycle;
  // a unit appended after the transmitter read its first-segment entry survives the flush
  logic       flush_detach;
  logic       flush_pending;
  logic [6:0] flush_start;
  logic [6:0] flush_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_detach & queue_tail_valid;
    end
  end

  assign flush_detach = from_proc.flush_valid & from_proc.flush_chain;

  // an unlink in the same cycle may move the tail back to its predecessor
  logic       unlink_pending;
  logic [7:0] unlink_chan;
  logic [6:0] unlink_pred;
  logic [6:0] unlink_first;
  logic [6:0] unlink_last;
  logic [6:0] unlink_next;
  logic       unlink_next_valid;
  logic       pred_pending;
  logic [6:0] pred_seg;

  always_ff @(posedge clk) begin
    flush_start <= from_proc.flush_start;
    if (unlink_pending && !unlink_next_valid && unlink_chan == from_proc.queue_chan) begin
      flush_end <= unlink_pred;
    end else begin
      flush_end <= queue_tail;
    end
  end

  // unlink and predecessor writes from T5, applied in the next cycle so that
  // no T5 decision reaches a clock-gate enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlink_pending <= 1'b0;
      pred_pending <= 1'b0;
    end else begin
      unlink_pending <= from_proc.unlink_valid;
      pred_pending <= from_proc.pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    unlink_chan <= from_proc.queue_chan;
    unlink_pred <= from_proc.unlink_pred;
    unlink_last <= from_proc.unlink_last;
    unlink_next <= from_proc.unlink_next;
    unlink_next_valid <= from_proc.unlink_next_valid;
    pred_seg <= from_proc.pred_seg;
  end

  // accepted word
  logic       word_take;
  logic [3:0] segments_needed;
  logic       pool_short;
  logic       abort_now;
  logic       abort_chain;
  logic       chain_valid;
  logic [6:0] chain_start;
  logic [6:0] chain_end;

  // numbered units keep clear of the reserve
  logic [1:0] unit_mode;
  logic       unit_numbered;
  logic [4:0] segments_kept;

  assign unit_ready = (writer_state != WRITER_APPEND) & ~abort_pending & ~from_proc.flush_valid & ~flush_pending
                    & ~unlink_pending & ~from_proc.timeout_valid;
  assign word_take = unit_valid & unit_ready & ~unit_abort;
  assign segments_needed = 4'((unit_length + 9'd31) >> 5);
  assign unit_numbered = (unit_mode == MODE_MTP2) | ((unit_mode == MODE_LAPD) & ~unit_data[16]);
  assign segments_kept = {1'b0, segments_needed} + (unit_numbered ? 5'(RESERVE_SEGMENTS) : 5'd0);
  assign pool_short = (free_count < {3'd0, segments_kept}) | (unit_length == 9'd0);

  // a flush or an unlink takes the walker's chain port first, so an abort may wait a cycle
  assign abort_now = (unit_abort | abort_pending) & (writer_state == WRITER_WRITE);
  assign abort_chain = abort_now & ~flush_pending & ~unlink_pending;
  assign chain_valid = flush_pending | unlink_pending | abort_chain;
  assign chain_start = flush_pending ? flush_start : (unlink_pending ? unlink_first : writer_first);
  assign chain_end = flush_pending ? flush_end : (unlink_pending ? unlink_last : writer_seg);

  // writer actions this cycle
  logic       store_write;
  logic [6:0] store_seg;
  logic [2:0] store_word;
  logic       allocate;
  logic       link_init;
  logic       link_end;
  logic       append_go;
  logic       discard_event;

  always_comb begin
    store_write = 1'b0;
    store_seg = writer_seg;
    allocate = 1'b0;
    link_init = 1'b0;
    link_end = 1'b0;
    discard_event = 1'b0;
    if (word_take) begin
      case (writer_state)
        WRITER_IDLE: begin
          if (unit_first) begin
            if (pool_short) begin
              discard_event = 1'b1;
            end else begin
              allocate = 1'b1;
              link_init = 1'b1;
              store_write = 1'b1;
              store_seg = allocate_seg;
            end
          end
        end
        WRITER_WRITE: begin
          store_write = 1'b1;
          if (writer_word == 3'd0) begin
            allocate = 1'b1;
            link_init = 1'b1;
            store_seg = allocate_seg;
          end else begin
            link_end = unit_last;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign append_go = (writer_state == WRITER_APPEND) & ~from_proc.flush_valid & ~flush_pending
                   & ~unlink_pending & ~pred_pending;

  assign store_word = writer_state == WRITER_IDLE ? 3'd0 : writer_word;
  assign store_wr_en0 = store_write & ~store_word[0];
  assign store_wr_en1 = store_write & store_word[0];
  assign store_wr_addr = {store_seg, store_word[2:1]};
  assign store_wr_data = unit_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_state <= WRITER_IDLE;
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_now & (flush_pending | unlink_pending);
      if (abort_chain) begin
        writer_state <= WRITER_IDLE;
      end else if (unit_abort && writer_state == WRITER_DISCARD) begin
        writer_state <= WRITER_IDLE;
      end else if (append_go) begin
        writer_state <= WRITER_IDLE;
      end else if (word_take) begin
        case (writer_state)
          WRITER_IDLE: begin
            if (unit_first && !unit_last) begin
              writer_state <= pool_short ? WRITER_DISCARD : WRITER_WRITE;
            end else if (unit_first && !pool_short) begin
              writer_state <= WRITER_APPEND;
            end
          end
          WRITER_WRITE: begin
            if (unit_last) begin
              writer_state <= WRITER_APPEND;
            end
          end
          WRITER_DISCARD: begin
            if (unit_last) begin
              writer_state <= WRITER_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_take && writer_state == WRITER_IDLE) begin
      writer_chan <= unit_chan;
      writer_first <= allocate_seg;
      writer_unnumbered <= unit_data[16];
      writer_word <= 3'd1;
    end else if (word_take) begin
      writer_word <= writer_word + 3'd1;
    end
    if (allocate) begin
      writer_seg <= allocate_seg;
    end
  end

  // free walker, one segment a cycle; an unlink borrows its link read, which
  // is idle when the walker is idle or on its last segment
  logic       walker_free;
  logic       walker_last;
  logic [6:0] walker_rd_seg;
  logic [6:0] walker_next;

  assign walker_free = garbage_valid;
  assign walker_last = garbage_head == garbage_tail;
  assign walker_rd_seg = unlink_pending ? unlink_pred : garbage_head;
  assign walker_next = link[walker_rd_seg].next;
  assign unlink_first = walker_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      garbage_valid <= 1'b0;
    end else begin
      garbage_valid <= chain_valid | (garbage_valid & ~walker_last);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid && (!garbage_valid || walker_last)) begin
      garbage_head <= chain_start;
    end else if (garbage_valid) begin
      garbage_head <= walker_next;
    end
    if (chain_valid) begin
      garbage_tail <= chain_end;
    end
  end

  // segments released at the last edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_walk <= 1'b0;
      recent_release <= 1'b0;
    end else begin
      recent_walk <= walker_free;
      recent_release <= from_proc.release_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_walk_seg <= garbage_head;
    recent_release_seg <= from_proc.release_seg;
  end

  // free bitmap and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '1;
      free_count <= 8'(SEGMENTS);
    end else begin
      for (int i = 0; i < SEGMENTS; i++) begin
        if (allocate && allocate_seg == 7'(i)) begin
          free[i] <= 1'b0;
        end
        if (walker_free && garbage_head == 7'(i)) begin
          free[i] <= 1'b1;
        end
        if (from_proc.release_valid && from_proc.release_seg == 7'(i)) begin
          free[i] <= 1'b1;
        end
      end
      free_count <= free_count + 8'(walker_free) + 8'(from_proc.release_valid) - 8'(allocate);
    end
  end

  // link table writes: one next pointer, one initialization, end and sent marks
  logic       next_write;
  logic [6:0] next_row;
  logic [6:0] next_value;
  logic       next_value_valid;

  always_comb begin
    next_write = 1'b0;
    next_row = garbage_tail;
    next_value = chain_start;
    next_value_valid = 1'b1;
    if (unlink_pending) begin
      next_write = 1'b1;
      next_row = unlink_pred;
      next_value = unlink_next;
      next_value_valid = unlink_next_valid;
    end else if (chain_valid && garbage_valid && !walker_last) begin
      next_write = 1'b1;
    end else if (allocate && writer_state == WRITER_WRITE) begin
      next_write = 1'b1;
      next_row = writer_seg;
      next_value = allocate_seg;
    end else if (append_go && queue_tail_valid) begin
      next_write = 1'b1;
      next_row = queue_tail;
      next_value = writer_first;
    end
  end

  logic [SEGMENTS-1:0] sent;

  for (genvar row = 0; row < SEGMENTS; row++) begin : g_link
    logic       row_next;
    logic       row_init;
    logic       row_end;
    logic       next_clk;
    logic       init_clk;
    logic [6:0] row_next_seg;
    logic       row_next_valid;
    logic       row_end_of_unit;
    logic       row_unnumbered;
    logic [8:0] row_length;

    assign row_next = next_write & (next_row == 7'(row));
    assign row_init = link_init & (allocate_seg == 7'(row));
    assign row_end = link_end & (writer_seg == 7'(row));

    clock_gate u_next_gate (
      .clk        (clk),
      .enable     (row_next | row_init),
      .test_enable(scan_en),
      .gated_clk  (next_clk)
    );

    clock_gate u_init_gate (
      .clk        (clk),
      .enable     (row_init | row_end),
      .test_enable(scan_en),
      .gated_clk  (init_clk)
    );

    // rows are written in full when allocated, so they need no reset
    always_ff @(posedge next_clk) begin
      row_next_seg <= next_value;
      row_next_valid <= row_next & next_value_valid;
    end

    always_ff @(posedge init_clk) begin
      row_end_of_unit <= unit_last | row_end;
      if (row_init) begin
        row_length <= writer_state == WRITER_IDLE ? unit_length : 9'd0;
        row_unnumbered <= writer_state == WRITER_IDLE ? unit_data[16] : writer_unnumbered;
      end
    end

    assign link[row].next = row_next_seg;
    assign link[row].next_valid = row_next_valid;
    assign link[row].end_of_unit = row_end_of_unit;
    assign link[row].unnumbered = row_unnumbered;
    assign link[row].sent = sent[row];
    assign link[row].length = row_length;
  end

  // sent marks follow the transmitter's late unit-start decision, so they are plain flops
  always_ff @(posedge clk) begin
    for (int i = 0; i < SEGMENTS; i++) begin
      if (link_init && allocate_seg == 7'(i)) begin
        sent[i] <= 1'b0;
      end
      if (from_proc.sent_valid && from_proc.sent_seg == 7'(i)) begin
        sent[i] <= 1'b1;
      end
    end
  end

  // queue table writes
  logic [CHANNELS-1:0] tail_valid_bits;
  logic [CHANNELS-1:0] first_valid_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid_bits <= '0;
      first_valid_bits <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if ((from_proc.empty_valid || flush_detach) && from_proc.queue_chan == 8'(i)) begin
          tail_valid_bits[i] <= 1'b0;
        end
        if ((from_proc.take_valid || flush_detach) && from_proc.queue_chan == 8'(i)) begin
          first_valid_bits[i] <= 1'b0;
        end
        if (append_go && writer_chan == 8'(i)) begin
          tail_valid_bits[i] <= 1'b1;
          if (!queue_tail_valid) begin
            first_valid_bits[i] <= 1'b1;
          end
        end
      end
    end
  end

  // the first-segment entry of a queue that is not empty holds the last segment
  // of its newest numbered unit, the predecessor that an unlink relinks
  logic [7:0] table_chan;
  logic       tail_write;
  logic [6:0] tail_value;
  logic       first_write;
  logic [6:0] first_value;

  assign table_chan = (unlink_pending | pred_pending) ? unlink_chan : writer_chan;
  assign tail_write = append_go | (unlink_pending & ~unlink_next_valid);
  assign tail_value = unlink_pending ? unlink_pred : writer_seg;
  assign first_write = (append_go & ~queue_tail_valid) | pred_pending;
  assign first_value = pred_pending ? pred_seg : writer_first;

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_queue
    logic       row_select;
    logic       row_append;
    logic       row_first;
    logic       tail_clk;
    logic       first_clk;
    logic [6:0] row_tail_seg;
    logic [6:0] row_first_seg;

    assign row_select = table_chan == 8'(chan);
    assign row_append = tail_write & row_select;
    assign row_first = first_write & row_select;

    clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (row_append),
      .test_enable(scan_en),
      .gated_clk  (tail_clk)
    );

    clock_gate u_first_gate (
      .clk        (clk),
      .enable     (row_first),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    always_ff @(posedge tail_clk) begin
      row_tail_seg <= tail_value;
    end

    always_ff @(posedge first_clk) begin
      row_first_seg <= first_value;
    end

    assign tail_valid[chan] = tail_valid_bits[chan];
    assign first_valid[chan] = first_valid_bits[chan];
    assign tail[chan] = row_tail_seg;
    assign first[chan] = row_first_seg;
  end

  // transmit acknowledgement table, written by T6
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_acktx
    logic row_write;
    logic row_clk;

    assign row_write = from_proc.acktx_valid & (from_proc.acktx_chan == 8'(chan));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (row_write),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    logic [7:0] row_data;
    logic [1:0] row_mode;

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_data <= 8'd0;
        row_mode <= MODE_HDLC;
      end else begin
        row_data <= from_proc.acktx_data;
        row_mode <= from_proc.acktx_mode;
      end
    end

    assign acktx[chan] = row_data;
    assign acktx_mode[chan] = row_mode;
  end

  assign acktx_rd_data = acktx[acktx_rd_chan];

  // the parser sets unit_chan at the header, at least a cycle before the first word
  always_ff @(posedge clk) begin
    unit_mode <= acktx_mode[unit_chan];
  end

  // timer tick, counted at the edge that ends a cycle with tick_step
  logic [15:0] divider_count;
  logic        tick_step;
  logic        tick_stepped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_count <= 16'd0;
      tick_step <= 1'b0;
      tick_stepped <= 1'b0;
    end else begin
      tick_step <= divider_count >= tick_divider;
      tick_stepped <= tick_step;
      if (divider_count >= tick_divider) begin
        divider_count <= 16'd0;
      end else begin
        divider_count <= divider_count + 16'd1;
      end
    end
  end

  // ticks waited since the channel's last restart, saturating at 15. the
  // restart arrives a cycle after T5 decided it, so it starts from the ticks of
  // the two edges since
  logic [3:0] waited [CHANNELS];
  logic [1:0] restart_waited;

  assign restart_waited = 2'(tick_stepped) + 2'(tick_step);

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_waited
    logic       row_restart;
    logic       row_clk;
    logic [3:0] row_count;

    assign row_restart = from_proc.restart_valid & (from_proc.restart_chan == 8'(chan));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (tick_step | row_restart),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    // OP_INIT restarts the count, so it needs no reset
    always_ff @(posedge row_clk) begin
      if (row_restart) begin
        row_count <= {2'd0, restart_waited};
      end else if (row_count != 4'd15) begin
        row_count <= row_count + 4'd1;
      end
    end

    assign waited[chan] = row_count;
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_chan <= 8'd0;
      event_flags <= '0;
    end else begin
      event_valid <= from_proc.timeout_valid | discard_event;
      event_chan <= from_proc.timeout_valid ? from_proc.timeout_chan : unit_chan;
      event_flags <= '0;
      event_flags[EVENT_TIMEOUT] <= from_proc.timeout_valid;
      event_flags[EVENT_UNIT_DISCARDED] <= discard_event;
    end
  end

  // reads for the transmit pipeline
  assign to_proc.window_link.next = link[from_proc.window_link_seg].next;
  assign to_proc.window_link.next_valid = link[from_proc.window_link_seg].next_valid;
  assign to_proc.window_link.end_of_unit = link[from_proc.window_link_seg].end_of_unit;
  assign to_proc.window_link.first = link[from_proc.window_link_seg].length != 9'd0;
  assign to_proc.start_link.unnumbered = link[from_proc.start_link_seg].unnumbered;
  assign to_proc.start_link.length = link[from_proc.start_link_seg].length;
  assign to_proc.ahead_link = link[from_proc.ahead_seg];
  assign to_proc.ahead_next_link = link[from_proc.ahead_next_seg];
  assign to_proc.seg_link = link[from_proc.seg_link_seg];
  assign to_proc.head_link = link[from_proc.head_link_seg];
  assign to_proc.first_valid = first_valid[from_proc.first_rd_chan];
  assign to_proc.first_seg = first[from_proc.first_rd_chan];
  assign to_proc.append_valid = writer_state == WRITER_APPEND;
  assign to_proc.append_chan = writer_chan;
  assign to_proc.unlink_ready = ~chain_valid & (~garbage_valid | walker_last);
  assign to_proc.waited = waited[from_proc.waited_rd_chan];
  assign to_proc.tick_step = tick_step;
  assign to_proc.tick_stepped = tick_stepped;
  assign to_proc.timeout_ticks = timeout_ticks;

endmodule
