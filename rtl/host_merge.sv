module host_merge #(
  parameter int DEPTH = 32,
  localparam int LEVEL_BITS = $clog2(2 * DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  link_rst_n,
  input  logic                  host_side_live,
  input  logic                  host_flush,
  input  logic                  init_done,
  input  logic [7:0]            init_chan,

  input  logic [LEVEL_BITS-1:0] fifo_level,
  output logic                  fifo_write,
  output logic [46:0]           fifo_word,

  output logic                  hout_credit,
  input  logic                  rx_reserve,
  input  logic                  rx_unreserve,
  input  logic                  rx_word_valid,
  input  logic [7:0]            rx_word_chan,
  input  logic [1:0]            rx_word_kind,
  input  logic [31:0]           rx_word_data,
  input  logic [3:0]            rx_word_keep,

  input  logic                  event_valid,
  input  logic [7:0]            event_chan,
  input  logic [6:0]            event_flags,
  output logic                  event_taken,

  output logic                  response_room,
  input  logic                  response_reserve,
  input  logic                  response_valid,
  input  logic [7:0]            response_chan,
  input  logic [31:0]           response_data,
  output logic                  response_taken
);

  import tulcan_pkg::*;

  localparam int SUM_BITS = LEVEL_BITS + 2;
  localparam int HOLD_CYCLES = 4;

  // reservations from before a flush are used or returned by R6 within three cycles,
  // so credit stays off for four cycles after reset and nothing seen then is counted
  logic [HOLD_CYCLES-1:0] release_delay;
  logic                   live;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[HOLD_CYCLES-2:0], host_side_live};
    end
  end

  assign live = release_delay[HOLD_CYCLES-1] && host_side_live;

  // entries written or promised. the flags are registered from this cycle's count
  // less this cycle's takes, so reads can only make them safer.
  logic [LEVEL_BITS-1:0] reserved;
  logic [SUM_BITS-1:0]   committed;
  logic [SUM_BITS-1:0]   taken_now;
  logic                  word_written;
  logic                  word_counted;
  logic                  reserve_counted;
  logic                  unreserve_counted;
  logic                  status_word;
  logic                  cut_report;
  logic [31:0]           word_data;

  assign committed = SUM_BITS'(fifo_level) + SUM_BITS'(reserved);
  assign word_counted = rx_word_valid && live;
  assign reserve_counted = rx_reserve && live;
  assign unreserve_counted = rx_unreserve && live;
  assign status_word = (rx_word_kind == WORD_STATUS);

  // write port: R6 words first, then events, then responses; one entry stays free for R4
  logic event_room;

  assign event_taken = live && event_valid && !rx_word_valid && event_room;
  assign response_taken = live && response_valid && !rx_word_valid && !event_taken;
  assign fifo_write = word_written || event_taken || response_taken;
  assign taken_now = SUM_BITS'(reserve_counted) + SUM_BITS'(response_reserve) + SUM_BITS'(event_taken);

  always_comb begin
    if (rx_word_valid) begin
      fifo_word = {rx_word_kind, rx_word_chan, status_word, rx_word_keep, word_data};
    end else if (event_taken) begin
      fifo_word = {WORD_EVENT, event_chan, 1'b1, 4'hf, 25'd0, event_flags};
    end else begin
      fifo_word = {WORD_RESPONSE, response_chan, 1'b1, 4'hf, response_data};
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reserved <= '0;
      hout_credit <= 1'b0;
      event_room <= 1'b0;
      response_room <= 1'b0;
    end else begin
      reserved <= reserved
                  + LEVEL_BITS'(reserve_counted)
                  + LEVEL_BITS'(response_reserve)
                  - LEVEL_BITS'(unreserve_counted)
                  - LEVEL_BITS'(word_counted)
                  - LEVEL_BITS'(response_taken);
      hout_credit <= live && (committed + taken_now + SUM_BITS'(1) <= SUM_BITS'(DEPTH));
      event_room <= live && (committed + taken_now + SUM_BITS'(2) <= SUM_BITS'(DEPTH));
      response_room <= live && (committed + taken_now + SUM_BITS'(3) <= SUM_BITS'(DEPTH));
    end
  end

  // units cut by a flush that the core did not share lose their later words
  // through the status word, which is dropped too
  logic [CHANNELS-1:0] unit_open;
  logic [CHANNELS-1:0] unit_drop;

  // a cut unit's status word that counts units dropped behind it is their only record,
  // so it is still sent, marked lost, since the unit's words after the flush are not
  assign cut_report = unit_drop[rx_word_chan] && status_word && rx_word_data[24 + STATUS_DROPPED];
  assign word_data = rx_word_data | (32'(cut_report) << (24 + STATUS_LOST));
  assign word_written = word_counted && (!unit_drop[rx_word_chan] || cut_report);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unit_open <= '0;
      unit_drop <= '0;
    end else begin
      if (host_flush) begin
        unit_drop <= unit_drop | unit_open;
        unit_open <= '0;
      end
      if (rx_word_valid && status_word) begin
        unit_open[rx_word_chan] <= 1'b0;
        unit_drop[rx_word_chan] <= 1'b0;
      end else if (rx_word_valid && word_written) begin
        unit_open[rx_word_chan] <= 1'b1;
      end else if (rx_word_valid) begin
        unit_drop[rx_word_chan] <= 1'b1;
      end

      // an initialized channel starts a new unit, and a cut unit never sends its status
      if (init_done) begin
        unit_open[init_chan] <= 1'b0;
        unit_drop[init_chan] <= 1'b0;
      end
    end
  end

endmodule
