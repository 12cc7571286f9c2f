module tulcan_tb;

  import tulcan_ref::*;

  logic        clk_e1 = 0;
  logic        clk_t1 = 0;
  logic        rate_sel = 0;
  logic        rst_core_n = 0;
  logic        hwy_rx_valid = 0;
  logic [7:0]  hwy_rx_chan = 0;
  logic [7:0]  hwy_rx_data = 0;
  logic        hwy_tx_req = 0;
  logic [7:0]  hwy_tx_req_chan = 0;
  logic        hwy_tx_valid;
  logic [7:0]  hwy_tx_chan;
  logic [7:0]  hwy_tx_data;
  logic        clk_host = 0;
  logic        rst_host_n = 0;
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
  logic        rst_bp_n = 0;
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

  Scoreboard board;
  string test_name;
  int seed;
  bit trace;

  // clocks
  real period_e1 = 12.207;
  real period_t1 = 12.953;
  real period_host = 16.0;
  real period_bp = 12.86;
  real period_scan = 40.0;
  real t1_phase = 4.3;

  // each run toggles only the clocks that it uses, because every edge costs
  // simulation time; together the runs apply every clock
  initial begin
    string name;
    void'($value$plusargs("period_ns=%f", period_e1));
    void'($value$plusargs("test=%s", name));
    fork
      forever #(period_e1 / 2) clk_e1 = ~clk_e1;
      begin
        #1.7;
        forever #(period_host / 2) clk_host = ~clk_host;
      end
    join_none
    if (name inside {"t1", "rate_switch", "reset_length"})
      fork
        begin
          #(t1_phase);
          forever #(period_t1 / 2) clk_t1 = ~clk_t1;
        end
      join_none
    if (name inside {"workload", "resets", "reset_length", "config"})
      fork
        begin
          #2.9;
          forever #(period_bp / 2) clk_bp = ~clk_bp;
        end
      join_none
    if (name inside {"config", "reset_length"})
      fork
        forever #(period_scan / 2) scan_clk = ~scan_clk;
      join_none
  end

  // core_clk as the bench sees it: the selected source, outside a switch
  logic rate_now = 0;
  logic switching = 0;
  wire core_view = rate_now ? clk_t1 : clk_e1;

  // checks start once every reset has acted
  bit checking;
  longint core_quiet_until;
  longint host_quiet_until;
  longint bp_release_cycle;
  int bp_cycles_since_release;

  // traffic on the highways
  int rx_active[$];
  int tx_active[$];
  int rx_load = 0;
  int tx_load = 0;
  int burst_max = 1;
  int rx_burst_left;
  int rx_burst_chan;
  int tx_burst_left;
  int tx_burst_chan;
  int rx_pattern[$];
  int tx_pattern[$];
  int pattern_index;
  bit quiet[256];
  bit stop_at_word[256];
  int spare_chan = 250;
  bit force_access;
  bit configuring;

  // same-channel gaps seen at the ports
  longint rx_last_seen[256];
  longint tx_last_seen[256];
  int rx_gap_count[9];
  int tx_gap_count[9];

  // requests as sampled, for the latency check
  logic [8:0] request_at[16];
  int latency_checked;

  // throughput window
  bit measuring;
  longint window_start;
  longint window_end;
  longint rx_window[256][$];
  longint tx_window[256][$];

  // host-in
  HostPacket host_queue[$];
  HostPacket current_packet;
  bit packet_open;
  int current_word;
  bit in_ready_seen;
  bit host_in_flushing;
  int host_gap_percent = 10;
  int host_pending[256];
  bit host_pause;

  // host-out
  bit out_ready;
  bit out_valid_seen;
  logic [31:0] out_data_seen;
  logic [3:0] out_keep_seen;
  logic out_last_seen;
  logic [7:0] out_id_seen;
  logic [1:0] out_user_seen;
  int out_stall_percent = 0;
  int out_stall_run;
  int host_words;

  // host words of watched channels as {tuser, tkeep, tdata}
  bit watched[256];
  logic [37:0] watch_log[256][$];

  // bench self-test: one host word is altered, held back or added on its way
  // to the scoreboard, and the run must then fail
  string selftest;
  bit selftest_done;
  bit withheld[256];
  logic [31:0] withheld_data[256];
  logic [3:0] withheld_keep[256];
  int held_chan = -1;

  // set while the lock-step burst of the backpressure run is on the highway
  bit lockstep;

  // channels joined back to back: what one sends is its peer's receive line
  bit looped[256];
  int loop_peer[256];
  logic [7:0] loop_bytes[256][$];
  int loop_receivers[$];
  int loop_turn;

  // transmit unit feed
  int feed_chans[$];
  int feed_depth = 2;
  int feed_min = 3;
  int feed_max = 40;
  int feed_pool_limit = 96;

  function automatic int pick(ref int active[$], input int load, ref int burst_left, ref int burst_chan);
    int c;
    if (burst_left > 0 && !quiet[burst_chan]) begin
      burst_left--;
      return burst_chan;
    end
    burst_left = 0;
    if (active.size() == 0 || $urandom_range(0, 99) >= load)
      return -1;
    if (configuring && $urandom_range(0, 3) == 0)
      return -1;
    c = active[$urandom_range(0, active.size() - 1)];
    if (quiet[c])
      return -1;
    burst_chan = c;
    burst_left = $urandom_range(0, burst_max - 1);
    return c;
  endfunction

  function automatic void note_gap(ref longint last_seen[256], ref int counts[9], input int c);
    longint gap = cycle + 1 - last_seen[c];
    if (last_seen[c] > 0 && gap >= 1 && gap <= 8)
      counts[gap]++;
    last_seen[c] = cycle + 1;
  endfunction

  // highway: sample at the rising edge, check and drive at the falling edge
  always @(posedge core_view) begin
    cycle++;
    request_at[cycle & 15] = (hwy_tx_req && !switching) ? {1'b1, hwy_tx_req_chan} : 9'h0;
    if (hwy_rx_valid && !switching) begin
      automatic int assembled = board.rx[hwy_rx_chan].octets.size();
      board.rx[hwy_rx_chan].byte_in(hwy_rx_data);
      if (stop_at_word[hwy_rx_chan] && board.rx[hwy_rx_chan].octets.size() != assembled
          && board.rx[hwy_rx_chan].octets.size() % 4 == 0) begin
        stop_at_word[hwy_rx_chan] = 0;
        quiet[hwy_rx_chan] = 1;
      end
      if (measuring && cycle >= window_start && cycle < window_end)
        rx_window[hwy_rx_chan].push_back(cycle);
    end
  end

  always @(negedge core_view) begin
    if (!switching) begin
      check_transmit();
      drive_highway();
    end
  end

  task automatic check_transmit();
    logic [8:0] request = request_at[(cycle - 6) & 15];
    bit guarded = !rst_core_n || cycle < core_quiet_until;
    if (!checking)
      return;
    if (hwy_tx_valid !== 0 && hwy_tx_valid !== 1)
      fail("hwy_tx_valid is unknown");
    if (hwy_tx_valid === 1 && $isunknown({hwy_tx_chan, hwy_tx_data}))
      fail($sformatf("transmit byte %02h for channel %02h has unknown bits", hwy_tx_data, hwy_tx_chan));
    if (guarded) begin
      if (hwy_tx_valid === 1 && !(request[8] && hwy_tx_chan == request[7:0]))
        fail($sformatf("transmit byte for channel %0d around a core reset without a request 6 cycles before", hwy_tx_chan));
      if (hwy_tx_valid === 1 && hwy_tx_data !== 8'hff)
        fail($sformatf("transmit byte %02h around a core reset, where every channel is disabled", hwy_tx_data));
      return;
    end
    if (request[8]) begin
      latency_checked++;
      assert (hwy_tx_valid === 1 && hwy_tx_chan === request[7:0])
      else fail($sformatf("request for channel %0d at cycle %0d: no byte 6 cycles later (valid %b channel %0d)",
                          request[7:0], cycle - 6, hwy_tx_valid, hwy_tx_chan));
    end else begin
      assert (hwy_tx_valid === 0)
      else fail($sformatf("transmit byte for channel %0d with no request 6 cycles before", hwy_tx_chan));
    end
    if (hwy_tx_valid === 1 && request[8] && hwy_tx_chan === request[7:0]) begin
      board.tx[hwy_tx_chan].byte_out(hwy_tx_data, cycle - 6);
      if (looped[hwy_tx_chan])
        loop_bytes[loop_peer[hwy_tx_chan]].push_back(hwy_tx_data);
      if (measuring && cycle - 6 >= window_start && cycle - 6 < window_end)
        tx_window[hwy_tx_chan].push_back(cycle - 6);
    end
  endtask

  // the framer leaves idle cycles in every frame; they are given here
  // whenever a configuration packet waits, to keep the runs short
  function automatic bit configuration_waiting();
    if (board.responses_due() > 0)
      return 1;
    if (packet_open && current_packet.kind != PACKET_UNIT)
      return 1;
    foreach (host_queue[i])
      if (host_queue[i].kind != PACKET_UNIT)
        return 1;
    return 0;
  endfunction

  function automatic int loop_due();
    for (int i = 0; i < loop_receivers.size(); i++) begin
      int c = loop_receivers[(loop_turn + i) % loop_receivers.size()];
      if (loop_bytes[c].size() > 0 && !quiet[c]) begin
        loop_turn = loop_turn + i + 1;
        return c;
      end
    end
    return -1;
  endfunction

  task automatic drive_highway();
    int c;
    configuring = configuration_waiting();
    if (force_access) begin
      force_access = 0;
      hwy_rx_valid = 1;
      hwy_rx_chan = 8'(spare_chan);
      hwy_rx_data = 8'($urandom);
      hwy_tx_req = 1;
      hwy_tx_req_chan = 8'(spare_chan);
      return;
    end
    if (loop_receivers.size() > 0) begin
      c = loop_due();
    end else if (rx_pattern.size() > 0) begin
      c = rx_pattern[pattern_index % rx_pattern.size()];
      if (c >= 0 && (quiet[c] || (configuring && $urandom_range(0, 3) == 0)))
        c = -1;
    end else begin
      c = pick(rx_active, rx_load, rx_burst_left, rx_burst_chan);
    end
    if (c >= 0) begin
      hwy_rx_valid = 1;
      hwy_rx_chan = 8'(c);
      hwy_rx_data = loop_receivers.size() > 0 ? loop_bytes[c].pop_front() : board.far[c].next_byte();
      note_gap(rx_last_seen, rx_gap_count, c);
    end else begin
      hwy_rx_valid = 0;
      hwy_rx_chan = 8'($urandom);
      hwy_rx_data = 8'($urandom);
    end
    if (tx_pattern.size() > 0) begin
      c = tx_pattern[pattern_index % tx_pattern.size()];
      if (c >= 0 && (quiet[c] || (configuring && $urandom_range(0, 3) == 0)))
        c = -1;
    end else begin
      c = pick(tx_active, tx_load, tx_burst_left, tx_burst_chan);
    end
    pattern_index++;
    if (c >= 0) begin
      hwy_tx_req = 1;
      hwy_tx_req_chan = 8'(c);
      note_gap(tx_last_seen, tx_gap_count, c);
    end else begin
      hwy_tx_req = 0;
      hwy_tx_req_chan = 8'($urandom);
    end
  endtask

  // rising edges of clk_host since rst_core_n last fell and last rose. an edge
  // at the same instant as the pin counts as before a fall and after a rise,
  // because the design may have sampled either value there
  int core_reset_edges;
  int core_release_edges;
  realtime core_fall_time;
  realtime host_edge_time = -1.0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    core_reset_edges = 0;
  end

  always @(posedge rst_core_n)
    core_release_edges = host_edge_time == $realtime ? 1 : 0;

  always @(posedge clk_host) begin
    host_edge_time = $realtime;
    if (core_reset_edges < 1000 && $realtime > core_fall_time)
      core_reset_edges++;
    if (core_release_edges < 1000)
      core_release_edges++;
  end

  // host-in: a word moves at a rising edge with tvalid and tready both 1
  always @(negedge clk_host) begin
    if (s_axis_tvalid && in_ready_seen && packet_open) begin
      if (trace)
        $display("trace %0d host-in %08h keep %h last %0d", cycle, s_axis_tdata, s_axis_tkeep, s_axis_tlast);
      if (host_in_flushing && !current_packet.cut)
        cut_packet(current_packet, 0);
      if (current_word == 0)
        board.header_accepted(current_packet);
      current_word++;
      if (current_word == current_packet.words.size()) begin
        board.packet_accepted(current_packet);
        if (host_pending[current_packet.chan] > 0)
          host_pending[current_packet.chan]--;
        packet_open = 0;
      end
    end

    // tready can still take words at the first three edges after rst_core_n
    // falls, because the host side samples the pin through two stages and the
    // first edge can miss it
    if (host_in_flushing && rst_core_n && core_reset_edges >= 3)
      host_in_flushing = 0;
    if (checking && !rst_host_n && s_axis_tready !== 0)
      fail("s_axis_tready is 1 while rst_host_n is asserted");
    if (checking && core_reset_edges >= 3 && (!rst_core_n || core_release_edges <= 1) && s_axis_tready !== 0)
      fail($sformatf("s_axis_tready is 1 after rising edge %0d of clk_host since rst_core_n fell", core_reset_edges));
    if (!(s_axis_tvalid && !in_ready_seen)) begin
      if (!packet_open && host_queue.size() > 0 && !host_pause) begin
        current_packet = host_queue.pop_front();
        current_word = 0;
        packet_open = 1;
      end
      if (packet_open && $urandom_range(0, 99) >= host_gap_percent) begin
        s_axis_tvalid = 1;
        s_axis_tdata = current_packet.words[current_word];
        s_axis_tkeep = current_packet.keeps[current_word];
        s_axis_tlast = current_word == current_packet.words.size() - 1;
      end else begin
        s_axis_tvalid = 0;
        s_axis_tdata = $urandom;
        s_axis_tkeep = 4'($urandom);
        s_axis_tlast = 1'($urandom);
      end
    end
    in_ready_seen = s_axis_tready === 1;
  end

  // host-out: take words, hold the port to AXI4-Stream rules
  always @(negedge clk_host) begin
    automatic bit guarded = !rst_host_n || cycle < host_quiet_until;
    if (out_valid_seen && out_ready && checking) begin
      host_words++;
      if (watched[out_id_seen] && out_user_seen inside {WORD_DATA, WORD_STATUS})
        watch_log[out_id_seen].push_back({out_user_seen, out_keep_seen, out_data_seen});
      if (trace)
        $display("trace %0d host-out %08h keep %h last %0d id %0d user %0d", cycle, out_data_seen, out_keep_seen,
                 out_last_seen, out_id_seen, out_user_seen);
      if (selftest == "")
        board.host_word(out_data_seen, out_keep_seen, out_last_seen, out_id_seen, out_user_seen);
      else
        altered_word(out_data_seen, out_keep_seen, out_last_seen, out_id_seen, out_user_seen);
    end
    if (checking && !rst_host_n && m_axis_tvalid !== 0)
      fail("m_axis_tvalid is 1 while rst_host_n is asserted");
    if (checking && m_axis_tvalid !== 0 && m_axis_tvalid !== 1 && !guarded)
      fail("m_axis_tvalid is unknown");
    if (checking && out_valid_seen && !out_ready && !guarded) begin
      assert (m_axis_tvalid === 1 && m_axis_tdata === out_data_seen && m_axis_tkeep === out_keep_seen
              && m_axis_tlast === out_last_seen && m_axis_tid === out_id_seen && m_axis_tuser === out_user_seen)
      else fail($sformatf("host-out word %08h withdrawn or changed before it was taken", out_data_seen));
    end
    out_valid_seen = m_axis_tvalid === 1 && rst_host_n;
    out_data_seen = m_axis_tdata;
    out_keep_seen = m_axis_tkeep;
    out_last_seen = m_axis_tlast;
    out_id_seen = m_axis_tid;
    out_user_seen = m_axis_tuser;
    if (out_stall_run > 0) begin
      out_stall_run--;
      out_ready = 0;
    end else begin
      out_ready = $urandom_range(0, 99) >= out_stall_percent;
    end
    m_axis_tready = out_ready;
    if (checking && !out_ready)
      board.host_stalled();
    else if (checking && m_axis_tvalid === 0)
      board.host_emptied();
  end

  function automatic void selftest_note(string text);
    selftest_done = 1;
    $display("selftest %s: %s", selftest, text);
  endfunction

  function automatic void altered_word(logic [31:0] data, logic [3:0] keep, logic last, logic [7:0] id,
                                       logic [1:0] user);
    bit status = user == WORD_STATUS;
    bit quiet_unit = 0;
    if (board.expected[id].size() > 0) begin
      ExpectedUnit unit = board.expected[id][0];
      quiet_unit = !unit.stalled && !unit.cut && !unit.droppable;
    end
    case (selftest)

      // STATUS_DROPPED on a channel that never had a byte while loss was possible
      "dropped_extra":
        if (!selftest_done && status && board.loss_byte[id] < 0) begin
          data[24 + FLAG_DROPPED] = 1;
          selftest_note($sformatf("STATUS_DROPPED set on channel %0d", id));
        end

      // a unit that went missing behind a status word without STATUS_DROPPED
      "dropped_missing":
        if (!selftest_done && status && data[24 + FLAG_DROPPED]) begin
          data[24 + FLAG_DROPPED] = 0;
          selftest_note($sformatf("STATUS_DROPPED cleared on channel %0d", id));
        end

      // STATUS_LOST on a unit of a stalled channel that had no byte in the stall
      "lost_extra":
        if (!selftest_done && status && board.loss_byte[id] >= 0 && quiet_unit && !data[24 + FLAG_LOST]) begin
          data[24 + FLAG_LOST] = 1;
          selftest_note($sformatf("STATUS_LOST set on channel %0d", id));
        end

      // the status word of the last unit of each channel before the first
      // flush is held back and given only after EVENT_FLUSH
      "flush_prune": begin
        if (!selftest_done && user inside {WORD_DATA, WORD_STATUS} && withheld[id]) begin
          withheld[id] = 0;
          board.host_word(withheld_data[id], withheld_keep[id], 1, id, WORD_STATUS);
        end
        if (!selftest_done && status && !board.flush_pending) begin
          withheld[id] = 1;
          withheld_data[id] = data;
          withheld_keep[id] = keep;
          return;
        end
        board.host_word(data, keep, last, id, user);
        if (!selftest_done && user == WORD_EVENT && id == 0 && data[EVENT_FLUSH])
          for (int c = 0; c < 256; c++)
            if (withheld[c]) begin
              withheld[c] = 0;
              selftest_note($sformatf("status word %08h of channel %0d given after EVENT_FLUSH", withheld_data[c], c));
              board.host_word(withheld_data[c], withheld_keep[c], 1, 8'(c), WORD_STATUS);
            end
        return;
      end

      // the STATUS_LOST words of one MTP2 channel held back, from that of a
      // unit that no earlier spare word can close up to the channel's next
      // word of another kind, so that no later word can stand in for it
      "lost_missing": begin
        if (withheld[id] && user inside {WORD_DATA, WORD_STATUS}) begin
          if (status && data[24 + FLAG_LOST])
            return;
          withheld[id] = 0;
        end
        if (!selftest_done && status && data[24 + FLAG_LOST] && board.rx[id].mode == MODE_MTP2 && board.expected[id].size() > 0
            && !board.expected[id][0].lost_only && board.expected[id][0].required()
            && board.word_index[id] == 0 && board.data_words_seen[id] == 0 && board.spare_at[id].size() == 0) begin
          selftest_note($sformatf("status word %08h of channel %0d held back", data, id));
          withheld[id] = 1;
          return;
        end
      end

      // a data word ahead of the status word of an aborted unit too short to carry one
      "abort_word":
        if (!selftest_done && status && data[24 + FLAG_ABORT] && board.expected[id].size() > 0
            && board.expected[id][0].max_words == 0 && board.data_words_seen[id] == 0) begin
          selftest_note($sformatf("data word given ahead of status word %08h on channel %0d", data, id));
          board.host_word(32'($urandom), 4'hf, 0, id, WORD_DATA);
        end

      // the last data word of one unit in the lock-step burst held back and
      // its status word marked lost, as a design that drops the word gives
      "lockstep_lost":
        if (!selftest_done && lockstep && user inside {WORD_DATA, WORD_STATUS} && (held_chan < 0 || held_chan == id)) begin
          held_chan = id;
          if (withheld[id]) begin
            withheld[id] = 0;
            if (status) begin
              data[24 + FLAG_LOST] = 1;
              selftest_note($sformatf("data word %08h held back and STATUS_LOST set on channel %0d", withheld_data[id], id));
            end else begin
              board.host_word(withheld_data[id], 4'hf, 0, id, WORD_DATA);
            end
          end
          if (!status) begin
            withheld[id] = 1;
            withheld_data[id] = data;
            return;
          end
        end

      default: ;
    endcase
    board.host_word(data, keep, last, id, user);
  endfunction

  // transmit unit feed
  function automatic octets_t feed_payload(int c);
    int length = $urandom_range(feed_min, feed_max);
    octets_t payload = random_octets(length);
    int pick = $urandom_range(0, 99);
    if (board.tx[c].mode == MODE_LAPD) begin
      if (length < 4)
        payload.push_back(8'($urandom));
      payload[0] = 8'h02;
      payload[1] = 8'(c * 2 + 1);
      if (pick < 70) begin
        payload[2] = 8'h00;
        payload[3] = {7'h00, payload[3][0]};
      end else if (pick < 85) begin
        payload[2] = 8'h03;
      end else begin
        payload = payload[0:3];
        payload[2] = 8'h01;
        payload[3] = {7'h00, payload[3][0]};
      end
    end
    return payload;
  endfunction

  function automatic int pool_segments_queued();
    int count = 0;
    foreach (host_queue[i])
      if (host_queue[i].kind == PACKET_UNIT)
        count += (host_queue[i].payload.size() + 31) / 32;
    return count;
  endfunction

  always @(posedge clk_host) begin
    if (feed_chans.size() > 0 && host_queue.size() < 4) begin
      automatic int c = feed_chans[$urandom_range(0, feed_chans.size() - 1)];
      if (board.tx[c].enabled && board.tx[c].fresh.size() + host_pending[c] < feed_depth
          && board.tx[c].unacked_count() < 100
          && board.pool_upper() + pool_segments_queued() < feed_pool_limit) begin
        host_queue.push_back(unit_packet(c, feed_payload(c)));
        host_pending[c]++;
      end
    end
  end

  // backplane bus: two rising edges of clk_bp from input to output
  logic [71:0] bp_w_before[2];
  logic [71:0] bp_e_before[2];
  int bp_checked;

  // bus inputs are driven by the test-mode check instead
  bit bus_on_scan;

  always @(negedge clk_bp) begin
    automatic logic [71:0] expect_e = bp_w_before[1];
    automatic logic [71:0] expect_w = bp_e_before[1];
    if (!rst_bp_n)
      bp_cycles_since_release = 0;
    else
      bp_cycles_since_release++;
    if (checking && rst_bp_n && bp_cycles_since_release >= 8) begin
      bp_checked++;
      if (bp_e_out !== expect_e)
        fail($sformatf("bp_e_out %018h, expected bp_w_in of two edges before %018h", bp_e_out, expect_e));
      if (bp_w_out !== expect_w)
        fail($sformatf("bp_w_out %018h, expected bp_e_in of two edges before %018h", bp_w_out, expect_w));
    end else if (checking && rst_bp_n) begin
      if (bp_e_out !== 0 && bp_e_out !== expect_e)
        fail("bp_e_out after rst_bp_n is neither 0 nor the bus data");
      if (bp_w_out !== 0 && bp_w_out !== expect_w)
        fail("bp_w_out after rst_bp_n is neither 0 nor the bus data");
    end
    if (!bus_on_scan) begin
      bp_w_in = {8'($urandom), 32'($urandom), 32'($urandom)};
      bp_e_in = {8'($urandom), 32'($urandom), 32'($urandom)};
    end
    bp_w_before[1] = bp_w_before[0];
    bp_e_before[1] = bp_e_before[0];
    bp_w_before[0] = bp_w_in;
    bp_e_before[0] = bp_e_in;
  end

  // outputs during rst_bp_n are judged just after the falling edge, so that a
  // reset asserted at that very edge has cleared them in either event order
  always @(negedge clk_bp) begin
    #0.01;
    if (checking && !rst_bp_n && (bp_e_out !== 0 || bp_w_out !== 0))
      fail("backplane outputs are not 0 during rst_bp_n");
  end

  // the bus outputs change only at rising edges of clk_bp
  logic [71:0] bp_e_at_rise;
  logic [71:0] bp_w_at_rise;

  always @(posedge clk_bp) begin
    #1;
    bp_e_at_rise = bp_e_out;
    bp_w_at_rise = bp_w_out;
  end

  always @(negedge clk_bp) begin
    #1;
    if (checking && rst_bp_n && bp_cycles_since_release >= 8)
      if (bp_e_out !== bp_e_at_rise || bp_w_out !== bp_w_at_rise)
        fail("backplane outputs changed between rising edges of clk_bp");
  end

  // scan chains are idle outside test mode
  always @(negedge scan_clk) begin
    scan_in = 8'($urandom);
    if (checking && scan_out !== 8'h00)
      fail($sformatf("scan_out is %02h while test_mode is 0", scan_out));
  end

  function automatic void step(string text);
    if (trace)
      $display("trace %0d step %s", cycle, text);
  endfunction

  // waiting
  task automatic cycles(int count);
    repeat (count) @(posedge core_view);
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(posedge clk_host);
  endtask

  task automatic send(HostPacket packet);
    host_queue.push_back(packet);
  endtask

  // wait until every packet has left and every response has come back
  task automatic settle(int limit = 8000);
    int waited = 0;
    while ((host_queue.size() > 0 || packet_open || board.responses_due() > 0) && waited < limit) begin
      @(posedge clk_host);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("host packets still waiting after %0d cycles of clk_host", limit));
  endtask

  task automatic write_register(int c, int address, logic [31:0] data);
    send(write_packet(c, address, data));
  endtask

  task automatic read_register(int c, int address);
    send(read_packet(c, address));
  endtask

  task automatic configure(int c, int mode, int link = -1);
    quiet[c] = 1;
    write_register(c, REG_CHANNEL_MODE, 32'(mode | 4));
    if (mode == MODE_MTP2)
      write_register(c, REG_LINK_CONTROL, link < 0 ? 0 : link);
  endtask

  task automatic open_channels(int chans[$]);
    settle();
    foreach (chans[i])
      quiet[chans[i]] = 0;
  endtask

  // reset at power-up: every reset at once, then the flush event
  task automatic power_up();
    // the resets fall at 1 ns, when every process waits on them, because a
    // reset held low from time 0 has no falling edge and leaves the flops of
    // a stopped clock (clk_t1 in most runs) unknown
    rst_core_n = 1;
    rst_host_n = 1;
    rst_bp_n = 1;
    #1;
    rst_core_n = 0;
    rst_host_n = 0;
    rst_bp_n = 0;
    #149;
    rst_bp_n = 1;
    #31;
    rst_core_n = 1;
    #17;
    rst_host_n = 1;
    core_quiet_until = cycle + 12;
    host_quiet_until = cycle + 12;
    checking = 1;
    board.raise(0, EVENT_FLUSH, 1);
    board.allowed[0] = 7'h7f;
    cycles(20);
  endtask

  // stop new traffic and wait until every unit has gone through
  task automatic drain(int limit = 8000);
    int waited = 0;
    feed_chans.delete();
    for (int c = 0; c < 256; c++)
      board.far[c].automatic_traffic = 0;
    while (waited < limit) begin
      bit busy = host_queue.size() > 0 || packet_open || board.responses_due() > 0;
      for (int c = 0; c < 256 && !busy; c++) begin
        if (board.expected[c].size() > 0 && board.unit_required(c, 0))
          busy = 1;
        if (board.early[c].size() > 0)
          busy = 1;
        if (board.tx[c].enabled && tx_has_work(c))
          busy = 1;
        if (board.required[c] != 0)
          busy = 1;
      end
      if (!busy)
        break;
      cycles(50);
      waited += 50;
    end
    step($sformatf("drained after %0d cycles", waited));
    cycles(200);
  endtask

  function automatic bit tx_has_work(int c);
    bit requested = 0;
    foreach (tx_active[i])
      if (tx_active[i] == c)
        requested = 1;
    foreach (tx_pattern[i])
      if (tx_pattern[i] == c)
        requested = 1;
    if (!requested || quiet[c])
      return 0;
    foreach (board.tx[c].fresh[i])
      if (!board.tx[c].fresh[i].maybe)
        return 1;
    return board.tx[c].resend >= 0 || board.tx[c].unacked_count() > 0;
  endfunction

  function automatic real per_cycle(longint window[256][$], longint upto[256]);
    longint count = 0;
    for (int c = 0; c < 256; c++)
      foreach (window[c][i])
        if (window[c][i] <= upto[c])
          count++;
    return real'(count) / real'(window_end - window_start);
  endfunction

  task automatic report_figures();
    longint tx_upto[256];
    for (int c = 0; c < 256; c++)
      tx_upto[c] = board.tx[c].matched_upto;
    $display("FIGURE rx_bytes_per_cycle %0.3f", per_cycle(rx_window, board.rx_matched_upto));
    $display("FIGURE tx_bytes_per_cycle %0.3f", per_cycle(tx_window, tx_upto));
  endtask

  task automatic summary();
    int rx_units = 0;
    int tx_units = 0;
    int tx_idle = 0;
    for (int c = 0; c < 256; c++) begin
      rx_units += board.rx[c].units;
      tx_units += board.tx[c].units_checked;
      tx_idle += board.tx[c].idle_units;
    end
    $display("summary %s: %0d cycles, %0d receive units, %0d host words of which %0d unit words matched in %0d units,",
             test_name, cycle, rx_units, host_words, board.words_matched, board.units_matched);
    $display("summary %s: %0d responses, %0d event words, %0d transmit units and %0d fill units checked,",
             test_name, board.responses_matched, board.events_seen, tx_units, tx_idle);
    $display("summary %s: %0d transmit latencies, %0d bus words, %0d units discarded",
             test_name, latency_checked, bp_checked, board.units_discarded);
  endtask

  task automatic finish();
    summary();
    if (selftest != "" && !selftest_done)
      fail($sformatf("self-test %s found no word to alter", selftest));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #(2ms);
    fail("watchdog: the run did not finish within 2 ms of simulated time");
    finish();
  end

  // channel sets
  int workload_chans[$] = '{3, 17, 40, 77, 100, 142, 161, 190, 203, 222, 240, 255};
  int t1_chans[$] = '{8, 69, 74, 112, 121, 152, 175, 141, 208, 231, 243, 250};

  function automatic void far_traffic(int c, int min_payload, int max_payload);
    board.far[c].automatic_traffic = 1;
    board.far[c].min_payload = min_payload;
    board.far[c].max_payload = max_payload;
    board.far[c].msu_percent = 60;
    board.far[c].lssu_percent = 5;
  endfunction

  // every channel in a protocol mode of its own, or all transparent, traffic both ways
  task automatic bring_up(int chans[$], int min_payload = 3, int max_payload = 40, bit transparent = 0);
    foreach (chans[i])
      configure(chans[i], transparent ? MODE_HDLC : i % 3, 0);
    settle();
    foreach (chans[i]) begin
      far_traffic(chans[i], min_payload, max_payload);
      quiet[chans[i]] = 0;
    end
  endtask

  // one closing unit per channel, so that the last bytes of a window are
  // followed by a unit whose words the scoreboard matches
  task automatic closing_units(int chans[$]);
    foreach (chans[i]) begin
      FarEnd far = board.far[chans[i]];
      case (far.mode)
        MODE_MTP2: far.frame(far.msu(random_octets(8)));
        MODE_LAPD: far.frame(far.lapd_u(8'h03, random_octets(6)));
        default: far.frame(random_octets(6));
      endcase
    end
  endtask

  task automatic test_workload(int window, int chans[$]);
    power_up();
    bring_up(chans);
    rx_active = chans;
    tx_active = chans;
    rx_load = 100;
    tx_load = 100;
    burst_max = 4;
    feed_chans = chans;
    feed_depth = 3;
    cycles(300);
    window_start = cycle + 1;
    window_end = window_start + window;
    measuring = 1;
    cycles(window);
    closing_units(chans);
    cycles(300);
    drain();
    board.final_check(1);
    report_figures();
  endtask

  // a time-out on every numbered channel at once, and on one more that
  // carried no traffic before, while host-out is stalled and an event word of
  // the held channel waits for room there; every EVENT_TIMEOUT must arrive
  // once, and none after time-outs are off
  task automatic timeouts_while_held(int chans[$], int held, int extra);
    int numbered[$];
    int plain[$];
    int earlier[256];
    bit waiting;
    int waited;
    FarEnd far;
    foreach (chans[i])
      if (board.tx[chans[i]].mode == MODE_HDLC)
        plain.push_back(chans[i]);
      else
        numbered.push_back(chans[i]);
    configure(extra, MODE_MTP2, 0);
    write_register(0, REG_TICK_DIVIDER, 255);
    write_register(0, REG_TIMEOUT, 8);
    settle();
    quiet[extra] = 0;
    chans.push_back(extra);
    numbered.push_back(extra);
    rx_active = chans;
    tx_active = chans;
    foreach (numbered[i]) begin
      int c = numbered[i];
      board.far[c].auto_ack = 0;
      earlier[c] = board.tx[c].timeouts;
      if (board.tx[c].mode == MODE_LAPD)
        send(unit_packet(c, lapd_queued(c, 8'h00, 6)));
      else
        send(unit_packet(c, random_octets(10)));
    end
    foreach (numbered[i])
      wait_until_sent(numbered[i], 1);

    // host-out stalls and fills with the words of the plain channels, then
    // an abnormal BSN gives the held channel an event word that must wait
    step("time-outs behind a held event word");
    foreach (plain[i])
      far_traffic(plain[i], 8, 40);
    rx_active = plain;
    rx_active.push_back(held);
    out_stall_run = 2400;
    cycles(600);
    far = board.far[held];
    far.bsn = (far.bsn + 64) & 127;
    far.frame(far.fisu());
    far.bsn = (far.bsn + 64) & 127;
    cycles(300);
    rx_active = chans;

    // acknowledge each channel after its first time-out, before a second one
    waited = 0;
    do begin
      waiting = 0;
      foreach (numbered[i]) begin
        int c = numbered[i];
        far = board.far[c];
        if (board.tx[c].timeouts == earlier[c])
          waiting = 1;
        else if (!far.auto_ack) begin
          far.auto_ack = 1;
          if (far.mode == MODE_LAPD) begin
            far.vr = board.tx[c].highest;
            far.frame(far.lapd_s(0));
          end else begin
            far.bsn = board.tx[c].highest;
          end
        end
      end
      cycles(10);
      waited += 10;
    end while (waiting && waited < 3000);
    if (waiting)
      fail("not every numbered channel timed out");
    foreach (plain[i])
      board.far[plain[i]].automatic_traffic = 0;
    foreach (numbered[i])
      wait_until_acked(numbered[i]);
    write_register(0, REG_TIMEOUT, 0);
    settle();
    cycles(1300);
    drain();
    board.final_check(1);
  endtask

  // same-channel gaps of 1 to 8 cycles on both highways
  task automatic test_gaps();
    int targets[$] = '{5, 6, 7};
    int fillers[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
    int all[$];
    power_up();
    all = targets;
    foreach (fillers[i])
      all.push_back(fillers[i]);
    bring_up(all, 3, 12);
    feed_chans = all;
    feed_depth = 2;
    feed_min = 3;
    feed_max = 12;
    for (int gap = 1; gap <= 8; gap++) begin
      foreach (targets[t]) begin
        rx_pattern.delete();
        tx_pattern.delete();
        for (int slot = 0; slot < gap * 7; slot++) begin
          if (slot % gap == 0) begin
            rx_pattern.push_back(targets[t]);
            tx_pattern.push_back(targets[(t + 1) % 3]);
          end else begin
            rx_pattern.push_back($urandom_range(0, 9) == 0 ? -1 : fillers[$urandom_range(0, 7)]);
            tx_pattern.push_back($urandom_range(0, 9) == 0 ? -1 : fillers[$urandom_range(0, 7)]);
          end
        end
        pattern_index = 0;
        cycles(60);
      end
    end
    rx_pattern.delete();
    tx_pattern.delete();
    rx_active = all;
    tx_active = all;
    rx_load = 95;
    tx_load = 95;
    burst_max = 3;
    cycles(500);
    closing_units(all);
    drain();
    board.final_check(1);
    for (int gap = 1; gap <= 8; gap++)
      if (rx_gap_count[gap] < 10 || tx_gap_count[gap] < 10)
        fail($sformatf("gap %0d seen only %0d times on receive and %0d on transmit", gap, rx_gap_count[gap],
                       tx_gap_count[gap]));
    $display("gaps %s: receive %p, transmit %p", test_name, rx_gap_count, tx_gap_count);
  endtask

  // wait until the scripted bits of the channels are on the highway, then
  // let them settle and stop their traffic
  task automatic play_out(int chans[$], int limit = 20000);
    int waited = 0;
    bit busy = 1;
    while (busy && waited < limit) begin
      busy = 0;
      foreach (chans[i])
        if (board.far[chans[i]].bits.size() > 64)
          busy = 1;
      cycles(20);
      waited += 20;
    end
    if (busy)
      foreach (chans[i])
        if (board.far[chans[i]].bits.size() > 64)
          fail($sformatf("scripted receive traffic of channel %0d did not drain (%0d bits left)", chans[i],
                         board.far[chans[i]].bits.size()));
    cycles(40);
  endtask

  task automatic read_quiet(int chans[$], int address);
    foreach (chans[i])
      quiet[chans[i]] = 1;
    cycles(30);
    foreach (chans[i])
      read_register(chans[i], address);
    settle();
    foreach (chans[i])
      quiet[chans[i]] = 0;
  endtask

  function automatic octets_t mtp2_unit(FarEnd far, int li, int payload_length, bit count_fsn);
    octets_t unit;
    if (count_fsn)
      far.fsn = (far.fsn + 1) & 127;
    unit = far.mtp2_header(li);
    for (int i = 0; i < payload_length; i++)
      unit.push_back(8'($urandom));
    return unit;
  endfunction

  // unit errors on the receive side of each mode
  task automatic test_errors();
    int hdlc = 10;
    int mtp2 = 11;
    int lapd = 12;
    int resend = 13;
    int chans[$] = '{10, 11, 12, 13};
    FarEnd far;
    power_up();
    configure(hdlc, MODE_HDLC);
    configure(mtp2, MODE_MTP2, 0);
    configure(lapd, MODE_LAPD);
    configure(resend, MODE_MTP2, 0);
    configure(14, MODE_HDLC);
    settle();
    foreach (chans[i])
      quiet[chans[i]] = 0;
    quiet[14] = 0;
    rx_active = chans;
    tx_active = '{10, 14};
    rx_load = 90;
    tx_load = 60;
    burst_max = 8;
    feed_chans = '{10, 14};

    far = board.far[hdlc];
    far.frame(random_octets(2));
    far.frame(random_octets(20), 0);
    far.abort(random_octets(6));
    far.frame(random_octets(9));
    for (int extra = 1; extra <= 7; extra++)
      far.frame(random_octets(10 + extra), 1, extra);
    far.raw_unit(random_octets(1));
    far.raw_unit(random_octets(2));
    far.raw_unit(random_octets(3));
    far.frame(random_octets(277));
    far.frame(random_octets(278));
    far.frame(random_octets(5));
    far.raw_unit(random_octets(300));
    far.frame(random_octets(7));
    far.abort(random_octets(1));
    far.abort(random_octets(2));
    far.frame(random_octets(3));
    far.flags(3);
    far.frame(random_octets(12), 0, 3);
    far.frame(random_octets(4));

    // an abort straight after a flag, with the flag ending at each bit of an octet
    repeat (8) begin
      far.flag();
      repeat (7)
        far.bits.push_back(1);
      far.flag();
    end
    far.frame(random_octets(5));

    far = board.far[mtp2];
    far.frame(far.fisu());
    far.frame(far.msu(random_octets(10)));
    far.frame(mtp2_unit(far, 5, 10, 0));
    far.frame(mtp2_unit(far, 0, 3, 0));
    far.frame(random_octets(2));
    far.frame(far.msu(random_octets(62)));
    far.frame(far.msu(random_octets(63)));
    far.frame(far.msu(random_octets(200)));
    far.frame(mtp2_unit(far, 62, 70, 0));
    far.frame(mtp2_unit(far, 63, 40, 0));
    far.frame(far.msu(random_octets(6)), 0);
    far.frame(far.lssu(8'h02));
    begin
      octets_t resent = far.msu(random_octets(200));
      far.frame(resent, 0);
      far.frame(resent);
    end
    far.frame(far.fisu(), 1, 4);
    far.frame(far.msu(random_octets(3)));
    far.frame({far.mtp2_header(8'hc3), random_octets(3)});
    far.abort(random_octets(5));
    far.frame(far.fisu());
    far.frame(far.msu(random_octets(8)));

    // a FISU that shows a lost MSU asks for its retransmission, and the far
    // end resends it with the FIB inverted
    far = board.far[resend];
    far.frame(far.msu(random_octets(7)));
    far.frame(far.msu(random_octets(6)), 0);
    far.frame(far.fisu());
    far.fib = !far.fib;
    far.fsn = (far.fsn - 1) & 127;
    far.frame(far.msu(random_octets(6)));
    far.frame(far.fisu());

    far = board.far[lapd];
    far.frame(far.lapd_i(random_octets(6)));
    far.frame(far.lapd_u(8'h03, '{}));
    far.frame(far.lapd_s(0));
    far.frame('{8'h00, 8'h03, 8'h00});
    far.frame('{8'h00, 8'h03});
    far.frame(far.lapd_i(random_octets(10)), 0);
    far.frame(far.lapd_u(8'h6f, random_octets(2)), 1, 5);
    far.frame(far.lapd_i('{}));
    far.abort(random_octets(8));
    far.frame(far.lapd_i(random_octets(3)));

    play_out(chans);
    read_quiet('{mtp2, lapd, resend}, REG_RX_STATUS);
    closing_units(chans);
    drain();
    board.final_check(1);
  endtask
  function automatic void errored_units(FarEnd far, int count);
    repeat (count)
      far.frame(far.fisu(), 0);
  endfunction

  // Q.703 monitors and fill-in unit handling
  task automatic test_monitors();
    int suerm = 30;
    int aerm = 31;
    int emergency = 32;
    int counting = 33;
    int lssu = 34;
    int sender = 35;
    int chans[$] = '{30, 31, 32, 33, 34};
    FarEnd far;
    power_up();
    configure(suerm, MODE_MTP2, 5'b01_000);
    configure(aerm, MODE_MTP2, 5'b10_000);
    configure(emergency, MODE_MTP2, 5'b11_000);
    configure(counting, MODE_MTP2, 5'b10_000);
    configure(lssu, MODE_MTP2, 0);
    configure(sender, MODE_MTP2, 0);
    settle();
    foreach (chans[i])
      quiet[chans[i]] = 0;
    quiet[sender] = 0;
    rx_active = '{30, 30, 30, 30, 30, 31, 32, 33, 34, 34};
    tx_active = '{sender, lssu};
    rx_load = 100;
    tx_load = 50;
    burst_max = 6;

    // SUERM to one below its threshold, then over it, then the leak
    far = board.far[suerm];
    errored_units(far, 63);
    far = board.far[aerm];
    errored_units(far, 3);
    far = board.far[emergency];
    far.frame(far.fisu());
    far = board.far[counting];
    far.frame(far.fisu());
    far.abort(random_octets(4));
    far.idle_fill = 0;
    far.flags(90);
    far = board.far[lssu];
    far.frame(far.lssu(8'h01));
    far.frame(far.lssu(8'h01));
    far.frame(far.lssu(8'h01));
    far.frame(far.lssu(8'h02));
    far.frame(far.lssu(8'h02));
    far.frame(far.fisu());
    far.frame(far.lssu(8'h02));
    far.frame(far.lssu(8'h02), 0);
    far.frame(far.lssu(8'h02));
    begin
      octets_t unit = far.mtp2_header(2);
      unit.push_back(8'h03);
      unit.push_back(8'h44);
      far.frame(unit);
      unit[4] = 8'h55;
      far.frame(unit);
    end
    far.frame(far.msu(random_octets(5)));
    far.frame(far.lssu(8'h03));
    play_out(chans);
    read_quiet(chans, REG_RX_STATUS);

    errored_units(board.far[suerm], 1);
    errored_units(board.far[aerm], 1);
    errored_units(board.far[emergency], 1);
    far = board.far[counting];
    far.frame(far.fisu());
    far.idle_fill = 1;
    play_out(chans);
    read_quiet(chans, REG_RX_STATUS);

    far = board.far[suerm];
    errored_units(far, 20);
    repeat (240)
      far.frame(far.fisu());
    errored_units(board.far[aerm], 2);
    rx_active = '{suerm, aerm};
    play_out(chans);
    read_quiet(chans, REG_RX_STATUS);
    rx_active = chans;

    // selecting a monitor clears its counts
    write_register(aerm, REG_LINK_CONTROL, 5'b01_000);
    settle();
    read_quiet('{aerm}, REG_RX_STATUS);

    // errored units of 2 octets during octet counting, so that some end on a
    // counted byte and the emergency AERM takes two errors at once
    far = board.far[emergency];
    far.abort(random_octets(4));
    repeat (24)
      far.raw_unit(random_octets(2));
    far.frame(far.fisu());
    rx_active = '{emergency};
    play_out('{emergency});
    read_quiet('{emergency}, REG_RX_STATUS);
    rx_active = chans;

    // LSSU sending and back to fill-in units
    tx_active = '{sender};
    tx_load = 100;
    write_register(sender, REG_LINK_CONTROL, 5'b00_100);
    settle();
    cycles(250);
    write_register(sender, REG_LINK_CONTROL, 5'b00_110);
    settle();
    cycles(250);
    write_register(sender, REG_LINK_CONTROL, 0);
    settle();
    cycles(250);
    read_quiet('{sender}, REG_LINK_CONTROL);

    // status changes and withdrawals that meet an LSSU in any octet
    for (int i = 0; i < 24; i++) begin
      write_register(sender, REG_LINK_CONTROL, i % 2 == 0 ? 1 + i % 6 : 0);
      settle();
      cycles($urandom_range(3, 17));
    end
    if (board.tx[sender].units_checked < 20)
      fail($sformatf("only %0d units checked on the LSSU channel", board.tx[sender].units_checked));
    drain();
    board.final_check(1);
  endtask

  task automatic wait_until_sent(int c, int unacked, int limit = 20000);
    int waited = 0;
    while ((board.tx[c].fresh.size() > 0 || board.tx[c].resend >= 0 || board.tx[c].unacked_count() < unacked)
           && waited < limit) begin
      cycles(10);
      waited += 10;
    end
    if (waited >= limit)
      fail($sformatf("channel %0d: units not sent in time (%0d unacknowledged)", c, board.tx[c].unacked_count()));
    cycles(40);
  endtask

  task automatic wait_until_acked(int c, int limit = 20000);
    int waited = 0;
    while ((board.tx[c].unacked_count() > 0 || board.tx[c].resend >= 0) && waited < limit) begin
      cycles(10);
      waited += 10;
    end
    if (waited >= limit)
      fail($sformatf("channel %0d: %0d units never acknowledged", c, board.tx[c].unacked_count()));
  endtask

  function automatic octets_t lapd_queued(int c, logic [7:0] control, int info);
    octets_t payload;
    payload.push_back(8'h02);
    payload.push_back(8'(c * 2 + 1));
    payload.push_back(control);
    if (control[0] == 0 || control[1:0] == 2'b01)
      payload.push_back(8'h00);
    for (int i = 0; i < info; i++)
      payload.push_back(8'($urandom));
    return payload;
  endfunction

  task automatic queue_units(int c, int count, int length);
    repeat (count)
      send(unit_packet(c, random_octets(length)));
  endtask

  // +nack_long acknowledges three MTP2 units of three segments each with the
  // negative acknowledgement, and half of the two-segment LAPD units with a
  // REJ, which the present design answers with FISUs or flags before the
  // retransmission
  int nack_acked = 2;
  int nack_length = 20;

  // negative acknowledgement, time-out, sequence wrap and REJ
  task automatic test_retransmit();
    int mtp2 = 97;
    int lapd = 41;
    int spare = 42;
    int chans[$] = '{mtp2, lapd, spare};
    FarEnd far;
    power_up();
    write_register(0, REG_TICK_DIVIDER, 99);
    write_register(0, REG_TIMEOUT, 0);
    configure(mtp2, MODE_MTP2, 0);
    configure(lapd, MODE_LAPD);
    configure(spare, MODE_HDLC);
    settle();
    foreach (chans[i])
      quiet[chans[i]] = 0;
    rx_active = chans;
    tx_active = chans;
    rx_load = 80;
    tx_load = 90;
    burst_max = 4;

    // MTP2: three MSUs, then a negative acknowledgement
    far = board.far[mtp2];
    far.auto_ack = 0;
    queue_units(mtp2, 3, 12);
    wait_until_sent(mtp2, 3);
    far.bib = !far.bib;
    cycles(300);
    wait_until_sent(mtp2, 3);
    far.auto_ack = 1;
    far.bsn = board.tx[mtp2].highest;
    wait_until_acked(mtp2);

    // negative acknowledgements whose BSN also acknowledges the first units,
    // with the channel's requests spread out and then in every cycle
    for (int pass = 0; pass < 2; pass++) begin
      tx_active = pass == 0 ? chans : '{mtp2};
      tx_load = pass == 0 ? 90 : 100;
      for (int count = 1; count <= nack_acked; count++) begin
        step($sformatf("negative acknowledgement after %0d of 4 units", count));
        far.auto_ack = 0;
        queue_units(mtp2, 4, nack_length);
        wait_until_sent(mtp2, 4);
        far.bsn = (board.tx[mtp2].acked + count) & 127;
        far.bib = !far.bib;
        cycles(300);
        wait_until_sent(mtp2, 4 - count);
        far.auto_ack = 1;
        far.bsn = board.tx[mtp2].highest;
        wait_until_acked(mtp2);
      end
    end
    tx_active = chans;
    tx_load = 90;

    // a negative acknowledgement with nothing outstanding
    far.bib = !far.bib;
    cycles(300);

    // time-out with a late acknowledgement just after the rewind
    far.auto_ack = 0;
    write_register(0, REG_TIMEOUT, 3);
    settle();
    queue_units(mtp2, 2, 20);
    wait_until_sent(mtp2, 2);
    begin
      int waited = 0;
      while (board.tx[mtp2].timeouts == 0 && waited < 3000) begin
        cycles(5);
        waited += 5;
      end
      if (waited >= 3000)
        fail("no time-out retransmission on the MTP2 channel");
    end
    far.bsn = board.tx[mtp2].highest;
    far.auto_ack = 1;
    wait_until_acked(mtp2);
    write_register(0, REG_TIMEOUT, 0);
    settle();

    // run the FSNs up to 119 and hold the acknowledgement there
    tx_active = '{mtp2};
    tx_load = 100;
    while (board.tx[mtp2].highest != 119) begin
      int count = span_of(board.tx[mtp2].highest, 119);
      queue_units(mtp2, count > 20 ? 20 : count, 3);
      wait_until_sent(mtp2, 0);
      wait_until_acked(mtp2);
    end
    far.auto_ack = 0;
    queue_units(mtp2, 13, 3);
    wait_until_sent(mtp2, 13);
    tx_active = chans;
    tx_load = 90;

    // BSN 10 lies outside 119 to 4: abnormal in a FISU and in an MSU
    far.bsn = 10;
    far.frame(far.fisu());
    far.frame(far.msu(random_octets(4)));
    far.fsn = (far.fsn - 1) & 127;
    far.bsn = 119;
    cycles(400);
    read_quiet('{mtp2}, REG_RX_STATUS);
    read_quiet('{mtp2}, REG_TX_STATUS);
    far.bsn = 4;
    far.auto_ack = 1;
    wait_until_acked(mtp2);

    // a unit queued just as the queue empties
    send(unit_packet(mtp2, random_octets(7)));
    wait_until_sent(mtp2, 1);
    far.bsn = board.tx[mtp2].highest;
    send(unit_packet(mtp2, random_octets(9)));
    wait_until_acked(mtp2);

    // LAPD: unnumbered frames between I frames, then REJ
    far = board.far[lapd];
    far.auto_ack = 0;
    send(unit_packet(lapd, lapd_queued(lapd, 8'h00, 6)));
    send(unit_packet(lapd, lapd_queued(lapd, 8'h03, 4)));
    send(unit_packet(lapd, lapd_queued(lapd, 8'h00, 5)));
    send(unit_packet(lapd, lapd_queued(lapd, 8'h7f, 0)));
    send(unit_packet(lapd, lapd_queued(lapd, 8'h01, 0)));
    send(unit_packet(lapd, lapd_queued(lapd, 8'h00, 9)));
    wait_until_sent(lapd, 3);
    far.frame(far.lapd_s(2));
    cycles(300);
    wait_until_sent(lapd, 3);
    far.vr = 1;
    far.frame(far.lapd_s(2));
    cycles(300);
    wait_until_sent(lapd, 2);
    far.vr = 3;
    far.frame(far.lapd_s(0));
    cycles(200);

    // units of two segments over the empty store, so that every odd segment
    // ends a unit; +nack_long adds a REJ that acknowledges the first half.
    // the units in the reserve are unnumbered
    begin
      int numbered = 0;
      far.auto_ack = 1;
      wait_until_acked(lapd);
      cycles(RELEASE_DONE);
      far.auto_ack = 0;
      tx_active = '{mtp2, spare};
      for (int i = 0; i < 63; i++) begin
        bit unnumbered = i % 7 == 3 || 128 - 2 * (i + 1) < POOL_RESERVE;
        send(unit_packet(lapd, lapd_queued(lapd, unnumbered ? 8'h03 : 8'h00, 37 + i % 8)));
        numbered += !unnumbered;
      end
      settle();
      cycles(UNIT_READY);
      tx_active = '{lapd};
      tx_load = 100;
      wait_until_sent(lapd, numbered);
      if (nack_acked > 2) begin
        far.vr = (board.tx[lapd].acked + numbered / 2) & 127;
        far.frame(far.lapd_s(2));
        cycles(300);
        wait_until_sent(lapd, numbered - numbered / 2);
      end
      far.vr = board.tx[lapd].highest;
      far.auto_ack = 1;
      far.frame(far.lapd_s(0));
    end

    // every segment of the empty store in turn, with an unnumbered frame in
    // every seventh and in the reserve
    far.auto_ack = 1;
    wait_until_acked(lapd);
    cycles(RELEASE_DONE);
    far.auto_ack = 0;
    tx_active = '{mtp2, spare};
    // with no requests the channel certainly holds every unit, so the store's
    // occupancy is known exactly
    board.parked[lapd] = 1;
    begin
      int numbered = 0;
      for (int i = 0; i < 126; i++) begin
        if (i % 7 == 4 || 128 - (i + 1) < POOL_RESERVE) begin
          send(unit_packet(lapd, lapd_queued(lapd, 8'h03, 1 + i % 28)));
        end else begin
          send(unit_packet(lapd, lapd_queued(lapd, 8'h00, 1 + i % 27)));
          numbered++;
        end
      end

      // an MSU would take the reserve, so it is discarded
      send(unit_packet(mtp2, random_octets(3)));
      settle();
      cycles(UNIT_READY);
      board.parked[lapd] = 0;
      tx_active = '{lapd};
      tx_load = 100;
      wait_until_sent(lapd, numbered);
    end
    far.vr = board.tx[lapd].highest;
    far.auto_ack = 1;
    far.frame(far.lapd_s(0));
    wait_until_acked(lapd);
    tx_active = chans;
    tx_load = 90;

    // N(R) at the wrap of V(S)
    far.auto_ack = 1;
    tx_active = '{lapd};
    tx_load = 100;
    while (board.tx[lapd].highest != 123) begin
      int count = span_of(board.tx[lapd].highest, 123);
      repeat (count > 20 ? 20 : count)
        send(unit_packet(lapd, lapd_queued(lapd, 8'h00, 2)));
      wait_until_sent(lapd, 0);
      wait_until_acked(lapd);
    end
    far.auto_ack = 0;
    repeat (15)
      send(unit_packet(lapd, lapd_queued(lapd, 8'h00, 2)));
    wait_until_sent(lapd, 15);
    tx_active = chans;
    tx_load = 90;
    begin
      int vs = board.tx[lapd].highest;
      int va = board.tx[lapd].acked;
      far.vr = (vs + 5) & 127;
      far.frame(far.lapd_s(0));
      far.frame(far.lapd_i(random_octets(2)));
      far.vs = (far.vs - 1) & 127;
      far.vr = (va + 2) & 127;
      far.frame(far.lapd_s(0));
      far.vr = vs;
      far.frame(far.lapd_s(1));
    end
    far.auto_ack = 1;
    cycles(300);
    wait_until_acked(lapd);

    // time-out on LAPD
    far.auto_ack = 0;
    write_register(0, REG_TIMEOUT, 2);
    settle();
    repeat (2)
      send(unit_packet(lapd, lapd_queued(lapd, 8'h00, 3)));
    wait_until_sent(lapd, 2);
    cycles(900);
    far.vr = board.tx[lapd].highest;
    far.auto_ack = 1;
    far.frame(far.lapd_s(0));
    wait_until_acked(lapd);
    write_register(0, REG_TIMEOUT, 0);
    settle();
    cycles(1300);
    drain();
    board.final_check(1);
  endtask

  // transparent payload whose octet 3 reads as a LAPD control field
  function automatic octets_t stuffing_unit(int length, bit unnumbered = 1);
    octets_t payload = random_octets(length);
    payload[2][0] = unnumbered;
    return payload;
  endfunction

  // a REJ that acknowledges everything while the channel's only unit, a U frame
  // of one segment, is on the line
  task automatic reject_during_frame(int c);
    FarEnd far = board.far[c];
    int waited = 0;
    step($sformatf("REJ on channel %0d during its last U frame", c));
    board.parked[c] = 0;
    rx_active = '{c};
    tx_active = '{c};
    rx_load = 100;
    tx_load = 50;
    while (board.tx[c].octets.size() < 2 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("pool: channel %0d did not start its U frame", c));
    far.vr = board.tx[c].highest;
    far.frame(far.lapd_s(2));
    wait_queue_sent(c);
    cycles(100);
    read_register(c, REG_TX_STATUS);
    settle();
    rx_active.delete();
    tx_active.delete();
  endtask

  // units placed on chosen segments of the empty store, which takes the lowest
  // free segment first. U frames that end after the first word of their one
  // segment go to segments 72 and 121, and segment 81 holds a unit whose
  // octet 3 reads as an I frame until a U frame of one word replaces it
  task automatic pool_placement(int bulk, int single, int first, int second);
    int lapds[$] = '{first, second};
    configure(first, MODE_LAPD);
    configure(second, MODE_LAPD);
    settle();
    foreach (lapds[i]) begin
      quiet[lapds[i]] = 0;
      board.parked[lapds[i]] = 1;
      board.far[lapds[i]].auto_ack = 1;
    end

    // segments 0 to 121 in allocation order
    repeat (9)
      send(unit_packet(bulk, stuffing_unit(256)));
    send(unit_packet(first, lapd_queued(first, 8'h03, 29)));
    send(unit_packet(bulk, stuffing_unit(256)));
    send(unit_packet(single, stuffing_unit(12, 0)));
    repeat (4)
      send(unit_packet(bulk, stuffing_unit(256)));
    send(unit_packet(bulk, stuffing_unit(224)));
    send(unit_packet(second, lapd_queued(second, 8'h03, 29)));
    settle();
    cycles(UNIT_READY);
    if (board.pool_lower() != 122)
      fail($sformatf("pool: bench placed %0d segments, not 122", board.pool_lower()));

    reject_during_frame(second);

    // segment 81 alone is freed, so the next unit takes it
    send(command_packet(single, COMMAND_FLUSH_QUEUE));
    settle();
    cycles(50);
    send(unit_packet(second, lapd_queued(second, 8'h03, 0)));
    settle();
    cycles(UNIT_READY);
    tx_active = '{second};
    tx_load = 50;
    wait_queue_sent(second);
    cycles(100);
    read_register(second, REG_TX_STATUS);
    settle();
    tx_active.delete();

    reject_during_frame(first);
  endtask

  // the first I frame of each channel, which must carry N(S) 0
  task automatic first_i_frames(int chans[$]);
    foreach (chans[i])
      send(unit_packet(chans[i], lapd_queued(chans[i], 8'h00, 6)));
    settle();
    rx_active = chans;
    tx_active = chans;
    rx_load = 60;
    tx_load = 60;
    foreach (chans[i]) begin
      wait_until_sent(chans[i], 0);
      wait_until_acked(chans[i]);
    end
    foreach (chans[i])
      read_register(chans[i], REG_TX_STATUS);
    settle();
    rx_active.delete();
    tx_active.delete();
  endtask

  // 125 flushed numbers and two stored I frames fill the window of 127. with a
  // tick every cycle and a request in every cycle, each time-out falls due at
  // the flag between the two resent frames, where the second must still start
  task automatic pool_window(int c);
    FarEnd far = board.far[c];
    int counts[$] = '{128 - POOL_RESERVE, 5};
    int prior;
    octets_t first_frame = lapd_queued(c, 8'h00, 6);
    octets_t second_frame = lapd_queued(c, 8'h00, 1);
    step($sformatf("window of channel %0d filled behind flushed numbers", c));
    far.auto_ack = 0;
    rx_active = '{c};
    tx_active = '{c};
    rx_load = 20;
    tx_load = 100;
    foreach (counts[i]) begin
      int unacked = board.tx[c].unacked_count();
      repeat (counts[i])
        send(unit_packet(c, lapd_queued(c, 8'h00, 0)));
      wait_until_sent(c, unacked + counts[i]);
      send(command_packet(c, COMMAND_FLUSH_QUEUE));
      settle();
      cycles(RELEASE_DONE);
    end

    // information octets of 0 keep zero insertion out of the timing
    for (int i = 4; i < first_frame.size(); i++)
      first_frame[i] = 8'h00;
    second_frame[4] = 8'h00;
    send(unit_packet(c, first_frame));
    send(unit_packet(c, second_frame));
    wait_until_sent(c, 127);
    prior = board.tx[c].timeouts;
    set_timer(0, 15);
    wait_timeouts(c, prior + 6, 2000, "time-outs with the window full");
    set_timer(16'hffff, 0);
    far.vr = board.tx[c].highest;
    far.frame(far.lapd_s(0));
    far.auto_ack = 1;
    wait_until_acked(c);
    rx_active.delete();
    tx_active.delete();
  endtask

  // pool exhaustion, flushes and a fully busy transmit frame
  task automatic test_pool();
    int parked[$] = '{50, 51, 112, 53};
    int busy_chans[$] = '{60, 61, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71};
    longint frame_start;
    power_up();
    foreach (parked[i]) begin
      configure(parked[i], MODE_HDLC);
      board.parked[parked[i]] = 1;
    end
    pool_placement(parked[0], parked[1], 54, 55);

    // 128 segments, with the placed units topped up
    cycles(RELEASE_DONE);
    send(unit_packet(parked[1], random_octets(256)));
    send(unit_packet(parked[3], random_octets(32)));
    read_register(parked[1], REG_TX_STATUS);
    settle();
    if (board.pool_lower() != 128)
      fail($sformatf("bench filled %0d segments, not 128", board.pool_lower()));

    // a full pool discards the unit and lets configuration through
    send(unit_packet(parked[2], random_octets(3)));
    read_register(parked[2], REG_CHANNEL_MODE);
    send(unit_packet(parked[3], random_octets(40)));
    write_register(parked[3], REG_LINK_CONTROL, 0);
    read_register(parked[3], REG_TX_STATUS);
    settle();

    // a unit that ends one word early while the pool is full
    begin
      HostPacket packet = unit_packet(parked[0], random_octets(40));
      void'(packet.words.pop_back());
      void'(packet.keeps.pop_back());
      packet.malformed = 1;
      send(packet);
    end
    settle();

    // FLUSH_QUEUE frees the channel's segments for new units
    send(command_packet(parked[0], COMMAND_FLUSH_QUEUE));
    settle();
    cycles(RELEASE_DONE);
    read_register(parked[0], REG_TX_STATUS);
    repeat (4)
      send(unit_packet(parked[1], random_octets(64)));
    read_register(parked[1], REG_TX_STATUS);
    settle();
    if (board.units_discarded != 3)
      fail($sformatf("%0d units discarded, expected 3", board.units_discarded));
    foreach (parked[i])
      send(command_packet(parked[i], COMMAND_FLUSH_QUEUE));
    settle();
    cycles(RELEASE_DONE);
    first_i_frames('{54, 55});
    pool_window(54);
    bring_up(busy_chans, 3, 30);
    rx_active = busy_chans;
    tx_active = busy_chans;
    rx_load = 80;
    tx_load = 80;
    burst_max = 3;

    // configuration in idle cycles while both highways carry traffic
    feed_chans = busy_chans;
    feed_depth = 3;
    for (int i = 0; i < 12; i++) begin
      read_register(busy_chans[i], REG_CHANNEL_MODE);
      write_register(parked[i % 4], REG_LINK_CONTROL, 0);
      read_register(0, REG_TICK_DIVIDER);
    end
    settle(2000);

    // a whole frame with a request in every cycle while units stream in
    tx_load = 100;
    rx_load = 100;
    cycles(200);
    frame_start = cycle + 1;
    window_start = frame_start;
    window_end = frame_start + 10240;
    measuring = 1;
    cycles(10240);
    closing_units(busy_chans);
    tx_load = 80;
    rx_load = 80;
    cycles(600);
    drain();
    board.final_check(1);
    begin
      longint upto[256];
      real rate;
      for (int c = 0; c < 256; c++)
        upto[c] = board.tx[c].matched_upto;
      rate = per_cycle(tx_window, upto);
      $display("pool %s: %0.3f transmit bytes per cycle over a busy frame of 10240 cycles", test_name, rate);
      if (rate < 1.0)
        fail("transmit bytes per cycle fell below 1.0 in the busy frame");
    end
  endtask

  // lock-step burst: after an idle stretch every channel starts its units in
  // the same round, and the units at one place in the burst have the same
  // length in bits, so all of them end in one round
  int lockstep_lengths[$] = '{8, 12, 6, 16, 7, 9, 10, 8};

  // one inserted zero in every unit keeps the channels in step, because the
  // LAPD address of some channels forces one
  function automatic octets_t lockstep_body(FarEnd far, int length);
    octets_t body;
    repeat (4000) begin
      if (far.mode == MODE_LAPD)
        body = far.lapd_u(8'h03, random_octets(length - 5));
      else
        body = random_octets(length - 2);
      if (stuffed_bits(with_fcs(body)) == 1)
        return body;
    end
    fail($sformatf("no unit of %0d octets with one inserted zero for channel %0d", length, far.chan));
    return body;
  endfunction

  task automatic lockstep_burst(int chans[$]);
    int round = chans.size();
    int lost = board.lost_units;
    int dropped = board.dropped_statuses;
    int matched = board.units_matched;
    int queued;
    int burst[$];
    step("lock-step burst");

    // MTP2 channels send flags meanwhile: with BSN 127 and BIB 1 the first
    // octet of every MSU already has an inserted zero, and every fourth FSN
    // adds another
    foreach (chans[i])
      if (board.far[chans[i]].mode != MODE_MTP2)
        burst.push_back(chans[i]);
    lockstep = 1;
    cycles(1024);

    // start every unit in the same round
    while (pattern_index % round != 0)
      @(posedge core_view);
    queued = board.far[burst[0]].bits.size();
    foreach (burst[i])
      if (board.far[burst[i]].bits.size() != queued)
        fail($sformatf("lock-step burst: channel %0d has %0d bits queued, channel %0d has %0d", burst[i],
                       board.far[burst[i]].bits.size(), burst[0], queued));
    board.logging_ends = 1;
    foreach (burst[i])
      foreach (lockstep_lengths[k])
        board.far[burst[i]].frame(lockstep_body(board.far[burst[i]], lockstep_lengths[k]));
    foreach (burst[i])
      while (board.far[burst[i]].bits.size() >= 8)
        cycles(round);
    cycles(2 * round);
    drain();
    board.logging_ends = 0;
    lockstep = 0;

    // the units ended in step
    foreach (burst[i])
      if (board.end_log[burst[i]].size() != lockstep_lengths.size())
        fail($sformatf("lock-step burst: channel %0d ended %0d units, expected %0d", burst[i],
                       board.end_log[burst[i]].size(), lockstep_lengths.size()));
    foreach (lockstep_lengths[k]) begin
      longint first = LOSS_OPEN;
      longint last = 0;
      foreach (burst[i])
        if (board.end_log[burst[i]].size() > k) begin
          first = board.end_log[burst[i]][k] < first ? board.end_log[burst[i]][k] : first;
          last = board.end_log[burst[i]][k] > last ? board.end_log[burst[i]][k] : last;
        end
      if (last - first >= round)
        fail($sformatf("lock-step burst: unit %0d ended over cycles %0d to %0d, more than one round", k, first, last));
    end

    // nothing lost with tready at 1
    if (board.lost_units != lost || board.dropped_statuses != dropped)
      fail($sformatf("lock-step burst with m_axis_tready at 1: %0d units closed with STATUS_LOST, %0d with STATUS_DROPPED",
                     board.lost_units - lost, board.dropped_statuses - dropped));
    if (board.units_matched - matched != burst.size() * lockstep_lengths.size())
      fail($sformatf("lock-step burst: %0d units matched whole, expected %0d", board.units_matched - matched,
                     burst.size() * lockstep_lengths.size()));
    $display("backpressure %s: lock-step burst of %0d units on %0d channels, first unit ended at cycle %0d", test_name,
             lockstep_lengths.size(), burst.size(), board.end_log[burst[0]].size() > 0 ? board.end_log[burst[0]][0] : 0);
  endtask

  // +stall_aborts makes every channel abort a unit after one octet at the
  // start of each stretch, which the present design fails
  bit stall_aborts;

  // +mtp2_quarter puts MTP2 on every fourth channel, so that FISUs and
  // suppressed LSSUs end behind held status words
  bit mtp2_quarter;

  function automatic int backpressure_mode(int c);
    if (c % 4 == 0)
      return MODE_LAPD;
    if (mtp2_quarter && c % 4 == 2)
      return MODE_MTP2;
    return MODE_HDLC;
  endfunction

  // host-out back-pressure with every channel finishing words in turn
  task automatic test_backpressure();
    int chans[$];
    int stall_lengths[$] = '{400, 400, 1300};
    power_up();
    for (int c = 100; c < 164; c++) begin
      chans.push_back(c);
      configure(c, backpressure_mode(c));
    end
    settle();
    foreach (chans[i]) begin
      quiet[chans[i]] = 0;
      if (board.far[chans[i]].mode == MODE_MTP2)
        board.far[chans[i]].idle_fill = 0;
    end
    rx_pattern = chans;
    pattern_index = 0;
    lockstep_burst(chans);

    // tready held at 1: nothing may be lost. LSSUs of one status make
    // most of them repeats, which give no host word.
    foreach (chans[i]) begin
      board.far[chans[i]].idle_fill = 1;
      far_traffic(chans[i], 14, 14);
      if (board.far[chans[i]].mode == MODE_MTP2) begin
        board.far[chans[i]].lssu_percent = 40;
        board.far[chans[i]].lssu_statuses = 1;
      end
    end
    cycles(1500);

    // stretches with tready at 0; the last one outlasts a whole unit of
    // every channel, so that units end behind held status words
    foreach (stall_lengths[i]) begin
      out_stall_run = stall_lengths[i];
      if (stall_aborts)
        foreach (chans[k])
          board.far[chans[k]].abort(random_octets(1));
      host_cycles(stall_lengths[i] + 50);
    end
    drain();
    if (board.lost_units == 0)
      fail("back-pressure never closed a unit with STATUS_LOST");
    if (board.dropped_statuses == 0)
      fail("back-pressure never set STATUS_DROPPED");

    // the same burst with tready at 1
    foreach (chans[i])
      board.far[chans[i]].automatic_traffic = 1;
    cycles(1500);
    drain();
    board.final_check(1);
    $display("backpressure %s: %0d units closed with STATUS_LOST, %0d status words with STATUS_DROPPED, %0d units dropped",
             test_name, board.lost_units, board.dropped_statuses, board.dropped_units);
  endtask

  // resets alone in mid-traffic

  task automatic hold_traffic();
    for (int c = 0; c < 256; c++)
      if (c != spare_chan)
        quiet[c] = 1;
  endtask

  task automatic reopen(int chans[$]);
    step("reopen");
    write_register(0, REG_TICK_DIVIDER, 16'h2345);
    write_register(0, REG_TIMEOUT, 0);
    foreach (chans[i])
      configure(chans[i], i % 3, 0);
    settle();
    foreach (chans[i]) begin
      far_traffic(chans[i], 3, 40);
      quiet[chans[i]] = 0;
    end
  endtask

  task automatic wait_flush_event(int limit = 4000);
    int waited = 0;
    while (board.required[0][EVENT_FLUSH] && waited < limit) begin
      host_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail("no EVENT_FLUSH after a reset");
    cycles(PIPELINE_WORDS);
    board.flush_settled();
  endtask

  task automatic core_reset_pulse(real length);
    step("core reset");
    hold_traffic();
    board.flush_started();
    board.core_reset();
    // words taken from here until s_axis_tready falls are flushed as well,
    // and a packet none of whose words entered is taken whole after release
    if (packet_open && current_word > 0)
      cut_packet(current_packet, 0);
    host_in_flushing = 1;
    rst_core_n = 0;
    #(length);
    rst_core_n = 1;
    force_access = 1;
    core_quiet_until = cycle + 16;
    board.flush_ended(16);
  endtask

  // with in_traffic the receive highway goes on, and a word finished while the
  // host FIFOs are in reset may be held as behind a full FIFO, so the flush
  // also counts as a stretch in which host-out loses words
  task automatic host_reset_pulse(real length, bit in_traffic = 0);
    step("host reset");
    if (!in_traffic)
      hold_traffic();
    board.flush_started();
    if (in_traffic)
      board.host_stalled();
    board.recent_units_maybe(64);
    if (packet_open) begin
      cut_packet(current_packet, 1);
      packet_open = 0;
    end
    s_axis_tvalid = 0;
    rst_host_n = 0;
    #(length);
    rst_host_n = 1;
    host_quiet_until = cycle + 16;
    board.flush_ended(16);
    if (in_traffic)
      board.host_stalled();
  endtask

  task automatic cut_packet(HostPacket packet, bit dropped);
    packet.cut = 1;
    if (packet.unit != null)
      board.release_unit(packet.unit);
    if (dropped && host_pending[packet.chan] > 0)
      host_pending[packet.chan]--;
  endtask

  function automatic HostPacket header_like_unit(int c, int length);
    octets_t payload;
    for (int i = 0; i < length; i += 4) begin
      payload.push_back(8'(c));
      payload.push_back(8'h00);
      payload.push_back(8'($urandom));
      payload.push_back(8'h30);
    end
    while (payload.size() > length)
      void'(payload.pop_back());
    return unit_packet(c, payload);
  endfunction

  task automatic test_resets();
    int chans[$] = '{80, 81, 82, 83, 84, 85};
    int waited;
    power_up();
    reopen(chans);
    rx_active = chans;
    rx_active.push_back(spare_chan);
    tx_active = rx_active;
    rx_load = 100;
    tx_load = 100;
    burst_max = 3;
    feed_chans = chans;
    cycles(400);

    // core reset between host packets, with a word held at host-out
    host_pause = 1;
    waited = 0;
    while (packet_open && waited < 2000) begin
      host_cycles(1);
      waited++;
    end
    out_stall_run = 60;
    host_cycles(30);
    core_reset_pulse(300.0);
    host_pause = 0;
    send(read_packet(chans[0], REG_TICK_DIVIDER));
    wait_flush_event();
    settle();
    reopen(chans);
    cycles(400);

    // core reset in the middle of a unit packet: only its rest is dropped
    feed_chans.delete();
    settle();
    host_gap_percent = 60;
    send(header_like_unit(chans[1], 200));
    send(read_packet(chans[1], REG_CHANNEL_MODE));
    waited = 0;
    while (!(packet_open && current_packet.kind == PACKET_UNIT && current_word >= 20) && waited < 4000) begin
      host_cycles(1);
      waited++;
    end
    core_reset_pulse(250.0);
    wait_flush_event();
    settle();
    host_gap_percent = 10;
    reopen(chans);
    feed_chans = chans;
    cycles(400);

    // host reset in the middle of a unit packet
    feed_chans.delete();
    settle();
    host_gap_percent = 60;
    send(header_like_unit(chans[2], 200));
    waited = 0;
    while (!(packet_open && current_packet.kind == PACKET_UNIT && current_word >= 20) && waited < 4000) begin
      host_cycles(1);
      waited++;
    end
    out_stall_run = 40;
    host_cycles(10);
    host_reset_pulse(200.0);
    host_gap_percent = 10;
    send(read_packet(chans[2], REG_TX_STATUS));
    send(read_packet(chans[2], REG_TICK_DIVIDER));
    wait_flush_event();
    settle();
    reopen(chans);
    feed_chans = chans;
    cycles(400);

    // bus reset alone while the bus carries data
    #(3.3);
    rst_bp_n = 0;
    #(100.0);
    rst_bp_n = 1;
    cycles(300);
    drain();
    board.final_check(1);
  endtask

  // host resets in mid-traffic
  int flush_chans[$] = '{30, 58, 91, 123, 147, 166, 188, 205, 222};
  int flush_rounds = 3;

  // a host reset with every channel receiving, then host-out held from shortly
  // after the release
  task automatic flush_round(real length, int delay, int stall);
    host_reset_pulse(length, 1);
    cycles(delay);
    out_stall_run = stall;
    wait_flush_event();
    while (out_stall_run > 0)
      host_cycles(1);
  endtask

  // the unit of 67 octets is cut by the host reset once the host has its
  // first two data words, and three units end behind its status word while
  // host-out is held for 30 us
  task automatic flush_cut_report(int c);
    FarEnd far = board.far[c];
    int units;
    int waited = 0;
    far.automatic_traffic = 0;
    while ((far.bits.size() > 16 || board.rx[c].nbits > 0 || board.expected[c].size() > 0 || board.early[c].size() > 0)
           && waited < 4000) begin
      cycles(1);
      waited++;
    end
    units = board.rx[c].units;
    watch(c);
    far.frame(random_octets(65));
    repeat (3)
      far.frame(random_octets($urandom_range(18, 28)));
    while (watch_log[c].size() < 2 && waited < 8000) begin
      cycles(1);
      waited++;
    end
    watched[c] = 0;
    if (waited >= 8000) begin
      fail($sformatf("flush: channel %0d gave no two data words of its unit of 67 octets", c));
      return;
    end

    host_reset_pulse(40.0, 1);
    cycles(100);
    if (!board.rx[c].flush_met || board.rx[c].flush_fate != FLUSH_CUTS || board.rx[c].units != units)
      fail($sformatf("flush: the unit of channel %0d was not open with a word in the host FIFOs at the host reset", c));
    out_stall_run = 1875;
    wait_flush_event();
    while (out_stall_run > 0)
      host_cycles(1);
    if (board.rx[c].units != units + 4)
      fail($sformatf("flush: %0d units of channel %0d ended while host-out was held, expected 4", board.rx[c].units - units,
                     c));
    far.automatic_traffic = 1;
  endtask

  task automatic test_flush();
    power_up();
    bring_up(flush_chans, 18, 78, 1);
    rx_active = flush_chans;
    rx_load = 100;
    burst_max = 3;
    cycles(600);

    flush_cut_report(222);
    cycles(1500);

    repeat (flush_rounds) begin
      cycles($urandom_range(600, 2000));
      flush_round(32.0 + $urandom_range(0, 168), $urandom_range(0, 300), $urandom_range(600, 2500));
      cycles(1500);
    end
    drain();
    board.final_check(1);
    if (board.flush_reports == 0)
      fail("flush: no unit closed by a host reset was reported with STATUS_DROPPED");
    $display("flush %s: %0d units closed by host resets reported with STATUS_DROPPED, %0d of them ahead of EVENT_FLUSH, %0d units dropped",
             test_name, board.flush_reports, board.reports_ahead, board.dropped_units);
  endtask

  // rate switches, with change-backs, over a sweep of phase offsets
  bit probing;
  realtime probe_last;
  realtime probe_shortest = 1.0e9;
  realtime probe_recent[$];
  int probe_changes;
  int switches_done;

  always @(hwy_tx_chan) begin
    if (probing) begin
      automatic realtime now = $realtime;
      if (probe_changes > 0) begin
        automatic realtime interval = now - probe_last;
        if (interval < probe_shortest)
          probe_shortest = interval;
        probe_recent.push_back(interval);
        if (trace)
          $display("trace %0d probe %0.3f", cycle, interval);
        if (probe_recent.size() > 6)
          void'(probe_recent.pop_front());
        if (interval < period_e1 - 0.01)
          fail($sformatf("core_clk rising edges %0.3f ns apart during a rate switch", interval));
      end
      probe_last = now;
      probe_changes++;
    end
  end

  // disabled channels 128 to 255 are requested with a code that changes every
  // 0.2 ns, so hwy_tx_chan changes at every rising edge of core_clk
  task automatic probe_run();
    int code = 0;
    hwy_tx_req = 1;
    while (probing) begin
      #0.2;
      code++;
      hwy_tx_req_chan = 8'(128 + code % 128);
    end
    hwy_tx_req = 0;
  endtask

  function automatic bit probe_steady(real period);
    if (probe_recent.size() < 6)
      return 0;
    foreach (probe_recent[i])
      if (probe_recent[i] < period - 0.02 || probe_recent[i] > period + 0.02)
        return 0;
    return 1;
  endfunction

  task automatic switch_rate(bit target, real offset, real back_after);
    bit final_rate = back_after >= 0 ? !target : target;
    real final_period = final_rate ? period_t1 : period_e1;
    int waited = 0;
    step($sformatf("switch to %0d offset %0.2f back %0.2f", target, offset, back_after));
    hold_traffic();
    cycles(10);
    switching = 1;
    hwy_rx_valid = 0;
    probe_recent.delete();
    probe_changes = 0;
    probing = 1;
    fork
      probe_run();
    join_none
    #(10 * period_t1);
    @(posedge clk_e1);
    #(offset);
    rate_sel = target;
    if (back_after >= 0) begin
      #(back_after);
      rate_sel = !target;
    end

    // a switch stops core_clk for at most about 90 ns; judge the restart after that
    #(120.0);
    probe_recent.delete();
    while (!probe_steady(final_period) && waited < 2000) begin
      #1;
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("core_clk did not settle on %s after a rate switch", final_rate ? "clk_t1" : "clk_e1"));
    probing = 0;
    #(10 * final_period);
    @(negedge final_rate ? clk_t1 : clk_e1);
    rate_now = final_rate;
    #(0.5);
    switching = 0;
    switches_done++;
    step("switch done");
  endtask

  task automatic test_rate_switch();
    int chans[$] = '{90, 91, 92, 93, 94, 95};
    power_up();
    reopen(chans);
    rx_active = chans;
    tx_active = chans;
    rx_load = 90;
    tx_load = 90;
    burst_max = 3;
    feed_chans = chans;
    cycles(400);
    for (int k = 0; k < 8; k++) begin
      real offset = period_e1 * k / 8.0;
      switch_rate(1, offset, -1.0);
      foreach (chans[i])
        quiet[chans[i]] = 0;
      cycles(80);
      switch_rate(0, offset + 0.37, -1.0);
      foreach (chans[i])
        quiet[chans[i]] = 0;
      cycles(80);
      switch_rate(1, offset + 0.61, 0.3 + 1.5 * k);
      foreach (chans[i])
        quiet[chans[i]] = 0;
      cycles(80);
    end
    cycles(250);
    drain();
    board.final_check(1);
    $display("rate_switch %s: %0d switches, shortest core_clk period seen %0.3f ns", test_name, switches_done,
             probe_shortest);
  endtask

  // host packets: registers, malformed packets and disabled channels
  task automatic test_config();
    int hdlc = 2;
    int off = 9;
    int unknown_kinds[$] = '{0, 5, 15};
    HostPacket packet;
    power_up();
    configure(hdlc, MODE_HDLC);
    configure(4, MODE_MTP2, 5'b10_011);
    settle();
    write_register(off, REG_CHANNEL_MODE, MODE_LAPD);
    settle();
    quiet[hdlc] = 0;
    quiet[off] = 0;
    quiet[4] = 0;
    far_traffic(hdlc, 3, 20);
    far_traffic(off, 3, 20);
    rx_active = '{hdlc, off, 4};
    tx_active = '{hdlc, off};
    rx_load = 70;
    tx_load = 70;
    burst_max = 2;
    feed_chans = '{hdlc};

    // register values after reset and after writes
    read_register(0, REG_TICK_DIVIDER);
    read_register(0, REG_TIMEOUT);
    read_register(off, REG_CHANNEL_MODE);
    read_register(4, REG_LINK_CONTROL);
    read_register(4, REG_CHANNEL_MODE);
    write_register(77, REG_TICK_DIVIDER, 32'habcd_1234);
    write_register(0, REG_TIMEOUT, 32'hffff_fff0);
    read_register(3, REG_TICK_DIVIDER);
    read_register(0, REG_TIMEOUT);
    write_register(0, REG_TIMEOUT, 0);
    write_register(4, REG_LINK_CONTROL, 32'hffff_ffe0);
    read_register(4, REG_LINK_CONTROL);
    read_register(4, REG_RX_STATUS);
    read_register(4, REG_TX_STATUS);
    settle();

    // unknown addresses, kinds and commands
    read_register(5, 'h004);
    read_register(5, 'h0ff);
    read_register(5, 'h102);
    write_register(5, 'h010, 32'h1);
    send(command_packet(hdlc, 'h002));
    send(command_packet(hdlc, 'hfff));
    foreach (unknown_kinds[k]) begin
      packet = new;
      packet.kind = unknown_kinds[k];
      packet.chan = 6;
      packet.words.push_back({4'(packet.kind), 12'h000, 8'h00, 8'd6});
      packet.keeps.push_back(4'hf);
      packet.expect_response = 1;
      packet.malformed = 1;
      send(packet);
    end
    settle();

    // word counts that do not match the header
    packet = write_packet(7, REG_LINK_CONTROL, 0);
    void'(packet.words.pop_back());
    void'(packet.keeps.pop_back());
    packet.malformed = 1;
    send(packet);
    packet = write_packet(7, REG_LINK_CONTROL, 0);
    packet.words.push_back(32'h3000_0007);
    packet.keeps.push_back(4'hf);
    packet.malformed = 1;
    send(packet);
    packet = read_packet(7, REG_CHANNEL_MODE);
    packet.words.push_back(32'h3000_0007);
    packet.keeps.push_back(4'hf);
    packet.malformed = 1;
    send(packet);
    packet = command_packet(7, COMMAND_FLUSH_QUEUE);
    packet.words.push_back(32'h3000_0007);
    packet.keeps.push_back(4'hf);
    packet.malformed = 1;
    send(packet);
    read_register(7, REG_CHANNEL_MODE);
    settle();

    // malformed transmit units are discarded and never sent
    send(unit_packet(hdlc, random_octets(2)));
    send(unit_packet(hdlc, random_octets(278)));
    packet = unit_packet(hdlc, random_octets(10));
    packet.words.push_back(32'h1234_5678);
    packet.keeps.push_back(4'hf);
    packet.malformed = 1;
    send(packet);
    packet = unit_packet(hdlc, random_octets(10));
    void'(packet.words.pop_back());
    void'(packet.keeps.pop_back());
    packet.malformed = 1;
    send(packet);
    packet = unit_packet(hdlc, random_octets(10));
    packet.words = packet.words[0:0];
    packet.keeps = packet.keeps[0:0];
    packet.malformed = 1;
    send(packet);
    send(unit_packet(hdlc, random_octets(3)));
    send(unit_packet(hdlc, random_octets(277)));
    read_register(hdlc, REG_CHANNEL_MODE);
    settle();
    cycles(1500);

    // operations wait for idle cycles: none for 3000 cycles
    rx_load = 100;
    tx_load = 100;
    rx_active = '{hdlc, off, 4, 11};
    tx_active = '{hdlc, off, 11};
    read_register(hdlc, REG_LINK_CONTROL);
    write_register(11, REG_CHANNEL_MODE, MODE_HDLC | 4);
    cycles(3000);
    rx_load = 70;
    tx_load = 70;
    settle(1000);
    far_traffic(11, 3, 20);
    cycles(600);
    drain();
    board.final_check(1);
  endtask

  // resets at their minimum lengths (the plan, Reset lengths)
  real core_reset_min = 32.0;
  real host_reset_min = 32.0;
  real bp_reset_min = 26.0;

  task automatic check_alive(int chans[$]);
    wait_flush_event();
    settle();
    reopen(chans);
    foreach (chans[i])
      read_register(chans[i], REG_CHANNEL_MODE);
    settle();
    cycles(150);
  endtask

  task automatic test_reset_length();
    int chans[$] = '{110, 111, 112};
    rst_core_n = 0;
    rst_host_n = 0;
    rst_bp_n = 0;
    #(host_reset_min);
    rst_core_n = 1;
    rst_host_n = 1;
    #(bp_reset_min - host_reset_min + 7.0);
    rst_bp_n = 1;
    core_quiet_until = cycle + 16;
    host_quiet_until = cycle + 16;
    checking = 1;
    board.raise(0, EVENT_FLUSH, 1);
    board.allowed[0] = 7'h7f;
    check_alive(chans);
    rx_active = chans;
    rx_active.push_back(spare_chan);
    tx_active = rx_active;
    rx_load = 80;
    tx_load = 80;
    feed_chans = chans;
    cycles(200);

    // a core reset in each core cycle after a host-in word crosses
    for (int k = 0; k < 6; k++) begin
      int waited = 0;
      feed_chans.delete();
      send(read_packet(chans[k % 3], REG_TX_STATUS));
      while (!(packet_open && current_packet.kind == PACKET_READ) && waited < 400) begin
        host_cycles(1);
        waited++;
      end
      cycles(k);
      #(0.9 * k);
      core_reset_pulse(core_reset_min);
      check_alive(chans);
      feed_chans = chans;
    end

    // a host reset in each host cycle after a response leaves the core
    for (int k = 0; k < 4; k++) begin
      feed_chans.delete();
      read_register(chans[k % 3], REG_RX_STATUS);
      host_cycles(2 + k);
      #(1.3 * k);
      host_reset_pulse(host_reset_min);
      check_alive(chans);
      feed_chans = chans;
    end

    // the bus reset at each phase of clk_bp
    for (int k = 0; k < 4; k++) begin
      @(posedge clk_bp);
      #(period_bp * k / 4.0);
      rst_bp_n = 0;
      #(bp_reset_min);
      rst_bp_n = 1;
      repeat (12) @(posedge clk_bp);
    end

    // all three together
    feed_chans.delete();
    hold_traffic();
    board.flush_started();
    board.core_reset();
    if (packet_open)
      cut_packet(current_packet, 1);
    packet_open = 0;
    s_axis_tvalid = 0;
    rst_core_n = 0;
    rst_host_n = 0;
    rst_bp_n = 0;
    #(host_reset_min);
    rst_core_n = 1;
    rst_host_n = 1;
    rst_bp_n = 1;
    force_access = 1;
    core_quiet_until = cycle + 16;
    host_quiet_until = cycle + 16;
    board.flush_ended(16);
    check_alive(chans);
    feed_chans = chans;
    cycles(300);
    drain();
    board.final_check(1);
    bus_in_test_mode();
  endtask

  // with test_mode at 1 the bus runs on scan_clk and rst_bp_n acts without its
  // synchronizer, so the first word after release leaves at the second edge;
  // the host and core sides are then on scan_clk too, so port checks end here
  task automatic bus_in_test_mode();
    logic [71:0] first_w;
    logic [71:0] first_e;
    step("bus in test mode");
    checking = 0;
    bus_on_scan = 1;
    @(negedge scan_clk);
    test_mode = 1;
    rst_bp_n = 0;
    #1;
    if (bp_e_out !== 0 || bp_w_out !== 0)
      fail("test mode: backplane outputs are not 0 during rst_bp_n");
    @(negedge scan_clk);
    first_w = {8'hc3, 32'($urandom) | 1, 32'($urandom)};
    first_e = {8'h3c, 32'($urandom) | 1, 32'($urandom)};
    bp_w_in = first_w;
    bp_e_in = first_e;
    rst_bp_n = 1;
    @(negedge scan_clk);
    bp_w_in = ~first_w;
    bp_e_in = ~first_e;
    @(posedge scan_clk);
    #1;
    if (bp_e_out !== first_w || bp_w_out !== first_e)
      fail($sformatf("test mode: bp_e_out %018h and bp_w_out %018h two scan_clk edges after rst_bp_n rose, expected %018h and %018h",
                     bp_e_out, bp_w_out, first_w, first_e));
    @(posedge scan_clk);
    #1;
    if (bp_e_out !== ~first_w || bp_w_out !== ~first_e)
      fail("test mode: the bus does not follow scan_clk");
    test_mode = 0;
  endtask

  // retransmission store
  int store_serial;

  // octets 1 to 3 carry the channel and a serial that no other unit has
  function automatic octets_t marked(int c, int length);
    octets_t payload = random_octets(length);
    payload[0] = 8'(c);
    payload[1] = 8'(store_serial);
    payload[2] = 8'(store_serial >> 8);
    store_serial++;
    return payload;
  endfunction

  function automatic void check_own_units(int chans[$], int skip);
    bit seen[int];
    foreach (chans[i])
      foreach (board.tx[chans[i]].sent_units[k]) begin
        octets_t body = board.tx[chans[i]].sent_units[k];
        int serial = {body[skip + 2], body[skip + 1]};
        if (body[skip] != chans[i])
          fail($sformatf("store: channel %0d sent %s, a unit queued on channel %0d", chans[i], hex_of(body),
                         body[skip]));
        else if (seen.exists(serial))
          fail($sformatf("store: channel %0d sent unit %0d a second time (%s)", chans[i], serial, hex_of(body)));
        seen[serial] = 1;
      end
  endfunction

  task automatic wait_queue_sent(int c, int limit = 4000);
    int waited = 0;
    while (board.tx[c].fresh.size() > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("store: channel %0d did not send its queued units in %0d cycles", c, limit));
  endtask

  // one channel at a time, so that a long queue is not spread over many
  // channels' requests. a channel that idles with units queued is failed
  // once and its units are no longer awaited, and a unit that may have
  // been discarded is given a little longer
  task automatic send_out(int chans[$], int limit = 4000);
    foreach (chans[i]) begin
      TxChannel tx = board.tx[chans[i]];
      int idle = tx.idle_units;
      int waited = 0;
      tx_active = '{chans[i]};
      while (tx_has_work(chans[i]) && waited < limit) begin
        cycles(1);
        waited++;
        if (tx.idle_units > idle + 2) begin
          fail($sformatf("store: channel %0d sends flags with %0d units queued, the first %s", chans[i],
                         tx.fresh.size(), hex_of(tx.fresh[0].payload)));
          foreach (tx.fresh[k])
            tx.fresh[k].maybe = 1;
        end
      end
      if (waited >= limit)
        fail($sformatf("store: channel %0d did not send its queued units in %0d cycles", chans[i], limit));
      waited = 0;
      while (board.tx[chans[i]].fresh.size() > 0 && waited < 60) begin
        int left = board.tx[chans[i]].fresh.size();
        cycles(1);
        waited = board.tx[chans[i]].fresh.size() == left ? waited + 1 : 0;
      end
    end
    tx_active.delete();
  endtask

  int probes_missed;

  task automatic discard_probe(int c, octets_t payload, bit kept, string what, int free);
    int earlier = board.discard_words[c];
    send(unit_packet(c, payload));
    settle();
    cycles(400);
    if ((board.discard_words[c] == earlier) != kept) begin
      string outcome = "taken";
      if (kept)
        outcome = "discarded";
      fail($sformatf("store: %s of %0d octets on channel %0d with %0d segments free was %s", what, payload.size(), c,
                     free, outcome));
      probes_missed++;
    end
  endtask

  // a unit for a parked channel meets the release of one of the sender's
  // units in a full store, the packet and the sender's requests starting
  // offset cycles apart. a top-up unit of the sender then fills the store
  // again, whichever of the two was taken
  task automatic reuse_trial(int sender, int arriving, int offset, int length);
    HostPacket packet = unit_packet(arriving, marked(arriving, $urandom_range(3, 32)));
    int sent = board.tx[sender].units_checked;
    int waited = 0;
    step($sformatf("reuse trial: channel %0d sends, channel %0d queues, offset %0d", sender, arriving, offset));
    if (offset < 0) begin
      send(packet);
      cycles(-offset);
      tx_active = '{sender};
    end else begin
      tx_active = '{sender};
      cycles(offset);
      send(packet);
    end
    while (board.tx[sender].units_checked == sent && waited < 400) begin
      cycles(1);
      waited++;
    end
    tx_active.delete();
    if (waited >= 400)
      fail($sformatf("store: channel %0d sent no unit in 400 cycles", sender));
    send(unit_packet(sender, marked(sender, length)));
    settle();
  endtask

  // a segment released into a full store goes to the next unit
  task automatic store_reuse();
    int sender = 20;
    int holder = 21;
    int spare = 22;
    int arriving[$];
    int chans[$];
    // the sender's requests run on for some ten cycles after its unit has
    // been decoded, and a unit that short can be sent whole in them, which
    // frees a second segment and leaves the store open for the next trial
    int length = $urandom_range(12, 32);
    int trial_chan[$];
    int trial_discards[$];
    longint trial_cycle[$];
    int trial_offset[$];
    int crossing;
    int turn = 0;
    int spare_before;
    for (int c = 100; c < 116; c++)
      arriving.push_back(c);
    chans = arriving;
    chans.push_back(sender);
    chans.push_back(holder);
    foreach (chans[i])
      configure(chans[i], MODE_HDLC);
    configure(spare, MODE_HDLC);
    settle();
    foreach (chans[i]) begin
      quiet[chans[i]] = 0;
      board.tx[chans[i]].log_sent = 1;
      board.parked[chans[i]] = chans[i] != sender;
    end
    quiet[spare] = 0;
    board.tx[spare].log_sent = 1;
    tx_load = 100;
    burst_max = 1;

    // the sender's units take the low segments, the holder's the rest
    repeat (64)
      send(unit_packet(sender, marked(sender, length)));
    repeat (64)
      send(unit_packet(holder, marked(holder, $urandom_range(3, 32))));
    settle();
    cycles(UNIT_READY);
    if (board.pool_upper() != 128)
      fail($sformatf("store: bench filled %0d segments, not 128", board.pool_upper()));

    // the first sweep moves the packet one cycle at a time from ahead of the
    // release until units are taken, and the others cover ten offsets around
    // that crossing. an outcome is read from the event words 450 cycles on,
    // once a discard has certainly been reported
    for (int sweep = 0; sweep < 6; sweep++) begin
      int discarded = 0;
      int taken_after = 0;
      int offset = sweep == 0 ? -16 : crossing - 5;
      int last = sweep == 0 ? 80 : crossing + 5;
      trial_chan.delete();
      trial_discards.delete();
      trial_cycle.delete();
      trial_offset.delete();
      while (offset < last && !(sweep == 0 && taken_after >= 3)) begin
        int c = arriving[turn % arriving.size()];
        turn++;
        trial_chan.push_back(c);
        trial_discards.push_back(board.discard_words[c]);
        trial_cycle.push_back(cycle);
        trial_offset.push_back(offset);
        reuse_trial(sender, c, offset, length);
        offset++;
        if (offset == last)
          cycles(450);
        while (trial_cycle.size() > 0 && trial_cycle[0] + 450 < cycle) begin
          bit taken = board.discard_words[trial_chan[0]] == trial_discards[0];
          if (trace)
            $display("trace %0d step reuse sweep %0d offset %0d: %0d", cycle, sweep, trial_offset[0], taken);
          if (!taken) begin
            discarded++;
          end else if (discarded > 0) begin
            if (sweep == 0 && taken_after == 0)
              crossing = trial_offset[0];
            taken_after++;
          end
          void'(trial_chan.pop_front());
          void'(trial_discards.pop_front());
          void'(trial_cycle.pop_front());
          void'(trial_offset.pop_front());
        end
      end
      if (discarded == 0 || taken_after == 0)
        fail($sformatf("store: sweep %0d did not cross the release (%0d units discarded, %0d taken after)", sweep,
                       discarded, taken_after));
    end

    // every unit goes out on its own channel, the holder's included
    foreach (chans[i])
      board.parked[chans[i]] = 0;
    send_out(chans);
    drain(2000);
    check_own_units(chans, 0);

    // the store counts 128 free segments again: 128 units are taken, the next is not
    cycles(RELEASE_DONE);
    tx_active.delete();
    spare_before = board.discard_words[spare];
    board.parked[spare] = 1;
    repeat (128)
      send(unit_packet(spare, marked(spare, $urandom_range(3, 32))));
    settle();
    cycles(400);
    if (board.discard_words[spare] != spare_before)
      fail("store: a unit of the 128 that fill the empty store was discarded");
    discard_probe(spare, marked(spare, 3), 0, "the unit after 128", 0);
    board.parked[spare] = 0;
    send_out('{spare});
    drain(2000);
    check_own_units('{spare}, 0);
  endtask

  // unnumbered units released once sent, behind an unacknowledged I frame
  task automatic store_unnumbered_release();
    int lapd = 30;
    int holder = 31;
    logic [7:0] supervisory[$] = '{8'h01, 8'h05, 8'h09};
    logic [7:0] unnumbered[$] = '{8'h03, 8'h13, 8'h0f, 8'h1f, 8'h43, 8'h53, 8'h63, 8'h73};
    int earlier;
    int resent = 0;
    FarEnd far = board.far[lapd];
    configure(lapd, MODE_LAPD);
    configure(holder, MODE_HDLC);
    settle();
    quiet[lapd] = 0;
    quiet[holder] = 0;
    board.tx[lapd].log_sent = 1;
    far.auto_ack = 0;
    rx_active = '{lapd};
    tx_active = '{lapd};
    rx_load = 50;
    tx_load = 100;

    send(unit_packet(lapd, lapd_queued(lapd, 8'h00, $urandom_range(1, 28))));
    wait_until_sent(lapd, 1);
    for (int i = 0; i < 127; i++)
      if ($urandom_range(0, 1))
        send(unit_packet(lapd, lapd_queued(lapd, supervisory[$urandom_range(0, 2)], 0)));
      else
        send(unit_packet(lapd, lapd_queued(lapd, unnumbered[$urandom_range(0, 7)], $urandom_range(0, 29))));
    settle();
    wait_until_sent(lapd, 1);
    if (board.tx[lapd].unacked_count() != 1)
      fail($sformatf("store: %0d I frames unacknowledged, expected 1", board.tx[lapd].unacked_count()));

    // only the I frame holds a segment now
    cycles(RELEASE_DONE);
    earlier = board.discard_words[holder];
    send(unit_packet(holder, random_octets($urandom_range(33, 63))));
    settle();
    cycles(400);

    // a discarded unit is failed here and no longer awaited, so that the
    // flags sent in its place do not fail every byte
    if (board.discard_words[holder] != earlier) begin
      fail($sformatf("store: a unit of 2 segments on channel %0d was discarded behind 127 unnumbered frames sent",
                     holder));
      foreach (board.tx[holder].fresh[i])
        board.tx[holder].fresh[i].maybe = 1;
    end
    read_register(holder, REG_TX_STATUS);
    settle();

    // a REJ resends the I frame alone
    far.frame(far.lapd_s(2));
    cycles(300);
    wait_until_sent(lapd, 1);
    far.vr = 1;
    far.auto_ack = 1;
    far.frame(far.lapd_s(0));
    wait_until_acked(lapd);
    foreach (board.tx[lapd].sent_units[i])
      if (board.tx[lapd].sent_units[i][2][0] == 0)
        resent++;
    if (resent != 2)
      fail($sformatf("store: channel %0d sent %0d I frames, expected the one I frame and its retransmission", lapd,
                     resent));
    tx_active = '{lapd, holder};
    drain(2000);
  endtask

  // the reserve at its edge
  task automatic store_reserve_edge();
    int hdlc = 50;
    int lapd = 51;
    int mtp2 = 52;
    int chans[$] = '{50, 51, 52};
    configure(hdlc, MODE_HDLC);
    configure(lapd, MODE_LAPD);
    configure(mtp2, MODE_MTP2, 0);
    settle();
    foreach (chans[i]) begin
      quiet[chans[i]] = 0;
      board.parked[chans[i]] = 1;
    end
    rx_active.delete();
    tx_active.delete();

    probes_missed = 0;
    repeat (14)
      send(unit_packet(hdlc, random_octets(256)));
    repeat (6)
      send(unit_packet(hdlc, random_octets($urandom_range(3, 32))));
    discard_probe(lapd, lapd_queued(lapd, 8'h00, $urandom_range(29, 60)), 1, "an I frame of 2 segments", 10);
    discard_probe(mtp2, random_octets($urandom_range(3, 32)), 0, "an MSU of 1 segment", 8);
    discard_probe(lapd, lapd_queued(lapd, 8'h00, $urandom_range(0, 28)), 0, "an I frame of 1 segment", 8);
    discard_probe(hdlc, random_octets($urandom_range(225, 256)), 1, "a unit of 8 segments", 8);
    discard_probe(hdlc, random_octets($urandom_range(3, 32)), 0, "a unit of 1 segment", 0);

    send(command_packet(hdlc, COMMAND_FLUSH_QUEUE));
    settle();
    cycles(RELEASE_DONE);
    repeat (14)
      send(unit_packet(hdlc, random_octets(256)));
    repeat (5)
      send(unit_packet(hdlc, random_octets($urandom_range(3, 32))));
    discard_probe(mtp2, random_octets($urandom_range(3, 32)), 1, "an MSU of 1 segment", 9);
    discard_probe(lapd, lapd_queued(lapd, 8'h00, $urandom_range(0, 28)), 0, "an I frame of 1 segment", 8);
    discard_probe(lapd, lapd_queued(lapd, 8'h03, $urandom_range(222, 253)), 1, "a U frame of 8 segments", 8);
    discard_probe(lapd, lapd_queued(lapd, 8'h01, 0), 0, "an S frame", 0);

    // the queues are checked on the highway when every probe went as
    // expected, and flushed otherwise, because the model then holds other units
    foreach (chans[i])
      board.parked[chans[i]] = 0;
    if (probes_missed > 0) begin
      foreach (chans[i])
        send(command_packet(chans[i], COMMAND_FLUSH_QUEUE));
      settle();
    end
    rx_active = '{lapd, mtp2};
    rx_load = 50;
    send_out(chans);
    drain(2000);
  endtask

  // two LAPD channels back to back, one queueing I frames into the whole
  // store while the other's host acknowledges them with RR frames
  task automatic store_reserve_loop();
    int a = 40;
    int b = 41;
    int rr_frames = 0;
    int iframes = 0;
    configure(a, MODE_LAPD);
    configure(b, MODE_LAPD);
    settle();
    looped[a] = 1;
    looped[b] = 1;
    loop_peer[a] = b;
    loop_peer[b] = a;
    loop_receivers = '{a, b};
    quiet[a] = 0;
    quiet[b] = 0;
    board.tx[a].log_sent = 1;
    board.tx[b].log_sent = 1;
    rx_active.delete();
    tx_active = '{a, a, a, b};
    tx_load = 100;

    for (int i = 0; i < 128; i++) begin
      octets_t info = marked(a, 20);
      octets_t frame = lapd_queued(a, 8'h00, 0);
      foreach (info[k])
        frame.push_back(info[k]);
      send(unit_packet(a, frame));
    end
    settle();

    // b's requests wait while its RR frame may still be discarded, so that a
    // discarded frame is failed once and then no longer awaited
    while ((board.tx[a].unacked_count() > 0 || board.tx[a].fresh.size() > 0) && rr_frames < 8) begin
      int earlier = board.discard_words[b];
      cycles($urandom_range(500, 700));
      tx_active = '{a};
      send(unit_packet(b, lapd_queued(b, 8'h01, 0)));
      settle();
      cycles(400);
      if (board.discard_words[b] != earlier) begin
        fail($sformatf("store: RR frame %0d of channel %0d discarded", rr_frames, b));
        foreach (board.tx[b].fresh[i])
          board.tx[b].fresh[i].maybe = 1;
      end
      tx_active = '{a, a, a, b};
      rr_frames++;
    end
    wait_until_acked(a, 3000);
    if (board.discard_words[a] == 0)
      fail($sformatf("store: no I frame of channel %0d discarded with the store full", a));
    foreach (board.tx[a].sent_units[i])
      if (board.tx[a].sent_units[i][2][0] == 0)
        iframes++;
    if (iframes != 128 - POOL_RESERVE)
      fail($sformatf("store: channel %0d sent %0d I frames, expected %0d", a, iframes, 128 - POOL_RESERVE));
    check_own_units('{a}, 4);
    tx_active = '{a, b};
    drain(2000);
    loop_receivers.delete();
    looped[a] = 0;
    looped[b] = 0;
  endtask

  task automatic store_core_reset();
    core_reset_pulse(300.0);
    wait_flush_event();
    settle();
    rx_active.delete();
    tx_active.delete();
    cycles(RELEASE_DONE);
  endtask

  task automatic test_store();
    power_up();
    store_reuse();
    store_core_reset();
    store_unnumbered_release();
    store_core_reset();
    store_reserve_edge();
    store_reserve_loop();
    board.final_check(1);
  endtask

  // retransmission requests, time-outs and flushed numbers
  typedef int slots_t[$];

  int resend_mtp2 = 90;
  int resend_lapd = 91;
  int resend_spare = 92;
  int resend_rounds = 8;
  string resend_part;

  // a request or byte of one channel in every gap cycles, none in between
  function automatic slots_t one_in(int c, int gap);
    slots_t slots;
    slots.push_back(c);
    repeat (gap - 1)
      slots.push_back(-1);
    return slots;
  endfunction

  function automatic bit part_selected(string name);
    return resend_part == "" || resend_part == name;
  endfunction

  task automatic wait_resent(int c, int count, int limit, string what);
    int waited = 0;
    while (board.tx[c].resent < count && waited < limit) begin
      cycles(10);
      waited += 10;
    end
    if (board.tx[c].resent < count)
      fail($sformatf("channel %0d: %s", c, what));
  endtask

  task automatic wait_timeouts(int c, int count, int limit, string what);
    int waited = 0;
    while (board.tx[c].timeouts < count && waited < limit) begin
      cycles(10);
      waited += 10;
    end
    if (board.tx[c].timeouts < count)
      fail($sformatf("channel %0d: %s (%0d time-outs)", c, what, board.tx[c].timeouts));
  endtask

  task automatic set_timer(int divider, int ticks);
    write_register(0, REG_TICK_DIVIDER, divider);
    write_register(0, REG_TIMEOUT, ticks);
    settle();
  endtask

  // two negative acknowledgements (BIB 1, 0, 1) while one MSU is on the line
  task automatic resend_nack();
    int c = resend_mtp2;
    FarEnd far = board.far[c];
    tx_pattern = '{resend_mtp2, resend_lapd, resend_spare};
    rx_pattern = '{resend_mtp2};
    for (int round = 0; round < resend_rounds; round++) begin
      int prior = board.tx[c].resent;
      int between = $urandom_range(0, 11);
      int waited = 0;
      step($sformatf("two negative acknowledgements, round %0d, %0d flags apart", round, between));
      far.auto_ack = 0;
      send(unit_packet(c, random_octets(32)));
      while (!(board.tx[c].octets.size() >= 3 && board.tx[c].octets[2][5:0] != 0) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      repeat (2) begin
        far.bib = !far.bib;
        far.frame($urandom_range(0, 1) ? far.msu(random_octets(4)) : far.fisu());
        far.flags(between);
      end
      wait_resent(c, prior + 1, 2000, "MSU not resent after two negative acknowledgements");
      cycles(300);
      if (board.tx[c].resent != prior + 1)
        fail($sformatf("channel %0d: MSU resent %0d times after two negative acknowledgements", c,
                       board.tx[c].resent - prior));
      far.bsn = board.tx[c].highest;
      far.auto_ack = 1;
      wait_until_acked(c);
    end
  endtask

  // the same REJ twice while the third of three I frames is on the line
  task automatic resend_reject();
    int c = resend_lapd;
    FarEnd far = board.far[c];
    tx_pattern = '{resend_lapd, resend_mtp2, resend_spare, -1, -1};
    rx_pattern = '{resend_lapd};
    for (int round = 0; round < resend_rounds; round++) begin
      int base = board.tx[c].highest;
      int skip = $urandom_range(0, 1);
      int between = $urandom_range(0, 50);
      int prior = board.tx[c].resent;
      int waited = 0;
      step($sformatf("two REJ with N(R) %0d, round %0d, %0d flags apart", (base + skip) & 127, round, between));
      far.auto_ack = 0;
      repeat (3)
        send(unit_packet(c, lapd_queued(c, 8'h00, $urandom_range(20, 50))));
      while (!(board.tx[c].unacked_count() == 2 && board.tx[c].octets.size() >= 1) && waited < 3000) begin
        cycles(1);
        waited++;
      end
      far.vr = (base + skip) & 127;
      far.frame(far.lapd_s(2));
      far.flags(between);
      far.frame(far.lapd_s(2));
      wait_resent(c, prior + 3 - skip, 3000, "I frames not resent after two REJ");
      cycles(300);
      if (board.tx[c].resent != prior + 3 - skip)
        fail($sformatf("channel %0d: %0d I frames resent after two REJ, expected %0d", c,
                       board.tx[c].resent - prior, 3 - skip));
      far.vr = board.tx[c].highest;
      far.auto_ack = 1;
      far.frame(far.lapd_s(0));
      wait_until_acked(c);
    end
  endtask

  // a time-out shorter than the gap between requests, on a LAPD and an MTP2
  // channel in a rotation of 40 with no idle slot
  task automatic resend_lapd_timeout();
    int chans[$] = '{resend_lapd, resend_mtp2};
    slots_t rotation = '{resend_lapd, resend_mtp2};
    int earlier[2];
    for (int i = 0; i < 38; i++)
      rotation.push_back(200 + i);
    set_timer(9, 3);
    tx_pattern = rotation;
    rx_pattern = '{-1};
    foreach (chans[i]) begin
      board.far[chans[i]].auto_ack = 0;
      earlier[i] = board.tx[chans[i]].timeouts;
    end
    repeat (3) begin
      send(unit_packet(resend_lapd, lapd_queued(resend_lapd, 8'h00, $urandom_range(2, 12))));
      send(unit_packet(resend_mtp2, random_octets($urandom_range(3, 12))));
    end
    cycles(6000);
    foreach (chans[i])
      if (board.tx[chans[i]].timeouts < earlier[i] + 4)
        fail($sformatf("channel %0d: %0d time-outs in 6000 cycles, expected one after every unit", chans[i],
                       board.tx[chans[i]].timeouts - earlier[i]));
    set_timer(9, 0);
    board.far[resend_lapd].vr = board.tx[resend_lapd].highest;
    board.far[resend_lapd].frame(board.far[resend_lapd].lapd_s(0));
    board.far[resend_mtp2].bsn = board.tx[resend_mtp2].highest;
    rx_pattern = '{resend_lapd, resend_mtp2};
    foreach (chans[i])
      board.far[chans[i]].auto_ack = 1;
    foreach (chans[i]) begin
      wait_until_sent(chans[i], 0);
      wait_until_acked(chans[i]);
    end
  endtask

  // time-outs with many ticks between two flags of the channel
  task automatic resend_long_msu();
    int c = resend_mtp2;
    FarEnd far = board.far[c];
    int prior;
    step("time-out over a long MSU, a tick every request");
    tx_pattern = one_in(c, 16);
    rx_pattern = one_in(c, 16);
    set_timer(15, 15);
    far.auto_ack = 0;
    prior = board.tx[c].timeouts;
    send(unit_packet(c, random_octets(3)));
    send(unit_packet(c, random_octets(277)));
    wait_timeouts(c, prior + 2, 16000, "MSU 0 not resent after the long MSU");
    far.bsn = board.tx[c].highest;
    far.auto_ack = 1;
    wait_until_acked(c);
  endtask

  task automatic resend_fast_ticks();
    int c = resend_mtp2;
    FarEnd far = board.far[c];
    int prior;
    step("time-out with eight ticks a request");
    tx_pattern = one_in(c, 48);
    rx_pattern = one_in(c, 48);
    set_timer(5, 12);
    far.auto_ack = 0;
    prior = board.tx[c].timeouts;
    send(unit_packet(c, random_octets($urandom_range(3, 12))));
    wait_timeouts(c, prior + 3, 6000, "MSU not resent after its time-out");
    far.bsn = board.tx[c].highest;
    far.auto_ack = 1;
    wait_until_acked(c);
  endtask

  // one tick at most between two flags, so that the timer's start alone decides
  task automatic resend_ack_restart();
    int c = resend_mtp2;
    FarEnd far = board.far[c];
    int prior;
    step("acknowledgement of the oldest MSU restarts the timer");
    tx_pattern = one_in(c, 16);
    rx_pattern = one_in(c, 2);
    set_timer(127, 6);
    far.auto_ack = 0;
    prior = board.tx[c].timeouts;
    repeat (2)
      send(unit_packet(c, random_octets(3)));
    wait_until_sent(c, 2);
    cycles(250);
    far.bsn = board.tx[c].unacked[0].number;
    wait_timeouts(c, prior + 1, 2000, "second MSU not resent after its time-out");
    far.bsn = board.tx[c].highest;
    far.auto_ack = 1;
    wait_until_acked(c);
    set_timer(127, 0);
  endtask

  // FLUSH_QUEUE with 120 numbers unacknowledged, the most that the store's
  // reserve leaves to numbered units. seven more units fill the window of 127
  // with the flushed numbers, and three after them wait until the far end
  // acknowledges the flushed ones
  task automatic flush_window(int c);
    FarEnd far = board.far[c];
    bit lapd = board.tx[c].mode == MODE_LAPD;
    int flushed;
    int full;
    step($sformatf("FLUSH_QUEUE with 120 unacknowledged on channel %0d", c));
    tx_pattern = '{c};
    rx_pattern = '{c, -1, -1, -1};
    far.auto_ack = 0;
    cycles(RELEASE_DONE);
    repeat (128 - POOL_RESERVE)
      send(unit_packet(c, lapd ? lapd_queued(c, 8'h00, 1) : random_octets(3)));
    wait_until_sent(c, 128 - POOL_RESERVE);
    send(command_packet(c, COMMAND_FLUSH_QUEUE));
    settle();
    cycles(RELEASE_DONE);
    flushed = board.tx[c].highest;

    step($sformatf("seven units fill the window of channel %0d", c));
    repeat (127 - (128 - POOL_RESERVE))
      send(unit_packet(c, lapd ? lapd_queued(c, 8'h00, 1) : random_octets(3)));
    wait_until_sent(c, 127);
    full = board.tx[c].highest;
    if (full != ((flushed + 127 - (128 - POOL_RESERVE)) & 127))
      fail($sformatf("channel %0d: highest number %0d with the window full, expected %0d", c, full,
                     (flushed + 127 - (128 - POOL_RESERVE)) & 127));

    step($sformatf("three units wait behind the flushed numbers of channel %0d", c));
    repeat (3)
      send(unit_packet(c, lapd ? lapd_queued(c, 8'h00, 2) : random_octets(5)));
    settle();
    cycles(UNIT_READY + 600);
    if (board.tx[c].highest != full)
      fail($sformatf("channel %0d: new units sent while 127 numbers, 120 of them flushed, were unacknowledged", c));

    // acknowledge the flushed numbers alone; the window then takes the three
    if (lapd) begin
      far.vr = flushed;
      far.frame(far.lapd_s(0));
    end else begin
      far.bsn = flushed;
    end
    wait_until_sent(c, 127 - (128 - POOL_RESERVE) + 3);
    if (board.tx[c].highest != ((full + 3) & 127))
      fail($sformatf("channel %0d: highest number %0d after the flushed numbers were acknowledged, expected %0d", c,
                     board.tx[c].highest, (full + 3) & 127));
    if (lapd) begin
      far.vr = board.tx[c].highest;
      far.frame(far.lapd_s(0));
    end else begin
      far.bsn = board.tx[c].highest;
    end
    far.auto_ack = 1;
    wait_until_acked(c);
  endtask

  // time-outs after FLUSH_QUEUE resend the units queued since
  task automatic flush_timeouts();
    int c = resend_mtp2;
    FarEnd far = board.far[c];
    int prior;
    step("time-outs behind flushed numbers");
    tx_pattern = '{c, -1};
    rx_pattern = '{c, -1, -1, -1};
    far.auto_ack = 0;
    repeat (3)
      send(unit_packet(c, random_octets(4)));
    wait_until_sent(c, 3);
    send(command_packet(c, COMMAND_FLUSH_QUEUE));
    settle();
    cycles(RELEASE_DONE);
    set_timer(49, 6);
    prior = board.tx[c].timeouts;
    repeat (2)
      send(unit_packet(c, random_octets(4)));
    wait_timeouts(c, prior + 2, 3000, "units queued after FLUSH_QUEUE not resent on time-outs");
    set_timer(49, 0);
    far.bsn = board.tx[c].highest;
    far.auto_ack = 1;
    wait_until_acked(c);
  endtask

  task automatic test_resend();
    int chans[$] = '{resend_mtp2, resend_lapd, resend_spare};
    void'($value$plusargs("part=%s", resend_part));
    power_up();
    set_timer(99, 0);
    configure(resend_mtp2, MODE_MTP2, 0);
    configure(resend_lapd, MODE_LAPD);
    configure(resend_spare, MODE_HDLC);
    settle();
    foreach (chans[i])
      quiet[chans[i]] = 0;
    if (part_selected("nack"))
      resend_nack();
    if (part_selected("reject"))
      resend_reject();
    if (part_selected("lapd_timeout"))
      resend_lapd_timeout();
    if (part_selected("long_msu"))
      resend_long_msu();
    if (part_selected("fast_ticks"))
      resend_fast_ticks();
    if (part_selected("ack_restart"))
      resend_ack_restart();
    if (part_selected("flush_mtp2"))
      flush_window(resend_mtp2);
    if (part_selected("flush_lapd"))
      flush_window(resend_lapd);
    if (part_selected("flush_timeouts"))
      flush_timeouts();
    tx_pattern = '{resend_mtp2, resend_lapd, resend_spare};
    rx_pattern = '{resend_mtp2, resend_lapd};
    drain();
    board.final_check(1);
  endtask

  // configuration writes that meet traffic

  // words that a watched channel must give after its CHANNEL_MODE write
  logic [37:0] new_words[256][$];

  function automatic string mode_name(int mode);
    case (mode)
      MODE_MTP2: return "MTP2";
      MODE_LAPD: return "LAPD";
      default: return "transparent";
    endcase
  endfunction

  function automatic void watch(int c);
    watched[c] = 1;
    watch_log[c].delete();
    new_words[c].delete();
  endfunction

  function automatic void good_unit(int c, octets_t body);
    octets_t octets = with_fcs(body);
    int n = octets.size();
    logic [31:0] trail = 0;
    logic [3:0] keep = keep_of(n % 4);
    board.far[c].frame(body);
    for (int i = 0; i + 4 <= n; i += 4)
      new_words[c].push_back({2'(WORD_DATA), 4'hf, octets[i + 3], octets[i + 2], octets[i + 1], octets[i]});
    for (int i = n - n % 4; i < n; i++)
      trail[8 * (i % 4) +: 8] = octets[i];
    new_words[c].push_back({2'(WORD_STATUS), 1'b1, keep[2:0], trail});
  endfunction

  function automatic bit same_word(logic [37:0] got, logic [37:0] want);
    if (got[37:32] !== want[37:32])
      return 0;
    if (want[37:36] == WORD_DATA)
      return got[31:0] === want[31:0];
    if (got[31:24] !== want[31:24])
      return 0;
    for (int i = 0; i < 3; i++)
      if (want[32 + i] && got[8 * i +: 8] !== want[8 * i +: 8])
        return 0;
    return 1;
  endfunction

  // since the watch began: data words of the unit that the write met, one
  // status word that closes it, then exactly the units of the new mode
  function automatic void check_closed(int c, bit aborted, int old_octets);
    int start = watch_log[c].size() - new_words[c].size();
    logic [37:0] closing;
    watched[c] = 0;
    if (start < 1) begin
      fail($sformatf("channel %0d: %0d words in all, fewer than the status word of the unit met by the CHANNEL_MODE write and the %0d words of the units after it",
                     c, watch_log[c].size(), new_words[c].size()));
      return;
    end
    foreach (new_words[c][i])
      if (!same_word(watch_log[c][start + i], new_words[c][i])) begin
        fail($sformatf("channel %0d: word %0d of the units after the CHANNEL_MODE write is %h, expected %h", c, i,
                       watch_log[c][start + i], new_words[c][i]));
        return;
      end
    closing = watch_log[c][start - 1];
    if (closing[37:36] != WORD_STATUS) begin
      fail($sformatf("channel %0d: data word %08h just before the first unit after the CHANNEL_MODE write, so the unit that the write met was never closed",
                     c, closing[31:0]));
      return;
    end
    if (closing[24 + FLAG_ABORT] !== aborted)
      fail($sformatf("channel %0d: the unit met by the CHANNEL_MODE write closed with status %08h, STATUS_ABORT expected %0d", c,
                     closing[31:0], aborted));
    for (int i = 0; i < start - 1; i++)
      if (watch_log[c][i][37:36] != WORD_DATA) begin
        fail($sformatf("channel %0d: status word %08h ahead of the one that closes the unit met by the CHANNEL_MODE write", c,
                       watch_log[c][i][31:0]));
        return;
      end
    if (start - 1 > old_octets / 4)
      fail($sformatf("channel %0d: %0d data words for a unit of %0d octets before the CHANNEL_MODE write", c, start - 1,
                     old_octets));
  endfunction

  task automatic wait_octets(int c, int count);
    int waited = 0;
    while (board.rx[c].octets.size() < count && waited < 8000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 8000)
      fail($sformatf("channel %0d: %0d octets never received", c, count));
  endtask

  // twelve transparent channels while host-out is stalled. one channel's unit
  // closes behind the full FIFO, so its status word is held, and another's
  // stops at the byte that finishes a data word, which is held as well. each
  // then gets a CHANNEL_MODE write
  task automatic reinit_held();
    int chans[$];
    int closed;
    int open;
    int closed_octets;
    int open_octets;
    int units;
    int waited;
    int targets[$];
    for (int c = 140; c < 152; c++) begin
      chans.push_back(c);
      configure(c, MODE_HDLC);
    end
    settle();
    closed = chans[$urandom_range(0, 5)];
    open = chans[$urandom_range(6, 11)];
    foreach (chans[i]) begin
      quiet[chans[i]] = 0;
      if (chans[i] != closed && chans[i] != open)
        far_traffic(chans[i], 100, 200);
    end
    rx_pattern = chans;
    pattern_index = 0;
    watch(closed);
    watch(open);
    cycles(200);

    // the open unit pauses part-way while host-out drains
    board.far[open].frame(random_octets($urandom_range(100, 200)));
    wait_octets(open, $urandom_range(8, 40));
    quiet[open] = 1;
    cycles(100);

    // host-out stalls and fills
    step("host-out stalled");
    out_stall_run = 1000000;
    host_cycles($urandom_range(0, 200));
    units = board.rx[closed].units;
    closed_octets = $urandom_range(100, 200);
    board.far[closed].frame(random_octets(closed_octets - 2));
    cycles(400);
    stop_at_word[open] = 1;
    quiet[open] = 0;
    waited = 0;
    while ((!quiet[open] || board.rx[closed].units == units) && waited < 8000) begin
      cycles(10);
      waited += 10;
    end
    if (waited >= 8000)
      fail("held words: the scripted units did not reach their end");
    cycles(40);
    quiet[closed] = 1;
    open_octets = board.rx[open].octets.size();
    cycles(20);

    step("CHANNEL_MODE writes with words held");
    targets = '{closed, open};
    targets.shuffle();
    foreach (targets[i])
      write_register(targets[i], REG_CHANNEL_MODE, MODE_HDLC | 4);
    cycles(300);
    out_stall_run = 0;
    settle();

    // three good units each under the new mode
    foreach (targets[i]) begin
      quiet[targets[i]] = 0;
      repeat (3)
        good_unit(targets[i], random_octets($urandom_range(6, 35)));
    end
    play_out(targets);
    drain();
    check_closed(closed, 0, closed_octets);
    check_closed(open, 1, open_octets);
  endtask

  // an MTP2 channel without back-pressure, its unit open with its first data
  // word already sent
  task automatic reinit_open_mtp2();
    int c = 152;
    int cut_octets;
    FarEnd far = board.far[c];
    configure(c, MODE_MTP2, 0);
    settle();
    far.idle_fill = 0;
    quiet[c] = 0;
    rx_pattern = '{c, -1, -1};
    pattern_index = 0;
    cycles(100);
    watch(c);
    far.frame(far.msu(random_octets($urandom_range(20, 60))));
    wait_octets(c, $urandom_range(5, 24));
    quiet[c] = 1;
    cycles(60);
    cut_octets = board.rx[c].octets.size();
    step("CHANNEL_MODE write in an open MSU");
    write_register(c, REG_CHANNEL_MODE, MODE_MTP2 | 4);
    settle();
    quiet[c] = 0;
    repeat (3)
      good_unit(c, far.msu(random_octets($urandom_range(3, 32))));
    play_out('{c});
    drain();
    check_closed(c, 1, cut_octets);
  endtask

  // one write to an enabled channel whose stream is fill, with the channel
  // requested in bursts of one to four cycles every 1 to 25 cycles. every
  // unit from the write until the channel's own unit must be the FISU of an
  // initialized MTP2 channel, and under MTP2 at least one must come
  task automatic reinit_trial(int c, int mode, int fillers[$]);
    int from = board.tx[c].mode;
    int burst = $urandom_range(1, 4);
    int spacing[$] = '{0, 1, 2, 3, 5, 8, 13, 21};
    int gap = spacing[$urandom_range(0, spacing.size() - 1)];
    string own = "";
    bit own_sent = 0;
    int fisus = 0;
    int waited = 0;
    tx_pattern.delete();
    rx_pattern.delete();
    repeat (burst)
      tx_pattern.push_back(c);
    repeat (gap)
      tx_pattern.push_back($urandom_range(0, 7) == 0 ? -1 : fillers[$urandom_range(0, fillers.size() - 1)]);
    rx_pattern.push_back(c);
    repeat ($urandom_range(0, 6))
      rx_pattern.push_back(fillers[$urandom_range(0, fillers.size() - 1)]);
    pattern_index = 0;
    cycles($urandom_range(40, 120));
    step($sformatf("channel %0d from %s to %s, %0d requests every %0d cycles", c, mode_name(from), mode_name(mode),
                   burst, burst + gap));
    board.tx[c].unit_log.delete();
    board.tx[c].logging = 1;
    write_register(c, REG_CHANNEL_MODE, mode | 4);
    if (mode != MODE_MTP2) begin
      octets_t payload = mode == MODE_LAPD ? lapd_queued(c, 8'h03, $urandom_range(1, 12))
                                           : random_octets($urandom_range(3, 16));
      send(unit_packet(c, payload));
      own = hex_of(payload);
    end
    settle();

    while (waited < 4000 && (mode == MODE_MTP2 ? board.tx[c].unit_log.size() < 3 : !own_sent)) begin
      cycles(20);
      waited += 20;
      foreach (board.tx[c].unit_log[i])
        if (board.tx[c].unit_log[i] == own)
          own_sent = 1;
    end
    board.tx[c].logging = 0;
    own_sent = 0;
    foreach (board.tx[c].unit_log[i]) begin
      string unit = board.tx[c].unit_log[i];
      if (mode != MODE_MTP2 && unit == own) begin
        own_sent = 1;
        break;
      end
      if (unit != "ffff00" || (from != MODE_MTP2 && mode != MODE_MTP2)) begin
        fail($sformatf("channel %0d: sent %s after a CHANNEL_MODE write from %s to %s, expected %s", c, unit,
                       mode_name(from), mode_name(mode), mode == MODE_MTP2 ? "ffff00" : own));
        return;
      end
      fisus++;
    end
    if (mode == MODE_MTP2 && fisus == 0)
      fail($sformatf("channel %0d: no FISU within %0d cycles of a CHANNEL_MODE write to MTP2", c, waited));
    if (mode != MODE_MTP2 && !own_sent)
      fail($sformatf("channel %0d: queued unit %s not sent after a CHANNEL_MODE write from %s to %s", c, own,
                     mode_name(from), mode_name(mode)));
  endtask

  int reinit_trials = 20;

  task automatic reinit_transmit();
    int targets[$] = '{70, 71};
    int fillers[$] = '{80, 81, 82, 83};
    configure(targets[0], MODE_LAPD);
    configure(targets[1], MODE_HDLC);
    foreach (fillers[i])
      configure(fillers[i], MODE_HDLC);
    settle();
    foreach (fillers[i]) begin
      far_traffic(fillers[i], 3, 20);
      quiet[fillers[i]] = 0;
    end
    foreach (targets[i]) begin
      board.far[targets[i]].idle_fill = 0;
      quiet[targets[i]] = 0;
    end
    feed_chans = fillers;
    feed_depth = 2;
    feed_min = 3;
    feed_max = 20;
    for (int trial = 0; trial < reinit_trials; trial++) begin
      int c = targets[trial % 2];
      int mode = MODE_MTP2;
      if (board.tx[c].mode == MODE_MTP2)
        mode = $urandom_range(0, 2);
      reinit_trial(c, mode, fillers);
    end
    tx_pattern = targets;
    rx_pattern = targets;
    foreach (fillers[i]) begin
      tx_pattern.push_back(fillers[i]);
      rx_pattern.push_back(fillers[i]);
    end
  endtask

  task automatic test_reinit();
    power_up();
    reinit_held();
    reinit_open_mtp2();
    reinit_transmit();
    drain();
    board.final_check(1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload(2000, workload_chans);
      "t1": begin
        rate_sel = 1;
        rate_now = 1;
        test_workload(1000, t1_chans);
        timeouts_while_held(t1_chans, 243, 185);
      end
      "gaps": test_gaps();
      "errors": test_errors();
      "monitors": test_monitors();
      "retransmit": test_retransmit();
      "resend": test_resend();
      "pool": test_pool();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "rate_switch": test_rate_switch();
      "config": test_config();
      "reset_length": test_reset_length();
      "store": test_store();
      "reinit": test_reinit();
      "flush": test_flush();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stall_aborts = $test$plusargs("stall_aborts");
    mtp2_quarter = $test$plusargs("mtp2_quarter");
    if ($test$plusargs("nack_long")) begin
      nack_acked = 3;
      nack_length = 72;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    tulcan_ref::trace = trace;
    void'($value$plusargs("show=%d", shown_errors));
    void'($value$plusargs("selftest=%s", selftest));
    board = new;
    run_test();
    finish();
  end

endmodule
