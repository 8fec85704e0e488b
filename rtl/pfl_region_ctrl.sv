// PFL tile region control

module pfl_region_ctrl
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        region_valid,
  input  logic [1:0]  region_slot,
  input  logic [7:0]  region_tag,
  input  logic [3:0]  region_trk_words,
  input  logic [3:0]  region_calo_words,
  input  logic        region_truncated,

  input  logic [20:0] cfg_thr_em,
  input  logic [20:0] cfg_thr_had,
  input  logic [20:0] cfg_thr_mu,
  input  logic [13:0] cfg_thr_neutral,
  input  logic        cfg_generation,
  input  logic        cfg_reset_values,

  input  logic        subtract_done,
  input  logic        label_done,
  input  logic        record_ready,

  output logic        start,
  output logic [1:0]  start_slot,
  output logic [3:0]  start_trk_words,
  output logic [3:0]  start_calo_words,
  output logic        snapshot,

  output logic [7:0]  tag,
  output logic        truncated,
  output logic [20:0] thr_em,
  output logic [20:0] thr_had,
  output logic [20:0] thr_mu,
  output logic [13:0] thr_neutral,
  output logic        generation,
  output logic        reset_values
);

  typedef struct packed {
    logic [1:0] slot;
    logic [7:0] tag;
    logic [3:0] trk_words;
    logic [3:0] calo_words;
    logic       truncated;
  } region_t;

  typedef struct packed {
    logic [20:0] thr_em;
    logic [20:0] thr_had;
    logic [20:0] thr_mu;
    logic [13:0] thr_neutral;
    logic        generation;
    logic        reset_values;
  } config_t;

  // Register the handed region and the configuration at the tile edge. The valid flop takes
  // no reset: the tile leaves reset one cycle after its pin, and a region handed in that
  // cycle must still reach the queue.
  logic    valid_q;
  region_t region_q;
  config_t config_q;

  always_ff @(posedge clk) begin
    valid_q  <= region_valid;
    region_q <= '{slot: region_slot, tag: region_tag, trk_words: region_trk_words,
                  calo_words: region_calo_words, truncated: region_truncated};
    config_q <= '{thr_em: cfg_thr_em, thr_had: cfg_thr_had, thr_mu: cfg_thr_mu,
                  thr_neutral: cfg_thr_neutral, generation: cfg_generation,
                  reset_values: cfg_reset_values};
  end

  // Queue up to four regions in the order handed
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  region_t    entry_q [NUM_SLOTS];

  for (genvar e = 0; e < NUM_SLOTS; e++) begin : g_entry
    logic    entry_clk;
    region_t region_entry_q;

    pfl_clock_gate u_gate (
      .clk      (clk),
      .enable   (valid_q && write_ptr_q == 2'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) region_entry_q <= region_q;

    assign entry_q[e] = region_entry_q;
  end

  // Start the next region once the elements are free
  logic    busy_q;
  logic    subtract_seen_q;
  logic    label_seen_q;
  region_t head;

  assign head     = entry_q[read_ptr_q];
  assign snapshot = busy_q && (subtract_seen_q || subtract_done) &&
                    (label_seen_q || label_done) && record_ready;
  assign start    = count_q != 3'd0 && (!busy_q || snapshot);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr_q     <= 2'd0;
      read_ptr_q      <= 2'd0;
      count_q         <= 3'd0;
      busy_q          <= 1'b0;
      subtract_seen_q <= 1'b0;
      label_seen_q    <= 1'b0;
    end else begin
      write_ptr_q     <= write_ptr_q + 2'(valid_q);
      read_ptr_q      <= read_ptr_q + 2'(start);
      count_q         <= count_q + 3'(valid_q) - 3'(start);
      busy_q          <= start || (busy_q && !snapshot);
      subtract_seen_q <= !snapshot && (subtract_seen_q || subtract_done);
      label_seen_q    <= !snapshot && (label_seen_q || label_done);
    end
  end

  assign start_slot       = head.slot;
  assign start_trk_words  = head.trk_words;
  assign start_calo_words = head.calo_words;

  // Sample the region context and its configuration at the start
  logic       context_clk;
  logic [7:0] tag_q;
  logic       truncated_q;
  config_t    region_config_q;

  pfl_clock_gate u_context_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    tag_q           <= head.tag;
    truncated_q     <= head.truncated;
    region_config_q <= config_q;
  end

  assign tag          = tag_q;
  assign truncated    = truncated_q;
  assign thr_em       = region_config_q.thr_em;
  assign thr_had      = region_config_q.thr_had;
  assign thr_mu       = region_config_q.thr_mu;
  assign thr_neutral  = region_config_q.thr_neutral;
  assign generation   = region_config_q.generation;
  assign reset_values = region_config_q.reset_values;

endmodule
