module foreign_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // the other domain's reset is sampled, not used as a clear, so it asserts as well as
  // releases on an edge of clk; the flops' own clear is this domain's reset pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= foreign_rst_n;
      stage2 <= stage1;
    end
  end

  // scan controls the reset from the pin
  assign rst_sync_n = test_mode ? foreign_rst_n : stage2;

endmodule
