// glitch-free select of the two source clocks, and scan_clk in test mode:
// mux_out = nand(nand(clk_e1, enable_e1 & !test_mode), nor(clk_t1 & enable_t1 & !test_mode, scan_clk & test_mode)).
// each enable passes a latch that is open while its clock is low, so a gate opens or closes only in the
// low phase of its source. every edge of clk_e1 passes two clkinv_4 and two nand2_4, each pair at the same
// input pins and nearly the same loads, once rising and once falling, so that rise and fall delays cancel.
// the clocks enter the nand2_4 at pin B; the e1 enable drives pin A from a buf_8, because a slower edge
// there would set the output slew that the timer carries to the next gate.
module core_clock_mux (
  input  logic clk_e1,
  input  logic clk_t1,
  input  logic scan_clk,
  input  logic enable_e1,
  input  logic enable_t1,
  input  logic test_mode,
  output logic select_clk_e1,
  output logic select_clk_t1,
  output logic core_clk
);

  logic port_e1_n;
  logic source_e1;
  logic port_t1_n;
  logic source_t1;
  logic held_e1_n;
  logic held_t1_n;
  logic open_e1;
  logic open_t1;
  logic enable_gate_e1;
  logic gated_e1_n;
  logic gated_t1_n;
  logic mux_out;

  // e1 port inverters
  sky130_fd_sc_hd__clkinv_4 u_port_e1 (
    .A(clk_e1),
    .Y(port_e1_n)
  );

  sky130_fd_sc_hd__clkinv_4 u_source_e1 (
    .A(port_e1_n),
    .Y(source_e1)
  );

  // t1 port inverters
  sky130_fd_sc_hd__clkinv_4 u_port_t1 (
    .A(clk_t1),
    .Y(port_t1_n)
  );

  sky130_fd_sc_hd__clkinv_4 u_source_t1 (
    .A(port_t1_n),
    .Y(source_t1)
  );

  // latch and synchronizer clocks, off the gates' clock nets
  sky130_fd_sc_hd__clkbuf_2 u_branch_e1 (
    .A(source_e1),
    .X(select_clk_e1)
  );

  sky130_fd_sc_hd__clkbuf_2 u_branch_t1 (
    .A(source_t1),
    .X(select_clk_t1)
  );

  // enable latches
  sky130_fd_sc_hd__dlxbn_1 u_hold_e1 (
    .D     (enable_e1),
    .GATE_N(select_clk_e1),
    .Q     (),
    .Q_N   (held_e1_n)
  );

  sky130_fd_sc_hd__dlxbn_1 u_hold_t1 (
    .D     (enable_t1),
    .GATE_N(select_clk_t1),
    .Q     (),
    .Q_N   (held_t1_n)
  );

  sky130_fd_sc_hd__nor2_1 u_open_e1 (
    .A(held_e1_n),
    .B(test_mode),
    .Y(open_e1)
  );

  sky130_fd_sc_hd__buf_8 u_enable_e1 (
    .A(open_e1),
    .X(enable_gate_e1)
  );

  sky130_fd_sc_hd__nor2_1 u_open_t1 (
    .A(held_t1_n),
    .B(test_mode),
    .Y(open_t1)
  );

  // source gates
  sky130_fd_sc_hd__nand2_4 u_gate_e1 (
    .A(enable_gate_e1),
    .B(source_e1),
    .Y(gated_e1_n)
  );

  // the t1 gate also passes scan_clk in test mode, so that t1 reaches the mux output through as many
  // stages as e1
  sky130_fd_sc_hd__a22oi_4 u_gate_t1 (
    .A1(source_t1),
    .A2(open_t1),
    .B1(scan_clk),
    .B2(test_mode),
    .Y (gated_t1_n)
  );

  sky130_fd_sc_hd__nand2_4 u_combine (
    .A(gated_t1_n),
    .B(gated_e1_n),
    .Y(mux_out)
  );

  // loads: the e1 gate drives the combining gate and a buf_12 input, the combining gate drives the
  // tree's first buffer, a buf_12, and a nand2_4 input; the two spare inputs have no output load
  (* keep *)
  sky130_fd_sc_hd__buf_12 u_load_gate (
    .A(gated_e1_n),
    .X()
  );

  (* keep *)
  sky130_fd_sc_hd__nand2_4 u_load_mux (
    .A(test_mode),
    .B(mux_out),
    .Y()
  );

  sky130_fd_sc_hd__buf_12 u_root (
    .A(mux_out),
    .X(core_clk)
  );

endmodule
