"""Prepares the routing of the nets that the patch touches, with every contact kept.

Every pin of the layout already has its contact (L1M1_PR) and met1 landing. A touched net
keeps its wiring where it only gains pins, and is routed again from its contacts where it
loses one. In the scratch layout that this writes, each pin that the router must reach is
a met1 shape equal to its contact's landing, on a copy of the cell written into a LEF of
its own, so that the router joins the landing and lands no new contact. The kept wiring
goes with each net, and splice.py adds the new wires to it.
"""
import argparse
import json
import re

from defnets import components, fail, nets, section, via_points

CONTACT = "L1M1_PR"
# Its met1 landing, from the technology LEF, in database units about the via's point.
LANDING = (-145, -115, 145, 115)


def read_macros(path):
    text = open(path).read()
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
        pins = {}
        for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
            rects = []
            for port in re.finditer(r"PORT\n(.*?)END", pin.group(2), re.S):
                layer = None
                for line in port.group(1).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, tuple(float(value) for value in words[1:5])))
                    elif words[:1] == ["POLYGON"]:
                        rects.append((layer, "polygon"))
            pins[pin.group(1)] = {"text": pin.group(0), "rects": rects}
        macros[name] = {"text": match.group(0), "width": float(size.group(1)), "height": float(size.group(2)),
                        "pins": pins}
    return macros


def placed(box, cell, macro, unit):
    """A master rectangle in um, placed as the component lies, in database units."""
    x1, y1, x2, y2 = box
    width, height = macro["width"], macro["height"]
    orient = cell["orient"]
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"orientation {orient} is not handled")
    return (round(cell["x"] + x1 * unit), round(cell["y"] + y1 * unit),
            round(cell["x"] + x2 * unit), round(cell["y"] + y2 * unit))


def unplaced(box, cell, macro, unit):
    """A placed rectangle in database units, back in the master's um."""
    x1, y1, x2, y2 = [(value - offset) / unit for value, offset in zip(box, (cell["x"], cell["y"]) * 2)]
    width, height = macro["width"], macro["height"]
    orient = cell["orient"]
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x1, y1, x2, y2)


def scratch_statement(statement):
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) " + CONTACT, statement)
    if not match:
        return statement
    return "met1 ( %s %s ) RECT ( %d %d %d %d )" % (match.group(2), match.group(3), *LANDING)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--scratch-def", required=True)
    parser.add_argument("--scratch-lef", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    edited_text = open(args.edited).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", base_text).group(1))
    base = nets(base_text, args.base)
    edited = nets(edited_text, args.edited)
    cells = components(edited_text, args.edited)
    base_cells = components(base_text, args.base)
    macros = read_macros(args.cell_lef)

    for name, cell in cells.items():
        old = base_cells.get(name)
        if old is None or (old["master"], old["x"], old["y"], old["orient"]) != (cell["master"], cell["x"], cell["y"],
                                                                                   cell["orient"]):
            fail(f"component {name} differs between the base and the edited DEF")
    if set(base) != set(edited):
        fail("the edited DEF has other nets than the base")

    # TOUCHED NETS
    pin_net = {}
    for name, net in base.items():
        for pin in net["pins"]:
            pin_net[pin] = name
    touched = {}
    for name in edited:
        before, after = set(base[name]["pins"]), set(edited[name]["pins"])
        if before != after:
            touched[name] = {"mode": "rebuild" if before - after else "extend",
                             "added": sorted(after - before), "removed": sorted(before - after),
                             "kept_pins": sorted(before & after)}

    # CONTACT OF EACH PIN
    def contacts(pin):
        inst, name = pin
        if inst == "PIN":
            fail(f"port {name} is on a touched net")
        cell = cells[inst]
        macro = macros.get(cell["master"])
        if macro is None or name not in macro["pins"]:
            fail(f"no LEF pin {cell['master']}/{name}")
        shapes = [placed(box, cell, macro, unit) for layer, box in macro["pins"][name]["rects"]
                  if layer == "li1" and box != "polygon"]
        found = []
        for x, y, statement in via_points(base[pin_net[pin]]["statements"], CONTACT):
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in shapes):
                found.append((x, y, statement))
        if not found:
            fail(f"pin {inst}/{name} has no contact in the base layout")
        return found

    plan = {}
    scratch_pins = {}
    for name, net in sorted(touched.items()):
        kept = list(base[name]["statements"]) if net["mode"] == "extend" else []
        if net["mode"] == "rebuild":
            for pin in net["kept_pins"]:
                kept += [statement for x, y, statement in contacts(pin)]
        for pin in net["added"]:
            kept += [statement for x, y, statement in contacts(pin)]
        if net["mode"] == "rebuild":
            reach = list(net["kept_pins"]) + list(net["added"])
        else:
            # One pin of the old net, the nearest to the new ones, is where the new wires start.
            points = [contacts(pin)[0][:2] for pin in net["added"]]
            middle = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            anchor = min(net["kept_pins"], key=lambda pin: abs(contacts(pin)[0][0] - middle[0])
                         + abs(contacts(pin)[0][1] - middle[1]))
            reach = [anchor] + list(net["added"])
        plan[name] = dict(net, kept=kept, reach=reach)
        for pin in reach:
            scratch_pins.setdefault(pin[0], {})[pin[1]] = [point[:2] for point in contacts(pin)]

    # SCRATCH CELLS
    # A copy of the cell for each instance whose pins the router must reach, with those pins
    # as met1 landings.
    lef = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", ""]
    renamed = {}
    for number, (inst, pins) in enumerate(sorted(scratch_pins.items())):
        cell = cells[inst]
        macro = macros[cell["master"]]
        master = f"ECO_SCRATCH_{number}"
        renamed[inst] = master
        text = macro["text"]
        text = re.sub(rf"^MACRO {re.escape(cell['master'])}$", f"MACRO {master}", text, flags=re.M)
        text = re.sub(rf"^END {re.escape(cell['master'])}\s*$", f"END {master}", text, flags=re.M)
        text = re.sub(r"^  FOREIGN .*\n", "", text, flags=re.M)
        for pin, points in pins.items():
            ports = []
            for x, y in points:
                box = unplaced((x + LANDING[0], y + LANDING[1], x + LANDING[2], y + LANDING[3]), cell, macro, unit)
                ports.append("    PORT\n      LAYER met1 ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n" % box)
            old = macro["pins"][pin]["text"]
            new = re.sub(r"    PORT\n.*?    END\n", "", old, flags=re.S)
            new = new.replace(f"  END {pin}", "".join(ports) + f"  END {pin}")
            text = text.replace(old, new)
        lef.append(text)
    lef.append("END LIBRARY")
    with open(args.scratch_lef, "w") as out:
        out.write("\n".join(lef) + "\n")

    # SCRATCH LAYOUT
    pieces = []
    at = 0
    edits = []
    for inst, master in renamed.items():
        start, end = cells[inst]["span"]
        edits.append((start, end, master))
    start, end = section(edited_text, "NETS", args.edited)
    for name, net in plan.items():
        span = edited[name]["span"]
        head = edited[name]["head"]
        rest = "+" + head.split("+", 1)[1] if "+" in head else ""
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["reach"])
        text = f"    - {name} {pins} {rest.strip()}"
        # The router sees each kept contact as its met1 landing alone. Its li1 square would
        # stand apart from the scratch cell's pin and read as a short or a li1 area fault.
        held = [scratch_statement(statement) for statement in net["kept"]]
        if held:
            text += "\n      + ROUTED " + "\n      NEW ".join(held)
        edits.append((span[0], span[1], text + " ;\n"))
    for begin, finish, text in sorted(edits):
        pieces.append(edited_text[at:begin])
        pieces.append(text)
        at = finish
    pieces.append(edited_text[at:])
    with open(args.scratch_def, "w") as out:
        out.write("".join(pieces))

    for name, net in plan.items():
        for pin in net["removed"]:
            if not any(pin in other["added"] for other in plan.values()):
                fail(f"pin {pin[0]}/{pin[1]} leaves {name} and joins no net, so its contact would go")
    with open(args.plan, "w") as out:
        json.dump({"unit": unit, "nets": plan}, out, indent=1)
    with open(args.nets, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(plan)))
    for name, net in sorted(plan.items()):
        print(f"prepare: {name}: {net['mode']}, {len(net['added'])} pins added, {len(net['removed'])} removed, "
              f"{len(net['kept'])} wiring statements kept, {len(net['reach'])} pins to reach")
    print(f"prepare: {len(plan)} touched nets, {len(renamed)} scratch cells")


if __name__ == "__main__":
    main()
