#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: every file with its size and sha256."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff-report", help="report.json of the sign-off run whose inputs are compared")
    parser.add_argument("--signed", action="append", default=[], metavar="FILE=INPUT",
                        help="a packaged file and the sign-off input it was copied from")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [f"# hand-off manifest of {args.top}"]
    if changed:
        lines.append(f"# commit {commit}, DIRTY: {len(changed)} files differ from it or are not in it")
        lines += [f"#   {line.strip()}" for line in changed]
    else:
        lines.append(f"# commit {commit}, clean")

    # packaged copies of the sign-off's inputs against the hashes in its report
    mismatches = 0
    if args.signed:
        if not args.signoff_report or not os.path.isfile(args.signoff_report):
            lines.append(f"# sign-off report {args.signoff_report}: missing, inputs not compared")
            mismatches += len(args.signed)
        else:
            with open(args.signoff_report) as stream:
                report = json.load(stream)
            lines.append(f"# sign-off report {args.signoff_report}: verdict {report.get('verdict', 'unknown')}")
            for pair in args.signed:
                name, source = pair.split("=", 1)
                signed = report.get("inputs", {}).get(source)
                packaged = sha256(os.path.join(args.folder, name))
                if signed == packaged:
                    lines.append(f"#   {name} is the {source} that the sign-off read")
                else:
                    mismatches += 1
                    lines.append(f"#   {name} DIFFERS from the {source} that the sign-off read "
                                 f"(sha256 {signed or 'not recorded'})")

    lines.append("# sha256, bytes, file")
    out_path = os.path.abspath(args.out)
    count = 0
    total = 0
    for root, folders, files in os.walk(args.folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            if os.path.abspath(path) == out_path:
                continue
            size = os.path.getsize(path)
            lines.append(f"{sha256(path)}  {size:>11}  {os.path.relpath(path, args.folder)}")
            count += 1
            total += size

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {count} files, {total / 1e6:.1f} MB, commit {commit[:12]}{' (dirty)' if changed else ''}")
    if mismatches:
        print(f"manifest: {mismatches} packaged files differ from what the sign-off read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
