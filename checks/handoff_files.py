#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

failures = 0


def result(scope, passed, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} handoff {scope}: {figure}")
    if not passed:
        failures += 1


def first(items):
    return f" (first: {sorted(items)[0]})" if items else ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# MANIFEST
def check_manifest(folder, expected):
    path = os.path.join(folder, "MANIFEST")
    if not os.path.isfile(path):
        result("files manifest", False, f"no {path}")
        return
    lines = open(path).read().splitlines()
    commit = re.match(r"commit ([0-9a-f]{40})$", lines[0]) if lines else None
    changed = [line for line in lines if line.startswith("changed ")]
    rows = {}
    for line in lines:
        row = re.match(r"([0-9a-f]{64})\s+(\d+)\s+(\S+)$", line)
        if row:
            rows[row.group(3)] = (row.group(1), int(row.group(2)))

    present = set(os.listdir(folder)) - {"MANIFEST"}
    missing = [name for name in expected if name not in present]
    unlisted = [name for name in present if name not in rows]
    absent = [name for name in rows if name not in present]
    differing = []
    for name, (digest, size) in rows.items():
        file = os.path.join(folder, name)
        if name in present and (os.path.getsize(file) != size or sha256(file) != digest):
            differing.append(name)
    result("files views", not missing, f"{len(expected)} views expected, {len(missing)} missing{first(missing)}")
    passed = commit is not None and not unlisted and not absent and not differing
    figure = (f"{len(rows)} files listed, {len(differing)} differ from their entry{first(differing)}, "
              f"{len(unlisted)} unlisted{first(unlisted)}, {len(absent)} listed but absent{first(absent)}")
    if commit:
        figure += f", commit {commit.group(1)[:7]}"
        if changed:
            figure += f" with {len(changed)} changed source files"
    else:
        figure += ", no commit line"
    result("files manifest", passed, figure)


# LEF
def read_macro(path, name):
    """Size and pins of one macro: {pin: [(layer, box), ...]}, boxes in um."""
    text = open(path).read()
    body = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        return None, None, None
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)\s*;", body.group(1), re.M)
    origin = (float(foreign.group(1)), float(foreign.group(2))) if foreign else (0.0, 0.0)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = map(float, words[1:5])
                shapes.append((layer, db.DBox(x1, y1, x2, y2)))
        pins[pin.group(1)] = shapes
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    return db.DBox(-origin[0], -origin[1], width - origin[0], height - origin[1]), pins, size is not None


# The kit's LEF/DEF layer map gives each routing layer's pin and label purpose.
def read_layer_map(path):
    purposes = {}
    for layer, purpose, number, datatype in re.findall(r"'(\w+)\.(pin|label|drawing) : (\d+)/(\d+)'", open(path).read()):
        purposes[(layer, purpose)] = (int(number), int(datatype))
    return purposes


# A merge gives a macro's own cells that clash with the top's names a suffix ($1).
def base_name(name):
    return re.sub(r"\$\d+$", "", name)


def digest(layout, cell):
    """The cell's own shapes and placements, to tell two copies of it apart."""
    hasher = hashlib.sha256()
    placements = sorted(f"{base_name(layout.cell(inst.cell_index).name)} {inst.dcplx_trans} {inst.size()}"
                        for inst in cell.each_inst())
    hasher.update("\n".join(placements).encode())
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            hasher.update(f"{layout.get_info(index)}\n".encode())
            hasher.update("\n".join(shapes).encode())
    return hasher.hexdigest()


# GDS
def check_gds(gds, lef, name, purposes, macros):
    scope = f"gds {name}"
    if not os.path.isfile(gds) or not os.path.isfile(lef):
        result(f"{scope} read", False, f"{gds if not os.path.isfile(gds) else lef} is missing")
        return
    outline, pins, sized = read_macro(lef, name)
    if outline is None or not sized:
        result(f"{scope} read", False, f"no MACRO {name} with a SIZE in {lef}")
        return
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    result(f"{scope} top cell", tops == [name], f"top cells {', '.join(tops) or 'none'}")
    if not layout.has_cell(name):
        return
    top = layout.cell(name)
    box = top.dbbox()
    result(f"{scope} outline", box == outline, f"GDS {box.width():.3f} x {box.height():.3f} um at {box.p1}, LEF SIZE "
           f"{outline.width():.3f} x {outline.height():.3f} um")

    # Every LEF pin has its shapes on the pin and drawing purposes of its layer and a label of
    # its name on one of them. A label without a LEF pin is a pin that the LEF lost.
    unmapped = sorted({layer for shapes in pins.values() for layer, _ in shapes if (layer, "pin") not in purposes})
    if unmapped:
        result(f"{scope} pins", False, f"LEF layers without a GDS layer: {', '.join(unmapped)}")
        return
    uncovered = []
    unlabelled = []
    labels = {}
    for layer in {layer for shapes in pins.values() for layer, _ in shapes}:
        index = layout.find_layer(*purposes[(layer, "label")])
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((layer, shape.dtext.trans.disp))
    for layer in {layer for shapes in pins.values() for layer, _ in shapes}:
        wanted = db.Region()
        for shapes in pins.values():
            for pin_layer, rect in shapes:
                if pin_layer == layer:
                    wanted.insert(rect.to_itype(layout.dbu))
        for purpose in ("pin", "drawing"):
            index = layout.find_layer(*purposes[(layer, purpose)])
            drawn = db.Region(top.shapes(index)) if index is not None else db.Region()
            if not (wanted - drawn).is_empty():
                uncovered.append(f"{layer}.{purpose}")
    for pin, shapes in pins.items():
        found = any(layer == label_layer and rect.enlarged(0.001, 0.001).contains(point)
                    for layer, rect in shapes for label_layer, point in labels.get(pin, []))
        if not found:
            unlabelled.append(pin)
    extra = [text for text in labels if text not in pins]
    result(f"{scope} pins", not uncovered and not unlabelled and not extra,
           f"{len(pins)} LEF pins, {len(unlabelled)} without a label on their shapes{first(unlabelled)}, "
           f"{len(extra)} labels without a LEF pin{first(extra)}, "
           f"shapes missing on {', '.join(uncovered) if uncovered else 'no layer'}")

    # Macros: placed as often as expected, of their LEF size, and the same
    # layout as their own GDS.
    for macro, count, macro_lef, macro_gds in macros:
        if not layout.has_cell(macro):
            result(f"{scope} {macro}", False, "no such cell")
            continue
        cell = layout.cell(macro)
        placed = sum(inst.size() for parent in cell.each_parent_inst() for inst in [parent.inst()])
        macro_outline, _, _ = read_macro(macro_lef, macro) if os.path.isfile(macro_lef) else (None, None, None)
        checks = [f"{placed} placed, {count} expected"]
        passed = placed == count
        if macro_outline is None:
            checks.append(f"no MACRO {macro} in {macro_lef}")
            passed = False
        else:
            box = cell.dbbox()
            same = box == macro_outline
            checks.append(f"{box.width():.3f} x {box.height():.3f} um {'as' if same else 'against'} its LEF SIZE "
                          f"{macro_outline.width():.3f} x {macro_outline.height():.3f}")
            passed &= same
        if not os.path.isfile(macro_gds):
            checks.append(f"{macro_gds} is missing")
            passed = False
        else:
            own = db.Layout()
            own.read(macro_gds)
            same = own.has_cell(macro) and digest(own, own.cell(macro)) == digest(layout, cell)
            checks.append(f"{'the same as' if same else 'not the same as'} {os.path.basename(macro_gds)}")
            passed &= same
            renamed = {layout.cell(index).name for index in cell.each_child_cell() if layout.cell(index).name != base_name(layout.cell(index).name)}
            if renamed:
                checks.append(f"{len(renamed)} of its cells renamed{first(renamed)}")
        result(f"{scope} {macro}", passed, ", ".join(checks))


def main():
    parser = argparse.ArgumentParser(description="The hand-off folder's manifest and layouts.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--views", nargs="+", required=True, help="file names that the folder must hold")
    parser.add_argument("--level", action="append", default=[], metavar="NAME",
                        help="a level whose NAME.gds and NAME.lef are in the folder")
    parser.add_argument("--macro", action="append", default=[], metavar="LEVEL:NAME:COUNT:LEF:GDS",
                        help="a macro that LEVEL's GDS places COUNT times")
    args = parser.parse_args()

    if not os.path.isdir(args.folder):
        result("files manifest", False, f"no folder {args.folder}")
        return 1
    check_manifest(args.folder, args.views)
    purposes = read_layer_map(args.layers)
    if not purposes:
        result("files layers", False, f"no LEF/DEF layer map in {args.layers}")
        return 1
    for level in args.level:
        macros = []
        for entry in args.macro:
            parent, name, count, lef, gds = entry.split(":")
            if parent == level:
                lef = lef if os.path.isabs(lef) else os.path.join(args.folder, lef)
                gds = gds if os.path.isabs(gds) else os.path.join(args.folder, gds)
                macros.append((name, int(count), lef, gds))
        check_gds(os.path.join(args.folder, f"{level}.gds"), os.path.join(args.folder, f"{level}.lef"),
                  level, purposes, macros)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
