// PFL partition top level

module pfl_top
  import pfl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trk_valid,
  input  logic         trk_first,
  input  logic         trk_last,
  input  logic [7:0]   trk_tag,
  input  logic [127:0] trk_data,
  input  logic         calo_valid,
  input  logic         calo_first,
  input  logic         calo_last,
  input  logic [7:0]   calo_tag,
  input  logic [127:0] calo_data,

  output logic         cand_valid,
  output logic         cand_first,
  output logic         cand_last,
  output logic         cand_error,
  output logic [7:0]   cand_region,
  output logic [255:0] cand_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int NUM_COLUMNS = NUM_TILES / 2;

  // Resets
  logic                   core_rst_n;
  logic                   apb_rst_n;
  logic                   core_rst_n_pipe;
  logic                   core_rst;
  logic                   core_in_reset;
  logic                   apb_rst;
  logic                   apb_rst_n_core;
  logic                   apb_rst_core;
  logic [NUM_COLUMNS-1:0] column_rst_n;

  pfl_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  pfl_reset_sync u_apb_reset_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // Hold the core's request synchronizers clear while the APB block is in reset, because its request flops are
  // unknown until its own reset has acted and the core may leave reset first
  pfl_reset_sync u_apb_reset_core_sync (
    .clk      (clk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n_core)
  );

  // First stage of the core reset towards the columns; the top's own core logic takes it from here
  always_ff @(posedge clk)
    core_rst_n_pipe <= core_rst_n;

  assign core_rst = ~core_rst_n_pipe;
  assign core_in_reset = ~core_rst_n_pipe;
  assign apb_rst = ~apb_rst_n;
  assign apb_rst_core = ~apb_rst_n_core;

  // Input registers
  logic         trk_valid_q;
  logic         trk_first_q;
  logic         trk_last_q;
  logic [7:0]   trk_tag_q;
  logic [127:0] trk_data_q;
  logic [7:0]   trk_chunk_parity_q;
  logic         calo_valid_q;
  logic         calo_first_q;
  logic         calo_last_q;
  logic [7:0]   calo_tag_q;
  logic [127:0] calo_data_q;
  logic [7:0]   calo_chunk_parity_q;

  pfl_top_input u_input (
    .clk                (clk),
    .scan_en            (scan_en),
    .trk_valid          (trk_valid),
    .trk_first          (trk_first),
    .trk_last           (trk_last),
    .trk_tag            (trk_tag),
    .trk_data           (trk_data),
    .calo_valid         (calo_valid),
    .calo_first         (calo_first),
    .calo_last          (calo_last),
    .calo_tag           (calo_tag),
    .calo_data          (calo_data),
    .trk_valid_q        (trk_valid_q),
    .trk_first_q        (trk_first_q),
    .trk_last_q         (trk_last_q),
    .trk_tag_q          (trk_tag_q),
    .trk_data_q         (trk_data_q),
    .trk_chunk_parity_q (trk_chunk_parity_q),
    .calo_valid_q       (calo_valid_q),
    .calo_first_q       (calo_first_q),
    .calo_last_q        (calo_last_q),
    .calo_tag_q         (calo_tag_q),
    .calo_data_q        (calo_data_q),
    .calo_chunk_parity_q(calo_chunk_parity_q)
  );

  // Feed bus: the framing registers drive the west half, one stage at the middle drives the east half
  localparam int NUM_SEGMENTS = 2;

  logic [NUM_SEGMENTS-1:0][2:0]   bus_tile;
  logic [NUM_SEGMENTS-1:0][1:0]   bus_slot;
  logic [NUM_SEGMENTS-1:0]        bus_trk_valid;
  logic [NUM_SEGMENTS-1:0][2:0]   bus_trk_pair;
  logic [NUM_SEGMENTS-1:0]        bus_trk_both;
  logic [NUM_SEGMENTS-1:0][127:0] bus_trk_data;
  logic [NUM_SEGMENTS-1:0]        bus_calo_valid;
  logic [NUM_SEGMENTS-1:0][2:0]   bus_calo_pair;
  logic [NUM_SEGMENTS-1:0]        bus_calo_both;
  logic [NUM_SEGMENTS-1:0][127:0] bus_calo_data;
  logic [NUM_SEGMENTS-1:0]        bus_close;
  logic [NUM_SEGMENTS-1:0][7:0]   bus_tag;
  logic [NUM_SEGMENTS-1:0][3:0]   bus_trk_words;
  logic [NUM_SEGMENTS-1:0][3:0]   bus_calo_words;
  logic [NUM_SEGMENTS-1:0]        bus_truncated;

  // Framing
  logic [NUM_TILES-1:0]      release_valid;
  logic [NUM_TILES-1:0][1:0] release_slot;
  logic                      arm_trk;
  logic                      arm_calo;
  logic                      arm_out;
  logic                      done_trk;
  logic                      done_calo;
  logic [NUM_TILES-1:0]      done_out;
  logic                      event_region;
  logic [1:0]                event_framing;
  logic                      event_slot_drop;
  logic                      event_truncation;
  logic                      event_record;
  logic [NUM_TILES-1:0]      event_parity_element;
  logic [NUM_TILES-1:0]      event_parity_output;

  pfl_feeder_frame u_frame (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .trk_valid        (trk_valid_q),
    .trk_first        (trk_first_q),
    .trk_last         (trk_last_q),
    .trk_tag          (trk_tag_q),
    .trk_data         (trk_data_q),
    .trk_chunk_parity (trk_chunk_parity_q),
    .calo_valid       (calo_valid_q),
    .calo_first       (calo_first_q),
    .calo_last        (calo_last_q),
    .calo_tag         (calo_tag_q),
    .calo_data        (calo_data_q),
    .calo_chunk_parity(calo_chunk_parity_q),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .inject_trk       (arm_trk),
    .inject_calo      (arm_calo),
    .inject_trk_done  (done_trk),
    .inject_calo_done (done_calo),
    .bus_tile         (bus_tile[0]),
    .bus_slot         (bus_slot[0]),
    .bus_trk_valid    (bus_trk_valid[0]),
    .bus_trk_pair     (bus_trk_pair[0]),
    .bus_trk_both     (bus_trk_both[0]),
    .bus_trk_data     (bus_trk_data[0]),
    .bus_calo_valid   (bus_calo_valid[0]),
    .bus_calo_pair    (bus_calo_pair[0]),
    .bus_calo_both    (bus_calo_both[0]),
    .bus_calo_data    (bus_calo_data[0]),
    .bus_close        (bus_close[0]),
    .bus_tag          (bus_tag[0]),
    .bus_trk_words    (bus_trk_words[0]),
    .bus_calo_words   (bus_calo_words[0]),
    .bus_truncated    (bus_truncated[0]),
    .event_region     (event_region),
    .event_framing    (event_framing),
    .event_slot_drop  (event_slot_drop),
    .event_truncation (event_truncation)
  );

  // Core configuration, counters and injection
  logic             apply_req;
  logic             apply_ack;
  logic [20:0]      applied_thr_em;
  logic [20:0]      applied_thr_had;
  logic [20:0]      applied_thr_mu;
  logic [13:0]      applied_thr_neutral;
  logic             snapshot_req;
  logic             snapshot_ack;
  logic [2:0]       inject_req;
  logic [2:0]       inject_ack;
  logic [6:0][15:0] snapshot;
  logic [20:0]      core_thr_em;
  logic [20:0]      core_thr_had;
  logic [20:0]      core_thr_mu;
  logic [13:0]      core_thr_neutral;
  logic             core_generation;
  logic             core_reset_values;
  logic             core_cfg_update;

  pfl_core_config u_core_config (
    .clk                (clk),
    .rst                (core_rst),
    .apb_rst            (apb_rst_core),
    .scan_en            (scan_en),
    .apply_req          (apply_req),
    .applied_thr_em     (applied_thr_em),
    .applied_thr_had    (applied_thr_had),
    .applied_thr_mu     (applied_thr_mu),
    .applied_thr_neutral(applied_thr_neutral),
    .apply_ack          (apply_ack),
    .thr_em             (core_thr_em),
    .thr_had            (core_thr_had),
    .thr_mu             (core_thr_mu),
    .thr_neutral        (core_thr_neutral),
    .generation         (core_generation),
    .reset_values       (core_reset_values),
    .update             (core_cfg_update)
  );

  pfl_core_counters u_core_counters (
    .clk                 (clk),
    .rst                 (core_rst),
    .apb_rst             (apb_rst_core),
    .scan_en             (scan_en),
    .event_region        (event_region),
    .event_record        (event_record),
    .event_framing       (event_framing),
    .event_slot_drop     (event_slot_drop),
    .event_truncation    (event_truncation),
    .event_parity_element(event_parity_element),
    .event_parity_output (event_parity_output),
    .snapshot_req        (snapshot_req),
    .snapshot_ack        (snapshot_ack),
    .snapshot            (snapshot)
  );

  pfl_core_inject u_core_inject (
    .clk       (clk),
    .rst       (core_rst),
    .apb_rst   (apb_rst_core),
    .inject_req(inject_req),
    .inject_ack(inject_ack),
    .arm_trk   (arm_trk),
    .arm_calo  (arm_calo),
    .arm_out   (arm_out),
    .done_trk  (done_trk),
    .done_calo (done_calo),
    .done_out  (done_out)
  );

  // APB block
  pfl_apb u_apb (
    .pclk               (pclk),
    .rst                (apb_rst),
    .scan_en            (scan_en),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .apply_req          (apply_req),
    .applied_thr_em     (applied_thr_em),
    .applied_thr_had    (applied_thr_had),
    .applied_thr_mu     (applied_thr_mu),
    .applied_thr_neutral(applied_thr_neutral),
    .snapshot_req       (snapshot_req),
    .inject_req         (inject_req),
    .apply_ack          (apply_ack),
    .snapshot_ack       (snapshot_ack),
    .inject_ack         (inject_ack),
    .core_reset_values  (core_reset_values),
    .core_generation    (core_generation),
    .core_reset         (core_in_reset),
    .snapshot           (snapshot)
  );

  // Drain chain between the columns
  logic [NUM_COLUMNS-1:0]         chain_push;
  logic [NUM_COLUMNS-1:0][255:0]  chain_data;
  logic [NUM_COLUMNS-1:0]         chain_first;
  logic [NUM_COLUMNS-1:0]         chain_last;
  logic [NUM_COLUMNS-1:0][1:0]    chain_end;
  logic [NUM_COLUMNS-1:0]         chain_error;
  logic [NUM_COLUMNS-1:0][7:0]    chain_tag;
  logic [NUM_COLUMNS-2:0][9:0]    chain_stamp;
  logic [NUM_COLUMNS-1:0]         chain_ready;
  logic [9:0]                     unused_last_stamp;

  // Output parity injection ring
  logic [NUM_TILES-1:0] token_out;

  // Columns of two tiles each, tile 2c above the spine and tile 2c+1 below it
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : gen_column
    logic        column_rst;
    logic [20:0] cfg_thr_em;
    logic [20:0] cfg_thr_had;
    logic [20:0] cfg_thr_mu;
    logic [13:0] cfg_thr_neutral;
    logic        cfg_generation;
    logic        cfg_reset_values;
    logic [9:0]  time_now;

    pfl_top_column u_column (
      .clk                (clk),
      .scan_en            (scan_en),
      .rst_n_in           (core_rst_n_pipe),
      .rst_n_out          (column_rst_n[column]),
      .cfg_update         (core_cfg_update),
      .cfg_thr_em_in      (core_thr_em),
      .cfg_thr_had_in     (core_thr_had),
      .cfg_thr_mu_in      (core_thr_mu),
      .cfg_thr_neutral_in (core_thr_neutral),
      .cfg_generation_in  (core_generation),
      .cfg_reset_values_in(core_reset_values),
      .cfg_thr_em         (cfg_thr_em),
      .cfg_thr_had        (cfg_thr_had),
      .cfg_thr_mu         (cfg_thr_mu),
      .cfg_thr_neutral    (cfg_thr_neutral),
      .cfg_generation     (cfg_generation),
      .cfg_reset_values   (cfg_reset_values),
      .time_now           (time_now)
    );

    assign column_rst = ~column_rst_n[column];

    localparam int SEGMENT = column / 2;

    if (column == NUM_COLUMNS / 2) begin : gen_feed_stage
      pfl_feeder_stage u_feed_stage (
        .clk           (clk),
        .rst           (column_rst),
        .scan_en       (scan_en),
        .in_tile       (bus_tile[0]),
        .in_slot       (bus_slot[0]),
        .in_trk_valid  (bus_trk_valid[0]),
        .in_trk_pair   (bus_trk_pair[0]),
        .in_trk_both   (bus_trk_both[0]),
        .in_trk_data   (bus_trk_data[0]),
        .in_calo_valid (bus_calo_valid[0]),
        .in_calo_pair  (bus_calo_pair[0]),
        .in_calo_both  (bus_calo_both[0]),
        .in_calo_data  (bus_calo_data[0]),
        .in_close      (bus_close[0]),
        .in_tag        (bus_tag[0]),
        .in_trk_words  (bus_trk_words[0]),
        .in_calo_words (bus_calo_words[0]),
        .in_truncated  (bus_truncated[0]),
        .out_tile      (bus_tile[1]),
        .out_slot      (bus_slot[1]),
        .out_trk_valid (bus_trk_valid[1]),
        .out_trk_pair  (bus_trk_pair[1]),
        .out_trk_both  (bus_trk_both[1]),
        .out_trk_data  (bus_trk_data[1]),
        .out_calo_valid(bus_calo_valid[1]),
        .out_calo_pair (bus_calo_pair[1]),
        .out_calo_both (bus_calo_both[1]),
        .out_calo_data (bus_calo_data[1]),
        .out_close     (bus_close[1]),
        .out_tag       (bus_tag[1]),
        .out_trk_words (bus_trk_words[1]),
        .out_calo_words(bus_calo_words[1]),
        .out_truncated (bus_truncated[1])
      );
    end

    logic [1:0]         beat_valid;
    logic [1:0]         beat_select;
    logic [1:0][255:0]  beat_data0;
    logic [1:0][255:0]  beat_data1;
    logic [1:0]         beat_first;
    logic [1:0]         beat_last;
    logic [1:0][1:0]    beat_end;
    logic [1:0]         beat_error;
    logic [1:0][7:0]    beat_tag;
    logic [1:0][9:0]    beat_stamp;
    logic [1:0][9:0]    beat_stamp0;
    logic [1:0][9:0]    beat_stamp1;
    logic [1:0]         beat_take;

    for (genvar side = 0; side < 2; side++) begin : gen_tile
      localparam int TILE = 2 * column + side;

      // Element buffer writes
      logic        trk_wr_en;
      logic [6:0]  trk_wr_addr;
      logic [63:0] trk_wr_data;
      logic        calo_wr_en;
      logic [6:0]  calo_wr_addr;
      logic [63:0] calo_wr_data;

      // Tile ports
      logic        region_valid;
      logic [1:0]  region_slot;
      logic [7:0]  region_tag;
      logic [3:0]  region_trk_words;
      logic [3:0]  region_calo_words;
      logic        region_truncated;
      logic        region_release;
      logic [1:0]  region_release_slot;
      logic        trk_rd_en;
      logic [6:0]  trk_rd_addr;
      logic [63:0] trk_rd_data;
      logic        calo_rd_en;
      logic [6:0]  calo_rd_addr;
      logic [63:0] calo_rd_data;
      logic        out_wr_en;
      logic [6:0]  out_wr_addr;
      logic [63:0] out_wr_data;
      logic [63:0] out_buffer_wr_data;
      logic        record_valid;
      logic [1:0]  record_slot;
      logic [4:0]  record_words;
      logic        record_release;
      logic [3:0]  tile_scan_out;
      logic [1:0]  scan_entry_q;

      // Register the scan inputs ahead of the tile
      // The top's scan input budget and the tile's each take half the cycle, so a port
      // wired straight into the tile would leave nothing for the wire between them.
      always_ff @(posedge clk)
        scan_entry_q <= {scan_in[2*TILE+1], scan_in[2*TILE]};

      // Output buffer reads
      logic        out_rd_en;
      logic [6:0]  out_rd_addr;
      logic [63:0] out_rd_data;

      pfl_feeder_tile #(
        .TILE(TILE)
      ) u_feeder (
        .clk                (clk),
        .rst                (column_rst),
        .scan_en            (scan_en),
        .bus_tile           (bus_tile[SEGMENT]),
        .bus_slot           (bus_slot[SEGMENT]),
        .bus_trk_valid      (bus_trk_valid[SEGMENT]),
        .bus_trk_pair       (bus_trk_pair[SEGMENT]),
        .bus_trk_both       (bus_trk_both[SEGMENT]),
        .bus_trk_data       (bus_trk_data[SEGMENT]),
        .bus_calo_valid     (bus_calo_valid[SEGMENT]),
        .bus_calo_pair      (bus_calo_pair[SEGMENT]),
        .bus_calo_both      (bus_calo_both[SEGMENT]),
        .bus_calo_data      (bus_calo_data[SEGMENT]),
        .bus_close          (bus_close[SEGMENT]),
        .bus_tag            (bus_tag[SEGMENT]),
        .bus_trk_words      (bus_trk_words[SEGMENT]),
        .bus_calo_words     (bus_calo_words[SEGMENT]),
        .bus_truncated      (bus_truncated[SEGMENT]),
        .trk_wr_en          (trk_wr_en),
        .trk_wr_addr        (trk_wr_addr),
        .trk_wr_data        (trk_wr_data),
        .calo_wr_en         (calo_wr_en),
        .calo_wr_addr       (calo_wr_addr),
        .calo_wr_data       (calo_wr_data),
        .region_valid       (region_valid),
        .region_slot        (region_slot),
        .region_tag         (region_tag),
        .region_trk_words   (region_trk_words),
        .region_calo_words  (region_calo_words),
        .region_truncated   (region_truncated),
        .region_release     (region_release),
        .region_release_slot(region_release_slot),
        .release_valid      (release_valid[TILE]),
        .release_slot       (release_slot[TILE])
      );

      pfl_sram_128x64 u_trk_buffer (
        .clk    (clk),
        .rd_en  (trk_rd_en),
        .rd_addr(trk_rd_addr),
        .rd_data(trk_rd_data),
        .wr_en  (trk_wr_en),
        .wr_addr(trk_wr_addr),
        .wr_data(trk_wr_data)
      );

      pfl_sram_128x64 u_calo_buffer (
        .clk    (clk),
        .rd_en  (calo_rd_en),
        .rd_addr(calo_rd_addr),
        .rd_data(calo_rd_data),
        .wr_en  (calo_wr_en),
        .wr_addr(calo_wr_addr),
        .wr_data(calo_wr_data)
      );

      pfl_tile u_tile (
        .clk                (clk),
        .rst_n              (column_rst_n[column]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            ({tile_scan_out[2], scan_entry_q[1], tile_scan_out[0], scan_entry_q[0]}),
        .scan_out           (tile_scan_out),
        .region_valid       (region_valid),
        .region_slot        (region_slot),
        .region_tag         (region_tag),
        .region_trk_words   (region_trk_words),
        .region_calo_words  (region_calo_words),
        .region_truncated   (region_truncated),
        .region_release     (region_release),
        .region_release_slot(region_release_slot),
        .trk_rd_en          (trk_rd_en),
        .trk_rd_addr        (trk_rd_addr),
        .trk_rd_data        (trk_rd_data),
        .calo_rd_en         (calo_rd_en),
        .calo_rd_addr       (calo_rd_addr),
        .calo_rd_data       (calo_rd_data),
        .out_wr_en          (out_wr_en),
        .out_wr_addr        (out_wr_addr),
        .out_wr_data        (out_wr_data),
        .record_valid       (record_valid),
        .record_slot        (record_slot),
        .record_words       (record_words),
        .record_release     (record_release),
        .cfg_thr_em         (cfg_thr_em),
        .cfg_thr_had        (cfg_thr_had),
        .cfg_thr_mu         (cfg_thr_mu),
        .cfg_thr_neutral    (cfg_thr_neutral),
        .cfg_generation     (cfg_generation),
        .cfg_reset_values   (cfg_reset_values),
        .event_parity_error (event_parity_element[TILE])
      );

      assign scan_out[2*TILE] = tile_scan_out[1];
      assign scan_out[2*TILE+1] = tile_scan_out[3];

      // Pass the injection token round the tiles; it enters the ring at tile 0
      logic token_in;

      if (TILE == 0) begin : gen_token_entry
        assign token_in = token_out[NUM_TILES-1] | arm_out;
      end else begin : gen_token_pass
        assign token_in = token_out[TILE-1];
      end

      pfl_top_token u_token (
        .clk           (clk),
        .rst           (column_rst),
        .token_in      (token_in),
        .token_out     (token_out[TILE]),
        .wr_en         (out_wr_en),
        .wr_data       (out_wr_data),
        .buffer_wr_data(out_buffer_wr_data),
        .done          (done_out[TILE])
      );

      pfl_sram_128x64 u_out_buffer (
        .clk    (clk),
        .rd_en  (out_rd_en),
        .rd_addr(out_rd_addr),
        .rd_data(out_rd_data),
        .wr_en  (out_wr_en),
        .wr_addr(out_wr_addr),
        .wr_data(out_buffer_wr_data)
      );

      pfl_drain_reader u_reader (
        .clk           (clk),
        .rst           (column_rst),
        .scan_en       (scan_en),
        .time_now      (time_now),
        .record_valid  (record_valid),
        .record_slot   (record_slot),
        .record_words  (record_words),
        .record_release(record_release),
        .rd_en         (out_rd_en),
        .rd_addr       (out_rd_addr),
        .rd_data       (out_rd_data),
        .beat_valid    (beat_valid[side]),
        .beat_select   (beat_select[side]),
        .beat_data0    (beat_data0[side]),
        .beat_data1    (beat_data1[side]),
        .beat_first    (beat_first[side]),
        .beat_last     (beat_last[side]),
        .beat_end      (beat_end[side]),
        .beat_error    (beat_error[side]),
        .beat_tag      (beat_tag[side]),
        .beat_stamp    (beat_stamp[side]),
        .beat_stamp0   (beat_stamp0[side]),
        .beat_stamp1   (beat_stamp1[side]),
        .beat_take     (beat_take[side]),
        .parity_error  (event_parity_output[TILE])
      );
    end

    logic [9:0] east_stamp;

    if (column == 0) begin : gen_entry
      pfl_drain_entry u_drain_entry (
        .clk         (clk),
        .upper_valid (beat_valid[0]),
        .upper_select(beat_select[0]),
        .upper_data0 (beat_data0[0]),
        .upper_data1 (beat_data1[0]),
        .upper_first (beat_first[0]),
        .upper_last  (beat_last[0]),
        .upper_end   (beat_end[0]),
        .upper_error (beat_error[0]),
        .upper_tag   (beat_tag[0]),
        .upper_stamp (beat_stamp[0]),
        .upper_stamp0(beat_stamp0[0]),
        .upper_stamp1(beat_stamp1[0]),
        .upper_take  (beat_take[0]),
        .lower_valid (beat_valid[1]),
        .lower_select(beat_select[1]),
        .lower_data0 (beat_data0[1]),
        .lower_data1 (beat_data1[1]),
        .lower_first (beat_first[1]),
        .lower_last  (beat_last[1]),
        .lower_end   (beat_end[1]),
        .lower_error (beat_error[1]),
        .lower_tag   (beat_tag[1]),
        .lower_stamp (beat_stamp[1]),
        .lower_stamp0(beat_stamp0[1]),
        .lower_stamp1(beat_stamp1[1]),
        .lower_take  (beat_take[1]),
        .east_push   (chain_push[column]),
        .east_data   (chain_data[column]),
        .east_first  (chain_first[column]),
        .east_last   (chain_last[column]),
        .east_end    (chain_end[column]),
        .east_error  (chain_error[column]),
        .east_tag    (chain_tag[column]),
        .east_stamp  (east_stamp),
        .east_ready  (chain_ready[column])
      );
    end else begin : gen_stage
      pfl_drain_stage u_drain_stage (
        .clk         (clk),
        .rst         (column_rst),
        .scan_en     (scan_en),
        .west_push   (chain_push[column-1]),
        .west_data   (chain_data[column-1]),
        .west_first  (chain_first[column-1]),
        .west_last   (chain_last[column-1]),
        .west_end    (chain_end[column-1]),
        .west_error  (chain_error[column-1]),
        .west_tag    (chain_tag[column-1]),
        .west_stamp  (chain_stamp[column-1]),
        .west_ready  (chain_ready[column-1]),
        .upper_valid (beat_valid[0]),
        .upper_select(beat_select[0]),
        .upper_data0 (beat_data0[0]),
        .upper_data1 (beat_data1[0]),
        .upper_first (beat_first[0]),
        .upper_last  (beat_last[0]),
        .upper_end   (beat_end[0]),
        .upper_error (beat_error[0]),
        .upper_tag   (beat_tag[0]),
        .upper_stamp (beat_stamp[0]),
        .upper_stamp0(beat_stamp0[0]),
        .upper_stamp1(beat_stamp1[0]),
        .upper_take  (beat_take[0]),
        .lower_valid (beat_valid[1]),
        .lower_select(beat_select[1]),
        .lower_data0 (beat_data0[1]),
        .lower_data1 (beat_data1[1]),
        .lower_first (beat_first[1]),
        .lower_last  (beat_last[1]),
        .lower_end   (beat_end[1]),
        .lower_error (beat_error[1]),
        .lower_tag   (beat_tag[1]),
        .lower_stamp (beat_stamp[1]),
        .lower_stamp0(beat_stamp0[1]),
        .lower_stamp1(beat_stamp1[1]),
        .lower_take  (beat_take[1]),
        .east_push   (chain_push[column]),
        .east_data   (chain_data[column]),
        .east_first  (chain_first[column]),
        .east_last   (chain_last[column]),
        .east_end    (chain_end[column]),
        .east_error  (chain_error[column]),
        .east_tag    (chain_tag[column]),
        .east_stamp  (east_stamp),
        .east_ready  (chain_ready[column])
      );
    end

    if (column < NUM_COLUMNS - 1) begin : gen_stamp
      assign chain_stamp[column] = east_stamp;
    end else begin : gen_last_stamp
      assign unused_last_stamp = east_stamp;
    end
  end

  // The east edge takes a beat every cycle
  assign chain_ready[NUM_COLUMNS-1] = 1'b1;

  pfl_drain_output u_output (
    .clk         (clk),
    .rst         (~column_rst_n[NUM_COLUMNS-1]),
    .scan_en     (scan_en),
    .beat_push   (chain_push[NUM_COLUMNS-1]),
    .beat_data   (chain_data[NUM_COLUMNS-1]),
    .beat_first  (chain_first[NUM_COLUMNS-1]),
    .beat_last   (chain_last[NUM_COLUMNS-1]),
    .beat_end    (chain_end[NUM_COLUMNS-1]),
    .beat_error  (chain_error[NUM_COLUMNS-1]),
    .beat_tag    (chain_tag[NUM_COLUMNS-1]),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_error  (cand_error),
    .cand_region (cand_region),
    .cand_data   (cand_data),
    .event_record(event_record)
  );

  assign scan_out[16] = 1'b0;

endmodule
