// Track rank reads of the tile

module pfl_sort_window (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic reset,
  input logic sort_start,
  input logic capture,
  input logic subtract_start,
  input logic subtract_done,
  input logic snapshot
);

  // Subtraction runs from its start to its done pulse
  logic subtracting_q;

  always_ff @(posedge clk)
    if (reset || subtract_done) subtracting_q <= 1'b0;
    else if (subtract_start)    subtracting_q <= 1'b1;

  // Age of the last sort start, and whether an element was written since
  logic       started_q = 1'b0;
  logic       sorted_q;
  logic [1:0] age_q;
  logic       clean_q;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    if (reset) begin
      sorted_q <= 1'b0;
      age_q <= 2'd0;
      clean_q <= 1'b0;
    end else if (sort_start) begin
      sorted_q <= 1'b1;
      age_q <= 2'd1;
      clean_q <= !capture;
    end else begin
      age_q <= age_q == 2'd3 ? 2'd3 : age_q + 2'd1;
      clean_q <= clean_q && !capture;
    end
  end

  // Functional mode from a reset in the first cycle; ranks are read only two or more cycles after
  // a sort start, with no element written since
  always_comb begin
    assume (!scan_en);
    if (!started_q)
      assume (!rst_n);
    if (started_q && !reset && (subtract_start || subtracting_q || subtract_done || snapshot))
      assert (sorted_q && age_q >= 2'd2 && clean_q && !capture);
  end

endmodule

bind pfl_tile pfl_sort_window u_sort_window (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .reset         (reset_q),
  .sort_start    (sort_start_q),
  .capture       (u_loader.capture_valid_q),
  .subtract_start(clusters_linked),
  .subtract_done (subtract_done),
  .snapshot      (snapshot)
);
