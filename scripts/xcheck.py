#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def simulate(args, label, plusargs):
    os.makedirs(args.work, exist_ok=True)
    command = shlex.split(args.simulator) + [os.path.abspath(path) for path in
                                             [args.testbench, args.netlist] + args.models] + plusargs
    log_path = os.path.join(args.work, f"{label}_sim.log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    print(f"{label}: simulation {time.time() - start:.0f} s, exit {result.returncode}, log {log_path}")
    report = [line for line in text.splitlines()
              if re.match(r"(ID read|control outputs|xcheck):|  \S", line)]
    for line in report:
        print(f"  {line}")
    samples = re.search(r"^control outputs: (\d+) samples, (\d+) with X or Z$", text, re.M)
    summary = re.search(r"^xcheck: (\d+) passed, (\d+) failed$", text, re.M)
    if not samples or not summary:
        print("\n".join(text.splitlines()[-15:]))
        return None, None
    return int(samples.group(2)), result.returncode == 0 and summary.group(2) == "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command line, the files follow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="run with both resets never asserted instead, which must fail on X")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        print(f"xcheck FAILED: no netlist {args.netlist}")
        return 1

    if not args.self_test:
        unknown, passed = simulate(args, "netlist", [])
        if passed is None:
            print("xcheck FAILED: the simulation did not finish")
            return 1
        if not passed:
            print(f"xcheck FAILED: {unknown} samples with X or Z, or a wrong ID read")
            return 1
        print("xcheck passed")
        return 0

    # The run must end and find X, so that a compile error cannot pass as a failure.
    unknown, passed = simulate(args, "no_reset", ["+no_reset"])
    if passed is None or passed or not unknown:
        print("self-test FAILED: the run without reset " + ("did not finish" if passed is None else "found no X"))
        return 1
    print(f"self-test passed: the run without reset failed with {unknown} samples with X or Z")
    return 0


if __name__ == "__main__":
    sys.exit(main())
