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
    dimensions = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                kinds[macro] = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                dimensions[macro] = (float(words[1]), float(words[3].rstrip(";")))
                sizes[macro] = dimensions[macro][0] * dimensions[macro][1]
    if not sizes:
        fail(f"no cell sizes in {' '.join(lefs)}")
    return sizes, kinds, dimensions


def read_units(path):
    for line in open(path):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    fail(f"{path}: no UNITS DISTANCE MICRONS")


# FLOORPLAN REGIONS
# Each stack's first and second bank pair face across a channel; the canyon lies between the
# stacks below their top, and the north band above it. The rest is the stacks' edge.
def floorplan_regions(components, kinds, dimensions, units, halo):
    boxes = []
    for name, (master, place) in components.items():
        if kinds.get(master) == "BLOCK":
            x, y = int(place[0]) / units, int(place[1]) / units
            width, height = dimensions[master]
            boxes.append((x, y, x + width, y + height))
    if len(boxes) != 10:
        fail(f"{len(boxes)} macros found, not 10")
    middle = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    regions = []
    reach = {}
    for side, letter in (("west", "W"), ("east", "E")):
        stack = sorted((box for box in boxes if ((box[0] + box[2]) / 2 < middle) == (side == "west")), key=lambda box: box[1])
        if len(stack) != 5:
            fail(f"the {side} stack holds {len(stack)} macros, not 5")
        x1 = min(box[0] for box in stack) - halo
        x2 = max(box[2] for box in stack) + halo
        reach[side] = (x1, x2)
        for pair in (0, 1):
            regions.append((f"channel {letter}{pair}", x1, stack[2 * pair][3], x2, stack[2 * pair + 1][1]))
    top = max(box[3] for box in boxes)
    regions.append(("canyon", reach["west"][1], float("-inf"), reach["east"][0], top))
    regions.append(("north band", float("-inf"), top, float("inf"), float("inf")))

    def region(x, y):
        for name, x1, y1, x2, y2 in regions:
            if x1 <= x < x2 and y1 <= y < y2:
                return name
        return "stack edge"
    return region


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
    parser.add_argument("--halo", type=float, default=10.0, help="the macros' halo in um")
    args = parser.parse_args()

    sizes, kinds, dimensions = read_sizes(args.lef)
    base = read_components(args.base)
    eco = read_components(args.eco)
    missing = sorted({master for master, _ in list(base.values()) + list(eco.values()) if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    # HOLD CELLS
    cells = {name: master for name, (master, _) in eco.items()
             if kinds.get(master) != "BLOCK" and not PHYSICAL_MASTER.match(master)}
    cell_area = sum(sizes[master] for master in cells.values())
    hold = [name for name, master in cells.items()
            if not name.startswith("spare_") and (HOLD_NAME.match(name) or DELAY_MASTER.match(master))]
    hold_names = set(hold)
    hold_area = sum(sizes[cells[name]] for name in hold)
    hold_pct = 100.0 * hold_area / cell_area

    # MOVED CELLS
    # A start cell moves when its place or orientation changes or it is removed; fill is left out.
    placed = {name: place for name, (master, place) in base.items() if not PHYSICAL_MASTER.match(master)}
    moved = [name for name, place in placed.items() if name not in eco or eco[name][1] != place]
    macros_moved = [name for name in moved if kinds.get(base[name][0]) == "BLOCK"]
    spares_moved = [name for name in moved if name.startswith("spare_")]
    spares_resized = [name for name in placed if name.startswith("spare_") and name in eco and eco[name][0] != base[name][0]]
    moved_pct = 100.0 * len(moved) / len(placed)
    added = [name for name in cells if name not in base]
    resized = [name for name in cells if name in base and base[name][0] != cells[name]]

    # WHERE THE CHANGES LANDED
    units = read_units(args.eco)
    region = floorplan_regions(eco, kinds, dimensions, units, args.halo)
    landed = {}
    for name in added + resized:
        x, y = (int(value) / units for value in eco[name][1][:2])
        kind = "hold cell" if name in hold_names else "other"
        key = (region(x, y), "added" if name in added else "resized", kind)
        landed[key] = landed.get(key, 0) + 1

    print(f"cell area {cell_area:.1f} um2 in {len(cells)} cells")
    print(f"hold cells {len(hold)}, {hold_area:.1f} um2, {hold_pct:.2f}% of the cell area (at most {args.max_hold_pct}%)")
    print(f"cells added {len(added)}, resized {len(resized)}")
    print(f"start cells moved or removed {len(moved)} of {len(placed)}, {moved_pct:.3f}% (at most {args.max_moved_pct}%)")
    print(f"macros moved {len(macros_moved)}")
    print(f"spares moved, removed or resized {len(spares_moved) + len(spares_resized)}")
    for (place, change, kind), count in sorted(landed.items()):
        print(f"landed {place}: {count} {kind}s {change}")
    failures = []
    if hold_pct >= args.max_hold_pct:
        failures.append(f"hold cells take {hold_pct:.2f}% of the cell area")
    if moved_pct > args.max_moved_pct:
        failures.append(f"{moved_pct:.3f}% of the start cells moved, such as {moved[0]}")
    if macros_moved:
        failures.append(f"macros moved: {', '.join(macros_moved)}")
    if spares_moved or spares_resized:
        failures.append(f"spares moved, removed or resized: {', '.join((spares_moved + spares_resized)[:5])}")
    if failures:
        fail("; ".join(failures))
    print("eco_figures: pass")


if __name__ == "__main__":
    main()
