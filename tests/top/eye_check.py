#!/usr/bin/env python3
"""Lane eyes that the top-level testbench printed, worked out again from each lane's delay."""
import math
import re
import sys

HEADER = re.compile(r"^EYE lane delays (\d), seed (\d+) \((.*)\), tap ([\d.]+) ps, bit ([\d.]+) ps, "
                    r"window ([\d.]+) ps before and ([\d.]+) ps after each edge$")
LANE = re.compile(r"^EYE lane +(\d+) delay +([\d.]+) ps \(([\d.]+) UI\), lag (\d+), tap 0 (clean|on a transition), "
                  r"clean runs (.*)$")
STEP = re.compile(r"^EYE lane +(\d+) step (\d+): tap (\d+), run start (\d+), width (\d+)((?:, truncated)?)"
                  r"((?:, failed)?), band (-?\d+) to (-?\d+)$")
MAP = re.compile(r"^EYE lane +(\d+) ([#.]{128})$")
WINDOW = re.compile(r"^EYE lane +(\d+) window ([\d.]+) ps before and ([\d.]+) ps after each edge$")


class Rejected(Exception):
    pass


def clean(delay, tap, figures):
    tap_ps, bit, before, after = figures
    offset = (delay + tap * tap_ps - bit / 2.0) % bit
    return after < offset < bit - before


def runs_of(taps):
    runs, first = [], None
    for tap in range(129):
        if tap < 128 and taps[tap]:
            first = tap if first is None else first
        elif first is not None:
            runs.append((first, tap - 1))
            first = None
    return runs


# The sweep at a step and the band of its chosen tap, as the testbench README states them
def choice(taps, step):
    stride = max(step, 1)
    last_tested = (127 // stride) * stride
    start, width, run_start = 0, 0, None
    for tested in range(0, last_tested + 1, stride):
        if not taps[tested]:
            run_start = None
            continue
        run_start = tested if run_start is None else run_start
        if tested - run_start + 1 > width:
            start, width = run_start, tested - run_start + 1
    tap = start + (width - 1) // 2 if width else 0
    truncated = width > 0 and (start == 0 or start + width - 1 == last_tested)
    return tap, start, width, truncated, width < 8


def band(taps, step, tap):
    if not taps[tap]:
        return 1, 0
    first = last = tap
    while first > 0 and taps[first - 1]:
        first -= 1
    while last < 127 and taps[last + 1]:
        last += 1
    margin = max((last - first + 1) // 2 - max(step, 1), 0)
    return max(first, first - 1 + margin), min(last, last + 1 - margin)


def check(path):
    figures, lanes, steps, maps, windows = None, {}, [], {}, {}
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if not line.startswith("EYE "):
            continue
        if match := HEADER.match(line):
            figures = tuple(float(match.group(i)) for i in (4, 5, 6, 7))
        elif match := LANE.match(line):
            lanes[int(match.group(1))] = match
        elif match := STEP.match(line):
            steps.append(match)
        elif match := MAP.match(line):
            maps[int(match.group(1))] = match.group(2)
        elif match := WINDOW.match(line):
            windows[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        else:
            raise Rejected(f"[unparsed] {line}")
    if figures is None:
        raise Rejected("[missing] no EYE header line")
    if sorted(lanes) != list(range(16)) or sorted(maps) != list(range(16)):
        raise Rejected(f"[missing] eye lines for lanes {sorted(lanes)}, maps for {sorted(maps)}")

    taps = {}
    for lane, match in lanes.items():
        delay = float(match.group(2))
        own = figures[:2] + windows[lane] if lane in windows else figures
        taps[lane] = [clean(delay, tap, own) for tap in range(128)]
        expected_map = "".join("#" if ok else "." for ok in taps[lane])
        if maps[lane] != expected_map:
            tap = next(t for t in range(128) if maps[lane][t] != expected_map[t])
            raise Rejected(f"[map] lane {lane}: tap {tap} printed '{maps[lane][tap]}', the delay gives '{expected_map[tap]}'")
        runs = " ".join(f"{first}-{last}" for first, last in runs_of(taps[lane])) or "none"
        if match.group(6).strip() != runs:
            raise Rejected(f"[runs] lane {lane}: printed '{match.group(6).strip()}', the map gives '{runs}'")
        lag = math.floor((delay + figures[1] / 2.0) / figures[1])
        if int(match.group(4)) != lag:
            raise Rejected(f"[lag] lane {lane}: printed {match.group(4)}, the delay gives {lag}")
        if (match.group(5) == "clean") != taps[lane][0]:
            raise Rejected(f"[tap0] lane {lane}: printed '{match.group(5)}' at tap 0")

    checked = set()
    for match in steps:
        lane, step = int(match.group(1)), int(match.group(2))
        tap, start, width, truncated, failed = choice(taps[lane], step)
        printed = (int(match.group(3)), int(match.group(4)), int(match.group(5)), bool(match.group(6)),
                   bool(match.group(7)))
        if printed != (tap, start, width, truncated, failed):
            raise Rejected(f"[choice] lane {lane} step {step}: printed {printed}, "
                           f"expected {(tap, start, width, truncated, failed)}")
        low, high = band(taps[lane], step, tap)
        if (int(match.group(8)), int(match.group(9))) != (low, high):
            raise Rejected(f"[band] lane {lane} step {step}: printed {match.group(8)} to {match.group(9)}, "
                           f"expected {low} to {high}")
        checked.add(lane)
    if checked != set(range(16)):
        raise Rejected(f"[missing] no step line for lanes {sorted(set(range(16)) - checked)}")
    return len(steps)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: eye_check.py LOG...")
    status = 0
    for path in sys.argv[1:]:
        try:
            count = check(path)
            print(f"EYE CHECK {path}: 16 lanes, {count} choices as printed")
        except Rejected as error:
            print(f"EYE CHECK FAILED {path}: {error}")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
