#!/usr/bin/env python3
"""Good trace checker cases must pass, and every bad case must be reported for the reason in its trace.json."""

import glob
import json
import os
import subprocess
import sys

CHECKER = "scripts/trace_check.py"


def main():
    good = sorted(glob.glob("tests/cases/trace_check_good_*"))
    bad = sorted(glob.glob("tests/cases/trace_check_bad_*"))
    if not good or not bad:
        print("no trace checker cases found")
        return 1

    failures = 0
    for case in good:
        result = subprocess.run([sys.executable, CHECKER, case], capture_output=True, text=True)
        if result.returncode == 0 and "TRACE CHECK PASSED" in result.stdout.splitlines():
            print(f"passed {case}")
        else:
            failures += 1
            print(f"FAILED {case} (exit {result.returncode})")
            print(result.stdout + result.stderr)

    for case in bad:
        with open(os.path.join(case, "trace.json")) as handle:
            comment = json.load(handle).get("comment", "")
        if "rejected: " not in comment:
            failures += 1
            print(f"NO REASON {case}: its trace.json comment names no rejection")
            continue
        reason = comment.split("rejected: ", 1)[1]
        result = subprocess.run([sys.executable, CHECKER, case], capture_output=True, text=True)
        lines = result.stdout.splitlines()
        mismatches = [line for line in lines if line.startswith("TRACE MISMATCH")]
        matching = [line for line in mismatches if reason in line]
        if result.returncode == 1 and any(line.startswith("TRACE CHECK FAILED") for line in lines) and matching:
            print(f"rejected {case}: {matching[0]}")
        else:
            failures += 1
            print(f"NOT REJECTED {case} (exit {result.returncode}, expected '{reason}'): "
                  f"{mismatches[:1] or result.stderr.strip()[-300:]}")

    print(f"{len(good) + len(bad) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
