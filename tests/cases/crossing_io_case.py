#!/usr/bin/env python3
"""Write the I/O-cell form of the good crossing case, for crossing_check.py --pin-paths.

The good case (crossing_good.json and .log) has pin registers in the fabric, so nextpnr times their pad paths.
With every pin register in its I/O cell, nextpnr reports none of them: the pairs that only pin rows own are
gone, the board reset path becomes the worst path into the bridge clock, and the pad paths come from the pins
file, to which this adds the SDRAM pins. Written to a build folder at test time, never committed.
"""

import json
import re
import sys

PIN_ONLY_PAIRS = {("usb_clock", "<async>"), ("sdram_domain_clock", "<async>")}
BRIDGE_RESET = "u_clock_reset.u_bridge_base.stages_TRELLIS_FF_Q"
SDRAM_PINS = [
    {"source": "sdram_domain_clock", "destination": "<async>", "endpoint": "sdram_cas_n$IOL", "kind": "output",
     "delay": 1.118, "site": "X4/Y95/PIOA"},
    {"source": "<async>", "destination": "sdram_domain_clock", "endpoint": "sdram_dq[0]$IOL", "kind": "input",
     "delay": 0.367, "site": "X4/Y0/PIOA"},
]


def clock(event):
    name = re.sub(r"^posedge\s+", "", event.strip())
    return re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name.replace("$glbnet$", ""))


def pin_endpoint(cell):
    return cell.endswith("$tr_io") or cell.startswith("u_bridge.argument")


def main():
    source, target = sys.argv[1], sys.argv[2]
    report = json.load(open(source + ".json"))
    paths = []
    for entry in report["critical_paths"]:
        pair = (clock(entry["from"]), clock(entry["to"]))
        if pair in PIN_ONLY_PAIRS:
            continue
        if pair == ("<async>", "usb_clock"):
            for step in entry["path"]:
                for end in ("from", "to"):
                    if step[end]["cell"].startswith("usb_data"):
                        step[end]["cell"] = "reset_n$tr_io"
                    elif step[end]["cell"].startswith("u_bridge.argument"):
                        step[end] = dict(step[end], cell=BRIDGE_RESET, port="LSR")
                if "net" in step:
                    step["net"] = "reset_n$tr_io_net"
        paths.append(entry)
    report["critical_paths"] = paths
    nets = []
    for net in report["detailed_net_timings"]:
        if any(pin_endpoint(end["cell"]) for end in net["endpoints"]):
            continue
        nets.append(net)
    nets.append({"net": "reset_n$tr_io_net", "driver": "reset_n$tr_io", "port": "O", "event": "<async>",
                 "endpoints": [{"cell": BRIDGE_RESET, "port": "LSR",
                                "event": "posedge $glbnet$usb_clock$TRELLIS_IO_IN", "delay": [3.28, 4.1]}]})
    report["detailed_net_timings"] = nets
    json.dump(report, open(target + ".json", "w"), indent=1)

    # the log loses the Max delay line and the path header of every pin-only pair
    lines = []
    for line in open(source + ".log").read().splitlines():
        match = re.search(r"Max delay (.+?)\s+->\s+(.+?)\s*:", line) or \
            re.search(r"cross-domain path '([^']+)' -> '([^']+)'", line)
        if match and (clock(match.group(1)), clock(match.group(2))) in PIN_ONLY_PAIRS:
            continue
        lines.append(line)
    open(target + ".log", "w").write("\n".join(lines) + "\n")

    pins = json.load(open(source + ".pins")) + SDRAM_PINS
    json.dump(pins, open(target + ".pins", "w"), indent=1)


if __name__ == "__main__":
    main()
