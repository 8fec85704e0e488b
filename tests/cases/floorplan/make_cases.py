#!/usr/bin/env python3
"""Test layouts of the floorplan check."""

# One good layout a level, and bad ones that each miss one target. The DEF, LEF and
# TOML files in this folder are written by this script.

import os

UNITS = 1000
TILE_W, TILE_H = 95.04, 63.18
SRAM_W, SRAM_H = 8.36, 33.6
HEADER = "# Written by make_cases.py in this folder\n"


def um(value):
    return int(round(value * UNITS))


def def_text(design, die, components, pins, nets, rows):
    lines = [f"{HEADER}VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;",
             f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {um(x)} {um(y)} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    port_net = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}
    lines.append(f"PINS {len(pins)} ;")
    for name, net, direction, use, layer, x, y in pins:
        net = port_net.get(name, net)
        half = 0.012 if layer in ("M5", "M4") else 0.016
        lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE {use}\n"
                     f"      + PORT\n        + LAYER {layer} ( {-um(half)} {-um(0.1)} ) ( {um(half)} {um(0.1)} )\n"
                     f"        + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {name} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def add(nets, net, inst, pin):
    nets.setdefault(net, []).append((inst, pin))


def tile_case(width=TILE_W, height=TILE_H, north_pin=False, plain_flop=False, break_chain=False,
              unbalanced=False, high_layer=False):
    components = []
    nets = {}
    pins = []
    rows = [(1.08, 1.08 + row * 0.27, int((width - 2.16) / 0.054)) for row in range(int((height - 2.16) / 0.27))]

    # Ports along the south edge in the settings' group order, clock and scan in the middle
    groups = [("region_valid", 0.06), ("trk_rd_en", 0.17), ("calo_rd_en", 0.40),
              ("clk", 0.48), ("scan_en", 0.485)]
    groups += [(f"scan_in[{k}]", 0.49 + 0.004 * k) for k in range(4)]
    groups += [(f"scan_out[{k}]", 0.51 + 0.004 * k) for k in range(4)]
    groups += [("cfg_generation", 0.62), ("out_wr_en", 0.83)]
    for name, share in groups:
        direction = "OUTPUT" if name.startswith(("scan_out", "trk_rd", "calo_rd", "out_wr")) else "INPUT"
        layer = "M7" if high_layer and name == "out_wr_en" else "M5"
        y = height - 0.1 if north_pin and name == "region_valid" else 0.1
        pins.append((name, name, direction, "SIGNAL", layer, share * width, y))
    pins.append(("VDD", "VDD", "INOUT", "POWER", "M6", width / 2, 5.0))
    pins.append(("VSS", "VSS", "INOUT", "GROUND", "M6", width / 2, 5.4))

    # Four chains of two flops, the first behind an input buffer
    components.append(("input1", "BUFx2_ASAP7_75t_R", 40.0, 2.16, "N", "PLACED"))
    add(nets, "scan_in[0]", "PIN", "scan_in[0]")
    add(nets, "scan_in[0]", "input1", "A")
    add(nets, "net_in0", "input1", "Y")
    for chain in range(4):
        length = 4 if unbalanced and chain == 1 else 2
        head = "net_in0" if chain == 0 else f"scan_in[{chain}]"
        if chain:
            add(nets, head, "PIN", f"scan_in[{chain}]")
        net = head
        for position in range(length):
            flop = f"u_loader.data_q\\[{chain}{position}\\]"
            master = "DFFHQNx1_ASAP7_75t_R" if plain_flop and chain == 3 and position == 1 else "SDFHx1_ASAP7_75t_R"
            components.append((flop, master, 10.0 + 20 * chain, 5.4 + 2.7 * position, "N", "PLACED"))
            if master.startswith("SDF") and not (break_chain and chain == 2 and position == 1):
                add(nets, net, flop, "SI")
                add(nets, "scan_en", flop, "SE")
            add(nets, "clk", flop, "CLK")
            net = f"q_{chain}_{position}"
            add(nets, net, flop, "QN")
        add(nets, net, "PIN", f"scan_out[{chain}]")
    add(nets, "scan_en", "PIN", "scan_en")
    add(nets, "clk", "PIN", "clk")
    components.append(("TAP_0", "TAPCELL_ASAP7_75t_L", 1.08, 1.08, "N", "FIXED"))
    return def_text("pfl_tile", (width, height), components, pins, nets, rows)


def top_case(tile_orient_wrong=False, wide_channel=False, sram_orient_wrong=False, apb_outside=False,
             sync_end=False, keepout=False, no_entry=False):
    die = (440.0, 200.0)
    components = []
    nets = {}
    pins = []
    channel = 14.0 if wide_channel else 9.0
    tiles_x = (die[0] - 4 * TILE_W - 3 * channel) / 2
    spine_low, spine_high = 5.0 + TILE_H, die[1] - 5.0 - TILE_H
    rows = [(1.08, spine_low + row * 0.27, int((die[0] - 2.16) / 0.054))
            for row in range(int((spine_high - spine_low) / 0.27))]

    column_x = [tiles_x + column * (TILE_W + channel) for column in range(4)]
    for tile in range(8):
        column, lower = tile // 2, tile % 2
        orient = "FS" if lower else "N"
        if tile_orient_wrong and tile == 3:
            orient = "N"
        y = spine_low - TILE_H if lower else spine_high
        name = f"gen_column\\[{column}\\].gen_tile\\[{lower}\\].u_tile"
        components.append((name, "pfl_tile", column_x[column], y, orient, "FIXED"))
        # Each of the tile's two chains enters from a top flop, unless the case wires one port straight in
        for chain, tile_pin in ((2 * tile, "scan_in[0]"), (2 * tile + 1, "scan_in[2]")):
            add(nets, f"scan_in_{chain}", "PIN", f"scan_in[{chain}]")
            if no_entry and chain == 0:
                add(nets, f"scan_in_{chain}", name, tile_pin)
                continue
            flop = f"gen_column\\[{tile // 2}\\].gen_tile\\[{tile % 2}\\].scan_entry_q\\[{chain % 2}\\]"
            components.append((flop, "SDFHx1_ASAP7_75t_R", 5.0 + 25 * chain, spine_low + 5.4, "N", "PLACED"))
            add(nets, f"scan_in_{chain}", flop, "D")
            add(nets, f"scan_in_{chain}", flop, "SI")
            add(nets, f"entry_so_{chain}", flop, "QN")
            add(nets, f"entry_so_{chain}", name, tile_pin)
            add(nets, "scan_en", flop, "SE")

        # Each of the tile's two chains continues through one top flop to its port
        for chain, tile_pin in ((2 * tile, "scan_out[1]"), (2 * tile + 1, "scan_out[3]")):
            flop = f"u_drain.beat_q\\[{chain}\\]"
            components.append((flop, "SDFHx1_ASAP7_75t_R", 5.0 + 25 * chain, spine_low + 2.7, "N", "PLACED"))
            add(nets, f"tile_so_{chain}", name, tile_pin)
            add(nets, f"tile_so_{chain}", flop, "SI")
            add(nets, f"top_so_{chain}", flop, "QN")
            add(nets, f"top_so_{chain}", "PIN", f"scan_out[{chain}]")
            add(nets, "scan_en", flop, "SE")

    # SRAM pairs along the spine, MY west and R0 east of an 18 um channel
    sram_y = (spine_low + spine_high - SRAM_H) / 2
    for pair in range(12):
        west = 10.0 + pair * (2 * SRAM_W + 18.0 + 1.08)
        west_orient = "N" if sram_orient_wrong and pair == 5 else "FN"
        components.append((f"u_sram_{pair}_w", "fakeregfile_128x64", west, sram_y, west_orient, "FIXED"))
        components.append((f"u_sram_{pair}_e", "fakeregfile_128x64", west + SRAM_W + 18.0, sram_y, "N", "FIXED"))

    # The APB chain: a synchronizer's stages, the second last unless the case breaks that
    first, second = "u_apb.u_sync.stage1_reg", "u_apb.u_sync.stage2_reg"
    order = [second, first] if sync_end else [first, second]
    add(nets, "scan_in_16", "PIN", "scan_in[16]")
    net = "scan_in_16"
    for position, flop in enumerate(order):
        components.append((flop, "SDFHx1_ASAP7_75t_R", 200.0 + 3 * position, spine_high - 2.7, "N", "PLACED"))
        add(nets, net, flop, "SI")
        add(nets, "scan_en", flop, "SE")
        net = f"apb_so_{position}"
        add(nets, net, flop, "QN")
    add(nets, net, "PIN", "scan_out[16]")
    add(nets, "scan_en", "PIN", "scan_en")

    if keepout:
        components.append(("u_feeder.stray", "BUFx2_ASAP7_75t_R", 10.0 + SRAM_W + 0.2, sram_y + 5.0, "N", "PLACED"))

    middle = (column_x[1] + TILE_W + column_x[2]) / 2
    pins += [("clk", "clk", "INPUT", "SIGNAL", "M4", 0.1, 100.0),
             ("trk_valid", "trk_valid", "INPUT", "SIGNAL", "M4", 0.1, 101.0),
             ("cand_valid", "cand_valid", "OUTPUT", "SIGNAL", "M4", die[0] - 0.1, 100.0),
             ("psel", "psel", "INPUT", "SIGNAL", "M5", 100.0 if apb_outside else middle, die[1] - 0.1),
             ("scan_en", "scan_en", "INPUT", "SIGNAL", "M5", middle, 0.1)]
    for chain in range(17):
        pins.append((f"scan_in[{chain}]", f"scan_in_{chain}", "INPUT", "SIGNAL", "M5", 3.0 + chain * 0.2, 0.1))
        out_net = f"top_so_{chain}" if chain < 16 else net
        pins.append((f"scan_out[{chain}]", out_net, "OUTPUT", "SIGNAL", "M5", 7.0 + chain * 0.2, 0.1))
    return def_text("pfl_top", die, components, pins, nets, rows)


def tile_lef(m7_obstruction=False):
    lines = [HEADER + "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "MACRO pfl_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {TILE_W} BY {TILE_H} ;"]
    for index in range(4):
        for base, direction in (("scan_in", "INPUT"), ("scan_out", "OUTPUT")):
            x = 45.0 + index * 0.2 + (1.0 if base == "scan_out" else 0.0)
            lines += [f"  PIN {base}[{index}]", f"    DIRECTION {direction} ;", "    USE SIGNAL ;",
                      "    PORT", "      LAYER M5 ;", f"        RECT {x:.3f} 0 {x + 0.024:.3f} 0.768 ;",
                      "    END", f"  END {base}[{index}]"]
    lines += ["  OBS", "    LAYER M4 ;", f"     RECT 0 0 {TILE_W} {TILE_H} ;"]
    if m7_obstruction:
        lines += ["    LAYER M7 ;", f"     RECT 0 0 {TILE_W} {TILE_H} ;"]
    lines += ["  END", "END pfl_tile", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def bumps(pitch):
    lines = [HEADER.strip(), "[power]"]
    for net, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
        points = [f'["M9", {x + offset:.3f}, {y + offset:.3f}]'
                  for x in [10.0 + pitch * i for i in range(int(420 / pitch) + 1)]
                  for y in [10.0 + pitch * j for j in range(int(180 / pitch) + 1)]]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + "\n]")
    return "\n".join(lines) + "\n"


CASES = {
    "tile_good.def": tile_case(),
    "tile_north_pin.def": tile_case(north_pin=True),
    "tile_aspect.def": tile_case(width=2 * TILE_H),
    "tile_plain_flop.def": tile_case(plain_flop=True),
    "tile_broken_chain.def": tile_case(break_chain=True),
    "tile_unbalanced.def": tile_case(unbalanced=True),
    "tile_high_layer.def": tile_case(high_layer=True),
    "top_good.def": top_case(),
    "top_tile_orientation.def": top_case(tile_orient_wrong=True),
    "top_wide_channel.def": top_case(wide_channel=True),
    "top_sram_orientation.def": top_case(sram_orient_wrong=True),
    "top_apb_outside.def": top_case(apb_outside=True),
    "top_sync_end.def": top_case(sync_end=True),
    "top_keepout.def": top_case(keepout=True),
    "top_no_entry.def": top_case(no_entry=True),
    "pfl_tile.lef": tile_lef(),
    "pfl_tile_m7.lef": tile_lef(m7_obstruction=True),
    "bumps_good.toml": bumps(40.0),
    "bumps_sparse.toml": bumps(60.0),
}

if __name__ == "__main__":
    folder = os.path.dirname(os.path.abspath(__file__))
    for name, text in CASES.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
        print(f"make_cases: wrote {name}")
