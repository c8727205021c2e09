#!/usr/bin/env python3
"""Report the pad paths of the registers that nextpnr-ecp5 packed into I/O cells."""

# nextpnr does not time a path between an IOLOGIC register and its pad. Both ends are fixed by the pin,
# so we add up the cell delays of the Trellis timing database and the routed delays that
# scripts/clock_pins.py recorded, and check that every expected register sits in its pad's IOLOGIC.
# The input delay element has no figure in the database, so its tap delay is given on the command line.

import argparse
import json
import os
import re
import sys

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing"
KINDS = ("output", "tristate", "input")
SAME_NS = 0.0005


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name)


class Database:
    def __init__(self, speed):
        self.cells = json.load(open(os.path.join(TRELLIS_TIMING, f"speed_{speed}", "cells.json")))

    def path(self, group, source, sink):
        for entry in self.cells.get(group, []):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return min(entry["rising"] + entry["falling"]) / 1000.0, max(entry["rising"] + entry["falling"]) / 1000.0
        raise KeyError(f"no {source} -> {sink} delay for {group} in the timing database")

    def setup_hold(self, group, pin):
        for entry in self.cells.get(group, []):
            if entry.get("type") == "SetupHold" and entry["pin"] == pin:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise KeyError(f"no setup and hold for {pin} of {group} in the timing database")


def load_run(directory):
    routed = json.load(open(os.path.join(directory, "routed.json")))
    modules = routed["modules"]
    if len(modules) != 1:
        raise ValueError(f"{directory}/routed.json holds {len(modules)} modules, expected the flattened top only")
    cells = next(iter(modules.values()))["cells"]
    pins = json.load(open(os.path.join(directory, "clock_pins.json")))
    return cells, pins["pin_nets"], pins["cells"]


def net_between(pin_nets, driver_cell, driver_port, user_cell=None, user_port=None):
    for name, net in pin_nets.items():
        driver = net["driver"]
        if driver is None or driver["cell"] != driver_cell or driver["port"] != driver_port:
            continue
        for user in net["users"]:
            if (user_cell is None or user["cell"] == user_cell) and (user_port is None or user["port"] == user_port):
                return name, user
    return None, None


def pad_of(pin_nets, pio):
    for name, net in pin_nets.items():
        if net["driver"] is None and any(user["cell"] == pio and user["port"] == "B" for user in net["users"]):
            return name
    return None


def delay_taps(parameters):
    text = str(parameters.get("DELAY.DEL_VALUE", "0")).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text)


def all_pads(pin_nets):
    return {name for name, net in pin_nets.items()
            if net["driver"] is None and any(user["port"] == "B" and user["type"] == "TRELLIS_IO" for user in net["users"])}


def clock_arrival(pin_nets, cell_clocks, cells, database, iologic):
    """Clock from its pad to the IOLOGIC clock pin: pad buffer, route to the global buffer and the global route."""
    clocks = cell_clocks.get(iologic, {}).get("clocks", {})
    if len(clocks) != 1:
        raise ValueError(f"{iologic} has {len(clocks)} clock nets, expected one")
    net, ports = next(iter(clocks.items()))
    steps = [("route to the cell", max(ports.values()))]
    driver = pin_nets.get(net, {}).get("driver")
    if driver is not None and driver["type"] == "DCCA":
        feed, user = None, None
        for name, candidate in pin_nets.items():
            for entry in candidate["users"]:
                if entry["cell"] == driver["cell"] and entry["port"] == "CLKI":
                    feed, user = name, entry
        if feed is None:
            raise ValueError(f"no net into global buffer {driver['cell']}")
        steps.insert(0, ("route to the global buffer", user["delay"]))
        driver = pin_nets[feed]["driver"]
    # A PLL output has no pad: the arrival starts at the PLL, and its phase to the board is the budget's.
    if driver is not None and driver["type"] == "EHXPLLL":
        return clock_name(net), f"PLL {driver['port']}", steps
    if driver is None or driver["type"] != "TRELLIS_IO":
        raise ValueError(f"clock {net} of {iologic} does not come from a pad or a PLL")
    io_type = cells[driver["cell"]]["attributes"].get("IO_TYPE", "")
    steps.insert(0, ("pad buffer", database.path(f"PIO:IOTYPE={io_type}", "PAD", "PADDI")[1]))
    return clock_name(net), pad_of(pin_nets, driver["cell"]), steps


def pin_rows(directory, database, tap_delay=None):
    cells, pin_nets, cell_clocks = load_run(directory)
    rows = []
    for name, cell in sorted(cells.items()):
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        parameters = cell["parameters"]
        site = cell["attributes"].get("NEXTPNR_BEL", "?")
        mode = parameters.get("MODE", "").strip()
        if mode != "IREG_OREG":
            rows.append({"pad": None, "kind": f"mode {mode}", "cell": name, "site": site})
            continue
        found = []
        for kind, port, flag in (("output", "IOLDO", "OUTREG.OUTREGMODE"), ("tristate", "IOLTO", "TSREG.OUTREGMODE")):
            net, user = net_between(pin_nets, name, port)
            if parameters.get(flag, "").strip() == "FF" and net is not None:
                found.append((kind, net, user))
        for net_name, net in pin_nets.items():
            if net["driver"] and net["driver"]["type"] == "TRELLIS_IO" and net["driver"]["port"] == "O":
                user = next((entry for entry in net["users"] if entry["cell"] == name and entry["port"] == "PADDI"), None)
                if user is not None and parameters.get("FF.INREGMODE", "").strip() == "FF":
                    found.append(("input", net_name, dict(user, cell=net["driver"]["cell"])))
        if not found:
            rows.append({"pad": None, "kind": "no register", "cell": name, "site": site})
            continue
        clock, clock_pad, clock_steps = clock_arrival(pin_nets, cell_clocks, cells, database, name)
        clock_at_cell = sum(delay for _, delay in clock_steps)
        for kind, net, user in found:
            pio = user["cell"]
            pad = pad_of(pin_nets, pio)
            io_type = cells[pio]["attributes"].get("IO_TYPE", "")
            pio_group = f"PIO:IOTYPE={io_type}"
            row = {"pad": pad, "kind": kind, "cell": name, "site": site, "clock": clock, "clock_pad": clock_pad,
                   "clock_steps": clock_steps, "clock_at_cell": clock_at_cell, "route": user["delay"]}
            if kind == "output":
                row["register"] = database.path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")[1]
                row["buffer"] = database.path(pio_group, "PADDO", "PAD")[1]
            elif kind == "tristate":
                row["register"] = database.path("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")[1]
                row["buffer"] = database.path(pio_group, "PADDT", "PAD")[1]
            else:
                row["buffer_min"], row["buffer"] = database.path(pio_group, "PAD", "PADDI")
                row["setup"], row["hold"] = database.setup_hold("IOLOGIC:MODE=IREG", "DI")
                add_input_delay(row, name, parameters, pin_nets, tap_delay)
            if kind == "input":
                row["inside"] = row["route"] + row["delay"] + row["setup"]
                row["total"] = row["buffer"] + row["inside"]
            else:
                row["inside"] = row["register"] + row["route"]
                row["total"] = clock_at_cell + row["inside"] + row["buffer"]
            rows.append(row)
    return rows, all_pads(pin_nets)


def add_input_delay(row, iologic, parameters, pin_nets, tap_delay):
    """With a delay, nextpnr feeds the input register from the delay output INDD through the DI pin."""
    row["taps"] = delay_taps(parameters)
    loop, user = net_between(pin_nets, iologic, "INDD", iologic, "DI")
    row["delay"] = 0.0
    if row["taps"] and loop is None:
        raise ValueError(f"{iologic}: {row['taps']} delay taps, but no route from INDD to DI feeds the input register")
    if loop is not None:
        if row["taps"] and tap_delay is None:
            raise ValueError(f"{iologic}: {row['taps']} delay taps and no --tap-delay given")
        row["delay"] = row["taps"] * (tap_delay or 0.0) + user["delay"]
    # Hold counts the buffer and the taps only. The arcs inside the I/O cell have no timing class and carry
    # nextpnr's default figure, which we take no credit for.
    row["hold_at_pin"] = row["clock_at_cell"] + row["hold"] - row["buffer_min"] - row["taps"] * (tap_delay or 0.0)


def check_taps(rows, pads, expectations):
    failures = []
    for pattern, taps in expectations:
        matched = sorted(pad for pad in pads if re.fullmatch(pattern, pad))
        if not matched:
            failures.append(f"no pad matches '{pattern}'")
        for pad in matched:
            found = [row["taps"] for row in rows if row["pad"] == pad and row["kind"] == "input"]
            if not found:
                failures.append(f"{pad}: no input register, expected {taps} delay taps")
            elif found[0] != taps:
                failures.append(f"{pad}: input delay {found[0]} taps, expected {taps}")
    return failures


def check_hold(rows, limit, pads_pattern=None):
    return [f"{row['pad']}: hold at the pin {row['hold_at_pin']:.3f} ns is above the {limit:.3f} ns limit"
            for row in rows if row["pad"] is not None and row["kind"] == "input" and row["hold_at_pin"] > limit + SAME_NS
            and (pads_pattern is None or re.fullmatch(pads_pattern, row["pad"]))]


def check_expected(rows, pads, expectations):
    failures = []
    for pattern, kinds in expectations:
        matched = sorted(pad for pad in pads if re.fullmatch(pattern, pad))
        if not matched:
            failures.append(f"no pad matches '{pattern}'")
        for pad in matched:
            found = sorted(row["kind"] for row in rows if row["pad"] == pad)
            if found != sorted(kinds):
                failures.append(f"{pad}: I/O-cell registers {', '.join(found) or 'none'}, expected {', '.join(sorted(kinds))}")
    return failures


def print_rows(rows, out, hold_limit=None):
    print(f"{'pad':<14} {'register':<9} {'site':<20} {'clock':<10} {'clock at':>8} {'inside':>7} {'buffer':>7} "
          f"{'total':>7} {'taps':>5} {'hold at pin':>11}", file=out)
    for row in rows:
        if row["pad"] is None:
            print(f"{'-':<14} {row['kind']:<9} {row['site']:<20} not a single-rate register, not reported", file=out)
            continue
        line = (f"{row['pad']:<14} {row['kind']:<9} {row['site']:<20} {row['clock']:<10} {row['clock_at_cell']:8.3f} "
                f"{row['inside']:7.3f} {row['buffer']:7.3f} {row['total']:7.3f}")
        if row["kind"] == "input":
            line += f" {row['taps']:5d} {row['hold_at_pin']:11.3f}"
            # the smallest tap delay that still meets the hold limit
            if hold_limit is not None and row["taps"]:
                needed = (row["clock_at_cell"] + row["hold"] - row["buffer_min"] - hold_limit) / row["taps"]
                line += f"  hold met down to {1000.0 * needed:.1f} ps a tap"
        print(line, file=out)


def crossing_entries(rows):
    entries = []
    for row in rows:
        if row["pad"] is None:
            continue
        pair = ("<async>", row["clock"]) if row["kind"] == "input" else (row["clock"], "<async>")
        entries.append({"source": pair[0], "destination": pair[1], "endpoint": f"{row['pad']}$IOL", "kind": row["kind"],
                        "delay": row["inside"], "site": row["site"]})
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="place-and-route directories with routed.json and clock_pins.json")
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN=KINDS",
                        help="pads matching PATTERN must have exactly these I/O-cell registers (output,tristate,input)")
    parser.add_argument("--expect-taps", action="append", default=[], metavar="PATTERN=TAPS",
                        help="the input registers of pads matching PATTERN must sit behind exactly TAPS delay taps")
    parser.add_argument("--tap-delay", type=float, metavar="NS", help="delay of one input delay tap")
    parser.add_argument("--hold-limit", type=float, metavar="NS",
                        help="largest hold time at the pin that an input register may need, clock tree excluded")
    parser.add_argument("--hold-pads", metavar="PATTERN",
                        help="apply --hold-limit only to the input pads matching PATTERN (default: every input)")
    parser.add_argument("--json", help="write the pad paths of the first run for crossing_check.py --pin-paths")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()

    expectations = []
    for text in args.expect:
        pattern, _, kinds = text.rpartition("=")
        kinds = [kind for kind in kinds.split(",") if kind]
        if not pattern or not kinds or any(kind not in KINDS for kind in kinds):
            parser.error(f"--expect '{text}': expected PATTERN=KIND[,KIND], kinds {', '.join(KINDS)}")
        expectations.append((pattern, kinds))

    tap_expectations = []
    for text in args.expect_taps:
        pattern, _, taps = text.rpartition("=")
        if not pattern or not taps.isdigit():
            parser.error(f"--expect-taps '{text}': expected PATTERN=TAPS")
        tap_expectations.append((pattern, int(taps)))

    database = Database(args.speed)
    failures = []
    results = []
    for run in args.runs:
        try:
            rows, pads = pin_rows(run, database, args.tap_delay)
        except (OSError, ValueError, KeyError, TypeError) as problem:
            failures.append(f"{run}: {problem}")
            continue
        results.append((run, rows))
        print(f"{run}", file=sys.stdout)
        print_rows(rows, sys.stdout, args.hold_limit)
        if rows and rows[0]["pad"] is not None:
            steps = ", ".join(f"{label} {delay:.3f}" for label, delay in rows[0]["clock_steps"])
            print(f"clock at the I/O cells from pad {rows[0]['clock_pad']}: {steps} ns\n", file=sys.stdout)
        failures.extend(f"{run}: {failure}" for failure in check_expected(rows, pads, expectations))
        failures.extend(f"{run}: {failure}" for failure in check_taps(rows, pads, tap_expectations))
        if args.hold_limit is not None:
            failures.extend(f"{run}: {failure}" for failure in check_hold(rows, args.hold_limit, args.hold_pads))

    # The I/O-cell part of every pad path must be the same on every seed. The clock reaches the global
    # buffer through general routing, which can change from seed to seed, so it is only reported.
    if len(results) > 1:
        reference_run, reference = results[0]
        for run, rows in results[1:]:
            if [(row["pad"], row["kind"]) for row in rows] != [(row["pad"], row["kind"]) for row in reference]:
                failures.append(f"{run}: other I/O-cell registers than {reference_run}")
                continue
            for row, first in zip(rows, reference):
                if row["pad"] is None:
                    continue
                for field in ("site", "taps", "inside", "buffer"):
                    if field not in row:
                        continue
                    same = row[field] == first[field] if field in ("site", "taps") else abs(row[field] - first[field]) < SAME_NS
                    if not same:
                        failures.append(f"{run}: {row['pad']} {row['kind']} {field} {row[field]} differs from "
                                        f"{first[field]} in {reference_run}")
        clocks = [next((row["clock_at_cell"] for row in rows if row["pad"] is not None), None) for _, rows in results]
        known = [clock for clock in clocks if clock is not None]
        print(f"{len(results)} runs compared, I/O-cell figures {'equal' if not failures else 'differ, see failures'}, "
              f"clock at the I/O cells {' / '.join(f'{clock:.3f}' for clock in known)} ns"
              + (f", a spread of {max(known) - min(known):.3f} ns" if known else ""))

    if args.json and results:
        with open(args.json, "w") as out:
            json.dump(crossing_entries(results[0][1]), out, indent=1)

    for failure in failures:
        print(f"pin_paths: {failure}")
    print(f"pin_paths: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
