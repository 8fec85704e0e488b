// Drain reader of one output buffer

module pfl_drain_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [9:0]   time_now,

  input  logic         record_valid,
  input  logic [1:0]   record_slot,
  input  logic [4:0]   record_words,
  output logic         record_release,

  output logic         rd_en,
  output logic [6:0]   rd_addr,
  input  logic [63:0]  rd_data,

  output logic         beat_valid,
  output logic         beat_select,
  output logic [255:0] beat_data0,
  output logic [255:0] beat_data1,
  output logic         beat_first,
  output logic         beat_last,
  output logic [1:0]   beat_end,
  output logic         beat_error,
  output logic [7:0]   beat_tag,
  output logic [9:0]   beat_stamp,
  output logic [9:0]   beat_stamp0,
  output logic [9:0]   beat_stamp1,
  input  logic         beat_take,

  output logic         parity_error
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;

  // Record length as the tile gives it
  logic [4:0] last_word;

  always_ff @(posedge clk)
    last_word <= record_words - 5'd1;

  // Completed records, stamped with their completion time
  logic                record_valid_q;
  logic [1:0]          record_slot_q;
  logic [3:0]          slot_ready;
  logic [3:0][9:0]     slot_stamp;

  // Read issue
  logic                active;
  logic [1:0]          read_slot;
  logic [4:0]          word;
  logic                issue_buffer;
  logic [1:0][1:0]     buffer_state;
  logic                start;
  logic                beat_start;
  logic                issue;
  logic                issue_last;
  logic                issue_beat_end;

  assign start = ~active & slot_ready[read_slot];
  assign beat_start = word[1:0] == 2'd0;
  assign issue = active & (~beat_start | (buffer_state[issue_buffer] == STATE_FREE));
  assign issue_last = issue & (word == last_word);
  assign issue_beat_end = issue & ((word[1:0] == 2'd3) | (word == last_word));

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_q <= 1'b0;
      slot_ready <= 4'd0;
      active <= 1'b0;
      read_slot <= 2'd0;
      issue_buffer <= 1'b0;
      rd_en <= 1'b0;
      record_release <= 1'b0;
    end else begin
      record_valid_q <= record_valid;
      for (int slot = 0; slot < 4; slot++) begin
        if (record_valid_q && record_slot_q == 2'(slot))
          slot_ready[slot] <= 1'b1;
        else if (start && read_slot == 2'(slot))
          slot_ready[slot] <= 1'b0;
      end
      if (start)
        active <= 1'b1;
      else if (issue_last)
        active <= 1'b0;
      if (issue_last)
        read_slot <= read_slot + 2'd1;
      if (issue_beat_end)
        issue_buffer <= ~issue_buffer;
      rd_en <= issue;
      record_release <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    record_slot_q <= record_slot;
    rd_addr <= {read_slot, word};
    if (start)
      word <= 5'd0;
    else if (issue)
      word <= word + 5'd1;
    for (int slot = 0; slot < 4; slot++)
      if (record_valid_q && record_slot_q == 2'(slot))
        slot_stamp[slot] <= time_now;
  end

  // Read pipeline: address at the macro, data out of it, data landed
  logic        read_valid;
  logic [4:0]  read_pipe_word;
  logic        read_pipe_buffer;
  logic        read_pipe_last;
  logic        data_valid;
  logic [4:0]  data_word;
  logic        data_buffer;
  logic        data_last;
  logic        land_valid;
  logic [4:0]  land_word;
  logic        land_buffer;
  logic        land_last;
  logic        beat_done;
  logic [63:0] land_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      land_valid <= 1'b0;
      beat_done <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
      land_valid <= data_valid;
      beat_done <= data_valid & ((data_word[1:0] == 2'd3) | data_last);
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_word <= word;
    read_pipe_buffer <= issue_buffer;
    read_pipe_last <= issue_last;
    data_word <= read_pipe_word;
    data_buffer <= read_pipe_buffer;
    data_last <= read_pipe_last;
    land_word <= data_word;
    land_buffer <= data_buffer;
    land_last <= data_last;
  end

  logic land_clk;

  pfl_clock_gate u_land_gate (
    .clk      (clk),
    .enable   (data_valid),
    .scan_en  (scan_en),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk)
    land_data <= rd_data;

  // Check parity and carry the region's flags from its header
  logic       word_fail;
  logic       header;
  logic       header_error_now;
  logic       parity_error_now;
  logic [7:0] tag_now;
  logic       record_header_error;
  logic       record_parity_error;
  logic [7:0] record_tag;

  assign word_fail = ^land_data;
  assign header = land_word == 5'd0;
  assign header_error_now = header ? |land_data[24:22] : record_header_error;
  assign parity_error_now = (record_parity_error & ~header) | word_fail;
  assign tag_now = header ? land_data[7:0] : record_tag;

  always_ff @(posedge clk) begin
    if (land_valid) begin
      record_header_error <= header_error_now;
      record_parity_error <= parity_error_now;
      record_tag <= tag_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      parity_error <= 1'b0;
    else
      parity_error <= land_valid & word_fail;
  end

  // Two beat buffers, filled in turn
  logic [1:0][3:0][63:0] buffer_word;
  logic [1:0]            buffer_first;
  logic [1:0]            buffer_last;
  logic [1:0][1:0]       buffer_end;
  logic [1:0]            buffer_error;
  logic [1:0][7:0]       buffer_tag;
  logic [1:0][9:0]       buffer_stamp;
  logic                  send_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
    for (genvar position = 0; position < 4; position++) begin : gen_word
      logic        word_clk;
      logic [63:0] word_q;

      pfl_clock_gate u_gate (
        .clk      (clk),
        .enable   (land_valid && land_buffer == 1'(buffer) && land_word[1:0] == 2'(position)),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk)
        word_q <= land_data;

      assign buffer_word[buffer][position] = word_q;
    end

    logic       flags_clk;
    logic       first_q;
    logic       last_q;
    logic [1:0] end_q;
    logic       error_q;
    logic [7:0] tag_q;
    logic [1:0] state_q;
    logic       stamp_clk;
    logic [9:0] stamp_q;

    pfl_clock_gate u_flags_gate (
      .clk      (clk),
      .enable   (beat_done && land_buffer == 1'(buffer)),
      .scan_en  (scan_en),
      .gated_clk(flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      first_q <= land_word[4:2] == 3'd0;
      last_q <= land_last;
      end_q <= land_word[1:0];
      error_q <= header_error_now | parity_error_now;
      tag_q <= tag_now;
    end

    // Stamp a buffer when its beat starts, so that the stamp is settled long before the beat is ready
    pfl_clock_gate u_stamp_gate (
      .clk      (clk),
      .enable   (issue && beat_start && issue_buffer == 1'(buffer)),
      .scan_en  (scan_en),
      .gated_clk(stamp_clk)
    );

    always_ff @(posedge stamp_clk)
      stamp_q <= slot_stamp[read_slot];

    always_ff @(posedge clk) begin
      if (rst)
        state_q <= STATE_FREE;
      else if (issue && beat_start && issue_buffer == 1'(buffer))
        state_q <= STATE_FILLING;
      else if (beat_done && land_buffer == 1'(buffer))
        state_q <= STATE_READY;
      else if (beat_take && send_buffer == 1'(buffer))
        state_q <= STATE_FREE;
    end

    assign buffer_first[buffer] = first_q;
    assign buffer_last[buffer] = last_q;
    assign buffer_end[buffer] = end_q;
    assign buffer_error[buffer] = error_q;
    assign buffer_tag[buffer] = tag_q;
    assign buffer_stamp[buffer] = stamp_q;
    assign buffer_state[buffer] = state_q;
  end

  // Next beat to send, with its ready flag registered for the merge; both outcomes are prepared
  // ahead of the take, which arrives late from the merge
  logic ready_keep;
  logic ready_swap;

  assign ready_keep = (beat_done & (land_buffer == send_buffer))
                    | (buffer_state[send_buffer] == STATE_READY);
  assign ready_swap = (beat_done & (land_buffer != send_buffer))
                    | (buffer_state[~send_buffer] == STATE_READY);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_buffer <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      send_buffer <= send_buffer ^ beat_take;
      beat_valid <= beat_take ? ready_swap : ready_keep;
    end
  end

  // The merge selects from both buffers, which saves a multiplexer level
  assign beat_select = send_buffer;
  assign beat_data0 = buffer_word[0];
  assign beat_data1 = buffer_word[1];
  assign beat_stamp0 = buffer_stamp[0];
  assign beat_stamp1 = buffer_stamp[1];
  assign beat_stamp = buffer_stamp[send_buffer];
  assign beat_first = buffer_first[send_buffer];
  assign beat_last = buffer_last[send_buffer];
  assign beat_end = buffer_end[send_buffer];
  assign beat_error = buffer_error[send_buffer];
  assign beat_tag = buffer_tag[send_buffer];

endmodule
