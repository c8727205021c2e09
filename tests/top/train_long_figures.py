#!/usr/bin/env python3
"""Figures of the full-length power-up training run: train_long_figures.py LOG.

Prints the sweep time of each side, each lane's chosen tap against the centre of its true eye and its margin to
the nearest failing tap, the least margin and the traffic after training, and exits 1 when a figure is missing or
unparsed, the bench or the eye check failed, the build did not train at the design's reset values, the lane
delays did not put a lane of each side on a transition at tap 0, a tap lies more than a tap off its eye's centre
or closer to a failing tap than the specification's margin, or a lane counted an error or fewer than 200
markers.
"""

import re
import sys

RESET_STEP, RESET_WINDOW, RESET_LOCK_LIMIT = 1, 1024, 768
METAFRAMES = 200
# With 25 ps taps a whole eye of 46 taps always lies in the range, so the chosen tap is 23 taps, 575 ps or
# 0.289 UI, from a failing tap (receive aligner specification, Eye training).
LEAST_MARGIN_UI = 0.28
CENTRE_TAPS = 1.0
COUNTERS = ("sync errors", "lock losses", "BIP bit errors", "markers checked", "marker errors", "seed errors",
            "map mismatches", "missing blocks")

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
PATTERNS = {
    "build": re.compile(r"^TRAINING build: step ([0-9]+), window ([0-9]+), lock limit ([0-9]+)$"),
    "delays": re.compile(r"^TRAINING lane delays up to " + NUMBER + r" ps \(" + NUMBER +
                         r" UI\), lanes on a transition at tap 0: left ([0-9]+), right ([0-9]+)$"),
    "sweep": re.compile(r"^TRAINING (left|right) side sweep: ([0-9]+) columns, " + NUMBER +
                        r" ms, slots ([0-9]+) to ([0-9]+)$"),
    "lane": re.compile(r"^TRAINING lane ([0-9]+): tap ([0-9]+), eye centre " + NUMBER + r", clean taps ([0-9]+) to "
                       r"([0-9]+), tap off centre " + NUMBER + r" taps \(" + NUMBER + r" ps\), margin ([0-9]+) taps \(" +
                       NUMBER + r" ps, " + NUMBER + r" UI\)$"),
    "least": re.compile(r"^TRAINING least margin " + NUMBER + r" ps \(" + NUMBER + r" UI\), lane ([0-9]+)$"),
    "traffic": re.compile(r"^TRAINING traffic: link up at slot (-?[0-9]+), ([0-9]+) slots run, " + NUMBER +
                          r" metaframes of traffic$"),
    "counters": re.compile(r"^TRAINING lane ([0-9]+) counters: (.*)$"),
    "test": re.compile(r"^TEST PASSED none$"),
    "eye_check": re.compile(r"^EYE CHECK .*: 16 lanes, [0-9]+ choices as printed$"),
    "run_time": re.compile(r"^[a-z0-9_]+: run time ([0-9]+) s$"),
}
# Lines that must parse once they start this way
PREFIXES = {
    "build": "TRAINING build",
    "delays": "TRAINING lane delays",
    "sweep": "side sweep",
    "lane": "TRAINING lane",
    "least": "TRAINING least margin",
    "traffic": "TRAINING traffic",
    "run_time": ": run time",
}


class FigureError(Exception):
    def __init__(self, tag, text):
        super().__init__(text)
        self.tag = tag


def read(path):
    found = {key: [] for key in PATTERNS}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            body = line.rstrip("\n")
            matched = False
            for key, pattern in PATTERNS.items():
                match = pattern.search(body)
                if match:
                    found[key].append(match.groups())
                    matched = True
            if not matched and any(prefix in body for prefix in PREFIXES.values()):
                raise FigureError("unparsed", f"unparsed line: {body}")
    return found


def one(found, key, what):
    if len(found[key]) != 1:
        raise FigureError("missing", f"{what}: {len(found[key])} lines found, expected 1")
    return found[key][0]


def by_lane(found, key, what):
    lanes = {int(groups[0]): groups for groups in found[key]}
    if sorted(lanes) != list(range(16)) or len(found[key]) != 16:
        raise FigureError("missing", f"{what}: lanes {sorted(lanes)} in {len(found[key])} lines, expected lanes 0 to 15 once each")
    return lanes


def main():
    if len(sys.argv) != 2:
        print("usage: train_long_figures.py LOG", file=sys.stderr)
        return 2
    path = sys.argv[1]
    failures = []
    try:
        found = read(path)
        if not found["test"]:
            failures.append(("test", "no TEST PASSED line"))
        if not found["eye_check"]:
            failures.append(("eye", "no EYE CHECK line for 16 lanes"))

        step, window, lock_limit = (int(value) for value in one(found, "build", "training build"))
        print(f"train-long run {path}")
        print(f"  training at step {step}, window {window} blocks, lock limit {lock_limit} block times")
        if (step, window, lock_limit) != (RESET_STEP, RESET_WINDOW, RESET_LOCK_LIMIT):
            failures.append(("build", f"trained at step {step}, window {window}, lock limit {lock_limit}, not the reset "
                            f"values {RESET_STEP}, {RESET_WINDOW} and {RESET_LOCK_LIMIT}"))

        longest_ps, longest_ui, left, right = one(found, "delays", "lane delays")
        print(f"  lane delays up to {float(longest_ps):.1f} ps ({float(longest_ui):.3f} UI), "
              f"on a transition at tap 0: {left} left, {right} right")
        if float(longest_ui) <= 1.0 or int(left) == 0 or int(right) == 0:
            failures.append(("delays", f"lane delays up to {longest_ui} UI with {left} left and {right} right lanes on a "
                            f"transition at tap 0, the run needs more than 1 UI and a lane of each side"))

        sweeps = {side: (int(columns), float(ms)) for side, columns, ms, _, _ in found["sweep"]}
        if sorted(sweeps) != ["left", "right"] or len(found["sweep"]) != 2:
            raise FigureError("missing", f"sweep time: {len(found['sweep'])} lines for sides {sorted(sweeps)}")
        for side in ("left", "right"):
            print(f"  {side} side sweep {sweeps[side][0]:,} columns, {sweeps[side][1]:.3f} ms")

        lanes = by_lane(found, "lane", "lane figures")
        least = None
        print("  lane  tap  eye centre  clean taps  off centre          margin")
        for lane in range(16):
            _, tap, centre, first, last, off_taps, off_ps, margin_taps, margin_ps, margin_ui = lanes[lane]
            print(f"  {lane:4}  {int(tap):3}  {float(centre):10.2f}  {int(first):4} to {int(last):3}  "
                  f"{float(off_taps):5.2f} taps {float(off_ps):6.1f} ps  {int(margin_taps):2} taps {float(margin_ps):5.1f} ps "
                  f"{float(margin_ui):.3f} UI")
            if abs(float(off_taps)) > CENTRE_TAPS:
                failures.append(("centre", f"lane {lane} tap {tap} lies {off_taps} taps off its eye centre {centre}"))
            if float(margin_ui) < LEAST_MARGIN_UI:
                failures.append(("margin", f"lane {lane} margin {margin_ui} UI below {LEAST_MARGIN_UI} UI"))
            if least is None or float(margin_ps) < least[0]:
                least = (float(margin_ps), lane)
        least_ps, least_ui, least_lane = one(found, "least", "least margin")
        print(f"  least margin {float(least_ps):.1f} ps ({float(least_ui):.3f} UI), lane {least_lane}")
        if abs(float(least_ps) - least[0]) > 0.05:
            failures.append(("least", f"least margin {least_ps} ps, the lanes give {least[0]:.1f} ps (lane {least[1]})"))

        link_up, slots, metaframes = one(found, "traffic", "traffic")
        print(f"  traffic {float(metaframes):.1f} metaframes after link-up at slot {int(link_up):,}")
        if int(link_up) < 0 or float(metaframes) < METAFRAMES:
            failures.append(("traffic", f"{metaframes} metaframes of traffic, fewer than {METAFRAMES}"))
        counters = by_lane(found, "counters", "lane counters")
        fewest = None
        for lane in range(16):
            counts = {}
            for item in counters[lane][1].split(","):
                match = re.match(r"^(.+) ([0-9]+)$", item.strip())
                if not match:
                    raise FigureError("unparsed", f"lane {lane} counters: unparsed item '{item}'")
                counts[match.group(1)] = int(match.group(2))
            if sorted(counts) != sorted(COUNTERS):
                raise FigureError("missing", f"lane {lane} counters: {sorted(counts)} read, expected {list(COUNTERS)}")
            errors = {name: value for name, value in counts.items() if name != "markers checked" and value}
            if errors:
                failures.append(("errors", f"lane {lane} counted {', '.join(f'{value} {name}' for name, value in errors.items())}"))
            if counts["markers checked"] < METAFRAMES:
                failures.append(("markers", f"lane {lane} checked {counts['markers checked']} markers, fewer than {METAFRAMES}"))
            fewest = counts["markers checked"] if fewest is None else min(fewest, counts["markers checked"])
        print(f"  every lane's error counters 0, at least {fewest} markers checked on every lane")

        if found["run_time"]:
            seconds = int(found["run_time"][-1][0])
            print(f"  run time {seconds:,} s ({seconds / 60:.1f} min)")
        else:
            failures.append(("run_time", "no run time line"))
    except FigureError as error:
        failures.append((error.tag, str(error)))
    except (OSError, ValueError) as error:
        failures.append(("read", str(error)))
    for tag, failure in failures:
        print(f"FIGURES FAILED [{tag}]: {failure}")
    if failures:
        return 1
    print("FIGURES PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
