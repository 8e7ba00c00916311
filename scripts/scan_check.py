#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 8
BALANCE = 0.10
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
OTHER_FLOP = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class NetlistError(Exception):
    pass


# NETLIST READER
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = {}     # name -> (cell, {pin: [net, ...]})
        self.aliases = {}       # net -> net of an assign


def expand(name, left, right):
    step = 1 if right >= left else -1
    return [f"{name}[{bit}]" for bit in range(left, right + step, step)]


class Reader:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0
        self.ranges = {}

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        left = int(self.take())
        self.take(":")
        right = int(self.take())
        self.take("]")
        return left, right

    def expression(self):
        """Bits of a connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if re.match(r"^\d+'", token) or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token else 1
            return [f"'{token}"] * width
        name = token
        if self.peek() == "[":
            self.take("[")
            left = int(self.take())
            if self.peek() == ":":
                self.take(":")
                right = int(self.take())
                self.take("]")
                return expand(name, left, right)
            self.take("]")
            return [f"{name}[{left}]"]
        if name in self.ranges:
            return expand(name, *self.ranges[name])
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"expected 'module', found '{token}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.ranges = {}
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bits = None
                if self.peek() == "[":
                    bits = self.range()
                while True:
                    name = self.take()
                    if bits:
                        self.ranges[name] = bits
                    nets = expand(name, *bits) if bits else [name]
                    if token == "input":
                        module.inputs.update(nets)
                    elif token == "output":
                        module.outputs.update(nets)
                    separator = self.take()
                    if separator == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.aliases.update(zip(left, right))
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def pin_directions(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as model:
            text = model.read()
        for body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, declarations = body
            pins = set()
            for names in re.findall(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", declarations):
                pins.update(item.strip() for item in names.split(","))
            outputs[name] = pins
    return outputs


# TRACING
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        missing = set()
        for name, (cell, pins) in module.instances.items():
            if cell not in outputs:
                missing.add(cell)
                continue
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    for net in nets:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
        if missing:
            raise NetlistError(f"no simulation model for cells: {' '.join(sorted(missing))}")
        self.roots = {}

    def pin(self, instance, pin):
        nets = self.module.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise NetlistError(f"pin {pin} of {plain(instance)} is not one bit")
        return nets[0]

    def step_back(self, net):
        """Driver of a net through assigns: a port name, or (instance, cell, pin)."""
        seen = set()
        while net in self.module.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.module.aliases[net]
        if net in self.module.inputs:
            return net
        if net not in self.driver:
            return None
        instance, pin = self.driver[net]
        return instance, self.module.instances[instance][0], pin

    def root(self, net, through_gates):
        """Port at the root of a buffer tree, with the number of inversions, or the cell it stops at."""
        path = []
        inversions = 0
        while True:
            if (net, through_gates) in self.roots:
                port, parity = self.roots[net, through_gates]
                inversions += parity
                break
            path.append((net, inversions))
            source = self.step_back(net)
            if source is None:
                port, inversions = f"undriven net {net}", 0
                break
            if isinstance(source, str):
                port = source
                break
            instance, cell, _ = source
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = self.pin(instance, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin(instance, "CLK")
            else:
                port, inversions = f"{cell} {plain(instance)}", 0
                break
            if len(path) > 10000:
                raise NetlistError(f"buffer loop behind {net}")
        total = inversions
        for visited, before in path:
            self.roots[visited, through_gates] = (port, total - before)
        return port, total % 2

    def chain(self, index):
        """Flops from scan_in to scan_out, the scan_in port reached and the number of inversions."""
        net = f"scan_out[{index}]"
        flops = []
        members = set()
        inversions = 0
        for _ in range(len(self.module.instances) + 1):
            source = self.step_back(net)
            if source is None:
                raise NetlistError(f"chain {index}: net {net} has no driver")
            if isinstance(source, str):
                if not source.startswith("scan_in["):
                    raise NetlistError(f"chain {index}: reaches input port {source}")
                flops.reverse()
                return flops, source, inversions % 2
            instance, cell, pin = source
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = self.pin(instance, "A")
            elif SCAN_FLOP.match(cell) and pin == "Q":
                if instance in members:
                    raise NetlistError(f"chain {index}: loops at {plain(instance)}")
                members.add(instance)
                flops.append(instance)
                net = self.pin(instance, "SCD")
            else:
                raise NetlistError(f"chain {index}: passes through {cell} {plain(instance)} pin {pin}")
        raise NetlistError(f"chain {index}: buffer loop at {net}")


def planned_clocks(path):
    with open(path) as plan:
        match = re.search(r"^\s*set\s+scan_chain_clocks\s+\{([^}]*)\}", plan.read(), re.M)
    if not match:
        raise NetlistError(f"no scan_chain_clocks in {path}")
    return match.group(1).split()


def check_netlist(design, first_stage, plan):
    errors = []
    instances = design.module.instances
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    others = sorted(plain(name) for name, (cell, _) in instances.items()
                    if OTHER_FLOP.match(cell) and not SCAN_FLOP.match(cell))
    if not scan_flops:
        raise NetlistError("no scan flops in the netlist")
    if others:
        errors.append(f"{len(others)} flops or latches are not scan flops, such as {others[0]}")

    # clock and scan enable of every flop
    clock_of = {}
    wrong_clock = []
    for name in sorted(scan_flops):
        port, inverted = design.root(design.pin(name, "CLK"), through_gates=True)
        if port not in ("rx_clk", "hclk"):
            wrong_clock.append(f"{plain(name)} from {port}")
        clock_of[name] = port + (" inverted" if inverted else "")
    if wrong_clock:
        errors.append(f"{len(wrong_clock)} flop clocks do not come from a clock port, such as {wrong_clock[0]}")
    wrong_enable = []
    for name, (cell, pins) in sorted(instances.items()):
        if "SCE" in pins and (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)):
            port, inverted = design.root(design.pin(name, "SCE"), through_gates=False)
            if port != "scan_en" or inverted:
                wrong_enable.append(f"{plain(name)} from {port}{' inverted' if inverted else ''}")
    if wrong_enable:
        errors.append(f"{len(wrong_enable)} scan enables do not come from scan_en, such as {wrong_enable[0]}")

    # chains
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        flops, start, inverted = design.chain(index)
        clocks = sorted({clock_of[flop] for flop in flops})
        chains.append({"index": index, "flops": flops, "start": start, "inverted": inverted, "clocks": clocks})
        if start != f"scan_in[{index}]":
            errors.append(f"chain {index}: starts at {start}")
        if not flops:
            errors.append(f"chain {index}: holds no flop")
            continue
        if len(clocks) > 1:
            errors.append(f"chain {index}: mixes clocks {', '.join(clocks)}")
        elif plan and clocks != [plan[index]]:
            errors.append(f"chain {index}: on {clocks[0]}, planned on {plan[index]}")
        if fnmatch.fnmatchcase(plain(flops[-1]), first_stage):
            errors.append(f"chain {index}: ends on synchronizer first stage {plain(flops[-1])}")
        twice = on_chain & set(flops)
        if twice:
            errors.append(f"chain {index}: shares {len(twice)} flops with an earlier chain")
        on_chain |= set(flops)
    left_out = sorted(plain(name) for name in scan_flops - on_chain)
    if left_out:
        errors.append(f"{len(left_out)} scan flops are on no chain, such as {left_out[0]}")

    # balance for each clock
    lengths = defaultdict(list)
    for chain in chains:
        if len(chain["clocks"]) == 1:
            lengths[chain["clocks"][0]].append(len(chain["flops"]))
    for clock, values in sorted(lengths.items()):
        if min(values) == 0 or max(values) > (1 + BALANCE) * min(values):
            errors.append(f"chains on {clock}: lengths {min(values)} to {max(values)} differ by more than "
                          f"{BALANCE:.0%}")
    return chains, errors, len(scan_flops)


# SIMULATION
def simulate(chains, args, netlist, work, label):
    plusargs = [f"+seed={args.seed}"]
    for chain in chains:
        plusargs += [f"+length_{chain['index']}={len(chain['flops'])}",
                     f"+invert_{chain['index']}={chain['inverted']}"]
    command = shlex.split(args.simulator) + [os.path.abspath(args.testbench), os.path.abspath(netlist)] + \
        [os.path.abspath(path) for path in args.models] + plusargs
    log_path = os.path.join(work, f"{label}_sim.log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    lines = [line for line in text.splitlines() if line.startswith(("chain ", "scan shift:"))]
    summary = re.search(r"^scan shift: (\d+) passed, (\d+) failed$", text, re.M)
    print(f"simulation: {seconds:.0f} s, log {log_path}")
    for line in lines:
        print(f"  {line}")
    if result.returncode != 0 or not summary or int(summary.group(2)) != 0 or int(summary.group(1)) != CHAINS:
        tail = "\n".join(text.splitlines()[-15:])
        return [f"shift simulation failed (exit {result.returncode}), log {log_path}:\n{tail}"]
    return []


# SELF-TEST
def swap_scan_inputs(netlist, chains, copy):
    """A copy of the netlist with the scan inputs of two flops on different chains swapped."""
    first = chains[0]["flops"][len(chains[0]["flops"]) // 3]
    second = chains[1]["flops"][2 * len(chains[1]["flops"]) // 3]
    with open(netlist) as source:
        text = source.read()
    spans = []
    for instance in (first, second):
        match = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S | re.M)
        pin = re.search(r"\.SCD\((.*?)\)\s*[,)]", match.group(1) + ")", re.S)
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1)))
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    text = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
    with open(copy, "w") as target:
        target.write(text)
    return plain(first), plain(second)


def run(netlist, args, work, label):
    start = time.time()
    try:
        with open(netlist) as source:
            modules = Reader(source.read()).modules()
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        design = Design(modules[args.top], pin_directions(args.models))
        plan = planned_clocks(args.chain_clocks) if args.chain_clocks else None
        if plan is not None and len(plan) != CHAINS:
            raise NetlistError(f"{len(plan)} chain clocks planned in {args.chain_clocks}, {CHAINS} chains")
        chains, errors, flop_count = check_netlist(design, args.first_stage, plan)
    except (NetlistError, ValueError, OSError) as error:
        print(f"scan check: {netlist}: {error}")
        return None, [str(error)]
    print(f"netlist: {netlist}, {len(design.module.instances)} cells, {flop_count} scan flops, "
          f"read in {time.time() - start:.0f} s")
    print(f"{'chain':>5}  {'clock':<8} {'length':>6}  {'out':<8} first flop .. last flop")
    for chain in chains:
        clock = ",".join(chain["clocks"]) or "-"
        polarity = "inverted" if chain["inverted"] else "true"
        ends = f"{plain(chain['flops'][0])} .. {plain(chain['flops'][-1])}" if chain["flops"] else "-"
        print(f"{chain['index']:>5}  {clock:<8} {len(chain['flops']):>6}  {polarity:<8} {ends}")
    for error in errors:
        print(f"error: {error}")

    # Each chain is shifted even when a check above has failed, so that a report shows both.
    if all(chain["flops"] for chain in chains) and not args.no_simulation:
        failures = simulate(chains, args, netlist, work, label)
        for failure in failures:
            print(f"error: {failure}")
        errors += failures
    return chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ubr")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command line, the files follow")
    parser.add_argument("--first-stage", required=True, help="name pattern of synchronizer first stages")
    parser.add_argument("--chain-clocks", help="Tcl file that sets scan_chain_clocks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-simulation", action="store_true")
    parser.add_argument("--self-test", action="store_true",
                        help="also check a copy with two scan inputs swapped, which must fail")
    args = parser.parse_args()
    if not args.first_stage.strip():
        parser.error("the name pattern of synchronizer first stages is empty")
    os.makedirs(args.work, exist_ok=True)

    if not args.self_test:
        chains, errors = run(args.netlist, args, args.work, "netlist")
        if errors:
            print(f"scan check FAILED: {len(errors)} errors")
            return 1
        print("scan check passed")
        return 0

    # The copy must fail on its chains, not on a netlist that could not be read.
    print("self-test: chains of the original")
    chains, errors = run(args.netlist, argparse.Namespace(**{**vars(args), "no_simulation": True}), args.work,
                         "original")
    if chains is None or not all(chain["flops"] for chain in chains[:2]):
        print("self-test FAILED: the chains of the original could not be traced")
        return 1
    copy = os.path.join(args.work, "swapped.v")
    first, second = swap_scan_inputs(args.netlist, chains, copy)
    print(f"\nself-test: SCD of {first} (chain 0) and {second} (chain 1) swapped in {copy}")
    chains, errors = run(copy, args, args.work, "swapped")
    if chains is None or not errors:
        print("self-test FAILED: the swapped netlist " + ("could not be read" if chains is None else "passed"))
        return 1
    print(f"self-test passed: the swapped netlist failed with {len(errors)} errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
