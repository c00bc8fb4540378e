#!/usr/bin/env python3
"""Judge the timing-check violations of a timed simulation."""

import argparse
import re
import sys
from collections import Counter

SYNCHRONIZER = re.compile(r"\.meta(\$|\[|$)")


def lockup_loads(path):
    """Flops whose scan input comes from a lockup latch, so from another clock tree."""
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if len(words) == 4 and words[0].isdigit() and words[1].isdigit():
                chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
    loads = set()
    for entries in chains.values():
        entries.sort()
        for before, after in zip(entries, entries[1:]):
            if before[2] == "lockup":
                loads.add(after[1])
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations", help="lines of: time in ps, instance, check")
    parser.add_argument("--after-ns", type=float, default=0.0, help="violations before this time are not judged")
    parser.add_argument("--allow-synchronizers", action="store_true", help="first flops of synchronizers may violate")
    parser.add_argument("--allow-lockup-loads", metavar="CHAINS",
                        help="chain list; flops fed by a lockup latch may violate, since scan_en is low")
    parser.add_argument("--allow-queue-head-setup", metavar="PATTERN", nargs="+", default=[],
                        help="instances that sample a descriptor queue's head while it is written; "
                             "only their setup checks may fail")
    parser.add_argument("--allow-disabled-macros", metavar="PATTERN", nargs="+", default=[],
                        help="macro instances held disabled for the whole run; their checks may fail, "
                             "since the kit's model gates each of them on an enable that is low")
    args = parser.parse_args()

    loads = lockup_loads(args.allow_lockup_loads) if args.allow_lockup_loads else set()
    classes = Counter()
    unexpected = []
    with open(args.violations) as violations:
        for line in violations:
            time_ps, instance, check = line.split()
            if float(time_ps) < args.after_ns * 1000:
                classes["before the first reset ends"] += 1
            elif args.allow_synchronizers and SYNCHRONIZER.search(instance):
                classes["synchronizer first flop"] += 1
            elif instance in loads:
                classes["scan input fed by a lockup latch"] += 1
            elif any(re.search(pattern, instance) for pattern in args.allow_disabled_macros):
                classes["check of a macro held disabled"] += 1
            elif check == "setup" and any(re.search(pattern, instance) for pattern in args.allow_queue_head_setup):
                classes["setup where a queue's head is sampled while written"] += 1
            else:
                classes["unexpected"] += 1
                unexpected.append(f"{int(time_ps) / 1000:.3f} ns {check} {instance}")

    print(f"{sum(classes.values())} timing-check violations", end="")
    print("".join(f", {count} {name}" for name, count in sorted(classes.items())))
    for entry in unexpected[:20]:
        print(f"  {entry}")
    if unexpected:
        print(f"{len(unexpected)} violations outside the expected classes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
