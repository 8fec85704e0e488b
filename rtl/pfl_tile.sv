// PFL linking tile

module pfl_tile
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        region_valid,
  input  logic [1:0]  region_slot,
  input  logic [7:0]  region_tag,
  input  logic [3:0]  region_trk_words,
  input  logic [3:0]  region_calo_words,
  input  logic        region_truncated,
  output logic        region_release,
  output logic [1:0]  region_release_slot,

  output logic        trk_rd_en,
  output logic [6:0]  trk_rd_addr,
  input  logic [63:0] trk_rd_data,
  output logic        calo_rd_en,
  output logic [6:0]  calo_rd_addr,
  input  logic [63:0] calo_rd_data,

  output logic        out_wr_en,
  output logic [6:0]  out_wr_addr,
  output logic [63:0] out_wr_data,
  output logic        record_valid,
  output logic [1:0]  record_slot,
  output logic [4:0]  record_words,
  input  logic        record_release,

  input  logic [20:0] cfg_thr_em,
  input  logic [20:0] cfg_thr_had,
  input  logic [20:0] cfg_thr_mu,
  input  logic [13:0] cfg_thr_neutral,
  input  logic        cfg_generation,
  input  logic        cfg_reset_values,

  output logic        event_parity_error
);

  // Register the reset at the tile edge
  logic reset_q;

  always_ff @(posedge clk) reset_q <= !rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

  // Region control
  logic        start;
  logic [1:0]  start_slot;
  logic [3:0]  start_trk_words;
  logic [3:0]  start_calo_words;
  logic        snapshot;
  logic        subtract_done;
  logic        label_done;
  logic        record_ready;
  logic [7:0]  tag;
  logic        truncated;
  logic [20:0] thr_em;
  logic [20:0] thr_had;
  logic [20:0] thr_mu;
  logic [13:0] thr_neutral;
  logic        generation;
  logic        reset_values;

  pfl_region_ctrl u_region_ctrl (
    .clk              (clk),
    .reset            (reset_q),
    .scan_en          (scan_en),
    .region_valid     (region_valid),
    .region_slot      (region_slot),
    .region_tag       (region_tag),
    .region_trk_words (region_trk_words),
    .region_calo_words(region_calo_words),
    .region_truncated (region_truncated),
    .cfg_thr_em       (cfg_thr_em),
    .cfg_thr_had      (cfg_thr_had),
    .cfg_thr_mu       (cfg_thr_mu),
    .cfg_thr_neutral  (cfg_thr_neutral),
    .cfg_generation   (cfg_generation),
    .cfg_reset_values (cfg_reset_values),
    .subtract_done    (subtract_done),
    .label_done       (label_done),
    .record_ready     (record_ready),
    .start            (start),
    .start_slot       (start_slot),
    .start_trk_words  (start_trk_words),
    .start_calo_words (start_calo_words),
    .snapshot         (snapshot),
    .tag              (tag),
    .truncated        (truncated),
    .thr_em           (thr_em),
    .thr_had          (thr_had),
    .thr_mu           (thr_mu),
    .thr_neutral      (thr_neutral),
    .generation       (generation),
    .reset_values     (reset_values)
  );

  // Element loader
  logic                              load_last;
  logic                              trk_parity_error;
  logic                              calo_parity_error;
  logic [NUM_TRACKS-1:0]             trk_valid;
  logic [NUM_TRACKS-1:0][13:0]       trk_pt;
  logic [NUM_TRACKS-1:0][9:0]        trk_eta;
  logic [NUM_TRACKS-1:0][9:0]        trk_phi;
  logic [NUM_TRACKS-1:0][3:0]        trk_quality;
  logic [NUM_CALO-1:0]               calo_valid;
  logic [NUM_CALO-1:0][9:0]          calo_eta;
  logic [NUM_CALO-1:0][9:0]          calo_phi;
  logic [NUM_CLUSTERS-1:0]           calo_em;
  logic [NUM_CLUSTERS-1:0][13:0]     cluster_pt;
  logic [NUM_CLUSTERS-1:0][3:0]      cluster_quality;

  pfl_loader u_loader (
    .clk                (clk),
    .reset              (reset_q),
    .scan_en            (scan_en),
    .start              (start),
    .start_slot         (start_slot),
    .start_trk_words    (start_trk_words),
    .start_calo_words   (start_calo_words),
    .trk_rd_en          (trk_rd_en),
    .trk_rd_addr        (trk_rd_addr),
    .trk_rd_data        (trk_rd_data),
    .calo_rd_en         (calo_rd_en),
    .calo_rd_addr       (calo_rd_addr),
    .calo_rd_data       (calo_rd_data),
    .load_last          (load_last),
    .trk_parity_error   (trk_parity_error),
    .calo_parity_error  (calo_parity_error),
    .region_release     (region_release),
    .region_release_slot(region_release_slot),
    .event_parity_error (event_parity_error),
    .trk_valid          (trk_valid),
    .trk_pt             (trk_pt),
    .trk_eta            (trk_eta),
    .trk_phi            (trk_phi),
    .trk_quality        (trk_quality),
    .calo_valid         (calo_valid),
    .calo_eta           (calo_eta),
    .calo_phi           (calo_phi),
    .calo_em            (calo_em),
    .cluster_pt         (cluster_pt),
    .cluster_quality    (cluster_quality)
  );

  // Track ranks, from the cycle after the last element is written
  logic                         sort_start_q;
  logic [NUM_TRACKS-1:0][3:0]   ranks;

  always_ff @(posedge clk) begin
    if (reset_q) sort_start_q <= 1'b0;
    else         sort_start_q <= load_last;
  end

  pfl_sort u_sort (
    .clk      (clk),
    .reset    (reset_q),
    .scan_en  (scan_en),
    .start    (sort_start_q),
    .trk_valid(trk_valid),
    .trk_pt   (trk_pt),
    .ranks    (ranks)
  );

  // Link lanes
  logic [NUM_TRACKS-1:0][NUM_CALO-1:0] links;
  logic                                clusters_linked;
  logic                                all_linked;

  pfl_link_array u_link_array (
    .clk            (clk),
    .reset          (reset_q),
    .scan_en        (scan_en),
    .load_last      (load_last),
    .trk_valid      (trk_valid),
    .trk_eta        (trk_eta),
    .trk_phi        (trk_phi),
    .calo_valid     (calo_valid),
    .calo_em        (calo_em),
    .calo_eta       (calo_eta),
    .calo_phi       (calo_phi),
    .thr_em         (thr_em),
    .thr_had        (thr_had),
    .thr_mu         (thr_mu),
    .links          (links),
    .clusters_linked(clusters_linked),
    .all_linked     (all_linked)
  );

  // Label rounds
  logic [NUM_ELEMENTS-1:0][4:0] labels;

  pfl_label_net u_label_net (
    .clk       (clk),
    .reset     (reset_q),
    .scan_en   (scan_en),
    .load_last (load_last),
    .all_linked(all_linked),
    .links     (links),
    .labels    (labels),
    .label_done(label_done)
  );

  // Subtraction, alongside the label rounds
  logic [NUM_CLUSTERS-1:0][13:0] residual;

  pfl_subtract u_subtract (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .start        (clusters_linked),
    .ranks        (ranks),
    .trk_pt       (trk_pt),
    .links        (links),
    .cluster_valid(calo_valid[NUM_CLUSTERS-1:0]),
    .cluster_pt   (cluster_pt),
    .residual     (residual),
    .subtract_done(subtract_done)
  );

  // Record writer
  pfl_record_writer u_record_writer (
    .clk              (clk),
    .reset            (reset_q),
    .scan_en          (scan_en),
    .snapshot         (snapshot),
    .record_ready     (record_ready),
    .tag              (tag),
    .truncated        (truncated),
    .generation       (generation),
    .reset_values     (reset_values),
    .trk_parity_error (trk_parity_error),
    .calo_parity_error(calo_parity_error),
    .thr_neutral      (thr_neutral),
    .trk_valid        (trk_valid),
    .trk_pt           (trk_pt),
    .trk_eta          (trk_eta),
    .trk_phi          (trk_phi),
    .trk_quality      (trk_quality),
    .calo_valid       (calo_valid),
    .cluster_em       (calo_em),
    .cluster_eta      (calo_eta[NUM_CLUSTERS-1:0]),
    .cluster_phi      (calo_phi[NUM_CLUSTERS-1:0]),
    .cluster_quality  (cluster_quality),
    .ranks            (ranks),
    .links            (links),
    .labels           (labels),
    .residual         (residual),
    .record_release   (record_release),
    .out_wr_en        (out_wr_en),
    .out_wr_addr      (out_wr_addr),
    .out_wr_data      (out_wr_data),
    .record_valid     (record_valid),
    .record_slot      (record_slot),
    .record_words     (record_words)
  );

endmodule
