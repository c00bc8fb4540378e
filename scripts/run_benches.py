#!/usr/bin/env python3
"""Run testbench runs side by side and judge each from its log."""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def run_name(plusargs, top):
    words = [word.lstrip("+") for word in plusargs.split()]
    words = [word[len("test="):] if word.startswith("test=") else word for word in words]
    return ",".join(words) or top


def judge(log_path, simulator_status, message):
    if simulator_status != 0:
        return message or f"simulator status {simulator_status}"
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip() for line in log if line.strip()]
    except OSError as error:
        return f"no log ({error.strerror})"
    if any(line == "BENCH FAIL" for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return ""


def run_one(args, name, plusargs):
    log_path = os.path.join(args.out, f"{name}.log")
    command = [args.simulator, args.mode, log_path, args.top, args.files, *plusargs.split()]
    if args.period:
        command.append(f"+period_ns={args.period}")
    start = time.monotonic()
    result = subprocess.run(command, stderr=subprocess.PIPE, text=True)
    seconds = time.monotonic() - start
    message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
    return name, judge(log_path, result.returncode, message), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command: MODE LOG TOP FILE_LIST PLUSARGS")
    parser.add_argument("--mode", choices=["rtl", "gate"], required=True)
    parser.add_argument("--files", required=True, help="file list")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--period", help="core clock period in ns, added as +period_ns")
    parser.add_argument("--design", help="design.json, whose bench plusargs give the runs")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    runs = list(args.run)
    if args.design:
        with open(args.design) as design:
            runs += json.load(design)["bench"]["plusargs"]
    if not runs:
        runs = [""]
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(args, run_name(plusargs, args.top), plusargs), runs))

    failed = 0
    for name, problem, seconds in results:
        if problem:
            failed += 1
            print(f"FAIL  {name:<12} {seconds:6.1f} s  {problem}")
        else:
            print(f"PASS  {name:<12} {seconds:6.1f} s")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
