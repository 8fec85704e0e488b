// Rate-matching store in front of one element buffer

module pfl_feeder_store #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [1:0]   push_slot,
  input  logic [2:0]   push_pair,
  input  logic         push_both,

  output logic         wr_en,
  output logic [6:0]   wr_addr,
  output logic [63:0]  wr_data,
  output logic         empty
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST_ENTRY = PTR_BITS'(DEPTH - 1);

  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][1:0]   entry_slot;
  logic [DEPTH-1:0][2:0]   entry_pair;
  logic [DEPTH-1:0]        entry_both;
  logic [PTR_BITS-1:0]     write_ptr;
  logic [PTR_BITS-1:0]     read_ptr;
  logic [COUNT_BITS-1:0]   count;
  logic                    second;

  // Beat entries, each behind its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data_q;
    logic [1:0]   slot_q;
    logic [2:0]   pair_q;
    logic         both_q;

    pfl_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_ptr == PTR_BITS'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      slot_q <= push_slot;
      pair_q <= push_pair;
      both_q <= push_both;
    end

    assign entry_data[entry] = data_q;
    assign entry_slot[entry] = slot_q;
    assign entry_pair[entry] = pair_q;
    assign entry_both[entry] = both_q;
  end

  // Write the head word, one a cycle
  logic [127:0] head_data;
  logic [1:0]   head_slot;
  logic [2:0]   head_pair;
  logic         head_both;
  logic         pop;

  always_comb begin
    head_data = entry_data[0];
    head_slot = entry_slot[0];
    head_pair = entry_pair[0];
    head_both = entry_both[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_ptr == PTR_BITS'(entry)) begin
        head_data = entry_data[entry];
        head_slot = entry_slot[entry];
        head_pair = entry_pair[entry];
        head_both = entry_both[entry];
      end
    end
  end

  logic       head_valid;
  logic [6:0] head_addr;

  assign empty = count == COUNT_BITS'(0);
  assign head_valid = ~empty;
  assign head_addr = {head_slot, 1'b0, head_pair, second};
  assign pop = head_valid & (second | ~head_both);

  // Register the write port
  // The head select fans out to every data bit, so the SRAM pins are driven from flops. The last
  // word then lands on the edge that raises the tile's region_valid, two edges before its first read.
  always_ff @(posedge clk) begin
    if (rst)
      wr_en <= 1'b0;
    else
      wr_en <= head_valid;
  end

  logic write_clk;

  pfl_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (head_valid),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= head_addr;
    wr_data <= second ? head_data[127:64] : head_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      second <= 1'b0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == LAST_ENTRY) ? '0 : write_ptr + PTR_BITS'(1);
      if (pop)
        read_ptr <= (read_ptr == LAST_ENTRY) ? '0 : read_ptr + PTR_BITS'(1);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      second <= head_valid & ~pop;
    end
  end

endmodule
