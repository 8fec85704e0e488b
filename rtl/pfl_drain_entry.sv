// Drain merge of the west column

module pfl_drain_entry (
  input  logic         clk,

  input  logic         upper_valid,
  input  logic         upper_select,
  input  logic [255:0] upper_data0,
  input  logic [255:0] upper_data1,
  input  logic         upper_first,
  input  logic         upper_last,
  input  logic [1:0]   upper_end,
  input  logic         upper_error,
  input  logic [7:0]   upper_tag,
  input  logic [9:0]   upper_stamp,
  input  logic [9:0]   upper_stamp0,
  input  logic [9:0]   upper_stamp1,
  output logic         upper_take,

  input  logic         lower_valid,
  input  logic         lower_select,
  input  logic [255:0] lower_data0,
  input  logic [255:0] lower_data1,
  input  logic         lower_first,
  input  logic         lower_last,
  input  logic [1:0]   lower_end,
  input  logic         lower_error,
  input  logic [7:0]   lower_tag,
  input  logic [9:0]   lower_stamp,
  input  logic [9:0]   lower_stamp0,
  input  logic [9:0]   lower_stamp1,
  output logic         lower_take,

  output logic         east_push,
  output logic [255:0] east_data,
  output logic         east_first,
  output logic         east_last,
  output logic [1:0]   east_end,
  output logic         east_error,
  output logic [7:0]   east_tag,
  output logic [9:0]   east_stamp,
  input  logic         east_ready
);

  // Strictly older by completion time, as in the merge stages
  function automatic logic older(input logic [9:0] stamp, input logic [9:0] other);
    logic borrow;
    borrow = stamp[8:0] > other[8:0];
    return stamp != other && (stamp[9] ^ other[9]) == borrow;
  endfunction

  // Order of next cycle's beats, worked out a cycle ahead for every pair of buffers
  logic [1:0][9:0] upper_stamps;
  logic [1:0][9:0] lower_stamps;
  logic [1:0][1:0] lower_upper_order;
  logic            lower_before_upper;

  assign upper_stamps = {upper_stamp1, upper_stamp0};
  assign lower_stamps = {lower_stamp1, lower_stamp0};

  always_comb
    for (int lower = 0; lower < 2; lower++)
      for (int upper = 0; upper < 2; upper++)
        lower_upper_order[lower][upper] = older(lower_stamps[lower], upper_stamps[upper]);

  // Take the lower tile's beat only when its record completed strictly first
  logic pick_lower;
  logic pick_upper;

  assign pick_lower = lower_valid & (~upper_valid | lower_before_upper);
  assign pick_upper = upper_valid & ~pick_lower;

  // The ready from the next column arrives last, so it makes the final choice
  always_ff @(posedge clk)
    if (east_ready)
      lower_before_upper <= lower_upper_order[lower_select ^ pick_lower][upper_select ^ pick_upper];
    else
      lower_before_upper <= lower_upper_order[lower_select][upper_select];

  assign upper_take = east_ready & pick_upper;
  assign lower_take = east_ready & pick_lower;
  assign east_push = east_ready & (upper_valid | lower_valid);

  assign east_data = ({256{pick_upper & ~upper_select}} & upper_data0)
                   | ({256{pick_upper & upper_select}} & upper_data1)
                   | ({256{pick_lower & ~lower_select}} & lower_data0)
                   | ({256{pick_lower & lower_select}} & lower_data1);
  assign east_first = pick_lower ? lower_first : upper_first;
  assign east_last = pick_lower ? lower_last : upper_last;
  assign east_end = pick_lower ? lower_end : upper_end;
  assign east_error = pick_lower ? lower_error : upper_error;
  assign east_tag = pick_lower ? lower_tag : upper_tag;
  assign east_stamp = pick_lower ? lower_stamp : upper_stamp;

endmodule
