// PFL link lanes and link matrix

module pfl_link_array
  import pfl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  load_last,

  input  logic [NUM_TRACKS-1:0]                 trk_valid,
  input  logic [NUM_TRACKS-1:0][9:0]            trk_eta,
  input  logic [NUM_TRACKS-1:0][9:0]            trk_phi,
  input  logic [NUM_CALO-1:0]                   calo_valid,
  input  logic [NUM_CALO-1:0][9:0]              calo_eta,
  input  logic [NUM_CALO-1:0][9:0]              calo_phi,
  input  logic [NUM_CLUSTERS-1:0]               calo_em,
  input  logic [20:0]                           thr_em,
  input  logic [20:0]                           thr_had,
  input  logic [20:0]                           thr_mu,

  output logic [NUM_TRACKS-1:0][NUM_CALO-1:0]   links,
  output logic                                  clusters_linked,
  output logic                                  all_linked
);

  localparam int LANES_PER_COPY = 4;
  localparam int COPIES = (NUM_TRACKS + LANES_PER_COPY - 1) / LANES_PER_COPY;
  localparam logic [3:0] LAST_CALO = 4'(NUM_CALO - 1);
  localparam logic [3:0] LAST_CLUSTER = 4'(NUM_CLUSTERS - 1);

  // Sequence the broadcasts
  logic       broadcast_valid_q;
  logic [3:0] broadcast_index_q;
  logic       broadcast_load;
  logic [3:0] broadcast_next;
  logic       stage1_valid_q;
  logic [3:0] stage1_index_q;
  logic       stage2_valid_q;
  logic [3:0] stage2_index_q;
  logic       clusters_linked_q;
  logic       all_linked_q;

  assign broadcast_load = load_last || (broadcast_valid_q && broadcast_index_q != LAST_CALO);
  assign broadcast_next = load_last ? 4'd0 : broadcast_index_q + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid_q <= 1'b0;
      stage1_valid_q    <= 1'b0;
      stage2_valid_q    <= 1'b0;
      clusters_linked_q <= 1'b0;
      all_linked_q      <= 1'b0;
    end else begin
      broadcast_valid_q <= broadcast_load;
      stage1_valid_q    <= broadcast_valid_q;
      stage2_valid_q    <= stage1_valid_q;
      clusters_linked_q <= stage2_valid_q && stage2_index_q == LAST_CLUSTER;
      all_linked_q      <= stage2_valid_q && stage2_index_q == LAST_CALO;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_load) broadcast_index_q <= broadcast_next;
    stage1_index_q <= broadcast_index_q;
    stage2_index_q <= stage1_index_q;
  end

  assign clusters_linked = clusters_linked_q;
  assign all_linked      = all_linked_q;

  // Select the broadcast element and its threshold
  logic [9:0]  select_eta;
  logic [9:0]  select_phi;
  logic        select_valid;
  logic        select_em;
  logic [20:0] select_threshold;

  always_comb begin
    select_eta   = '0;
    select_phi   = '0;
    select_valid = 1'b0;
    select_em    = 1'b0;
    for (int c = 0; c < NUM_CALO; c++) begin
      if (broadcast_next == 4'(c)) begin
        select_eta   = select_eta | calo_eta[c];
        select_phi   = select_phi | calo_phi[c];
        select_valid = select_valid | calo_valid[c];
      end
    end
    for (int c = 0; c < NUM_CLUSTERS; c++)
      if (broadcast_next == 4'(c)) select_em = select_em | calo_em[c];
  end

  assign select_threshold = (broadcast_next >= 4'(NUM_CLUSTERS)) ? thr_mu :
                            select_em ? thr_em : thr_had;

  // Hold one copy of the broadcast for every four lanes. The copies are equal by design and
  // only split the fan-out, so synthesis must keep them apart.
  logic broadcast_clk;
  logic lane_clk;

  pfl_clock_gate u_broadcast_gate (
    .clk      (clk),
    .enable   (broadcast_load),
    .scan_en  (scan_en),
    .gated_clk(broadcast_clk)
  );

  pfl_clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (broadcast_valid_q || stage1_valid_q),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  logic [COPIES-1:0][9:0]  copy_eta_q;
  logic [COPIES-1:0][9:0]  copy_phi_q;
  logic [COPIES-1:0]       copy_valid_q;
  logic [COPIES-1:0][20:0] copy_threshold_q;
  logic [COPIES-1:0]       stage1_valid_copy_q;
  logic [COPIES-1:0][20:0] stage1_threshold_q;
  logic [COPIES-1:0]       stage2_valid_copy_q;
  logic [COPIES-1:0][20:0] stage2_threshold_q;

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    always_ff @(posedge broadcast_clk) begin
      copy_eta_q[k]       <= select_eta;
      copy_phi_q[k]       <= select_phi;
      copy_valid_q[k]     <= select_valid;
      copy_threshold_q[k] <= select_threshold;
    end

    always_ff @(posedge lane_clk) begin
      stage1_valid_copy_q[k] <= copy_valid_q[k];
      stage1_threshold_q[k]  <= copy_threshold_q[k];
      stage2_valid_copy_q[k] <= stage1_valid_copy_q[k];
      stage2_threshold_q[k]  <= stage1_threshold_q[k];
    end
  end

  // Run one lane per track
  logic [NUM_TRACKS-1:0] lane_link;

  for (genvar t = 0; t < NUM_TRACKS; t++) begin : g_lane
    localparam int K = t / LANES_PER_COPY;
    logic close;

    pfl_link_lane u_lane (
      .lane_clk (lane_clk),
      .trk_eta  (trk_eta[t]),
      .trk_phi  (trk_phi[t]),
      .calo_eta (copy_eta_q[K]),
      .calo_phi (copy_phi_q[K]),
      .threshold(stage2_threshold_q[K]),
      .close    (close)
    );

    assign lane_link[t] = close && trk_valid[t] && stage2_valid_copy_q[K];
  end

  // Write one column of the link matrix per broadcast
  for (genvar c = 0; c < NUM_CALO; c++) begin : g_column
    logic                  column_clk;
    logic [NUM_TRACKS-1:0] column_q;

    pfl_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage2_valid_q && stage2_index_q == 4'(c)),
      .scan_en  (scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) column_q <= lane_link;

    for (genvar t = 0; t < NUM_TRACKS; t++) begin : g_bit
      assign links[t][c] = column_q[t];
    end
  end

endmodule
