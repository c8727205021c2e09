#!/usr/bin/env python3
"""Check the clock crossings of a routed nextpnr-ecp5 run against the crossing table."""

import argparse
import collections
import json
import re
import sys

try:
    import re._parser as regex_parser
except ImportError:
    import sre_parse as regex_parser

PRESENCE = ("required", "optional")
LOG_TOLERANCE_NS = 0.011
FLIP_FLOP = "TRELLIS_FF"
IO_CELLS = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")


def clock_name(event):
    name = re.sub(r"^posedge\s+", "", event.strip())
    name = re.sub(r"\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name)


def load_table(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as problem:
        raise SystemExit(f"crossing_check: cannot read table {path}: {problem}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path} line {number}"
        if len(fields) != 7:
            raise SystemExit(f"crossing_check: {where}: expected 7 tab-separated fields, found {len(fields)}")
        source, destination, endpoint, structure, bound, presence, reason = fields
        try:
            bound_ns = float(bound)
        except ValueError:
            raise SystemExit(f"crossing_check: {where}: bound '{bound}' is not a number")
        if bound_ns <= 0 or presence not in PRESENCE or not structure.strip() or not reason.strip():
            raise SystemExit(f"crossing_check: {where}: needs a positive bound, required|optional, "
                             f"a structure and a reason")
        try:
            patterns = [re.compile(text) for text in (source, destination, endpoint)]
        except re.error as problem:
            raise SystemExit(f"crossing_check: {where}: bad pattern: {problem}")
        if not spelt_out(endpoint):
            raise SystemExit(f"crossing_check: {where}: endpoint '{endpoint}' can match names it does not spell out; "
                             f"name the receiving registers with literals, alternatives and index ranges only")
        rows.append({"line": number, "source": patterns[0], "destination": patterns[1], "endpoint": patterns[2],
                     "structure": structure, "bound": bound_ns, "required": presence == "required"})
    if not rows:
        raise SystemExit(f"crossing_check: {path} holds no crossings")
    return rows


# A row names its receiving registers exactly: literals, alternatives and character ranges, so that every
# name it accepts is written in the table. A wildcard such as "u_sdram_controller[.].*" would let a new path
# into any register of the unit pass under the row's structure.
def spelt_out(pattern):
    def finite(items):
        for operator, argument in items:
            kind = str(operator)
            if kind in ("LITERAL", "AT"):
                continue
            if kind == "IN" and all(str(member) in ("LITERAL", "RANGE") for member, _ in argument):
                continue
            if kind == "SUBPATTERN" and finite(argument[-1]):
                continue
            if kind == "BRANCH" and all(finite(branch) for branch in argument[1]):
                continue
            return False
        return True
    return finite(regex_parser.parse(pattern))


def rows_for(rows, pair):
    return [row for row in rows if row["source"].search(pair[0]) and row["destination"].search(pair[1])]


def rows_for_endpoint(rows, pair, name):
    return [row for row in rows_for(rows, pair) if row["endpoint"].fullmatch(name)]


# RTL names of the routed cells
# Synthesis names a flip-flop after whatever net it drives at the end, so the table never sees that name. The
# synthesis rule puts the RTL register of every flip-flop into its rtl_register attribute, in the hdlname form
# of Yosys (instance path and register separated by spaces), and nextpnr keeps it. I/O cells are named after
# their pad or buffer instance, and other hard cells after the RTL instance in their hdlname.
def read_netlist(path, failures):
    try:
        modules = json.load(open(path))["modules"]
        cells = {}
        for module in modules.values():
            cells.update(module["cells"])
        return cells
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as problem:
        failures.append(("no_section", f"cannot read the cells of netlist {path}: {problem}"))
        return None


def rtl_name(cell, cells):
    """RTL name of a routed cell, or None and the reason it has none."""
    entry = cells.get(cell)
    if entry is None:
        return None, "disagree", "is not in the routed netlist"
    kind = entry.get("type")
    attributes = entry.get("attributes", {})
    if kind == FLIP_FLOP:
        name = str(attributes.get("rtl_register", "")).strip()
        if not name:
            return None, "unnamed", "is a flip-flop without an rtl_register attribute"
        return ".".join(name.split()), None, None
    if kind in IO_CELLS:
        return re.sub(r"(\$tr_io)?(\$IOL)?$", "", cell), None, None
    instance = str(attributes.get("hdlname", "")).strip()
    if instance:
        return ".".join(instance.split()), None, None
    return None, "unnamed", f"is a {kind} cell without an RTL instance name"


def shown(cell, cells):
    name = rtl_name(cell, cells)[0]
    return f"{name} ({cell})" if name and name != cell else cell


# Pad paths of I/O-cell registers. nextpnr does not time a path between a pad and its IOLOGIC register, so
# with the pad paths given (pin_paths.py, which also checks that every expected register sits in its I/O
# cell), these rows are bounded by the pad paths alone, and no path that nextpnr reports can belong to them.
PIN_STRUCTURES = ("pin input", "pin output")


def is_pin_row(row):
    return row["structure"] in PIN_STRUCTURES


# routed crossings from the log
# nextpnr prints the Max delay block twice, after placement and after routing. Only the block after
# "Routing complete." describes the routed design.
MAX_DELAY = re.compile(r"^\w+: Max delay (.+?)\s+->\s+(.+?)\s*:\s*(-?[0-9]+(?:\.[0-9]+)?) ns\s*$")
PATH_HEADER = re.compile(r"^\w+: Critical path report for cross-domain path '([^']+)' -> '([^']+)':\s*$")


def read_log(path, failures):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as problem:
        failures.append(("no_section", f"cannot read log {path}: {problem}"))
        return None
    routed = [index for index, line in enumerate(lines) if re.match(r"^\w+: Routing complete\.\s*$", line)]
    if not routed:
        failures.append(("no_routing", f"{path} has no 'Routing complete.' line, so it is not a routed run"))
        return None

    delays = {}
    headers = set()
    for number, line in enumerate(lines[routed[-1] + 1:], routed[-1] + 2):
        if "Max delay" in line:
            match = MAX_DELAY.match(line)
            if not match:
                failures.append(("unparsed", f"{path} line {number}: cannot read '{line.strip()}'"))
                continue
            pair = (clock_name(match.group(1)), clock_name(match.group(2)))
            delays[pair] = max(delays.get(pair, 0.0), float(match.group(3)))
        elif "cross-domain path" in line:
            match = PATH_HEADER.match(line)
            if not match:
                failures.append(("unparsed", f"{path} line {number}: cannot read '{line.strip()}'"))
                continue
            headers.add((clock_name(match.group(1)), clock_name(match.group(2))))
    if not delays:
        failures.append(("no_section", f"{path} has no Max delay lines after routing"))
    if headers != set(delays):
        for pair in sorted(headers ^ set(delays)):
            failures.append(("disagree", f"{pair[0]} -> {pair[1]} is in only one of the Max delay lines and the "
                                         f"cross-domain path reports of {path}"))
    return delays


# routed crossings from the report
def read_report(path, failures):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as problem:
        failures.append(("no_section", f"cannot read report {path}: {problem}"))
        return None, None
    missing = [section for section in ("critical_paths", "detailed_net_timings") if section not in report]
    for section in missing:
        failures.append(("no_section", f"report {path} has no '{section}' section"))
    if missing:
        return None, None

    worst = {}
    for entry in report["critical_paths"]:
        try:
            pair = (clock_name(entry["from"]), clock_name(entry["to"]))
            steps = entry["path"]
            delay = sum(float(step["delay"]) for step in steps)
            endpoint = steps[-1]["to"]["cell"]
            start = steps[0]["from"]["cell"]
        except (KeyError, IndexError, TypeError, ValueError):
            failures.append(("unparsed", f"report {path}: cannot read a critical path entry"))
            continue
        if pair[0] == pair[1] and pair[0] != "<async>":
            continue
        worst[pair] = {"delay": delay, "start": start, "endpoint": endpoint,
                       "levels": sum(1 for step in steps if step.get("type") == "logic")}
    return worst, report["detailed_net_timings"]


def endpoint_crossings(nets, failures):
    """Crossing endpoints of the detailed report, as (pair, cell, port, delay or None)."""
    # The report names one launch clock per net, the first of its sink timings. A net reached from several
    # launch clocks lists an endpoint once per launch, and then its delays cannot be told apart, so we keep
    # only its endpoint names.
    found = []
    for net in nets:
        try:
            start = clock_name(net["event"])
            endpoints = [(entry["cell"], entry["port"], clock_name(entry["event"]), max(entry["delay"]))
                         for entry in net["endpoints"]]
        except (KeyError, TypeError, ValueError):
            failures.append(("unparsed", f"cannot read detailed timing of net {net.get('net', '?')}"))
            continue
        counts = collections.Counter((cell, port) for cell, port, _, _ in endpoints)
        shared = any(count > 1 for count in counts.values())
        for cell, port, end, delay in endpoints:
            if end != start:
                found.append(((start, end), cell, port, None if shared else delay))
    return found


def read_pin_paths(path, failures):
    """Pad paths of I/O-cell registers from pin_paths.py, which nextpnr does not report."""
    try:
        entries = json.load(open(path))
        return [{"pair": (entry["source"], entry["destination"]), "endpoint": entry["endpoint"],
                 "kind": entry["kind"], "delay": float(entry["delay"])} for entry in entries]
    except (OSError, ValueError, KeyError, TypeError) as problem:
        failures.append(("no_section", f"cannot read pin paths {path}: {problem}"))
        return None


def check_pin_paths(entries, rows, out, failures):
    print(f"\n{'source':<22} {'destination':<22} {'routed':>7} {'bound':>7} {'margin':>7}  I/O-cell register, result",
          file=out)
    for entry in entries:
        pair = entry["pair"]
        pad = re.sub(r"\$IOL$", "", entry["endpoint"])
        owners = rows_for_endpoint(rows, pair, pad)
        name = f"{pad} {entry['kind']}"
        if not rows_for(rows, pair):
            failures.append(("unlisted", f"{pair[0]} -> {pair[1]} ({name}, {entry['delay']:.2f} ns) is not in the "
                                         f"crossing table"))
            print(f"{pair[0]:<22} {pair[1]:<22} {entry['delay']:7.2f} {'-':>7} {'-':>7}  {name}, UNLISTED", file=out)
            continue
        if not owners:
            failures.append(("endpoint", f"{pair[0]} -> {pair[1]}: {name}, which no row of the pair names"))
            print(f"{pair[0]:<22} {pair[1]:<22} {entry['delay']:7.2f} {'-':>7} {'-':>7}  {name}, UNLISTED ENDPOINT",
                  file=out)
            continue
        bound = min(row["bound"] for row in owners)
        result = "pass"
        if entry["delay"] > bound:
            result = "OVER BOUND"
            failures.append(("over_bound", f"{pair[0]} -> {pair[1]}: {entry['delay']:.2f} ns at {name} over the "
                                           f"{bound:.3f} ns bound ({owners[0]['structure']})"))
        print(f"{pair[0]:<22} {pair[1]:<22} {entry['delay']:7.2f} {bound:7.3f} {bound - entry['delay']:7.2f}  "
              f"{name}, {result}", file=out)


def check(report_path, log_path, netlist_path, rows, out, pin_paths_path=None):
    failures = []
    pin_entries = []
    if pin_paths_path:
        pin_entries = read_pin_paths(pin_paths_path, failures)
        if pin_entries is None:
            return failures
    cells = read_netlist(netlist_path, failures)
    delays = read_log(log_path, failures)
    worst, nets = read_report(report_path, failures)
    if cells is None or delays is None or worst is None:
        return failures

    # log and report must describe the same run
    for pair in sorted(set(delays) | set(worst)):
        if pair not in delays or pair not in worst:
            failures.append(("disagree", f"{pair[0]} -> {pair[1]} is in only one of the log and the report"))
        elif abs(delays[pair] - worst[pair]["delay"]) > LOG_TOLERANCE_NS:
            failures.append(("disagree", f"{pair[0]} -> {pair[1]}: log says {delays[pair]:.2f} ns, report "
                                         f"{worst[pair]['delay']:.3f} ns"))

    # worst path of every clock pair
    # nextpnr reports only the worst path of a pair, so that path is held to the tightest bound of every row
    # of the pair.
    print(f"{'source':<22} {'destination':<22} {'routed':>7} {'bound':>7} {'margin':>7}  structure at worst "
          f"endpoint, result", file=out)
    # With pad paths given, the pin rows are left out of that bound: their registers are in I/O cells, which
    # nextpnr does not time, and a reported path that ends at a pin row's endpoint alone fails.
    for pair in sorted(worst):
        path = worst[pair]
        where = f"{shown(path['start'], cells)} -> {shown(path['endpoint'], cells)}"
        matching = rows_for(rows, pair)
        if not matching:
            failures.append(("unlisted", f"{pair[0]} -> {pair[1]} ({path['delay']:.2f} ns, {where}) is not in the "
                                         f"crossing table"))
            print(f"{pair[0]:<22} {pair[1]:<22} {path['delay']:7.2f} {'-':>7} {'-':>7}  UNLISTED", file=out)
            continue
        timed = [row for row in matching if not (pin_paths_path and is_pin_row(row))]
        bound = min(row["bound"] for row in (timed or matching))
        name, tag, problem = rtl_name(path["endpoint"], cells)
        owners = rows_for_endpoint(rows, pair, name) if name else []
        structure = owners[0]["structure"] if owners else "no listed structure"
        result = []
        if not name:
            result.append("UNNAMED ENDPOINT")
            failures.append((tag, f"{pair[0]} -> {pair[1]}: worst path ends at {path['endpoint']}, which {problem}"))
        elif not owners:
            result.append("UNLISTED ENDPOINT")
            failures.append(("endpoint", f"{pair[0]} -> {pair[1]}: worst path ends at {shown(path['endpoint'], cells)}, "
                                         f"which no row of the pair names"))
        elif pin_paths_path and all(is_pin_row(row) for row in owners):
            result.append("PIN REGISTER OUTSIDE I/O CELL")
            failures.append(("not_in_io", f"{pair[0]} -> {pair[1]}: nextpnr timed the worst path to "
                                          f"{shown(path['endpoint'], cells)}, a pin row's endpoint, so its register "
                                          f"is not in the I/O cell"))
        if path["delay"] > bound:
            result.append("OVER BOUND")
            failures.append(("over_bound", f"{pair[0]} -> {pair[1]}: {path['delay']:.2f} ns over the "
                                           f"{bound:.3f} ns bound ({structure}, {path['levels']} levels, {where})"))
        print(f"{pair[0]:<22} {pair[1]:<22} {path['delay']:7.2f} {bound:7.3f} {bound - path['delay']:7.2f}  "
              f"{structure}, {', '.join(result) or 'pass'}", file=out)

    # every crossing endpoint of the detailed report
    crossings = endpoint_crossings(nets, failures)
    per_row = collections.defaultdict(lambda: [0, None])
    registers = collections.defaultdict(set)
    unattributed = 0
    for pair, cell, port, delay in crossings:
        matching = rows_for(rows, pair)
        name, tag, problem = rtl_name(cell, cells)
        if not matching:
            failures.append(("unlisted", f"{pair[0]} -> {pair[1]} reaches {shown(cell, cells)}.{port} and is not in "
                                         f"the crossing table"))
            continue
        if not name:
            failures.append((tag, f"{pair[0]} -> {pair[1]} reaches {cell}.{port}, which {problem}"))
            continue
        owners = rows_for_endpoint(rows, pair, name)
        if not owners:
            failures.append(("endpoint", f"{pair[0]} -> {pair[1]} reaches {name} ({cell}.{port}), which no row of "
                                         f"the pair names"))
            continue
        if pin_paths_path and all(is_pin_row(row) for row in owners):
            failures.append(("not_in_io", f"{pair[0]} -> {pair[1]} reaches {name} ({cell}.{port}), a pin row's "
                                          f"endpoint that nextpnr timed, so its register is not in the I/O cell"))
            continue
        row = min(owners, key=lambda candidate: candidate["bound"])
        per_row[row["line"]][0] += 1
        registers[row["line"]].add(name)
        if delay is None:
            unattributed += 1
            continue
        if per_row[row["line"]][1] is None or delay > per_row[row["line"]][1]:
            per_row[row["line"]][1] = delay
        if delay > row["bound"]:
            failures.append(("over_bound", f"{pair[0]} -> {pair[1]}: {delay:.2f} ns at {name} ({cell}.{port}) over "
                                           f"the {row['bound']:.3f} ns bound ({row['structure']})"))

    print(f"\n{'line':>4} {'endpoints':>9} {'worst':>7} {'bound':>7}  structure: registers reached", file=out)
    for row in rows:
        count, delay = per_row.get(row["line"], [0, None])
        shown_delay = f"{delay:7.2f}" if delay is not None else f"{'-':>7}"
        reached = ", ".join(sorted(registers[row["line"]])) or "none"
        print(f"{row['line']:>4} {count:>9} {shown_delay} {row['bound']:7.3f}  {row['structure']}: {reached}",
              file=out)
    flops = [entry for entry in cells.values() if entry.get("type") == FLIP_FLOP]
    named = sum(1 for entry in flops if str(entry.get("attributes", {}).get("rtl_register", "")).strip())
    print(f"{len(crossings)} crossing endpoints, {unattributed} on nets with several launch clocks "
          f"(named only, delay covered by the worst path of the pair); {named} of {len(flops)} flip-flops of the "
          f"netlist carry an RTL register name", file=out)

    if pin_paths_path:
        check_pin_paths(pin_entries, rows, out, failures)

    # rows that must appear
    pairs = set(worst) | {entry["pair"] for entry in pin_entries}
    for row in rows:
        present = any(row["source"].search(pair[0]) and row["destination"].search(pair[1]) for pair in pairs)
        if row["required"] and not present:
            failures.append(("absent", f"table line {row['line']} ({row['structure']}) is required but its "
                                       f"clock pair is not in the report"))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same run (nextpnr --write)")
    parser.add_argument("--table", default="constraints/crossings.tsv")
    parser.add_argument("--pin-paths", help="pad paths of I/O-cell registers written by pin_paths.py --json")
    args = parser.parse_args()

    rows = load_table(args.table)
    failures = check(args.report, args.log, args.netlist, rows, sys.stdout, args.pin_paths)
    for tag, text in failures:
        print(f"crossing_check: [{tag}] {text}")
    print(f"crossing_check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
