#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from bench import CELL, CORNERS

# Rows whose cells, word-line drivers and decoder gates stay whole. Row 0 lies next to port 0's
# sense amplifiers and row 127 next to port 1's, so each port reads its far row and its near row.
KEPT_ROWS = (0, 127)

ARRAY = r"Xbank0_Xbitcell_array_"
CELL_NET = re.compile(ARRAY + r"Xbitcell_array_Xbit_r(\d+)_c(\d+)_(\S+)$", re.I)
REPLICA_NET = re.compile(ARRAY + r"Xreplica_col_(\d)_Xrbc_(\d+)_(\S+)$", re.I)
DUMMY_NET = re.compile(ARRAY + r"Xdummy_row_(\d)_(\S+)$", re.I)
DECODER_NET = re.compile(r"Xbank0_Xport_address(?:0|1)?_Xrow_decoder_XDEC_AND_(\d+)_(\S+)$", re.I)
DRIVER_NET = re.compile(r"Xbank0_Xport_address(?:0|1)?_Xwordline_driver_Xwl_driver_and(\d+)_(\S+)$", re.I)
DECODED_NET = re.compile(r"Xbank0_Xport_address(?:0|1)?_dec_out_(\d+)$", re.I)
WORD_LINE = re.compile(r"Xbank0_wl_(\d)_(\d+)$", re.I)

DEVICE_TERMINALS = 4
RAILS = ("vccd1", "vssd1")


def base(net):
    """The net that an extracted resistor node belongs to."""
    return re.sub(r"\.n?\d+$", "", net)


def row_of(net):
    """Row of a cell, decoder gate, word-line driver or word line that the net belongs to."""
    for pattern in (CELL_NET, DECODER_NET, DRIVER_NET, DECODED_NET):
        match = pattern.match(net)
        if match:
            return int(match.group(1))
    match = WORD_LINE.match(net)
    if match:
        return int(match.group(2))
    return None


def removed_nets(body):
    """Nets of the rows that are left out, and of the replica and dummy cells on them."""
    removed = set()
    replica_gates = collections.defaultdict(set)
    for words in body:
        if words[0][0].upper() != "X":
            continue
        terminals, _, _ = split_device(words)
        for net in map(base, terminals):
            row = row_of(net)
            if row is not None and row not in KEPT_ROWS:
                removed.add(net)
            match = REPLICA_NET.match(net)
            if match:
                replica_gates[match.group(1, 2)].add(base(terminals[1]))
            if DUMMY_NET.match(net):
                removed.add(net)
    # A replica cell goes with its row: its access devices are gated by that row's word lines.
    dropped_cells = {cell for cell, gates in replica_gates.items() if gates & removed}
    for words in body:
        if words[0][0].upper() != "X":
            continue
        terminals, _, _ = split_device(words)
        for net in map(base, terminals):
            match = REPLICA_NET.match(net)
            if match and match.group(1, 2) in dropped_cells:
                removed.add(net)
    return removed


def read_netlist(path):
    """Flat subcircuit CELL: its ports and element lines, with continuations joined."""
    lines = []
    for raw in open(path):
        raw = raw.rstrip("\n")
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:].strip()
        else:
            lines.append(raw)
    ports = None
    body = []
    inside = False
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if words[0].lower() == ".subckt" and words[1] == CELL:
            ports = words[2:]
            inside = True
            continue
        if words[0].lower() == ".ends" and inside:
            inside = False
            continue
        if inside:
            body.append(words)
    if ports is None:
        sys.exit(f"reduce.py: no subcircuit {CELL} in {path}")
    return ports, body


def split_device(words):
    """Terminals, model and parameters of an X device line."""
    params = [w for w in words[1:] if "=" in w]
    plain = [w for w in words[1:] if "=" not in w]
    return plain[:DEVICE_TERMINALS], plain[DEVICE_TERMINALS], params


def reduce(ports, body, wire_c, wire_r, ground, supply):
    removed = removed_nets(body)

    def removed_row(net):
        return True if base(net) in removed else None

    kept = []
    lumps = collections.Counter()
    lump_params = {}
    counts = collections.Counter()
    for words in body:
        kind = words[0][0].upper()
        if kind == "X":
            terminals, model, params = split_device(words)
            if not any(removed_row(t) is not None for t in terminals):
                kept.append(" ".join(words))
                counts["devices kept"] += 1
                continue
            counts["devices removed"] += 1
            drain, gate, source, bulk = terminals
            pfet = "pfet" in model
            off = supply if pfet else ground
            # A removed device leaves its junction on a kept net, off, or its gate load.
            for role, net in (("drain", drain), ("source", source)):
                if removed_row(net) is None and base(net) not in RAILS:
                    key = (model, tuple(sorted(p for p in params if p.split("=")[0].lower() in ("w", "l"))), "junction", net, bulk)
                    lumps[key] += 1
                    lump_params[key] = params
            if removed_row(gate) is None and base(gate) not in RAILS:
                key = (model, tuple(sorted(p for p in params if p.split("=")[0].lower() in ("w", "l"))), "gate", gate, bulk)
                lumps[key] += 1
                lump_params[key] = params
        elif kind == "C":
            a, b = words[1], words[2]
            value = words[3]
            gone = [removed_row(a) is not None, removed_row(b) is not None]
            if all(gone):
                counts["capacitors removed"] += 1
                continue
            if gone[0]:
                a = ground
            if gone[1]:
                b = ground
            kept.append(f"{words[0]} {a} {b} {scale(value, wire_c)}")
            counts["capacitors kept"] += 1
        elif kind == "R":
            a, b = words[1], words[2]
            if removed_row(a) is not None or removed_row(b) is not None:
                counts["resistors removed"] += 1
                continue
            kept.append(f"{words[0]} {a} {b} {scale(words[3], wire_r)}")
            counts["resistors kept"] += 1
        else:
            sys.exit(f"reduce.py: element {words[0]} is not handled")

    kept = merge_parallel(kept, counts)
    kept = merge_capacitors(kept, counts)

    for index, (key, count) in enumerate(sorted(lumps.items())):
        model, _, role, net, bulk = key
        params = [p for p in lump_params[key] if p.split("=")[0].lower() not in ("m", "mult")]
        rail = supply if "pfet" in model else ground
        if role == "junction":
            terminals = (net, rail, rail, bulk)
        else:
            terminals = (rail, net, rail, bulk)
        kept.append(f"Xlump{index} {' '.join(terminals)} {model} {' '.join(params)} m={count}")
        counts["lumped devices"] += 1
    return kept, counts


def merge_parallel(lines, counts):
    """Join devices with the same model, sizes and terminals into one with a multiplier."""
    groups = collections.OrderedDict()
    others = []
    for line in lines:
        words = line.split()
        if words[0][0].upper() != "X":
            others.append(line)
            continue
        terminals, model, params = split_device(words)
        multiplier = 1
        rest = []
        for param in params:
            name, value = param.split("=", 1)
            if name.lower() in ("m", "mult"):
                multiplier *= int(float(value))
            else:
                rest.append(param)
        key = (tuple(terminals), model, tuple(rest))
        if key in groups:
            groups[key][1] += multiplier
            counts["devices joined in parallel"] += 1
        else:
            groups[key] = [words[0], multiplier]
    merged = [f"{name} {' '.join(key[0])} {key[1]} {' '.join(key[2])} m={multiplier}" for key, (name, multiplier) in groups.items()]
    return merged + others


def whole(body, wire_c, wire_r):
    """Every device, with parallel devices and capacitors joined: the reference for the reduction."""
    lines = []
    counts = collections.Counter()
    for words in body:
        kind = words[0][0].upper()
        if kind == "C":
            words = words[:3] + [scale(words[3], wire_c)]
        elif kind == "R":
            words = words[:3] + [scale(words[3], wire_r)]
        lines.append(" ".join(words))
        counts["elements read"] += 1
    lines = merge_parallel(lines, counts)
    lines = merge_capacitors(lines, counts)
    return lines, counts


def farads(value):
    match = re.match(r"([-+0-9.eE]+)([a-zA-Z]*)$", value)
    unit = {"": 1.0, "f": 1e-15, "p": 1e-12, "a": 1e-18, "n": 1e-9}.get(match.group(2).lower() if match else None)
    if unit is None:
        sys.exit(f"reduce.py: capacitance {value} is not read")
    return float(match.group(1)) * unit


def merge_capacitors(lines, counts):
    """Sum the capacitors between each pair of nets; those between two supplies are dropped."""
    total = collections.OrderedDict()
    others = []
    for line in lines:
        words = line.split()
        if words[0][0].upper() != "C":
            others.append(line)
            continue
        a, b = sorted((words[1], words[2]))
        if a == b or (a in RAILS and b in RAILS):
            counts["capacitors between supplies dropped"] += 1
            continue
        total[(a, b)] = total.get((a, b), 0.0) + farads(words[3])
    counts["capacitors after summing"] = len(total)
    return others + [f"C{index} {a} {b} {value:.6g}" for index, ((a, b), value) in enumerate(total.items())]


def scale(value, factor):
    if factor == 1.0:
        return value
    match = re.match(r"([-+0-9.eE]+)([a-zA-Z]*)$", value)
    if not match:
        sys.exit(f"reduce.py: value {value} is not a number")
    return f"{float(match.group(1)) * factor:.6g}{match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("output")
    parser.add_argument("--whole", action="store_true", help="scale the wires only, keep every device")
    args = parser.parse_args()

    ports, body = read_netlist(args.extracted)
    setting = CORNERS[args.corner]
    ground, supply = "vssd1", "vccd1"
    if args.whole:
        kept, counts = whole(body, setting["wire_c"], setting["wire_r"])
    else:
        kept, counts = reduce(ports, body, setting["wire_c"], setting["wire_r"], ground, supply)

    with open(args.output, "w") as out:
        out.write(f"* {CELL} at {args.corner}: {'whole' if args.whole else 'reduced'} extracted netlist\n")
        for key, value in sorted(counts.items()):
            out.write(f"* {key}: {value}\n")
        out.write(f".subckt {CELL} {' '.join(ports)}\n")
        for line in kept:
            out.write(line + "\n")
        out.write(f".ends {CELL}\n")
    print(f"{args.output}: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
