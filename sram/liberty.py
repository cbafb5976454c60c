#!/usr/bin/env python3
import argparse
import json
import sys

from bench import CELL, CORNERS
from characterize import CLOCK_SLEWS, LOADS, CONSTRAINT_SLEWS

AREA = 190712.55  # the LEF's 479.78 um by 397.5 um

INPUTS = {
    0: [("din0", 32), ("addr0", 8), ("wmask0", 4), ("csb0", 0), ("web0", 0)],
    1: [("addr1", 8), ("csb1", 0)],
}


def ns(seconds):
    return seconds * 1e9


def pf(farads):
    return farads * 1e12


def numbers(values, scale=ns):
    return ", ".join(f"{scale(v):.4f}" for v in values)


def table(name, template, rows):
    body = ", \\\n".join(f'"{numbers(row)}"' for row in rows)
    return [f"{name} ({template}) {{", f"  values ( \\\n{body} );", "}"]


def indent(lines, depth):
    return ["  " * depth + line for line in lines]


class Measured:
    def __init__(self, path):
        self.data = json.load(open(path))

    def reads(self, port, bit, key):
        """Rows by clock slew, columns by load, of one figure of one output bit."""
        grid = []
        for slew in CLOCK_SLEWS:
            rows = self.data["reads"][f"{slew:.4g}"]["rows"]
            line = []
            for load in LOADS:
                match = [r for r in rows if r["port"] == port and r["bit"] == bit and abs(r["load"] - load) < 1e-18]
                if len(match) != 1 or match[0][key] is None:
                    sys.exit(f"liberty.py: no {key} for dout{port}[{bit}] at slew {slew:.3g} and load {load:.3g}")
                line.append(match[0][key])
            grid.append(line)
        return grid


    def constraint(self, pins, kind, direction):
        """Rows by clock slew, columns by data slew: the largest limit over the pins."""
        grid = []
        for related in CONSTRAINT_SLEWS:
            line = []
            for data in CONSTRAINT_SLEWS:
                values = []
                for entry in self.data["registers"]:
                    if entry["kind"] != kind or abs(entry["related_slew"] - related) > 1e-15 or abs(entry["data_slew"] - data) > 1e-15:
                        continue
                    for pin in pins:
                        if entry["directions"][pin] == direction:
                            values.append(entry["limits"][pin])
                if not values:
                    sys.exit(f"liberty.py: no {kind} of {pins[0]} for {direction} data at {related:.3g}, {data:.3g}")
                line.append(max(values))
            grid.append(line)
        return grid

    def capacitance(self, pins):
        return max(self.data["capacitance"]["capacitance"][pin] for pin in pins)


def output_pin(measured, port, bit):
    clock = f"clk{port}"
    read_when = "!csb0 & web0" if port == 0 else "!csb1"
    select = f"!csb{port}"
    read = measured.reads(port, bit, "read")
    read_slew = measured.reads(port, bit, "read_slew")
    back = measured.reads(port, bit, "return")
    back_slew = measured.reads(port, bit, "return_slew")
    lines = [f"pin (dout{port}[{bit}]) {{"]
    lines += indent([
        "direction : output ;",
        f"max_capacitance : {pf(LOADS[-1]):.4f} ;",
        "timing () {",
        f"  related_pin : \"{clock}\" ;",
        "  timing_type : falling_edge ;",
        "  timing_sense : non_unate ;",
        f"  when : \"{read_when}\" ;",
        f"  sdf_cond : \"{read_when.replace('!', '~').replace(' & ', ' && ')}\" ;",
        *indent(table("cell_rise", "sram_delay", read), 1),
        *indent(table("rise_transition", "sram_delay", read_slew), 1),
        "}",
        "timing () {",
        f"  related_pin : \"{clock}\" ;",
        "  timing_type : rising_edge ;",
        "  timing_sense : non_unate ;",
        f"  when : \"{select}\" ;",
        f"  sdf_cond : \"{select.replace('!', '~')}\" ;",
        *indent(table("cell_fall", "sram_delay", back), 1),
        *indent(table("fall_transition", "sram_delay", back_slew), 1),
        "}",
    ], 1)
    lines.append("}")
    return lines


def clock_pin(measured, port, energy, pulses):
    """Clock pin: capacitance, pulse widths, and the supply energy of each kind of cycle."""
    # Port 0's clock carries the energy of both ports' cycles, port 1's none, because the
    # energy was measured with both clocks together.
    lines = [
        f"pin (clk{port}) {{",
        "  direction : input ;",
        "  clock : true ;",
        f"  capacitance : {pf(measured.capacitance([f'clk{port}'])):.5f} ;",
        f"  min_pulse_width_high : {ns(pulses['high']['limit']):.4f} ;",
        f"  min_pulse_width_low : {ns(pulses['low']['limit']):.4f} ;",
    ]
    if port == 0:
        for kind, when in (("read", "!csb0 & web0"), ("write", "!csb0 & !web0"), ("idle", "csb0")):
            lines += [
                "  internal_power () {",
                f"    when : \"{when}\" ;",
                f"    rise_power (scalar) {{ values (\"{energy['energy'][kind] * 1e12:.4f}\") ; }}",
                "    fall_power (scalar) { values (\"0\") ; }",
                "  }",
            ]
    lines.append("}")
    return lines


def write(measured, corner, path):
    setting = CORNERS[corner]
    name = f"{CELL}_{corner}"
    lines = [
        f"library ({name}) {{",
        "  delay_model : table_lookup ;",
        "  time_unit : \"1ns\" ;",
        "  voltage_unit : \"1V\" ;",
        "  current_unit : \"1mA\" ;",
        "  resistance_unit : \"1kohm\" ;",
        "  capacitive_load_unit (1, pf) ;",
        "  leakage_power_unit : \"1mW\" ;",
        "  pulling_resistance_unit : \"1kohm\" ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  slew_derate_from_library : 1 ;",
        "  nom_process : 1 ;",
        f"  nom_voltage : {setting['vdd']} ;",
        f"  nom_temperature : {setting['temp']} ;",
        f"  operating_conditions ({corner}) {{",
        "    process : 1 ;",
        f"    voltage : {setting['vdd']} ;",
        f"    temperature : {setting['temp']} ;",
        "  }",
        f"  default_operating_conditions : {corner} ;",
        f"  voltage_map (vccd1, {setting['vdd']}) ;",
        "  voltage_map (vssd1, 0) ;",
        "  lu_table_template (sram_constraint) {",
        "    variable_1 : related_pin_transition ;",
        "    variable_2 : constrained_pin_transition ;",
        f"    index_1 (\"{numbers(CONSTRAINT_SLEWS)}\") ;",
        f"    index_2 (\"{numbers(CONSTRAINT_SLEWS)}\") ;",
        "  }",
        "  lu_table_template (sram_delay) {",
        "    variable_1 : input_net_transition ;",
        "    variable_2 : total_output_net_capacitance ;",
        f"    index_1 (\"{numbers(CLOCK_SLEWS)}\") ;",
        f"    index_2 (\"{numbers(LOADS, pf)}\") ;",
        "  }",
    ]
    for width, bus in ((32, "data"), (8, "addr"), (4, "wmask")):
        lines += [
            f"  type ({bus}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "  }",
        ]
    leakage = measured.data["energy"]["leakage"]
    cell = [
        f"cell ({CELL}) {{",
        f"  area : {AREA} ;",
        "  dont_use : true ;",
        "  dont_touch : true ;",
        "  interface_timing : true ;",
        f"  cell_leakage_power : {max(leakage.values()) * 1e3:.6f} ;",
        "  leakage_power () {",
        "    when : \"!clk0 & !clk1\" ;",
        f"    value : {leakage['clock_low'] * 1e3:.6f} ;",
        "  }",
        "  leakage_power () {",
        "    when : \"clk0 & clk1\" ;",
        f"    value : {leakage['clock_high'] * 1e3:.6f} ;",
        "  }",
        "  pg_pin (vccd1) {",
        "    voltage_name : vccd1 ;",
        "    pg_type : primary_power ;",
        "  }",
        "  pg_pin (vssd1) {",
        "    voltage_name : vssd1 ;",
        "    pg_type : primary_ground ;",
        "  }",
    ]
    energy = measured.data["energy"]
    pulses = measured.data["pulses"]
    for port in (0, 1):
        cell += indent(clock_pin(measured, port, energy, pulses), 1)
        for bus, width in INPUTS[port]:
            names = [f"{bus}_{bit}_" for bit in range(width)] if width else [bus]
            body = [
                "direction : input ;",
                f"capacitance : {pf(measured.capacitance(names)):.5f} ;",
                f"max_transition : {ns(CONSTRAINT_SLEWS[-1]):.4f} ;",
            ]
            for kind in ("setup", "hold"):
                body += [
                    "timing () {",
                    f"  related_pin : \"clk{port}\" ;",
                    f"  timing_type : {kind}_rising ;",
                    *indent(table("rise_constraint", "sram_constraint", measured.constraint(names, kind, "rise")), 1),
                    *indent(table("fall_constraint", "sram_constraint", measured.constraint(names, kind, "fall")), 1),
                    "}",
                ]
            if width:
                bus_type = "data" if bus.startswith("din") else bus.rstrip("01")
                cell += [f"  bus ({bus}) {{", f"    bus_type : {bus_type} ;"] + indent(body, 2) + ["  }"]
            else:
                cell += [f"  pin ({bus}) {{"] + indent(body, 2) + ["  }"]
        cell += [f"  bus (dout{port}) {{", "    bus_type : data ;", "    direction : output ;"]
        for bit in range(32):
            cell += indent(output_pin(measured, port, bit), 2)
        cell += ["  }"]
    cell.append("}")
    lines += indent(cell, 1)
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measured")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("output")
    args = parser.parse_args()
    write(Measured(args.measured), args.corner, args.output)


if __name__ == "__main__":
    main()
