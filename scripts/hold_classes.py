#!/usr/bin/env python3
"""Hold paths and hold buffers of a layout, counted by path class."""

import argparse
import collections
import csv


def read_paths(name):
    with open(name) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="hold_paths.tcl table of the failing ends")
    parser.add_argument("--cell-paths", help="hold_paths.tcl table of the ends that hold buffers feed")
    parser.add_argument("--cells", help="hold buffers with the ends they feed")
    args = parser.parse_args()

    failing = collections.Counter()
    worst = {}
    for row in read_paths(args.paths):
        key = (row["scene"], row["class"])
        failing[key] += 1
        worst[key] = min(worst.get(key, float("inf")), float(row["slack"]))
    print(f"{'scene':12s} {'class':16s} {'ends':>5s} {'worst':>8s}")
    for key in sorted(failing):
        print(f"{key[0]:12s} {key[1]:16s} {failing[key]:5d} {worst[key]:8.3f}")
    if not failing:
        print("no hold path fails")

    if args.cells and args.cell_paths:
        # a buffer takes the class of the end it feeds whose slack is least
        end_class = {}
        for row in read_paths(args.cell_paths):
            slack = float(row["slack"])
            if row["endpoint"] not in end_class or slack < end_class[row["endpoint"]][0]:
                end_class[row["endpoint"]] = (slack, row["class"])
        cells = collections.Counter()
        with open(args.cells) as file:
            for line in file:
                name, master, *ends = line.rstrip("\n").split("\t")
                ends = " ".join(ends).split()
                known = [end_class[end] for end in ends if end in end_class]
                cells[min(known)[1] if known else "into_logic"] += 1
        print(f"\n{'hold buffers by class':22s} {'count':>6s}")
        for name, count in cells.most_common():
            print(f"{name:22s} {count:6d}")
        print(f"{'total':22s} {sum(cells.values()):6d}")


if __name__ == "__main__":
    main()
