# Usage: equiv_netlist.py --top TOP [--remove-port PORT]... [--tie-pin MODULE.PIN=WIDTH]... [--break] NETLIST OUT
import argparse
import re
import sys

# Gates that --break swaps for another function with the same pins.
SWAPS = [
    ("sky130_fd_sc_hd__and2_1", "sky130_fd_sc_hd__or2_1"),
    ("sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nor2_1"),
    ("sky130_fd_sc_hd__or2_1", "sky130_fd_sc_hd__and2_1"),
    ("sky130_fd_sc_hd__nor2_1", "sky130_fd_sc_hd__nand2_1"),
]


def fail(message):
    sys.stderr.write("equiv_netlist: %s\n" % message)
    sys.exit(1)


def remove_port(text, top, port):
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
    if not header:
        fail("no module %s" % top)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail("module %s has no port %s" % (top, port))
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # The port becomes a wire, so that its driver stays and drives nothing outside.
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        fail("no output declaration of %s" % port)
    return text


def tie_pin(text, spec):
    match = re.fullmatch(r"(\w+)\.(\w+)=(\d+)", spec)
    if not match:
        fail("--tie-pin wants MODULE.PIN=WIDTH, not %s" % spec)
    module, pin, width = match.group(1), match.group(2), int(match.group(3))
    instances = list(re.finditer(r"^\s*%s\s+(\S+)\s*\(" % re.escape(module), text, re.M))
    if not instances:
        fail("no instance of %s" % module)
    # From the last instance back, so that earlier offsets stay valid.
    for instance in reversed(instances):
        start = text.find(".%s(" % pin, instance.end())
        following = [m.start() for m in re.finditer(r"\);", text[instance.end():])]
        if start < 0 or not following or start > instance.end() + following[0]:
            fail("instance %s has no connection of %s" % (instance.group(1), pin))
        depth = 0
        end = start + len(pin) + 1
        while True:
            char = text[end]
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        text = text[:start] + ".%s(%d'b0)" % (pin, width) + text[end + 1:]
        print("equiv_netlist: %s.%s tied to %d'b0" % (instance.group(1), pin, width))
    return text


def break_gate(text):
    for cell, other in SWAPS:
        match = re.search(r"^(\s*)%s(\s+(\S+)\s*\()" % re.escape(cell), text, re.M)
        if match:
            print("equiv_netlist: %s %s changed to %s" % (cell, match.group(3), other))
            return text[:match.start()] + match.group(1) + other + match.group(2) + text[match.end():]
    fail("no gate to change")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-pin", action="append", default=[])
    parser.add_argument("--break", dest="broken", action="store_true")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    for port in args.remove_port:
        text = remove_port(text, args.top, port)
    for spec in args.tie_pin:
        text = tie_pin(text, spec)
    if args.broken:
        text = break_gate(text)
    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
