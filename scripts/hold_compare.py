#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys


def read_view(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_compare: {path} holds no ends")
    view = {}
    for row in rows:
        for field in ("slack", "launch", "data", "capture", "check"):
            row[field] = float(row[field])
        view[row["end"]] = row
    return view


def short(name):
    return (name.replace("gen_band[", "b").replace("].u_band.gen_channel[", ".c")
            .replace("].u_band.gen_slice[", ".s").replace("].u_align.", ".")
            .replace("].u_slice.", ".").replace("].u_band.", ".").replace("$_DFF_P_", ""))


def main():
    parser = argparse.ArgumentParser(description="Hold at the fast corner, the flow's views beside sign-off's.")
    parser.add_argument("--route", required=True, help="view of the routing stage")
    parser.add_argument("--final", required=True, help="view of the final stage")
    parser.add_argument("--signoff", required=True, help="final stage with sign-off's parasitics")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--under", type=float, default=0.1, help="ends summed by side, in ns of sign-off slack")
    args = parser.parse_args()

    route = read_view(args.route)
    final = read_view(args.final)
    signoff = read_view(args.signoff)
    chosen = sorted((row for row in signoff.values() if row["slack"] < args.under), key=lambda row: row["slack"])
    missing = [row["end"] for row in chosen if row["end"] not in route or row["end"] not in final]
    if missing:
        sys.exit(f"hold_compare: {len(missing)} ends under {args.under} ns in sign-off's view are missing "
                 f"from a flow view, first {missing[0]}")

    # WORST ENDS
    # Each part is what it adds to the slack from the final view to sign-off's.
    print(f"{'end':34} {'start':14} {'side':5} {'route':>7} {'final':>7} {'signoff':>7}"
          f" {'launch':>7} {'data':>7} {'capture':>7} {'check':>7}")
    for row in chosen[:args.worst]:
        before = final[row["end"]]
        print(f"{short(row['end']):34} {short(row['start']):14} {row['side']:5}"
              f" {route[row['end']]['slack']:7.4f} {before['slack']:7.4f} {row['slack']:7.4f}"
              f" {row['launch'] - before['launch']:+7.4f} {row['data'] - before['data']:+7.4f}"
              f" {before['capture'] - row['capture']:+7.4f} {before['check'] - row['check']:+7.4f}")

    # BY SIDE AND START
    print()
    print(f"ends under {args.under} ns in sign-off's view, sign-off slack less the flow's")
    print(f"{'side':5} {'start':8} {'ends':>5} {'route worst':>11} {'median':>7} {'final worst':>11} {'median':>7}"
          f" {'signoff worst':>13}")
    groups = {}
    for row in chosen:
        kind = "register" if "/" in row["start"] else "port"
        groups.setdefault((row["side"], kind), []).append(row)
    for (side, kind), rows in sorted(groups.items()):
        from_route = [row["slack"] - route[row["end"]]["slack"] for row in rows]
        from_final = [row["slack"] - final[row["end"]]["slack"] for row in rows]
        print(f"{side:5} {kind:8} {len(rows):5} {min(from_route):+11.4f} {statistics.median(from_route):+7.4f}"
              f" {min(from_final):+11.4f} {statistics.median(from_final):+7.4f} {rows[0]['slack']:13.4f}")


if __name__ == "__main__":
    main()
