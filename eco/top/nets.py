"""Reports the touched nets' wires by layer, and which layers differ anywhere in the DEF."""
import argparse
import collections
import re

from defnets import fail, nets

VIA_LAYERS = {"L1M1": ("li1", "mcon", "met1"), "M1M2": ("met1", "via", "met2"), "M2M3": ("met2", "via2", "met3"),
              "M3M4": ("met3", "via3", "met4"), "M4M5": ("met4", "via4", "met5")}
ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def generated_vias(text):
    found = {}
    start = text.find("\nVIAS ")
    end = text.find("\nEND VIAS", start)
    for match in re.finditer(r"- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", text[start:end]):
        found[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return found


def via_layers(name, generated):
    if name in generated:
        return generated[name]
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    fail(f"via {name} has no known layers")


def shapes(statement, generated):
    """The shapes that one wiring statement draws: (layer, description)."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    last = None
    for match in POINT.finditer(statement):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
        points.append(last)
    found = []
    rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
    if rect:
        found.append((layer, ("rect", points[0], tuple(map(int, rect.groups())))))
    elif len(points) >= 2:
        found.append((layer, ("wire", tuple(points), statement.split(" (")[0])))
    tail = statement.rsplit(")", 1)[-1].split()
    if tail and not rect:
        via = tail[0]
        for via_layer in via_layers(via, generated):
            found.append((via_layer, ("via", points[-1], via)))
    return found


def length(statement):
    points = []
    last = None
    for match in POINT.finditer(statement):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
        points.append(last)
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    before_text = open(args.before).read()
    after_text = open(args.after).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", before_text).group(1))
    generated = generated_vias(before_text)
    generated.update(generated_vias(after_text))
    before = nets(before_text, args.before)
    after = nets(after_text, args.after)
    touched = [line.strip() for line in open(args.nets) if line.strip()]

    def by_layer(statements):
        lengths = collections.Counter()
        for statement in statements:
            if " ( " in statement and not statement.rstrip().endswith(")") and "RECT" not in statement:
                pass
            lengths[statement.split()[0]] += length(statement)
        return lengths

    print("# wire length by layer (um), release 2.1 -> ECO")
    for name in touched:
        old = by_layer(before[name]["statements"]) if name in before else collections.Counter()
        new = by_layer(after[name]["statements"])
        text = lambda count: ", ".join(f"{layer} {count[layer] / unit:.1f}" for layer in ORDER if count[layer]) or "none"
        print(f"{name:48s} {text(old):40s} -> {text(new)}")

    changed = []
    untouched_differ = [name for name in after if name not in touched and name in before
                        and before[name]["entry"] != after[name]["entry"]]
    for layer in ORDER:
        old = collections.Counter()
        new = collections.Counter()
        for table, count in ((before, old), (after, new)):
            for net in table.values():
                for statement in net["statements"]:
                    for shape_layer, shape in shapes(statement, generated):
                        if shape_layer == layer:
                            count[shape] += 1
        removed = sum((old - new).values())
        added = sum((new - old).values())
        if removed or added:
            changed.append(layer)
        print(f"# layer {layer}: {sum(old.values())} shapes before, {sum(new.values())} after, {removed} removed, "
              f"{added} added")
    print(f"# layers with changed wires: {' '.join(changed) if changed else 'none'}")
    print(f"# nets other than the touched ones whose entry differs: {len(untouched_differ)}")
    for name in untouched_differ[:20]:
        print(f"#   {name}")
    if untouched_differ:
        fail("nets that the patch does not touch have changed")


if __name__ == "__main__":
    main()
