#!/usr/bin/env python3
"""Verdict of a scenario run with the listed misses of the known-issues list taken into account."""
import re
import sys

RESULT = re.compile(r"^(PASS|FAIL) (\S+)(?:: (.*))?$")


def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                raise SystemExit(f"{path}:{number}: expected a case name and the pattern of its failure")
            try:
                listed[fields[0]] = re.compile(fields[1])
            except re.error as error:
                raise SystemExit(f"{path}:{number}: bad pattern: {error}")
    return listed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: known_misses.py RESULTS LIST")
    listed = read_list(sys.argv[2])
    passed = misses = failed = 0
    with open(sys.argv[1]) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    for line in lines:
        match = RESULT.match(line)
        if not match:
            print(f"FAIL unparsed result line: {line}")
            failed += 1
            continue
        verdict, name, reason = match.group(1), match.group(2), match.group(3) or ""
        if name not in listed:
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1
            continue
        if verdict == "PASS":
            print(f"FAIL {name}: listed as a known miss but passed, so the list and README are out of date")
            failed += 1
        elif listed[name].search(reason):
            print(f"MISS {name}: listed known miss, {reason}")
            misses += 1
        else:
            print(f"FAIL {name}: listed as a known miss, but failed for another reason: {reason}")
            failed += 1
    if passed + misses + failed == 0:
        print("no scenario ran")
        failed = 1
    print(f"{passed} passed, {misses} listed misses, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
