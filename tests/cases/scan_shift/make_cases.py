#!/usr/bin/env python3
"""Small stitched tile netlists for the scan shift check"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = "// Written by tests/cases/scan_shift/make_cases.py\n"
FLOPS_PER_CHAIN = 3


def netlist(stuck_flop=None, cut_flop=None):
    """Four chains of three scan flops. Chain 1 passes a buffer, chain 2 an inverter,
    and chain 3 runs on a gated clock. stuck_flop has its scan enable tied low;
    cut_flop has its scan input tied low, which breaks its chain."""
    lines = [HEADER.rstrip(), "module pfl_tile (clk, rst_n, scan_en, test_mode, scan_in, scan_out, data_out);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;",
             " input [3:0] scan_in;", " output [3:0] scan_out;", " output data_out;",
             " wire tie_low;", " wire gated_clk;", " wire feedback;"]
    body = [" TIELOx1_ASAP7_75t_L tie (.L(tie_low));",
            " ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clk));",
            " TAPCELL_ASAP7_75t_L tap ();"]
    outputs = []
    for chain in range(4):
        previous = f"scan_in[{chain}]"
        for position in range(FLOPS_PER_CHAIN):
            name = f"chain{chain}_flop{position}"
            output = f"{name}_qn"
            lines.append(f" wire {output};")
            scan_input = "tie_low" if name == cut_flop else previous
            enable = "tie_low" if name == stuck_flop else "scan_en"
            clock = "gated_clk" if chain == 3 else "clk"
            body.append(f" SDFHx1_ASAP7_75t_L \\{name}$_DFF_P_  (.CLK({clock}), .D(feedback), .SE({enable}), "
                        f".SI({scan_input}), .QN({output}));")
            outputs.append(output)
            previous = output
            if chain == 1 and position == 0:
                lines.append(f" wire {name}_buffered;")
                body.append(f" BUFx2_ASAP7_75t_L {name}_buffer (.A({output}), .Y({name}_buffered));")
                previous = f"{name}_buffered"
            if chain == 2 and position == 1:
                lines.append(f" wire {name}_inverted;")
                body.append(f" INVx1_ASAP7_75t_L {name}_inverter (.A({output}), .Y({name}_inverted));")
                previous = f"{name}_inverted"
        body.append(f" BUFx2_ASAP7_75t_L scan_out_{chain}_buffer (.A({previous}), .Y(scan_out[{chain}]));")
    body.append(f" XOR2x1_ASAP7_75t_L mix (.A({outputs[0]}), .B({outputs[-1]}), .Y(feedback));")
    body.append(" BUFx2_ASAP7_75t_L data_buffer (.A(feedback), .Y(data_out));")
    return "\n".join(lines + body + ["endmodule", ""])


CASES = {
    "tile_good.v": netlist(),
    "tile_scan_enable_low.v": netlist(stuck_flop="chain2_flop1"),
    "tile_broken_chain.v": netlist(cut_flop="chain1_flop2"),
}

if __name__ == "__main__":
    for name, text in CASES.items():
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(text)
