// Reference of the event counters

module pfl_core_counters_check
  import pfl_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 apb_rst,
  input logic                 scan_en,
  input logic                 event_region,
  input logic                 event_record,
  input logic [1:0]           event_framing,
  input logic                 event_slot_drop,
  input logic                 event_truncation,
  input logic [NUM_TILES-1:0] event_parity_element,
  input logic [NUM_TILES-1:0] event_parity_output,
  input logic                 snapshot_req,
  input logic                 snapshot_ack,
  input logic [6:0][15:0]     snapshot,
  input logic [6:0][15:0]     count
);

  localparam int NUM_COUNTERS = 7;

  // Error counters stop at 0xFFFF, traffic counters wrap
  localparam logic [NUM_COUNTERS-1:0] SATURATING = 7'b111_1100;

  // The sum is taken on 17 bits, so a count that passes 0xFFFF is seen as a mismatch.
  function automatic logic [15:0] advance(input logic [15:0] value, input logic [3:0] amount,
                                          input logic saturating);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(amount);
    return saturating && sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Count clk edges since the start
  // The unit starts in any state, with no reset, and its registers are compared from the
  // third edge on, once the event and request pipelines hold only what the inputs gave.
  logic [1:0] age_q = 2'd0;
  logic       settled;

  always_ff @(posedge clk)
    if (age_q != 2'd3) age_q <= age_q + 2'd1;

  assign settled = age_q == 2'd3;

  // Take the increments at the pins in register-map order
  logic [NUM_COUNTERS-1:0][3:0] amount;

  always_comb begin
    amount[0] = 4'(event_region);
    amount[1] = 4'(event_record);
    amount[2] = 4'(event_framing);
    amount[3] = 4'(event_slot_drop);
    amount[4] = 4'(event_truncation);
    amount[5] = 4'($countones(event_parity_element));
    amount[6] = 4'($countones(event_parity_output));
  end

  // Delay them by the unit's two register stages
  logic [NUM_COUNTERS-1:0][3:0] amount_q;
  logic [NUM_COUNTERS-1:0][3:0] pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      amount_q <= '0;
      pending_q <= '0;
    end else begin
      amount_q <= amount;
      pending_q <= amount_q;
    end
  end

  // Accumulate the reference counts, starting from the unit's counts at the third edge
  logic [NUM_COUNTERS-1:0][15:0] expected_q;
  logic [NUM_COUNTERS-1:0][15:0] expected;

  assign expected = settled ? expected_q : count;

  always_ff @(posedge clk)
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      expected_q[counter] <= rst ? 16'd0
                                 : advance(expected[counter], pending_q[counter], SATURATING[counter]);

  // Keep the counts of the previous cycle and whether it was in reset
  logic [NUM_COUNTERS-1:0][15:0] previous_q;
  logic                          previous_rst_q;

  always_ff @(posedge clk) begin
    previous_q <= count;
    previous_rst_q <= rst;
  end

  // Model the snapshot handshake from the ports
  logic request_meta_q;
  logic request_q;
  logic take;
  logic ack_expected_q;

  always_ff @(posedge clk) begin
    if (apb_rst) begin
      request_meta_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      request_meta_q <= snapshot_req;
      request_q <= request_meta_q;
    end
  end

  assign take = request_q && !snapshot_ack && !rst;

  always_ff @(posedge clk)
    ack_expected_q <= request_q && (snapshot_ack || take);

  // Load the reference snapshot with the reference counts on a take
  logic [NUM_COUNTERS-1:0][15:0] snapshot_expected_q;

  always_ff @(posedge clk)
    if (rst)       snapshot_expected_q <= '0;
    else if (take) snapshot_expected_q <= expected;
    else           snapshot_expected_q <= settled ? snapshot_expected_q : snapshot;

  // Assume functional mode, because a scan shift loads the snapshot register on every edge
  always_comb
    assume (!scan_en);

  // Compare each counter and its snapshot
  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : gen_counter
    always_comb begin
      if (settled) begin
        count_matches: assert (count[counter] == expected_q[counter]);
        snapshot_matches: assert (snapshot[counter] == snapshot_expected_q[counter]);
        if (SATURATING[counter] && !previous_rst_q)
          count_holds: assert (count[counter] >= previous_q[counter]);
      end
    end
  end

  // Check the acknowledge
  always_comb
    if (settled)
      ack_matches: assert (snapshot_ack == ack_expected_q);

endmodule

bind pfl_core_counters pfl_core_counters_check u_check (
  .clk                 (clk),
  .rst                 (rst),
  .apb_rst             (apb_rst),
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
  .snapshot            (snapshot),
  .count               (count)
);
