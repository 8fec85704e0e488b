// PFL track rank by pairwise comparison

module pfl_sort
  import pfl_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic [NUM_TRACKS-1:0]         trk_valid,
  input  logic [NUM_TRACKS-1:0][13:0]   trk_pt,

  output logic [NUM_TRACKS-1:0][3:0]    ranks
);

  localparam int PAIRS = NUM_TRACKS * (NUM_TRACKS - 1) / 2;

  logic counting_q;

  always_ff @(posedge clk) begin
    if (reset) counting_q <= 1'b0;
    else       counting_q <= start;
  end

  logic sort_clk;

  pfl_clock_gate u_gate (
    .clk      (clk),
    .enable   (start || counting_q),
    .scan_en  (scan_en),
    .gated_clk(sort_clk)
  );

  // Compare every pair once; null tracks sort last
  logic [NUM_TRACKS-1:0][14:0] key;
  logic [PAIRS-1:0]            ahead_q;

  for (genvar i = 0; i < NUM_TRACKS; i++) begin : g_key
    assign key[i] = trk_valid[i] ? {1'b1, trk_pt[i]} : 15'd0;
  end

  for (genvar i = 1; i < NUM_TRACKS; i++) begin : g_row
    for (genvar j = 0; j < i; j++) begin : g_pair
      always_ff @(posedge sort_clk)
        ahead_q[i * (i - 1) / 2 + j] <= key[j] >= key[i];
    end
  end

  // Count the tracks ahead of each one
  for (genvar i = 0; i < NUM_TRACKS; i++) begin : g_rank
    logic [3:0] rank;

    always_comb begin
      rank = 4'd0;
      for (int j = 0; j < NUM_TRACKS; j++) begin
        if (j < i)      rank = rank + 4'(ahead_q[i * (i - 1) / 2 + j]);
        else if (j > i) rank = rank + 4'(!ahead_q[j * (j - 1) / 2 + i]);
      end
    end

    always_ff @(posedge sort_clk) ranks[i] <= rank;
  end

endmodule
