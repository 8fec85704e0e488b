#!/usr/bin/env python3
"""A small top of eight tiles, with parasitics, for the flat timing check"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
WRITER = "tests/cases/flat_timing/make_cases.py"
TILES = 8

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "{writer}"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def tile_netlist():
    """Handshake and track buffer ports, each behind a flop, and a flop behind two full adders,
    the second with its carry unconnected. Two buffers hold the read enable for the SRAM's 50 ps of hold."""
    return f"""// Written by {WRITER}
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
"""


def top_netlist():
    """Eight tiles in a row, each with an SRAM for its track reads."""
    lines = [f"// Written by {WRITER}", "module pfl_top (clk, din, spare, dout);", " input clk;", " input din;",
             " input spare;", " output dout;", " wire stored;"]
    lines += [f" wire link{index};" for index in range(TILES + 1)]
    for index in range(TILES):
        lines += [f" wire read_enable{index};", f" wire [63:0] read_data{index};"]
    lines.append(" BUFx2_ASAP7_75t_L input_buffer (.A(din), .Y(link0));")
    for index in range(TILES):
        lines.append(f" pfl_tile tile{index} (.clk(clk), .region_valid(link{index}), .region_release(link{index + 1}), "
                     f".trk_rd_en(read_enable{index}), .trk_rd_data(read_data{index}[0]));")
        lines.append(f" fakeregfile_128x64 sram{index} (.rclk(clk), .wclk(clk), .ren_in(read_enable{index}), "
                     f".rdata_out(read_data{index}));")
    lines.append(f" DFFHQNx1_ASAP7_75t_L output_flop (.CLK(clk), .D(link{TILES}), .QN(stored));")
    lines.append(" INVx1_ASAP7_75t_L output_inverter (.A(stored), .Y(dout));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef_net(name, driver, loads):
    """A net as a chain of one segment from the driver to each load."""
    pins = [driver] + loads
    text = [f"*D_NET {name} {0.5 * len(pins):.1f}", "*CONN"]
    for index, (pin, kind, direction) in enumerate(pins):
        text.append(f"*{kind} {pin} {direction}")
    text.append("*CAP")
    for index, (pin, _, _) in enumerate(pins, 1):
        text.append(f"{index} {pin} 0.5")
    text.append("*RES")
    for index, (pin, _, _) in enumerate(loads, 1):
        text.append(f"{index} {driver[0]} {pin} 20")
    text.append("*END\n")
    return "\n".join(text) + "\n"


def tile_spef(skip=None):
    text = SPEF_HEADER.format(design="pfl_tile", writer=WRITER)
    text += "*PORTS\nclk I\nregion_valid I\nregion_release O\ntrk_rd_en O\ntrk_rd_data I\n\n"
    text += spef_net("clk", ("clk", "P", "I"), [(f"{flop}:CLK", "I", "I")
                                                 for flop in ("flop", "sum_flop", "read_flop", "data_flop")])
    text += spef_net("region_valid", ("region_valid", "P", "I"),
                     [("flop:D", "I", "I"), ("adder0:A", "I", "I"), ("adder0:CI", "I", "I"), ("adder1:B", "I", "I")])
    if skip != "stored":
        text += spef_net("stored", ("flop:QN", "I", "O"), [("inverter:A", "I", "I"), ("adder0:B", "I", "I"),
                                                            ("adder1:CI", "I", "I"), ("read_flop:D", "I", "I")])
    text += spef_net("region_release", ("inverter:Y", "I", "O"), [("region_release", "P", "O")])
    text += spef_net("carry", ("adder0:CON", "I", "O"), [("adder1:A", "I", "I")])
    text += spef_net("sum", ("adder1:SN", "I", "O"), [("sum_flop:D", "I", "I")])
    text += spef_net("read_stored", ("read_flop:QN", "I", "O"), [("read_delay:A", "I", "I")])
    text += spef_net("read_delayed", ("read_delay:Y", "I", "O"), [("read_buffer:A", "I", "I")])
    text += spef_net("trk_rd_en", ("read_buffer:Y", "I", "O"), [("trk_rd_en", "P", "O")])
    text += spef_net("trk_rd_data", ("trk_rd_data", "P", "I"), [("data_flop:D", "I", "I")])
    return text


def top_spef(skip=None):
    text = SPEF_HEADER.format(design="pfl_top", writer=WRITER)
    text += "*PORTS\nclk I\ndin I\nspare I\ndout O\n\n"
    clock_loads = [(f"tile{index}:clk", "I", "I") for index in range(TILES)] + [("output_flop:CLK", "I", "I")]
    clock_loads += [(f"sram{index}:{pin}", "I", "I") for index in range(TILES) for pin in ("rclk", "wclk")]
    text += spef_net("clk", ("clk", "P", "I"), clock_loads)
    text += spef_net("din", ("din", "P", "I"), [("input_buffer:A", "I", "I")])
    text += spef_net("link0", ("input_buffer:Y", "I", "O"), [("tile0:region_valid", "I", "I")])
    for index in range(1, TILES + 1):
        if f"link{index}" == skip:
            continue
        load = ("output_flop:D", "I", "I") if index == TILES else (f"tile{index}:region_valid", "I", "I")
        text += spef_net(f"link{index}", (f"tile{index - 1}:region_release", "I", "O"), [load])
    for index in range(TILES):
        text += spef_net(f"read_enable{index}", (f"tile{index}:trk_rd_en", "I", "O"), [(f"sram{index}:ren_in", "I", "I")])
        text += spef_net(f"read_data{index}[0]", (f"sram{index}:rdata_out[0]", "I", "O"),
                         [(f"tile{index}:trk_rd_data", "I", "I")])
    text += spef_net("stored", ("output_flop:QN", "I", "O"), [("output_inverter:A", "I", "I")])
    text += spef_net("dout", ("output_inverter:Y", "I", "O"), [("dout", "P", "O")])
    return text


def constraints(period):
    return f"""# Written by {WRITER}
create_clock -name clk -period {period} [get_ports clk]
set_input_delay -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports dout]
"""


CASES = {
    "tile.v": tile_netlist(),
    "top.v": top_netlist(),
    "tile.spef": tile_spef(),
    "tile_missing_net.spef": tile_spef(skip="stored"),
    "top.spef": top_spef(),
    "top_missing_net.spef": top_spef(skip="link3"),
    "top.sdc": constraints(680),
    "top_short_period.sdc": constraints(20),
}

if __name__ == "__main__":
    for name, text in CASES.items():
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(text)
