#!/usr/bin/env python3
import argparse
import os
import re
import sys

failures = 0


def result(scope, passed, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} handoff budgets {scope}: {figure}")
    if not passed:
        failures += 1


def first(items):
    return f" (first: {sorted(items)[0]})" if items else ""


# LEF
def signal_pins(path, macro):
    """Signal pins of the macro as name to direction."""
    text = open(path).read()
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        return None
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
        pins[pin.group(1)] = direction.group(1).lower() if direction else "?"
    return pins


# SDC
# The writer puts one command on a line. A delay without -max or -min sets both sides.
DELAY_OPTIONS = {"-clock", "-reference_pin"}


def words_of(line):
    """The words of a command, each bracketed object query taken as one word."""
    words = []
    depth = 0
    current = ""
    for character in line:
        if character == "[":
            if depth == 0 and current.strip():
                words += current.split()
                current = ""
            depth += 1
        elif character == "]":
            depth -= 1
            if depth == 0:
                words.append("[query]")
                current = ""
        elif depth == 0:
            current += character
    return words + current.split()


def read_budgets(path):
    """The clock periods and the delays of each port: {port: {(kind, side): delay}}."""
    periods = {}
    uncertainty = {}
    delays = {}
    unread = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            name = re.search(r"-name\s+\{?([^\s}]+)\}?", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            if not name or not period:
                unread.append(f"line {number}")
                continue
            periods[name.group(1)] = float(period.group(1))
        elif command == "set_clock_uncertainty":
            value = re.search(r"\s(-?[0-9.]+)\s", line + " ")
            for side in ("setup", "hold"):
                if f"-{side}" in line.split() and value:
                    uncertainty[side] = float(value.group(1))
        elif command in ("set_input_delay", "set_output_delay"):
            ports = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", line)
            if not ports:
                unread.append(f"line {number}")
                continue
            words = words_of(line)[1:]
            values = []
            sides = set()
            skip = False
            for word in words:
                if skip:
                    skip = False
                elif word in DELAY_OPTIONS:
                    skip = True
                elif word in ("-max", "-min"):
                    sides.add(word[1:])
                elif re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word):
                    values.append(float(word))
            if len(values) != 1:
                unread.append(f"line {number}")
                continue
            kind = "input" if command == "set_input_delay" else "output"
            for port in (ports.group(1) or ports.group(2)).split():
                entry = delays.setdefault(port, {})
                for side in sides or {"max", "min"}:
                    key = (kind, side)
                    entry[key] = max(entry.get(key, values[0]), values[0])
    return periods, uncertainty, delays, unread


def check_grade(level, grade, path, period, pins, clock):
    scope = f"{level} {grade}"
    if not os.path.isfile(path):
        result(scope, False, f"{path} is missing")
        return None
    periods, uncertainty, delays, unread = read_budgets(path)
    if unread:
        result(f"{scope} read", False, f"{len(unread)} delay or clock lines not understood{first(unread)}")
        return None
    found = periods.get(clock)
    result(f"{scope} clock", found is not None and abs(found - period) < 0.0005 and len(periods) == 1,
           f"{', '.join(f'{name} of {value:.3f} ns' for name, value in periods.items()) or 'no clock'}, "
           f"{clock} of {period:.3f} ns expected")
    if "setup" not in uncertainty:
        result(f"{scope} clock", False, "no setup uncertainty")
        return None

    missing = []
    budgets = {"input": set(), "output": set()}
    for name, direction in pins.items():
        if name == clock:
            continue
        kind = "input" if direction == "input" else "output"
        entry = delays.get(name, {})
        if (kind, "max") not in entry or (kind, "min") not in entry:
            missing.append(name)
            continue
        budgets[kind].add((entry[(kind, "max")], entry[(kind, "min")]))
    ports = len(pins) - (clock in pins)
    stray = [name for name in delays if name not in pins]
    result(f"{scope} ports", not missing and not stray,
           f"{ports - len(missing)} of {ports} signal pins of {level}.lef with a max and min delay"
           f"{first(missing)}, {len(stray)} delays on ports that the LEF lacks{first(stray)}")
    if missing or not (budgets["input"] or budgets["output"]):
        return None

    # The partition keeps the period less the top's side and the setup uncertainty.
    setup = uncertainty["setup"]
    largest = max(value for values in budgets.values() for value, _ in values)
    kept = period - largest - setup
    described = "; ".join(
        f"{kind}s max {'/'.join(f'{value:g}' for value in sorted({high for high, _ in values}))} ns, "
        f"min {'/'.join(f'{value:g}' for value in sorted({low for _, low in values}))} ns"
        for kind, values in budgets.items() if values)
    result(f"{scope} share", kept > 0,
           f"{described}; the partition keeps {period:.3f} - {largest:g} - {setup:g} = {kept:.2f} ns")
    return {kind: sorted(values) for kind, values in budgets.items()}


def main():
    parser = argparse.ArgumentParser(description="The partition budgets of each grade in the hand-off.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", required=True, help="the partition, whose LEVEL.lef gives its pins")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("NAME", "SDC", "PERIOD"),
                        help="a grade's func SDC in the folder and the period it must carry")
    args = parser.parse_args()

    lef = os.path.join(args.folder, f"{args.level}.lef")
    pins = signal_pins(lef, args.level) if os.path.isfile(lef) else None
    if not pins:
        result(args.level, False, f"no signal pins of MACRO {args.level} in {lef}")
        return 1
    found = {}
    for name, sdc, period in args.grade:
        found[name] = check_grade(args.level, name, os.path.join(args.folder, sdc), float(period), pins, args.clock)

    # The top's side of every port is the same at each grade.
    if len(found) > 1 and all(found.values()):
        same = len({repr(budgets) for budgets in found.values()}) == 1
        result(f"{args.level} grades", same,
               f"the top's side of every port is {'the same' if same else 'not the same'} at {', '.join(found)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
