// Candidate stream output registers

module pfl_drain_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_push,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [1:0]   beat_end,
  input  logic         beat_error,
  input  logic [7:0]   beat_tag,

  output logic         cand_valid,
  output logic         cand_first,
  output logic         cand_last,
  output logic         cand_error,
  output logic [7:0]   cand_region,
  output logic [255:0] cand_data,

  output logic         event_record
);

  // Words past the end of a record's last beat hold stale data, so they leave as zero
  logic [255:0] masked_data;

  always_comb begin
    for (int position = 0; position < 4; position++)
      masked_data[64*position +: 64] = (beat_last && 2'(position) > beat_end) ? 64'd0
                                                                             : beat_data[64*position +: 64];
  end

  // Beat flags
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
      cand_error <= 1'b0;
      event_record <= 1'b0;
    end else begin
      cand_valid <= beat_push;
      cand_first <= beat_push & beat_first;
      cand_last <= beat_push & beat_last;
      cand_error <= beat_push & beat_error;
      event_record <= beat_push & beat_last;
    end
  end

  // Beat payload, which changes only together with cand_valid
  logic data_clk;

  pfl_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (beat_push & ~rst),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    cand_region <= beat_tag;
    cand_data <= masked_data;
  end

endmodule
