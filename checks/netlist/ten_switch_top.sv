`timescale 1ns/1ps
// high and low phases of one clock while the core reset is released
module ten_switch_phases #(
  parameter string LABEL = "core_clk",
  parameter string CHECK = "ten-switch",
  parameter real SHORTEST_PHASE = 6.1
) (
  input wire clk,
  input wire active
);

  realtime last_edge;
  bit edge_seen;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int short_phases;
  int unknown_edges;

  always @(clk) begin
    realtime now = $realtime;
    if (active !== 1'b1) begin
      edge_seen = 0;
    end else if (clk !== 1'b0 && clk !== 1'b1) begin
      unknown_edges++;
      if (unknown_edges <= 10)
        $display("%s: %s unknown at %0t", CHECK, LABEL, now);
    end else begin
      if (edge_seen) begin
        realtime phase = now - last_edge;
        if (clk == 1'b0 && phase < shortest_high)
          shortest_high = phase;
        if (clk == 1'b1 && phase < shortest_low)
          shortest_low = phase;
        if (phase < SHORTEST_PHASE) begin
          short_phases++;
          if (short_phases <= 10)
            $display("%s: %s %s for %0.3f ns at %0t", CHECK, LABEL, clk ? "low" : "high", phase, now);
        end
      end
      edge_seen = 1;
      last_edge = now;
    end
  end

endmodule

module ten_switch_top;

  tulcan_tb u_bench ();

`ifdef TEN_SWITCH_TIMED
  localparam string CHECK = "ten-switch-timed";
`else
  localparam string CHECK = "ten-switch";
`endif

  // the clock mux output, ahead of the test mux and the clock tree
  wire mux_clk = u_bench.dut.\u_clk_rst.u_core_clock_mux.u_combine .Y;

  localparam real PERIOD_E1 = 12.207;
  localparam real PERIOD_T1 = 12.953;
  localparam real SHORTEST_PHASE = 6.1;
  localparam int REQUIRED_SWITCHES = 10;

  // phases, from the first edge after the power-up reset; the bench raises the reset for the
  // first nanosecond, while the clock cells still leave their unknown start state
  bit reset_seen;
  always @(negedge u_bench.rst_core_n)
    reset_seen = 1;
  wire released = reset_seen && u_bench.rst_core_n === 1'b1;

  ten_switch_phases #(.CHECK(CHECK), .SHORTEST_PHASE(SHORTEST_PHASE)) u_mux_phases (
    .clk   (mux_clk),
    .active(released)
  );

`ifdef TEN_SWITCH_TIMED
  // the core_clk sinks with the earliest and latest static arrival, named by the timer
  `include "sinks.svh"

  ten_switch_phases #(.LABEL("early sink"), .CHECK(CHECK), .SHORTEST_PHASE(SHORTEST_PHASE)) u_early_phases (
    .clk   (early_sink_clk),
    .active(released)
  );

  ten_switch_phases #(.LABEL("late sink"), .CHECK(CHECK), .SHORTEST_PHASE(SHORTEST_PHASE)) u_late_phases (
    .clk   (late_sink_clk),
    .active(released)
  );
`endif

  realtime last_rise;
  bit rise_seen;

  // the source is the one whose period three rising edges in a row repeat
  int source = -1;
  int candidate = -1;
  int candidate_count;
  int e1_to_t1;
  int t1_to_e1;
  int stops;

  always @(mux_clk) begin
    realtime now = $realtime;
    if (u_bench.rst_core_n !== 1'b1) begin
      rise_seen = 0;
    end else if (mux_clk === 1'b1) begin
      if (rise_seen)
        note_period(now - last_rise);
      rise_seen = 1;
      last_rise = now;
    end
  end

  function automatic void note_period(realtime period);
    int kind = -1;
    if (period > PERIOD_E1 - 0.05 && period < PERIOD_E1 + 0.05)
      kind = 0;
    else if (period > PERIOD_T1 - 0.05 && period < PERIOD_T1 + 0.05)
      kind = 1;
    else if (period > 1.5 * PERIOD_E1)
      stops++;
    if (kind != candidate) begin
      candidate = kind;
      candidate_count = 0;
    end
    candidate_count++;
    if (kind >= 0 && candidate_count == 3 && kind != source) begin
      if (source == 0)
        e1_to_t1++;
      if (source == 1)
        t1_to_e1++;
      source = kind;
    end
  endfunction

  // rate_sel changes within 100 ns of each other belong to one switch
  realtime last_select_change = -1.0e9;
  bit select_before;
  int requests;
  int e1_change_backs;
  int t1_change_backs;
  int windows;
  int quiet_windows;
  int fewest_bytes = 1 << 30;
  int fewest_words = 1 << 30;
  int window_bytes;
  int window_words;

  function automatic void close_window();
    if (requests == 0)
      return;
    windows++;
    if (window_bytes < fewest_bytes)
      fewest_bytes = window_bytes;
    if (window_words < fewest_words)
      fewest_words = window_words;
    if (window_bytes == 0 || window_words == 0) begin
      quiet_windows++;
      $display("%s: after switch %0d only %0d highway bytes and %0d host words", CHECK, requests, window_bytes,
               window_words);
    end
  endfunction

  always @(u_bench.rate_sel) begin
    realtime now = $realtime;
    if (now - last_select_change > 100.0) begin
      close_window();
      requests++;
      window_bytes = 0;
      window_words = 0;
      select_before = !u_bench.rate_sel;
    end else if (u_bench.rate_sel == select_before) begin
      if (select_before)
        t1_change_backs++;
      else
        e1_change_backs++;
    end
    last_select_change = now;
  end

  // traffic as the block takes and gives it
  always @(posedge mux_clk)
    if (u_bench.hwy_rx_valid === 1'b1)
      window_bytes++;

  always @(posedge u_bench.clk_host)
    if (u_bench.m_axis_tvalid === 1'b1 && u_bench.m_axis_tready === 1'b1 && u_bench.m_axis_tuser inside {2'd0, 2'd1})
      window_words++;

  final begin
    string verdict;
    string figures;
    string problems = "";
    int short_phases = u_mux_phases.short_phases;
    int unknown_edges = u_mux_phases.unknown_edges;
`ifdef TEN_SWITCH_TIMED
    short_phases += u_early_phases.short_phases + u_late_phases.short_phases;
    unknown_edges += u_early_phases.unknown_edges + u_late_phases.unknown_edges;
`endif
    close_window();
    if (short_phases > 0)
      problems = {problems, $sformatf(", %0d phases under %0.1f ns", short_phases, SHORTEST_PHASE)};
    if (unknown_edges > 0)
      problems = {problems, $sformatf(", %0d unknown levels", unknown_edges)};
    if (e1_to_t1 < REQUIRED_SWITCHES || t1_to_e1 < REQUIRED_SWITCHES)
      problems = {problems, $sformatf(", fewer than %0d switches each way", REQUIRED_SWITCHES)};
    if (e1_change_backs == 0 || t1_change_backs == 0)
      problems = {problems, ", a change-back missing on one side"};
    if (quiet_windows > 0 || windows == 0)
      problems = {problems, $sformatf(", no traffic after %0d switches", quiet_windows)};
    if (tulcan_ref::errors > 0)
      problems = {problems, $sformatf(", %0d scoreboard errors", tulcan_ref::errors)};
    verdict = problems == "" ? "PASS" : {"FAIL", problems};
    figures = $sformatf("%0d E1-to-T1 and %0d T1-to-E1 switches, %0d change-backs from E1 and %0d from T1",
                        e1_to_t1, t1_to_e1, e1_change_backs, t1_change_backs);
    figures = {figures, $sformatf(", %0d clock stops, shortest core_clk high %0.3f ns and low %0.3f ns", stops,
                                  u_mux_phases.shortest_high, u_mux_phases.shortest_low)};
`ifdef TEN_SWITCH_TIMED
    figures = {figures, $sformatf(" at the mux output, %0.3f ns and %0.3f ns at the early sink, %0.3f ns and %0.3f ns at the late sink",
                                  u_early_phases.shortest_high, u_early_phases.shortest_low, u_late_phases.shortest_high,
                                  u_late_phases.shortest_low)};
`endif
    figures = {figures, $sformatf(", after each switch at least %0d highway bytes and %0d host words", fewest_bytes,
                                  fewest_words)};
    figures = {figures, $sformatf(", %0d scoreboard errors", tulcan_ref::errors)};
    $display("%s %s: %s", CHECK, verdict, figures);
  end

endmodule
