`timescale 1ns/1ps
module scan_shift_top;

  localparam int CHAINS = 8;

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

  // clocks
  initial forever #6.1035 clk_e1 = ~clk_e1;
  initial begin
    #4.3;
    forever #6.4765 clk_t1 = ~clk_t1;
  end
  initial forever #8.0 clk_host = ~clk_host;
  initial begin
    #2.9;
    forever #6.43 clk_bp = ~clk_bp;
  end

  // scan_clk rises at 20 ns in every 40 ns; scan_in changes at 10 ns and
  // scan_out is sampled at 15 ns, both in the low phase, where the lock-up
  // latches are open and no edge is near
  int max_length = 4096;
  int pattern_bits = 512;
  int expected_length[CHAINS];
  int scan_flops = -1;
  int errors = 0;

  task automatic shift_cycle(input logic [7:0] value, output logic [7:0] seen);
    #10;
    scan_in = value;
    #5;
    seen = scan_out;
    #5;
    scan_clk = 1;
    #20;
    scan_clk = 0;
  endtask

  function automatic string lengths_text(int length[CHAINS]);
    string text = "";
    foreach (length[chain])
      text = {text, $sformatf(" %0d", length[chain])};
    return text;
  endfunction

  function automatic void error(string text);
    errors++;
    $display("scan-shift: %s", text);
  endfunction

  task automatic run();
    logic [7:0] sampled[$];
    logic [7:0] seen;
    logic [7:0] value;
    logic pattern[CHAINS][];
    int length[CHAINS];
    int total = 0;
    int shortest;
    int longest;
    int steps;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
    end

    // flush every chain with zeros
    test_mode = 1;
    scan_en = 1;
    #100;
    repeat (max_length)
      shift_cycle(8'h00, seen);

    // per-chain sequence: a leading one, then a 16-bit lfsr seeded by the chain
    steps = max_length + pattern_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1357 + 1);
      pattern[chain] = new[steps];
      pattern[chain][0] = 1'b1;
      for (int index = 1; index < steps; index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][index] = state[0];
      end
    end

    // shift the sequences and keep what leaves
    for (int index = 0; index < steps; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        value[chain] = pattern[chain][index];
      shift_cycle(value, seen);
      sampled.push_back(seen);
    end

    // length is where the leading one arrives; all that follows must match
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      length[chain] = -1;
      for (int index = 0; index < steps && length[chain] < 0; index++)
        if (sampled[index][chain] === 1'b1)
          length[chain] = index;
      if (length[chain] < 0) begin
        error($sformatf("chain %0d: nothing arrived within %0d cycles", chain, steps));
        continue;
      end
      for (int index = length[chain]; index < steps; index++)
        if (sampled[index][chain] !== pattern[chain][index - length[chain]])
          mismatches++;
      if (mismatches > 0)
        error($sformatf("chain %0d: %0d of %0d bits differ after a length of %0d", chain, mismatches,
                        steps - length[chain], length[chain]));
      if (steps - length[chain] < pattern_bits)
        error($sformatf("chain %0d: only %0d bits compared", chain, steps - length[chain]));
      if (length[chain] != expected_length[chain])
        error($sformatf("chain %0d: length %0d, the scan report gives %0d", chain, length[chain],
                        expected_length[chain]));
      total += length[chain];
    end
    shortest = length.min()[0];
    longest = length.max()[0];
    if (total != scan_flops)
      error($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));
    if (longest - shortest > 1)
      error($sformatf("chain lengths differ by %0d", longest - shortest));

    // fill with ones, seen in test mode
    repeat (max_length)
      shift_cycle(8'hFF, seen);
    if (seen !== 8'hFF)
      error($sformatf("scan_out %b after a fill with ones", seen));

    // outside test mode the outputs stay low
    test_mode = 0;
    for (int index = 0; index < 200; index++) begin
      shift_cycle(8'hFF, seen);
      if (seen !== 8'h00) begin
        error($sformatf("scan_out %b with test_mode 0", seen));
        break;
      end
    end

    if (errors == 0)
      $display("scan-shift PASS: %0d chains of %0d to %0d flops (%0d), at least %0d bits of each in order, scan_out low outside test mode",
               CHAINS, shortest, longest, total, steps - longest);
    else
      $fatal(1, "scan-shift FAIL: %0d errors, chain lengths%s", errors, lengths_text(length));
    $finish;
  endtask

  initial run();

endmodule
