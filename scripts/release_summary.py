#!/usr/bin/env python3
"""One line per release part with pass or fail and its main figure, from the logs of scripts/release.sh."""

import os
import re
import sys

BUILD = "build"

# part, files to search (the part's log unless named), figure patterns; every pattern must match once at least
PARTS = [
    ("synth", [], [r"^End of script\..*"]),
    ("pnr-seeds", ["pnr/seeds.txt"], [r"^committed seed meets every target, \d of 3 other seeds meet every target$",
                                      r"^core\s.*", r"^sdram\s.*", r"^bridge\s.*", r"^capture_left\s.*",
                                      r"^capture_right\s.*"]),
    ("crossing-check", [], [r"^seed 7: .*PASS.*", r"^seed 1: .*PASS.*", r"^seed 2: .*PASS.*", r"^seed 3: .*PASS.*"]),
    ("bitstream", ["bitstream/bilge_top.bit"], []),
    ("routing-load", [], [r"^interconnect wires per tile: .*"]),
    ("lint", [], [r"Verilator: Built from"]),
    ("pins-check", [], [r"^pin_check: PASS, .*"]),
    ("utilization", [], [r"^total\s+\d+.*"]),
    ("pack", [], [r"^TRELLIS_SLICE\s.*|^TRELLIS_COMB\s.*", r"^pack_check: PASS$"]),
    ("sim-build", [], []),
    ("sim", [], [r"^\d+ passed, 0 failed$"]),
    ("sim-long", [], [r"^\d+ passed, 0 failed$"]),
    ("trace-long-lane", ["long/run/trace_long_lane.figures"],
     [r"capture rate into the SDRAM live region .*", r"write efficiency, registers: .*", r"dropped \d+$",
      r"^FIGURES PASSED$"]),
    ("trace-long-lane4", ["long/run/trace_long_lane4.figures"],
     [r"capture rate into the SDRAM live region .*", r"write efficiency, registers: .*", r"dropped \d+$",
      r"^FIGURES PASSED$"]),
    ("trace-long-lane4-readout", ["long/run/trace_long_lane4_readout.figures"],
     [r"capture rate into the SDRAM live region .*", r"dropped \d+$", r"USB readout of the live region during .*",
      r"^FIGURES PASSED$"]),
    ("trace-long-lane4-wrap", ["long/run/trace_long_lane4_wrap.figures"],
     [r"capture rate into the SDRAM live region .*", r"dropped \d+$", r"live region of .* wrapped after .*",
      r"picked up at frame .*", r"run time .*", r"^FIGURES PASSED$"]),
    ("trace-read-wait", [], [r"^read wait, 3 lanes: longest READ_DATA wait .*",
                             r"^read wait, 4 lanes: longest READ_DATA wait .*",
                             r"VIOLATION .*, longer than the bound of 0\.25 ms$"]),
    ("trace-long-event", ["long/run/trace_long_event.figures"],
     [r"capture rate into the SDRAM live region .*", r"write efficiency, registers: .*", r"^FIGURES PASSED$"]),
    ("usb-readout-rate", ["long/run/usb_readout_rate.figures", "long/run/usb_readout_rate_stalls.figures"],
     [r"USB block read capture 1, live: .*", r"^FIGURES PASSED$"]),
    ("sdram-fill", [], [r"^fill stop: .*efficiency [\d.]+ \(registers\)", r"^fill stop at the capture rate: .*\(registers\)",
                        r"^fill wrap: .*\(registers\)"]),
    ("coverage", [], [r"^line coverage [\d.]+% meets the 90% target$"]),
    ("sim-netlist", [], [r"^1 passed, 0 failed$"]),
    ("sim-icarus", [], [r"^XCHECK PASSED$"]),
    ("model", [], [r"^deskew_protocol: .*", r"^deskew_pipeline: .*"]),
    ("unit", [], [r"^\d+ passed, 0 failed$"]),
    ("usb-pins", [], [r"^committed seed meets every target.*", r"^pin_paths: PASS, 0 failures$"]),
    ("negatives", [], [r"^rejected .*", r"^planted .* caught$", r"^divider release with a running edge clock caught$"]),
    ("release-negatives", [], [r"VIOLATION .*", r"^planted \S+: caught, .*"]),
    ("lane4-negatives", [], [r"^TRACE MISMATCH .*record 3.*",
                             r"^\d+ ps VIOLATION capture 1: TRACE_STATUS \w+ shows three-lane .*",
                             r"^\d+ ps VIOLATION capture 1: no drop ended in a slot that changed the width .*",
                             r"^\d+ ps VIOLATION capture 1: 0 sync words named a gap record, 1 were asked for$",
                             r"^\d+ ps VIOLATION live stream: sync word of frame \d+ gives offset .*"]),
]

def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


def main():
    logs = sys.argv[1] if len(sys.argv) > 1 else os.path.join(BUILD, "release")
    lines, failures = [], 0
    for part, files, patterns in PARTS:
        rc_text = read(os.path.join(logs, f"{part}.rc"))
        seconds = (read(os.path.join(logs, f"{part}.seconds")) or "?").strip()
        if rc_text is None:
            lines.append(f"FAIL  {part:<18} did not run")
            failures += 1
            continue
        problems, figures = [], []
        if rc_text.strip() != "0":
            problems.append(f"exit {rc_text.strip()}")
        if part == "bitstream":
            size = os.path.getsize(os.path.join(BUILD, files[0])) if os.path.exists(os.path.join(BUILD, files[0])) else 0
            if size == 0:
                problems.append("no bitstream")
            figures.append(f"{files[0]} {size:,} bytes")
        else:
            texts = [read(os.path.join(BUILD, name)) for name in files] if files else [read(os.path.join(logs, f"{part}.log"))]
            if any(text is None for text in texts):
                problems.append(f"missing {', '.join(name for name, text in zip(files, texts) if text is None) or 'log'}")
                texts = [text for text in texts if text is not None]
            text = "\n".join(texts)
            for pattern in patterns:
                found = re.findall(pattern, text, re.MULTILINE)
                if not found:
                    problems.append(f"no line matches '{pattern}'")
                else:
                    if part in ("negatives", "release-negatives", "lane4-negatives"):
                        figures.append(f"{len(found)} lines like '{found[0].strip()[:60]}'")
                    elif part == "usb-readout-rate":
                        figures.extend(line.strip() for line in found)
                    else:
                        # the unit table comes before the trace breakdown, whose tables end in total lines too
                        figures.append((found[0] if part == "utilization" else found[-1]).strip())
        verdict = "pass" if not problems else "FAIL"
        failures += bool(problems)
        figure = " | ".join(figures)
        detail = f"{'; '.join(problems)}; " if problems else ""
        lines.append(f"{verdict:<5} {part:<18} {seconds:>6} s  {detail}{figure}")
    start, end = read(os.path.join(logs, "start")), read(os.path.join(logs, "end"))
    commit = (read(os.path.join(logs, "commit")) or "unknown").strip()
    changes = (read(os.path.join(logs, "tree_changes")) or "").strip()
    print(f"release run at {commit}" + (" with uncommitted changes" if changes else ""))
    for line in lines:
        print(line)
    if start and end:
        print(f"wall time {(int(end) - int(start)) / 60:.1f} min")
    if changes:
        failures += 1
        print("FAIL  tree               the checkout has uncommitted changes")
    print(f"release: {'PASS' if not failures else 'FAIL'}, {len(PARTS) - failures} of {len(PARTS)} parts passed"
          if not changes else f"release: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
