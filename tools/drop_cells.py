"""Copies a Verilog netlist without the instances whose names begin with a prefix. A scan
chain that runs through such a flop is joined round it, from the net on its SCD to the loads
of its Q, so that no pin is left on a net without a driver. The equivalence check pairs
registers one to one, and spare flops have no partner in the synthesized netlist."""
import re
import sys

source, prefix, target = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"^[ \t]*\w+[ \t]+\\?" + re.escape(prefix) + r"\S*[ \t]*\([^;]*?\);[ \t]*\n", re.M)
dropped = pattern.findall(text)
if not dropped:
    sys.exit(f"no instance named {prefix}* in {source}")
text = pattern.sub("", text)

# SCAN CHAINS ROUND THE DROPPED FLOPS
net = r"(\\\S+ |[A-Za-z_][\w$]*)"
bypass = {}
for statement in dropped:
    output = re.search(r"\.Q\(\s*" + net + r"\s*\)", statement)
    scan_in = re.search(r"\.SCD\(\s*" + net + r"\s*\)", statement)
    if output and scan_in:
        bypass[output.group(1)] = scan_in.group(1)
for name in list(bypass):
    seen = {name}
    while bypass[name] in bypass:
        if bypass[name] in seen:
            sys.exit(f"a loop of dropped flops at {name}")
        seen.add(bypass[name])
        bypass[name] = bypass[bypass[name]]
if bypass:
    names = {name.strip(): source_net for name, source_net in bypass.items()}
    alternatives = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    text = re.sub(r"\(\s*(" + alternatives + r")\s*\)", lambda match: "(" + names[match.group(1)] + ")", text)
open(target, "w").write(text)
print(f"drop_cells: {len(dropped)} instances named {prefix}* left out of {target}, {len(bypass)} flops bypassed in the chains")
