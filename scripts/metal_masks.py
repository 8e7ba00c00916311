#!/usr/bin/env python3
"""List the masks on which a metal revision's wiring differs from its start layout, from
the routed DEFs of both: each net's wires and vias are compared as sets of shapes, and a
via counts on its cut layer and both metal layers."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"metal_masks: {message}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, flags=re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return match.group(1)


def via_layers_lef(paths):
    layers = {}
    for path in paths:
        via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                via = words[1]
                layers[via] = set()
            elif via and words[0:1] and words[0].upper() == "LAYER":
                layers[via].add(words[1].rstrip(";"))
            elif via and words[0:1] and words[0].upper() == "END" and len(words) > 1 and words[1] == via:
                via = None
    return layers


def via_layers_def(text):
    layers = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, flags=re.S | re.M)
    if not match:
        return layers
    for entry in match.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        found = set(re.findall(r"\+\s*RECT\s+(\S+)", entry))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if rule:
            found.update(rule.groups())
        layers[name.group(1)] = found
    return layers


def wiring(path):
    text = open(path).read()
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        items = set()
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)[1:]:
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", part)
            if not tokens:
                continue
            layer = tokens[0]
            x = y = None
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token[1:-1].split()
                    if len(values) == 4:
                        items.add(("rect", layer, x, y, *values))
                        continue
                    new_x = x if values[0] == "*" else values[0]
                    new_y = y if values[1] == "*" else values[1]
                    if x is not None:
                        items.add(("wire", layer, x, y, new_x, new_y))
                    x, y = new_x, new_y
                elif token in ("RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "+", "USE"):
                    if token in ("USE", "+"):
                        break
                    continue
                elif re.fullmatch(r"\d+", token):
                    continue
                else:
                    items.add(("via", token, x, y))
            if x is not None:
                items.add(("point", layer, x, y))
        nets[name.group(1)] = items
    return text, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    start_text, start = wiring(args.start)
    final_text, final = wiring(args.final)
    via_layers = via_layers_lef(args.lef)
    via_layers.update(via_layers_def(start_text))
    via_layers.update(via_layers_def(final_text))

    changed = {}
    nets_changed = 0
    for name in sorted(set(start) | set(final)):
        difference = start.get(name, set()) ^ final.get(name, set())
        layers = set()
        for item in difference:
            if item[0] == "via":
                if item[1] not in via_layers:
                    fail(f"via {item[1]} of net {name} is defined nowhere")
                layers.update(via_layers[item[1]])
            elif item[0] != "point":
                layers.add(item[1])
        if difference:
            nets_changed += 1
        for layer in layers:
            changed.setdefault(layer, set()).add(name)

    specials_equal = section(start_text, "SPECIALNETS", args.start) == section(final_text, "SPECIALNETS", args.final)
    print(f"metal_masks: {nets_changed} nets with changed wiring, special nets {'unchanged' if specials_equal else 'CHANGED'}")
    print(f"{'mask':<12}{'nets changed':>14}")
    for layer in sorted(changed):
        print(f"{layer:<12}{len(changed[layer]):>14}")
    if nets_changed == 0:
        fail("no wiring changed: the revision holds no patch")


if __name__ == "__main__":
    main()
