// Written by tests/cases/check_targets/make_cases.py
module pfl_top (a, y);
 input a;
 output y;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 assign n0 = a;
 BUFx2_ASAP7_75t_R buffer0 (.A(n0), .Y(n1));
 BUFx2_ASAP7_75t_R buffer1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R buffer2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R buffer3 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_L buffer4 (.A(n4), .Y(n5));
 assign y = n5;
 TAPCELL_ASAP7_75t_L tap ();
 pfl_tile macro0 ();
 fakeregfile_128x64 macro1 ();
endmodule
