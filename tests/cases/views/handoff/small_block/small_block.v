// Written by tests/cases/views/make_cases.py
module small_block (clk, din, dout);
 input clk;
 input [1:0] din;
 output dout;
 wire both;
 wire stored;
 AND2x2_ASAP7_75t_L gate (.A(din[0]), .B(din[1]), .Y(both));
 DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(both), .QN(stored));
 INVx1_ASAP7_75t_L inverter (.A(stored), .Y(dout));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
