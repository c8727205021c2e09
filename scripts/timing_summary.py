#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 timing report against the clock targets."""

import argparse
import json
import os
import re
import sys

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing"

# Timing database groups that hold the hold times of each packed cell type. We take the largest hold
# time of the group, which is at least the figure nextpnr uses for any one pin.
HOLD_GROUPS = {
    "TRELLIS_FF": "SLOGICB",
    "TRELLIS_COMB": "SDPRAME",
    "TRELLIS_RAMW": "SDPRAME",
    "IOLOGIC": "IOLOGIC:",
    "SIOLOGIC": "IOLOGIC:",
    "DP16KD": "DP16KD:",
    "MULT18X18D": "MULT18X18D:",
}

# nextpnr versions whose post-route timing analysis was seen to run the hold check and log its violations
# (runs/hold_check.rst)
HOLD_CHECKED_VERSIONS = ("nextpnr-0.11.1",)


def clock_name(name):
    name = re.sub(r"^(posedge|negedge)\s+", "", name)
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name)
    return re.sub(r"\$eclk\d+_\d+$", "", name)


def load_targets(path):
    targets = []
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[3] not in ("fabric", "iologic"):
            raise SystemExit(f"timing_summary: {path} line {number}: expected domain, MHz, pattern, fabric|iologic")
        targets.append({"domain": fields[0], "mhz": float(fields[1]), "pattern": re.compile(fields[2]),
                        "paths": fields[3]})
    if not targets:
        raise SystemExit(f"timing_summary: {path} holds no targets")
    return targets


def log_constraints(path):
    found = {}
    if not path:
        return found
    for line in open(path, errors="replace"):
        match = re.search(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", line) or \
            re.search(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", line)
        if not match:
            continue
        if line.find("constraining") >= 0:
            net, mhz = match.group(1), match.group(2)
        else:
            mhz, net = match.group(1), match.group(2)
        found[clock_name(net)] = float(mhz)
    return found


def hold_times_ns(speed):
    cells = json.load(open(os.path.join(TRELLIS_TIMING, f"speed_{speed}", "cells.json")))
    times = {}
    for cell_type, group in HOLD_GROUPS.items():
        holds = [max(entry["hold"]) for name, entries in cells.items() if name == group or
                 (group.endswith(":") and name.startswith(group))
                 for entry in entries if entry.get("type") == "SetupHold"]
        if not holds:
            raise SystemExit(f"timing_summary: no hold figures for {cell_type} ({group}) in the Trellis timing database")
        times[cell_type] = max(holds) / 1000.0
    return times


def hold_log(log_path, version_path):
    """Hold violations that nextpnr logged after routing, and failures if the log cannot show the check ran."""
    failures = []
    violations = []
    try:
        version = open(version_path).read().strip() if version_path else ""
    except OSError as problem:
        version = ""
        failures.append(f"hold check not shown to have run: cannot read the nextpnr version: {problem}")
    if version_path and not any(known in version for known in HOLD_CHECKED_VERSIONS):
        failures.append(f"hold check not shown to have run: nextpnr version '{version or 'missing'}' is not one "
                        f"whose hold check was seen to run ({', '.join(HOLD_CHECKED_VERSIONS)})")
    if not version_path:
        failures.append("hold check not shown to have run: no nextpnr version given")
    try:
        lines = open(log_path, errors="replace").read().splitlines() if log_path else []
    except OSError as problem:
        return violations, failures + [f"cannot read log {log_path}: {problem}"]
    routed = [index for index, line in enumerate(lines) if re.match(r"^\w+: Routing complete\.\s*$", line)]
    if not routed:
        return violations, failures + ["hold check not shown to have run: the log has no 'Routing complete.' line"]
    after = lines[routed[-1] + 1:]
    if not any(re.match(r"^\w+: (Critical path report for |Max frequency for clock )", line) for line in after):
        failures.append("hold check not shown to have run: no timing report after 'Routing complete.'")
    counted = None
    for number, line in enumerate(after, routed[-1] + 2):
        if "Hold/min" not in line:
            continue
        count = re.match(r"^\w+: (\d+) Hold/min time violations \(showing \d+ worst paths\):\s*$", line)
        path = re.match(r"^(\w+: )?(ERROR|Warning): Hold/min time violation for (clock|path) (.+?):\s*$", line)
        if count:
            counted = int(count.group(1))
        elif path:
            violations.append(path.group(4))
        else:
            failures.append(f"{log_path} line {number}: cannot read '{line.strip()}'")
    if counted is not None and len(violations) != min(counted, 10):
        failures.append(f"{log_path}: {counted} hold violations counted but {len(violations)} listed")
    if violations and counted is None:
        failures.append(f"{log_path}: hold violations listed without their count")
    if counted:
        failures.append(f"nextpnr logs {counted} hold violations after routing, first {violations[0]}")
    return violations, failures


def hold_slack(report, clock_pins_path, speed, out):
    """Worst hold slack per clock from the detailed report and the routed clock-pin delays."""
    # As in nextpnr, the arrival in the detailed report already holds the launch clock's route to its flop.
    # Slack is that arrival less the capture clock's route to the endpoint's cell and the cell's hold time.
    failures = []
    try:
        pins = json.load(open(clock_pins_path))["cells"]
    except (OSError, ValueError, KeyError, TypeError) as problem:
        return [f"hold check: cannot read clock-pin delays {clock_pins_path}: {problem}"]
    holds = hold_times_ns(speed)
    worst = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["event"] != net["event"] or net["event"] == "<async>":
                continue
            clock_net = re.sub(r"^(posedge|negedge)\s+", "", endpoint["event"])
            cell = pins.get(endpoint["cell"])
            if cell is None or clock_net not in cell["clocks"]:
                failures.append(f"hold check: no routed delay from {clock_net} to the clock pin of {endpoint['cell']}")
                continue
            if cell["type"] not in holds:
                failures.append(f"hold check: no hold time for {endpoint['cell']} of type {cell['type']}")
                continue
            slack = min(endpoint["delay"]) - max(cell["clocks"][clock_net].values()) - holds[cell["type"]]
            clock = clock_name(net["event"])
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, max(cell["clocks"][clock_net].values()), net["net"],
                                f"{endpoint['cell']}.{endpoint['port']}")
    if not worst and report["fmax"]:
        failures.append("hold check: no same-clock endpoints in the detailed report")
    print("\nhold slack, worst per clock (routed clock-pin delay, largest hold time of the cell type)", file=out)
    for clock in sorted(worst):
        slack, pin_delay, net, endpoint = worst[clock]
        print(f"  {clock:<36} slack {slack:6.3f} ns  clock pin {pin_delay:5.3f} ns  {net} -> {endpoint}", file=out)
        if slack <= 0:
            failures.append(f"hold slack {slack:.3f} ns on {clock} at {endpoint}")
    return failures


def path_summary(path):
    steps = path["path"]
    total = sum(step["delay"] for step in steps)
    levels = sum(1 for step in steps if step["type"] == "logic")
    start = steps[0]["from"]["cell"] if steps else "?"
    end = steps[-1]["to"]["cell"] if steps else "?"
    return total, levels, start, end


def register_name(cell):
    # the net that yosys named the cell after, without the suffixes of its mapping
    return re.split(r"_(?:TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD)_|\$", cell)[0]


def router_figures(log_path):
    arcs = seconds = None
    for line in open(log_path, errors="replace"):
        match = re.match(r"^\w+: Routing (\d+) arcs\.", line)
        if match:
            arcs = int(match.group(1))
        match = re.match(r"^\w+: Router1 time ([0-9.]+)s", line)
        if match:
            seconds = float(match.group(1))
    return arcs, seconds


def summarize(report_path, log_path, targets, ooc_mhz, speed, worst, out, clock_pins=None, version=None,
              ooc_clocks=None):
    """Return the list of failures, printing the summary to out."""
    failures = []
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as problem:
        return [f"cannot read report {report_path}: {problem}"]
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            failures.append(f"report has no '{section}' section")
    if failures:
        return failures

    fmax = {clock_name(name): value for name, value in report["fmax"].items()}
    constrained = log_constraints(log_path)

    # Fmax per clock
    print(f"{'domain':<15} {'clock':<36} {'target':>9} {'constraint':>10} {'achieved':>9}  result", file=out)
    used = set()
    timed = []
    if ooc_mhz is not None:
        ooc_clocks = ooc_clocks or {}
        targets = [{"domain": name, "mhz": ooc_clocks.get(name, ooc_mhz),
                    "pattern": re.compile("^" + re.escape(name) + "$"), "paths": "fabric"}
                   for name in sorted(set(fmax) | set(ooc_clocks))]
        if not targets:
            failures.append("report holds no clock")
    for target in targets:
        matches = [name for name in fmax if target["pattern"].search(name)]
        if not matches and target["paths"] == "iologic":
            nets = [name for name in constrained if target["pattern"].search(name)]
            if not nets:
                failures.append(f"{target['domain']}: no constrained clock net in the log")
                print(f"{target['domain']:<15} {'-':<36} {target['mhz']:>9.3f} {'-':>10} {'-':>9}  MISSING", file=out)
            for net in nets:
                ok = abs(constrained[net] - target["mhz"]) <= 0.1
                result = "constrained, IOLOGIC only" if ok else "WRONG CONSTRAINT"
                if not ok:
                    failures.append(f"{target['domain']}: {net} constrained to {constrained[net]} MHz, "
                                    f"target {target['mhz']} MHz")
                print(f"{target['domain']:<15} {net:<36} {target['mhz']:>9.3f} {constrained[net]:>10.3f} "
                      f"{'-':>9}  {result}", file=out)
            continue
        if not matches:
            failures.append(f"{target['domain']}: clock missing from the report")
            print(f"{target['domain']:<15} {'-':<36} {target['mhz']:>9.3f} {'-':>10} {'-':>9}  MISSING", file=out)
            continue
        for name in matches:
            used.add(name)
            timed.append((target["domain"], name, target["mhz"]))
            entry = fmax[name]
            problems = []
            if abs(entry["constraint"] - target["mhz"]) > 5e-4 * target["mhz"]:
                problems.append("WRONG CONSTRAINT")
                failures.append(f"{target['domain']}: {name} constrained to {entry['constraint']:.3f} MHz, "
                                f"target {target['mhz']} MHz")
            if entry["achieved"] < target["mhz"]:
                problems.append("BELOW TARGET")
                failures.append(f"{target['domain']}: {name} reaches {entry['achieved']:.2f} MHz, "
                                f"target {target['mhz']} MHz")
            print(f"{target['domain']:<15} {name:<36} {target['mhz']:>9.3f} {entry['constraint']:>10.3f} "
                  f"{entry['achieved']:>9.2f}  {', '.join(problems) or 'pass'}", file=out)
    for name in sorted(set(fmax) - used):
        if ooc_mhz is None:
            failures.append(f"clock {name} has no target")
            print(f"{'?':<15} {name:<36} {'-':>9} {fmax[name]['constraint']:>10.3f} "
                  f"{fmax[name]['achieved']:>9.2f}  NO TARGET", file=out)

    # worst paths
    print(f"\nworst paths (of {len(report['critical_paths'])})", file=out)
    ranked = sorted(report["critical_paths"], key=lambda path: -path_summary(path)[0])
    for path in ranked[:worst]:
        total, levels, start, end = path_summary(path)
        print(f"  {total:7.3f} ns  {levels:2d} levels  {clock_name(path['from'])} -> {clock_name(path['to'])}"
              f"  {start} -> {end}", file=out)

    # Cell delay is clock-to-out, logic and setup. Registers are named after their nets.
    print("\nworst path within each clock against the target period, ns", file=out)
    print(f"  {'domain':<15} {'period':>7} {'path':>7} {'cell':>6} {'routing':>7} {'margin':>7} {'levels':>6}"
          f"  from -> to", file=out)
    for domain, name, mhz in timed:
        paths = [path for path in report["critical_paths"]
                 if clock_name(path["from"]) == name and clock_name(path["to"]) == name]
        if not paths:
            failures.append(f"{domain}: no path within {name} in the report")
            print(f"  {domain:<15} {1000 / mhz:7.3f} {'-':>7} {'-':>6} {'-':>7} {'-':>7} {'-':>6}  MISSING", file=out)
            continue
        path = max(paths, key=lambda path: path_summary(path)[0])
        total, levels, start, end = path_summary(path)
        routing = sum(step["delay"] for step in path["path"] if step["type"] == "routing")
        print(f"  {domain:<15} {1000 / mhz:7.3f} {total:7.3f} {total - routing:6.3f} {routing:7.3f} "
              f"{1000 / mhz - total:7.3f} {levels:6d}  {register_name(start)} -> {register_name(end)}", file=out)

    if log_path:
        arcs, seconds = router_figures(log_path)
        if arcs is not None and seconds is not None:
            print(f"\nrouter1: {arcs} arcs in {seconds:.1f} s", file=out)
        else:
            print("\nrouter1: no 'Routing N arcs' and 'Router1 time' lines in the log", file=out)

    # hold
    if ooc_mhz is not None and not log_path:
        print("\nhold: out of context, decided by the exit status of nextpnr, which fails on any violation", file=out)
        return failures
    violations, problems = hold_log(log_path, version)
    failures.extend(problems)
    print(f"\nhold violations logged by nextpnr after routing: {len(violations)}", file=out)
    for violation in violations:
        print(f"  {violation}", file=out)
    if not clock_pins:
        failures.append("hold check: no clock-pin delays given")
    else:
        failures.extend(hold_slack(report, clock_pins, speed, out))
    return failures


def seed_table(directories, targets, speed, worst, write_summaries):
    """Compare place-and-route runs side by side; the first one is the committed seed."""
    results = []
    for directory in directories:
        import io
        text = io.StringIO()
        failures = summarize(os.path.join(directory, "report.json"), os.path.join(directory, "nextpnr.log"),
                             targets, None, speed, worst, text, os.path.join(directory, "clock_pins.json"),
                             os.path.join(directory, "nextpnr.version"))
        status_path = os.path.join(directory, "nextpnr.status")
        status = open(status_path).read().strip() if os.path.isfile(status_path) else "missing"
        if status != "0":
            failures.append(f"nextpnr exit status {status}")
        achieved = {}
        for line in text.getvalue().splitlines():
            fields = line.split()
            if len(fields) >= 5 and not line[0].isspace() and fields[0] in [t["domain"] for t in targets]:
                achieved[fields[0]] = fields[4]
            router = re.match(r"^router1: \d+ arcs in ([0-9.]+) s$", line)
            if router:
                achieved["router1 s"] = router.group(1)
        results.append((directory, failures, achieved))
        if write_summaries:
            with open(os.path.join(directory, "summary.txt"), "w") as summary:
                summary.write(text.getvalue())
                for failure in failures:
                    print(f"timing_summary: {failure}", file=summary)
                print(f"timing_summary: {'FAIL' if failures else 'PASS'}, {len(failures)} failures", file=summary)

    names = [os.path.basename(directory.rstrip("/")) for directory in directories]
    print(f"{'domain':<15} {'target':>9} " + " ".join(f"{name:>10}" for name in names))
    for target in targets:
        row = " ".join(f"{result[2].get(target['domain'], 'missing'):>10}" for result in results)
        print(f"{target['domain']:<15} {target['mhz']:>9.3f} {row}")
    print(f"{'router1 s':<15} {'':>9} " + " ".join(f"{r[2].get('router1 s', '-'):>10}" for r in results))
    print(f"{'result':<15} {'':>9} " + " ".join(f"{'pass' if not r[1] else 'FAIL':>10}" for r in results))
    for directory, failures, _ in results:
        for failure in failures:
            print(f"  {directory}: {failure}")
    committed_ok = not results[0][1]
    others_ok = sum(1 for result in results[1:] if not result[1])
    print(f"committed seed {'meets' if committed_ok else 'misses'} every target, "
          f"{others_ok} of {len(results) - 1} other seeds meet every target")
    return 0 if committed_ok and others_ok >= 1 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+", help="nextpnr --report JSON, or run directories with --seeds")
    parser.add_argument("--log", help="nextpnr log, needed for clocks that only reach IOLOGIC")
    parser.add_argument("--targets", default="constraints/clock_targets.tsv")
    parser.add_argument("--ooc", type=float, metavar="MHZ", help="every clock in the report against one target")
    parser.add_argument("--ooc-clock", action="append", default=[], metavar="CLOCK=MHZ",
                        help="with --ooc, a target of its own for one clock, which must be in the report")
    parser.add_argument("--seeds", action="store_true", help="compare run directories, first is the committed seed")
    parser.add_argument("--clock-pins", help="routed clock-pin delays written by scripts/clock_pins.py")
    parser.add_argument("--version", help="file holding the output of nextpnr-ecp5 --version for the run")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--worst", type=int, default=8)
    parser.add_argument("--write-summaries", action="store_true",
                        help="with --seeds, also write each run's own summary to summary.txt in its directory")
    args = parser.parse_args()

    targets = load_targets(args.targets)
    ooc_clocks = {}
    for entry in args.ooc_clock:
        name, _, mhz = entry.partition("=")
        try:
            ooc_clocks[name] = float(mhz)
        except ValueError:
            parser.error(f"--ooc-clock {entry}: expected CLOCK=MHZ")
    if args.seeds:
        return seed_table(args.report, targets, args.speed, args.worst, args.write_summaries)
    if len(args.report) != 1:
        parser.error("one report unless --seeds is given")
    failures = summarize(args.report[0], args.log, targets, args.ooc, args.speed, args.worst, sys.stdout,
                         args.clock_pins, args.version, ooc_clocks)
    for failure in failures:
        print(f"timing_summary: {failure}")
    print(f"timing_summary: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
