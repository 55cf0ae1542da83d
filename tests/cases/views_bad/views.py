#!/usr/bin/env python3
"""Writes the case's timing views and SPEFs into the folder given."""

import os
import sys


def timing_view(corner, voltage, temperature, clock_flag, setup, delay):
    setup_group = f'''
        timing() {{
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {{ values("{setup}"); }}
          fall_constraint(scalar) {{ values("{setup}"); }}
        }}''' if setup is not None else ""
    outputs = "".join(f'''
      pin("data_out[{bit}]") {{
        direction : output;
        timing() {{
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {{ values("{delay}"); }}
          cell_fall(scalar) {{ values("{delay}"); }}
        }}
      }}''' for bit in (0, 1))
    return f'''library (lsc_block_{corner}) {{
  time_unit : "1ps";
  nom_voltage : {voltage};
  nom_temperature : {temperature};
  type ("data_in") {{ base_type : array; data_type : bit; bit_width : 1; bit_from : 0; bit_to : 0; }}
  type ("data_out") {{ base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }}
  cell ("lsc_block") {{
    pin("clk") {{
      direction : input;{clock_flag}
    }}
    bus("data_in") {{
      bus_type : data_in;
      direction : input;
      pin("data_in[0]") {{
        direction : input;{setup_group}
      }}
    }}
    bus("data_out") {{
      bus_type : data_out;
      direction : output;{outputs}
    }}
  }}
}}
'''


def spef(ports):
    body = "\n".join(ports)
    return f'''*SPEF "ieee 1481-1999"
*DESIGN "lsc_block"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{body}

*END
'''


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
clock = "\n      clock : true;"
all_ports = ["clk I", "data_in[0] I", "data_out[0] O", "data_out[1] O"]

# seeded faults: TT lacks data_in[0]'s setup arc, FF flags no clock pin and
# its clock-to-output is slower than SS's, and the SS SPEF lacks data_out[1]
views = {
    "slow": (timing_view("slow", 0.63, 100.0, clock, 20.0, 60.0), all_ports[:3]),
    "typical": (timing_view("typical", 0.70, 25.0, clock, None, 45.0), all_ports),
    "fast": (timing_view("fast", 0.77, 0.0, "", 10.0, 62.0), all_ports),
}
for corner, (text, ports) in views.items():
    with open(os.path.join(out, f"lsc_block_{corner}.lib"), "w") as stream:
        stream.write(text)
    with open(os.path.join(out, f"lsc_block_{corner}.spef"), "w") as stream:
        stream.write(spef(ports))
