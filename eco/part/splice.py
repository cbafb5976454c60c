"""Splices the routed wires of the touched nets into the edited DEF."""
import argparse
import re
import sys

NET = re.compile(r"^ *- (\S+) .*?;\n", re.S | re.M)


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice: {path} has no NETS section")
    return start, end


def entries(text, path):
    start, end = nets_section(text, path)
    body = text[start:end]
    first = body.find("\n", 1) + 1
    found = {}
    for match in NET.finditer(body, first):
        found[match.group(1)] = match.group(0)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    touched = {}
    for line in open(args.nets):
        fields = line.rstrip("\n").split("\t")
        if fields[0]:
            touched[fields[0]] = fields[1] if len(fields) > 1 else ""
    routed_nets = entries(routed, args.routed)
    start, end = nets_section(edited, args.edited)
    body = edited[start:end]
    first = body.find("\n", 1) + 1
    spans = {match.group(1): match for match in NET.finditer(body, first)}

    replaced = {}
    for name in touched:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        keys = [key for key in {name, escaped} if key in routed_nets and key in spans]
        if len(keys) != 1:
            sys.exit(f"splice: net {name} is not in both DEFs once")
        entry = routed_nets[keys[0]]
        old = spans[keys[0]]
        if "+ ROUTED" not in entry:
            sys.exit(f"splice: net {name} has no wires in {args.routed}")
        # A net that only gained pins keeps its wires in the edited DEF, and the router
        # extended them.
        if "+ ROUTED" in old.group(0) and touched[name] != "extended":
            sys.exit(f"splice: net {name} still has wires in {args.edited}")
        if connections(old.group(0)) != connections(entry):
            sys.exit(f"splice: net {name} connects other pins in the two DEFs")
        replaced[old.start()] = (old.end(), entry)

    pieces = []
    at = 0
    for begin in sorted(replaced):
        finish, entry = replaced[begin]
        pieces.append(body[at:begin])
        pieces.append(entry)
        at = finish
    pieces.append(body[at:])
    body = "".join(pieces)
    spliced = len(replaced)

    with open(args.out, "w") as out:
        out.write(edited[:start] + body + edited[end:])
    print(f"splice: {spliced} nets spliced into {args.out}")


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


if __name__ == "__main__":
    main()
