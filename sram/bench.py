import os
import re
import subprocess
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Wire factors are the kit's extraction rules' maximum and minimum over nominal: the largest
# capacitance ratio and the largest resistance ratio of li1 to met5, applied to every
# extracted wire element.
CORNERS = {
    "ss_100C_1v60": {"process": "ss", "vdd": 1.60, "temp": 100, "wire_c": 1.10, "wire_r": 1.36},
    "tt_025C_1v80": {"process": "tt", "vdd": 1.80, "temp": 25, "wire_c": 1.00, "wire_r": 1.00},
    "ff_n40C_1v95": {"process": "ff", "vdd": 1.95, "temp": -40, "wire_c": 0.92, "wire_r": 0.74},
}

SPICEINIT = "set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n"

# Gear integration, as sign-off's own decks use, and the sparse solver that suits a netlist of
# this size.
OPTIONS = ".options klu method=gear"


def kit_ports():
    netlist = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/spice", CELL + ".spice")
    for line in open(netlist):
        if line.upper().startswith(".SUBCKT " + CELL.upper() + " "):
            return line.split()[2:]
    raise SystemExit(f"bench.py: no subcircuit {CELL} in {netlist}")


def node(port):
    return port.replace("[", "_").replace("]", "_")


class Deck:
    """A transient of the macro with piecewise-linear sources on every input."""

    def __init__(self, corner, netlist):
        self.corner = corner
        self.setting = CORNERS[corner]
        self.vdd = self.setting["vdd"]
        self.netlist = os.path.abspath(netlist)
        self.ports = kit_ports()
        self.events = {node(p): [(0.0, 0.0)] for p in self.ports if not p.startswith("dout") and p not in ("vccd1", "vssd1")}
        self.slew = {name: 0.05e-9 for name in self.events}
        self.loads = {node(p): 5e-15 for p in self.ports if p.startswith("dout")}
        self.extra = []

    def set(self, name, time, level, slew=None):
        """Drive input name to level (0 or 1) with its edge centred on time."""
        self.events[name].append((time, level))
        if slew is not None:
            self.slew[name] = slew

    def bus(self, name, width, time, value):
        for bit in range(width):
            self.set(f"{name}_{bit}_", time, (value >> bit) & 1)

    def bus_at(self, name, width, time, value):
        """Drive a bus to value at time, or from the start where time is 0."""
        for bit in range(width):
            level = (value >> bit) & 1
            if time == 0.0:
                self.events[f"{name}_{bit}_"][0] = (0.0, level)
            else:
                self.set(f"{name}_{bit}_", time, level)

    def hold(self, name, level):
        self.events[name] = [(0.0, level)]

    def source(self, name):
        return f"v{name} {name} 0 pwl({self.pwl_points(name)})"

    def pwl_points(self, name):
        # The 10-90% slew of the ramp is 80% of its full swing time.
        ramp = self.slew[name] / 0.8
        points = []
        level = 0
        for time, target in sorted(self.events[name], key=lambda e: e[0]):
            if time == 0.0:
                level = target
                points = [(0.0, level)]
                continue
            if target == level:
                continue
            points.append((time - ramp / 2, level))
            points.append((time + ramp / 2, target))
            level = target
        return " ".join(f"{t:.6g} {v * self.vdd:.6g}" for t, v in points)

    def text(self, stop, step, probes, control=None):
        lines = [
            f"* {CELL} at {self.corner}",
            f".lib {PDK_ROOT}/sky130A/libs.tech/combined/sky130.lib.spice {self.setting['process']}",
            f".temp {self.setting['temp']}",
            OPTIONS,
            f".include {self.netlist}",
            "xdut " + " ".join(node(p) for p in self.ports) + f" {CELL}",
            f"vvccd1 vccd1 0 {self.vdd}",
            "vvssd1 vssd1 0 0",
        ]
        lines += [self.source(name) for name in self.events]
        lines += [f"cload_{name} {name} 0 {cap:.6g}" for name, cap in self.loads.items()]
        lines += self.extra
        lines += [
            ".control",
            "set wr_singlescale",
            "set wr_vecnames",
            "option numdgt=10",
            control or f"tran {step:.6g} {stop:.6g} 0 {step:.6g}\nwrdata wave.txt " + " ".join(probes),
            ".endc",
            ".end",
        ]
        return "\n".join(lines) + "\n"


def run(folder, name, text, timeout=3600):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as init:
        init.write(SPICEINIT)
    deck = os.path.abspath(os.path.join(folder, name + ".sp"))
    with open(deck, "w") as out:
        out.write(text)
    start = time.time()
    with open(os.path.join(folder, name + ".log"), "w") as log:
        result = subprocess.run(["ngspice", "-b", deck], cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    seconds = time.time() - start
    if result.returncode != 0:
        raise SystemExit(f"ngspice failed on {deck} (exit {result.returncode})")
    return seconds


def waves(path):
    """Read a wrdata file with vector names into a dict of lists."""
    with open(path) as handle:
        header = handle.readline().split()
        columns = {name: [] for name in header}
        for line in handle:
            values = line.split()
            if len(values) != len(header):
                continue
            for name, value in zip(header, values):
                columns[name].append(float(value))
    return columns


def crossing(times, values, level, rising, after=0.0):
    """First time after 'after' that values cross level in the given direction, linearly interpolated."""
    for i in range(1, len(times)):
        if times[i] <= after:
            continue
        a, b = values[i - 1], values[i]
        if rising and a < level <= b or not rising and a > level >= b:
            return times[i - 1] + (level - a) * (times[i] - times[i - 1]) / (b - a)
    return None
