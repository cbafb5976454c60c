#!/usr/bin/env python3
import argparse
import json
import os

from bench import CORNERS, Deck, crossing, run, waves
from characterize import FAR_ONES, FAR_ZEROS, HIGH, LOW, ONES, START, STEP, cell_nets

# Inner nets of port 0's control and of row 127, column 1 (bit 0 at address 255).
NETS = {
    "clk_buf": "clk_buf0",
    "wl_en": "wl_en0",
    "word line": "xbank0_wl_0_127",
    "replica bitline": "rbl_bl0",
    "sense enable": "s_en0",
    "precharge (active low)": "p_en_bar0",
    "bitline bl": "xbank0_bl_0_1",
    "bitline br": "xbank0_br_0_1",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("folder")
    parser.add_argument("--high", type=float, default=HIGH * 1e9, help="high phase, ns")
    parser.add_argument("--low", type=float, default=LOW * 1e9, help="low phase, ns")
    args = parser.parse_args()
    high, low = args.high * 1e-9, args.low * 1e-9

    # Cycle 0 reads zeros, cycle 1 ones, cycle 2 ones again after a selected rising edge, and
    # cycle 3 is deselected after a read.
    deck = Deck(args.corner, args.netlist)
    period = high + low
    edges = []
    for cycle, (address, select) in enumerate(((FAR_ZEROS, 0), (FAR_ONES, 0), (FAR_ONES, 0), (FAR_ONES, 1))):
        rise = START + cycle * period
        edges.append((rise, rise + high))
        deck.set("clk0", rise, 1, 0.2e-9)
        deck.set("clk0", rise + high, 0, 0.2e-9)
        change = rise - period / 2 if cycle else 0.0
        deck.bus_at("addr0", 8, change, address)
        if change:
            deck.set("csb0", change, select)
    deck.hold("web0", 1)
    deck.hold("csb1", 1)
    for net, high in cell_nets(FAR_ONES, ONES) + cell_nets(FAR_ZEROS, 0):
        deck.extra.append(f".ic v({net})={high * deck.vdd:.4g}")
    stop = START + 4 * period
    probes = ["v(clk0)", "v(dout0_0_)"] + [f"v(xdut.{net})" for net in NETS.values()]
    seconds = run(args.folder, "events", deck.text(stop, STEP, probes), timeout=6 * 3600)

    data = waves(os.path.join(args.folder, "wave.txt"))
    times = data["time"]
    middle = deck.vdd / 2
    events = []
    for name, net in [("dout0[0]", "dout0_0_")] + [(k, f"xdut.{v}") for k, v in NETS.items()]:
        values = data[f"v({net})"]
        for cycle, (rise, fall) in enumerate(edges):
            for edge_name, edge in (("rise", rise), ("fall", fall)):
                end = edge + (high if edge_name == "rise" else low)
                for direction in (True, False):
                    when = crossing(times, values, middle, direction, after=edge)
                    if when is not None and when < end:
                        events.append({"net": name, "cycle": cycle, "edge": edge_name, "direction": "rise" if direction else "fall",
                                       "after_edge_ns": round((when - edge) * 1e9, 3)})
        # Levels at the end of each phase, to show what the outputs keep.
        for cycle, (rise, fall) in enumerate(edges):
            index = max(i for i, t in enumerate(times) if t <= fall - 0.05e-9)
            events.append({"net": name, "cycle": cycle, "edge": "level before fall", "volts": round(values[index], 3)})
    with open(os.path.join(args.folder, "events.json"), "w") as out:
        json.dump({"seconds": seconds, "events": events}, out, indent=1)


if __name__ == "__main__":
    main()
