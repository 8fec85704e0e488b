// Output buffer parity injection token, one stop of the ring

module pfl_top_token (
  input  logic        clk,
  input  logic        rst,

  input  logic        token_in,
  output logic        token_out,

  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [63:0] buffer_wr_data,
  output logic        done
);

  logic token;
  logic hit;

  // Flip the parity of the first word written while the token is here
  assign hit = token & wr_en;
  assign buffer_wr_data = {wr_data[63] ^ hit, wr_data[62:0]};
  assign token_out = token & ~hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= 1'b0;
      done <= 1'b0;
    end else begin
      token <= token_in;
      done <= hit;
    end
  end

endmodule
