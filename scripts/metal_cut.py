#!/usr/bin/env python3
"""Choose, for each base net that the metal patch extends, whether its new branch starts at
the net's driver, and where it does, cut the driver's own via stack out of the net's wiring.

A base net that reaches Metal5 rises from its driver through a stack of short pieces on
Metal1 to Metal3 to a Metal4 piece under its Via4. The taps of the route script sit on a long
straight piece, which on such a net can lie at the far end of the trunk; a branch drawn back
from there to loads beside the driver runs the trunk's length again on Metal2 to Metal4, and
its Metal3 joins the far gates' Metal3, where it broke their antenna ratio. Where the new loads
lie nearer to the driver than to every long piece, the stack below the Metal4 piece is taken
out of the base net, the Metal4 piece becomes the tap, and the router draws the driver's pin,
the tap and the new loads as one net: the branch then leaves from the driver's own pin.

Writes the patched layout with those stacks cut out (the input of the route and of the
splice) and one line per such net: the net, the tap's layer and the centre line of its piece.
"""
import argparse
import re
import sys

LONG = 5000        # dbu: a straight piece at least this long takes a tap anywhere along it
REACH = 20000      # dbu: the stack lies within this distance of the driver's cell
MIN_TAP = 1000     # dbu: the Metal4 piece that becomes the tap is at least this long
# dbu: shapes this close are taken as joined. Wires and cuts are held as centre lines and
# points, and a patch beside a cut (offset from the cut's point) overlaps only its pads, which
# reach 0.145 um from the point; tracks lie 0.42 um apart or more.
JOIN = 150
TAP_LAYER = "Metal4"
STACK_LAYERS = {"Metal1", "Metal2", "Metal3"}
TAP_LAYERS = {"Metal2", "Metal3", "Metal4"}


def fail(message):
    sys.exit(f"metal_cut: {message}")


def read_lef(paths):
    """Cell sizes (dbu at 1000 per um) and output pins, by master."""
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    if start is None:
        fail(f"no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        fail(f"{name} section does not end")
    return start, end


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"


def parse_element(text, number):
    """One routing element of a net: ('wire', layer, box), ('rect', layer, box) or
    ('via', (bottom, top), box), the box on the layers that it connects."""
    match = re.match(rf"^(Metal\d|TopMetal\d)\s+{POINT}\s*(.*?)\s*;?\s*$", text)
    if not match:
        fail(f"line {number}: routing element not understood: {text}")
    layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    if rest == "":
        return ("wire", layer, (x, y, x, y))
    second = re.match(rf"^{POINT}$", rest)
    if second:
        x2 = x if second.group(1) == "*" else int(second.group(1))
        y2 = y if second.group(2) == "*" else int(second.group(2))
        return ("wire", layer, (min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
    rect = re.match(r"^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", rest)
    if rect:
        x1, y1, x2, y2 = (int(value) for value in rect.groups())
        return ("rect", layer, (x + x1, y + y1, x + x2, y + y2))
    via = re.match(r"^([Vv]ia(\d)\S*)$", rest)
    if via:
        cut = int(via.group(2))
        return ("via", (f"Metal{cut}", f"Metal{cut + 1}"), (x, y, x, y))
    fail(f"line {number}: routing element not understood: {text}")


def layers_of(element):
    return set(element[1]) if element[0] == "via" else {element[1]}


def touch(a, b, margin=0):
    return (a[0] - margin <= b[2] and b[0] - margin <= a[2] and
            a[1] - margin <= b[3] and b[1] - margin <= a[3])


def distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--extended", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    lines = open(args.patched).read().split("\n")
    extended = {name.strip() for name in open(args.extended) if name.strip()}

    start, end = section(lines, "COMPONENTS")
    places = {}
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"master {master} of {name} is not in the LEF files")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            places[name] = (master, (int(x), int(y), int(x) + width, int(y) + height))

    start, end = section(lines, "NETS")
    chosen = {}
    kept = {}
    number = start + 1
    while number < end:
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        last = number
        number += 1
        header = re.match(r"^\s*-\s+(\S+)", lines[first])
        if not header or header.group(1) not in extended:
            continue
        name = header.group(1)
        text = " ".join(lines[first:last + 1])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        driver = [inst for inst, pin in pins if inst in places and pin in outputs[places[inst][0]]]
        loads = [inst for inst, pin in pins if inst.startswith("spare_") and inst in places]
        if len(driver) != 1 or not loads:
            kept[name] = "no single cell driver"
            continue
        driver_box = places[driver[0]][1]
        load_x = sum((places[inst][1][0] + places[inst][1][2]) // 2 for inst in loads) // len(loads)
        load_y = sum((places[inst][1][1] + places[inst][1][3]) // 2 for inst in loads) // len(loads)

        elements = []   # (line number, element)
        for index in range(first, last + 1):
            match = re.match(r"^\s*(?:\+\s*ROUTED|NEW)\s+(.*)$", lines[index])
            if not match:
                if elements:
                    fail(f"line {index + 1}: net {name}: line not understood")
                continue
            elements.append((index, parse_element(match.group(1), index + 1)))

        # The driver's stack: from the Via1 cuts inside the driver's cell, through Metal1 to
        # Metal3 and the Via1 to Via3 cuts, to the Metal4 pieces on top of its Via3 cuts.
        stack = {position for position, (_, element) in enumerate(elements)
                 if element[0] == "via" and element[1][0] == "Metal1" and touch(element[2], driver_box)}
        if not stack:
            kept[name] = "no Via1 on the driver"
            continue
        frontier = list(stack)
        tops = set()
        while frontier:
            position = frontier.pop()
            element = elements[position][1]
            for other, (_, candidate) in enumerate(elements):
                if other in stack or other in tops or not touch(element[2], candidate[2], JOIN):
                    continue
                shared = layers_of(element) & layers_of(candidate)
                if element[0] == "via" and element[1][1] == TAP_LAYER:
                    shared &= {TAP_LAYER}
                    if shared and candidate[0] in ("wire", "rect"):
                        tops.add(other)
                    continue
                shared -= {TAP_LAYER}
                if not shared:
                    continue
                stack.add(other)
                frontier.append(other)
        reason = None
        if any(elements[p][1][0] == "via" and elements[p][1][1][0] == "Metal1" and not touch(elements[p][1][2], driver_box)
               for p in stack):
            reason = "the stack reaches another pin"
        elif any(distance(driver_box, elements[p][1][2][0], elements[p][1][2][1]) > REACH or
                 distance(driver_box, elements[p][1][2][2], elements[p][1][2][3]) > REACH for p in stack):
            reason = "the stack leaves the driver"
        elif len(tops) != 1:
            reason = f"{len(tops)} Metal4 pieces on the stack"
        else:
            top = elements[next(iter(tops))][1]
            if top[0] != "wire" or max(top[2][2] - top[2][0], top[2][3] - top[2][1]) < MIN_TAP:
                reason = "the Metal4 piece on the stack is too short for a tap"
        if reason is None:
            long_distance = None
            for position, (_, element) in enumerate(elements):
                if position in stack or element[0] != "wire" or element[1] not in TAP_LAYERS:
                    continue
                box = element[2]
                if max(box[2] - box[0], box[3] - box[1]) < LONG:
                    continue
                here = distance(box, load_x, load_y)
                if long_distance is None or here < long_distance:
                    long_distance = here
            driver_distance = distance(driver_box, load_x, load_y)
            if long_distance is not None and long_distance <= driver_distance:
                reason = f"a long piece lies {long_distance / 1000:.1f} um from the loads, the driver {driver_distance / 1000:.1f} um"
        if reason is not None:
            kept[name] = reason
            continue
        chosen[name] = (top[1], top[2], [elements[p][0] for p in stack], driver[0])

    # Cut the chosen stacks out; the first remaining element opens the wiring.
    out = []
    cut = {line for _, _, numbers, _ in chosen.values() for line in numbers}
    opening = {}
    for index, line in enumerate(lines):
        if index in cut:
            if re.match(r"^\s*\+\s*ROUTED\s", line):
                opening[index] = True
            if line.rstrip().endswith(";"):
                # The net ends on a cut line: the last kept line takes the end.
                for back in range(len(out) - 1, -1, -1):
                    if out[back].strip():
                        out[back] = out[back].rstrip() + " ;"
                        break
            continue
        if opening and re.match(r"^\s*NEW\s", line):
            line = re.sub(r"^(\s*)NEW\s", r"\1+ ROUTED ", line)
            opening.clear()
        out.append(line)
    open(args.out, "w").write("\n".join(out))
    with open(args.taps, "w") as file:
        for name, (layer, box, numbers, driver) in sorted(chosen.items()):
            file.write(f"{name} {layer} {box[0]} {box[1]} {box[2]} {box[3]} {driver} {len(numbers)}\n")
    for name, reason in sorted(kept.items()):
        print(f"metal_cut: {name} keeps its stack: {reason}")
    print(f"metal_cut: {len(chosen)} of {len(extended)} extended nets take their branch at the driver's pin")


if __name__ == "__main__":
    main()
