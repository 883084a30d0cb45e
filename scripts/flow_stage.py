#!/usr/bin/env python3
"""Flow stage runner with content hashes"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(args):
    total = hashlib.sha256()
    total.update(args.name.encode())
    for value in args.value:
        total.update(b"value\0" + value.encode() + b"\0")
    for path in sorted(set(args.input)):
        if not os.path.isfile(path):
            sys.exit(f"flow_stage: {args.name}: input {path} is missing")
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        total.update(f"file\0{os.path.relpath(path, args.root)}\0{content}\0".encode())
    for path in args.after:
        if not os.path.isfile(path):
            sys.exit(f"flow_stage: {args.name}: earlier stage stamp {path} is missing")
        with open(path, "rb") as handle:
            total.update(b"after\0" + handle.read())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--output", required=True, help="database that the stage writes")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--after", action="append", default=[], help="stamp of an earlier stage")
    parser.add_argument("--value", action="append", default=[], help="setting that changes the result")
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--times", help="file that collects stage run times")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # Compare the inputs with the stamp beside the database
    stamp = args.output + ".inputs"
    wanted = digest(args)
    if os.path.isfile(args.output) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"flow_stage: {args.name}: inputs unchanged ({wanted[:12]}), skipped")
                return 0

    # Run the stage and record the hash only on success
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"flow_stage: {args.name}: running", flush=True)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        print(f"flow_stage: {args.name}: failed after {elapsed:.0f} s", flush=True)
        return result.returncode
    if not os.path.isfile(args.output):
        print(f"flow_stage: {args.name}: finished but {args.output} is missing")
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"flow_stage: {args.name}: done in {elapsed:.0f} s", flush=True)
    if args.times:
        with open(args.times, "a") as handle:
            handle.write(f"{args.name} {elapsed:.0f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
