import re
import sys

TOP_LINE = re.compile(r"^MISMATCH test=\S+ cycle \d+ port (\S+): (.*)$")
TOP_FAIL = re.compile(r"^expected [0-9a-fx]+ seen [0-9a-fxz]+, expected/seen:((?: ch\d+ [01xz]{3}/[01xz]{3})+)$")
TOP_CHANNEL = re.compile(r" ch\d+ ([01xz]{3})/([01xz]{3})")
TOP_DATA = re.compile(r"^expected ([0-9a-f]{8}) seen ([0-9a-f]{8})$")
PART_LINE = re.compile(r"^MISMATCH cycle \d+: channel \d+ res_fail ([01xz]{3}), expected ([01]{3})(?: \(reset\))?$")
VERDICT = re.compile(r"^BENCH FAIL test=\S+: (\d+) mismatches, 0 bench errors$")


def conflict_only(pairs):
    return all(seen[1:] == want[1:] and seen[0] in "01" and seen[0] != want[0] for want, seen in pairs)


def kind(line, level):
    if level == "part":
        found = PART_LINE.match(line)
        if found:
            return "conflict" if conflict_only([(found.group(2), found.group(1))]) else "other"
        return "other" if line.startswith("MISMATCH cycle ") else None
    found = TOP_LINE.match(line)
    if not found:
        return None
    port, text = found.groups()
    if port == "res_fail":
        detail = TOP_FAIL.match(text)
        if not detail:
            return None
        return "conflict" if conflict_only(TOP_CHANNEL.findall(detail.group(1))) else "other"
    if port == "rsp_data":
        detail = TOP_DATA.match(text)
        if detail and int(detail.group(1), 16) ^ int(detail.group(2), 16) == 8:
            return "missed"
    return "other"


# A run passes when it failed on mismatches alone, all of them shown and each in an allowed
# behaviour: 'conflict' for res_fail in the conflict bits alone, 'missed' for bit 3 of rsp_data.
def judge(path, level, allowed):
    counts = {}
    verdicts = []
    with open(path, errors="replace") as log:
        for raw in log:
            line = raw.rstrip()
            if line.startswith("BENCH ERROR"):
                return f"bench error: {line}"
            if line.startswith("MISMATCH"):
                found = kind(line, level)
                if found is None:
                    return f"line not understood: {line}"
                counts[found] = counts.get(found, 0) + 1
            if line.startswith("BENCH "):
                verdicts.append(line)
    verdict = VERDICT.match(verdicts[-1]) if len(verdicts) == 1 else None
    shown = sum(counts.values())
    if not verdict:
        return f"the run did not end in mismatches alone ({' / '.join(verdicts) or 'no verdict'})"
    if shown == 0:
        return "no mismatch"
    if shown != int(verdict.group(1)):
        return f"{shown} mismatches shown of {verdict.group(1)}"
    outside = {name: count for name, count in counts.items() if name not in allowed}
    if outside:
        return "mismatches outside " + "+".join(allowed) + ": " + ", ".join(f"{count} {name}" for name, count in sorted(outside.items()))
    return None


def main():
    if len(sys.argv) < 4 or sys.argv[2] not in ("top", "part") or not set(sys.argv[3:]) <= {"conflict", "missed"}:
        print("usage: mismatches.py LOG top|part BEHAVIOUR...")
        return 1
    path, level, allowed = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        problem = judge(path, level, allowed)
    except OSError as error:
        problem = f"cannot read the log ({error})"
    if problem:
        print(f"{path}: {problem}")
        return 1
    print(f"{path}: fails on {'+'.join(allowed)} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
