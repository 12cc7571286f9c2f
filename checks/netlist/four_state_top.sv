`timescale 1ns/1ps
module four_state_top;

  logic        clk_e1 = 0;
  logic        clk_t1 = 0;
  logic        rate_sel = 0;
  logic        rst_core_n = 1;
  logic        hwy_rx_valid = 0;
  logic [7:0]  hwy_rx_chan = 0;
  logic [7:0]  hwy_rx_data = 0;
  logic        hwy_tx_req = 0;
  logic [7:0]  hwy_tx_req_chan = 0;
  logic        hwy_tx_valid;
  logic [7:0]  hwy_tx_chan;
  logic [7:0]  hwy_tx_data;
  logic        clk_host = 0;
  logic        rst_host_n = 1;
  logic [31:0] s_axis_tdata = 0;
  logic [3:0]  s_axis_tkeep = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tid;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 0;
  logic        clk_bp = 0;
  logic        rst_bp_n = 1;
  logic [71:0] bp_w_in = 0;
  logic [71:0] bp_w_out;
  logic [71:0] bp_e_in = 0;
  logic [71:0] bp_e_out;
  logic        scan_clk = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  tulcan_slc dut (.*);

  // every clock runs, each with its own phase
  initial forever #6.1035 clk_e1 = ~clk_e1;
  initial begin
    #4.3;
    forever #6.4765 clk_t1 = ~clk_t1;
  end
  initial begin
    #1.7;
    forever #8.0 clk_host = ~clk_host;
  end
  initial begin
    #2.9;
    forever #6.43 clk_bp = ~clk_bp;
  end
  initial begin
    #0.6;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // outputs that control a transfer or whose value the specification fixes
  // after reset; hwy_tx_chan, hwy_tx_data and m_axis_tdata are data, only
  // defined while their valid is 1
  typedef struct {
    string name;
    int    width;
  } output_t;

  output_t controls[] = '{
    '{"hwy_tx_valid", 1},
    '{"s_axis_tready", 1},
    '{"m_axis_tvalid", 1},
    '{"m_axis_tlast", 1},
    '{"m_axis_tkeep", 4},
    '{"m_axis_tuser", 2},
    '{"m_axis_tid", 8},
    '{"bp_e_out", 72},
    '{"bp_w_out", 72},
    '{"scan_out", 8}
  };

  function automatic logic [71:0] control_value(int index);
    case (index)
      0: return 72'(hwy_tx_valid);
      1: return 72'(s_axis_tready);
      2: return 72'(m_axis_tvalid);
      3: return 72'(m_axis_tlast);
      4: return 72'(m_axis_tkeep);
      5: return 72'(m_axis_tuser);
      6: return 72'(m_axis_tid);
      7: return bp_e_out;
      8: return bp_w_out;
      9: return 72'(scan_out);
      default: return 'x;
    endcase
  endfunction

  real core_reset_ns = 32.0;
  real host_reset_ns = 32.0;
  real bp_reset_ns = 26.0;
  real watch_ns = 2000.0;
  bit watching;
  logic [71:0] unknown[10];
  int samples;

  // sample at every clock edge and at every change of an output
  always @(clk_e1 or clk_t1 or clk_host or clk_bp or scan_clk or hwy_tx_valid or s_axis_tready or
           m_axis_tvalid or m_axis_tlast or m_axis_tkeep or m_axis_tuser or m_axis_tid or
           bp_e_out or bp_w_out or scan_out)
    if (watching) begin
      #0.001;
      samples++;
      foreach (controls[i]) begin
        logic [71:0] value = control_value(i);
        for (int bit_index = 0; bit_index < controls[i].width; bit_index++)
          if ($isunknown(value[bit_index]))
            unknown[i][bit_index] = 1'b1;
      end
    end

  task automatic run();
    int unknown_at_start = 0;
    int unknown_bits = 0;
    int checked_bits = 0;
    string names = "";
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("host_reset_ns=%f", host_reset_ns));
    void'($value$plusargs("bp_reset_ns=%f", bp_reset_ns));
    foreach (unknown[i])
      unknown[i] = '0;

    // the netlist starts unknown with every reset released; a start that is
    // already known would make the check pass without testing anything
    #200;
    foreach (controls[i])
      if ($isunknown(control_value(i)))
        unknown_at_start++;
    if (unknown_at_start == 0)
      $fatal(1, "four-state FAIL: every control output was known before any reset");

    // each reset for its minimum length, asserted together
    fork
      if (core_reset_ns > 0) begin
        rst_core_n = 0;
        #(core_reset_ns);
        rst_core_n = 1;
      end
      if (host_reset_ns > 0) begin
        rst_host_n = 0;
        #(host_reset_ns);
        rst_host_n = 1;
      end
      if (bp_reset_ns > 0) begin
        rst_bp_n = 0;
        #(bp_reset_ns);
        rst_bp_n = 1;
      end
    join

    // from the last release on, the flush event word is held, then taken
    watching = 1;
    #(watch_ns / 2);
    m_axis_tready = 1;
    #(watch_ns / 2);
    watching = 0;

    foreach (controls[i]) begin
      int count = 0;
      for (int bit_index = 0; bit_index < controls[i].width; bit_index++)
        count += unknown[i][bit_index];
      checked_bits += controls[i].width;
      unknown_bits += count;
      if (count > 0) begin
        names = {names, " ", controls[i].name};
        $display("four-state: %s has %0d of %0d bits unknown (%h)", controls[i].name, count, controls[i].width,
                 unknown[i]);
      end
    end
    $display("four-state: data outputs now hwy_tx_data %b hwy_tx_chan %b m_axis_tdata %h", hwy_tx_data, hwy_tx_chan,
             m_axis_tdata);
    if (samples == 0)
      $fatal(1, "four-state FAIL: no samples taken");
    else if (unknown_bits == 0)
      $display("four-state PASS: 0 of %0d control output bits unknown in %0d samples over %0.0f ns from the release of the resets (%0d of %0d outputs unknown before it)",
               checked_bits, samples, watch_ns, unknown_at_start, controls.size());
    else
      $fatal(1, "four-state FAIL: %0d of %0d control output bits unknown (%s)", unknown_bits, checked_bits,
             names.substr(1, names.len() - 1));
    $finish;
  endtask

  initial run();

endmodule
