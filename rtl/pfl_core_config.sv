// Core copy of the configuration

module pfl_core_config
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst,
  input  logic        scan_en,

  input  logic        apply_req,
  input  logic [20:0] applied_thr_em,
  input  logic [20:0] applied_thr_had,
  input  logic [20:0] applied_thr_mu,
  input  logic [13:0] applied_thr_neutral,
  output logic        apply_ack,

  output logic [20:0] thr_em,
  output logic [20:0] thr_had,
  output logic [20:0] thr_mu,
  output logic [13:0] thr_neutral,
  output logic        generation,
  output logic        reset_values,
  output logic        update
);

  logic req_sync;
  logic load;

  pfl_sync u_req_sync (
    .clk(clk),
    .rst(apb_rst),
    .d  (apply_req),
    .q  (req_sync)
  );

  assign load = req_sync & ~apply_ack & ~rst;

  // The acknowledge has no reset: a core reset must not repeat an apply that the APB block still sees
  always_ff @(posedge clk)
    apply_ack <= req_sync & (apply_ack | load);

  // Generation, reset flag and the update pulse for the column copies
  always_ff @(posedge clk) begin
    if (rst) begin
      generation <= 1'b0;
      reset_values <= 1'b1;
      update <= 1'b1;
    end else begin
      if (load) begin
        generation <= ~generation;
        reset_values <= 1'b0;
      end
      update <= load;
    end
  end

  // Thresholds, taken from the applied copy while it is held
  logic thr_clk;

  pfl_clock_gate u_thr_gate (
    .clk      (clk),
    .enable   (load | rst),
    .scan_en  (scan_en),
    .gated_clk(thr_clk)
  );

  always_ff @(posedge thr_clk) begin
    if (rst) begin
      thr_em <= RESET_THR_EM;
      thr_had <= RESET_THR_HADRON;
      thr_mu <= RESET_THR_MUON;
      thr_neutral <= RESET_THR_NEUTRAL;
    end else begin
      thr_em <= applied_thr_em;
      thr_had <= applied_thr_had;
      thr_mu <= applied_thr_mu;
      thr_neutral <= applied_thr_neutral;
    end
  end

endmodule
