#!/usr/bin/env python3
# Prints the input vectors of the views' sign-off for signoff/sram_1kbyte.toml. Port 0 writes
# ones and zeros into row 127, the slower row of both ports, and both ports then read zeros,
# ones and zeros. Each output bit so rises after the falling edge of the read of ones and
# falls at the next rising edge, after the same reads as in the characterization.
import sys

FAR_ONES = 255
FAR_ZEROS = 254
ONES = 0xFFFFFFFF


def bus(name, width, value):
    return [f"{name}[{bit}]={(value >> bit) & 1}" for bit in range(width)]


def vector(*assignments, judged=True):
    words = ([] if judged else ["?"]) + [a for group in assignments for a in (group if isinstance(group, list) else [group])]
    return " ".join(words)


def main():
    rise = ["clk0=1", "clk1=1"]
    fall = ["clk0=0", "clk1=0"]
    vectors = [
        # Port 0 writes ones at address 255 and zeros at 254, and port 1 stays deselected.
        vector("csb1=1", bus("wmask0", 4, 15), bus("addr0", 8, FAR_ONES), bus("din0", 32, ONES), judged=False),
        vector(rise, judged=False),
        vector(fall, judged=False),
        vector(bus("addr0", 8, FAR_ZEROS), bus("din0", 32, 0), judged=False),
        vector(rise, judged=False),
        vector(fall, judged=False),
        # Both ports read zeros, ones and zeros, then are deselected.
        vector("web0=1", "csb1=0", bus("addr1", 8, FAR_ZEROS)),
        vector(rise),
        vector(fall),
        vector(bus("addr0", 8, FAR_ONES), bus("addr1", 8, FAR_ONES)),
        vector(rise),
        vector(fall),
        vector(bus("addr0", 8, FAR_ZEROS), bus("addr1", 8, FAR_ZEROS)),
        vector(rise),
        vector(fall),
        vector("csb0=1", "csb1=1"),
        vector(rise),
    ]
    sys.stdout.write("vectors = [\n" + "".join(f'  "{v}",\n' for v in vectors) + "]\n")


if __name__ == "__main__":
    main()
