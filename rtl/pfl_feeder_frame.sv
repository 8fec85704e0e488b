// Region framing of the element streams

module pfl_feeder_frame
  import pfl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             trk_valid,
  input  logic                             trk_first,
  input  logic                             trk_last,
  input  logic [7:0]                       trk_tag,
  input  logic [127:0]                     trk_data,
  input  logic [7:0]                       trk_chunk_parity,
  input  logic                             calo_valid,
  input  logic                             calo_first,
  input  logic                             calo_last,
  input  logic [7:0]                       calo_tag,
  input  logic [127:0]                     calo_data,
  input  logic [7:0]                       calo_chunk_parity,

  input  logic [NUM_TILES-1:0]             release_valid,
  input  logic [NUM_TILES-1:0][1:0]        release_slot,

  input  logic                             inject_trk,
  input  logic                             inject_calo,
  output logic                             inject_trk_done,
  output logic                             inject_calo_done,

  output logic [2:0]                       bus_tile,
  output logic [1:0]                       bus_slot,
  output logic                             bus_trk_valid,
  output logic [2:0]                       bus_trk_pair,
  output logic                             bus_trk_both,
  output logic [127:0]                     bus_trk_data,
  output logic                             bus_calo_valid,
  output logic [2:0]                       bus_calo_pair,
  output logic                             bus_calo_both,
  output logic [127:0]                     bus_calo_data,
  output logic                             bus_close,
  output logic [7:0]                       bus_tag,
  output logic [3:0]                       bus_trk_words,
  output logic [3:0]                       bus_calo_words,
  output logic                             bus_truncated,

  output logic                             event_region,
  output logic [1:0]                       event_framing,
  output logic                             event_slot_drop,
  output logic                             event_truncation
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_OPEN = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;
  localparam logic [4:0] TRK_LIMIT = 5'(NUM_TRACKS);
  localparam logic [4:0] CALO_LIMIT = 5'(NUM_CALO);
  localparam logic [4:0] POS_CAP = 5'd16;

  // Stream modes, one region open at a time
  function automatic logic [1:0] mode_next(
    input logic [1:0] mode,
    input logic       valid,
    input logic       first,
    input logic       last,
    input logic       accepted,
    input logic       dropped
  );
    logic [1:0] result;
    result = mode;
    if (valid && first) begin
      if (last)
        result = MODE_IDLE;
      else if (accepted)
        result = MODE_OPEN;
      else
        result = MODE_DISCARD;
    end else if (mode == MODE_OPEN && dropped) begin
      result = (valid && last) ? MODE_IDLE : MODE_DISCARD;
    end else if (valid && last) begin
      result = MODE_IDLE;
    end
    return result;
  endfunction

  function automatic logic calo_type_valid(input logic [2:0] element_type);
    return element_type == TYPE_EM || element_type == TYPE_HADRON || element_type == TYPE_MUON;
  endfunction

  function automatic logic [4:0] advance(input logic [4:0] position);
    return (position >= POS_CAP) ? position : position + 5'd2;
  endfunction

  function automatic logic [3:0] word_count(input logic [4:0] position, input logic [4:0] limit);
    return (position < limit) ? position[3:0] : limit[3:0];
  endfunction

  logic [1:0]                          trk_mode;
  logic [1:0]                          calo_mode;
  logic [7:0]                          seq;
  logic [NUM_TILES-1:0]                next_tile_hot;
  logic [NUM_TILES-1:0]                region_tile_hot;
  logic [2:0]                          region_tile;
  logic [1:0]                          region_slot;
  logic [7:0]                          region_tag;
  logic [4:0]                          trk_pos;
  logic [4:0]                          calo_pos;
  logic                                region_truncated;
  logic [NUM_TILES-1:0][NUM_SLOTS-1:0] occupied;
  logic [NUM_TILES-1:0][3:0]           trk_outstanding;
  logic [NUM_TILES-1:0][3:0]           calo_outstanding;
  logic                                trk_armed;
  logic                                calo_armed;
  logic [NUM_TILES-1:0]                release_valid_q;
  logic [NUM_TILES-1:0][1:0]           release_slot_q;

  // Classify the starts of this cycle
  logic       trk_start;
  logic       calo_start;
  logic       any_start;
  logic       region_open;
  logic       drop_open;
  logic       aligned;
  logic       start_error;
  logic [2:0] next_tile;
  logic [1:0] next_slot;
  logic       blocked;
  logic       accept;
  logic       slot_drop;

  assign trk_start = trk_valid & trk_first;
  assign calo_start = calo_valid & calo_first;
  assign any_start = trk_start | calo_start;
  assign region_open = (trk_mode == MODE_OPEN) | (calo_mode == MODE_OPEN);
  assign drop_open = any_start & region_open;
  assign aligned = trk_start & calo_start & (trk_tag == calo_tag);
  assign start_error = any_start & ~aligned;

  assign next_tile = seq[2:0];
  assign next_slot = seq[4:3];

  // Drop a region whose slot is still held or whose tile store has not drained yet
  assign blocked = occupied[next_tile][next_slot]
                 | (trk_outstanding[next_tile] != 4'd0)
                 | (calo_outstanding[next_tile] != 4'd0);
  assign accept = aligned & ~blocked;
  assign slot_drop = aligned & blocked;

  // Beats that belong to the live region
  logic trk_take;
  logic calo_take;
  logic trk_stray;
  logic calo_stray;

  assign trk_take = trk_valid & (trk_first ? accept : (trk_mode == MODE_OPEN) & ~drop_open);
  assign calo_take = calo_valid & (calo_first ? accept : (calo_mode == MODE_OPEN) & ~drop_open);
  assign trk_stray = trk_valid & ~trk_first & (trk_mode == MODE_IDLE);
  assign calo_stray = calo_valid & ~calo_first & (calo_mode == MODE_IDLE);

  logic [1:0] trk_mode_next;
  logic [1:0] calo_mode_next;

  assign trk_mode_next = mode_next(trk_mode, trk_valid, trk_first, trk_last, accept, drop_open);
  assign calo_mode_next = mode_next(calo_mode, calo_valid, calo_first, calo_last, accept, drop_open);

  // Word positions of the beats
  logic [4:0] trk_base;
  logic [4:0] calo_base;
  logic [4:0] trk_pos_next;
  logic [4:0] calo_pos_next;
  logic       trk_keep0;
  logic       trk_keep1;
  logic       calo_keep0;
  logic       calo_keep1;

  assign trk_base = trk_first ? 5'd0 : trk_pos;
  assign calo_base = calo_first ? 5'd0 : calo_pos;
  assign trk_pos_next = trk_take ? advance(trk_base) : trk_pos;
  assign calo_pos_next = calo_take ? advance(calo_base) : calo_pos;
  assign trk_keep0 = trk_base < TRK_LIMIT;
  assign trk_keep1 = (trk_base + 5'd1) < TRK_LIMIT;
  assign calo_keep0 = calo_base < CALO_LIMIT;
  assign calo_keep1 = (calo_base + 5'd1) < CALO_LIMIT;

  // Flag non-null words past the limits
  logic trk_truncate;
  logic calo_truncate;
  logic truncated_now;

  assign trk_truncate = trk_take
                      & ((~trk_keep0 & (trk_data[36:34] == TYPE_TRACK))
                       | (~trk_keep1 & (trk_data[100:98] == TYPE_TRACK)));
  assign calo_truncate = calo_take
                       & ((~calo_keep0 & calo_type_valid(calo_data[36:34]))
                        | (~calo_keep1 & calo_type_valid(calo_data[100:98])));
  assign truncated_now = (region_truncated & ~accept) | trk_truncate | calo_truncate;

  // Region of this cycle's beats and its close
  logic                 region_live;
  logic                 close;
  logic [2:0]           live_tile;
  logic [NUM_TILES-1:0] live_tile_hot;
  logic [1:0]           live_slot;
  logic [7:0]           live_tag;
  logic                 trk_write;
  logic                 calo_write;

  assign region_live = accept | (region_open & ~drop_open);
  assign close = region_live & (trk_mode_next != MODE_OPEN) & (calo_mode_next != MODE_OPEN);
  assign live_tile = accept ? next_tile : region_tile;
  assign live_tile_hot = accept ? next_tile_hot : region_tile_hot;
  assign live_slot = accept ? next_slot : region_slot;
  assign live_tag = accept ? trk_tag : region_tag;
  assign trk_write = trk_take & trk_keep0;
  assign calo_write = calo_take & calo_keep0;

  // Write even parity into bit 63 of each word, flipped once per injection
  logic         trk_flip;
  logic         calo_flip;
  logic [127:0] trk_parity_data;
  logic [127:0] calo_parity_data;
  logic         unused_parity_bits;

  assign trk_flip = trk_armed & trk_write;
  assign calo_flip = calo_armed & calo_write;
  assign trk_parity_data = {^trk_chunk_parity[7:4], trk_data[126:64],
                            (^trk_chunk_parity[3:0]) ^ trk_flip, trk_data[62:0]};
  assign calo_parity_data = {^calo_chunk_parity[7:4], calo_data[126:64],
                             (^calo_chunk_parity[3:0]) ^ calo_flip, calo_data[62:0]};
  assign unused_parity_bits = ^{trk_data[127], trk_data[63], calo_data[127], calo_data[63]};

  // Slot occupancy and store drain per tile. Words sent to a store are counted a cycle late; that is
  // safe because the beats of any cycle belong to the open region, whose tile differs from the tile of
  // the next start.
  logic [NUM_TILES-1:0][NUM_SLOTS-1:0] occupied_next;
  logic [NUM_TILES-1:0][1:0]           trk_added;
  logic [NUM_TILES-1:0][1:0]           calo_added;

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        logic released;
        logic dropped;
        logic taken;
        released = release_valid_q[tile] && release_slot_q[tile] == 2'(slot);
        dropped = drop_open && region_tile_hot[tile] && region_slot == 2'(slot);
        taken = accept && next_tile_hot[tile] && next_slot == 2'(slot);
        occupied_next[tile][slot] = (occupied[tile][slot] & ~released & ~dropped) | taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (rst) begin
        trk_added[tile] <= 2'd0;
        calo_added[tile] <= 2'd0;
      end else begin
        trk_added[tile] <= (trk_write && live_tile_hot[tile]) ? {trk_keep1, ~trk_keep1} : 2'd0;
        calo_added[tile] <= (calo_write && live_tile_hot[tile]) ? {calo_keep1, ~calo_keep1} : 2'd0;
      end
    end
  end

  // Framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_mode <= MODE_IDLE;
      calo_mode <= MODE_IDLE;
      seq <= 8'd0;
      next_tile_hot <= NUM_TILES'(1);
      occupied <= '0;
      trk_outstanding <= '0;
      calo_outstanding <= '0;
      trk_armed <= 1'b0;
      calo_armed <= 1'b0;
      release_valid_q <= '0;
    end else begin
      trk_mode <= trk_mode_next;
      calo_mode <= calo_mode_next;
      if (aligned) begin
        seq <= seq + 8'd1;
        next_tile_hot <= {next_tile_hot[NUM_TILES-2:0], next_tile_hot[NUM_TILES-1]};
      end
      occupied <= occupied_next;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        trk_outstanding[tile] <= trk_outstanding[tile] + 4'(trk_added[tile])
                               - 4'(trk_outstanding[tile] != 4'd0);
        calo_outstanding[tile] <= calo_outstanding[tile] + 4'(calo_added[tile])
                                - 4'(calo_outstanding[tile] != 4'd0);
      end
      trk_armed <= inject_trk | (trk_armed & ~trk_flip);
      calo_armed <= inject_calo | (calo_armed & ~calo_flip);
      release_valid_q <= release_valid;
    end
  end

  // Positions and flag of the live region
  always_ff @(posedge clk) begin
    release_slot_q <= release_slot;
    trk_pos <= trk_pos_next;
    calo_pos <= calo_pos_next;
    region_truncated <= truncated_now;
  end

  logic region_clk;

  pfl_clock_gate u_region_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_tile <= next_tile;
    region_tile_hot <= next_tile_hot;
    region_slot <= next_slot;
    region_tag <= trk_tag;
  end

  // Feed bus control and counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_trk_valid <= 1'b0;
      bus_calo_valid <= 1'b0;
      bus_close <= 1'b0;
      event_region <= 1'b0;
      event_framing <= 2'd0;
      event_slot_drop <= 1'b0;
      event_truncation <= 1'b0;
      inject_trk_done <= 1'b0;
      inject_calo_done <= 1'b0;
    end else begin
      bus_trk_valid <= trk_write;
      bus_calo_valid <= calo_write;
      bus_close <= close;
      event_region <= accept;
      event_framing <= 2'(drop_open) + 2'(start_error) + 2'(trk_stray) + 2'(calo_stray);
      event_slot_drop <= slot_drop;
      event_truncation <= close & truncated_now;
      inject_trk_done <= trk_flip;
      inject_calo_done <= calo_flip;
    end
  end

  always_ff @(posedge clk) begin
    bus_tile <= live_tile;
    bus_slot <= live_slot;
    bus_trk_pair <= trk_base[3:1];
    bus_trk_both <= trk_keep1;
    bus_calo_pair <= calo_base[3:1];
    bus_calo_both <= calo_keep1;
    bus_tag <= live_tag;
    bus_trk_words <= word_count(trk_pos_next, TRK_LIMIT);
    bus_calo_words <= word_count(calo_pos_next, CALO_LIMIT);
    bus_truncated <= truncated_now;
  end

  // Feed bus payload
  logic trk_data_clk;
  logic calo_data_clk;

  pfl_clock_gate u_trk_data_gate (
    .clk      (clk),
    .enable   (trk_write),
    .scan_en  (scan_en),
    .gated_clk(trk_data_clk)
  );

  always_ff @(posedge trk_data_clk)
    bus_trk_data <= trk_parity_data;

  pfl_clock_gate u_calo_data_gate (
    .clk      (clk),
    .enable   (calo_write),
    .scan_en  (scan_en),
    .gated_clk(calo_data_clk)
  );

  always_ff @(posedge calo_data_clk)
    bus_calo_data <= calo_parity_data;

endmodule
