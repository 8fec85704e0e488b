// Feed bus register for one column of the spine

module pfl_feeder_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [2:0]   in_tile,
  input  logic [1:0]   in_slot,
  input  logic         in_trk_valid,
  input  logic [2:0]   in_trk_pair,
  input  logic         in_trk_both,
  input  logic [127:0] in_trk_data,
  input  logic         in_calo_valid,
  input  logic [2:0]   in_calo_pair,
  input  logic         in_calo_both,
  input  logic [127:0] in_calo_data,
  input  logic         in_close,
  input  logic [7:0]   in_tag,
  input  logic [3:0]   in_trk_words,
  input  logic [3:0]   in_calo_words,
  input  logic         in_truncated,

  output logic [2:0]   out_tile,
  output logic [1:0]   out_slot,
  output logic         out_trk_valid,
  output logic [2:0]   out_trk_pair,
  output logic         out_trk_both,
  output logic [127:0] out_trk_data,
  output logic         out_calo_valid,
  output logic [2:0]   out_calo_pair,
  output logic         out_calo_both,
  output logic [127:0] out_calo_data,
  output logic         out_close,
  output logic [7:0]   out_tag,
  output logic [3:0]   out_trk_words,
  output logic [3:0]   out_calo_words,
  output logic         out_truncated
);

  // Beat and close flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_trk_valid <= 1'b0;
      out_calo_valid <= 1'b0;
      out_close <= 1'b0;
    end else begin
      out_trk_valid <= in_trk_valid;
      out_calo_valid <= in_calo_valid;
      out_close <= in_close;
    end
  end

  always_ff @(posedge clk) begin
    out_tile <= in_tile;
    out_slot <= in_slot;
    out_trk_pair <= in_trk_pair;
    out_trk_both <= in_trk_both;
    out_calo_pair <= in_calo_pair;
    out_calo_both <= in_calo_both;
    out_tag <= in_tag;
    out_trk_words <= in_trk_words;
    out_calo_words <= in_calo_words;
    out_truncated <= in_truncated;
  end

  // Beat payloads
  logic trk_clk;
  logic calo_clk;

  pfl_clock_gate u_trk_gate (
    .clk      (clk),
    .enable   (in_trk_valid),
    .scan_en  (scan_en),
    .gated_clk(trk_clk)
  );

  always_ff @(posedge trk_clk)
    out_trk_data <= in_trk_data;

  pfl_clock_gate u_calo_gate (
    .clk      (clk),
    .enable   (in_calo_valid),
    .scan_en  (scan_en),
    .gated_clk(calo_clk)
  );

  always_ff @(posedge calo_clk)
    out_calo_data <= in_calo_data;

endmodule
