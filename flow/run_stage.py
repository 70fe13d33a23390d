#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_stage.py
# Runs a flow stage when its inputs' content changes
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

# Tool messages that mean a constraint or query matched nothing
UNMATCHED = re.compile(r"\[WARNING STA-03(49|51|54|61|63|66)\]")


def digest(paths, variables, command):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"run_stage: input {path} is missing")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    for name in variables:
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    total.update(" ".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    if "--" not in sys.argv:
        sys.exit("run_stage: the command follows --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    stamp = arguments.outputs[0] + ".sum"
    current = digest(arguments.inputs, arguments.variables, command)
    outputs_exist = all(os.path.isfile(path) for path in arguments.outputs)
    if outputs_exist and os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == current:
                print(f"{arguments.stage}: inputs unchanged, kept")
                return 0

    for path in arguments.outputs + [stamp]:
        if os.path.isfile(path):
            os.remove(path)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    print(f"{arguments.stage}: running, log in {arguments.log}", flush=True)

    start = time.time()
    unmatched = []
    with open(arguments.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            if UNMATCHED.search(line):
                unmatched.append(line.rstrip())
        status = process.wait()
        log.write(f"stage {arguments.stage} took {time.time() - start:.0f} s\n")

    if status != 0:
        sys.exit(f"{arguments.stage}: failed with status {status}, see {arguments.log}")
    if unmatched:
        for line in unmatched[:20]:
            print(line)
        sys.exit(f"{arguments.stage}: {len(unmatched)} queries matched nothing, see {arguments.log}")
    missing = [path for path in arguments.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{arguments.stage}: did not write {' '.join(missing)}")

    with open(stamp, "w") as stream:
        stream.write(current + "\n")
    print(f"{arguments.stage}: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
