// Reset, configuration and time registers of one column

module pfl_top_column (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        rst_n_in,
  output logic        rst_n_out,

  input  logic        cfg_update,
  input  logic [20:0] cfg_thr_em_in,
  input  logic [20:0] cfg_thr_had_in,
  input  logic [20:0] cfg_thr_mu_in,
  input  logic [13:0] cfg_thr_neutral_in,
  input  logic        cfg_generation_in,
  input  logic        cfg_reset_values_in,
  output logic [20:0] cfg_thr_em,
  output logic [20:0] cfg_thr_had,
  output logic [20:0] cfg_thr_mu,
  output logic [13:0] cfg_thr_neutral,
  output logic        cfg_generation,
  output logic        cfg_reset_values,

  output logic [9:0]  time_now
);

  // Second stage of the core reset
  always_ff @(posedge clk)
    rst_n_out <= rst_n_in;

  // Configuration copy, loaded while the core copy changes
  logic cfg_clk;

  pfl_clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (cfg_update),
    .scan_en  (scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_thr_em <= cfg_thr_em_in;
    cfg_thr_had <= cfg_thr_had_in;
    cfg_thr_mu <= cfg_thr_mu_in;
    cfg_thr_neutral <= cfg_thr_neutral_in;
    cfg_generation <= cfg_generation_in;
    cfg_reset_values <= cfg_reset_values_in;
  end

  // Completion time for the drain; every column counts from the same reset edge
  always_ff @(posedge clk) begin
    if (!rst_n_out)
      time_now <= 10'd0;
    else
      time_now <= time_now + 10'd1;
  end

endmodule
