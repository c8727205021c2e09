#!/usr/bin/env python3
"""One line per release part with pass or fail and its main figure, from the logs of scripts/release.sh."""

import argparse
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
    ("sim", [], [r"^\d+ passed, \d+ listed misses, 0 failed$"]),
    ("sim-long", [], [r"^\d+ passed, \d+ listed misses, 0 failed$"]),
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
    ("train-long", [], [r"^  least margin .*", r"^FIGURES PASSED$"]),
    ("trace-long-event", ["long/run/trace_long_event.figures"],
     [r"capture rate into the SDRAM live region .*", r"write efficiency, registers: .*", r"^FIGURES PASSED$"]),
    ("usb-readout-rate", ["long/run/usb_readout_rate.figures", "long/run/usb_readout_rate_stalls.figures"],
     [r"USB block read capture 1, live: .*", r"^FIGURES PASSED$"]),
    ("sdram-fill", [], [r"^fill stop: .*efficiency [\d.]+ \(registers\)", r"^fill stop at the capture rate: .*\(registers\)",
                        r"^fill wrap: .*\(registers\)"]),
    ("coverage", [], [r"^line coverage [\d.]+% meets the 90% target$"]),
    ("sim-netlist", [], [r"^1 passed, 0 listed misses, 0 failed$"]),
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

# Parts that run beside place and route: the controller's long bench, the planted bugs and one part per
# out-of-context unit. Each unit is held to the unit target of every clock it has (receive aligner
# specification, Clocks), whatever target the run itself was given.
OOC_TARGETS = {
    "trace_capture": {"clock": 80},
    "lane_map": {"clock": 80},
    "deskew": {"clock": 80},
    "aligner_regs": {"clock": 80},
    "lane_rx": {"clock": 80},
    "history": {"clock": 80},
    "slot_events": {"clock": 80},
    "sdram_controller": {"clock": 133},
    "eye_training": {"clock": 80},
    "training_registers": {"clock": 80},
    "capture_logic": {"capture_clock": 167, "core_clock": 80},
    "usb_register_bridge": {"usb_clock": 80, "core_clock": 80, "sdram_clock": 133},
    "async_fifo": {"write_clock": 133, "read_clock": 133},
    "clock_reset": {"core_clock": 80, "sdram_clock": 133, "usb_clock": 80},
}
MUTANT_TABLE = "tests/mutants/table.tsv"

PARTS += [
    ("unit-sdram_controller-long", [], [r"^PASS live_region_full_stop$", r"^PASS live_region_wrap$",
                                        r"^refresh: \d+ commands, longest gap \d+ cycles$", r"^\d+ passed, 0 failed$"]),
    ("mutants", [], [r"^mutants: \d+ of \d+ caught$"]),
] + [(f"ooc-{unit}", [], [r"^timing_summary: PASS, 0 failures$"]) for unit in OOC_TARGETS]


def mutant_figures(text, table=MUTANT_TABLE):
    """Rows caught and rows shown equivalent. Every other row of the table must have run and been caught."""
    problems = []
    equivalent = re.findall(r"^equivalent (M\d+): ", text, re.MULTILINE)
    results = re.findall(r"^(caught|SURVIVED|TIMEOUT|LOST)\s+(M\d+) ", text, re.MULTILINE)
    counts = re.findall(r"^mutants: (\d+) of (\d+) caught$", text, re.MULTILINE)
    if not counts:
        return ["no 'mutants: N of N caught' line"], []
    caught, total = (int(value) for value in counts[-1])
    missed = [row for result, row in results if result != "caught"]
    if caught != total or missed:
        problems.append(f"{total - caught} rows not caught ({', '.join(missed) or 'not named'})")
    if len(results) != total:
        problems.append(f"{len(results)} row results for {total} rows run")
    try:
        rows = [line for line in open(table) if re.match(r"^M\d+\t", line)]
        if len(rows) != total + len(equivalent):
            problems.append(f"{total} rows run and {len(equivalent)} equivalent, but {table} holds {len(rows)}")
    except OSError as problem:
        problems.append(f"cannot read {table}: {problem}")
    named = f" ({', '.join(equivalent)})" if equivalent else ""
    return problems, [f"{caught} of {total} rows caught, {len(equivalent)} equivalent{named}"]


def ooc_figures(unit, text):
    """Reached MHz of each clock against its unit target, from the last clock table of timing_summary.py."""
    headers = [match.end() for match in re.finditer(r"^domain\s+clock\s+target\s+constraint\s+achieved\s+result$",
                                                    text, re.MULTILINE)]
    if not headers:
        return ["no clock table in the log"], []
    rows = {}
    for line in text[headers[-1]:].lstrip("\n").split("\n"):
        match = re.match(r"^(\S+)\s+\S+\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)  (.+)$", line)
        if not match:
            break
        rows[match.group(1)] = (float(match.group(2)), float(match.group(3)), float(match.group(4)), match.group(5))
    problems, figures = [], []
    for clock, target in OOC_TARGETS[unit].items():
        if clock not in rows:
            problems.append(f"{clock} missing from the clock table")
            continue
        run_target, constraint, achieved, result = rows[clock]
        if abs(run_target - target) > 1e-3 or abs(constraint - target) > 5e-4 * target:
            problems.append(f"{clock} run against {run_target:g} MHz (constraint {constraint:g}), unit target {target}")
        if achieved < target or result != "pass":
            problems.append(f"{clock} reaches {achieved:.2f} MHz, unit target {target} ({result})")
        figures.append(f"{'' if clock == 'clock' else clock + ' '}{achieved:.2f} MHz (target {target})")
    for clock in sorted(set(rows) - set(OOC_TARGETS[unit])):
        problems.append(f"{clock} has no unit target")
    return problems, [", ".join(figures)]


def train_long_figures(text):
    """Sweep time of each side, least margin and traffic, from the figures of tests/top/train_long_figures.py"""
    problems = [f"figure script: {line}" for line in re.findall(r"^FIGURES FAILED (.*)$", text, re.MULTILINE)]
    if not re.search(r"^FIGURES PASSED$", text, re.MULTILINE):
        problems.append("no FIGURES PASSED line")
    if not re.search(r"^PASS train_long$", text, re.MULTILINE):
        problems.append("no PASS train_long line")
    sweeps = dict(re.findall(r"^  (left|right) side sweep [\d,]+ columns, ([\d.]+) ms$", text, re.MULTILINE))
    least = re.findall(r"^  least margin ([\d.]+) ps \(([\d.]+) UI\), lane (\d+)$", text, re.MULTILINE)
    traffic = re.findall(r"^  traffic ([\d.]+) metaframes after link-up", text, re.MULTILINE)
    if sorted(sweeps) != ["left", "right"]:
        problems.append(f"sweep time of {', '.join(sorted(sweeps)) or 'no side'} only")
    if not least:
        problems.append("no least margin")
    if not traffic or float(traffic[-1]) < 200:
        problems.append(f"{traffic[-1] if traffic else 'no'} metaframes of traffic, 200 needed")
    if problems:
        return problems, []
    return [], [f"sweeps {sweeps['left']} ms left, {sweeps['right']} ms right, least margin {least[-1][0]} ps "
                f"({least[-1][1]} UI, lane {least[-1][2]}), {traffic[-1]} metaframes of traffic"]


FIGURE_CHECKS = {"mutants": mutant_figures, "train-long": train_long_figures,
                 **{f"ooc-{unit}": lambda text, unit=unit: ooc_figures(unit, text) for unit in OOC_TARGETS}}

def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="?", default=os.path.join(BUILD, "release"))
    parser.add_argument("--parts", nargs="+", metavar="PART", help="check these parts only")
    parser.add_argument("--list", action="store_true", help="print the name of every part and stop")
    parser.add_argument("--mutant-table", default=MUTANT_TABLE, help="the table that the mutants part ran")
    arguments = parser.parse_args()
    if arguments.list:
        print("\n".join(part for part, _, _ in PARTS))
        return 0
    unknown = set(arguments.parts or []) - {part for part, _, _ in PARTS}
    if unknown:
        parser.error(f"no part named {', '.join(sorted(unknown))}")
    selected = [entry for entry in PARTS if not arguments.parts or entry[0] in arguments.parts]
    logs = arguments.logs
    FIGURE_CHECKS["mutants"] = lambda text: mutant_figures(text, arguments.mutant_table)
    lines, failures = [], 0
    for part, files, patterns in selected:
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
            if part in FIGURE_CHECKS:
                more_problems, figures = FIGURE_CHECKS[part](text)
                problems.extend(more_problems)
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
    print(f"release: {'PASS' if not failures else 'FAIL'}, {len(selected) - failures} of {len(selected)} parts passed"
          if not changes else f"release: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
