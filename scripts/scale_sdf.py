#!/usr/bin/env python3
"""Copy an SDF file with every cell and wire delay multiplied by a factor."""

import argparse
import re
import sys

VALUE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def scale(match, factor):
    return "(" + ":".join(f"{float(value) * factor:.4f}" if value else "" for value in match.groups()) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    scaled = 0
    with open(args.sdf) as source, open(args.out, "w") as out:
        for line in source:
            if "(IOPATH " in line or "(INTERCONNECT " in line:
                line, count = VALUE.subn(lambda match: scale(match, args.factor), line)
                scaled += count
            out.write(line)
    if scaled == 0:
        sys.exit(f"scale_sdf: no delay found in {args.sdf}")
    print(f"scale_sdf: {scaled} delays of {args.sdf} times {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
