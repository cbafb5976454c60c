#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

import bench
import characterize
from bench import CELL, CORNERS, Deck, waves
from characterize import CAPTURE_PERIOD, LATE_READ, REGISTERS, START, STEP, WIDTH_RANGE, pulse_trial

CHECK = "sram_constraints"
MEMORY = 10 * 2**30

# A figure is tried at its value and 30% short of it, that is, moved by 30% of its magnitude
# towards less margin (a later setup, an earlier hold, a narrower pulse). The move is at least
# 0.1 ns, the step of the characterization's offsets, because setup figures of 0 or -0.1 ns
# would otherwise hardly move at all.
SHORT = 0.3
LEAST_SHORT = 0.1e-9

# A table's bits share one figure, the worst of them, so the table holds when every bit
# captures at the figure, and is tight when at least one bit is disturbed 30% short of it.
KINDS = ("setup", "hold")
DIRECTIONS = ("rise", "fall")
PHASES = ("low", "high")
CLOCKS = ("clk0", "clk1")


def short(value):
    return value - max(SHORT * abs(value), LEAST_SHORT)


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.names[:1] == [name])]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            raise ValueError(f"{len(found)} groups {kind}({name or ''}) in {self.kind}({', '.join(self.names)})")
        return found[0]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = [t[1:-1] if t.startswith('"') else t for t in TOKEN.findall(text)]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            names = [t for t in tokens[position + 2:end] if t != ","]
            if tokens[end + 1] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes[token] = names
            position = end + 2
        else:
            raise ValueError(f"{path}: unexpected '{following}' after '{token}'")
    return root.one("library")


def seconds(library, value):
    unit = re.fullmatch(r"(\d+)(ps|ns)", library.attributes.get("time_unit", ""))
    if not unit:
        raise ValueError(f"time_unit '{library.attributes.get('time_unit')}' is not read")
    return float(value) * int(unit.group(1)) * (1e-12 if unit.group(2) == "ps" else 1e-9)


def numbers(text):
    return [float(v) for v in text.replace(",", " ").split()]


class View:
    """The committed figures of one corner, at the first index of each constraint table."""

    def __init__(self, path):
        self.library = parse_liberty(path)
        self.cell = self.library.one("cell", CELL)

    def holder(self, pin):
        """The pin or bus group that holds the timing of a register input, and its item name."""
        match = re.fullmatch(r"(\w+?)_(\d+)_", pin)
        if not match:
            return self.cell.one("pin", pin), pin
        bus, bit = match.groups()
        group = self.cell.one("bus", bus)
        own = group.find("pin", f"{bus}[{bit}]")
        if own and own[0].find("timing"):
            return own[0], f"{bus}[{bit}]"
        return group, bus

    def constraint(self, pin, kind, direction):
        """Figure, clock slew and data slew of one input's table at the first grid point."""
        group, name = self.holder(pin)
        timings = [t for t in group.find("timing") if t.attributes.get("timing_type") == f"{kind}_rising"]
        if len(timings) != 1:
            raise ValueError(f"{len(timings)} {kind}_rising timing groups in {name}")
        table = timings[0].one(f"{direction}_constraint")
        template = self.library.one("lu_table_template", table.names[0])
        indices = {}
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if variable is None or index is None:
                raise ValueError(f"template {table.names[0]} has no variable_{number} or index_{number}")
            indices[variable] = seconds(self.library, numbers(index[0])[0])
        if set(indices) != {"related_pin_transition", "constrained_pin_transition"}:
            raise ValueError(f"template {table.names[0]} has variables {sorted(indices)}")
        value = seconds(self.library, numbers(table.attributes["values"][0])[0])
        return name, value, indices["related_pin_transition"], indices["constrained_pin_transition"]

    def pulse_width(self, clock, phase):
        value = self.cell.one("pin", clock).attributes.get(f"min_pulse_width_{phase}")
        if value is None:
            raise ValueError(f"{clock} has no min_pulse_width_{phase}")
        return seconds(self.library, value)


# RUNS
def limited_run(limit):
    """bench.run with its time-out replaced by limit, started only when memory allows."""

    def run(folder, name, text, timeout=None):
        waited = time.time()
        while available_memory() < MEMORY:
            if time.time() - waited > limit:
                raise TimeoutError(f"less than {MEMORY / 2**30:.0f} GB free for {limit} s")
            time.sleep(30)
        return bench.run(folder, name, text, timeout=limit)

    return run


def available_memory():
    for line in open("/proc/meminfo"):
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) * 1024
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def complete(folder, deck, names):
    """Each wave must reach the stop time of its transient, or the run was cut short."""
    stops = re.findall(r"^tran \S+ (\S+)", open(os.path.join(folder, deck)).read(), flags=re.M)
    if len(stops) != len(names):
        raise ValueError(f"{deck} has {len(stops)} transients for {len(names)} waves")
    for stop, name in zip(stops, names):
        times = waves(os.path.join(folder, name))["time"]
        if not times or times[-1] < float(stop) * (1 - 1e-6):
            raise ValueError(f"{name} ends at {times[-1] if times else 0:.4g} s, before {stop} s")


def fresh(folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)


# REGISTERS
# Each deck drives every register input at once, as in the characterization, with the even
# inputs of the list rising and the odd ones falling, or the other way round. Its trials are
# setup and hold, each at the figures and 30% short of them.
def register_deck(corner, netlist, folder, rising, clock_slew, data_slews, trials, limit):
    fresh(folder)
    deck = Deck(corner, netlist)
    first, edge = START, START + CAPTURE_PERIOD
    for clock in CLOCKS:
        for rise in (first, edge):
            deck.set(clock, rise, 1, clock_slew)
            deck.set(clock, rise + CAPTURE_PERIOD / 2, 0, clock_slew)
    levels = {}
    for index, (pin, _, _) in enumerate(REGISTERS):
        up = (index % 2 == 0) == rising
        levels[pin] = (0, 1) if up else (1, 0)
        deck.hold(pin, levels[pin][0])
        deck.slew[pin] = data_slews[pin]
    probes = ["v(clk0)"] + [f'v("xdut.{net}")' for _, net, _ in REGISTERS]
    stop = edge + 2.5e-9

    control = []
    for index, (kind, offsets) in enumerate(trials):
        for pin, _, _ in REGISTERS:
            old, new = levels[pin]
            if kind == "setup":
                events = [(0.0, old), (edge - offsets[pin], new)]
            else:
                events = [(0.0, old), (first + CAPTURE_PERIOD / 2, new), (edge + offsets[pin], old)]
            deck.events[pin] = events
            control.append(f"alter @v{pin}[pwl] = [ {deck.pwl_points(pin)} ]")
        control.append(f"tran {STEP:.6g} {stop:.6g} 0 {STEP:.6g}")
        control.append(f"wrdata trial{index}.txt {' '.join(probes)}")
        control.append("destroy all")
    limited_run(limit)(folder, "registers", deck.text(stop, STEP, probes, control="\n".join(control)))

    names = [f"trial{index}.txt" for index in range(len(trials))]
    complete(folder, "registers.sp", names)
    results = []
    for name in names:
        data = waves(os.path.join(folder, name))
        captured = {}
        for pin, net, _ in REGISTERS:
            values = data.get(f"v(xdut.{net})", data.get(f'v("xdut.{net}")'))
            if values is None:
                raise ValueError(f"{name} has no wave of {net}")
            captured[pin] = (values[-1] > deck.vdd / 2) == bool(levels[pin][1])
        results.append(captured)
    directions = {pin: "rise" if levels[pin][1] else "fall" for pin in levels}
    return directions, results


# PULSE WIDTHS
# Both clocks take the width together, as in the characterization, and each trial is judged
# by characterize.py's own pulse trial.
def pulse_run(corner, netlist, folder, phase, width, limit):
    fresh(folder)
    characterize.run = limited_run(limit)
    result = pulse_trial(corner, netlist, folder, phase, width)
    complete(folder, f"pulse_{phase}.sp", ["wave.txt"])
    return result


# CORNER
class Corner:
    def __init__(self, corner, view_path, netlist, folder, items, limit):
        self.corner = corner
        self.view_path = view_path
        self.netlist = netlist
        self.folder = folder
        self.items = items
        self.limit = limit
        self.lines = []
        self.widths = {}

    def report(self, passed, item, figure):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {CHECK} {self.corner} {item}: {figure}")

    def run(self, pool):
        start = time.time()
        for path, what in ((self.view_path, "view"), (self.netlist, "netlist")):
            if not os.path.isfile(path):
                self.report(False, what, f"no file {path}")
        if self.lines:
            return self.lines
        try:
            view = View(self.view_path)
        except (OSError, ValueError, IndexError) as error:
            self.report(False, "view", f"not read: {error}")
            return self.lines

        futures = {}
        if "registers" in self.items:
            futures.update(self.submit_registers(pool, view))
        for phase in PHASES:
            if phase in self.items:
                futures.update(self.submit_pulses(pool, view, phase))
        outcomes = {}
        for key, future in futures.items():
            try:
                outcomes[key] = ("ok", future.result())
            except (Exception, SystemExit) as error:
                outcomes[key] = ("error", f"{type(error).__name__}: {error}")

        if "registers" in self.items:
            self.judge_registers(outcomes)
        for phase in PHASES:
            if phase in self.items:
                self.judge_pulses(outcomes, phase)
        minutes = (time.time() - start) / 60
        self.lines.append(f"{CHECK} {self.corner}: {len(futures)} simulator runs in {minutes:.1f} min")
        return self.lines

    def submit_registers(self, pool, view):
        self.tables = {}
        self.figures = {}
        clock_slews = set()
        data_slews = {}
        for pin, _, _ in REGISTERS:
            for kind in KINDS:
                for direction in DIRECTIONS:
                    try:
                        name, value, clock_slew, data_slew = view.constraint(pin, kind, direction)
                    except (ValueError, KeyError, IndexError) as error:
                        self.tables.setdefault((pin, kind, direction), f"no figure for {pin}: {error}")
                        continue
                    self.figures[(pin, kind, direction)] = value
                    self.tables[(pin, kind, direction)] = name
                    clock_slews.add(clock_slew)
                    data_slews.setdefault(pin, set()).add(data_slew)
        if len(clock_slews) != 1 or any(len(slews) != 1 for slews in data_slews.values()):
            self.slew_error = f"the tables' first grid points differ: clock {sorted(clock_slews)}"
            return {}
        self.slew_error = None
        clock_slew = clock_slews.pop()
        data_slews = {pin: slews.pop() for pin, slews in data_slews.items()}
        data_slews = {pin: data_slews.get(pin, clock_slew) for pin, _, _ in REGISTERS}
        self.grid = (clock_slew, data_slews)

        # A pin without a figure is driven with a 1 ns margin, so the other pins are still judged.
        self.register_trials = [(kind, shortened) for kind in KINDS for shortened in (False, True)]
        futures = {}
        for rising in (True, False):
            polarity = "even" if rising else "odd"
            deck_trials = []
            for kind, shortened in self.register_trials:
                offsets = {}
                for index, (pin, _, _) in enumerate(REGISTERS):
                    direction = "rise" if (index % 2 == 0) == rising else "fall"
                    value = self.figures.get((pin, kind, direction), 1e-9)
                    offsets[pin] = short(value) if shortened else value
                deck_trials.append((kind, offsets))
            futures[("registers", polarity)] = pool.submit(
                register_deck, self.corner, self.netlist, os.path.join(self.folder, f"registers_{polarity}"),
                rising, clock_slew, data_slews, deck_trials, self.limit)
        return futures

    def judge_registers(self, outcomes):
        items = {}
        for (pin, kind, direction), name in self.tables.items():
            if (pin, kind, direction) not in self.figures:
                self.report(False, f"{pin} {kind} {direction}", name)
                continue
            items.setdefault((name, kind, direction), []).append(pin)
        if self.slew_error:
            self.report(False, "registers", self.slew_error)
            return
        errors = [outcomes[("registers", p)][1] for p in ("even", "odd") if outcomes[("registers", p)][0] != "ok"]
        clock_slew, data_slews = self.grid
        self.lines.append(f"{CHECK} {self.corner}: constraint tables at their first index, clock transition "
                          f"{clock_slew * 1e9:.3f} ns and data transition "
                          f"{', '.join(sorted({f'{s * 1e9:.3f}' for s in data_slews.values()}))} ns")
        for (name, kind, direction), pins in items.items():
            values = sorted({self.figures[(pin, kind, direction)] for pin in pins})
            figure = " to ".join(f"{v * 1e9:.3f}" for v in values) + " ns"
            shortened = " to ".join(f"{short(v) * 1e9:.3f}" for v in values) + " ns"
            if errors:
                self.report(False, f"{name} {kind} {direction}", f"{figure}, not simulated: {'; '.join(errors)}")
                self.report(False, f"{name} {kind} {direction} 30% short", f"{shortened}, not simulated")
                continue
            captured = {False: 0, True: 0}
            for polarity in ("even", "odd"):
                directions, results = outcomes[("registers", polarity)][1]
                for index, (trial_kind, shortened_trial) in enumerate(self.register_trials):
                    if trial_kind != kind:
                        continue
                    for pin in pins:
                        if directions[pin] == direction and results[index][pin]:
                            captured[shortened_trial] += 1
            count = len(pins)
            self.report(captured[False] == count, f"{name} {kind} {direction}",
                        f"{figure}, {captured[False]} of {count} bits capture")
            disturbed = count - captured[True]
            self.report(disturbed > 0, f"{name} {kind} {direction} 30% short",
                        f"{shortened}, {disturbed} of {count} bits disturbed")

    def submit_pulses(self, pool, view, phase):
        futures = {}
        for clock in CLOCKS:
            try:
                width = view.pulse_width(clock, phase)
            except (ValueError, KeyError) as error:
                self.widths[(clock, phase)] = str(error)
                continue
            self.widths[(clock, phase)] = width
            for trial in (width, short(width)):
                key = ("pulse", phase, round(trial * 1e15))
                if key not in futures:
                    futures[key] = pool.submit(pulse_run, self.corner, self.netlist,
                                               os.path.join(self.folder, f"pulse_{phase}_{trial * 1e12:.0f}ps"),
                                               phase, trial, self.limit)
        # The low phase's read is judged against a read with the characterization's longest phase.
        if phase == "low" and futures:
            longest = WIDTH_RANGE["low"][1]
            futures[("pulse", "reference")] = pool.submit(pulse_run, self.corner, self.netlist,
                                                          os.path.join(self.folder, "pulse_low_reference"),
                                                          "low", longest, self.limit)
        return futures

    def judge_pulses(self, outcomes, phase):
        reference = None
        if phase == "low":
            state, result = outcomes.get(("pulse", "reference"), ("error", "not run"))
            if state != "ok" or not result:
                reference = f"the {WIDTH_RANGE['low'][1] * 1e9:.1f} ns phase gives no read: {result}"
            else:
                reference = result
        for clock in CLOCKS:
            width = self.widths[(clock, phase)]
            item = f"{clock} min_pulse_width_{phase}"
            if isinstance(width, str):
                self.report(False, item, width)
                continue
            for shortened, trial in ((False, width), (True, short(width))):
                name = f"{item} 30% short" if shortened else item
                figure = f"{trial * 1e9:.4f} ns"
                state, result = outcomes[("pulse", phase, round(trial * 1e15))]
                if state != "ok":
                    self.report(False, name, f"{figure}, not simulated: {result}")
                    continue
                if phase == "high":
                    works = bool(result)
                    said = "the read of zeros after it gives zeros" if works else "the read of zeros after it shows a one"
                elif isinstance(reference, str):
                    self.report(False, name, f"{figure}, not judged: {reference}")
                    continue
                else:
                    works = bool(result) and result <= LATE_READ * reference
                    latest = LATE_READ * reference * 1e9
                    said = ("no read or no write" if not result else f"reads in {result * 1e9:.3f} ns") + \
                        f", at most {latest:.3f} ns"
                self.report(works != shortened, name, f"{figure}, {said}")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              cwd=os.path.dirname(os.path.abspath(__file__)), check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, cwd=os.path.dirname(os.path.abspath(__file__))).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return head + (" with changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views, one per corner")
    parser.add_argument("netlists", help="folder of the reduced netlists, one subfolder per corner")
    parser.add_argument("folder")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--items", default="registers,low,high")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulator run")
    parser.add_argument("--record", help="file that takes the result lines")
    parser.add_argument("--pending", help="rows sram_constraints:CORNER:ITEM (globs, ITEM with underscores) "
                        "under which a failed item is open")
    args = parser.parse_args()

    items = args.items.split(",")
    unknown = set(items) - {"registers", *PHASES}
    if unknown:
        parser.error(f"unknown items {', '.join(sorted(unknown))}")
    lines = []
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        for corner in args.corners.split(","):
            if corner in CORNERS:
                check = Corner(corner, os.path.join(args.views, f"{CELL}_{corner}.lib"),
                               os.path.join(args.netlists, corner, f"{CELL}.sp"),
                               os.path.join(args.folder, corner), items, args.timeout)
                corner_lines = check.run(pool)
            else:
                corner_lines = [f"FAIL {CHECK} {corner} corner: not one of {', '.join(CORNERS)}"]
            print("\n".join(corner_lines), flush=True)
            lines += corner_lines
    if args.record:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        command = " ".join(["sram/constraints.py"] + sys.argv[1:]).replace(root + "/", "")
        with open(args.record, "w") as out:
            out.write(f"Written by sram/constraints.py at commit {commit()}:\n{command}\n\n")
            out.write("\n".join(lines) + "\n")
    passed = sum(line.startswith("PASS ") for line in lines)
    failed = [line for line in lines if line.startswith("FAIL ")]
    still = [line for line in failed if not listed(line, pending_rows(args.pending))]
    for line in failed:
        if line not in still:
            print("OPEN" + line[4:] + " (listed in the pending file)")
    print(f"{CHECK}: {passed} passed, {len(still)} failed, {len(failed) - len(still)} open")
    sys.exit(1 if still or not passed else 0)


# PENDING ROWS
def pending_rows(path):
    if not path:
        return []
    if not os.path.isfile(path):
        sys.exit(f"constraints.py: the pending file {path} cannot be read")
    rows = []
    for line in open(path):
        key = line.split()[0] if line.strip() else ""
        parts = key.split(":")
        if len(parts) == 3 and parts[0] == CHECK:
            rows.append((parts[1], parts[2]))
    return rows


def listed(line, rows):
    match = re.match(rf"FAIL {CHECK} (\S+) (.+?): ", line)
    if not match:
        return False
    corner, item = match.group(1), match.group(2).replace(" ", "_")
    return any(fnmatch.fnmatchcase(corner, c) and fnmatch.fnmatchcase(item, i) for c, i in rows)


if __name__ == "__main__":
    main()
