module host_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         host_live,

  input  logic         request_valid,
  input  logic [1:0]   request_kind,
  input  logic [7:0]   request_chan,
  input  logic [11:0]  request_address,
  input  logic [15:0]  request_data,
  output logic         busy,

  output logic         rx_op_valid,
  input  logic         rx_op_ready,
  output logic [7:0]   rx_op_chan,
  output logic [1:0]   rx_op_code,
  output logic [15:0]  rx_op_data,
  input  logic         rx_resp_valid,
  input  logic [31:0]  rx_resp_data,

  output logic         tx_op_valid,
  input  logic         tx_op_ready,
  output logic [7:0]   tx_op_chan,
  output logic [1:0]   tx_op_code,
  output logic [15:0]  tx_op_data,
  input  logic         tx_resp_valid,
  input  logic [31:0]  tx_resp_data,

  output logic         response_valid,
  output logic [7:0]   response_chan,
  output logic [31:0]  response_data,
  input  logic         response_taken,

  output logic         init_done,

  output logic [255:0] chan_enable,
  output logic [15:0]  tick_divider,
  output logic [3:0]   timeout_ticks
);

  import tulcan_pkg::*;

  localparam logic [1:0] REQUEST_WRITE = 2'd1;
  localparam logic [1:0] REQUEST_READ = 2'd2;
  localparam logic [1:0] REQUEST_COMMAND = 2'd3;

  localparam logic [11:0] ADDRESS_CHANNEL_MODE = 12'h000;
  localparam logic [11:0] ADDRESS_LINK_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_TICK_DIVIDER = 12'h100;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h101;
  localparam logic [11:0] COMMAND_FLUSH_QUEUE = 12'h001;
  localparam logic [31:0] RESPONSE_ERROR = 32'h8000_0000;

  // request decode
  logic is_write;
  logic is_read;
  logic channel_register;
  logic write_mode;
  logic write_link;
  logic write_tick;
  logic write_timeout;
  logic read_channel;
  logic read_tick;
  logic read_timeout;
  logic flush_queue;
  logic uses_rx;
  logic uses_tx;

  assign is_write = request_valid && (request_kind == REQUEST_WRITE);
  assign is_read = request_valid && (request_kind == REQUEST_READ);
  assign channel_register = (request_address[11:2] == '0);
  assign write_mode = is_write && (request_address == ADDRESS_CHANNEL_MODE);
  assign write_link = is_write && (request_address == ADDRESS_LINK_CONTROL);
  assign write_tick = is_write && (request_address == ADDRESS_TICK_DIVIDER);
  assign write_timeout = is_write && (request_address == ADDRESS_TIMEOUT);
  assign read_channel = is_read && channel_register;
  assign read_tick = is_read && (request_address == ADDRESS_TICK_DIVIDER);
  assign read_timeout = is_read && (request_address == ADDRESS_TIMEOUT);
  assign flush_queue = request_valid && (request_kind == REQUEST_COMMAND) && (request_address == COMMAND_FLUSH_QUEUE);
  assign uses_rx = write_mode || write_link || read_channel;
  assign uses_tx = uses_rx || flush_queue;

  logic [31:0] first_answer;

  always_comb begin
    if (write_mode || write_link || write_tick || write_timeout || flush_queue) begin
      first_answer = '0;
    end else if (read_channel && request_address[1:0] == 2'd0) begin
      first_answer = {29'd0, chan_enable[request_chan], 2'd0};
    end else if (read_channel) begin
      first_answer = '0;
    end else if (read_tick) begin
      first_answer = {16'd0, tick_divider};
    end else if (read_timeout) begin
      first_answer = {28'd0, timeout_ticks};
    end else begin
      first_answer = RESPONSE_ERROR;
    end
  end

  // operation sequencing
  logic rx_op_pending;
  logic rx_waiting;
  logic tx_waiting;
  logic enable_update;
  logic enable_value;
  logic cancelled;
  logic operations_done;

  assign operations_done = !rx_op_pending && !rx_waiting && !tx_op_valid && !tx_waiting;

  // The receive operation is taken no earlier than the transmit one, so every
  // request that sees the old transmit state also sees the old acknowledgement
  // row. Requests behind the transmit operation are covered in tx_proc.
  assign rx_op_valid = rx_op_pending && (!tx_op_valid || tx_op_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      rx_op_pending <= 1'b0;
      tx_op_valid <= 1'b0;
      rx_waiting <= 1'b0;
      tx_waiting <= 1'b0;
      enable_update <= 1'b0;
      response_valid <= 1'b0;
      cancelled <= 1'b0;
      chan_enable <= '0;
    end else begin
      if (request_valid) begin
        busy <= 1'b1;
        rx_op_pending <= uses_rx;
        tx_op_valid <= uses_tx;
        rx_waiting <= uses_rx;
        tx_waiting <= uses_tx;
        enable_update <= write_mode;
        cancelled <= !host_live;
      end else begin
        if (rx_op_valid && rx_op_ready) begin
          rx_op_pending <= 1'b0;
        end
        if (tx_op_ready) begin
          tx_op_valid <= 1'b0;
        end
        if (rx_resp_valid) begin
          rx_waiting <= 1'b0;
        end
        if (tx_resp_valid) begin
          tx_waiting <= 1'b0;
        end
        if (busy && !host_live) begin
          cancelled <= 1'b1;
        end
      end

      // the enable is applied once both pipelines have initialized the channel
      if (busy && operations_done && enable_update) begin
        chan_enable[response_chan] <= enable_value;
        enable_update <= 1'b0;
      end

      if (busy && operations_done && !enable_update && !response_valid) begin
        response_valid <= !cancelled && host_live;
        busy <= !cancelled && host_live;
      end

      if (response_valid && (response_taken || !host_live)) begin
        response_valid <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // answers are ORed, each pipeline drives only its own bits
  logic [31:0] rx_answer;
  logic [31:0] tx_answer;

  assign rx_answer = (rx_resp_valid && rx_waiting) ? rx_resp_data : '0;
  assign tx_answer = (tx_resp_valid && tx_waiting) ? tx_resp_data : '0;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      response_chan <= request_chan;
      response_data <= first_answer;
      enable_value <= request_data[2];
      rx_op_code <= write_mode ? OP_INIT : (write_link ? OP_UPDATE : OP_READ);
      tx_op_code <= write_mode ? OP_INIT : (write_link ? OP_UPDATE : (flush_queue ? OP_FLUSH : OP_READ));
      rx_op_data <= write_mode ? {13'd0, chan_enable[request_chan], request_data[1:0]}
                               : (write_link ? {11'd0, request_data[4:0]} : {14'd0, request_address[1:0]});
    end else begin
      response_data <= response_data | rx_answer | tx_answer;
    end
  end

  // OP_INIT of an enabled channel closes its unit with a status word, now or
  // later, so only a disabled channel's unit is released here
  assign init_done = rx_resp_valid && rx_waiting && (rx_op_code == OP_INIT) && !rx_op_data[2];

  assign rx_op_chan = response_chan;
  assign tx_op_chan = response_chan;
  assign tx_op_data = rx_op_data;

  // global registers. the gates also open in reset, so that the clear is applied
  // by a clock edge as well, because a reset held from power-up brings no reset edge
  logic tick_clk;
  logic timeout_clk;

  clock_gate u_tick_gate (
    .clk        (clk),
    .enable     (write_tick || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tick_clk)
  );

  clock_gate u_timeout_gate (
    .clk        (clk),
    .enable     (write_timeout || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (timeout_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_divider <= 16'hffff;
    end else begin
      tick_divider <= request_data[15:0];
    end
  end

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_ticks <= '0;
    end else begin
      timeout_ticks <= request_data[3:0];
    end
  end

endmodule
