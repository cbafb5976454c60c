#!/usr/bin/env python3
import argparse
import re
import time
import concurrent.futures
import json
import os
import sys

from bench import CORNERS, Deck, crossing, run, waves

# TABLE INDICES
# Clock transition at the macro's clock pins and load on its outputs, over the ranges that the
# top level's routed layouts have there, with margin on both sides.
CLOCK_SLEWS = [0.05e-9, 0.2e-9, 0.5e-9]
LOADS = [0.002e-12, 0.01e-12, 0.03e-12, 0.06e-12]

# CLOCK
# The read runs in the low phase and the precharge in the high phase. At ss the precharge
# needs more than 4 ns and the read more than 9 ns, so both phases are long enough here that
# neither is cut short, and the pulse-width search finds their limits.
HIGH = 8e-9
LOW = 16e-9
START = 1e-9
STEP = 50e-12
INPUT_SLEW = 0.1e-9

# Words and cells. Address bit 0 selects the column, bits 7 to 1 the row. Row 127 is the
# slower row of both ports.
ONES = 0xFFFFFFFF
NEAR_ONES, NEAR_ZEROS = 1, 0        # row 0
FAR_ONES, FAR_ZEROS = 255, 254      # row 127


def cell_nets(address, value):
    """Initial conditions that store value at address in the reduced netlist's kept cells."""
    row, column_select = address >> 1, address & 1
    conditions = []
    for bit in range(32):
        column = 2 * bit + column_select
        name = f"xdut.xbank0_xbitcell_array_xbitcell_array_xbit_r{row}_c{column}"
        high = (value >> bit) & 1
        conditions.append((f"{name}_q", high))
        conditions.append((f"{name}_q_bar", 1 - high))
    return conditions


def read_deck(corner, netlist, clock_slew):
    """Reads of row 127 on both ports: zeros, ones, zeros, one cycle each.

    A read's delay depends on what the sense amplifier held before it (at ss a read of ones
    after ones is about 1 ns faster than after zeros), so every measured arc follows a read of
    zeros, as in the views' sign-off vectors."""
    deck = Deck(corner, netlist)
    period = HIGH + LOW
    edges = []
    for cycle, address in enumerate((FAR_ZEROS, FAR_ONES, FAR_ZEROS)):
        rise = START + cycle * period
        fall = rise + HIGH
        edges.append((rise, fall))
        for clock in ("clk0", "clk1"):
            deck.set(clock, rise, 1, clock_slew)
            deck.set(clock, fall, 0, clock_slew)
        for port in (0, 1):
            deck.bus_at(f"addr{port}", 8, rise - period / 2 if cycle else 0.0, address)
    deck.hold("web0", 1)
    deck.hold("csb0", 0)
    deck.hold("csb1", 0)
    for net, high in cell_nets(FAR_ONES, ONES) + cell_nets(FAR_ZEROS, 0):
        deck.extra.append(f".ic v({net})={high * deck.vdd:.4g}")
    # At ss and the largest load the return to zero ends well into the last low phase.
    stop = edges[-1][1] + LOW / 2
    return deck, edges, stop


def measure_reads(corner, netlist, folder, clock_slew):
    deck, edges, stop = read_deck(corner, netlist, clock_slew)
    probes = [f"v(dout{port}_{bit}_)" for port in (0, 1) for bit in range(32)]
    loops = []
    for index, load in enumerate(LOADS):
        alters = "\n".join(f"alter cload_dout{port}_{bit}_ = {load:.6g}" for port in (0, 1) for bit in range(32))
        loops.append(f"{alters}\ntran {STEP:.6g} {stop:.6g} 0 {STEP:.6g}\nwrdata wave{index}.txt {' '.join(probes)}\ndestroy all")
    seconds = run(folder, "read", deck.text(stop, STEP, probes, control="\n".join(loops)), timeout=6 * 3600)
    return parse_reads(deck, edges, folder, clock_slew, seconds)


def parse_reads(deck, edges, folder, clock_slew, seconds):
    results = []
    low, high, middle = 0.1 * deck.vdd, 0.9 * deck.vdd, 0.5 * deck.vdd
    read_fall = edges[1][1]
    return_rise = edges[2][0]
    for index, load in enumerate(LOADS):
        data = waves(os.path.join(folder, f"wave{index}.txt"))
        times = data["time"]
        for port in (0, 1):
            for bit in range(32):
                values = data[f"v(dout{port}_{bit}_)"]
                row = {"port": port, "bit": bit, "load": load, "clock_slew": clock_slew}
                cross = crossing(times, values, middle, True, after=read_fall)
                start = crossing(times, values, low, True, after=read_fall)
                end = crossing(times, values, high, True, after=read_fall)
                row["read"] = None if cross is None else cross - read_fall
                row["read_slew"] = None if start is None or end is None else end - start
                cross = crossing(times, values, middle, False, after=return_rise)
                start = crossing(times, values, high, False, after=return_rise)
                end = crossing(times, values, low, False, after=return_rise)
                row["return"] = None if cross is None else cross - return_rise
                row["return_slew"] = None if start is None or end is None else end - start
                results.append(row)
    return {"seconds": seconds, "rows": results}


# CONSTRAINTS
# Setup and hold are taken at the macro's own input registers, whose outputs are probed
# inside the netlist, with both ports deselected. Each trial moves every data input by the
# same offset from the clock edge, and each register gives its own pass or fail.
CONSTRAINT_SLEWS = [0.05e-9, 0.75e-9]
REGISTERS = (
    [(f"din0_{bit}_", f"bank_din0[{bit}]", False) for bit in range(32)]
    + [(f"addr0_{bit}_", f"a0[{bit}]", False) for bit in range(8)]
    + [(f"wmask0_{bit}_", f"bank_wmask0[{bit}]", False) for bit in range(4)]
    + [(f"addr1_{bit}_", f"a1[{bit}]", False) for bit in range(8)]
    + [("csb0", "xcontrol0_cs_bar", False), ("web0", "xcontrol0_we_bar", False), ("csb1", "xcontrol1_cs_bar", False)]
)
OFFSETS = [(-0.3 + 0.1 * i) * 1e-9 for i in range(9)]
# Hold at ss with a slow clock passes 0.5 ns, so hold trials reach further.
HOLD_OFFSETS = [(-0.3 + 0.1 * i) * 1e-9 for i in range(19)]
CAPTURE_PERIOD = 5e-9


def register_trials(corner, netlist, folder, clock_slew, data_slew, kind, rising, reuse=False):
    """Capture of each input register at each offset, for setup or hold. Where rising is true,
    the even inputs of the list rise and the odd ones fall, and the other way round."""
    offsets = OFFSETS if kind == "setup" else HOLD_OFFSETS
    record = os.path.join(folder, "offsets.json")
    if reuse:
        # Runs from before the hold offsets were widened kept no list, and used OFFSETS.
        offsets = json.load(open(record)) if os.path.exists(record) else OFFSETS
    deck = Deck(corner, netlist)
    first, edge = START, START + CAPTURE_PERIOD
    for clock in ("clk0", "clk1"):
        for rise in (first, edge):
            deck.set(clock, rise, 1, clock_slew)
            deck.set(clock, rise + CAPTURE_PERIOD / 2, 0, clock_slew)
    levels = {}
    for index, (pin, _, _) in enumerate(REGISTERS):
        up = (index % 2 == 0) == rising
        levels[pin] = (0, 1) if up else (1, 0)
        deck.hold(pin, levels[pin][0])
        deck.slew[pin] = data_slew
    probes = ["v(clk0)"] + [f'v("xdut.{net}")' for _, net, _ in REGISTERS]
    stop = edge + 2.5e-9
    control = []
    for index, offset in enumerate(offsets):
        for pin, _, _ in REGISTERS:
            old, new = levels[pin]
            if kind == "setup":
                # Old data is captured at the first edge, new data must arrive offset before the second.
                events = [(0.0, old), (edge - offset, new)]
            else:
                # New data arrives early and must stay until offset after the edge.
                events = [(0.0, old), (first + CAPTURE_PERIOD / 2, new), (edge + offset, old)]
            deck.events[pin] = events
            control.append(f"alter @v{pin}[pwl] = [ {deck.pwl_points(pin)} ]")
        control.append(f"tran {STEP:.6g} {stop:.6g} 0 {STEP:.6g}")
        control.append(f"wrdata trial{index}.txt {' '.join(probes)}")
        control.append("destroy all")
    if reuse:
        seconds = None
    else:
        seconds = run(folder, "registers", deck.text(stop, STEP, probes, control="\n".join(control)), timeout=6 * 3600)
        with open(record, "w") as handle:
            json.dump(offsets, handle)

    captured = {pin: [] for pin, _, _ in REGISTERS}
    for index, offset in enumerate(offsets):
        data = waves(os.path.join(folder, f"trial{index}.txt"))
        for pin, net, _ in REGISTERS:
            values = data[f'v(xdut.{net})'] if f'v(xdut.{net})' in data else data[f'v("xdut.{net}")']
            level = values[-1] > deck.vdd / 2
            # A setup trial passes when the new value is held, a hold trial when it still is.
            captured[pin].append(level == bool(levels[pin][1]))
    # Larger offsets are easier for both checks: the limit is the least offset from which on
    # every trial passes. Where even the least offset tried passes, that offset stands.
    limits = {}
    for pin, results in captured.items():
        limit = None
        for offset, ok in sorted(zip(offsets, results), reverse=True):
            if not ok:
                break
            limit = offset
        if limit is None:
            sys.exit(f"characterize.py: {kind} of {pin} at {corner} is over the largest offset tried")
        limits[pin] = limit
    directions = {pin: "rise" if levels[pin][1] else "fall" for pin in levels}
    return {"seconds": seconds, "limits": limits, "directions": directions}


# PULSE WIDTHS
# Low phase: a read of ones on port 1 from row 0 must come as late as with a long low phase,
# no later, and a write of zeros over ones on port 0 into row 127 must finish. With the sense
# enable cut off by the rising edge, the output still follows the bitline through the sense
# amplifier's open pass devices and rises late, so a read that merely arrives is not enough.
# High phase: after a read that leaves the bitlines discharged, the precharge must let a read
# of zeros give zeros. Each phase is found by bisection.
LATE_READ = 1.02
WIDTH_RANGE = {"low": (0.5e-9, 16.5e-9), "high": (0.1e-9, 10.1e-9)}
BISECTIONS = 7


def pulse_trial(corner, netlist, folder, phase, width, reuse=False):
    deck = Deck(corner, netlist)
    deck.hold("csb0", 0)
    deck.hold("csb1", 0)
    deck.bus_at("wmask0", 4, 0.0, 15)
    rise = START
    fall = rise + HIGH
    if phase == "low":
        deck.hold("web0", 0)
        deck.bus_at("addr0", 8, 0.0, FAR_ONES)
        deck.bus_at("addr1", 8, 0.0, NEAR_ONES)
        conditions = cell_nets(FAR_ONES, ONES) + cell_nets(NEAR_ONES, ONES)
        next_rise = fall + width
        clock = [(0.0, 0), (rise, 1), (fall, 0), (next_rise, 1)]
        stop = next_rise + HIGH
    else:
        deck.hold("web0", 1)
        conditions = cell_nets(FAR_ONES, ONES) + cell_nets(FAR_ZEROS, 0)
        next_rise = fall + LOW
        next_fall = next_rise + width
        clock = [(0.0, 0), (rise, 1), (fall, 0), (next_rise, 1), (next_fall, 0)]
        stop = next_fall + LOW
        for port in (0, 1):
            deck.bus_at(f"addr{port}", 8, 0.0, FAR_ONES)
            deck.bus_at(f"addr{port}", 8, next_rise - 1e-9, FAR_ZEROS)
    for name in ("clk0", "clk1"):
        deck.events[name] = clock
    for net, high in conditions:
        deck.extra.append(f".ic v({net})={high * deck.vdd:.4g}")
    cells = [f"v(xdut.xbank0_xbitcell_array_xbitcell_array_xbit_r127_c{2 * bit + 1}_q)" for bit in (0, 31)]
    outputs = [f"v(dout{port}_{bit}_)" for port in (0, 1) for bit in (0, 31)]
    if not (reuse and os.path.exists(os.path.join(folder, "wave.txt"))):
        run(folder, f"pulse_{phase}", deck.text(stop, STEP, ["v(clk0)"] + outputs + cells), timeout=6 * 3600)
    data = waves(os.path.join(folder, "wave.txt"))
    times = data["time"]
    middle = deck.vdd / 2
    if phase == "low":
        delays = [crossing(times, data[f"v(dout1_{bit}_)"], middle, True, after=fall) for bit in (0, 31)]
        if any(d is None for d in delays):
            return None
        written = all(data[cell][-1] < middle for cell in cells)
        return max(d - fall for d in delays) if written else None
    late = [i for i, t in enumerate(times) if t > next_fall + 0.2e-9]
    return all(max(data[name][i] for i in late) < middle for name in outputs)


def pulse_width(corner, netlist, folder, phase, reuse=False):
    start = time.time()
    failing, passing = WIDTH_RANGE[phase]
    trials = []
    reference = pulse_trial(corner, netlist, os.path.join(folder, "upper"), phase, passing, reuse)
    if not reference:
        sys.exit(f"characterize.py: the {phase} phase fails at {passing * 1e9:.2f} ns at {corner}")
    for step in range(BISECTIONS):
        width = (failing + passing) / 2
        result = pulse_trial(corner, netlist, os.path.join(folder, f"trial{step}"), phase, width, reuse)
        ok = bool(result) and (phase == "high" or result <= LATE_READ * reference)
        trials.append((width, ok))
        if ok:
            passing = width
        else:
            failing = width
    return {"seconds": time.time() - start, "limit": passing, "trials": trials}


# PIN CAPACITANCE, LEAKAGE AND ENERGY
CAP_GAP = 2e-9


def capacitance(corner, netlist, folder, reuse=False):
    """Charge drawn from each input's source over its own rising and falling edge."""
    deck = Deck(corner, netlist)
    deck.hold("csb0", 1)
    deck.hold("csb1", 1)
    pins = [name for name in deck.events]
    windows = {}
    moment = START
    for pin in pins:
        start = deck.events[pin][0][1]
        deck.set(pin, moment, 1 - start, INPUT_SLEW)
        deck.set(pin, moment + CAP_GAP, start, INPUT_SLEW)
        windows[pin] = (moment - CAP_GAP / 4, moment + CAP_GAP / 2, moment + CAP_GAP * 3 / 2)
        moment += 2 * CAP_GAP
    stop = moment
    probes = [f"i(v{pin})" for pin in pins]
    if reuse and os.path.exists(os.path.join(folder, "wave.txt")):
        seconds = None
    else:
        seconds = run(folder, "capacitance", deck.text(stop, STEP, probes), timeout=6 * 3600)
    data = waves(os.path.join(folder, "wave.txt"))
    times = data["time"]
    result = {}
    for pin in pins:
        begin, middle, end = windows[pin]
        current = data[f"i(v{pin})"]
        charges = []
        for low, high in ((begin, middle), (middle, end)):
            charge = 0.0
            for i in range(1, len(times)):
                if low <= times[i - 1] and times[i] <= high:
                    charge += 0.5 * (current[i] + current[i - 1]) * (times[i] - times[i - 1])
            charges.append(abs(charge))
        result[pin] = sum(charges) / 2 / deck.vdd
    return {"seconds": seconds, "capacitance": result}


def leakage_and_energy(corner, netlist, folder, reuse=False):
    """Supply current at rest, and the supply energy of a read, a write and an idle cycle."""
    deck = Deck(corner, netlist)
    period = HIGH + LOW
    for net, high in cell_nets(FAR_ONES, ONES) + cell_nets(NEAR_ONES, ONES) + cell_nets(NEAR_ZEROS, 0) + cell_nets(FAR_ZEROS, 0):
        deck.extra.append(f".ic v({net})={high * deck.vdd:.4g}")
    # Cycles: idle, idle, read on both ports, write on port 0, idle.
    kinds = ["idle", "idle", "read", "write", "idle"]
    for cycle, kind in enumerate(kinds):
        rise = START + cycle * period
        for clock in ("clk0", "clk1"):
            deck.set(clock, rise, 1)
            deck.set(clock, rise + HIGH, 0)
        change = rise - period / 2 if cycle else 0.0
        select = 0 if kind in ("read", "write") else 1
        if change == 0.0:
            deck.events["csb0"][0] = (0.0, select)
            deck.events["csb1"][0] = (0.0, 1 if kind != "read" else 0)
            deck.events["web0"][0] = (0.0, 0 if kind == "write" else 1)
        else:
            deck.set("csb0", change, select)
            deck.set("csb1", change, 0 if kind == "read" else 1)
            deck.set("web0", change, 0 if kind == "write" else 1)
            deck.bus_at("addr0", 8, change, FAR_ONES if kind == "read" else NEAR_ZEROS)
            deck.bus_at("addr1", 8, change, NEAR_ONES)
            deck.bus_at("din0", 32, change, 0x5A5AA5A5 if kind == "write" else 0)
    deck.bus_at("wmask0", 4, 0.0, 15)
    stop = START + len(kinds) * period
    probes = ["i(vvccd1)"]
    control = "\n".join([
        "op",
        "print i(vvccd1)",
        "alter @vclk0[pwl] = [ 0 " + f"{deck.vdd:.4g}" + " 1 " + f"{deck.vdd:.4g}" + " ]",
        "alter @vclk1[pwl] = [ 0 " + f"{deck.vdd:.4g}" + " 1 " + f"{deck.vdd:.4g}" + " ]",
        "op",
        "print i(vvccd1)",
        "destroy all",
        "alter @vclk0[pwl] = [ " + deck.pwl_points("clk0") + " ]",
        "alter @vclk1[pwl] = [ " + deck.pwl_points("clk1") + " ]",
        f"tran {STEP:.6g} {stop:.6g} 0 {STEP:.6g}",
        "wrdata wave.txt i(vvccd1)",
    ])
    if reuse and os.path.exists(os.path.join(folder, "wave.txt")):
        seconds = None
    else:
        seconds = run(folder, "energy", deck.text(stop, STEP, probes, control=control), timeout=6 * 3600)
    # Leakage is the supply current at the end of the second idle cycle's phases, where
    # nothing switches. The operating points that the deck also prints are not used: the
    # macro's bistable nodes let them settle where a latch fights its driver.
    data = waves(os.path.join(folder, "wave.txt"))
    times, current = data["time"], data["i(vvccd1)"]

    def mean_current(low, high):
        charge = 0.0
        for i in range(1, len(times)):
            if low <= times[i - 1] and times[i] <= high:
                charge += 0.5 * (current[i] + current[i - 1]) * (times[i] - times[i - 1])
        return abs(charge) / (high - low)

    idle_rise = START + period
    leakage = {
        "clock_high": mean_current(idle_rise + HIGH - 2e-9, idle_rise + HIGH - 0.1e-9) * deck.vdd,
        "clock_low": mean_current(idle_rise + period - 2e-9, idle_rise + period - 0.1e-9) * deck.vdd,
    }
    rest = (leakage["clock_high"] * HIGH + leakage["clock_low"] * LOW) / period
    energies = {}
    for cycle, kind in enumerate(kinds):
        low, high = START + cycle * period, START + (cycle + 1) * period
        energy = mean_current(low, high) * (high - low) * deck.vdd - rest * period
        energies.setdefault(kind, []).append(energy)
    return {"seconds": seconds, "leakage": leakage, "energy": {kind: max(values) for kind, values in energies.items()}}


def read_waves(corner, netlist, folder, clock_slew):
    """The read figures from the waves of an earlier run of the same deck."""
    deck, edges, stop = read_deck(corner, netlist, clock_slew)
    return parse_reads(deck, edges, folder, clock_slew, seconds=None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="reads,registers,pulses,capacitance,energy")
    parser.add_argument("--reuse", action="store_true", help="read the waves of an earlier read run")
    parser.add_argument("--merge", nargs="*", default=[], help="measured.json files whose parts are added")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    folder = lambda name: os.path.join(args.folder, name)
    parts = args.only.split(",")

    out = {"corner": args.corner}
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        if "reads" in parts:
            bench = read_waves if args.reuse else measure_reads
            reads = {slew: pool.submit(bench, args.corner, args.netlist, folder(f"read_{index}"), slew)
                     for index, slew in enumerate(CLOCK_SLEWS)}
        registers = {}
        if "registers" in parts:
            for related_index, related in enumerate(CONSTRAINT_SLEWS):
                for data_index, data in enumerate(CONSTRAINT_SLEWS):
                    for kind in ("setup", "hold"):
                        for rising in (True, False):
                            name = f"{kind}_{'even' if rising else 'odd'}_{related_index}{data_index}"
                            registers[(related, data, kind, rising)] = pool.submit(
                                register_trials, args.corner, args.netlist, folder(name), related, data, kind, rising, args.reuse)
        if "pulses" in parts:
            pulses = {phase: pool.submit(pulse_width, args.corner, args.netlist, folder(f"pulse_{phase}"), phase, args.reuse) for phase in ("low", "high")}
        if "capacitance" in parts:
            caps = pool.submit(capacitance, args.corner, args.netlist, folder("capacitance"), args.reuse)
        if "energy" in parts:
            energy = pool.submit(leakage_and_energy, args.corner, args.netlist, folder("energy"), args.reuse)

        if "reads" in parts:
            out["reads"] = {f"{slew:.4g}": future.result() for slew, future in reads.items()}
        if "registers" in parts:
            out["registers"] = [{"related_slew": key[0], "data_slew": key[1], "kind": key[2], "rising": key[3], **future.result()}
                                for key, future in registers.items()]
        if "pulses" in parts:
            out["pulses"] = {phase: future.result() for phase, future in pulses.items()}
        if "capacitance" in parts:
            out["capacitance"] = caps.result()
        if "energy" in parts:
            out["energy"] = energy.result()
    for path in args.merge:
        for key, value in json.load(open(path)).items():
            if key != "corner":
                out.setdefault(key, value)
    with open(os.path.join(args.folder, "measured.json"), "w") as handle:
        json.dump(out, handle, indent=1)


if __name__ == "__main__":
    main()
