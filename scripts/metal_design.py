#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

COPIED = ("rtl", "model", "tb")
RUN_NAME = re.compile(r"[A-Za-z0-9_]+")


def fail(message):
    sys.exit(f"metal_design: {message}")


def moved(path, source):
    top = path.split("/", 1)[0]
    if top in COPIED:
        return f"{source}/{path}"
    return path


def move_paths(item, source):
    if isinstance(item, dict):
        return {key: move_paths(value, source) for key, value in item.items()}
    if isinstance(item, list):
        return [move_paths(value, source) for value in item]
    if isinstance(item, str):
        return moved(item, source)
    return item


def strings(item):
    if isinstance(item, dict):
        item = list(item.values())
    if isinstance(item, list):
        for value in item:
            yield from strings(value)
    elif isinstance(item, str):
        yield item


def bench_runs(path):
    if not os.path.exists(path):
        return []
    runs = []
    for number, line in enumerate(open(path), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if not RUN_NAME.fullmatch(name):
            fail(f"{path}:{number}: not a run name: {line.rstrip()!r}")
        if name in runs:
            fail(f"{path}:{number}: run {name} listed twice")
        runs.append(name)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl, model and tb")
    parser.add_argument("--runs", required=True, help="added bench runs, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    source = args.source.rstrip("/")
    metal = move_paths(json.load(open(args.design)), source)
    for path in strings(metal):
        if path.startswith(source + "/") and not os.path.exists(path):
            fail(f"{path}: not in the patched copy")

    plusargs = metal["bench"]["plusargs"]
    for name in bench_runs(args.runs):
        if f"+test={name}" in plusargs:
            fail(f"{args.runs}: run {name} is already a base run")
        plusargs.append(f"+test={name}")

    with open(args.output + ".tmp", "w") as out:
        json.dump(metal, out, indent=2)
        out.write("\n")
    os.replace(args.output + ".tmp", args.output)
    print(f"metal_design: {args.output}, {len(metal['files'])} RTL files, {len(plusargs)} bench runs")


if __name__ == "__main__":
    main()
