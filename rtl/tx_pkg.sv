package tx_pkg;

  // frame phase, the kind of the next octet taken
  localparam logic [2:0] PHASE_FLAG = 3'd0;
  localparam logic [2:0] PHASE_BSN = 3'd1;
  localparam logic [2:0] PHASE_FSN = 3'd2;
  localparam logic [2:0] PHASE_LI = 3'd3;
  localparam logic [2:0] PHASE_STATUS = 3'd4;
  localparam logic [2:0] PHASE_DATA = 3'd5;
  localparam logic [2:0] PHASE_FCS = 3'd6;
  localparam logic [2:0] PHASE_ABORT = 3'd7;

  // transmit queue state
  localparam logic [1:0] QUEUE_EMPTY = 2'd0;
  localparam logic [1:0] QUEUE_PARKED = 2'd1;
  localparam logic [1:0] QUEUE_READY = 2'd2;

  localparam logic [7:0] FLAG_OCTET = 8'h7e;
  localparam logic [7:0] ABORT_OCTET = 8'hff;
  localparam logic [7:0] IDLE_OCTET = 8'hff;

  // transmit context, u_txc2 holds bits 95:64 and u_txc0 bits 31:0
  typedef struct packed {
    logic [1:0] mode;
    logic [2:0] lssu;
    logic [1:0] spare;
    logic       flushed;
    logic       nack_pending;
    logic [6:0] head_seq;
    logic [6:0] head;
    logic [6:0] high_seq;
    logic       fib;
    logic [6:0] last_seq;
    logic [8:0] left;
    logic [4:0] offset;
    logic [6:0] seg;
    logic [1:0] queue_state;
    logic [2:0] phase;
    logic [15:0] fcs;
    logic [2:0] ones;
    logic [3:0] bit_count;
    logic [8:0] bit_buffer;
  } tx_ctx_t;

  typedef struct packed {
    logic [6:0] next;
    logic       next_valid;
    logic       end_of_unit;
    logic       unnumbered;
    logic       sent;
    logic [8:0] length;
  } link_entry_t;

  typedef struct packed {
    logic [6:0] window_link_seg;
    logic [6:0] seg_link_seg;
    logic [6:0] head_link_seg;
    logic [7:0] first_rd_chan;
    logic [6:0] start_link_seg;
    logic [6:0] ahead_seg;
    logic [6:0] ahead_next_seg;
    logic [7:0] queue_chan;

    logic       release_valid;
    logic [6:0] release_seg;
    logic       empty_valid;
    logic       take_valid;
    logic       sent_valid;
    logic [6:0] sent_seg;
    logic       flush_valid;
    logic       flush_chain;
    logic [6:0] flush_start;

    logic       acktx_valid;
    logic [7:0] acktx_chan;
    logic [7:0] acktx_data;
    logic       timeout_valid;
    logic [7:0] timeout_chan;

    logic [7:0] waited_rd_chan;
    logic       restart_valid;
    logic [7:0] restart_chan;
  } proc_to_retx_t;

  typedef struct packed {
    logic [6:0] next;
    logic       next_valid;
    logic       end_of_unit;
    logic       first;
  } window_link_t;

  typedef struct packed {
    logic       unnumbered;
    logic [8:0] length;
  } start_link_t;

  typedef struct packed {
    window_link_t window_link;
    link_entry_t seg_link;
    link_entry_t head_link;
    start_link_t start_link;
    link_entry_t ahead_link;
    link_entry_t ahead_next_link;
    logic        first_valid;
    logic [6:0]  first_seg;
    logic        append_valid;
    logic [7:0]  append_chan;
    logic [3:0]  waited;
    logic        tick_step;
    logic        tick_stepped;
    logic [3:0]  timeout_ticks;
  } retx_to_proc_t;

  typedef struct packed {
    logic [9:0] bits;
    logic [3:0] length;
    logic [2:0] ones;
  } stuffed_t;

  // zero insertion over one octet, bit 0 first; a zero follows every fifth one
  function automatic stuffed_t stuff_octet(input logic [7:0] octet, input logic [2:0] ones);
    stuffed_t result;
    logic [3:0] length;
    logic [2:0] run;
    result.bits = '0;
    length = 4'd0;
    run = ones;
    for (int i = 0; i < 8; i++) begin
      result.bits[length] = octet[i];
      length = length + 4'd1;
      run = octet[i] ? run + 3'd1 : 3'd0;
      if (run == 3'd5) begin
        result.bits[length] = 1'b0;
        length = length + 4'd1;
        run = 3'd0;
      end
    end
    result.length = length;
    result.ones = run;
    return result;
  endfunction

  // CRC-16 of ISO/IEC 13239, reflected polynomial 0x8408
  function automatic logic [15:0] fcs_update(input logic [15:0] fcs, input logic [7:0] octet);
    logic [15:0] crc;
    crc = fcs;
    for (int i = 0; i < 8; i++) begin
      if (crc[0] ^ octet[i]) begin
        crc = (crc >> 1) ^ 16'h8408;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [6:0] seq_distance(input logic [6:0] to, input logic [6:0] from);
    return to - from;
  endfunction

endpackage
