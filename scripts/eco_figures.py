#!/usr/bin/env python3
import argparse
import re
import sys

# The repair step names each hold cell it adds hold<N>. Synthesis never uses delay cells, so every
# delay cell in the layout is a hold cell too, whether hold or setup repair placed it.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap)")


def fail(message):
    sys.exit(f"eco_figures: {message}")


def read_sizes(lefs):
    sizes = {}
    kinds = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                kinds[macro] = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        fail(f"no cell sizes in {' '.join(lefs)}")
    return sizes, kinds


def read_components(path):
    components = {}
    inside = False
    count = None
    current = None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            count = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            current = match.group(1)
            components[current] = [match.group(2), None]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if place and current:
            components[current][1] = place.groups()[1:]
    if count is None or len(components) != count:
        fail(f"{path}: {len(components)} components read, the header says {count}")
    unplaced = [name for name, (_, place) in components.items() if place is None]
    if unplaced:
        fail(f"{path}: {len(unplaced)} components without a place, such as {unplaced[0]}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--eco", required=True, help="the ECO's routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-hold-pct", type=float, default=10.0)
    parser.add_argument("--max-moved-pct", type=float, default=2.0)
    args = parser.parse_args()

    sizes, kinds = read_sizes(args.lef)
    base = read_components(args.base)
    eco = read_components(args.eco)
    missing = sorted({master for master, _ in list(base.values()) + list(eco.values()) if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    # HOLD CELLS
    cells = {name: master for name, (master, _) in eco.items()
             if kinds.get(master) != "BLOCK" and not PHYSICAL_MASTER.match(master)}
    cell_area = sum(sizes[master] for master in cells.values())
    hold = [name for name, master in cells.items() if HOLD_NAME.match(name) or DELAY_MASTER.match(master)]
    hold_area = sum(sizes[cells[name]] for name in hold)
    hold_pct = 100.0 * hold_area / cell_area

    # MOVED CELLS
    # A start cell moves when its place or orientation changes or it is removed; fill is left out.
    placed = {name: place for name, (master, place) in base.items() if not PHYSICAL_MASTER.match(master)}
    moved = [name for name, place in placed.items() if name not in eco or eco[name][1] != place]
    macros_moved = [name for name in moved if kinds.get(base[name][0]) == "BLOCK"]
    moved_pct = 100.0 * len(moved) / len(placed)
    added = [name for name in cells if name not in base]
    resized = [name for name in cells if name in base and base[name][0] != cells[name]]

    print(f"cell area {cell_area:.1f} um2 in {len(cells)} cells")
    print(f"hold cells {len(hold)}, {hold_area:.1f} um2, {hold_pct:.2f}% of the cell area (at most {args.max_hold_pct}%)")
    print(f"cells added {len(added)}, resized {len(resized)}")
    print(f"start cells moved or removed {len(moved)} of {len(placed)}, {moved_pct:.3f}% (at most {args.max_moved_pct}%)")
    print(f"macros moved {len(macros_moved)}")
    failures = []
    if hold_pct >= args.max_hold_pct:
        failures.append(f"hold cells take {hold_pct:.2f}% of the cell area")
    if moved_pct > args.max_moved_pct:
        failures.append(f"{moved_pct:.3f}% of the start cells moved, such as {moved[0]}")
    if macros_moved:
        failures.append(f"macros moved: {', '.join(macros_moved)}")
    if failures:
        fail("; ".join(failures))
    print("eco_figures: pass")


if __name__ == "__main__":
    main()
