#!/usr/bin/env python3
"""Power windows of the bench runs, from the frames that the pin observer prints."""

import argparse
import sys

LINE_RATE_NIBBLES = 524
PACKET_MARKER = "a"
BUSY_SHARE = 0.95
FIRST_COUNTER = "0020"
LAST_COUNTER = "001e"
BIST_STATUS = "0005"


def read_log(path):
    spi = []
    frames = []
    figures = {}
    with open(path, errors="replace") as log:
        for line in log:
            words = line.split()
            if line.startswith("FIGURE "):
                figures[words[1]] = int(words[2])
            elif line.startswith("WINDOW spi "):
                spi.append({"end": int(words[2]), "kind": words[3], "address": words[4], "data": int(words[5], 16)})
            elif line.startswith("WINDOW frame "):
                frames.append({"side": words[2], "port": int(words[3]), "start": int(words[4]), "end": int(words[5]),
                               "nibbles": int(words[6]), "marker": words[7]})
    return spi, frames, figures


def event_lines(path, until):
    """Observer lines of events that end at or before until"""
    lines = []
    with open(path, errors="replace") as log:
        for line in log:
            words = line.split()
            if line.startswith("WINDOW spi ") and int(words[2]) <= until:
                lines.append(line.strip())
            elif line.startswith("WINDOW frame ") and int(words[5]) <= until:
                lines.append(line.strip())
    return lines


def overlap(frame, start, end):
    return max(0, min(frame["end"], end) - max(frame["start"], start))


def bist_window(path):
    spi, _, figures = read_log(path)
    for name in ("bist_busy_from_ns", "bist_busy_to_ns"):
        if name not in figures:
            sys.exit(f"power windows: {path} has no FIGURE {name}")
    start = figures["bist_busy_from_ns"] * 1000
    end = figures["bist_busy_to_ns"] * 1000

    # Both ends are the ends of BIST_STATUS reads that saw BUSY, to the nanosecond.
    for edge, name in ((start, "from"), (end, "to")):
        reads = [frame for frame in spi if frame["kind"] == "read" and frame["address"] == BIST_STATUS
                 and abs(frame["end"] - edge) < 1000]
        if len(reads) != 1 or not reads[0]["data"] & 1:
            sys.exit(f"power windows: no BIST_STATUS read with BUSY ends at bist_busy_{name}_ns")
    later = [frame for frame in spi if frame["kind"] == "read" and frame["address"] == BIST_STATUS and frame["end"] > end]
    if not later or later[0]["data"] & 1:
        sys.exit("power windows: the BIST_STATUS read after the window still sees BUSY")
    reads = [frame for frame in spi if frame["address"] == BIST_STATUS and start <= frame["end"] <= end]
    return start, end, f"{sum(frame['data'] & 1 for frame in reads)} BIST_STATUS reads with BUSY"


def idle_window(path):
    spi, frames, _ = read_log(path)
    firsts = [frame for frame in spi if frame["kind"] == "write" and frame["address"] == FIRST_COUNTER]
    if not firsts:
        sys.exit(f"power windows: {path} has no SPI write to {FIRST_COUNTER}")
    start = firsts[0]["end"]
    lasts = [frame for frame in spi if frame["kind"] == "write" and frame["address"] == LAST_COUNTER
             and frame["end"] > start]
    if not lasts:
        sys.exit(f"power windows: no SPI write to {LAST_COUNTER} after {start} ps")
    end = lasts[0]["end"]
    packets = [frame for frame in frames if frame["marker"] == PACKET_MARKER and overlap(frame, start, end) > 0]
    if packets:
        first = packets[0]
        sys.exit(f"power windows: idle window {start} to {end} ps holds a packet frame, "
                 f"{first['side']} {first['port']} from {first['start']} ps")
    writes = [frame for frame in spi if start < frame["end"] <= end]
    symbols = [frame for frame in frames if overlap(frame, start, end) > 0]
    return start, end, f"{len(writes)} SPI writes, no packet frame, {len(symbols)} control symbols"


def traffic_window(path):
    _, frames, _ = read_log(path)
    lanes = [(side, port) for side in ("rx", "tx") for port in range(4)]
    line_rate = {lane: [frame for frame in frames if (frame["side"], frame["port"]) == lane
                        and frame["marker"] == PACKET_MARKER and frame["nibbles"] == LINE_RATE_NIBBLES]
                 for lane in lanes}
    for lane, packets in line_rate.items():
        if not packets:
            sys.exit(f"power windows: no {LINE_RATE_NIBBLES}-nibble packet on {lane[0]} {lane[1]}")
    start = max(packets[0]["start"] for packets in line_rate.values())
    end = min(packets[-1]["end"] for packets in line_rate.values())
    if end <= start:
        sys.exit("power windows: the four links never carry line-rate packets at once")

    # every link, both ways, carries packets for nearly all of the window
    shares = []
    for lane in lanes:
        busy = sum(overlap(frame, start, end) for frame in frames
                   if (frame["side"], frame["port"]) == lane and frame["marker"] == PACKET_MARKER)
        share = busy / (end - start)
        if share < BUSY_SHARE:
            sys.exit(f"power windows: {lane[0]} {lane[1]} carries packets for {share:.1%} of the traffic window")
        shares.append(share)
    return start, end, f"packet strobes high for {min(shares):.1%} to {max(shares):.1%} of the window on all eight lanes"


def find(args):
    windows = [("bist", *bist_window(args.bist)), ("idle", *idle_window(args.traffic)),
               ("traffic", *traffic_window(args.traffic))]
    with open(args.out, "w") as out:
        out.write("# run from_ps to_ps log\n")
        for name, start, end, note in windows:
            source = args.bist if name == "bist" else args.traffic
            out.write(f"{name} {start} {end} {source}\n")
            print(f"{name:8s} {start / 1e6:10.3f} us to {end / 1e6:10.3f} us ({(end - start) / 1e6:.3f} us): {note}")
    return 0


def check(args):
    """The gate run must print the same frames as the RTL run up to the end of its window."""
    windows = {}
    with open(args.windows) as table:
        for line in table:
            if line.strip() and not line.startswith("#"):
                name, start, end, source = line.split()
                windows[name] = (int(start), int(end), source)
    if args.run not in windows:
        sys.exit(f"power windows: no window {args.run} in {args.windows}")
    start, end, source = windows[args.run]
    reference = event_lines(source, end)
    seen = event_lines(args.log, end)
    if seen != reference:
        for index, (left, right) in enumerate(zip(reference, seen)):
            if left != right:
                sys.exit(f"power windows: {args.log} departs from {source} at event {index}: '{right}', expected '{left}'")
        sys.exit(f"power windows: {args.log} has {len(seen)} events up to {end} ps, {source} has {len(reference)}")
    inside = [line for line in seen if int(line.split()[2 if line.startswith("WINDOW spi ") else 5]) >= start]
    print(f"{args.run}: gate run agrees with the RTL run, {len(seen)} events up to {end} ps, {len(inside)} inside the window")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find", help="windows from RTL logs")
    finder.add_argument("--bist", required=True)
    finder.add_argument("--traffic", required=True)
    finder.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="a gate log against the RTL log of its window")
    checker.add_argument("--windows", required=True)
    checker.add_argument("--run", required=True)
    checker.add_argument("--log", required=True)
    args = parser.parse_args()
    return find(args) if args.command == "find" else check(args)


if __name__ == "__main__":
    sys.exit(main())
