`timescale 1ns/1ps
// high and low phases of one clock while the core reset is released, steady and in switches
module ten_switch_phases #(
  parameter string LABEL = "core_clk",
  parameter string CHECK = "ten-switch",
  parameter real SHORTEST_PHASE = 6.1,
  parameter real TIME_STEP = 0.001
) (
  input wire clk,
  input wire active,
  input wire switching
);

  realtime last_edge;
  bit edge_seen;
  bit switch_seen;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime steady_high = 1.0e9;
  realtime steady_low = 1.0e9;
  realtime switch_high = 1.0e9;
  realtime switch_low = 1.0e9;
  int steady_phases;
  int short_phases;
  int unknown_edges;
  realtime switch_lengths[$];
  realtime switch_ends[$];
  bit switch_levels[$];

  // a phase belongs to a switch if the flag was set at either of its edges or in between
  always @(posedge switching)
    switch_seen = 1;

  always @(clk) begin
    realtime now;
    now = $realtime;
    if (active !== 1'b1) begin
      edge_seen = 0;
    end else if (clk !== 1'b0 && clk !== 1'b1) begin
      unknown_edges++;
      if (unknown_edges <= 10)
        $display("%s: %s unknown at %0t", CHECK, LABEL, now);
    end else begin
      if (edge_seen) begin
        realtime phase;
        bit high;
        phase = now - last_edge;
        high = clk == 1'b0;
        if (high && phase < shortest_high)
          shortest_high = phase;
        if (!high && phase < shortest_low)
          shortest_low = phase;
        if (switch_seen || switching === 1'b1) begin
          switch_lengths.push_back(phase);
          switch_ends.push_back(now);
          switch_levels.push_back(high);
          if (high && phase < switch_high)
            switch_high = phase;
          if (!high && phase < switch_low)
            switch_low = phase;
        end else begin
          steady_phases++;
          if (high && phase < steady_high)
            steady_high = phase;
          if (!high && phase < steady_low)
            steady_low = phase;
        end
        // half a time step absorbs the rounding of real times, so a phase of exactly the bound passes
        if (phase < SHORTEST_PHASE - TIME_STEP / 2) begin
          short_phases++;
          if (short_phases <= 10)
            $display("%s: %s %s for %0.4f ns at %0t", CHECK, LABEL, high ? "high" : "low", phase, now);
        end
      end
      edge_seen = 1;
      last_edge = now;
      switch_seen = switching === 1'b1;
    end
  end

  // phases in switches shorter than the same level when steady; one time step of difference is allowed,
  // so the limit lies between one and two steps, away from rounding
  function automatic int shorter_than_steady();
    int count;
    foreach (switch_lengths[i]) begin
      realtime steady;
      steady = switch_levels[i] ? steady_high : steady_low;
      if (switch_lengths[i] < steady - 1.5 * TIME_STEP) begin
        count++;
        if (count <= 10)
          $display("%s: %s %s for %0.4f ns in a switch at %0t, %0.4f ns steady", CHECK, LABEL,
                   switch_levels[i] ? "high" : "low", switch_lengths[i], switch_ends[i], steady);
      end
    end
    return count;
  endfunction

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
  localparam string MUX_OUTPUT = "u_clk_rst.u_core_clock_mux.u_combine/Y";

  localparam real PERIOD_E1 = 12.207;
  localparam real PERIOD_T1 = 12.953;
  localparam real SHORTEST_PHASE = 6.1;
  // the timed run's time step, 1 fs (the simulator's settings), so that the SDF's delays and E1's
  // half period of 6.1035 ns are not rounded to whole picoseconds
`ifdef TEN_SWITCH_TIMED
  localparam real TIME_STEP = 1.0e-6;
`else
  localparam real TIME_STEP = 0.001;
`endif
  localparam int REQUIRED_SWITCHES = 10;

  // phases, from the first edge after the power-up reset; the bench raises the reset for the
  // first nanosecond, while the clock cells still leave their unknown start state
  bit reset_seen;
  always @(negedge u_bench.rst_core_n)
    reset_seen = 1;
  wire released = reset_seen && u_bench.rst_core_n === 1'b1;

`ifdef TEN_SWITCH_TIMED
  // the end of power-up: the three resets released after the bench's first reset, before which the
  // netlist still leaves its unknown start state and every register is held
  realtime powered_up = -1.0;
  always @(u_bench.rst_core_n or u_bench.rst_host_n or u_bench.rst_bp_n)
    if (powered_up < 0.0 && reset_seen && u_bench.rst_core_n === 1'b1 && u_bench.rst_host_n === 1'b1
        && u_bench.rst_bp_n === 1'b1)
      powered_up = $realtime;
`endif

  ten_switch_phases #(.CHECK(CHECK), .SHORTEST_PHASE(SHORTEST_PHASE), .TIME_STEP(TIME_STEP)) u_mux_phases (
    .clk      (mux_clk),
    .active   (released),
    .switching(u_bench.switching)
  );

`ifdef TEN_SWITCH_TIMED
  // the core_clk sinks with the earliest and latest static arrival, named by the timer; the tree
  // narrows one phase of the steady clock, so a sink is held to its own steady phases, not to 6.1 ns
  `include "sinks.svh"

  ten_switch_phases #(.LABEL("early sink"), .CHECK(CHECK), .SHORTEST_PHASE(0.0), .TIME_STEP(TIME_STEP)) u_early_phases (
    .clk      (early_sink_clk),
    .active   (released),
    .switching(u_bench.switching)
  );

  ten_switch_phases #(.LABEL("late sink"), .CHECK(CHECK), .SHORTEST_PHASE(0.0), .TIME_STEP(TIME_STEP)) u_late_phases (
    .clk      (late_sink_clk),
    .active   (released),
    .switching(u_bench.switching)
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
    realtime now;
    now = $realtime;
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
    realtime now;
    now = $realtime;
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

`ifdef TEN_SWITCH_TIMED
  function automatic string sink_problems(string label, int steady_phases, int switch_phases, int shorter);
    if (steady_phases == 0)
      return $sformatf(", no steady phases at the %s", label);
    if (switch_phases == 0)
      return $sformatf(", no phases in switches at the %s", label);
    if (shorter > 0)
      return $sformatf(", %0d phases at the %s shorter in a switch than steady", shorter, label);
    return "";
  endfunction

  function automatic string sink_figures(string label, realtime steady_high, realtime steady_low,
                                         realtime switch_high, realtime switch_low);
    return $sformatf(", high %0.4f ns and low %0.4f ns at the %s when steady and %0.4f ns and %0.4f ns in switches",
                     steady_high, steady_low, label, switch_high, switch_low);
  endfunction
`endif

  final begin
    string verdict;
    string figures;
    string problems = "";
    int short_phases;
    int unknown_edges;
`ifdef TEN_SWITCH_TIMED
    int early_shorter;
    int late_shorter;
    int phase_file;
`endif

    // block variables take their initial values at time 0, so the counts are read here
    short_phases = u_mux_phases.short_phases;
    unknown_edges = u_mux_phases.unknown_edges;
`ifdef TEN_SWITCH_TIMED
    early_shorter = u_early_phases.shorter_than_steady();
    late_shorter = u_late_phases.shorter_than_steady();
    unknown_edges += u_early_phases.unknown_edges + u_late_phases.unknown_edges;
`endif
    close_window();
    if (short_phases > 0)
      problems = {problems, $sformatf(", %0d phases under %0.1f ns at the mux output", short_phases, SHORTEST_PHASE)};
`ifdef TEN_SWITCH_TIMED
    problems = {problems, sink_problems("early sink", u_early_phases.steady_phases, u_early_phases.switch_lengths.size(),
                                        early_shorter)};
    problems = {problems, sink_problems("late sink", u_late_phases.steady_phases, u_late_phases.switch_lengths.size(),
                                        late_shorter)};
`endif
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
    figures = {figures, $sformatf(", %0d clock stops, shortest core_clk high %0.4f ns and low %0.4f ns", stops,
                                  u_mux_phases.shortest_high, u_mux_phases.shortest_low)};
`ifdef TEN_SWITCH_TIMED
    figures = {figures, " at the mux output"};
    figures = {figures, sink_figures("early sink", u_early_phases.steady_high, u_early_phases.steady_low,
                                     u_early_phases.switch_high, u_early_phases.switch_low)};
    figures = {figures, sink_figures("late sink", u_late_phases.steady_high, u_late_phases.steady_low,
                                     u_late_phases.switch_high, u_late_phases.switch_low)};

    // phase table
    phase_file = $fopen("phases.tsv", "w");
    $fdisplay(phase_file, "point\tpin\tshortest_high\tshortest_low\tsteady_high\tsteady_low\tswitch_high\tswitch_low\tlimit\tfailing");
    $fdisplay(phase_file, "mux output\t%s\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0d", MUX_OUTPUT,
              u_mux_phases.shortest_high, u_mux_phases.shortest_low, u_mux_phases.steady_high, u_mux_phases.steady_low,
              u_mux_phases.switch_high, u_mux_phases.switch_low, SHORTEST_PHASE, short_phases);
    $fdisplay(phase_file, "early sink\t%s\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0.4f\tsteady\t%0d", EARLY_SINK,
              u_early_phases.shortest_high, u_early_phases.shortest_low, u_early_phases.steady_high,
              u_early_phases.steady_low, u_early_phases.switch_high, u_early_phases.switch_low, early_shorter);
    $fdisplay(phase_file, "late sink\t%s\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0.4f\t%0.4f\tsteady\t%0d", LATE_SINK,
              u_late_phases.shortest_high, u_late_phases.shortest_low, u_late_phases.steady_high,
              u_late_phases.steady_low, u_late_phases.switch_high, u_late_phases.switch_low, late_shorter);
    $fclose(phase_file);
    phase_file = $fopen("powered_up.txt", "w");
    $fdisplay(phase_file, "%0.6f", powered_up);
    $fclose(phase_file);
`endif
    figures = {figures, $sformatf(", after each switch at least %0d highway bytes and %0d host words", fewest_bytes,
                                  fewest_words)};
    figures = {figures, $sformatf(", %0d scoreboard errors", tulcan_ref::errors)};
    $display("%s %s: %s", CHECK, verdict, figures);
  end

endmodule
