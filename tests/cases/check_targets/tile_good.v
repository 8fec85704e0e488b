// Written by tests/cases/check_targets/make_cases.py
module pfl_tile (a, y);
 input a;
 output y;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 assign n0 = a;
 BUFx2_ASAP7_75t_R buffer0 (.A(n0), .Y(n1));
 BUFx2_ASAP7_75t_R buffer1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R buffer2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R buffer3 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R buffer4 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_R buffer5 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_R buffer6 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_L buffer7 (.A(n7), .Y(n8));
 BUFx2_ASAP7_75t_L buffer8 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_SL buffer9 (.A(n9), .Y(n10));
 assign y = n10;
 TAPCELL_ASAP7_75t_L tap ();
endmodule
