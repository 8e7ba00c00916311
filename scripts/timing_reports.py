#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile
import traceback
from collections import defaultdict

CORNER_ORDER = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
KINDS = ["SRAM input", "SRAM output to register", "scan path", "register to register", "port"]
REGIONS = ["channel W0", "channel W1", "channel E0", "channel E1", "canyon", "north band", "stack edge"]
FAMILIES = ["buf", "inv", "dly", "clock buffer", "clock gate", "flop", "logic gate", "SRAM output", "input port"]
REPORTS = ["hold", "transitions", "transition_list", "clocks"]
TREE_COLUMNS = ["clock", "corner", "sinks", "count", "min_ns", "mean_ns", "max_ns", "skew_ns"]
LEAD_COLUMNS = ["sram", "clock", "corner", "clock_pin_ns", "bank_registers", "bank_mean_ns", "lead_ns"]

# record: (fields after the record name, or None for at least one, indexes of numeric fields)
RECORDS = {
    "session": (3, []),
    "reports": (None, []),
    "region": (5, [1, 2, 3, 4]),
    "scan_pins": (None, []),
    "hold": (6, [1]),
    "hold_worst": (2, [0, 1]),
    "net": (5, [0]),
    "net_worst": (4, [1]),
    "nets_checked": (1, [0]),
    "sink": (6, [3, 4, 5]),
    "reader": (2, []),
    "time": (2, [1]),
    "end": (0, []),
}


class InputError(Exception):
    pass


class CheckFailed(Exception):
    pass


def corner_rank(corner):
    return CORNER_ORDER.index(corner) if corner in CORNER_ORDER else len(CORNER_ORDER)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")
    if value != value:
        raise InputError(f"{where}: '{text}' is no number")
    return value


# SESSION FILES
def read_session(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    session = {"path": path, "records": defaultdict(list)}
    ended = False
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if ended:
                raise InputError(f"{where}: text after the end record")
            fields = line.split("\t")
            name, values = fields[0], fields[1:]
            if name not in RECORDS:
                raise InputError(f"{where}: unknown line '{line[:80]}'")
            count, numeric = RECORDS[name]
            if (count is None and not values) or (count is not None and len(values) != count):
                raise InputError(f"{where}: {len(values)} fields in a '{name}' line")
            for index in numeric:
                values[index] = number(values[index], where)
            session["records"][name].append(values)
            ended = name == "end"
    if not ended:
        raise InputError(f"{path}: no end record, the session did not finish")
    records = session["records"]
    if len(records["session"]) != 1 or len(records["reports"]) != 1:
        raise InputError(f"{path}: needs exactly one session and one reports line")
    session["mode"], session["corner"], session["sdc"] = records["session"][0]
    session["reports"] = records["reports"][0]
    for report in session["reports"]:
        if report not in REPORTS:
            raise InputError(f"{path}: unknown report '{report}'")
    if [values[0] for values in records["region"]] != REGIONS[:-1]:
        raise InputError(f"{path}: the regions are not {', '.join(REGIONS[:-1])}")
    for kind, region in [(values[2], values[3]) for values in records["hold"]]:
        if kind not in KINDS or region not in REGIONS:
            raise InputError(f"{path}: unknown kind '{kind}' or region '{region}'")
    for values in records["hold"]:
        if values[0] != "removal" and not values[0].endswith("hold"):
            raise InputError(f"{path}: unknown check '{values[0]}'")
    for family, region in [(values[1], values[2]) for values in records["net"]]:
        if family not in FAMILIES or region not in REGIONS:
            raise InputError(f"{path}: unknown family '{family}' or region '{region}'")
    needed = {"hold": ["hold_worst"], "transitions": ["net_worst", "nets_checked"], "clocks": ["sink", "reader"]}
    for report in session["reports"]:
        for name in needed.get(report, []):
            if not records[name]:
                raise InputError(f"{path}: the {report} report has no '{name}' line")
    if "transitions" in session["reports"]:
        scopes = sorted(values[0] for values in records["net_worst"])
        if scopes != ["all", "core"] or records["nets_checked"][0][0] <= 0:
            raise InputError(f"{path}: the transition report is incomplete")
    if "hold" in session["reports"]:
        listed = len(records["hold"])
        if records["hold_worst"][0][1] != listed:
            raise InputError(f"{path}: {listed} hold lines, the session counted {records['hold_worst'][0][1]:.0f}")
    return session


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def slack_cell(slacks):
    return f"{len(slacks)} ({min(slacks):+.4f})" if slacks else "-"


def write_tsv(path, header, rows):
    with open(path, "w") as file:
        file.write("\t".join(header) + "\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")


# HOLD
def hold_reports(sessions, directory, threshold):
    rows = []
    for session in sessions:
        if "hold" not in session["reports"]:
            continue
        best = {}
        for check, slack, kind, region, endpoint, startpoint in session["records"]["hold"]:
            if endpoint not in best or slack < best[endpoint][1]:
                best[endpoint] = (check, slack, kind, region, endpoint, startpoint)
        for check, slack, kind, region, endpoint, startpoint in best.values():
            rows.append((session["corner"], session["mode"], check, slack, kind, region, endpoint, startpoint))
    rows.sort(key=lambda row: (corner_rank(row[0]), MODES.index(row[1]) if row[1] in MODES else 9, row[3], row[6]))
    write_tsv(os.path.join(directory, "hold_endpoints.tsv"),
              ["corner", "mode", "check", "slack_ns", "kind", "region", "endpoint", "startpoint"],
              [row[:3] + (f"{row[3]:.4f}",) + row[4:] for row in rows])

    groups = defaultdict(list)
    for corner, mode, check, slack, kind, region, endpoint, startpoint in rows:
        groups[(corner, mode, kind, region)].append(slack)
    flat = [key + (len(slacks), f"{min(slacks):.4f}") for key, slacks in sorted(
        groups.items(), key=lambda item: (corner_rank(item[0][0]), item[0][1], KINDS.index(item[0][2]),
                                          REGIONS.index(item[0][3])))]
    write_tsv(os.path.join(directory, "hold_summary.tsv"),
              ["corner", "mode", "kind", "region", "endpoints", "worst_ns"], flat)

    regions = [region for region in REGIONS if any(key[3] == region for key in groups)]
    header = ["corner", "mode", "kind"] + regions + ["all"]
    lines = []
    for session in sorted(sessions, key=lambda item: (corner_rank(item["corner"]), item["mode"])):
        if "hold" not in session["reports"]:
            continue
        corner, mode = session["corner"], session["mode"]
        kinds = [kind for kind in KINDS if any(key[:3] == (corner, mode, kind) for key in groups)]
        if not kinds:
            lines.append([corner, mode, "none", *["-"] * len(regions), "-"])
        for kind in kinds:
            entries = [groups.get((corner, mode, kind, region), []) for region in regions]
            lines.append([corner, mode, kind] + [slack_cell(entry) for entry in entries] +
                         [slack_cell(sum(entries, []))])
    worst = [[session["corner"], session["mode"], session["sdc"], f"{session['records']['hold_worst'][0][0]:+.4f}",
              f"{session['records']['hold_worst'][0][1]:.0f}"]
             for session in sorted(sessions, key=lambda item: (corner_rank(item["corner"]), item["mode"]))
             if "hold" in session["reports"]]
    boxes = [[name, f"{x1:.1f}", f"{y1:.1f}", f"{x2:.1f}", f"{y2:.1f}"]
             for name, x1, y1, x2, y2 in sessions[0]["records"]["region"]]
    text = (f"Hold endpoints below {threshold:g} ns: count (worst slack in ns)\n\n" + table(header, lines) +
            "\n\nWorst hold slack of each session\n\n" +
            table(["corner", "mode", "constraints", "worst_ns", "endpoints"], worst) +
            "\n\nRegions (um); the rest of the stacks' width below their top is the stack edge\n\n" +
            table(["region", "x from", "y from", "x to", "y to"], boxes) + "\n")
    with open(os.path.join(directory, "hold_summary.txt"), "w") as file:
        file.write(text)
    return text


# TRANSITIONS
def transition_reports(sessions, directory, slow_corner, low, high):
    listing = [session for session in sessions if "transition_list" in session["reports"]]
    if len(listing) != 1 or listing[0]["corner"] != slow_corner:
        raise InputError(f"the transition list must come from exactly one session at {slow_corner}")
    session = listing[0]
    rows = sorted(session["records"]["net"], key=lambda row: (-row[0], row[3]))
    write_tsv(os.path.join(directory, "transitions.tsv"), ["corner", "slew_ns", "family", "region", "net", "driver"],
              [[session["corner"], f"{slew:.4f}", family, region, net, driver]
               for slew, family, region, net, driver in rows])
    groups = defaultdict(list)
    for slew, family, region, net, driver in rows:
        groups[(family, region)].append(slew)
    regions = [region for region in REGIONS if any(key[1] == region for key in groups)]
    lines = []
    for family in FAMILIES:
        entries = [groups.get((family, region), []) for region in regions]
        if any(entries):
            lines.append([family] + [slew_cell(entry) for entry in entries] + [slew_cell(sum(entries, []))])
    if not lines:
        lines.append(["none"] + ["-"] * len(regions) + ["-"])
    write_tsv(os.path.join(directory, "transition_summary.tsv"), ["family", "region", "nets", "worst_ns"],
              [[family, region, len(slews), f"{max(slews):.4f}"] for (family, region), slews in sorted(groups.items())])
    worst = []
    for item in sorted(sessions, key=lambda item: (corner_rank(item["corner"]), item["mode"])):
        if "transitions" not in item["reports"]:
            continue
        for scope, slew, net, driver in sorted(item["records"]["net_worst"]):
            worst.append([item["corner"], item["mode"], "core nets" if scope == "core" else "all nets",
                          f"{slew:.3f}", net, driver])
    text = (f"Nets with a worst pin transition from {low:g} to {high:g} ns at {slow_corner} ({session['mode']} mode), "
            f"by driver family and region: count (worst in ns)\n\n" +
            table(["family"] + regions + ["all"], lines) +
            "\n\nWorst transition of each corner (core nets touch no port)\n\n" +
            table(["corner", "mode", "nets", "worst_ns", "net", "driver"], worst) + "\n")
    with open(os.path.join(directory, "transition_summary.txt"), "w") as file:
        file.write(text)
    return text


def slew_cell(slews):
    return f"{len(slews)} ({max(slews):.3f})" if slews else "-"


# CLOCKS
def bank_prefix(macro):
    at = macro.find(".u_bank")
    if at < 0:
        raise InputError(f"{macro}: no bank level in the instance name")
    return macro[:at + 1]


def clock_reports(sessions, directory):
    clocked = sorted([session for session in sessions if "clocks" in session["reports"]],
                     key=lambda item: corner_rank(item["corner"]))
    if not clocked:
        raise InputError("no session reported clock arrivals")
    summary = []
    leads = []
    for session in clocked:
        corner = session["corner"]
        sinks = defaultdict(dict)
        for clock, kind, pin, early, late, slew in session["records"]["sink"]:
            if kind not in ("register", "sram"):
                raise InputError(f"{session['path']}: unknown sink kind '{kind}'")
            sinks[(clock, kind)][pin] = ((early + late) / 2, slew)
        for (clock, kind), pins in sorted(sinks.items()):
            arrivals = [arrival for arrival, slew in pins.values()]
            slowest = max(pins, key=lambda pin: pins[pin][1])
            summary.append([clock, corner, "registers" if kind == "register" else "SRAM clock pins", len(pins),
                            f"{min(arrivals):.3f}", f"{sum(arrivals) / len(arrivals):.3f}", f"{max(arrivals):.3f}",
                            f"{max(arrivals) - min(arrivals):.3f}", f"{pins[slowest][1]:.3f}", slowest])
        readers = defaultdict(list)
        for macro, pin in session["records"]["reader"]:
            readers[macro].append(pin)
        for (clock, kind), pins in sorted(sinks.items()):
            if kind != "sram":
                continue
            registers = sinks.get((clock, "register"), {})
            for pin, (arrival, slew) in sorted(pins.items()):
                macro = pin.rsplit("/", 1)[0]
                prefix = bank_prefix(macro)
                bank = [registers[name][0] for name in registers if name.startswith(prefix)]
                missing = [name for name in readers.get(macro, []) if name not in registers]
                if missing:
                    raise InputError(f"{session['path']}: {missing[0]} takes {macro}'s read data "
                                     f"but has no {clock} arrival")
                read = [registers[name][0] for name in readers.get(macro, [])]
                if not bank or not read:
                    raise InputError(f"{session['path']}: {macro} has no registers on {clock}")
                bank_mean = sum(bank) / len(bank)
                read_mean = sum(read) / len(read)
                leads.append([macro, clock, corner, f"{arrival:.3f}", len(bank), f"{bank_mean:.3f}",
                              f"{bank_mean - arrival:.3f}", len(read), f"{read_mean:.3f}",
                              f"{read_mean - arrival:.3f}"])
    if not leads:
        raise InputError("no SRAM clock pin was reported")
    write_tsv(os.path.join(directory, "clock_summary.tsv"),
              ["clock", "corner", "sinks", "count", "min_ns", "mean_ns", "max_ns", "skew_ns", "worst_slew_ns",
               "worst_slew_pin"], summary)
    write_tsv(os.path.join(directory, "sram_lead.tsv"),
              ["sram", "clock", "corner", "clock_pin_ns", "bank_registers", "bank_mean_ns", "lead_ns",
               "read_registers", "read_mean_ns", "read_lead_ns"], leads)
    text = ("Clock arrival at the clock pins (mean of early and late arrival, ns)\n\n" +
            table(["clock", "corner", "sinks", "count", "min", "mean", "max", "max - min", "worst slew", "at"],
                  summary) +
            "\n\nSRAM clock lead: mean arrival of the bank's registers less the SRAM clock pin arrival (ns)\n\n" +
            table(["SRAM", "corner", "A_CLK", "bank registers", "mean", "lead", "read registers", "mean", "lead"],
                  [[row[0], row[2], row[3], row[4], row[5], row[6], row[7], row[8], row[9]] for row in leads]) + "\n")
    with open(os.path.join(directory, "clock_summary.txt"), "w") as file:
        file.write(text)
    return text


def session_times(sessions, directory):
    rows = []
    for session in sorted(sessions, key=lambda item: (item["mode"], corner_rank(item["corner"]))):
        steps = {step: seconds for step, seconds in session["records"]["time"]}
        if "load" not in steps or "total" not in steps:
            raise InputError(f"{session['path']}: no load or total time")
        rows.append([session["mode"], session["corner"], f"{steps['load']:.0f}", f"{steps['total']:.0f}"])
    text = "Session times (s)\n\n" + table(["mode", "corner", "loaded", "total"], rows) + "\n"
    with open(os.path.join(directory, "session_times.txt"), "w") as file:
        file.write(text)
    return text


def merge(args):
    sessions = [read_session(path) for path in args.sessions]
    seen = set()
    for session in sessions:
        key = (session["mode"], session["corner"])
        if key in seen:
            raise InputError(f"two sessions for {key[0]} at {key[1]}")
        seen.add(key)
    os.makedirs(args.report_dir, exist_ok=True)
    texts = [hold_reports(sessions, args.report_dir, args.hold_threshold),
             transition_reports(sessions, args.report_dir, args.slow_corner, args.transition_low,
                                args.transition_high),
             clock_reports(sessions, args.report_dir),
             session_times(sessions, args.report_dir)]
    print("\n".join(texts))


# CHECKS
def read_table(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as file:
        lines = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    if not lines or lines[0][:len(columns)] != columns:
        raise InputError(f"{path}: no header with {', '.join(columns)}")
    rows = []
    for index, fields in enumerate(lines[1:], 2):
        if len(fields) != len(lines[0]):
            raise InputError(f"{path}:{index}: {len(fields)} fields, the header has {len(lines[0])}")
        rows.append(dict(zip(lines[0], fields)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def check_lead(path, corner, low, high):
    rows = [row for row in read_table(path, LEAD_COLUMNS) if row["corner"] == corner]
    if not rows:
        raise InputError(f"{path}: no SRAM at {corner}")
    outside = []
    for row in rows:
        lead = number(row["lead_ns"], f"{path}: {row['sram']}")
        print(f"{row['sram']:36s} {corner}  lead {lead:+.3f} ns over {row['bank_registers']} bank registers")
        if not low <= lead <= high:
            outside.append(f"{row['sram']} {lead:+.3f} ns")
    if outside:
        raise CheckFailed(f"{len(outside)} of {len(rows)} SRAM clock leads at {corner} lie outside "
                          f"{low:g} to {high:g} ns: " + ", ".join(outside))
    print(f"PASS: every SRAM clock pin at {corner} leads its bank's registers by {low:g} to {high:g} ns")


def check_tree(path, corner, limits):
    rows = [row for row in read_table(path, TREE_COLUMNS) if row["corner"] == corner and row["sinks"] == "registers"]
    over = []
    for clock, (insertion_max, deviation_max) in sorted(limits.items()):
        found = [row for row in rows if row["clock"] == clock]
        if len(found) != 1:
            raise InputError(f"{path}: {len(found)} register rows of {clock} at {corner}, one expected")
        row = found[0]
        where = f"{path}: {clock}"
        low, mean, high = (number(row[key], where) for key in ("min_ns", "mean_ns", "max_ns"))
        if not low <= mean <= high:
            raise InputError(f"{where}: the mean {mean} lies outside {low} to {high}")
        deviation = max(high - mean, mean - low)
        print(f"{clock:8s} {corner}  {row['count']} registers  insertion {mean:.3f} ns (limit {insertion_max:g})  "
              f"furthest from the mean {deviation:.3f} ns (limit {deviation_max:g})")
        if mean > insertion_max:
            over.append(f"{clock} insertion {mean:.3f} ns")
        if deviation > deviation_max:
            over.append(f"{clock} register {deviation:.3f} ns from the mean")
    if over:
        raise CheckFailed(f"clock tree over its targets at {corner}: " + ", ".join(over))
    print(f"PASS: every clock tree within its insertion delay and spread targets at {corner}")


# SELF-TESTS
def doctor_lead(path, corner, lead, work, name):
    # Every lead at the corner is set inside the range, and with an outside lead the first one is moved out.
    rows = read_table(path, LEAD_COLUMNS)
    header = list(rows[0].keys())
    doctored = os.path.join(work, name)
    first = True
    with open(doctored, "w") as file:
        file.write("\t".join(header) + "\n")
        for row in rows:
            if row["corner"] == corner:
                row = dict(row, lead_ns=f"{lead[0] if first else lead[1]:.3f}")
                first = False
            file.write("\t".join(row[column] for column in header) + "\n")
    return doctored


def run_check(function, *arguments):
    try:
        function(*arguments)
    except CheckFailed as failure:
        print(f"FAIL: {failure}")
        return 1
    except InputError as error:
        print(f"ERROR: {error}")
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        return 2
    return 0


def self_test(label, cases):
    results = []
    for name, function, arguments, wanted in cases:
        print(f"\nself-test: {name}")
        results.append((name, run_check(function, *arguments), wanted))
    print()
    for name, code, wanted in results:
        print(f"self-test: {name}: exit {code}, expected {wanted}")
    bad = [name for name, code, wanted in results if code != wanted]
    if bad:
        print(f"self-test FAILED: {label}: " + ", ".join(bad))
        return 1
    print(f"self-test passed: {label}")
    return 0


def lead_self_test(args, work):
    inside = (args.min + args.max) / 2
    outside = args.max + 0.25
    passing = doctor_lead(args.table, args.corner, (inside, inside), work, "inside.tsv")
    failing = doctor_lead(args.table, args.corner, (outside, inside), work, "outside.tsv")
    return self_test("the lead check fails on one lead outside the range", [
        ("every lead inside the range", check_lead, (passing, args.corner, args.min, args.max), 0),
        (f"one lead at {outside:.3f} ns", check_lead, (failing, args.corner, args.min, args.max), 1),
        ("no table", check_lead, (os.path.join(work, "none.tsv"), args.corner, args.min, args.max), 2)])


def doctor_tree(path, clock, values, work, name):
    rows = read_table(path, TREE_COLUMNS)
    header = list(rows[0].keys())
    doctored = os.path.join(work, name)
    with open(doctored, "w") as file:
        file.write("\t".join(header) + "\n")
        for row in rows:
            if row["clock"] == clock and row["sinks"] == "registers":
                row = dict(row, **{column: f"{value:.3f}" for column, value in values.items()})
            file.write("\t".join(row[key] for key in header) + "\n")
    return doctored


def tree_self_test(args, work):
    limits = tree_limits(args.limit)
    clock = sorted(limits)[0]
    insertion_max, deviation_max = limits[clock]
    rows = [row for row in read_table(args.table, TREE_COLUMNS)
            if row["clock"] == clock and row["corner"] == args.corner and row["sinks"] == "registers"]
    if len(rows) != 1:
        raise SystemExit(f"{args.table}: no register row of {clock} at {args.corner} to doctor")
    low, mean, high = (number(rows[0][key], args.table) for key in ("min_ns", "mean_ns", "max_ns"))
    shift = insertion_max + 0.1 - mean
    late = doctor_tree(args.table, clock, {"min_ns": low + shift, "mean_ns": mean + shift, "max_ns": high + shift},
                       work, "late.tsv")
    spread = doctor_tree(args.table, clock, {"max_ns": mean + deviation_max + 0.1}, work, "spread.tsv")
    return self_test("the tree check fails on a late tree and on a register far from the mean", [
        (f"{clock} insertion {insertion_max + 0.1:.3f} ns", check_tree, (late, args.corner, limits), 1),
        (f"{clock} register {deviation_max + 0.1:.3f} ns after the mean", check_tree, (spread, args.corner, limits), 1),
        ("no table", check_tree, (os.path.join(work, "none.tsv"), args.corner, limits), 2)])


def tree_limits(entries):
    limits = {}
    for entry in entries:
        match = re.fullmatch(r"(\w+)=([0-9.]+),([0-9.]+)", entry)
        if not match:
            raise SystemExit(f"--limit {entry}: expected CLOCK=INSERTION,DEVIATION in ns")
        limits[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return limits


def merge_self_test(args, work):
    cases = []
    for damage in ("broken line", "truncated session"):
        folder = os.path.join(work, damage.replace(" ", "_"))
        os.makedirs(folder)
        copies = []
        for index, path in enumerate(args.sessions):
            copy = os.path.join(folder, f"{index}.tsv")
            shutil.copyfile(path, copy)
            copies.append(copy)
        with open(copies[0]) as file:
            lines = file.readlines()
        if damage == "broken line":
            lines.insert(len(lines) // 2, "hold\thold\t0.01x\tport\tcanyon\ta/D\tb/Q\n")
        else:
            lines = lines[:len(lines) // 2]
        with open(copies[0], "w") as file:
            file.writelines(lines)
        merged = argparse.Namespace(**dict(vars(args), sessions=copies, report_dir=os.path.join(folder, "reports")))
        cases.append((damage, merge, (merged,), 2))
    return self_test("the merge refuses a broken line and a truncated session", cases)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("merge")
    command.add_argument("--report-dir", required=True)
    command.add_argument("--hold-threshold", type=float, required=True)
    command.add_argument("--slow-corner", required=True)
    command.add_argument("--transition-low", type=float, required=True)
    command.add_argument("--transition-high", type=float, required=True)
    command.add_argument("--self-test", action="store_true",
                         help="merge a copy of the sessions with a broken line and a truncated file, which must fail")
    command.add_argument("sessions", nargs="+")
    command = commands.add_parser("lead")
    command.add_argument("--corner", required=True)
    command.add_argument("--min", type=float, required=True)
    command.add_argument("--max", type=float, required=True)
    command.add_argument("--self-test", action="store_true",
                         help="check a copy with one lead moved outside the range, which must fail")
    command.add_argument("table")
    command = commands.add_parser("tree")
    command.add_argument("--corner", required=True)
    command.add_argument("--limit", action="append", required=True, help="CLOCK=INSERTION,DEVIATION in ns: the mean arrival and the furthest register from it")
    command.add_argument("--self-test", action="store_true",
                         help="check copies with a late tree and a register far from the mean, which must fail")
    command.add_argument("table")
    args = parser.parse_args()

    if args.self_test:
        folder = args.report_dir if args.command == "merge" else os.path.dirname(os.path.abspath(args.table))
        os.makedirs(folder, exist_ok=True)
        with tempfile.TemporaryDirectory(prefix="selftest_", dir=folder) as work:
            test = {"merge": merge_self_test, "lead": lead_self_test, "tree": tree_self_test}
            return test[args.command](args, work)
    if args.command == "merge":
        return run_check(merge, args)
    if args.command == "lead":
        return run_check(check_lead, args.table, args.corner, args.min, args.max)
    return run_check(check_tree, args.table, args.corner, tree_limits(args.limit))


if __name__ == "__main__":
    sys.exit(main())
