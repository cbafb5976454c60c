#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque

TOLERANCE_PCT = 0.5
CELL_GROUPS = ("clock", "sequential", "combinational")


def fail(text):
    print(f"FAIL power_split: {text}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# RUN FOLDER
class Run:
    def __init__(self, folder):
        self.folder = folder
        self.report_path = need(os.path.join(folder, "report.json"))
        try:
            self.report = json.load(open(self.report_path))
        except (OSError, json.JSONDecodeError) as error:
            fail(f"{self.report_path} cannot be read: {error}")
        self.name = self.report.get("name")
        self.top = self.report.get("top")
        figures = self.report.get("figures") or {}
        self.figures = {}
        for key in ("power_mw", "period_ns"):
            value = figures.get(key)
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                fail(f"{self.report_path} gives no {key}")
            self.figures[key] = float(value)
        self.period = self.figures["period_ns"]
        self.libraries = self.read_libraries()
        self.groups = self.read_groups()
        self.instances = self.read_instances()

    # The power step names the Liberty files that it read.
    def read_libraries(self):
        path = need(os.path.join(self.folder, "power", "power.tcl"))
        match = re.search(r"^set ::so::libs \[list (.*)\]$", open(path).read(), re.M)
        libraries = re.findall(r'"([^"]+)"', match.group(1)) if match else []
        if not libraries:
            fail(f"{path}: no list of Liberty files")
        return [need(library) for library in libraries]

    def read_groups(self):
        path = need(os.path.join(self.folder, "power", "clocks.log"))
        groups = {"sequential": set(), "clock": set()}
        finished = False
        for number, line in enumerate(open(path), 1):
            line = line.rstrip("\n")
            words = line.split(" ", 2)
            if words[0] == "GROUP" and len(words) == 3 and words[1] in groups:
                groups[words[1]].add(words[2])
            elif line == "SCRIPT FINISHED":
                finished = True
            elif words[0] != "CLOCK":
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        if not finished or not groups["sequential"]:
            fail(f"{path} did not finish or lists no registers")
        return groups

    def read_instances(self):
        path = need(os.path.join(self.folder, "power", "instances.tsv"))
        instances = {}
        with open(path) as stream:
            if stream.readline().rstrip("\n") != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
                fail(f"{path}: unexpected header")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
                try:
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    fail(f"{path}:{number}: a power figure does not parse")
                # A number cut short no longer adds up with the others.
                if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                    fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
                if fields[0] in instances:
                    fail(f"{path}:{number}: {fields[0]} is listed twice")
                instances[fields[0]] = (fields[1], *values)
        if not instances:
            fail(f"{path} lists no instance")
        return instances

    @property
    def grade(self):
        return f"{1000.0 / self.period:.0f} MHz"


# LIBERTY
# Pin directions tell drivers from loads, and a one-input cell whose output repeats or
# inverts its input is a buffer or inverter.
LIBERTY_TOKEN = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\b(direction|function)\s*:\s*"?([^";\n]*)"?')


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(open(path).read()):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {"pins": {}, "functions": {}})
                pin = None
            elif match.group(1) and cell is not None:
                pin = match.group(2)
                cell["pins"].setdefault(pin, "?")
            elif match.group(3) == "direction" and pin is not None:
                cell["pins"][pin] = match.group(4).strip()
            elif match.group(3) == "function" and pin is not None:
                cell["functions"][pin] = match.group(4).replace(" ", "").strip("()")
    if not cells:
        fail(f"no Liberty cells in {', '.join(paths)}")
    for cell in cells.values():
        cell["inputs"] = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        cell["outputs"] = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["buffer"] = None
        if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            single = cell["inputs"][0]
            if cell["functions"].get(cell["outputs"][0]) in (single, f"!{single}", f"{single}'"):
                cell["buffer"] = single
    return cells


def pin_direction(cells, cell, pin):
    pins = cells[cell]["pins"] if cell in cells else {}
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


# LAYOUT
# Connections and routed length of every net, from the DEF that sign-off read.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.length = Counter()
        self.microns = None
        section = net = port = None
        connecting = False
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.microns = int(text.split()[3])
                    elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                        section = text.split()[0]
                    continue
                if text.startswith("END "):
                    section = None
                elif section == "COMPONENTS":
                    if text.startswith("- "):
                        words = text.split()
                        self.cells[words[1].replace("\\", "")] = words[2]
                elif section == "PINS":
                    if text.startswith("- "):
                        port = text.split()[1].replace("\\", "")
                        self.ports[port] = None
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if direction and port is not None:
                        self.ports[port] = direction.group(1).lower()
                else:
                    if text.startswith("- "):
                        name, _, text = text[2:].partition(" ")
                        net = name.replace("\\", "")
                        self.nets[net] = []
                        connecting = True
                    if net is None:
                        fail(f"{path}: cannot parse {text[:80]!r} before the first net")
                    if connecting:
                        head, plus, tail = text.partition("+")
                        self.nets[net] += [(inst.replace("\\", ""), pin.replace("\\", ""))
                                           for inst, pin in CONNECTION.findall(head)]
                        if not plus:
                            continue
                        connecting = False
                        text = plus + tail
                    # Patches (RECT) add no length.
                    if "RECT" in text:
                        continue
                    previous = None
                    for x, y in POINT.findall(text):
                        if previous is None:
                            previous = (int(x), int(y))
                            continue
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        self.length[net] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
        if self.microns is None or not self.cells or not self.nets:
            fail(f"{path}: no units, components or nets")

    def connect(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if pin not in self.ports:
                        fail(f"{self.path}: net {net} names an unknown port {pin}")
                    driving = self.ports[pin] == "input"
                else:
                    if inst not in self.cells:
                        fail(f"{self.path}: net {net} names an unknown instance {inst}")
                    direction = pin_direction(cells, self.cells[inst], pin)
                    if direction is None:
                        fail(f"{self.path}: no Liberty direction for pin {pin} of {self.cells[inst]}")
                    driving = direction == "output"
                    self.pins[inst][pin] = net
                if not driving:
                    self.loads[net].append((inst, pin))
                elif net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                else:
                    self.driver[net] = (inst, pin)

    def millimetres(self, nets):
        return sum(self.length[net] for net in nets) / self.microns / 1000.0


LAYOUTS = {}


# A layout serves both grades, so it is read once.
def read_layout(run, cells):
    path = need(os.path.join(run.folder, "layout", "final.def"))
    digest = sha256(path)
    if digest not in LAYOUTS:
        layout = Layout(path)
        layout.connect(cells)
        LAYOUTS[digest] = layout
    return LAYOUTS[digest]


# FIXED ALLOWANCES
def read_allowances(root, name):
    allowances = {}
    pending = [os.path.join(root, "signoff", f"{name}.toml")]
    while pending:
        path = need(pending.pop())
        try:
            data = tomllib.load(open(path, "rb"))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} cannot be read: {error}")
        include = data.get("include", [])
        pending += [os.path.join(root, item) for item in ([include] if isinstance(include, str) else include)]
        for macro, value in ((data.get("power") or {}).get("macro_mw") or {}).items():
            allowances[macro] = float(value)
    return allowances


# UNITS
# Cells named by the RTL belong to their module. Ports and macro pins belong to the unit
# that they feed or that feeds them.
def rules(pairs):
    return [(re.compile(pattern), unit) for pattern, unit in pairs]


TOP_NAMES = rules([
    (r"gen_band\[\d+\]\.u_band\.gen_channel\[\d+\]\.u_align\.", "west"),
    (r"gen_band\[\d+\]\.u_band\.(smp_valid_\d|cmp_\d|chan_en_west)", "west"),
    (r"(rst_q|smp_valid_q|vec_valid_q|vec_tsidx_q)\b", "west"),
    (r"gen_band\[\d+\]\.u_band\.gen_slice\[\d+\]\.u_slice\.", "slices"),
    (r"u_ram\d+\.", "slices"),
    (r"gen_band\[\d+\]\.u_band\.cap_", "capture"),
    (r"u_result\.", "result"),
    (r"u_counters\.", "result"),
    (r"u_config\.", "config"),
    (r"cfg_(data|valid)_q\b", "config"),
])
TOP_PORTS = rules([(r"clk$", "clock"), (r"(smp_|vec_|rst_n$)", "west"), (r"(cfg_|rsp_)", "config"),
                   (r"res_", "result"), (r"scan_", "scan")])
TOP_PARTITION_PINS = rules([(r"clk$", "clock"), (r"(smp_|vec_expect|cmp_valid|chan_en|rst_n$)", "west"),
                            (r"ts_data", "slices"), (r"res_", "capture"), (r"scan_", "scan")])
TOP_UNITS = [
    ("west", "west strip: input and alignment registers"),
    ("slices", "SRAM slices and timeset registers"),
    ("capture", "result capture"),
    ("result", "result register and counters"),
    ("config", "configuration and responses"),
    ("clock", "clock network"),
    ("scan", "other: scan enable and mode trees, scan ports"),
    ("spares", "other: spare cells"),
    ("physical", "other: fill, tap and diode cells"),
    ("unassigned", "other: logic that reaches no register"),
]

# A partition unit is a channel and register group, or one of PART_UNITS.
PART_GROUPS = [("in", "input"), ("decode", "decode"), ("flag", "flags"), ("fail", "fail class")]
PART_NAMES = rules([
    (r"g_channel\[(\d+)\]\.u_channel\.in_", "in"),
    (r"g_channel\[(\d+)\]\.u_channel\.decode_", "decode"),
    (r"g_channel\[(\d+)\]\.u_channel\.flag_", "flag"),
    (r"g_channel\[(\d+)\]\.u_channel\.fail", "fail"),
    (r"g_channel\[(\d+)\]\.u_gate\.", "in"),
    (r"(rst_n_q|in_smp_valid|in_cmp_valid|decode_smp_valid|decode_cmp_valid|flag_cmp_valid|res_valid_q)\b", "valid"),
])
PART_PORTS = [
    (re.compile(r"(smp_hi|smp_lo|ts_data)\[(\d+)\]"), "in", 32),
    (re.compile(r"vec_expect\[(\d+)\]"), "in", 2),
    (re.compile(r"chan_en\[(\d+)\]"), "in", 1),
    (re.compile(r"res_fail\[(\d+)\]"), "fail", 3),
    (re.compile(r"clk$"), "clock", None),
    (re.compile(r"(smp_valid|cmp_valid|rst_n|res_valid)$"), "valid", None),
    (re.compile(r"scan_"), "scan", None),
]
PART_UNITS = [
    ("valid", "valid pipeline and reset register"),
    ("clock", "clock network"),
    ("scan", "other: scan enable and mode trees, scan ports"),
    ("spares", "other: spare cells"),
    ("physical", "other: fill, tap and diode cells"),
    ("unassigned", "other: logic that reaches no register"),
]
RTL_LOOKING = re.compile(r"[.$\[]")
SYNTHESIZED = re.compile(r"_\d+_")


def first_match(table, name):
    for pattern, unit in table:
        match = pattern.match(name)
        if match:
            return match, unit
    return None, None


class Level:
    """One level on one run: each standard cell with its group and unit."""

    def __init__(self, run, cells, layout, allowances, partition=None):
        self.run = run
        self.cells = cells
        self.layout = layout
        self.partition = partition
        self.is_top = partition is not None
        instances = run.instances
        missing = [name for name in instances if name not in layout.cells]
        if missing or len(instances) != len(layout.cells):
            fail(f"{run.folder}: the power table lists {len(instances)} instances and the layout "
                 f"{len(layout.cells)}{f', first missing {missing[0]}' if missing else ''}")

        # GROUPS
        self.group = {}
        for name, (cell, *power) in instances.items():
            if partition and cell == partition.run.top:
                self.group[name] = "partition"
            elif cell in allowances:
                self.group[name] = "sram"
            elif name in run.groups["clock"]:
                self.group[name] = "clock"
            elif name in run.groups["sequential"]:
                self.group[name] = "sequential"
            else:
                self.group[name] = "combinational"
            if cell not in cells and self.group[name] != "partition":
                # Fill and tap cells have no Liberty view and draw no power.
                if any(power):
                    fail(f"{run.folder}: no Liberty cell {cell} for {name}, which has power")
                cells[cell] = {"pins": {}, "functions": {}, "inputs": [], "outputs": [], "buffer": None}
        self.macros = Counter(group for group in self.group.values() if group in ("sram", "partition"))
        self.fixed = sum(allowances[instances[name][0]] for name, group in self.group.items() if group == "sram")
        self.partition_power = partition.run.figures["power_mw"] * self.macros["partition"] if partition else 0.0

        # SUM AGAINST THE SIGN-OFF
        self.split_total = sum(values[4] for values in instances.values()) + self.fixed + self.partition_power
        self.signoff_total = run.figures["power_mw"]
        self.difference = self.split_total - self.signoff_total
        self.difference_pct = 100.0 * self.difference / self.signoff_total
        if abs(self.difference_pct) > TOLERANCE_PCT:
            fail(f"{run.name}: the split sums to {self.split_total:.2f} mW against the sign-off's "
                 f"{self.signoff_total:.2f} mW ({self.difference_pct:+.2f}%, at most {TOLERANCE_PCT}%)")
        self.assign_units()

    def cell_of(self, name):
        return self.cells[self.run.instances[name][0]]

    def is_buffer(self, name):
        return self.group.get(name) not in (None, "sram", "partition") and self.cell_of(name)["buffer"] is not None

    def named_unit(self, name):
        if self.is_top:
            return first_match(TOP_NAMES, name)[1]
        match, group = first_match(PART_NAMES, name)
        if match is None or group == "valid":
            return group
        return ("channel", int(match.group(1)), group)

    def point_unit(self, point):
        """Unit of a port or macro pin, None for a standard cell."""
        inst, pin = point
        if inst == "PIN" and self.is_top:
            unit = first_match(TOP_PORTS, pin)[1]
        elif inst == "PIN":
            unit = None
            for pattern, group, width in PART_PORTS:
                match = pattern.match(pin)
                if match:
                    unit = ("channel", int(match.groups()[-1]) // width, group) if width else group
                    break
        elif self.group.get(inst) == "sram":
            return "slices"
        elif self.group.get(inst) == "partition":
            unit = first_match(TOP_PARTITION_PINS, pin)[1]
        else:
            return None
        if unit is None:
            fail(f"{self.run.name}: {'port' if inst == 'PIN' else inst + ' pin'} {pin} belongs to no unit")
        return unit

    # TRACING
    def assign_units(self):
        layout = self.layout
        self.unit = {}
        self.added = set()
        traced = []
        logic = []
        for name, group in self.group.items():
            if group in ("sram", "partition"):
                continue
            named = self.named_unit(name)
            if named is None and not SYNTHESIZED.fullmatch(name):
                self.added.add(name)
            if group == "clock":
                self.unit[name] = "clock"
            elif not self.cell_of(name)["outputs"]:
                self.unit[name] = "physical"
            elif name.startswith("spare_"):
                self.unit[name] = "spares"
            elif named is not None:
                self.unit[name] = named
            elif RTL_LOOKING.search(name):
                fail(f"{self.run.name}: {name} is named by the RTL but belongs to no unit")
            elif self.is_buffer(name):
                traced.append(name)
            else:
                logic.append(name)

        # Logic takes the unit of the nearest register, clock gate, macro pin or port that it
        # feeds, found breadth first from all of them at once.
        queue = deque()
        for name in sorted(self.unit):
            if self.group[name] == "sequential" or (self.group[name] == "clock" and not self.is_buffer(name)):
                unit = self.named_unit(name) or self.unit[name]
                inputs = self.cell_of(name)["inputs"]
                queue += [(net, unit) for pin, net in sorted(layout.pins[name].items()) if pin in inputs]
        for net in sorted(layout.loads):
            for point in layout.loads[net]:
                if point[0] == "PIN" or self.group.get(point[0]) in ("sram", "partition"):
                    queue.append((net, self.point_unit(point)))
        reached = {}
        seen = set()
        while queue:
            net, unit = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "PIN" or driver[0] in self.unit or driver[0] not in self.run.instances \
                    or self.group[driver[0]] in ("sram", "partition"):
                continue
            reached.setdefault(driver[0], unit)
            inputs = self.cell_of(driver[0])["inputs"]
            queue += [(input_net, unit) for pin, input_net in layout.pins[driver[0]].items() if pin in inputs]
        for name in logic:
            self.unit[name] = reached.get(name, "unassigned")

        # Buffers and inverters take the unit of what drives them.
        for name in traced:
            self.trace_back(name)

    def trace_back(self, name):
        path = []
        unit = "unassigned"
        while name not in self.unit:
            path.append(name)
            net = self.layout.pins[name].get(self.cell_of(name)["buffer"])
            driver = self.layout.driver.get(net)
            if driver is None:
                break
            unit = self.point_unit(driver)
            if unit is not None:
                break
            name = driver[0]
            unit = self.unit.get(name, "unassigned")
            if name in path or (name not in self.unit and not self.is_buffer(name)):
                break
        for one in path:
            self.unit[one] = unit

    # SUMS
    def power(self, names, index=4):
        return sum(self.run.instances[name][index] for name in names)

    def members(self, predicate):
        return [name for name, unit in self.unit.items() if predicate(unit)]

    def group_power(self, groups, index=4):
        return self.power([name for name, group in self.group.items() if group in groups], index)

    @property
    def cell_power(self):
        return self.power(self.unit)

    def output_nets(self, names):
        nets = set()
        for name in names:
            nets.update(net for pin, net in self.layout.pins[name].items() if pin in self.cell_of(name)["outputs"])
        return nets

    # BUSES
    def bus(self, sources, reaches, taken):
        """Source bits whose buffer and inverter trees reach a load, with the repeaters and wire on the way.
        Nets, repeaters and sources in taken belong to an earlier bus and are not counted again."""
        layout = self.layout
        bits = 0
        nets = set()
        repeaters = set()
        source_power = 0.0

        # Branches that lead to no load of the bus are left out.
        def walk(net):
            found = False
            for load in layout.loads[net]:
                if reaches(load):
                    found = True
                elif load[0] != "PIN" and self.unit.get(load[0]) not in (None, "clock") and self.is_buffer(load[0]):
                    for output in self.output_nets([load[0]]):
                        if walk(output):
                            found = True
                            repeaters.add(load[0])
                            nets.add(output)
            return found

        for inst, pin in sources:
            start = layout.pins[inst].get(pin)
            if start is not None and walk(start):
                bits += 1
                nets.add(start)
                if self.group[inst] not in ("sram", "partition") and start not in taken:
                    source_power += self.run.instances[inst][2]
        nets -= taken
        repeaters -= taken
        taken |= nets | repeaters
        repeater_power = self.power(repeaters)
        return {"bits": bits, "repeaters": len(repeaters), "wire": layout.millimetres(nets), "source": source_power,
                "repeater_power": repeater_power, "total": source_power + repeater_power}

    def outputs_of(self, groups, pattern):
        pattern = re.compile(pattern)
        found = []
        for name, group in self.group.items():
            if group in groups and pattern.match(name):
                cell = self.run.instances[name][0]
                found += [(name, pin) for pin in self.layout.pins[name]
                          if pin_direction(self.cells, cell, pin) == "output"]
        return sorted(found)

    # CLOCK NETWORK
    def clock_part(self, name):
        if re.search(r"_pad\d+$", name):
            return "pads"
        if name.startswith("clock_tap_") and name.endswith("_partition"):
            return "partition pins"
        if name.startswith("clock_"):
            return "plan nodes"
        if not self.is_buffer(name):
            return "gates"
        loads = [load for net in self.output_nets([name]) for load in self.layout.loads[net]]
        leaf = any(load[0] == "PIN" or self.group.get(load[0]) != "clock" or not self.is_buffer(load[0])
                   for load in loads)
        return f"{'gated' if self.behind_gate(name) else 'ungated'} {'leaf' if leaf else 'upper'}"

    def behind_gate(self, name):
        while self.is_buffer(name):
            driver = self.layout.driver.get(self.layout.pins[name].get(self.cell_of(name)["buffer"]))
            if driver is None or driver[0] == "PIN" or self.group.get(driver[0]) != "clock":
                return False
            name = driver[0]
        return True


class Pair:
    """A grade's top run and the partition run that it read."""

    def __init__(self, top_folder, part_folder, root):
        self.top_run = Run(top_folder)
        self.part_run = Run(part_folder)
        if self.top_run.top != "wcu_top" or self.part_run.top != "wcu_part":
            fail(f"{top_folder} and {part_folder} are runs of {self.top_run.top} and {self.part_run.top}, "
                 "not of wcu_top and wcu_part")
        if self.top_run.period != self.part_run.period:
            fail(f"{self.top_run.name} runs at {self.top_run.period} ns and {self.part_run.name} at "
                 f"{self.part_run.period} ns")
        # The top's figure takes each partition's power from one partition run, this one.
        if sha256(self.part_run.report_path) not in (self.top_run.report.get("inputs") or {}).values():
            fail(f"{self.top_run.name} did not read the partition run in {part_folder}")
        cells = read_liberty(sorted(set(self.top_run.libraries) | set(self.part_run.libraries)))
        self.part = Level(self.part_run, cells, read_layout(self.part_run, cells), {})
        self.top = Level(self.top_run, cells, read_layout(self.top_run, cells),
                         read_allowances(root, self.top_run.name), partition=self.part)
        self.partitions = self.top.macros["partition"]
        self.cell_power = self.top.cell_power + self.partitions * self.part.cell_power
        self.sram_power = self.top.fixed + self.top.group_power(("sram",))
        self.grade = self.top_run.grade


# TABLES
def mw(value):
    return f"{value:.2f}"


def table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return ("   " + "  ".join(cells)).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(title, mark="-"):
    return [title, mark * len(title), ""]


def summed(level):
    return (f"{mw(level.split_total)} mW against the sign-off's {mw(level.signoff_total)} mW "
            f"({level.difference:+.3f} mW, {level.difference_pct:+.3f}%)")


def levels(pairs):
    return [level for pair in pairs for level in (pair.top, pair.part)]


def group_table(pairs):
    rows = []
    for label, value in [
        ("clock network", lambda level: level.group_power(("clock",))),
        ("registers", lambda level: level.group_power(("sequential",))),
        ("combinational cells", lambda level: level.group_power(("combinational",))),
        ("SRAMs, fixed allowance", lambda level: level.fixed),
        ("SRAMs, Liberty", lambda level: level.group_power(("sram",))),
        ("partitions, own runs", lambda level: level.partition_power),
        ("sum", lambda level: level.split_total),
        ("sign-off total", lambda level: level.signoff_total),
    ]:
        rows.append([label] + [mw(value(level)) for level in levels(pairs)])
    rows.append(["difference, %"] + [f"{level.difference_pct:+.3f}" for level in levels(pairs)])
    header = ["group"] + [f"``{level.run.name}``" for level in levels(pairs)]
    return table("Power by group, each level on its own run, mW", header, rows)


def kind_tables(pairs):
    header = ["kind"] + [f"``{level.run.name}``" for level in levels(pairs)]
    rows = []
    for index, label in ((1, "internal"), (2, "switching"), (3, "leakage")):
        value = f"{{:.{3 if index == 3 else 2}f}}"
        rows.append([label] + [value.format(level.group_power(CELL_GROUPS + ("sram",), index)) for level in levels(pairs)])
    rows.append(["SRAMs, fixed allowance"] + [mw(level.fixed) for level in levels(pairs)])
    rows.append(["partitions, own runs"] + [mw(level.partition_power) for level in levels(pairs)])
    rows.append(["sum"] + [mw(level.split_total) for level in levels(pairs)])
    rows.append(["sign-off total"] + [mw(level.signoff_total) for level in levels(pairs)])
    rows.append(["difference, %"] + [f"{level.difference_pct:+.3f}" for level in levels(pairs)])
    lines = table("Power by kind, each level on its own run, mW", header, rows)
    lines += ["Internal, switching and leakage cover the standard cells and the SRAM Liberty. The fixed allowance "
              "and the partitions have no kind at the top.", ""]

    header = ["kind"]
    for pair in pairs:
        header += [f"top {pair.grade}", f"partition {pair.grade}", f"both levels {pair.grade}"]
    rows = []
    for index, label in ((1, "internal"), (2, "switching"), (3, "leakage"), (4, "cell power")):
        row = [label]
        for pair in pairs:
            top = pair.top.group_power(CELL_GROUPS, index)
            part = pair.part.group_power(CELL_GROUPS, index)
            row += [f"{value:.3f}" if index == 3 else mw(value) for value in (top, part, top + pair.partitions * part)]
        rows.append(row)
    lines += table("Cell power of both levels by kind, mW", header, rows)
    for pair in pairs:
        total = pair.cell_power + pair.sram_power
        difference = total - pair.top.signoff_total
        lines.append(f"At {pair.grade} the cell power with the SRAMs ({mw(pair.sram_power)} mW) sums to {mw(total)} mW "
                     f"against the sign-off's {mw(pair.top.signoff_total)} mW ({difference:+.3f} mW, "
                     f"{100.0 * difference / pair.top.signoff_total:+.3f}%).")
        lines.append("")
    return lines


def unit_table(caption, level, units, others):
    header = ["unit", "cells", "registers", "added", "internal", "switching", "leakage", "total", "%"]
    header += [f"total {other.run.grade}" for other in others]
    total = level.cell_power
    rows = []
    for unit, label in units + [(None, "all cells")]:
        names = level.members(lambda one: unit is None or one == unit)
        if not names and unit == "unassigned":
            continue
        rows.append([label, len(names), sum(level.group[name] == "sequential" for name in names),
                     mw(level.power(name for name in names if name in level.added)),
                     mw(level.power(names, 1)), mw(level.power(names, 2)), f"{level.power(names, 3):.3f}",
                     mw(level.power(names)), f"{100.0 * level.power(names) / total:.1f}"]
                    + [mw(other.power(other.members(lambda one: unit is None or one == unit))) for other in others])
    return table(caption, header, rows)


def channel_table(level, others):
    header = ["channel", "cells"] + [label for _, label in PART_GROUPS] + ["switching", "total", "%"]
    header += [f"total {other.run.grade}" for other in others]
    channels = sorted({unit[1] for unit in level.unit.values() if isinstance(unit, tuple)})
    total = level.cell_power
    rows = []
    for channel in channels + [None]:
        def member(unit, channel=channel):
            return isinstance(unit, tuple) and (channel is None or unit[1] == channel)
        names = level.members(member)
        groups = [mw(level.power(level.members(lambda unit, group=group: member(unit) and unit[2] == group)))
                  for group, _ in PART_GROUPS]
        rows.append([f"channel {channel}" if channel is not None else "all channels", len(names)] + groups
                    + [mw(level.power(names, 2)), mw(level.power(names)), f"{100.0 * level.power(names) / total:.1f}"]
                    + [mw(other.power(other.members(member))) for other in others])
    return table("Channel slices by register group, mW", header, rows)


def bus_specs(level):
    def partition_pins(pattern):
        return lambda point: level.group.get(point[0]) == "partition" and re.match(pattern, point[1]) is not None

    # Logic in front of a register, such as the capture mask, ends a bus as the register does.
    def unit_cells(unit):
        return lambda point: point[0] != "PIN" and level.unit.get(point[0]) == unit and not level.is_buffer(point[0])

    band = r"gen_band\[\d+\]\.u_band\."
    registers = ("sequential",)
    return [
        ("timeset data, SRAM rows to partitions",
         level.outputs_of(registers, band + r"gen_slice\[\d+\]\.u_slice\.(ts_word0|gen_port1\.word1_q)\["),
         partition_pins(r"ts_data\[")),
        ("timeset read-back, its own branches to configuration",
         level.outputs_of(registers, band + r"gen_slice\[\d+\]\.u_slice\.ts_word0\["),
         unit_cells("config")),
        ("samples and expect codes, west strip to partitions",
         level.outputs_of(registers, band + r"gen_channel\[\d+\]\.u_align\.(hi_3|lo_3|expect_3)\["),
         partition_pins(r"(smp_hi|smp_lo|vec_expect)\[")),
        ("results, partitions to capture registers",
         level.outputs_of(("partition",), r"u_part\d+$"),
         unit_cells("capture")),
        ("results, capture to result register",
         level.outputs_of(registers, band + r"cap_"),
         unit_cells("result")),
        ("results, result register to ports and counters",
         level.outputs_of(registers, r"u_result\."),
         lambda point: (point[0] == "PIN" and point[1].startswith("res_")) or unit_cells("result")(point)),
        ("configuration word to SRAM slices",
         level.outputs_of(registers, r"cfg_data_q\["),
         unit_cells("slices")),
    ]


def bus_table(level, others):
    header = ["bus", "bits", "repeaters", "wire, mm", "source switching", "repeater power", "total"]
    header += [f"total {other.run.grade}" for other in others]
    taken = [set() for _ in [level] + others]
    other_specs = [bus_specs(other) for other in others]
    rows = []
    total = 0.0
    for index, (label, sources, reaches) in enumerate(bus_specs(level)):
        figures = level.bus(sources, reaches, taken[0])
        if not figures["bits"]:
            fail(f"{level.run.name}: no bit of the bus '{label}' reaches its loads")
        total += figures["total"]
        rows.append([label, figures["bits"], figures["repeaters"], f"{figures['wire']:.1f}", mw(figures["source"]),
                     mw(figures["repeater_power"]), mw(figures["total"])]
                    + [mw(other.bus(*specs[index][1:], own)["total"])
                       for other, specs, own in zip(others, other_specs, taken[1:])])
    return table("Long buses of the top, mW", header, rows), total


CLOCK_PARTS = [
    ("plan nodes", "clock plan nodes: roots, spines, band and row nodes"),
    ("partition pins", "partition clock pin drivers"),
    ("ungated upper", "tree buffers above the leaves"),
    ("ungated leaf", "leaf buffers"),
    ("gates", "clock gates"),
    ("gated upper", "gated trees, buffers above the leaves"),
    ("gated leaf", "gated trees, leaf buffers"),
    ("pads", "offset pads in front of nodes and taps"),
]


def clock_table(caption, level, others):
    header = ["part", "cells", "wire, mm", "internal", "switching", "total"]
    header += [f"total {other.run.grade}" for other in others]
    parts = [{name: one.clock_part(name) for name in one.members(lambda unit: unit == "clock")}
             for one in [level] + others]
    rows = []
    for key, label in CLOCK_PARTS + [(None, "clock network")]:
        names = [name for name, part in parts[0].items() if key is None or part == key]
        if not names:
            continue
        rows.append([label, len(names), f"{level.layout.millimetres(level.output_nets(names)):.1f}",
                     mw(level.power(names, 1)), mw(level.power(names, 2)), mw(level.power(names))]
                    + [mw(one.power(name for name, part in own.items() if key is None or part == key))
                       for one, own in zip(others, parts[1:])])
    return table(caption, header, rows)


# DOCUMENT
def document(pairs, source, bar_pct, baseline):
    main, rest = pairs[0], pairs[1:]
    top, part = main.top, main.part
    names = ", ".join(f"``{level.run.name}``" for level in levels(pairs))
    lines = [f".. Generated by scripts/power_split.py through make power-split from the sign-off runs "
             f"{names.replace('``', '')} ({source}); do not edit.", ""]
    lines += heading("Power split of both levels", "=")
    lines += [
        f"Each level is split on its own sign-off run, with the activity of its own workload: {names}. The top's "
        f"figure counts each of its {main.partitions} partitions at the power of the partition's own run, and "
        f"each SRAM at its fixed allowance added to what the SRAM Liberty gives. The cell power is that of every "
        f"standard cell of both levels, the partition counted {main.partitions} times, without the SRAM instances.",
        "",
    ]

    # BAR
    lines += heading("Cell power and the bar")
    rows = [[pair.grade, mw(pair.top.signoff_total), mw(pair.sram_power), mw(pair.top.cell_power),
             mw(pair.part.cell_power), mw(pair.cell_power)] for pair in pairs]
    lines += table("Sign-off total and cell power by grade, mW",
                   ["grade", "top total", "SRAMs", "top cells", "one partition", "cell power"], rows)
    base = baseline if baseline is not None else main.cell_power
    bar = bar_pct / 100.0 * base
    if baseline is None:
        lines.append(f"The bar is {bar_pct:g}% of the {main.grade} cell power, {mw(bar)} mW, a cut of {mw(base - bar)} mW.")
    else:
        lines.append(f"The bar is {bar_pct:g}% of the baseline cell power of {mw(base)} mW, {mw(bar)} mW. "
                     f"The cell power of these runs lies {mw(main.cell_power - bar)} mW above it.")
    lines += [f"With the SRAMs at the {mw(main.sram_power)} mW of these runs, ``{top.run.name}`` must read at "
              f"most {mw(bar + main.sram_power)} mW.", ""]

    # GROUPS AND KINDS
    lines += heading("By group")
    lines += group_table(pairs)
    lines += ["The groups are the sign-off's. A cell whose outputs all carry the clock is in the clock network, "
              "clock gates included, and the registers are the other cells that the timer lists as registers.", ""]
    lines += heading("By kind")
    lines += kind_tables(pairs)

    # UNITS
    lines += heading(f"Top units, ``{top.run.name}``")
    lines += unit_table("Standard cells of the top by unit, mW", top, TOP_UNITS, [pair.top for pair in rest])
    lines += [
        f"With the SRAMs and partitions, the units sum to {summed(top)}. Added is the power of the cells that "
        f"the flow placed: clock, repair, port and hold buffers, remapped logic and spares.",
        "",
        "A cell named by the RTL belongs to its module. A buffer or inverter without such a name belongs to the "
        "unit of the register, port or macro pin that drives its input, traced back through buffers and "
        "inverters in the layout's netlist. Other logic belongs to the unit of the nearest register, clock gate, "
        "macro pin or port that it feeds. The west strip also holds the registered reset, the vector input "
        "registers and the partitions' valid and enable registers. The result capture holds the repeaters from "
        "the partitions' fail outputs to the capture registers.",
        "",
    ]
    lines += heading(f"Partition units, ``{part.run.name}``")
    lines += channel_table(part, [pair.part for pair in rest])
    lines += unit_table("Partition cells outside the channel slices, mW", part, PART_UNITS,
                        [pair.part for pair in rest])
    lines += [
        f"The partition sums to {summed(part)}. A register group holds its registers and the logic that feeds "
        f"them: the input registers with the port buffers and the clock gate enables, the decode stage with the "
        f"mask decode, the flag stage with the own-cycle flags and the strobe vote, and the fail class with the "
        f"carried flags.",
        "",
    ]

    # BUSES AND CLOCK
    lines += heading(f"Long buses, ``{top.run.name}``")
    rows, total = bus_table(top, [pair.top for pair in rest])
    lines += rows
    lines += [
        f"A bus is the tree of nets, buffers and inverters from each source register or pin to its loads, "
        f"counted for every source bit that reaches one. Source switching is that of the source's own output "
        f"net. The buses take {mw(total)} mW, {100.0 * total / top.cell_power:.1f}% of the top's cells, and their "
        f"repeaters are also counted in the units above. A net or repeater that serves two buses is counted in "
        f"the first, so the read-back holds only the branches that lead to the configuration logic alone. A "
        f"partition pin has no power at the top, so the net from a fail "
        f"output to its first repeater is counted only as the port load of the partition's own run.",
        "",
    ]
    lines += heading("Clock network")
    lines += clock_table(f"Clock network of ``{top.run.name}``, mW", top, [pair.top for pair in rest])
    lines += clock_table(f"Clock network of ``{part.run.name}``, mW", part, [pair.part for pair in rest])
    lines += ["The wire is that of the nets that each part drives. The registers' clock pins are part of the "
              "registers' internal power.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power split of both levels from their sign-off runs.")
    parser.add_argument("--runs", nargs=2, action="append", required=True, metavar=("TOP_RUN", "PART_RUN"),
                        help="sign-off run folders of the top and of the partition run that it read; the first "
                             "pair sets the bar, later pairs are reported beside it")
    parser.add_argument("--root", default=".", help="project root, whose signoff/NAME.toml gives the allowances")
    parser.add_argument("--source", default="", help="where the runs come from, for the generated file's header")
    parser.add_argument("--bar", type=float, default=90.0, help="the bar, in percent of the baseline cell power")
    parser.add_argument("--baseline", type=float, help="baseline cell power in mW (default: the first pair's)")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    pairs = [Pair(top, part, args.root) for top, part in args.runs]
    lines = document(pairs, args.source or "in " + os.path.dirname(os.path.normpath(args.runs[0][0])),
                     args.bar, args.baseline)
    for pair in pairs:
        for level in (pair.top, pair.part):
            print(f"PASS power_split {level.run.name}: the split sums to {summed(level)}")
        print(f"PASS power_split {pair.grade}: cell power of both levels {mw(pair.cell_power)} mW")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".tmp", "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
