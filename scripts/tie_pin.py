#!/usr/bin/env python3
"""Copy a netlist with one pin of one cell tied to a constant."""

import argparse
import re
import sys


def plain(name):
    return name.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True, help="instance name, without Verilog escapes")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=["0", "1"], required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # cell instance: MASTER NAME ( ... );
    header = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.MULTILINE)
    target = plain(args.instance)
    for match in header.finditer(text):
        if plain(match.group(2)) == target:
            break
    else:
        sys.exit(f"tie_pin: no instance {target} in {args.netlist}")

    end = text.index(");", match.end())
    body = text[match.end():end]
    connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(args.pin))
    found = connection.search(body)
    if not found:
        sys.exit(f"tie_pin: {target} ({match.group(1)}) has no pin {args.pin}")
    body = body[:found.start()] + f".{args.pin}(1'b{args.value})" + body[found.end():]

    with open(args.out, "w") as out:
        out.write(text[:match.end()] + body + text[end:])
    print(f"tie_pin: {target} ({match.group(1)}) pin {args.pin} was {found.group(1).strip()}, now 1'b{args.value}")


if __name__ == "__main__":
    main()
