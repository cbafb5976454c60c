"""Puts each touched net's kept wiring and its new wires into the edited DEF."""
import argparse
import json

from defnets import entry, fail, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited_text = open(args.edited).read()
    edited = nets(edited_text, args.edited)
    routed = nets(open(args.routed).read(), args.routed)
    plan = json.load(open(args.plan))["nets"]

    replaced = []
    added = 0
    for name, net in sorted(plan.items()):
        if name not in routed or name not in edited:
            fail(f"net {name} is not in both DEFs")
        new = routed[name]["statements"]
        if not new:
            fail(f"net {name} has no new wires in {args.routed}")
        if sorted(map(tuple, net["reach"])) != sorted(routed[name]["pins"]):
            fail(f"net {name} reaches other pins in {args.routed}")
        head = edited[name]["head"]
        rest = "+" + head.split("+", 1)[1] if "+" in head else ""
        replaced.append((edited[name]["span"], entry(name, edited[name]["pins"], rest, net["kept"] + new)))
        added += len(new)

    pieces = []
    at = 0
    for (begin, finish), text in sorted(replaced):
        pieces.append(edited_text[at:begin])
        pieces.append(text)
        at = finish
    pieces.append(edited_text[at:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"splice: {len(replaced)} nets spliced into {args.out}, {added} new wiring statements")


if __name__ == "__main__":
    main()
