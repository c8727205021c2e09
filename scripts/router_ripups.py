#!/usr/bin/env python3
"""Where router1 rips up wires: reads nextpnr-ecp5 --debug-router output on stdin, as it runs."""
import argparse
import collections
import re
import sys

PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([0-9.]+)\s+([0-9.]+)\|$")
RIPUP_WIRE = re.compile(r"^\s+ripup wire X(\d+)/Y(\d+)/(\S+)$")
RIPUP_NET = re.compile(r"^\s+ripup net (\S+)$")
ROUTER1_TIME = re.compile(r"^Info: Router1 time ([0-9.]+)s$")
REGION = 16


def fail(reason, message):
    print(f"router_ripups: [{reason}] {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bucket", type=int, default=50000, help="router1 iterations per table row")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--keep", help="copy of every line that is not debug output")
    args = parser.parse_args()

    keep = open(args.keep, "w") if args.keep else None
    iteration = 0
    router1_time = None
    progress_rows = []
    wires_by_bucket = collections.Counter()
    nets_by_bucket = collections.Counter()
    tiles = collections.Counter()
    tiles_by_bucket = collections.defaultdict(collections.Counter)
    kinds_by_bucket = collections.defaultdict(collections.Counter)
    nets = collections.Counter()

    # A progress row reports the batch of iterations before it, so the ripups seen since the last row go to the
    # bucket of that batch.
    pending = []
    pending_nets = 0

    def flush(last_iteration):
        bucket = max(last_iteration - 1, 0) // args.bucket
        for x, y, kind in pending:
            wires_by_bucket[bucket] += 1
            tiles_by_bucket[bucket][(x // REGION * REGION, y // REGION * REGION)] += 1
            kinds_by_bucket[bucket][kind] += 1
        nets_by_bucket[bucket] += pending_nets
        pending.clear()

    for line in sys.stdin:
        line = line.rstrip("\n")
        wire = RIPUP_WIRE.match(line)
        if wire:
            x, y = int(wire.group(1)), int(wire.group(2))
            tiles[(x, y)] += 1
            pending.append((x, y, re.sub(r"\d+$", "", wire.group(3))[:4]))
            continue
        net = RIPUP_NET.match(line)
        if net:
            nets[net.group(1)] += 1
            pending_nets += 1
            continue
        if keep and (line.startswith("Info:") or line.startswith("Warning") or line.startswith("ERROR")):
            keep.write(line + "\n")
        row = PROGRESS.match(line)
        if row:
            iteration = int(row.group(1))
            flush(iteration)
            pending_nets = 0
            progress_rows.append((iteration, int(row.group(4)), int(row.group(6)), float(row.group(7)),
                                  float(row.group(8))))
        done = ROUTER1_TIME.match(line)
        if done:
            router1_time = float(done.group(1))
    flush(iteration)

    if router1_time is None:
        fail("unfinished", "no 'Router1 time' line: router1 did not finish")
    if not progress_rows:
        fail("no_progress", "no router1 progress lines")

    print(f"router1 {router1_time:.1f} s, {progress_rows[-1][0]} iterations, "
          f"{sum(wires_by_bucket.values())} wire ripups on {len(tiles)} tiles, {sum(nets.values())} net ripups")
    print()
    print(f"{'iterations':>17} {'seconds':>8} {'arcs left':>9} {'w/ripup':>8} {'wire ripups':>11} "
          f"{'net ripups':>10}  busiest {REGION}x{REGION} regions (x,y: ripups)")
    last_bucket = (progress_rows[-1][0] - 1) // args.bucket
    for bucket in range(last_bucket + 1):
        rows = [row for row in progress_rows if (row[0] - 1) // args.bucket == bucket]
        if not rows:
            continue
        ripped_arcs = sum(row[1] for row in rows)
        regions = ", ".join(f"{x},{y}: {count}" for (x, y), count in tiles_by_bucket[bucket].most_common(3))
        print(f"{bucket * args.bucket:>8}-{(bucket + 1) * args.bucket:<8} {rows[-1][4]:>8.0f} {rows[-1][2]:>9} "
              f"{ripped_arcs:>8} {wires_by_bucket[bucket]:>11} {nets_by_bucket[bucket]:>10}  {regions}")
    print()
    print("most ripped-up tiles:", ", ".join(f"X{x}/Y{y} {count}" for (x, y), count in tiles.most_common(args.top)))
    if nets:
        print("most ripped-up nets:", ", ".join(f"{name} {count}" for name, count in nets.most_common(args.top)))
    late = [bucket for bucket in range(last_bucket + 1) if (bucket + 1) * args.bucket > progress_rows[-1][0] * 0.75]
    kinds = collections.Counter()
    for bucket in late:
        kinds.update(kinds_by_bucket[bucket])
    print("wire kinds ripped up in the last quarter:", ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(args.top)))


if __name__ == "__main__":
    main()
