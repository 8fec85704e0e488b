// PFL label rounds

module pfl_label_net
  import pfl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 load_last,
  input  logic                                 all_linked,
  input  logic [NUM_TRACKS-1:0][NUM_CALO-1:0]  links,

  output logic [NUM_ELEMENTS-1:0][4:0]         labels,
  output logic                                 label_done
);

  localparam int GROUP = 4;
  localparam int TRK_INPUTS = NUM_CALO + 1;
  localparam int CALO_INPUTS = NUM_TRACKS + 1;
  localparam int TRK_GROUPS = (TRK_INPUTS + GROUP - 1) / GROUP;
  localparam int CALO_GROUPS = (CALO_INPUTS + GROUP - 1) / GROUP;
  localparam int ROUNDS = 8;

  // Run eight rounds of two cycles each
  logic       first_half_q;
  logic       second_half_q;
  logic [2:0] round_q;
  logic       first_half;
  logic       last_round;
  logic       label_done_q;

  assign first_half = all_linked || first_half_q;
  assign last_round = round_q == 3'(ROUNDS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_half_q  <= 1'b0;
      second_half_q <= 1'b0;
      label_done_q  <= 1'b0;
    end else begin
      first_half_q  <= second_half_q && !last_round;
      second_half_q <= first_half;
      label_done_q  <= second_half_q && last_round;
    end
  end

  always_ff @(posedge clk) begin
    if (all_linked)         round_q <= 3'd0;
    else if (second_half_q) round_q <= round_q + 3'd1;
  end

  assign label_done = label_done_q;

  logic middle_clk;
  logic label_clk;

  pfl_clock_gate u_middle_gate (
    .clk      (clk),
    .enable   (first_half),
    .scan_en  (scan_en),
    .gated_clk(middle_clk)
  );

  pfl_clock_gate u_label_gate (
    .clk      (clk),
    .enable   (load_last || second_half_q),
    .scan_en  (scan_en),
    .gated_clk(label_clk)
  );

  logic [NUM_ELEMENTS-1:0][4:0] next_labels;

  // Track elements: own label and the labels of linked calo elements
  for (genvar t = 0; t < NUM_TRACKS; t++) begin : g_track
    logic [TRK_GROUPS*GROUP-1:0][4:0] inputs;
    logic [TRK_GROUPS-1:0][4:0]       middle_q;
    logic [TRK_GROUPS-1:0][4:0]       middle;

    always_comb begin
      inputs    = '1;
      inputs[0] = labels[t];
      for (int c = 0; c < NUM_CALO; c++)
        if (links[t][c]) inputs[c + 1] = labels[NUM_TRACKS + c];
    end

    for (genvar g = 0; g < TRK_GROUPS; g++) begin : g_group
      pfl_label_min #(.COUNT(GROUP)) u_min (
        .values (inputs[g*GROUP +: GROUP]),
        .minimum(middle[g])
      );
    end

    always_ff @(posedge middle_clk) middle_q <= middle;

    pfl_label_min #(.COUNT(TRK_GROUPS)) u_min (
      .values (middle_q),
      .minimum(next_labels[t])
    );
  end

  // Calo elements: own label and the labels of linked tracks
  for (genvar c = 0; c < NUM_CALO; c++) begin : g_calo
    logic [CALO_GROUPS*GROUP-1:0][4:0] inputs;
    logic [CALO_GROUPS-1:0][4:0]       middle_q;
    logic [CALO_GROUPS-1:0][4:0]       middle;

    always_comb begin
      inputs    = '1;
      inputs[0] = labels[NUM_TRACKS + c];
      for (int t = 0; t < NUM_TRACKS; t++)
        if (links[t][c]) inputs[t + 1] = labels[t];
    end

    for (genvar g = 0; g < CALO_GROUPS; g++) begin : g_group
      pfl_label_min #(.COUNT(GROUP)) u_min (
        .values (inputs[g*GROUP +: GROUP]),
        .minimum(middle[g])
      );
    end

    always_ff @(posedge middle_clk) middle_q <= middle;

    pfl_label_min #(.COUNT(CALO_GROUPS)) u_min (
      .values (middle_q),
      .minimum(next_labels[NUM_TRACKS + c])
    );
  end

  // Start every element with its own index
  always_ff @(posedge label_clk) begin
    for (int i = 0; i < NUM_ELEMENTS; i++)
      labels[i] <= load_last ? 5'(i) : next_labels[i];
  end

endmodule
