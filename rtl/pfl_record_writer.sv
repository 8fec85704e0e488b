// PFL region record writer

module pfl_record_writer
  import pfl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  snapshot,
  output logic                                  record_ready,

  input  logic [7:0]                            tag,
  input  logic                                  truncated,
  input  logic                                  generation,
  input  logic                                  reset_values,
  input  logic                                  trk_parity_error,
  input  logic                                  calo_parity_error,
  input  logic [13:0]                           thr_neutral,

  input  logic [NUM_TRACKS-1:0]                 trk_valid,
  input  logic [NUM_TRACKS-1:0][13:0]           trk_pt,
  input  logic [NUM_TRACKS-1:0][9:0]            trk_eta,
  input  logic [NUM_TRACKS-1:0][9:0]            trk_phi,
  input  logic [NUM_TRACKS-1:0][3:0]            trk_quality,
  input  logic [NUM_CALO-1:0]                   calo_valid,
  input  logic [NUM_CLUSTERS-1:0]               cluster_em,
  input  logic [NUM_CLUSTERS-1:0][9:0]          cluster_eta,
  input  logic [NUM_CLUSTERS-1:0][9:0]          cluster_phi,
  input  logic [NUM_CLUSTERS-1:0][3:0]          cluster_quality,
  input  logic [NUM_TRACKS-1:0][3:0]            ranks,
  input  logic [NUM_TRACKS-1:0][NUM_CALO-1:0]   links,
  input  logic [NUM_ELEMENTS-1:0][4:0]          labels,
  input  logic [NUM_CLUSTERS-1:0][13:0]         residual,

  input  logic                                  record_release,
  output logic                                  out_wr_en,
  output logic [6:0]                            out_wr_addr,
  output logic [63:0]                           out_wr_data,
  output logic                                  record_valid,
  output logic [1:0]                            record_slot,
  output logic [4:0]                            record_words
);

  localparam int WORDS = RECORD_WORDS;
  localparam int NEUTRAL_BASE = 1 + NUM_TRACKS;
  localparam int LINK_BASE = NEUTRAL_BASE + NUM_CLUSTERS;
  localparam int LABEL_BASE = LINK_BASE + LINK_WORDS;
  localparam logic [4:0] LAST_WORD = 5'(WORDS - 1);

  // Summarize the region for the header
  logic [3:0]              track_count;
  logic [3:0]              cluster_count;
  logic [1:0]              muon_count;
  logic [3:0]              neutral_count;
  logic [NUM_CLUSTERS-1:0] neutral_pass;

  always_comb begin
    track_count   = '0;
    cluster_count = '0;
    muon_count    = '0;
    neutral_count = '0;
    for (int t = 0; t < NUM_TRACKS; t++)
      track_count = track_count + 4'(trk_valid[t]);
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      neutral_pass[c] = residual[c] > thr_neutral;
      cluster_count   = cluster_count + 4'(calo_valid[c]);
      neutral_count   = neutral_count + 4'(neutral_pass[c]);
    end
    for (int m = NUM_CLUSTERS; m < NUM_CALO; m++)
      muon_count = muon_count + 2'(calo_valid[m]);
  end

  // Copy the region into the record registers
  logic record_clk;

  pfl_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (snapshot),
    .scan_en  (scan_en),
    .gated_clk(record_clk)
  );

  logic [26:0]                          header_q;
  logic [NUM_TRACKS-1:0]                trk_valid_q;
  logic [NUM_TRACKS-1:0]                trk_muon_q;
  logic [NUM_TRACKS-1:0][13:0]          trk_pt_q;
  logic [NUM_TRACKS-1:0][9:0]           trk_eta_q;
  logic [NUM_TRACKS-1:0][9:0]           trk_phi_q;
  logic [NUM_TRACKS-1:0][3:0]           trk_quality_q;
  logic [NUM_TRACKS-1:0][4:0]           trk_position_q;
  logic [NUM_CLUSTERS-1:0]              cluster_pass_q;
  logic [NUM_CLUSTERS-1:0]              cluster_em_q;
  logic [NUM_CLUSTERS-1:0][13:0]        cluster_pt_q;
  logic [NUM_CLUSTERS-1:0][9:0]         cluster_eta_q;
  logic [NUM_CLUSTERS-1:0][9:0]         cluster_phi_q;
  logic [NUM_CLUSTERS-1:0][3:0]         cluster_quality_q;
  logic [NUM_TRACKS-1:0][NUM_CALO-1:0]  links_q;
  logic [NUM_ELEMENTS-1:0][4:0]         labels_q;

  always_ff @(posedge record_clk) begin
    header_q <= {reset_values, generation, truncated, calo_parity_error, trk_parity_error,
                 neutral_count, muon_count, cluster_count, track_count, tag};
    for (int t = 0; t < NUM_TRACKS; t++) begin
      trk_valid_q[t]    <= trk_valid[t];
      trk_muon_q[t]     <= |links[t][NUM_CALO-1:NUM_CLUSTERS];
      trk_pt_q[t]       <= trk_pt[t];
      trk_eta_q[t]      <= trk_eta[t];
      trk_phi_q[t]      <= trk_phi[t];
      trk_quality_q[t]  <= trk_quality[t];
      trk_position_q[t] <= {1'b0, ranks[t]} + 5'd1;
    end
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      cluster_pass_q[c]    <= neutral_pass[c];
      cluster_em_q[c]      <= cluster_em[c];
      cluster_pt_q[c]      <= residual[c];
      cluster_eta_q[c]     <= cluster_eta[c];
      cluster_phi_q[c]     <= cluster_phi[c];
      cluster_quality_q[c] <= cluster_quality[c];
    end
    links_q  <= links;
    labels_q <= labels;
  end

  // Lay out every word of the record
  logic [WORDS-1:0][62:0] source;

  always_comb begin
    source = '0;
    source[0][26:0] = header_q;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      if (trk_valid_q[t])
        source[1 + t][50:0] = {trk_quality_q[t], 5'(t), labels_q[t],
                               trk_muon_q[t] ? CAND_MUON : CAND_CHARGED,
                               trk_phi_q[t], trk_eta_q[t], trk_pt_q[t]};
    end
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      if (cluster_pass_q[c])
        source[NEUTRAL_BASE + c][50:0] = {cluster_quality_q[c], 5'(NUM_TRACKS + c),
                                          labels_q[NUM_TRACKS + c],
                                          cluster_em_q[c] ? CAND_PHOTON : CAND_NEUTRAL,
                                          cluster_phi_q[c], cluster_eta_q[c], cluster_pt_q[c]};
    end
    for (int b = 0; b < LINK_BITS; b++)
      source[LINK_BASE + b / 63][b % 63] = links_q[b / NUM_CALO][b % NUM_CALO];
    for (int i = 0; i < NUM_ELEMENTS; i++)
      source[LABEL_BASE + i / LABELS_PER_WORD][5 * (i % LABELS_PER_WORD) +: 5] = labels_q[i];
  end

  // Write the words one a cycle once a record slot is free
  logic             full_q;
  logic             active_q;
  logic [4:0]       word_q;
  logic [1:0]       slot_q;
  logic [2:0]       outstanding_q;
  logic             release_q;
  logic             begin_write;
  logic             last_word;
  logic [4:0]       next_word;
  logic [WORDS-1:0] select;
  logic [WORDS-1:0] select_q;

  assign last_word    = active_q && word_q == LAST_WORD;
  assign begin_write  = (full_q || snapshot) && !active_q && outstanding_q != 3'(NUM_SLOTS);
  assign next_word    = begin_write ? 5'd0 : word_q + 5'd1;
  assign record_ready = !full_q || last_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q        <= 1'b0;
      active_q      <= 1'b0;
      slot_q        <= 2'd0;
      outstanding_q <= 3'd0;
      release_q     <= 1'b0;
    end else begin
      full_q        <= snapshot || (full_q && !last_word);
      active_q      <= begin_write || (active_q && !last_word);
      slot_q        <= slot_q + 2'(last_word);
      outstanding_q <= outstanding_q + 3'(begin_write) - 3'(release_q);
      release_q     <= record_release;
    end
  end

  // Select the source of the next word; tracks go by rank
  always_comb begin
    select = '0;
    if (begin_write) begin
      select[0] = 1'b1;
    end else begin
      for (int t = 0; t < NUM_TRACKS; t++)
        select[1 + t] = next_word == trk_position_q[t];
      for (int s = NEUTRAL_BASE; s < WORDS; s++)
        select[s] = next_word == 5'(s);
    end
  end

  logic select_clk;
  logic output_clk;

  pfl_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (begin_write || active_q),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  pfl_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (active_q),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= select;
    word_q   <= next_word;
  end

  // Drive the output buffer write with even parity
  logic [62:0] word;
  logic        out_wr_en_q;
  logic [6:0]  out_wr_addr_q;
  logic [63:0] out_wr_data_q;
  logic        record_valid_q;
  logic [1:0]  record_slot_q;
  logic [4:0]  record_words_q;

  always_comb begin
    word = '0;
    for (int s = 0; s < WORDS; s++)
      if (select_q[s]) word = word | source[s];
  end

  always_ff @(posedge output_clk) begin
    out_wr_addr_q <= {slot_q, word_q};
    out_wr_data_q <= {^word, word};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_wr_en_q    <= 1'b0;
      record_valid_q <= 1'b0;
      record_words_q <= 5'd0;
    end else begin
      out_wr_en_q    <= active_q;
      record_valid_q <= out_wr_en_q && out_wr_addr_q[4:0] == LAST_WORD;
      record_words_q <= 5'(WORDS);
    end
  end

  always_ff @(posedge clk) record_slot_q <= out_wr_addr_q[6:5];

  assign out_wr_en    = out_wr_en_q;
  assign out_wr_addr  = out_wr_addr_q;
  assign out_wr_data  = out_wr_data_q;
  assign record_valid = record_valid_q;
  assign record_slot  = record_slot_q;
  assign record_words = record_words_q;

endmodule
