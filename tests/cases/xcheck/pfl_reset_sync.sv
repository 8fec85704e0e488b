// Reset synchronizer that never passes the reset

// The first stage samples a constant instead of the pin, so the registers behind the
// synchronized reset keep their unknown start values. The reset check must fail on it.
module pfl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= 1'b1;
    stage2_reg <= stage1_reg;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2_reg;

endmodule
