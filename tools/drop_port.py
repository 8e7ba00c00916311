"""Copies a Verilog netlist with one port of the top module turned into an inner wire."""
import re
import sys

source, port, top, target = sys.argv[1:5]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{top} has no port {port}")
kept = ", ".join(name for name in ports if name and name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"\1wire\2" + port + ";", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output declaration of {port} in {source}")
open(target, "w").write(text)
