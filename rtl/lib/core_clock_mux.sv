// glitch-free select of the two source clocks, and scan_clk in test mode, in two gate levels:
// core_clk = nand(nand(clk_e1, hold_e1, !test_mode), nand(clk_t1, hold_t1, !test_mode), nand(scan_clk, test_mode)).
// each enable passes a latch that is open while its clock is low, so a gate opens or closes
// only in the low phase of its source.
module core_clock_mux (
  input  logic clk_e1,
  input  logic clk_t1,
  input  logic scan_clk,
  input  logic enable_e1,
  input  logic enable_t1,
  input  logic test_mode,
  output logic core_clk
);

  logic held_e1;
  logic held_t1;
  logic functional;
  logic gated_e1_n;
  logic gated_t1_n;
  logic gated_scan_n;

  // enable latches
  sky130_fd_sc_hd__dlxbn_1 u_hold_e1 (
    .D     (enable_e1),
    .GATE_N(clk_e1),
    .Q     (held_e1),
    .Q_N   ()
  );

  sky130_fd_sc_hd__dlxbn_1 u_hold_t1 (
    .D     (enable_t1),
    .GATE_N(clk_t1),
    .Q     (held_t1),
    .Q_N   ()
  );

  sky130_fd_sc_hd__inv_2 u_functional (
    .A(test_mode),
    .Y(functional)
  );

  // source gates
  sky130_fd_sc_hd__nand3_4 u_gate_e1 (
    .A(clk_e1),
    .B(held_e1),
    .C(functional),
    .Y(gated_e1_n)
  );

  sky130_fd_sc_hd__nand3_4 u_gate_t1 (
    .A(clk_t1),
    .B(held_t1),
    .C(functional),
    .Y(gated_t1_n)
  );

  sky130_fd_sc_hd__nand2_4 u_gate_scan (
    .A(scan_clk),
    .B(test_mode),
    .Y(gated_scan_n)
  );

  sky130_fd_sc_hd__nand3_4 u_combine (
    .A(gated_e1_n),
    .B(gated_t1_n),
    .C(gated_scan_n),
    .Y(core_clk)
  );

endmodule
