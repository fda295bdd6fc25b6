#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys
import time


# the stamp holds a SHA-256 of the input files' names and contents and of the
# command with its settings; dates are never read, so a stage rebuilt with the
# same result leaves the stages after it alone
def digest(inputs, command):
    total = hashlib.sha256()
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        content = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        total.update(f"{path}\0{content.hexdigest()}\n".encode())
    total.update(("command\0" + "\0".join(command)).encode())
    return total.hexdigest()


def run(command, log):
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "w") as record:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL)
        for line in iter(process.stdout.readline, b""):
            sys.stdout.buffer.write(line)
            sys.stdout.flush()
            record.write(line.decode(errors="replace"))
        return process.wait()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("stage: no command")

    inputs = [path for path in options.input if path]
    wanted = digest(inputs, command)
    if os.path.isfile(options.stamp) and all(os.path.isfile(path) for path in options.output):
        with open(options.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{options.name}: unchanged, kept")
                return 0

    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    start = time.monotonic()
    status = run(command, options.log)
    seconds = time.monotonic() - start
    if status != 0:
        print(f"{options.name}: failed with exit code {status} after {seconds:.0f} s, see {options.log}")
        return status
    missing = [path for path in options.output if not os.path.isfile(path)]
    if missing:
        print(f"{options.name}: finished without {' '.join(missing)}")
        return 1
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{options.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
