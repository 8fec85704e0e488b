// Feeder side of one tile: stores, region hand-over and slot release

module pfl_feeder_tile
  import pfl_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [2:0]   bus_tile,
  input  logic [1:0]   bus_slot,
  input  logic         bus_trk_valid,
  input  logic [2:0]   bus_trk_pair,
  input  logic         bus_trk_both,
  input  logic [127:0] bus_trk_data,
  input  logic         bus_calo_valid,
  input  logic [2:0]   bus_calo_pair,
  input  logic         bus_calo_both,
  input  logic [127:0] bus_calo_data,
  input  logic         bus_close,
  input  logic [7:0]   bus_tag,
  input  logic [3:0]   bus_trk_words,
  input  logic [3:0]   bus_calo_words,
  input  logic         bus_truncated,

  output logic         trk_wr_en,
  output logic [6:0]   trk_wr_addr,
  output logic [63:0]  trk_wr_data,
  output logic         calo_wr_en,
  output logic [6:0]   calo_wr_addr,
  output logic [63:0]  calo_wr_data,

  output logic         region_valid,
  output logic [1:0]   region_slot,
  output logic [7:0]   region_tag,
  output logic [3:0]   region_trk_words,
  output logic [3:0]   region_calo_words,
  output logic         region_truncated,
  input  logic         region_release,
  input  logic [1:0]   region_release_slot,

  output logic         release_valid,
  output logic [1:0]   release_slot
);

  // Store depth: the beats of one region less those written while it arrives
  localparam int TRK_BEATS = (NUM_TRACKS + 1) / 2;
  localparam int TRK_DEPTH = (TRK_BEATS + 2) / 2;
  localparam int CALO_DEPTH = ((NUM_CALO / 2) + 2) / 2;

  logic selected;
  logic trk_empty;
  logic calo_empty;

  assign selected = bus_tile == 3'(TILE);

  pfl_feeder_store #(
    .DEPTH(TRK_DEPTH)
  ) u_trk_store (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (selected & bus_trk_valid),
    .push_data(bus_trk_data),
    .push_slot(bus_slot),
    .push_pair(bus_trk_pair),
    .push_both(bus_trk_both),
    .wr_en    (trk_wr_en),
    .wr_addr  (trk_wr_addr),
    .wr_data  (trk_wr_data),
    .empty    (trk_empty)
  );

  pfl_feeder_store #(
    .DEPTH(CALO_DEPTH)
  ) u_calo_store (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (selected & bus_calo_valid),
    .push_data(bus_calo_data),
    .push_slot(bus_slot),
    .push_pair(bus_calo_pair),
    .push_both(bus_calo_both),
    .wr_en    (calo_wr_en),
    .wr_addr  (calo_wr_addr),
    .wr_data  (calo_wr_data),
    .empty    (calo_empty)
  );

  // Closed region waiting for its last words
  logic       pending;
  logic       arrive;
  logic       hand_over;
  logic [1:0] pending_slot;
  logic [7:0] pending_tag;
  logic [3:0] pending_trk_words;
  logic [3:0] pending_calo_words;
  logic       pending_truncated;

  assign arrive = selected & bus_close;
  assign hand_over = pending & trk_empty & calo_empty;

  // A new close may arrive on the edge that hands the previous one over, so arrival wins
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      region_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      pending <= arrive | (pending & ~hand_over);
      region_valid <= hand_over;
      release_valid <= region_release;
    end
  end

  always_ff @(posedge clk)
    release_slot <= region_release_slot;

  // Region details, held until the hand-over
  logic pending_clk;
  logic region_clk;

  pfl_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (arrive),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_slot <= bus_slot;
    pending_tag <= bus_tag;
    pending_trk_words <= bus_trk_words;
    pending_calo_words <= bus_calo_words;
    pending_truncated <= bus_truncated;
  end

  pfl_clock_gate u_region_gate (
    .clk      (clk),
    .enable   (hand_over),
    .scan_en  (scan_en),
    .gated_clk(region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_slot <= pending_slot;
    region_tag <= pending_tag;
    region_trk_words <= pending_trk_words;
    region_calo_words <= pending_calo_words;
    region_truncated <= pending_truncated;
  end

endmodule
