module tulcan_slc (
  input  logic        clk_e1,
  input  logic        clk_t1,
  input  logic        rate_sel,
  input  logic        rst_core_n,

  input  logic        hwy_rx_valid,
  input  logic [7:0]  hwy_rx_chan,
  input  logic [7:0]  hwy_rx_data,

  input  logic        hwy_tx_req,
  input  logic [7:0]  hwy_tx_req_chan,
  output logic        hwy_tx_valid,
  output logic [7:0]  hwy_tx_chan,
  output logic [7:0]  hwy_tx_data,

  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tid,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        clk_bp,
  input  logic        rst_bp_n,
  input  logic [71:0] bp_w_in,
  output logic [71:0] bp_w_out,
  input  logic [71:0] bp_e_in,
  output logic [71:0] bp_e_out,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tulcan_pkg::*;

  parameter int HOST_FIFO_DEPTH = 16;

  // clocks and resets
  logic core_clk;
  logic host_clk;
  logic bp_clk;
  logic core_rst_n;
  logic host_rst_n;
  logic bp_rst_n;
  logic host_side_core_rst_n;
  logic core_side_host_rst_n;

  clk_rst u_clk_rst (
    .clk_e1              (clk_e1),
    .clk_t1              (clk_t1),
    .rate_sel            (rate_sel),
    .rst_core_n          (rst_core_n),
    .clk_host            (clk_host),
    .rst_host_n          (rst_host_n),
    .clk_bp              (clk_bp),
    .rst_bp_n            (rst_bp_n),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .core_clk            (core_clk),
    .host_clk            (host_clk),
    .bp_clk              (bp_clk),
    .core_rst_sync_n     (core_rst_n),
    .host_rst_sync_n     (host_rst_n),
    .bp_rst_sync_n       (bp_rst_n),
    .host_side_core_rst_n(host_side_core_rst_n),
    .core_side_host_rst_n(core_side_host_rst_n)
  );

  // receive context macros
  logic        rxc_rd_en;
  logic [7:0]  rxc_rd_addr;
  logic [127:0] rxc_rd_data;
  logic        rxc_wr_en;
  logic [7:0]  rxc_wr_addr;
  logic [127:0] rxc_wr_data;

  ctx_ram u_rxc0 (.clk(core_clk), .rd_en(rxc_rd_en), .rd_addr(rxc_rd_addr), .rd_data(rxc_rd_data[31:0]),
                  .wr_en(rxc_wr_en), .wr_addr(rxc_wr_addr), .wr_data(rxc_wr_data[31:0]));
  ctx_ram u_rxc1 (.clk(core_clk), .rd_en(rxc_rd_en), .rd_addr(rxc_rd_addr), .rd_data(rxc_rd_data[63:32]),
                  .wr_en(rxc_wr_en), .wr_addr(rxc_wr_addr), .wr_data(rxc_wr_data[63:32]));
  ctx_ram u_rxc2 (.clk(core_clk), .rd_en(rxc_rd_en), .rd_addr(rxc_rd_addr), .rd_data(rxc_rd_data[95:64]),
                  .wr_en(rxc_wr_en), .wr_addr(rxc_wr_addr), .wr_data(rxc_wr_data[95:64]));
  ctx_ram u_rxc3 (.clk(core_clk), .rd_en(rxc_rd_en), .rd_addr(rxc_rd_addr), .rd_data(rxc_rd_data[127:96]),
                  .wr_en(rxc_wr_en), .wr_addr(rxc_wr_addr), .wr_data(rxc_wr_data[127:96]));

  // transmit context macros
  logic        txc_rd_en;
  logic [7:0]  txc_rd_addr;
  logic [95:0] txc_rd_data;
  logic        txc_wr_en;
  logic [7:0]  txc_wr_addr;
  logic [95:0] txc_wr_data;

  ctx_ram u_txc0 (.clk(core_clk), .rd_en(txc_rd_en), .rd_addr(txc_rd_addr), .rd_data(txc_rd_data[31:0]),
                  .wr_en(txc_wr_en), .wr_addr(txc_wr_addr), .wr_data(txc_wr_data[31:0]));
  ctx_ram u_txc1 (.clk(core_clk), .rd_en(txc_rd_en), .rd_addr(txc_rd_addr), .rd_data(txc_rd_data[63:32]),
                  .wr_en(txc_wr_en), .wr_addr(txc_wr_addr), .wr_data(txc_wr_data[63:32]));
  ctx_ram u_txc2 (.clk(core_clk), .rd_en(txc_rd_en), .rd_addr(txc_rd_addr), .rd_data(txc_rd_data[95:64]),
                  .wr_en(txc_wr_en), .wr_addr(txc_wr_addr), .wr_data(txc_wr_data[95:64]));

  // retransmission store, even words in u_store0 and odd words in u_store1
  logic        store_rd_en;
  logic [8:0]  store_rd_addr0;
  logic [8:0]  store_rd_addr1;
  logic [63:0] store_rd_data;
  logic        store_wr_en0;
  logic        store_wr_en1;
  logic [8:0]  store_wr_addr;
  logic [31:0] store_wr_data;


  store_ram u_store0 (.clk(core_clk), .rd_en(store_rd_en), .rd_addr(store_rd_addr0), .rd_data(store_rd_data[31:0]),
                      .wr_en(store_wr_en0), .wr_addr(store_wr_addr), .wr_data(store_wr_data));
  store_ram u_store1 (.clk(core_clk), .rd_en(store_rd_en), .rd_addr(store_rd_addr1), .rd_data(store_rd_data[63:32]),
                      .wr_en(store_wr_en1), .wr_addr(store_wr_addr), .wr_data(store_wr_data));

  // configuration and host-out paths
  logic [255:0] chan_enable;
  logic        rx_op_valid;
  logic        rx_op_ready;
  logic [7:0]  rx_op_chan;
  logic [1:0]  rx_op_code;
  logic [15:0] rx_op_data;
  logic        rx_resp_valid;
  logic [31:0] rx_resp_data;
  logic        tx_op_valid;
  logic        tx_op_ready;
  logic [7:0]  tx_op_chan;
  logic [1:0]  tx_op_code;
  logic [15:0] tx_op_data;
  logic        tx_resp_valid;
  logic [31:0] tx_resp_data;
  logic        hout_credit;
  logic        rx_reserve;
  logic        rx_unreserve;
  logic        rx_word_valid;
  logic [7:0]  rx_word_chan;
  logic [1:0]  rx_word_kind;
  logic [31:0] rx_word_data;
  logic [3:0]  rx_word_keep;
  logic        rx_event_valid;
  logic [7:0]  rx_event_chan;
  logic [EVENT_BITS-1:0] rx_event_flags;
  logic        retx_event_valid;
  logic [7:0]  retx_event_chan;
  logic [EVENT_BITS-1:0] retx_event_flags;
  logic        unit_valid;
  logic        unit_ready;
  logic [7:0]  unit_chan;
  logic        unit_first;
  logic        unit_last;
  logic [8:0]  unit_length;
  logic [31:0] unit_data;
  logic [3:0]  unit_keep;
  logic        unit_abort;
  logic [15:0] tick_divider;
  logic [3:0]  timeout_ticks;

  // acknowledgement tables, read across the pipelines
  logic [7:0]  ackrx_rd_chan;
  logic [15:0] ackrx_rd_data;
  logic [7:0]  acktx_rd_chan;
  logic [7:0]  acktx_rd_data;

  // receive pipeline
  rx_pkg::hdlc_to_link_t rx_hdlc_to_link;
  rx_pkg::link_to_hdlc_t rx_link_to_hdlc;

  rx_hdlc u_rx_hdlc (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .hwy_rx_valid (hwy_rx_valid),
    .hwy_rx_chan  (hwy_rx_chan),
    .hwy_rx_data  (hwy_rx_data),
    .chan_enable  (chan_enable),
    .op_valid     (rx_op_valid),
    .op_ready     (rx_op_ready),
    .op_chan      (rx_op_chan),
    .op_code      (rx_op_code),
    .op_data      (rx_op_data),
    .ctx_rd_en    (rxc_rd_en),
    .ctx_rd_addr  (rxc_rd_addr),
    .ctx_rd_data  (rxc_rd_data),
    .to_link      (rx_hdlc_to_link),
    .from_link    (rx_link_to_hdlc)
  );

  rx_link u_rx_link (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .from_hdlc    (rx_hdlc_to_link),
    .to_hdlc      (rx_link_to_hdlc),
    .ctx_wr_en    (rxc_wr_en),
    .ctx_wr_addr  (rxc_wr_addr),
    .ctx_wr_data  (rxc_wr_data),
    .resp_valid   (rx_resp_valid),
    .resp_data    (rx_resp_data),
    .hout_credit  (hout_credit),
    .reserve      (rx_reserve),
    .unreserve    (rx_unreserve),
    .word_valid   (rx_word_valid),
    .word_chan    (rx_word_chan),
    .word_kind    (rx_word_kind),
    .word_data    (rx_word_data),
    .word_keep    (rx_word_keep),
    .event_valid  (rx_event_valid),
    .event_chan   (rx_event_chan),
    .event_flags  (rx_event_flags),
    .ackrx_rd_chan(ackrx_rd_chan),
    .ackrx_rd_data(ackrx_rd_data),
    .acktx_rd_chan(acktx_rd_chan),
    .acktx_rd_data(acktx_rd_data)
  );

  // transmit pipeline and retransmission store
  tx_pkg::proc_to_retx_t tx_proc_to_retx;
  tx_pkg::retx_to_proc_t tx_retx_to_proc;

  tx_proc u_tx_proc (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .hwy_tx_req     (hwy_tx_req),
    .hwy_tx_req_chan(hwy_tx_req_chan),
    .hwy_tx_valid   (hwy_tx_valid),
    .hwy_tx_chan    (hwy_tx_chan),
    .hwy_tx_data    (hwy_tx_data),
    .chan_enable    (chan_enable),
    .op_valid       (tx_op_valid),
    .op_ready       (tx_op_ready),
    .op_chan        (tx_op_chan),
    .op_code        (tx_op_code),
    .op_data        (tx_op_data),
    .resp_valid     (tx_resp_valid),
    .resp_data      (tx_resp_data),
    .ctx_rd_en      (txc_rd_en),
    .ctx_rd_addr    (txc_rd_addr),
    .ctx_rd_data    (txc_rd_data),
    .ctx_wr_en      (txc_wr_en),
    .ctx_wr_addr    (txc_wr_addr),
    .ctx_wr_data    (txc_wr_data),
    .store_rd_en    (store_rd_en),
    .store_rd_addr0 (store_rd_addr0),
    .store_rd_addr1 (store_rd_addr1),
    .store_rd_data  (store_rd_data),
    .ackrx_rd_chan  (ackrx_rd_chan),
    .ackrx_rd_data  (ackrx_rd_data),
    .rx_op_answered (rx_resp_valid),
    .to_retx        (tx_proc_to_retx),
    .from_retx      (tx_retx_to_proc)
  );

  retx_mgr u_retx_mgr (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .unit_valid    (unit_valid),
    .unit_ready    (unit_ready),
    .unit_chan     (unit_chan),
    .unit_first    (unit_first),
    .unit_last     (unit_last),
    .unit_length   (unit_length),
    .unit_data     (unit_data),
    .unit_keep     (unit_keep),
    .unit_abort    (unit_abort),
    .store_wr_en0  (store_wr_en0),
    .store_wr_en1  (store_wr_en1),
    .store_wr_addr (store_wr_addr),
    .store_wr_data (store_wr_data),
    .tick_divider  (tick_divider),
    .timeout_ticks (timeout_ticks),
    .acktx_rd_chan (acktx_rd_chan),
    .acktx_rd_data (acktx_rd_data),
    .event_valid   (retx_event_valid),
    .event_chan    (retx_event_chan),
    .event_flags   (retx_event_flags),
    .from_proc     (tx_proc_to_retx),
    .to_proc       (tx_retx_to_proc)
  );

  // host link
  host_link #(.HOST_FIFO_DEPTH(HOST_FIFO_DEPTH)) u_host_link (
    .host_clk            (host_clk),
    .host_rst_n          (host_rst_n),
    .host_side_core_rst_n(host_side_core_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_side_host_rst_n(core_side_host_rst_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tid          (m_axis_tid),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .chan_enable         (chan_enable),
    .tick_divider        (tick_divider),
    .timeout_ticks       (timeout_ticks),
    .rx_op_valid         (rx_op_valid),
    .rx_op_ready         (rx_op_ready),
    .rx_op_chan          (rx_op_chan),
    .rx_op_code          (rx_op_code),
    .rx_op_data          (rx_op_data),
    .rx_resp_valid       (rx_resp_valid),
    .rx_resp_data        (rx_resp_data),
    .tx_op_valid         (tx_op_valid),
    .tx_op_ready         (tx_op_ready),
    .tx_op_chan          (tx_op_chan),
    .tx_op_code          (tx_op_code),
    .tx_op_data          (tx_op_data),
    .tx_resp_valid       (tx_resp_valid),
    .tx_resp_data        (tx_resp_data),
    .hout_credit         (hout_credit),
    .rx_reserve          (rx_reserve),
    .rx_unreserve        (rx_unreserve),
    .rx_word_valid       (rx_word_valid),
    .rx_word_chan        (rx_word_chan),
    .rx_word_kind        (rx_word_kind),
    .rx_word_data        (rx_word_data),
    .rx_word_keep        (rx_word_keep),
    .rx_event_valid      (rx_event_valid),
    .rx_event_chan       (rx_event_chan),
    .rx_event_flags      (rx_event_flags),
    .retx_event_valid    (retx_event_valid),
    .retx_event_chan     (retx_event_chan),
    .retx_event_flags    (retx_event_flags),
    .unit_valid          (unit_valid),
    .unit_ready          (unit_ready),
    .unit_chan           (unit_chan),
    .unit_first          (unit_first),
    .unit_last           (unit_last),
    .unit_length         (unit_length),
    .unit_data           (unit_data),
    .unit_keep           (unit_keep),
    .unit_abort          (unit_abort)
  );

  // backplane pass-through
  bp_pipe u_bp_pipe (
    .clk      (bp_clk),
    .rst_n    (bp_rst_n),
    .bp_w_in  (bp_w_in),
    .bp_e_out (bp_e_out),
    .bp_e_in  (bp_e_in),
    .bp_w_out (bp_w_out)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
