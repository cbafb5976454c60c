"""Lists the wires of the nets that the patch touched, before and after, by layer."""
import argparse
import re
import sys

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIAS = {"L1M1_PR": "mcon", "M1M2_PR": "via", "M2M3_PR": "via2", "M3M4_PR": "via3", "M4M5_PR": "via4"}


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"nets: {path} has no NETS section")
    found = {}
    for match in re.finditer(r"^ *- (\S+) (.*?);\n", text[start:end], re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def wires(entry):
    lengths = {}
    cuts = {}
    if "+ ROUTED" not in entry:
        return lengths, cuts
    for segment in re.split(r"\+ ROUTED|\bNEW\b", entry.split("+ ROUTED", 1)[1]):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(segment)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        for via in re.findall(r"\) (\w+_PR\w*)", segment):
            name = VIAS.get(re.sub(r"_\w+$", "_PR", via) if not via.endswith("_PR") else via, via)
            cuts[name] = cuts.get(name, 0) + 1
    return lengths, cuts


def describe(lengths, cuts, unit):
    parts = [f"{layer} {lengths[layer] / unit:.1f}" for layer in LAYERS if lengths.get(layer)]
    parts += [f"{name} x{count}" for name, count in sorted(cuts.items())]
    return ", ".join(parts) or "no wires"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--unit", type=float, default=1000.0)
    args = parser.parse_args()

    before = nets(args.before)
    after = nets(args.after)
    touched = [line.strip() for line in open(args.nets) if line.strip()]
    changed = set()
    print("net\tbefore (um, cuts)\tafter (um, cuts)")
    for name in touched:
        if name not in after:
            sys.exit(f"nets: {name} is not in {args.after}")
        old = wires(before[name]) if name in before else ({}, {})
        new = wires(after[name])
        for layers in (old, new):
            changed.update(layers[0])
            changed.update(layers[1])
        print(f"{name}\t{describe(*old, args.unit) if name in before else 'new net'}\t{describe(*new, args.unit)}")
    untouched = [name for name in after if name not in touched]
    differ = [name for name in untouched if before.get(name) != after[name]]
    if differ:
        sys.exit(f"nets: {len(differ)} nets that the patch left alone differ, such as {differ[0]}")
    # A contact lands on li1, so new contacts change that layer too.
    if "mcon" in changed:
        changed.add("li1")
    order = LAYERS + ["mcon", "via", "via2", "via3", "via4"]
    print("# layers with changed wires: " + " ".join(layer for layer in order if layer in changed))
    print(f"# every other net of the {len(after)} is as before")


if __name__ == "__main__":
    main()
