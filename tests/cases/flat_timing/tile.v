// Written by tests/cases/flat_timing/make_cases.py
module pfl_tile (clk, region_valid, region_release, trk_rd_en, trk_rd_data);
 input clk;
 input region_valid;
 output region_release;
 output trk_rd_en;
 input trk_rd_data;
 wire stored;
 wire carry;
 wire sum;
 wire sum_stored;
 wire read_stored;
 wire read_delayed;
 wire data_stored;
 DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(region_valid), .QN(stored));
 INVx1_ASAP7_75t_L inverter (.A(stored), .Y(region_release));
 FAx1_ASAP7_75t_L adder0 (.A(region_valid), .B(stored), .CI(region_valid), .CON(carry));
 FAx1_ASAP7_75t_L adder1 (.A(carry), .B(region_valid), .CI(stored), .SN(sum));
 DFFHQNx1_ASAP7_75t_L sum_flop (.CLK(clk), .D(sum), .QN(sum_stored));
 DFFHQNx1_ASAP7_75t_L read_flop (.CLK(clk), .D(stored), .QN(read_stored));
 BUFx2_ASAP7_75t_L read_delay (.A(read_stored), .Y(read_delayed));
 BUFx2_ASAP7_75t_L read_buffer (.A(read_delayed), .Y(trk_rd_en));
 DFFHQNx1_ASAP7_75t_L data_flop (.CLK(clk), .D(trk_rd_data), .QN(data_stored));
endmodule
