module core_clock_mux (
  input  logic clk_e1,
  input  logic clk_t1,
  input  logic enable_e1,
  input  logic enable_t1,
  output logic core_clk
);

  logic gated_e1;
  logic gated_t1;
  logic inverted_e1;
  logic inverted_t1;

  sky130_fd_sc_hd__dlclkp_4 u_gate_e1 (
    .CLK (clk_e1),
    .GATE(enable_e1),
    .GCLK(gated_e1)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_t1 (
    .CLK (clk_t1),
    .GATE(enable_t1),
    .GCLK(gated_t1)
  );

  sky130_fd_sc_hd__clkinv_4 u_invert_e1 (
    .A(gated_e1),
    .Y(inverted_e1)
  );

  sky130_fd_sc_hd__clkinv_4 u_invert_t1 (
    .A(gated_t1),
    .Y(inverted_t1)
  );

  // a nand of the inverses keeps the duty cycle closer than an or
  sky130_fd_sc_hd__nand2_4 u_combine (
    .A(inverted_e1),
    .B(inverted_t1),
    .Y(core_clk)
  );

endmodule
