#!/usr/bin/env python3
import re
import sys

# The kit's bit cells list the dummy devices under each port-1 bitline twice, while the
# layout draws them once, so the match fails on their width. The second copy is left out.
DUPLICATES = {
    "sky130_fd_bd_sram__openram_dp_cell": ("X14", "X15"),
    "sky130_fd_bd_sram__openram_dp_cell_replica": ("X14", "X15"),
    "sky130_fd_bd_sram__openram_dp_cell_dummy": ("X11", "X12"),
}


def main(source, target):
    cell = None
    dropped = 0
    lines = []
    for line in open(source):
        match = re.match(r"\.subckt\s+(\S+)", line, re.I)
        if match:
            cell = match.group(1)
        words = line.split()
        if cell in DUPLICATES and words and words[0] in DUPLICATES[cell]:
            dropped += 1
            continue
        lines.append(line)
    if dropped != 6:
        sys.exit(f"schematic.py: expected 6 duplicate dummy devices, found {dropped}")
    with open(target, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
