#!/usr/bin/env python3
"""Netlists, clock arrivals and congestion reports for the target check"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
WRITER = "tests/cases/check_targets/make_cases.py"
TILES = 8


def netlist(module, flavours, macros=()):
    """One buffer of each flavour given, a tap cell and the macros."""
    lines = [f"// Written by {WRITER}", f"module {module} (a, y);", " input a;", " output y;"]
    lines += [f" wire n{index};" for index in range(len(flavours) + 1)]
    lines.append(" assign n0 = a;")
    for index, flavour in enumerate(flavours):
        lines.append(f" BUFx2_ASAP7_75t_{flavour} buffer{index} (.A(n{index}), .Y(n{index + 1}));")
    lines.append(f" assign y = n{len(flavours)};")
    lines.append(" TAPCELL_ASAP7_75t_L tap ();")
    for index, macro in enumerate(macros):
        lines.append(f" {macro} macro{index} ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def arrivals(skewed_tile=None, skew=0.0):
    """Clock arrivals in the format flat timing writes: tile port registers near their SRAMs and the top's mean."""
    lines = [f"# Written by {WRITER}", "# group\towner\tpin\tearly_ps\tlate_ps"]
    for tile in range(TILES):
        owner = f"gen_column[{tile // 2}].gen_tile[{tile % 2}].u_tile"
        base = 150.0 + tile
        for group, clock in (("track", "rclk"), ("calo", "rclk"), ("output", "wclk")):
            for register in range(3):
                shift = skew if tile == skewed_tile and group == "track" and register == 1 else 0.0
                time = base + 2 * register + shift
                lines.append(f"tile_{group}\t{owner}\t{owner}/u_{group}_q[{register}]$_DFF_P_/CLK\t"
                             f"{time - 4:.2f}\t{time + 4:.2f}")
            sram = f"gen_column[{tile // 2}].gen_tile[{tile % 2}].u_{group}_buffer.u_macro/{clock}"
            lines.append(f"sram_{group}\t{owner}\t{sram}\t{base - 9:.2f}\t{base - 1:.2f}")
        for register in range(4):
            time = 152.0 + register
            lines.append(f"tile_handshake\t{owner}\t{owner}/u_region_q[{register}]$_DFF_P_/CLK\t"
                         f"{time - 4:.2f}\t{time + 4:.2f}")
    for register in range(6):
        time = 150.0 + 2 * register
        lines.append(f"top_register\ttop\tu_feeder_q[{register}]$_DFF_P_/CLK\t{time - 3:.2f}\t{time + 3:.2f}")
    return "\n".join(lines) + "\n"


CONGESTED = f"""# Written by {WRITER}
violation type: Horizontal congestion
\tsrcs: net:n1 net:n2
\tcomment: capacity:15 usage:16 congestion:1
\tbbox = (10.0000, 10.0000) - (10.5700, 10.5700) on Layer -
"""

FULL = f"""# Written by {WRITER}
violation type: Horizontal congestion
\tsrcs: net:n1 net:n2
\tcomment: capacity:15 usage:15 congestion:0
\tbbox = (10.0000, 10.0000) - (10.5700, 10.5700) on Layer -
"""

# Over on one layer of the edge, though its capacity and usage summed over the layers are not
LAYER_OVER = f"""# Written by {WRITER}
violation type: Horizontal congestion
\tsrcs: net:n1 net:n2
\tcomment: capacity:27 usage:25 congestion:1
\tbbox = (10.0000, 10.0000) - (10.5700, 10.5700) on Layer -
"""

CASES = {
    "tile_good.v": netlist("pfl_tile", ["R"] * 7 + ["L"] * 2 + ["SL"]),
    "tile_slvt.v": netlist("pfl_tile", ["R"] * 4 + ["L"] * 2 + ["SL"] * 4),
    "top_good.v": netlist("pfl_top", ["R"] * 4 + ["L"], macros=["pfl_tile", "fakeregfile_128x64"]),
    "arrivals_good_SS.tsv": arrivals(),
    "arrivals_good_FF.tsv": arrivals(),
    "arrivals_skewed_SS.tsv": arrivals(skewed_tile=5, skew=45.0),
    "arrivals_unparsed_SS.tsv": arrivals() + "tile_track\tonly three fields\n",
    "congestion_clear.rpt": f"# Written by {WRITER}\n",
    "congestion_over.rpt": CONGESTED,
    "congestion_full.rpt": FULL,
    "congestion_layer_over.rpt": LAYER_OVER,
    "congestion_unparsed.rpt": CONGESTED.replace("\tcomment: capacity:15 usage:16 congestion:1\n", ""),
    "pending_overflow": "pfl_top_grt_overflow      1 gcell edge over capacity, written by " + WRITER + "\n",
    "pending_other": "pfl_tile:slack:hold/func/FF  an open item of another check, written by " + WRITER + "\n",
}

if __name__ == "__main__":
    for name, text in CASES.items():
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(text)
