#!/usr/bin/python3
import argparse
import hashlib
import json
import math
import sys
from pathlib import Path

# The drops of the levels add, so the partition's and the top's shares sum to the limit.
SHARES = {"wcu_part": 1.0, "wcu_top": 2.0}
LIMIT = 3.0
FIGURE = "ir_drop_pct"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drop(root, name, report_path, layout):
    """The level's drop in percent, or raises ValueError with the reason it can't be read."""
    path = Path(report_path)
    if not path.is_absolute():
        path = root / path
    if not path.is_file():
        raise ValueError(f"no report at {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ValueError(f"{path} cannot be read: {error}") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise ValueError(f"{path} has no figures")
    if report.get("name") != name:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not of {name}")
    value = report["figures"].get(FIGURE)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise ValueError(f"{path} gives no {FIGURE} (the ir check did not run or did not finish)")

    # A report of an older layout measures nothing of the current one.
    note = ""
    inputs = report.get("inputs") if isinstance(report.get("inputs"), dict) else {}
    if layout:
        if layout not in inputs:
            note = ", layout not named in the report"
        elif not (root / layout).is_file():
            raise ValueError(f"the report's layout {layout} is missing")
        elif sha256(root / layout) != inputs[layout]:
            raise ValueError(f"{path} was made from an older {layout}")
    return float(value), note


def main():
    parser = argparse.ArgumentParser(description="Each level's static IR drop against its share of the limit.")
    parser.add_argument("--root", default=".", help="project root, which relative paths start from")
    parser.add_argument("--part", default="build/signoff/wcu_part/report.json")
    parser.add_argument("--top", default="build/signoff/wcu_top/report.json")
    parser.add_argument("--part-def", default="", help="the partition's layout as the report names it")
    parser.add_argument("--top-def", default="", help="the top's layout as the report names it")
    parser.add_argument("--grade", default="", help="the grade whose power the reports take, named in each line")
    parser.add_argument("--part-name", default="wcu_part", help="the name of the partition's sign-off run")
    parser.add_argument("--top-name", default="wcu_top", help="the name of the top's sign-off run")
    args = parser.parse_args()
    root = Path(args.root)
    scope = f"ir {args.grade} " if args.grade else "ir "

    # Each grade has sign-off runs of its own, at its own power, and a report of the
    # other grade's run must not stand in for it.
    drops = {}
    failed = False
    for level, name, report, layout in (("wcu_part", args.part_name, args.part, args.part_def),
                                        ("wcu_top", args.top_name, args.top, args.top_def)):
        share = SHARES[level]
        try:
            value, note = drop(root, name, report, layout)
        except ValueError as reason:
            print(f"FAIL {scope}{level}: {reason} (share {share:.1f}%)")
            failed = True
            continue
        drops[level] = value
        passed = value <= share
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {scope}{level}: {value:.3f}% static drop in {name} (share {share:.1f}%{note})")

    if len(drops) == len(SHARES):
        total = sum(drops.values())
        passed = total <= LIMIT
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {scope}all: {total:.3f}% static drop, partition plus top (limit {LIMIT:.1f}%)")
    else:
        print(f"FAIL {scope}all: {len(SHARES) - len(drops)} of the levels' drops are unknown (limit {LIMIT:.1f}%)")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
