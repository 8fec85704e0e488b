/* Cone tests: a register pair with a saturating and a plain next state */
module counters(clk, inc, carry_out, data);
  input clk;
  input inc;
  output carry_out;
  output [1:0] data;
  wire n_floating, n_buf, n_nand, n_sum, n_carry, n_low, n_high, tie_one;
  wire [1:0] word;

  DFFHQNx1_ASAP7_75t_L \low_q[0]$_DFF_P_  (
    .QN(n_low),
    .CLK(clk),
    .D(n_sum)
  );
  DFFHQNx1_ASAP7_75t_L \low_q[1]$_DFF_P_  (.QN(n_high), .CLK(clk), .D(n_nand));
  DFFHQNx1_ASAP7_75t_L \copy_q$_DFF_P_  (.QN(data[0]), .CLK(clk), .D(n_low));
  DFFHQNx1_ASAP7_75t_L other_q (.QN(data[1]), .CLK(clk), .D(inc));
  BUFx2_ASAP7_75t_R _10_ (.A(n_high), .Y(n_buf));
  NAND2x1_ASAP7_75t_R _11_ (
    .A(n_buf),
    .B(n_floating),
    .Y(n_nand)
  );
  FAx1_ASAP7_75t_R _12_ (.A(n_low), .B(inc), .CI(tie_one), .CON(n_carry), .SN(n_sum));
  INVx1_ASAP7_75t_R _13_ (.A(n_carry), .Y(carry_out));
  TIEHIx1_ASAP7_75t_R _14_ (.H(tie_one));
  store u_store (.clk(clk), .dout({ word[1], word[0] }));
endmodule
