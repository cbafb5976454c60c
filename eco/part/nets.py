"""Lists the wires of the nets that the fix touched, before and after, by layer, and the
layers whose shapes changed."""
import argparse
import re
import sys


def stop(text):
    sys.exit(f"FAIL nets: {text}")

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
RECT = re.compile(r"\( (\S+) (\S+) \) RECT \( (\S+) (\S+) (\S+) (\S+) \)")
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
# A via's cut and the two layers that its pads lie on
VIAS = {"L1M1": ("mcon", "li1", "met1"), "M1M2": ("via", "met1", "met2"), "M2M3": ("via2", "met2", "met3"),
        "M3M4": ("via3", "met3", "met4"), "M4M5": ("via4", "met4", "met5")}


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        stop(f"{path} has no NETS section")
    found = {}
    for match in re.finditer(r"^ *- (\S+) (.*?);\n", text[start:end], re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def via_layers(name):
    for prefix, layers in VIAS.items():
        if name.startswith(prefix):
            return layers
    stop(f"via {name} is of no known layer pair")


def shapes(entry):
    """Segments by layer and line, vias and patches of one net's routing."""
    segments = {}
    vias = set()
    patches = set()
    if "+ ROUTED" not in entry:
        return segments, vias, patches
    for piece in re.split(r"\+ ROUTED|\bNEW\b", entry.split("+ ROUTED", 1)[1]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        if layer not in LAYERS:
            stop(f"unknown layer {layer} in: {piece.strip()}")
        width = words[1] if len(words) > 1 and words[1].isdigit() else ""
        rect = RECT.search(piece)
        if rect:
            patches.add((layer,) + tuple(int(value) for value in rect.groups()))
            continue
        x, y = None, None
        for px, py in POINT.findall(piece):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and (nx, ny) != (x, y):
                if ny == y:
                    key = (layer, width, "h", y)
                    segments.setdefault(key, []).append((min(x, nx), max(x, nx)))
                elif nx == x:
                    key = (layer, width, "v", x)
                    segments.setdefault(key, []).append((min(y, ny), max(y, ny)))
                else:
                    stop(f"a diagonal wire in: {piece.strip()}")
            x, y = nx, ny
        for via in re.findall(r"\) (\w+_\w+)\s*$", piece.strip()):
            vias.add((via, x, y))
    return {key: merge(spans) for key, spans in segments.items()}, vias, patches


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def covered(spans, outer):
    return all(any(low >= a and high <= b for a, b in outer) for low, high in spans)


def by_layer(net_shapes):
    """Shapes of a set of nets, keyed by the layer they lie on."""
    layers = {}
    for segments, vias, patches in net_shapes:
        for key, spans in segments.items():
            layers.setdefault(key[0], set()).update((key,) + span for span in spans)
        for via, x, y in vias:
            for layer in via_layers(via):
                layers.setdefault(layer, set()).add((via, x, y))
        for patch in patches:
            layers.setdefault(patch[0], set()).add(patch)
    return layers


def lengths(net_shapes):
    segments, vias, _ = net_shapes
    length = {}
    for key, spans in segments.items():
        length[key[0]] = length.get(key[0], 0) + sum(high - low for low, high in spans)
    cuts = {}
    for via, _, _ in vias:
        cut = via_layers(via)[0]
        cuts[cut] = cuts.get(cut, 0) + 1
    return length, cuts


def describe(net_shapes, unit):
    length, cuts = lengths(net_shapes)
    parts = [f"{layer} {length[layer] / unit:.1f}" for layer in LAYERS if length.get(layer)]
    parts += [f"{cut} x{cuts[cut]}" for cut in CUTS if cuts.get(cut)]
    return ", ".join(parts) or "no wires"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, NAME<TAB>new|rerouted|extended a line")
    parser.add_argument("--unit", type=float, default=1000.0)
    args = parser.parse_args()

    before = nets(args.before)
    after = nets(args.after)
    touched = {}
    for line in open(args.nets):
        fields = line.rstrip("\n").split("\t")
        if not fields[0]:
            continue
        if len(fields) != 2 or fields[1] not in ("new", "rerouted", "extended"):
            stop(f"{args.nets} has a line that does not parse: {line.strip()}")
        touched[fields[0]] = fields[1]
    if not touched:
        stop(f"{args.nets} names no net")

    old_all, new_all = [], []
    moved = []
    print("net\thow\tbefore (um, cuts)\tafter (um, cuts)")
    for name, how in touched.items():
        if name not in after:
            stop(f"{name} is not in {args.after}")
        if (name in before) != (how != "new"):
            stop(f"{name} is listed as {how}, and is {'' if name in before else 'not '}in {args.before}")
        old = shapes(before[name]) if name in before else ({}, set(), set())
        new = shapes(after[name])
        if not new[0] and not new[1]:
            stop(f"{name} has no wires in {args.after}")
        old_all.append(old)
        new_all.append(new)
        state = how
        if how == "extended":
            kept = all(covered(spans, new[0].get(key, [])) for key, spans in old[0].items()) \
                and old[1] <= new[1] and old[2] <= new[2]
            state = "extended, old wires kept" if kept else "extended, old wires moved"
            if not kept:
                moved.append(name)
        print(f"{name}\t{state}\t{describe(old, args.unit) if name in before else 'new net'}\t{describe(new, args.unit)}")

    untouched = [name for name in after if name not in touched]
    differ = [name for name in untouched if before.get(name) != after[name]]
    if differ:
        stop(f"{len(differ)} nets that the fix left alone differ, such as {differ[0]}")
    gone = [name for name in before if name not in after]
    if gone:
        stop(f"{len(gone)} nets of {args.before} are missing, such as {gone[0]}")

    old_layers = by_layer(old_all)
    new_layers = by_layer(new_all)
    order = LAYERS[:1] + [item for pair in zip(CUTS, LAYERS[1:]) for item in pair]
    changed = [layer for layer in order if old_layers.get(layer, set()) != new_layers.get(layer, set())]
    print("# layers with changed shapes: " + " ".join(changed))
    print("# layers as before: " + " ".join(layer for layer in order if layer not in changed))
    if moved:
        print(f"# extended nets whose old wires moved: {' '.join(moved)}")
    print(f"# every other net of the {len(after)} is as before")


if __name__ == "__main__":
    main()
