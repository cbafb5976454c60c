#!/usr/bin/env python3
import re
import sys

USAGE = "usage: coverage.py COVERAGE_DAT PATCH"
KINDS = ("line", "branch", "expr", "toggle")


def patch_hunks(patch_path):
    hunks = {}
    target = None
    for text in open(patch_path, encoding="utf-8"):
        text = text.rstrip("\n")
        if text.startswith("+++ "):
            target = text[4:].split("\t")[0].strip()
            target = target[2:] if target.startswith("b/") else target
            hunks.setdefault(target, [])
        elif text.startswith("--- "):
            continue
        elif text.startswith("@@"):
            hunks[target].append([])
        elif target is not None and hunks[target] and text[:1] in (" ", "+", ""):
            hunks[target][-1].append((text[:1] == "+", text[1:]))
    return hunks


# The hunk headers of a hand-written patch can be off, so each hunk is found by its text.
def added_lines(source_path, hunks):
    source = open(source_path, encoding="utf-8").read().split("\n")
    added = set()
    for hunk in hunks:
        text = [line for _, line in hunk]
        starts = [start for start in range(len(source) - len(text) + 1)
                  if source[start:start + len(text)] == text]
        if len(starts) != 1:
            return None
        added.update(starts[0] + 1 + offset for offset, (new, _) in enumerate(hunk) if new)
    return added


def points(dat_path):
    text = open(dat_path, encoding="latin-1").read()
    for key, count in re.findall(r"C '([^']*)' (\d+)", text):
        fields = dict(part.split("\x02", 1) for part in key.split("\x01") if "\x02" in part)
        yield fields, int(count)


def point_lines(fields):
    lines = {int(fields["l"])}
    span = re.fullmatch(r"(\d+)(?:-(\d+))?", fields.get("S", ""))
    if span:
        first = int(span.group(1))
        last = int(span.group(2) or first)
        lines.update(range(first, last + 1))
    return lines


def statement_lines(source_path, lines):
    source = open(source_path, encoding="utf-8").read().split("\n")
    found = set()
    for line in lines:
        text = source[line - 1].split("//")[0]
        if "<=" in text or re.search(r"\bif\b|\belse\b", text):
            found.add(line)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    dat_path, patch_path = sys.argv[1:]
    hunks = patch_hunks(patch_path)
    failed = False

    for target in sorted(hunks):
        found = [(fields, count) for fields, count in points(dat_path)
                 if fields.get("f", "").endswith("/" + target) and fields.get("t") in KINDS]
        if not found:
            print(f"FAIL {target}: no coverage points")
            failed = True
            continue
        new_lines = added_lines(found[0][0]["f"], hunks[target])
        if not new_lines:
            print(f"FAIL {target}: the patch is not found in {found[0][0]['f']}, or adds nothing")
            failed = True
            continue

        # A point is new when its line or the span of its block touches an added line.
        new = {index for index, (fields, _) in enumerate(found) if point_lines(fields) & new_lines}

        # Verilator gives no point to some statements, for example the last one of a
        # branch. Such a statement runs with the nearest block that starts above it.
        blocks = [(min(point_lines(fields)), index) for index, (fields, _) in enumerate(found)
                  if fields["t"] in ("line", "branch")]
        pointed = set().union(*(point_lines(fields) for fields, _ in found))
        for line in sorted(statement_lines(found[0][0]["f"], new_lines) - pointed):
            above = [start for start, _ in blocks if start <= line]
            if above:
                new.update(index for start, index in blocks if start == max(above))

        totals = {kind: [0, 0, 0, 0] for kind in KINDS}
        missed = []
        for index, (fields, count) in enumerate(found):
            kind = fields["t"]
            totals[kind][0] += count > 0
            totals[kind][1] += 1
            if index in new:
                totals[kind][2] += count > 0
                totals[kind][3] += 1
                if count == 0:
                    missed.append((int(fields["l"]), kind, fields.get("o", "")))

        print(f"{target}: {len(new_lines)} added lines")
        print(f"{'kind':8} {'added lines':>14} {'whole file':>14}")
        for kind in KINDS:
            hit, total, new_hit, new_total = totals[kind]
            if total == 0:
                continue
            print(f"{kind:8} {new_hit:>5}/{new_total:<4} {100.0 * new_hit / max(new_total, 1):5.1f}%"
                  f" {hit:>5}/{total:<4} {100.0 * hit / total:5.1f}%")
        if not new:
            print(f"FAIL {target}: no coverage point on the added lines")
            failed = True
        for line, kind, what in sorted(missed):
            print(f"MISSED {target}:{line} {kind} {what}")
            failed = True

    if not hunks:
        print(f"FAIL {patch_path}: no files")
        failed = True
    print("COVERAGE FAIL" if failed else "COVERAGE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
