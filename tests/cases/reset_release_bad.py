#!/usr/bin/env python3
"""Write a bad form of the routed reset release case for scripts/reset_release.py.

through_logic: the inverter in front of the I/O-cell resets gets a second input.
unsequenced: the synchronizer flop is clocked from another net.
no_arrival: the detailed timing report loses the arrivals at the LSR pins.
Written to a build folder at test time from the routed good case, never committed.
"""

import json
import os
import shutil
import sys


def lsr_driver(module, net_bits):
    for name, cell in module["cells"].items():
        if cell["connections"].get("F") == net_bits and cell["type"] == "TRELLIS_COMB":
            return name
    raise SystemExit("no LUT drives the reset of the I/O cells")


def main():
    good, out, reason = sys.argv[1:4]
    os.makedirs(out, exist_ok=True)
    for name in ("routed.json", "report.json", "clock_pins.json"):
        shutil.copy(os.path.join(good, name), os.path.join(out, name))
    routed = json.load(open(os.path.join(good, "routed.json")))
    report = json.load(open(os.path.join(good, "report.json")))
    module = next(iter(routed["modules"].values()))
    iologic = next(cell for cell in module["cells"].values() if cell["type"] in ("IOLOGIC", "SIOLOGIC")
                   and cell["connections"].get("LSR"))
    lut = lsr_driver(module, iologic["connections"]["LSR"])
    other_net = module["netnames"]["toggle"]["bits"]
    if reason == "through_logic":
        module["cells"][lut]["connections"]["A"] = other_net
        module["cells"][lut]["parameters"]["INITVAL"] = "0000000010101010"
    elif reason == "unsequenced":
        flop = next(name for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF"
                    and cell["connections"].get("Q") == module["cells"][lut]["connections"]["D"])
        module["cells"][flop]["connections"]["CLK"] = module["netnames"]["reset_n"]["bits"]
    elif reason == "no_arrival":
        for net in report["detailed_net_timings"]:
            net["endpoints"] = [endpoint for endpoint in net["endpoints"] if endpoint["port"] != "LSR"]
    else:
        raise SystemExit(f"unknown bad case {reason}")
    json.dump(routed, open(os.path.join(out, "routed.json"), "w"))
    json.dump(report, open(os.path.join(out, "report.json"), "w"))


if __name__ == "__main__":
    main()
