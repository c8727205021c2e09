#!/usr/bin/env python3
"""Writes the eye check cases tests/cases/eye_*.log from runs of the top-level testbench: make_eye_cases.py BINARY"""
import pathlib
import re
import subprocess
import sys

# name: plusargs of a run whose eye lines make a good case
GOOD = {
    "tap25": ["+eye_step=8"],
    "tap20": ["+delay_tap_ps=20", "+eye_step=8"],
    "narrow": ["+iddr_jitter_ps=620", "+eye_step=3"],
}


def eye_lines(binary, name, plusargs):
    logs = pathlib.Path("build/eye_cases")
    logs.mkdir(parents=True, exist_ok=True)
    log = logs / f"{name}.log"
    with open(log, "w") as out:
        subprocess.run([binary, "+scn=tests/cases/clean_link.scn", "+action=none", f"+run_name=eye_{name}",
                        f"+log_dir={logs}", "+lane_delays=1", *plusargs], stdout=out, stderr=subprocess.STDOUT,
                       timeout=600)
    lines = [line for line in open(log) if line.startswith("EYE ")]
    if len(lines) < 49:
        sys.exit(f"{log}: {len(lines)} eye lines")
    return lines


def write(name, origin, lines):
    path = pathlib.Path(f"tests/cases/eye_{name}.log")
    path.write_text(f"# {origin}, written by tests/top/make_eye_cases.py\n" + "".join(lines))
    print(path)


def replace_first(lines, pattern, change):
    for i, line in enumerate(lines):
        if re.search(pattern, line):
            return lines[:i] + [change(line)] + lines[i + 1:]
    sys.exit(f"no line matches {pattern}")


def main():
    binary = sys.argv[1]
    good = {}
    for name, plusargs in GOOD.items():
        good[name] = eye_lines(binary, name, plusargs)
        write(f"good_{name}", f"eye lines of clean_link with {' '.join(plusargs)}", good[name])

    # each bad case changes one thing in the 25 ps case, and its name is the reason the check must give
    lines = good["tap25"]
    origin = "eye lines of clean_link with +eye_step=8, changed"
    flip = {"#": ".", ".": "#"}
    write("bad_map", origin, replace_first(lines, r"^EYE lane  3 [#.]{128}$",
                                           lambda line: line[:20] + flip[line[20]] + line[21:]))
    write("bad_runs", origin, replace_first(lines, r"^EYE lane  5 delay", lambda line: re.sub(
        r"clean runs (\d+)-", lambda m: f"clean runs {int(m.group(1)) + 1}-", line)))
    write("bad_lag", origin, replace_first(lines, r"^EYE lane  9 delay", lambda line: re.sub(
        r"lag (\d+)", lambda m: f"lag {int(m.group(1)) + 1}", line)))
    write("bad_tap0", origin, replace_first(lines, r"^EYE lane 12 delay", lambda line: re.sub(
        r"tap 0 (clean|on a transition)", lambda m: "tap 0 " + ("on a transition" if m.group(1) == "clean"
                                                                 else "clean"), line)))
    write("bad_choice", origin, replace_first(lines, r"^EYE lane  7 step 8:", lambda line: re.sub(
        r"step 8: tap (\d+)", lambda m: f"step 8: tap {int(m.group(1)) + 1}", line)))
    write("bad_band", origin, replace_first(lines, r"^EYE lane 14 step 1:", lambda line: re.sub(
        r"band (-?\d+)", lambda m: f"band {int(m.group(1)) - 1}", line)))
    write("bad_unparsed", origin, replace_first(lines, r"^EYE lane  2 step 1:",
                                                lambda line: line.replace(", run start", " run start")))
    write("bad_missing", origin, [line for line in lines if not line.startswith("EYE lane 15 ")])


if __name__ == "__main__":
    main()
