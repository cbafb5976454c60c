#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os

from bench import CORNERS, Deck, crossing, run, waves
from characterize import FAR_ONES, NEAR_ONES, ONES, START, STEP, cell_nets

# One point of the tables: the middle clock slew and a 10 fF load.
CLOCK_SLEW = 0.2e-9
LOAD = 0.01e-12


# Phases long enough for a whole read and precharge at each corner, and no longer, because the
# whole netlist simulates about twenty times slower than the reduced one.
PHASES = {"ss_100C_1v60": (8e-9, 16e-9), "tt_025C_1v80": (4e-9, 8e-9), "ff_n40C_1v95": (4e-9, 8e-9)}


def reads(corner, netlist, folder):
    """Far read of ones, its return to zero at a selected edge, then a near read of ones."""
    high, low = PHASES[corner]
    deck = Deck(corner, netlist)
    for name in deck.loads:
        deck.loads[name] = LOAD
    edges = []
    for cycle, address in enumerate((FAR_ONES, NEAR_ONES)):
        rise = START + cycle * (high + low)
        edges.append((rise, rise + high))
        for clock in ("clk0", "clk1"):
            deck.set(clock, rise, 1, CLOCK_SLEW)
            deck.set(clock, rise + high, 0, CLOCK_SLEW)
        for port in (0, 1):
            deck.bus_at(f"addr{port}", 8, rise - low / 2 if cycle else 0.0, address)
    deck.hold("web0", 1)
    deck.hold("csb0", 0)
    deck.hold("csb1", 0)
    for net, high_level in cell_nets(FAR_ONES, ONES) + cell_nets(NEAR_ONES, ONES):
        deck.extra.append(f".ic v({net})={high_level * deck.vdd:.4g}")
    stop = edges[-1][1] + low
    probes = [f"v(dout{port}_{bit}_)" for port in (0, 1) for bit in range(32)]
    seconds = run(folder, "read", deck.text(stop, STEP, probes), timeout=12 * 3600)
    data = waves(os.path.join(folder, "wave.txt"))
    times = data["time"]
    middle = deck.vdd / 2
    figures = {"seconds": seconds}
    for port in (0, 1):
        for name, fall in (("far", edges[0][1]), ("near", edges[1][1])):
            delays = [crossing(times, data[f"v(dout{port}_{bit}_)"], middle, True, after=fall) for bit in range(32)]
            figures[f"read{port}_{name}"] = max(d - fall for d in delays)
        rise = edges[1][0]
        delays = [crossing(times, data[f"v(dout{port}_{bit}_)"], middle, False, after=rise) for bit in range(32)]
        figures[f"return{port}_far"] = min(d - rise for d in delays)
    return figures


def write(corner, netlist, folder):
    """Time from the falling edge until zeros written on port 0 flip the far row's cells."""
    deck = Deck(corner, netlist)
    deck.hold("csb0", 0)
    deck.hold("csb1", 1)
    deck.hold("web0", 0)
    deck.bus_at("addr0", 8, 0.0, FAR_ONES)
    deck.bus_at("wmask0", 4, 0.0, 15)
    high, low = PHASES[corner]
    rise = START
    fall = rise + high
    for clock in ("clk0", "clk1"):
        deck.set(clock, rise, 1, CLOCK_SLEW)
        deck.set(clock, fall, 0, CLOCK_SLEW)
    for net, high in cell_nets(FAR_ONES, ONES):
        deck.extra.append(f".ic v({net})={high * deck.vdd:.4g}")
    cells = [f"v(xdut.xbank0_xbitcell_array_xbitcell_array_xbit_r127_c{2 * bit + 1}_q)" for bit in range(32)]
    stop = fall + low
    seconds = run(folder, "write", deck.text(stop, STEP, cells), timeout=12 * 3600)
    data = waves(os.path.join(folder, "wave.txt"))
    times = data["time"]
    flips = [crossing(times, data[cell], deck.vdd / 2, False, after=fall) for cell in cells]
    return {"seconds": seconds, "write0": max(f - fall for f in flips)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reduced")
    parser.add_argument("whole")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("folder")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    # The whole netlist's runs are the long ones, so they start first.
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        jobs = {(kind, bench.__name__): pool.submit(bench, args.corner, netlist, os.path.join(args.folder, kind, bench.__name__))
                for kind, netlist in (("whole", args.whole), ("reduced", args.reduced)) for bench in (reads, write)}
        results = {key: job.result() for key, job in jobs.items()}
    figures = {}
    for kind in ("reduced", "whole"):
        figures[kind] = {**results[(kind, "reads")], **results[(kind, "write")]}
        figures[kind]["seconds"] = results[(kind, "reads")]["seconds"] + results[(kind, "write")]["seconds"]
    figures["error_pct"] = {
        name: 100.0 * (figures["reduced"][name] - figures["whole"][name]) / figures["whole"][name]
        for name in figures["whole"] if name != "seconds"
    }
    with open(os.path.join(args.folder, "error.json"), "w") as out:
        json.dump(figures, out, indent=1)


if __name__ == "__main__":
    main()
