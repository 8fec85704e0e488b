// Drain merge stage of a column with beats arriving from the west

module pfl_drain_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         west_push,
  input  logic [255:0] west_data,
  input  logic         west_first,
  input  logic         west_last,
  input  logic [1:0]   west_end,
  input  logic         west_error,
  input  logic [7:0]   west_tag,
  input  logic [9:0]   west_stamp,
  output logic         west_ready,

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

  localparam int INFO_BITS = 23;

  // Strictly older by completion time, with stamps less than half the counter range apart:
  // other - stamp lies in 1..511, written as a comparison of the low bits to keep it shallow
  function automatic logic older(input logic [9:0] stamp, input logic [9:0] other);
    logic borrow;
    borrow = stamp[8:0] > other[8:0];
    return stamp != other && (stamp[9] ^ other[9]) == borrow;
  endfunction

  logic [INFO_BITS-1:0] west_info;
  logic [INFO_BITS-1:0] upper_info;
  logic [INFO_BITS-1:0] lower_info;
  logic [INFO_BITS-1:0] east_info;

  assign west_info = {west_stamp, west_tag, west_end, west_error, west_last, west_first};
  assign upper_info = {upper_stamp, upper_tag, upper_end, upper_error, upper_last, upper_first};
  assign lower_info = {lower_stamp, lower_tag, lower_end, lower_error, lower_last, lower_first};

  // Two-entry queue of beats from the west, written in place so that no multiplexer sits in front of it
  logic [1:0]                count;
  logic                      write_ptr;
  logic                      read_ptr;
  logic [1:0][255:0]         entry_data;
  logic [1:0][INFO_BITS-1:0] entry_info;
  logic                      head_valid;
  logic [INFO_BITS-1:0]      head_info;
  logic                      head_pop;

  assign head_valid = count != 2'd0;
  assign head_info = entry_info[read_ptr];
  assign west_ready = count != 2'd2;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic                 entry_clk;
    logic [255:0]         data_q;
    logic [INFO_BITS-1:0] info_q;

    pfl_clock_gate u_gate (
      .clk      (clk),
      .enable   (west_push && write_ptr == 1'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= west_data;
      info_q <= west_info;
    end

    assign entry_data[entry] = data_q;
    assign entry_info[entry] = info_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      count <= count + 2'(west_push) - 2'(head_pop);
      write_ptr <= write_ptr ^ west_push;
      read_ptr <= read_ptr ^ head_pop;
    end
  end

  // Pick the beat whose record completed first; on a tie the west, then the upper tile
  logic head_ordered;
  logic upper_before_head;
  logic lower_before_head;
  logic lower_before_upper;
  logic pick_head;
  logic pick_upper;
  logic pick_lower;

  assign pick_head = head_valid
                   & (head_ordered ? ~(upper_valid & upper_before_head) & ~(lower_valid & lower_before_head)
                                   : ~upper_valid & ~lower_valid);
  assign pick_upper = upper_valid & ~pick_head & ~(lower_valid & lower_before_upper);
  assign pick_lower = lower_valid & ~pick_head & ~pick_upper;

  assign head_pop = east_ready & pick_head;
  assign upper_take = east_ready & pick_upper;
  assign lower_take = east_ready & pick_lower;
  assign east_push = east_ready & (pick_head | pick_upper | pick_lower);

  // Age order of next cycle's candidates, worked out a cycle ahead for every buffer and queue entry
  // that can be in front then, so that the choice itself starts from registers. A beat that has just
  // arrived from the west has no order yet and gives way to the readers for one cycle.
  logic [1:0][9:0] entry_stamp;
  logic [1:0][9:0] upper_stamps;
  logic [1:0][9:0] lower_stamps;
  logic            arrival_is_head;

  assign entry_stamp[0] = entry_info[0][INFO_BITS-1 -: 10];
  assign entry_stamp[1] = entry_info[1][INFO_BITS-1 -: 10];
  assign upper_stamps = {upper_stamp1, upper_stamp0};
  assign lower_stamps = {lower_stamp1, lower_stamp0};
  assign arrival_is_head = west_push & ((count == 2'd0) | ((count == 2'd1) & head_pop));

  logic [1:0][1:0] upper_entry_order;
  logic [1:0][1:0] lower_entry_order;
  logic [1:0][1:0] lower_upper_order;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int entry = 0; entry < 2; entry++) begin
        upper_entry_order[buffer][entry] = older(upper_stamps[buffer], entry_stamp[entry]);
        lower_entry_order[buffer][entry] = older(lower_stamps[buffer], entry_stamp[entry]);
      end
      for (int other = 0; other < 2; other++)
        lower_upper_order[buffer][other] = older(lower_stamps[buffer], upper_stamps[other]);
    end
  end

  // The ready from the next column arrives last, so it makes the final choice
  logic upper_moved;
  logic lower_moved;
  logic head_moved;

  assign upper_moved = upper_select ^ pick_upper;
  assign lower_moved = lower_select ^ pick_lower;
  assign head_moved = read_ptr ^ pick_head;

  always_ff @(posedge clk) begin
    head_ordered <= ~arrival_is_head;
    if (east_ready) begin
      upper_before_head <= upper_entry_order[upper_moved][head_moved];
      lower_before_head <= lower_entry_order[lower_moved][head_moved];
      lower_before_upper <= lower_upper_order[lower_moved][upper_moved];
    end else begin
      upper_before_head <= upper_entry_order[upper_select][read_ptr];
      lower_before_head <= lower_entry_order[lower_select][read_ptr];
      lower_before_upper <= lower_upper_order[lower_select][upper_select];
    end
  end

  // Select among six buffers in one level
  assign east_data = ({256{pick_head & ~read_ptr}} & entry_data[0])
                   | ({256{pick_head & read_ptr}} & entry_data[1])
                   | ({256{pick_upper & ~upper_select}} & upper_data0)
                   | ({256{pick_upper & upper_select}} & upper_data1)
                   | ({256{pick_lower & ~lower_select}} & lower_data0)
                   | ({256{pick_lower & lower_select}} & lower_data1);

  always_comb begin
    if (pick_head)
      east_info = head_info;
    else if (pick_upper)
      east_info = upper_info;
    else
      east_info = lower_info;
  end

  assign {east_stamp, east_tag, east_end, east_error, east_last, east_first} = east_info;

endmodule
