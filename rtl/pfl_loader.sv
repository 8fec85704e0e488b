// PFL tile element loader

module pfl_loader
  import pfl_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               start,
  input  logic [1:0]                         start_slot,
  input  logic [3:0]                         start_trk_words,
  input  logic [3:0]                         start_calo_words,

  output logic                               trk_rd_en,
  output logic [6:0]                         trk_rd_addr,
  input  logic [63:0]                        trk_rd_data,
  output logic                               calo_rd_en,
  output logic [6:0]                         calo_rd_addr,
  input  logic [63:0]                        calo_rd_data,

  output logic                               load_last,
  output logic                               trk_parity_error,
  output logic                               calo_parity_error,
  output logic                               region_release,
  output logic [1:0]                         region_release_slot,
  output logic                               event_parity_error,

  output logic [NUM_TRACKS-1:0]              trk_valid,
  output logic [NUM_TRACKS-1:0][13:0]        trk_pt,
  output logic [NUM_TRACKS-1:0][9:0]         trk_eta,
  output logic [NUM_TRACKS-1:0][9:0]         trk_phi,
  output logic [NUM_TRACKS-1:0][3:0]         trk_quality,

  output logic [NUM_CALO-1:0]                calo_valid,
  output logic [NUM_CALO-1:0][9:0]           calo_eta,
  output logic [NUM_CALO-1:0][9:0]           calo_phi,
  output logic [NUM_CLUSTERS-1:0]            calo_em,
  output logic [NUM_CLUSTERS-1:0][13:0]      cluster_pt,
  output logic [NUM_CLUSTERS-1:0][3:0]       cluster_quality
);

  localparam int LOAD_WORDS = (NUM_TRACKS > NUM_CALO) ? NUM_TRACKS : NUM_CALO;
  localparam logic [3:0] LAST_INDEX = 4'(LOAD_WORDS - 1);

  // Address stage
  logic       active_q;
  logic [3:0] index_q;
  logic [1:0] slot_q;
  logic [3:0] trk_words_q;
  logic [3:0] calo_words_q;
  logic       trk_rd_en_q;
  logic       calo_rd_en_q;
  logic [6:0] trk_rd_addr_q;
  logic [6:0] calo_rd_addr_q;

  logic [3:0] next_index;
  logic       index_last;

  assign index_last = index_q == LAST_INDEX;
  assign next_index = index_q + 4'd1;

  // Step through the word positions of both buffers
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q     <= 1'b0;
      trk_rd_en_q  <= 1'b0;
      calo_rd_en_q <= 1'b0;
    end else if (start) begin
      active_q     <= 1'b1;
      trk_rd_en_q  <= start_trk_words != 4'd0;
      calo_rd_en_q <= start_calo_words != 4'd0;
    end else if (active_q) begin
      active_q     <= !index_last;
      trk_rd_en_q  <= !index_last && next_index < trk_words_q && next_index < 4'(NUM_TRACKS);
      calo_rd_en_q <= !index_last && next_index < calo_words_q && next_index < 4'(NUM_CALO);
    end
  end

  logic address_clk;

  pfl_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (start || active_q),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      index_q        <= 4'd0;
      slot_q         <= start_slot;
      trk_words_q    <= start_trk_words;
      calo_words_q   <= start_calo_words;
      trk_rd_addr_q  <= {start_slot, 5'd0};
      calo_rd_addr_q <= {start_slot, 5'd0};
    end else begin
      index_q        <= next_index;
      trk_rd_addr_q  <= {slot_q, 1'b0, next_index};
      calo_rd_addr_q <= {slot_q, 1'b0, next_index};
    end
  end

  assign trk_rd_en    = trk_rd_en_q;
  assign trk_rd_addr  = trk_rd_addr_q;
  assign calo_rd_en   = calo_rd_en_q;
  assign calo_rd_addr = calo_rd_addr_q;

  // Follow each position through the buffer read and the capture flops
  logic       read_valid_q;
  logic [3:0] read_index_q;
  logic       trk_read_q;
  logic       calo_read_q;
  logic       capture_valid_q;
  logic [3:0] capture_index_q;
  logic       trk_capture_q;
  logic       calo_capture_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q    <= 1'b0;
      trk_read_q      <= 1'b0;
      calo_read_q     <= 1'b0;
      capture_valid_q <= 1'b0;
      trk_capture_q   <= 1'b0;
      calo_capture_q  <= 1'b0;
    end else begin
      read_valid_q    <= active_q;
      trk_read_q      <= trk_rd_en_q;
      calo_read_q     <= calo_rd_en_q;
      capture_valid_q <= read_valid_q;
      trk_capture_q   <= trk_read_q;
      calo_capture_q  <= calo_read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q    <= index_q;
    capture_index_q <= read_index_q;
  end

  // Capture the read data at the tile edge, twice: one copy feeds the elements, the other
  // only the parity and type checks, which keeps the check off the element fan-out
  logic        trk_data_clk;
  logic        calo_data_clk;
  logic [63:0] trk_data_q;
  logic [63:0] calo_data_q;
  logic [63:0] trk_check_q;
  logic [63:0] calo_check_q;

  pfl_clock_gate u_trk_data_gate (
    .clk      (clk),
    .enable   (trk_read_q),
    .scan_en  (scan_en),
    .gated_clk(trk_data_clk)
  );

  pfl_clock_gate u_calo_data_gate (
    .clk      (clk),
    .enable   (calo_read_q),
    .scan_en  (scan_en),
    .gated_clk(calo_data_clk)
  );

  always_ff @(posedge trk_data_clk) begin
    trk_data_q  <= trk_rd_data;
    trk_check_q <= trk_rd_data;
  end

  always_ff @(posedge calo_data_clk) begin
    calo_data_q  <= calo_rd_data;
    calo_check_q <= calo_rd_data;
  end

  // Check parity and type of the captured words
  logic       trk_parity_ok;
  logic       calo_parity_ok;
  logic       trk_word_valid;
  logic       calo_cluster_ok;
  logic       calo_muon_ok;
  logic       trk_bad;
  logic       calo_bad;
  logic [2:0] calo_type;

  assign trk_parity_ok   = ~^trk_check_q;
  assign calo_parity_ok  = ~^calo_check_q;
  assign calo_type       = calo_check_q[36:34];
  assign trk_word_valid  = trk_capture_q && trk_parity_ok && trk_check_q[36:34] == TYPE_TRACK;
  assign calo_cluster_ok = calo_capture_q && calo_parity_ok &&
                           (calo_type == TYPE_EM || calo_type == TYPE_HADRON);
  assign calo_muon_ok    = calo_capture_q && calo_parity_ok && calo_type == TYPE_MUON;
  assign trk_bad         = trk_capture_q && !trk_parity_ok;
  assign calo_bad        = calo_capture_q && !calo_parity_ok;

  // Write each position into its own element register; fields of a null element are kept
  // as read, so every user qualifies them with the valid bit
  for (genvar t = 0; t < NUM_TRACKS; t++) begin : g_track
    logic        element_clk;
    logic        valid_q;
    logic [13:0] pt_q;
    logic [9:0]  eta_q;
    logic [9:0]  phi_q;
    logic [3:0]  quality_q;

    pfl_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture_valid_q && capture_index_q == 4'(t)),
      .scan_en  (scan_en),
      .gated_clk(element_clk)
    );

    always_ff @(posedge element_clk) begin
      valid_q   <= trk_word_valid;
      pt_q      <= trk_data_q[13:0];
      eta_q     <= trk_data_q[23:14];
      phi_q     <= trk_data_q[33:24];
      quality_q <= trk_data_q[40:37];
    end

    assign trk_valid[t]   = valid_q;
    assign trk_pt[t]      = pt_q;
    assign trk_eta[t]     = eta_q;
    assign trk_phi[t]     = phi_q;
    assign trk_quality[t] = quality_q;
  end

  for (genvar c = 0; c < NUM_CALO; c++) begin : g_calo
    logic       element_clk;
    logic       word_valid;
    logic       valid_q;
    logic [9:0] eta_q;
    logic [9:0] phi_q;

    pfl_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture_valid_q && capture_index_q == 4'(c)),
      .scan_en  (scan_en),
      .gated_clk(element_clk)
    );

    always_ff @(posedge element_clk) begin
      valid_q <= word_valid;
      eta_q   <= calo_data_q[23:14];
      phi_q   <= calo_data_q[33:24];
    end

    assign calo_valid[c] = valid_q;
    assign calo_eta[c]   = eta_q;
    assign calo_phi[c]   = phi_q;

    // Clusters also keep pt, kind and quality; muons only steer the candidate type
    if (c < NUM_CLUSTERS) begin : g_cluster
      logic        em_q;
      logic [13:0] pt_q;
      logic [3:0]  quality_q;

      assign word_valid = calo_cluster_ok;

      always_ff @(posedge element_clk) begin
        em_q      <= calo_data_q[36:34] == TYPE_EM;
        pt_q      <= calo_data_q[13:0];
        quality_q <= calo_data_q[40:37];
      end

      assign calo_em[c]         = em_q;
      assign cluster_pt[c]      = pt_q;
      assign cluster_quality[c] = quality_q;
    end else begin : g_muon
      assign word_valid = calo_muon_ok;
    end
  end

  // Collect parity errors and release the slot after the last position
  logic       trk_error_q;
  logic       calo_error_q;
  logic       trk_error_next;
  logic       calo_error_next;
  logic       release_q;
  logic       event_q;
  logic [1:0] release_slot_q;

  assign load_last       = capture_valid_q && capture_index_q == LAST_INDEX;
  assign trk_error_next  = trk_error_q || trk_bad;
  assign calo_error_next = calo_error_q || calo_bad;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      trk_error_q  <= 1'b0;
      calo_error_q <= 1'b0;
    end else begin
      trk_error_q  <= trk_error_next;
      calo_error_q <= calo_error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= 1'b0;
      event_q   <= 1'b0;
    end else begin
      release_q <= load_last;
      event_q   <= load_last && (trk_error_next || calo_error_next);
    end
  end

  always_ff @(posedge clk) release_slot_q <= slot_q;

  assign trk_parity_error    = trk_error_q;
  assign calo_parity_error   = calo_error_q;
  assign region_release      = release_q;
  assign region_release_slot = release_slot_q;
  assign event_parity_error  = event_q;

  // Reserved bits and parity take no further part
  logic unused_bits;
  assign unused_bits = ^{trk_data_q[63:41], trk_data_q[36:34], calo_data_q[63:41], calo_data_q[35:34]};

endmodule
