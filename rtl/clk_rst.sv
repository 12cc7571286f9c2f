module clk_rst (
  input  logic clk_e1,
  input  logic clk_t1,
  input  logic rate_sel,
  input  logic rst_core_n,
  input  logic clk_host,
  input  logic rst_host_n,
  input  logic clk_bp,
  input  logic rst_bp_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk,
  output logic host_clk,
  output logic bp_clk,
  output logic core_rst_sync_n,
  output logic host_rst_sync_n,
  output logic bp_rst_sync_n,
  output logic host_side_core_rst_n,
  output logic core_side_host_rst_n
);

  // select synchronizers, the only flops left out of scan (suffix _noscan). each first
  // stage is held off while either stage of the other side is set, so a select that
  // changes back within one cycle cannot open both gates.
  logic e1_stage1_noscan;
  logic e1_stage2_noscan;
  logic t1_stage1_noscan;
  logic t1_stage2_noscan;
  logic select_clk_e1;
  logic select_clk_t1;

  always_ff @(posedge select_clk_e1 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      e1_stage1_noscan <= 1'b0;
      e1_stage2_noscan <= 1'b0;
    end else begin
      e1_stage1_noscan <= !rate_sel && !t1_stage1_noscan && !t1_stage2_noscan;
      e1_stage2_noscan <= e1_stage1_noscan;
    end
  end

  always_ff @(posedge select_clk_t1 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      t1_stage1_noscan <= 1'b0;
      t1_stage2_noscan <= 1'b0;
    end else begin
      t1_stage1_noscan <= rate_sel && !e1_stage1_noscan && !e1_stage2_noscan;
      t1_stage2_noscan <= t1_stage1_noscan;
    end
  end

  // core clock: the selected source, or scan_clk in test mode
  core_clock_mux u_core_clock_mux (
    .clk_e1   (clk_e1),
    .clk_t1   (clk_t1),
    .scan_clk (scan_clk),
    .enable_e1(e1_stage2_noscan),
    .enable_t1(t1_stage2_noscan),
    .test_mode(test_mode),
    .select_clk_e1(select_clk_e1),
    .select_clk_t1(select_clk_t1),
    .core_clk (core_clk)
  );

  clock_test_mux u_host_test_mux (
    .functional_clk(clk_host),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (host_clk)
  );

  clock_test_mux u_bp_test_mux (
    .functional_clk(clk_bp),
    .test_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (bp_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_n     (rst_host_n),
    .test_mode (test_mode),
    .rst_sync_n(host_rst_sync_n)
  );

  reset_sync u_bp_reset (
    .clk       (bp_clk),
    .rst_n     (rst_bp_n),
    .test_mode (test_mode),
    .rst_sync_n(bp_rst_sync_n)
  );

  // each reset asserted and released in the clock of the other host FIFO half
  foreign_reset_sync u_host_side_core_reset (
    .clk          (host_clk),
    .rst_n        (rst_host_n),
    .foreign_rst_n(rst_core_n),
    .test_mode    (test_mode),
    .rst_sync_n   (host_side_core_rst_n)
  );

  foreign_reset_sync u_core_side_host_reset (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .foreign_rst_n(rst_host_n),
    .test_mode    (test_mode),
    .rst_sync_n   (core_side_host_rst_n)
  );

endmodule
