#!/usr/bin/env python3
"""Put the wiring of the nets that the metal patch touched, as the router drew it in the
scratch layout, into the patched layout, whose other nets keep the base's wiring. A tap's
wiring is added to the base net that it branches from."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"metal_splice: {message}")


def nets_section(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path}: no NETS section")
    entries = []
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if current is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                fail(f"{path}:{number + 1}: expected a net")
            current = [match.group(1), number, None]
        if line.rstrip().endswith(";"):
            current[2] = number
            entries.append(tuple(current))
            current = None
    if current is not None:
        fail(f"{path}: net {current[0]} does not end")
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = {name.strip() for name in open(args.touched) if name.strip()}
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")

    _, _, routed_entries = nets_section(routed, args.routed)
    wiring = {}
    for name, first, last in routed_entries:
        if name in touched:
            wiring[name] = routed[first:last + 1]
    missing = touched - set(wiring)
    if missing:
        fail(f"{len(missing)} touched nets are not in the routed layout, for example {sorted(missing)[0]}")
    unrouted = [name for name, lines in wiring.items()
                if not any("ROUTED" in line for line in lines) and sum(line.count("(") for line in lines) >= 2]
    if unrouted:
        fail(f"{len(unrouted)} touched nets have no wiring, for example {unrouted[0]}")

    branches = {}
    for line in open(args.taps):
        if not line.strip():
            continue
        tap, name = line.split()
        entry = next((routed[first:last + 1] for net, first, last in routed_entries if net == tap), None)
        if entry is None:
            fail(f"tap {tap} is not in the routed layout")
        text = "\n".join(entry).rstrip().rstrip(";")
        match = re.search(r"\+\s*ROUTED\s+(.*)$", text, flags=re.S)
        if not match:
            fail(f"tap {tap} has no wiring")
        branch = re.split(r"\n\s*\+\s*(?!ROUTED)", match.group(1))[0]
        branches[name] = "      NEW " + branch.strip()

    start, end, entries = nets_section(patched, args.patched)
    out = patched[:start + 1]
    replaced = 0
    position = start + 1
    for name, first, last in entries:
        out.extend(patched[position:first])
        if name in wiring:
            out.extend(wiring[name])
            replaced += 1
        elif name in branches:
            lines = patched[first:last + 1]
            if not any("ROUTED" in line for line in lines):
                fail(f"tapped net {name} has no wiring of its own")
            lines[-1] = lines[-1].rstrip()
            if not lines[-1].endswith(";"):
                fail(f"net {name} does not end its entry")
            lines[-1] = lines[-1][:-1].rstrip()
            out.extend([line for line in lines if line.strip()])
            out.append(branches.pop(name) + " ;")
        else:
            out.extend(patched[first:last + 1])
        position = last + 1
    out.extend(patched[position:])
    if replaced != len(touched):
        fail(f"{replaced} of {len(touched)} touched nets found in the patched layout")
    if branches:
        fail(f"tapped nets not in the patched layout: {sorted(branches)[:3]}")
    open(args.out, "w").write("\n".join(out))
    print(f"metal_splice: wiring of {replaced} nets taken from the scratch layout, branches added to {len(open(args.taps).read().split(chr(10))) - 1} nets")


if __name__ == "__main__":
    main()
