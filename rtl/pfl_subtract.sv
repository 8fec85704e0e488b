// PFL cluster energy subtraction

module pfl_subtract
  import pfl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  start,
  input  logic [NUM_TRACKS-1:0][3:0]            ranks,
  input  logic [NUM_TRACKS-1:0][13:0]           trk_pt,
  input  logic [NUM_TRACKS-1:0][NUM_CALO-1:0]   links,
  input  logic [NUM_CLUSTERS-1:0]               cluster_valid,
  input  logic [NUM_CLUSTERS-1:0][13:0]         cluster_pt,

  output logic [NUM_CLUSTERS-1:0][13:0]         residual,
  output logic                                  subtract_done
);

  localparam logic [3:0] LAST_STEP = 4'(NUM_TRACKS - 1);

  // Take one track every two cycles in rank order
  logic       sum_phase_q;
  logic       update_phase_q;
  logic [3:0] step_q;
  logic       last_step;
  logic       done_q;

  assign last_step = step_q == LAST_STEP;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_phase_q    <= 1'b0;
      update_phase_q <= 1'b0;
      done_q         <= 1'b0;
    end else begin
      sum_phase_q    <= start || (update_phase_q && !last_step);
      update_phase_q <= sum_phase_q;
      done_q         <= update_phase_q && last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (start)               step_q <= 4'd0;
    else if (update_phase_q) step_q <= step_q + 4'd1;
  end

  assign subtract_done = done_q;

  // Fetch the track of the next rank
  logic [3:0]              fetch_rank;
  logic [13:0]             fetch_pt;
  logic [NUM_CLUSTERS-1:0] fetch_links;

  assign fetch_rank = start ? 4'd0 : step_q + 4'd1;

  always_comb begin
    fetch_pt    = '0;
    fetch_links = '0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      if (ranks[t] == fetch_rank) begin
        fetch_pt    = fetch_pt | trk_pt[t];
        fetch_links = fetch_links | links[t][NUM_CLUSTERS-1:0];
      end
    end
  end

  logic step_clk;
  logic sum_clk;

  pfl_clock_gate u_step_gate (
    .clk      (clk),
    .enable   (start || update_phase_q),
    .scan_en  (scan_en),
    .gated_clk(step_clk)
  );

  pfl_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (sum_phase_q),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  logic [13:0]             step_pt_q;
  logic [NUM_CLUSTERS-1:0] step_links_q;

  always_ff @(posedge step_clk) begin
    step_pt_q    <= fetch_pt;
    step_links_q <= fetch_links;
  end

  // Form the prefix sums of linked residuals less the track pt, kept in carry-save form
  logic [NUM_CLUSTERS-1:0][17:0] sum_bits;
  logic [NUM_CLUSTERS-1:0][17:0] carry_bits;
  logic [NUM_CLUSTERS-1:0][17:0] sum_bits_q;
  logic [NUM_CLUSTERS-1:0][17:0] carry_bits_q;
  logic [NUM_CLUSTERS-1:0]       sum_links_q;

  always_comb begin
    logic [17:0] sum;
    logic [17:0] carry;
    logic [17:0] addend;

    sum   = ~{4'd0, step_pt_q};
    carry = 18'd1;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      addend        = step_links_q[c] ? {4'd0, residual[c]} : 18'd0;
      sum_bits[c]   = sum ^ carry ^ addend;
      carry_bits[c] = {(sum[16:0] & carry[16:0]) | (sum[16:0] & addend[16:0]) |
                       (carry[16:0] & addend[16:0]), 1'b0};
      sum           = sum_bits[c];
      carry         = carry_bits[c];
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_bits_q   <= sum_bits;
    carry_bits_q <= carry_bits;
    sum_links_q  <= step_links_q;
  end

  // Keep what the track leaves of each linked cluster
  logic [NUM_CLUSTERS-1:0][13:0] updated;

  always_comb begin
    logic [17:0] excess;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] beyond;
    /* verilator lint_on UNUSEDSIGNAL */

    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      excess = sum_bits_q[c] + carry_bits_q[c];
      beyond = sum_bits_q[c] + carry_bits_q[c] - {4'd0, residual[c]};
      if (!sum_links_q[c])
        updated[c] = residual[c];
      else if (excess[17] || excess == 18'd0)
        updated[c] = 14'd0;
      else if (!beyond[17])
        updated[c] = residual[c];
      else
        updated[c] = excess[13:0];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < NUM_CLUSTERS; c++)
      residual[c] <= start ? (cluster_valid[c] ? cluster_pt[c] : 14'd0) : updated[c];
  end

endmodule
