#!/usr/bin/env python3
"""A small block with every hand-off view but its GDS, for the views check"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
WRITER = "tests/cases/views/make_cases.py"
BLOCK = "small_block"
CORNERS = {"SS": 100, "TT": 60, "FF": 40}

LEF = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO {BLOCK}
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN {BLOCK} 0 0 ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 5.388 0 5.412 0.5 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.188 0 1.212 0.5 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.388 0 2.412 0.5 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.388 0 8.412 0.5 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 1.5 10.8 1.788 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 3.5 10.8 3.788 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M2 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M5 ;
      RECT 0 1.0 10.8 5.4 ;
  END
END {BLOCK}

END LIBRARY
"""


def liberty(corner, delay):
    """The block's timing view at a corner: setup on din and clock to output on dout."""
    return f"""/* Written by {WRITER} */
library ({BLOCK}_{corner}) {{
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 0.7 ;
  type (din_bus) {{
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
    downto : true ;
  }}
  cell ({BLOCK}) {{
    area : 58.32 ;
    pin (clk) {{
      direction : input ;
      clock : true ;
      capacitance : 1.0 ;
    }}
    bus (din) {{
      bus_type : din_bus ;
      direction : input ;
      capacitance : 0.5 ;
      timing () {{
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {{ values ("20") ; }}
        fall_constraint (scalar) {{ values ("20") ; }}
      }}
    }}
    pin (dout) {{
      direction : output ;
      timing () {{
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) {{ values ("{delay}") ; }}
        cell_fall (scalar) {{ values ("{delay}") ; }}
        rise_transition (scalar) {{ values ("10") ; }}
        fall_transition (scalar) {{ values ("10") ; }}
      }}
    }}
  }}
}}
"""


NETLIST = f"""// Written by {WRITER}
module {BLOCK} (clk, din, dout);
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
"""

SPEF_HEADER = f"""*SPEF "IEEE 1481-1998"
*DESIGN "{BLOCK}"
*DATE ""
*VENDOR ""
*PROGRAM "{WRITER}"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
din[0] I
din[1] I
dout O

"""


def spef_net(name, driver, loads):
    """A net as one segment from the driver to each load."""
    pins = [driver] + loads
    text = [f"*D_NET {name} {0.5 * len(pins):.1f}", "*CONN"]
    for pin, kind, direction in pins:
        text.append(f"*{kind} {pin} {direction}")
    text.append("*CAP")
    for index, (pin, _, _) in enumerate(pins, 1):
        text.append(f"{index} {pin} 0.5")
    text.append("*RES")
    for index, (pin, _, _) in enumerate(loads, 1):
        text.append(f"{index} {driver[0]} {pin} 20")
    text.append("*END\n")
    return "\n".join(text) + "\n"


SPEF = SPEF_HEADER + "".join([
    spef_net("clk", ("clk", "P", "I"), [("flop:CLK", "I", "I")]),
    spef_net("din[0]", ("din[0]", "P", "I"), [("gate:A", "I", "I")]),
    spef_net("din[1]", ("din[1]", "P", "I"), [("gate:B", "I", "I")]),
    spef_net("both", ("gate:Y", "I", "O"), [("flop:D", "I", "I")]),
    spef_net("stored", ("flop:QN", "I", "O"), [("inverter:A", "I", "I")]),
    spef_net("dout", ("inverter:Y", "I", "O"), [("dout", "P", "O")]),
])


def constraints(period):
    return f"""# Written by {WRITER}
create_clock -name clk -period {period} [get_ports clk]
set_input_delay -clock clk 100 [get_ports din*]
set_output_delay -clock clk 100 [get_ports dout]
"""


DEF = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {BLOCK} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
END DESIGN
"""

CASES = {
    f"handoff/{BLOCK}/{BLOCK}.lef": LEF,
    f"handoff/{BLOCK}/{BLOCK}.v": NETLIST,
    f"handoff/{BLOCK}/{BLOCK}_func.sdc": constraints(680),
    f"handoff/{BLOCK}/{BLOCK}_shift.sdc": constraints(10000),
    f"build/{BLOCK}/6_final.def": DEF,
}
for corner, delay in CORNERS.items():
    CASES[f"handoff/{BLOCK}/{BLOCK}_{corner}.lib"] = liberty(corner, delay)
    CASES[f"handoff/{BLOCK}/{BLOCK}_{corner}.spef"] = SPEF

if __name__ == "__main__":
    for name, text in CASES.items():
        path = os.path.join(HERE, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
