module rx_hdlc
  import tulcan_pkg::*;
  import rx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hwy_rx_valid,
  input  logic [7:0]    hwy_rx_chan,
  input  logic [7:0]    hwy_rx_data,
  input  logic [255:0]  chan_enable,

  input  logic          op_valid,
  output logic          op_ready,
  input  logic [7:0]    op_chan,
  input  logic [1:0]    op_code,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   op_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          ctx_rd_en,
  output logic [7:0]    ctx_rd_addr,
  input  logic [127:0]  ctx_rd_data,

  output hdlc_to_link_t to_link,
  input  link_to_hdlc_t from_link
);

  // R0: highway input register
  logic       r0_valid;
  logic [7:0] r0_chan;
  logic [7:0] r0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= hwy_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    r0_chan <= hwy_rx_chan;
    r0_data <= hwy_rx_data;
  end

  // R1: the macros sample the read address; an operation takes a free slot
  logic       r1_valid;
  logic       r1_next_valid;
  rx_item_t   r1_item;
  rx_item_t   r1_next;
  logic [7:0] r1_data;

  assign op_ready = ~r0_valid;
  assign ctx_rd_en = r0_valid | op_valid;
  assign ctx_rd_addr = r0_valid ? r0_chan : op_chan;

  always_comb begin
    r1_next_valid = r0_valid ? chan_enable[r0_chan] : op_valid;
    r1_next.op = ~r0_valid;
    r1_next.code = op_code;
    r1_next.data = op_data[4:0];
    r1_next.chan = ctx_rd_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r1_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_item.op <= r1_next.op;
    r1_item.code <= r1_next.code;
    r1_item.data <= r1_next.data;
    r1_item.chan <= r1_next.chan;
    r1_data <= r0_data;
  end

  // R2: read data captured, each field group from the newest stage that owns it
  logic       r2_valid;
  rx_item_t   r2_item;
  logic [7:0] r2_data;
  logic [3:1] r2_match;
  rx_ctx_t    r2_ctx;
  logic       r3_valid;
  rx_item_t   r3_item;
  rx_ctx_t    r3_ctx;

  logic [6:1] match;
  rx_ctx_t    memory_ctx;
  rx_ctx_t    capture;

  assign memory_ctx = rx_ctx_t'(ctx_rd_data);

  always_comb begin
    match[1] = r2_valid && r2_item.chan == r1_item.chan;
    match[2] = r3_valid && r3_item.chan == r1_item.chan;
    match[3] = from_link.r4.valid && from_link.r4.chan == r1_item.chan;
    match[4] = from_link.r5.valid && from_link.r5.chan == r1_item.chan;
    match[5] = from_link.r6.valid && from_link.r6.chan == r1_item.chan;
    match[6] = from_link.r7.valid && from_link.r7.chan == r1_item.chan;
  end

  // Gap 6 reads the word in the cycle that R6 writes it, which the macro leaves
  // undefined, so R7 holds that write. From gap 7 on the macro has the data.
  always_comb begin
    capture = memory_ctx;

    if (match[4]) begin
      capture = from_link.r5.ctx;
    end else if (match[5]) begin
      capture = from_link.r6.ctx;
    end else if (match[6]) begin
      capture = from_link.r7.ctx;
    end

    if (match[3]) begin
      capture.settings = from_link.r4.settings;
      capture.hdlc = from_link.r4.hdlc;
      capture.unit = from_link.r4.unit;
    end
    if (match[2]) begin
      capture.settings = r3_ctx.settings;
      capture.hdlc = r3_ctx.hdlc;
    end
    if (match[1]) begin
      capture.settings = r2_ctx.settings;
    end

    if (r1_valid && r1_item.op && r1_item.code == OP_INIT) begin
      capture.settings.mode = r1_item.data[1:0];
      capture.settings.monitor = MONITOR_OFF;
    end
    if (r1_valid && r1_item.op && r1_item.code == OP_UPDATE) begin
      capture.settings.monitor = r1_item.data[4:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_item.op <= r1_item.op;
    r2_item.code <= r1_item.code;
    r2_item.data <= r1_item.data;
    r2_item.chan <= r1_item.chan;
    r2_data <= r1_data;
    r2_match <= match[3:1];
    r2_ctx <= capture;
  end

  // R3: flags, aborts and zero deletion over eight bits, one-cycle loop
  logic [3:1]  r3_match;
  hdlc_event_t r3_bits;
  rx_hdlc_t    hdlc_in;
  rx_hdlc_t    hdlc_out;
  hdlc_event_t bits_out;

  assign hdlc_in = r2_match[1] ? r3_ctx.hdlc : r2_ctx.hdlc;

  always_comb begin
    logic        hunting;
    logic        closed;
    logic [2:0]  ones;
    logic [4:0]  count;
    logic [15:0] data_bits;

    hunting = hdlc_in.bit_count == HUNT;
    closed = 1'b0;
    ones = hdlc_in.ones;
    count = hunting ? 5'd0 : {1'b0, hdlc_in.bit_count};
    data_bits = {2'b00, hdlc_in.bits};
    bits_out = '0;

    for (int i = 0; i < 8; i++) begin
      if (r2_data[i]) begin
        if (ones == 3'd6) begin
          if (!hunting) begin
            bits_out.abort_seen = 1'b1;
            if (!closed) begin
              bits_out.aborted = 1'b1;
              bits_out.abort_octet = count >= ABORT_BITS;
            end
          end
          closed = 1'b1;
          hunting = 1'b1;
          ones = 3'd7;
        end else begin
          if (ones != 3'd7) begin
            ones = ones + 3'd1;
          end
          if (!hunting) begin
            data_bits[count[3:0]] = 1'b1;
            count = count + 5'd1;
          end
        end
      end else begin
        if (ones == 3'd6) begin
          if (!hunting && !closed) begin
            bits_out.close = 1'b1;
            bits_out.aligned = count == 5'd7;
          end
          if (!hunting) begin
            closed = 1'b1;
          end
          hunting = 1'b0;
          count = 5'd0;
        end else if (!hunting && ones != 3'd5) begin
          data_bits[count[3:0]] = 1'b0;
          count = count + 5'd1;
        end
        ones = 3'd0;
      end

      if (!closed && count == RELEASE_BITS) begin
        bits_out.octet_valid = 1'b1;
        bits_out.octet = data_bits[7:0];
        data_bits = {8'd0, data_bits[15:8]};
        count = 5'd7;
      end
    end

    hdlc_out.ones = ones;
    hdlc_out.bit_count = hunting ? HUNT : count[3:0];
    hdlc_out.bits = data_bits[13:0];

    if (r2_item.op) begin
      hdlc_out = hdlc_in;
      bits_out = '0;
      // the unit cut by OP_INIT gives a status word from eight data bits on
      if (r2_item.code == OP_INIT) begin
        bits_out.abort_octet = hdlc_in.bit_count >= 4'd8 && hdlc_in.bit_count != HUNT;
        hdlc_out = '0;
        hdlc_out.bit_count = HUNT;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_item.op <= r2_item.op;
    r3_item.code <= r2_item.code;
    r3_item.data <= r2_item.data;
    r3_item.chan <= r2_item.chan;
    r3_match <= r2_match;
    r3_ctx.settings <= r2_ctx.settings;
    r3_ctx.hdlc <= hdlc_out;
    r3_ctx.unit <= r2_ctx.unit;
    r3_ctx.link <= r2_ctx.link;
    r3_bits <= bits_out;
  end

  assign to_link.valid = r3_valid;
  assign to_link.item = r3_item;
  assign to_link.match = r3_match;
  assign to_link.ctx = r3_ctx;
  assign to_link.bits = r3_bits;

endmodule
