// Reset synchronizer

module pfl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= rst_n_in;
    stage2_reg <= stage1_reg;
  end

  // Take the reset straight from the pin in test mode, so that the tester controls it
  assign rst_n_out = test_mode ? rst_n_in : stage2_reg;

endmodule
