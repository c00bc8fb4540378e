#!/usr/bin/env python3
"""Release 2.1's own targets against release 2.0, from two power reports and
the reset survey: idle power, sustained-traffic power, reset-tree buffers, and
the BIST run as the largest load."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="power report folder of the earlier release")
parser.add_argument("--after", required=True, help="power report folder of this release")
parser.add_argument("--reset-chains", required=True, help="reset survey report of this release")
parser.add_argument("--idle-ratio-max", type=float, required=True)
parser.add_argument("--traffic-ratio-max", type=float, required=True)
parser.add_argument("--reset-buffers-max", type=int, required=True)
args = parser.parse_args()


def total(folder, run):
    path = os.path.join(folder, f"{run}.json")
    if not os.path.isfile(path):
        sys.exit(f"release targets: FAILED, no {path}")
    with open(path) as file:
        return json.load(file)["total_mw"]


def reset_buffers(path):
    if not os.path.isfile(path):
        sys.exit(f"release targets: FAILED, no {path}")
    count = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["source"]:
                column = fields.index("buffers")
                count = 0
            elif count is not None and line.startswith("deepest sink"):
                break
            elif count is not None and fields:
                count += int(fields[column])
    if count is None:
        sys.exit(f"release targets: FAILED, no source table in {path}")
    return count


before = {run: total(args.before, run) for run in ("bist", "idle", "traffic")}
after = {run: total(args.after, run) for run in ("bist", "idle", "traffic")}
buffers = reset_buffers(args.reset_chains)

rows = [
    ("idle power", f"{after['idle']:.3f} mW", f"at most {args.idle_ratio_max:.2f} x {before['idle']:.3f} mW",
     after["idle"] <= args.idle_ratio_max * before["idle"]),
    ("sustained-traffic power", f"{after['traffic']:.3f} mW",
     f"at most {args.traffic_ratio_max:.2f} x {before['traffic']:.3f} mW",
     after["traffic"] <= args.traffic_ratio_max * before["traffic"]),
    ("reset-tree buffers", f"{buffers}", f"at most {args.reset_buffers_max}", buffers <= args.reset_buffers_max),
    ("BIST run the largest load", f"{after['bist']:.3f} mW",
     f"above idle {after['idle']:.3f} and traffic {after['traffic']:.3f} mW",
     after["bist"] > after["idle"] and after["bist"] > after["traffic"]),
]

failed = 0
print(f"{'target':28s} {'measured':>12s}  bound")
for name, measured, bound, met in rows:
    print(f"{name:28s} {measured:>12s}  {bound}  {'met' if met else 'MISSED'}")
    failed += not met
print(f"BIST {before['bist']:.3f} -> {after['bist']:.3f} mW, idle {before['idle']:.3f} -> {after['idle']:.3f} mW, "
      f"traffic {before['traffic']:.3f} -> {after['traffic']:.3f} mW (this report's method)")
if failed:
    print(f"release targets: FAILED, {failed} of {len(rows)} missed")
    sys.exit(1)
print(f"release targets: all {len(rows)} met")
