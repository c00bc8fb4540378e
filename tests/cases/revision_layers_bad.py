#!/usr/bin/env python3
"""A routed DEF with revision bit 0 on Metal3 and bit 1's wire over bit 0's unused tie pin."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from revision_layers import place_box, read_lef  # noqa: E402

BIT = r"u_core\.u_front\.u_revision\.g_bit\\\[{}\\\]\.(u_high|u_low) (L_HI|L_LO)"


def bit_net(text, index):
    # the statement of the net on which bit index's tie drives a load
    pattern = re.compile(r"^    - \S+ \( " + BIT.format(index) + r" \) \( [^)]+\)[^;]*?;", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no routed net for revision bit {index}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as def_file:
        text = def_file.read()
    sizes, pins, _ = read_lef(args.lef)
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # bit 0's wire moved up a layer
    first = bit_net(text, 0)
    used = first.group(1)
    moved = first.group(0).replace("ROUTED Metal2", "ROUTED Metal3", 1)
    text = text[:first.start()] + moved + text[first.end():]

    # bit 1's net given a Metal2 wire across the middle of bit 0's other pin
    unused, pin = ("u_low", "L_LO") if used == "u_high" else ("u_high", "L_HI")
    place = re.search(r"- u_core\.u_front\.u_revision\.g_bit\\\[0\\\]\." + unused
                      + r" (\S+) \+ \w+ \( (\d+) (\d+) \) (\w+)", text)
    master = place.group(1)
    box = place_box(tuple(v * dbu for v in pins[(master, pin)][0]),
                    (int(place.group(2)), int(place.group(3))), place.group(4),
                    tuple(v * dbu for v in sizes[master]))
    x, y = int((box[0] + box[2]) / 2), int((box[1] + box[3]) / 2)
    second = bit_net(text, 1)
    added = second.group(0)[:-1].rstrip() + f"\n      NEW Metal2 ( {x - 400} {y} ) ( {x + 400} * ) ;"
    text = text[:second.start()] + added + text[second.end():]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: bit 0 on Metal3, bit 1's Metal2 over g_bit[0].{unused}/{pin} at ({x / dbu:.2f}, {y / dbu:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
