// PFL shared sizes and formats

`ifndef PFL_NUM_TRACKS
`define PFL_NUM_TRACKS 14
`endif

package pfl_pkg;

  // Region sizes
  parameter int NUM_TRACKS = `PFL_NUM_TRACKS;
  parameter int NUM_CLUSTERS = 8;
  parameter int NUM_MUONS = 2;
  parameter int NUM_CALO = NUM_CLUSTERS + NUM_MUONS;
  parameter int NUM_ELEMENTS = NUM_TRACKS + NUM_CALO;
  parameter int LABEL_BITS = 5;
  parameter int NUM_TILES = 8;
  parameter int NUM_SLOTS = 4;

  // Record layout
  parameter int LINK_BITS = NUM_TRACKS * NUM_CALO;
  parameter int LINK_WORDS = (LINK_BITS + 62) / 63;
  parameter int LABELS_PER_WORD = 12;
  parameter int LABEL_WORDS = (NUM_ELEMENTS + LABELS_PER_WORD - 1) / LABELS_PER_WORD;
  parameter int RECORD_WORDS = 1 + NUM_TRACKS + NUM_CLUSTERS + LINK_WORDS + LABEL_WORDS;

  // Element types
  parameter logic [2:0] TYPE_NULL = 3'd0;
  parameter logic [2:0] TYPE_TRACK = 3'd1;
  parameter logic [2:0] TYPE_EM = 3'd2;
  parameter logic [2:0] TYPE_HADRON = 3'd3;
  parameter logic [2:0] TYPE_MUON = 3'd4;

  // Candidate types
  parameter logic [2:0] CAND_NULL = 3'd0;
  parameter logic [2:0] CAND_CHARGED = 3'd1;
  parameter logic [2:0] CAND_MUON = 3'd2;
  parameter logic [2:0] CAND_PHOTON = 3'd3;
  parameter logic [2:0] CAND_NEUTRAL = 3'd4;

  // Reset configuration
  parameter logic [20:0] RESET_THR_EM = 21'd400;
  parameter logic [20:0] RESET_THR_HADRON = 21'd900;
  parameter logic [20:0] RESET_THR_MUON = 21'd400;
  parameter logic [13:0] RESET_THR_NEUTRAL = 14'd8;

endpackage
