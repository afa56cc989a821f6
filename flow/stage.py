#!/usr/bin/env python3
"""Flow stage runner"""
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Run a flow stage when the content of its inputs has changed.",
                                 usage="%(prog)s LEVEL STAGE [--inputs ...] [--outputs ...] [--fail-on ...] -- COMMAND")
parser.add_argument("level")
parser.add_argument("stage")
parser.add_argument("--inputs", nargs="+", default=[], help="files or globs whose content the stage depends on")
parser.add_argument("--outputs", nargs="+", default=[], help="files that the stage writes")
parser.add_argument("--fail-on", nargs="+", default=[], help="patterns that fail the stage when its log shows them")
split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]
if not command:
    parser.error("give the stage's command after --")

build = os.path.join("build", args.level)
logs = os.path.join(build, "logs")
os.makedirs(logs, exist_ok=True)
stamp = os.path.join(build, args.stage + ".sha256")
log = os.path.join(logs, args.stage + ".log")
label = f"{args.level} {args.stage}"

# hash the command and the content of every input
digest = hashlib.sha256(" ".join(command).encode())
for pattern in args.inputs:
    paths = sorted(glob.glob(pattern))
    if not paths:
        sys.exit(f"{label}: input {pattern} is missing")
    for path in paths:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
digest = digest.hexdigest()

# skip a stage whose inputs are unchanged
if all(os.path.exists(path) for path in args.outputs) and os.path.exists(stamp):
    with open(stamp) as handle:
        if handle.read().strip() == digest:
            print(f"{label}: up to date", flush=True)
            sys.exit(0)

print(f"{label}: running, log in {log}", flush=True)
if os.path.exists(stamp):
    os.remove(stamp)
start = time.time()
with open(log, "w") as handle:
    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
seconds = time.time() - start

if result.returncode != 0:
    with open(log, errors="replace") as handle:
        tail = handle.readlines()[-30:]
    sys.stdout.write("".join(tail))
    sys.exit(f"{label}: failed after {seconds:.0f} s")
with open(log, errors="replace") as handle:
    faults = [line for line in handle if any(re.search(pattern, line) for pattern in args.fail_on)]
if faults:
    sys.stdout.write("".join(faults[:20]))
    sys.exit(f"{label}: the log shows {len(faults)} faults")
missing = [path for path in args.outputs if not os.path.exists(path)]
if missing:
    sys.exit(f"{label}: finished without writing {' '.join(missing)}")

with open(stamp, "w") as handle:
    handle.write(digest + "\n")
with open(os.path.join(build, "times.csv"), "a") as handle:
    handle.write(f"{args.stage},{seconds:.0f}\n")
print(f"{label}: done in {seconds:.0f} s", flush=True)
