// Event counters and their snapshot

module pfl_core_counters
  import pfl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 apb_rst,
  input  logic                 scan_en,

  input  logic                 event_region,
  input  logic                 event_record,
  input  logic [1:0]           event_framing,
  input  logic                 event_slot_drop,
  input  logic                 event_truncation,
  input  logic [NUM_TILES-1:0] event_parity_element,
  input  logic [NUM_TILES-1:0] event_parity_output,

  input  logic                 snapshot_req,
  output logic                 snapshot_ack,

  output logic [6:0][15:0]     snapshot
);

  localparam int NUM_COUNTERS = 7;

  function automatic logic [3:0] ones(input logic [NUM_TILES-1:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int index = 0; index < NUM_TILES; index++)
      total = total + 4'(bits[index]);
    return total;
  endfunction

  // Register the events where they arrive from the spine
  logic                 region_q;
  logic                 record_q;
  logic [1:0]           framing_q;
  logic                 slot_drop_q;
  logic                 truncation_q;
  logic [NUM_TILES-1:0] parity_element_q;
  logic [NUM_TILES-1:0] parity_output_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_q <= 1'b0;
      record_q <= 1'b0;
      framing_q <= 2'd0;
      slot_drop_q <= 1'b0;
      truncation_q <= 1'b0;
      parity_element_q <= '0;
      parity_output_q <= '0;
    end else begin
      region_q <= event_region;
      record_q <= event_record;
      framing_q <= event_framing;
      slot_drop_q <= event_slot_drop;
      truncation_q <= event_truncation;
      parity_element_q <= event_parity_element;
      parity_output_q <= event_parity_output;
    end
  end

  // Increments in register-map order
  logic [NUM_COUNTERS-1:0][3:0] increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment[0] <= 4'(region_q);
      increment[1] <= 4'(record_q);
      increment[2] <= 4'(framing_q);
      increment[3] <= 4'(slot_drop_q);
      increment[4] <= 4'(truncation_q);
      increment[5] <= ones(parity_element_q);
      increment[6] <= ones(parity_output_q);
    end
  end

  // Wrapping counters, with the carry out of the low four bits registered
  logic [NUM_COUNTERS-1:0][15:0] count;

  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : gen_counter
    logic        count_clk;
    logic [3:0]  low_q;
    logic        carry_q;
    logic [11:0] high_q;
    logic [4:0]  low_sum;
    logic [11:0] high_next;

    assign low_sum = {1'b0, low_q} + {1'b0, increment[counter]};
    assign high_next = high_q + 12'(carry_q);

    pfl_clock_gate u_gate (
      .clk      (clk),
      .enable   ((increment[counter] != 4'd0) | carry_q | rst),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        low_q <= 4'd0;
        carry_q <= 1'b0;
        high_q <= 12'd0;
      end else begin
        low_q <= low_sum[3:0];
        carry_q <= low_sum[4];
        high_q <= high_next;
      end
    end

    // The count includes a carry that has not reached the high part yet
    assign count[counter] = {high_next, low_q};
  end

  // Snapshot handshake; the acknowledge has no reset for the same reason as the apply's
  logic req_sync;
  logic take;

  pfl_sync u_req_sync (
    .clk(clk),
    .rst(apb_rst),
    .d  (snapshot_req),
    .q  (req_sync)
  );

  assign take = req_sync & ~snapshot_ack & ~rst;

  always_ff @(posedge clk)
    snapshot_ack <= req_sync & (snapshot_ack | take);

  logic snapshot_clk;

  pfl_clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (take | rst),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst)
      snapshot <= '0;
    else
      snapshot <= count;
  end

endmodule
