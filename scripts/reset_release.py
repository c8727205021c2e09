#!/usr/bin/env python3
"""Bound the release of every I/O-cell register's reset from its reset synchronizer."""

# An I/O-cell register with an asynchronous reset leaves reset at the first clock edge after its LSR input
# falls. The synchronizer that drives LSR is clocked by the same clock, so the release is a same-clock path
# that must arrive one recovery time before the next edge. We take nextpnr's routed arrival at each LSR pin
# from the detailed timing report, check that the only thing between the synchronizer flop and the pin is a
# buffer or an inverter LUT, add the recovery time of the Trellis timing database and compare with the period.
# A reset from another clock must be released while that register's clock is stopped, which a testbench shows,
# and is named with --sequenced.

import argparse
import json
import os
import re
import sys

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing"
LUT_INPUTS = ("A", "B", "C", "D")
# LUT4 truth tables of a buffer and an inverter of one input, bit i being the output for ABCD = i
SINGLE_INPUT = {
    "A": (0xAAAA, 0x5555), "B": (0xCCCC, 0x3333), "C": (0xF0F0, 0x0F0F), "D": (0xFF00, 0x00FF),
}
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
# register, its mode parameter, its reset enable and its timing group
REGISTERS = (("input", "FF.INREGMODE", "LSRIMUX", "IOLOGIC:MODE=IREG"),
             ("output", "OUTREG.OUTREGMODE", "LSROMUX", "IOLOGIC:MODE=OREG"),
             ("tristate", "TSREG.OUTREGMODE", "LSROMUX", "IOLOGIC:MODE=TSREG"))


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name)


def recovery(speed, group):
    cells = json.load(open(os.path.join(TRELLIS_TIMING, f"speed_{speed}", "cells.json")))
    for entry in cells.get(group, []):
        if entry.get("type") == "SetupHold" and entry["pin"] == "LSR":
            return max(entry["setup"]) / 1000.0
    raise KeyError(f"no LSR setup for {group} in the timing database")


def load_targets(path):
    targets = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        targets.append((fields[0], 1000.0 / float(fields[1]), re.compile(fields[2])))
    if not targets:
        raise ValueError(f"{path} holds no clock targets")
    return targets


class Run:
    def __init__(self, directory):
        routed = json.load(open(os.path.join(directory, "routed.json")))
        if len(routed["modules"]) != 1:
            raise ValueError(f"{directory}/routed.json holds {len(routed['modules'])} modules, expected one")
        module = next(iter(routed["modules"].values()))
        self.cells = module["cells"]
        self.net_of_bit = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.net_of_bit.setdefault(bit, name)
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.drivers[self.net_of_bit.get(bit, bit)] = (name, port)
        report = json.load(open(os.path.join(directory, "report.json")))
        if "detailed_net_timings" not in report:
            raise ValueError(f"{directory}/report.json has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
        self.arrivals = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                self.arrivals[(endpoint["cell"], endpoint["port"])] = max(endpoint["delay"])
        pins = json.load(open(os.path.join(directory, "clock_pins.json")))
        self.clock_pins = pins["cells"]

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1:
            return None
        bit = bits[0]
        if bit in ("0", "1"):
            return "$PACKER_GND_NET" if bit == "0" else "$PACKER_VCC_NET"
        return self.net_of_bit.get(bit, str(bit))

    def pad(self, iologic):
        """The top-level port of the pad whose I/O cell this is, found by the site."""
        site = self.cells[iologic]["attributes"].get("NEXTPNR_BEL", "")
        pio = re.sub(r"/S?IOLOGIC([A-D])$", r"/PIO\1", site)
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO" and cell["attributes"].get("NEXTPNR_BEL") == pio:
                return self.net(name, "B") or name
        raise ValueError(f"no pad at {pio} for {iologic}")

    def clock_at(self, cell, net):
        entry = self.clock_pins.get(cell, {}).get("clocks", {}).get(net)
        if entry is None or "CLK" not in entry:
            raise ValueError(f"no routed clock delay from {net} to {cell}")
        return entry["CLK"]

    def reset_source(self, iologic, lsr_net):
        """The synchronizer flop behind an LSR net and the cells on the way, or a reason why there is none."""
        chain = []
        driver = self.drivers.get(lsr_net)
        if driver is not None and self.cells[driver[0]]["type"] == "TRELLIS_COMB":
            lut, _ = driver
            inputs = [port for port in LUT_INPUTS if self.net(lut, port) not in (None,) + CONSTANT_NETS]
            if len(inputs) != 1:
                return None, chain, f"[through_logic] LUT {lut} has {len(inputs)} live inputs"
            text = str(self.cells[lut]["parameters"].get("INITVAL", "")).strip()
            value = int(text, 2) if text and set(text) <= {"0", "1"} else None
            if value not in SINGLE_INPUT[inputs[0]]:
                return None, chain, f"[through_logic] LUT {lut} (INITVAL {text}) is not a buffer or an inverter of {inputs[0]}"
            chain.append(lut)
            driver = self.drivers.get(self.net(lut, inputs[0]))
        if driver is None or self.cells[driver[0]]["type"] != "TRELLIS_FF" or driver[1] != "Q":
            return None, chain, f"[not_a_flop] the reset of {iologic} does not come from a flop"
        return driver[0], chain, None


def check_run(directory, targets, sequenced, speed):
    run = Run(directory)
    rows, failures = [], []
    recoveries = {group: recovery(speed, group) for _, _, _, group in REGISTERS}
    for name, cell in sorted(run.cells.items()):
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        pad = run.pad(name)
        lsr = run.net(name, "LSR")
        if lsr is None:
            rows.append({"pad": pad, "verdict": "no reset"})
            continue
        if lsr == "$PACKER_GND_NET":
            rows.append({"pad": pad, "verdict": "reset tied inactive"})
            continue
        if lsr in CONSTANT_NETS:
            failures.append(f"{pad}: [held] LSR tied to {lsr}, the register is held in reset")
            continue
        clock = run.net(name, "CLK")
        source, chain, problem = run.reset_source(name, lsr)
        if problem:
            failures.append(f"{pad}: {problem}")
            continue
        source_clock = run.net(source, "CLK")
        rule = next((reason for pattern, reason in sequenced if re.fullmatch(pattern, source)), None)
        if source_clock != clock:
            if rule is None:
                failures.append(f"{pad}: [unsequenced] reset from {source} on {clock_name(source_clock)}, register on "
                                f"{clock_name(clock)}, and no --sequenced rule names it")
            else:
                rows.append({"pad": pad, "verdict": f"sequenced ({rule})", "source": source})
            continue
        if rule is not None:
            failures.append(f"{pad}: [sequenced_same_clock] --sequenced rule matches {source}, but it is on the register's own clock")
            continue
        mode = str(cell["parameters"].get("MODE", "")).strip()
        if mode != "IREG_OREG":
            failures.append(f"{pad}: [mode] I/O cell mode {mode} with a same-clock reset has no recovery figure here")
            continue
        parameters = {key: str(value).strip() for key, value in cell["parameters"].items()}
        reset = [kind for kind, mode_key, mux, _ in REGISTERS
                 if parameters.get(mode_key) == "FF" and parameters.get(mux) == "LSRMUX"]
        if not reset:
            rows.append({"pad": pad, "verdict": "LSR connected, no register uses it"})
            continue
        target = next(((domain, period) for domain, period, pattern in targets if pattern.search(clock_name(clock))),
                      None)
        if target is None:
            failures.append(f"{pad}: [no_target] clock {clock_name(clock)} has no target")
            continue
        arrival = run.arrivals.get((name, "LSR"))
        if arrival is None:
            failures.append(f"{pad}: [no_arrival] nextpnr reported no arrival at {name}.LSR")
            continue
        setup = max(recoveries[group] for kind, _, _, group in REGISTERS if kind in reset)
        skew = run.clock_at(source, clock) - run.clock_at(name, clock)
        total = arrival + skew + setup
        row = {"pad": pad, "source": source, "through": ",".join(chain) or "-", "clock": target[0],
               "period": target[1], "arrival": arrival, "skew": skew, "setup": setup, "total": total,
               "slack": target[1] - total, "registers": "+".join(reset)}
        row["verdict"] = "met" if row["slack"] >= 0 else "MISSED"
        if row["slack"] < 0:
            failures.append(f"{pad}: [over_period] reset release arrives {total:.3f} ns after the edge, period {target[1]:.3f} ns")
        rows.append(row)
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="place-and-route directories with routed.json, report.json, clock_pins.json")
    parser.add_argument("--targets", required=True, help="clock targets (constraints/clock_targets.tsv)")
    parser.add_argument("--sequenced", action="append", default=[], metavar="PATTERN=REASON",
                        help="reset flops, by cell name, released only while the register's clock is stopped")
    parser.add_argument("--expect", type=int, metavar="COUNT", help="number of I/O cells with a same-clock reset bound")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()

    sequenced = []
    for text in args.sequenced:
        pattern, _, reason = text.partition("=")
        if not pattern or not reason:
            parser.error(f"--sequenced '{text}': expected PATTERN=REASON")
        sequenced.append((pattern, reason))

    failures = []
    try:
        targets = load_targets(args.targets)
    except (OSError, ValueError, IndexError) as problem:
        print(f"reset_release: {problem}\nreset_release: FAIL, 1 failures")
        return 1
    for directory in args.runs:
        try:
            rows, run_failures = check_run(directory, targets, sequenced, args.speed)
        except (OSError, ValueError, KeyError, TypeError) as problem:
            failures.append(f"{directory}: {problem}")
            continue
        failures.extend(f"{directory}: {failure}" for failure in run_failures)
        print(directory)
        print(f"{'pad':<18} {'clock':<8} {'period':>7} {'arrival':>8} {'skew':>6} {'recovery':>8} {'slack':>7}  source")
        bounded = [row for row in rows if "slack" in row]
        for row in bounded:
            print(f"{row['pad']:<18} {row['clock']:<8} {row['period']:7.3f} {row['arrival']:8.3f} {row['skew']:6.3f} "
                  f"{row['setup']:8.3f} {row['slack']:7.3f}  {row['source']} ({row['registers']})")
        others = {}
        for row in rows:
            if "slack" not in row:
                others.setdefault(row["verdict"], []).append(row["pad"])
        for verdict, pads in sorted(others.items()):
            print(f"{len(pads)} I/O cells {verdict}: {' '.join(pads)}")
        if args.expect is not None and len(bounded) != args.expect:
            failures.append(f"{directory}: [count] {len(bounded)} I/O cells with a same-clock reset, expected {args.expect}")
        if bounded:
            worst = min(bounded, key=lambda row: row["slack"])
            print(f"worst reset release slack {worst['slack']:.3f} ns at {worst['pad']} ({worst['clock']}, "
                  f"{len(bounded)} I/O cells bounded)")
        else:
            failures.append(f"{directory}: [count] no I/O cell with a same-clock reset was found")
    for failure in failures:
        print(f"reset_release: {failure}")
    print(f"reset_release: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
