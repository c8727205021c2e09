#!/usr/bin/env python3
"""Figures of a full-length top-level run: long_figures.py lane|lane4|lane4-readout|lane4-wrap|event|usb LOG.

Prints the capture rate, the write efficiency from the registers and from the bench's own count, and the
USB block read rates, and exits 1 when a figure is missing or unparsed, the run dropped, a check failed, or
a lane-mode figure misses its target. lane is a capture of three records a unit and lane4 one of four, whose
capture rate must reach 67 bits x records x 7.5 M slots/s. lane4-readout also reads the history and the live
region over USB while the capture runs. lane4-wrap runs in wrap mode past the end of the live region, and
must show the wrap, the reads around LIVE_POINTER, the decoder's pick-up and the run time.
"""

import re
import sys

RECORD_BITS = 67
SLOT_RATE = 7.5e6
LANE_COUNTS = {"lane": 3, "lane4": 4, "lane4-readout": 4, "lane4-wrap": 4}
KINDS = ("lane", "lane4", "lane4-readout", "lane4-wrap", "event", "usb")
# 64-bit words of the live region and data bits of its 256-word pages, which hold 255 data words and a sync word
REGION_WORDS = 8_314_880
REGION_DATA_BITS = REGION_WORDS // 256 * 255 * 64
LIVE_SLOTS_FOUR = 204_820
EFFICIENCY_TARGET = 0.70
USB_BOUND_MBPS = 60.0
LIVE_SLOTS = 204_800
HISTORY_SLOTS = 1_024
USB_BLOCK_BYTES = 4 * 65_536

NUMBER = r"([0-9]+(?:\.[0-9]+)?)"
PATTERNS = {
    "capture": re.compile(
        r"live capture of " + NUMBER + r" ms, live stream " + NUMBER + r" Gb/s, SDRAM writes " + NUMBER +
        r" Gb/s, write efficiency " + NUMBER + r" \(WRITE_WORDS ([0-9]+) / WRITE_CYCLES ([0-9]+)\)"),
    "words": re.compile(r"capture 1: ([0-9]+) history and ([0-9]+) live words, ([0-9]+) live slots, ([0-9]+) dropped$"),
    "slots": re.compile(r"capture 1: ([0-9]+) history slots, ([0-9]+) sync words among the live words$"),
    "bench_read": re.compile(
        r"bench count at the WRITE_CYCLES read: ([0-9]+) words written in ([0-9]+) cycles with writes due or "
        r"running, efficiency " + NUMBER + r" \(([0-9]+) SDRAM cycles in all, " + NUMBER + r"\)$"),
    "bench_live": re.compile(
        r"bench count of the live region: ([0-9]+) words of 32 bits from " + NUMBER + r" us to " + NUMBER +
        r" us, capture rate " + NUMBER + r" Gb/s$"),
    "usb": re.compile(r"(.*): USB block read of ([0-9]+) bytes at " + NUMBER + r" MB/s$"),
    "trace_check": re.compile(r"^TRACE CHECK PASSED$"),
    "test": re.compile(r"^TEST PASSED trace$"),
    "checked": re.compile(r"^(lane|event) mode: (.*[^0-9])([0-9]+) (?:records )?dropped$"),
    "units": re.compile(r"capture 1: live stream of ([0-9]+) units of ([0-9]+) bits and ([0-9]+) gap records for "
                        r"([0-9]+) dropped slots, history of ([0-9]+) units$"),
    "records": re.compile(r"^lane mode with ([0-9]+) records a unit, logical lanes \[([0-9, ]+)\]$"),
    "wrapped": re.compile(r"capture 1: live region wrapped, SDRAM_STATUS ([0-9a-f]{8}) after ([0-9]+) live slots, "
                          r"([0-9]+) units of ([0-9]+) bits fill it$"),
    "pointer": re.compile(r"capture 1: LIVE_POINTER ([0-9]+) after ([0-9]+) live words, the region of ([0-9]+) words "
                          r"wrapped ([0-9]+) times$"),
    "pickup": re.compile(r"^wrapped live region picked up at frame ([0-9]+) \(word address ([0-9]+), ([0-9]+) bits "
                         r"in\), slot ([0-9]+), as the bench's parse has it$"),
    "usb_live": re.compile(r"^wrapped live region: ([0-9]+) words read over USB in ([0-9]+) reads, the SDRAM dump "
                           r"for the other ([0-9]+)$"),
    "run_time": re.compile(r"^[a-z0-9_]+: run time ([0-9]+) s$"),
}
# Lines that must parse once they start this way
PREFIXES = {
    "capture": "live capture of",
    "words": "capture 1: ",
    "slots": "history slots,",
    "bench_read": "bench count at the WRITE_CYCLES read",
    "bench_live": "bench count of the live region",
    "usb": "USB block read of",
    "units": "capture 1: live stream of",
    "records": "records a unit",
    "wrapped": "live region wrapped",
    "pointer": "the region of",
    "pickup": "picked up at frame",
    "usb_live": "words read over USB in",
    "run_time": ": run time",
}


class FigureError(Exception):
    pass


def read(path):
    found = {key: [] for key in PATTERNS}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            text = line.rstrip("\n")
            body = re.sub(r"^[0-9.]+ (?:ps|us) ", "", text)
            for key, pattern in PATTERNS.items():
                match = pattern.search(body)
                if match:
                    found[key].append(match.groups())
                elif PREFIXES.get(key) and PREFIXES[key] in body:
                    if key == "words" and (not re.search(r"capture 1: [0-9]+ history", body)
                                           or PATTERNS["slots"].search(body)):
                        continue
                    raise FigureError(f"unparsed line: {text}")
    return found


def one(found, key, what):
    if len(found[key]) != 1:
        raise FigureError(f"{what}: {len(found[key])} lines found, expected 1")
    return found[key][0]


def usb_figures(found, failures, kind):
    if not found["usb"]:
        raise FigureError("no USB block read rate in the log")
    for what, size, rate in found["usb"]:
        share = float(rate) / USB_BOUND_MBPS
        print(f"  USB block read {what.strip()}: {int(size):,} bytes at {float(rate):.2f} MB/s, "
              f"{100 * share:.1f}% of the {USB_BOUND_MBPS:.0f} MB/s bound")
        if float(rate) > USB_BOUND_MBPS:
            failures.append(f"USB rate {rate} MB/s above the one-byte-per-clock bound")
    if kind == "usb" and not any(int(size) >= USB_BLOCK_BYTES for _, size, _ in found["usb"]):
        failures.append(f"no USB block read of {USB_BLOCK_BYTES} bytes or more")


def lane_figures(found, failures, kind, history, slots):
    """Records a unit from the bench's parse of the live FIFO and from the trace check, which must agree with
    the run's kind. Returns the capture rate that the lane count asks for."""
    units, unit_bits, gap_records, gap_dropped, history_units = (int(value) for value in one(
        found, "units", "bench parse of the live stream"))
    records, lanes = one(found, "records", "trace check lane count")
    wanted = LANE_COUNTS[kind]
    rate = RECORD_BITS * wanted * SLOT_RATE / 1e9
    print(f"  live units {units:,} of {unit_bits} bits, {gap_records} gap records, history units {history_units:,}, "
          f"logical lanes {lanes}")
    if unit_bits != RECORD_BITS * wanted or int(records) != wanted:
        failures.append(f"units of {unit_bits} bits and {records} records a unit in the trace check, a {kind} run "
                        f"takes {wanted} records of {RECORD_BITS} bits")
    if gap_records or gap_dropped:
        failures.append(f"{gap_records} gap records for {gap_dropped} dropped slots in the live stream")
    if history != max(1, -(-RECORD_BITS * wanted * HISTORY_SLOTS // 64)):
        failures.append(f"{history} history words, {HISTORY_SLOTS} slots of {wanted} records are "
                        f"{-(-RECORD_BITS * wanted * HISTORY_SLOTS // 64)} words")
    if wanted == 4 and slots < LIVE_SLOTS_FOUR:
        failures.append(f"{slots} live slots, fewer than {LIVE_SLOTS_FOUR}")
    return rate


def readout_figures(found, failures):
    """The history and the live region read over USB while the live capture runs"""
    for region, what in (("history", "history read while the live capture runs"),
                         ("live region", "live read while the live capture runs")):
        reads = [(size, rate) for name, size, rate in found["usb"] if name.strip().endswith(what)]
        if not reads:
            failures.append(f"no USB block read of the {region} during the capture")
            continue
        size, rate = reads[0]
        print(f"  USB readout of the {region} during the capture: {int(size):,} bytes at {float(rate):.2f} MB/s")


def wrap_figures(found, failures, slots, live):
    """The live region wrapped before the STOP, and the host picked it up after the wrap from its USB reads"""
    status, wrap_slots, capacity, unit_bits = one(found, "wrapped", "wrap of the live region")
    pointer, pointer_words, region, laps = (int(value) for value in one(found, "pointer", "LIVE_POINTER"))
    frame, address, offset, first_slot = (int(value) for value in one(found, "pickup", "pick-up of the region"))
    usb_words, usb_reads, dump_words = (int(value) for value in one(found, "usb_live", "USB words of the region"))
    wanted = REGION_DATA_BITS // (RECORD_BITS * LANE_COUNTS["lane4-wrap"])
    print(f"  live region of {region:,} words wrapped after {int(wrap_slots):,} live slots (SDRAM_STATUS {status}), "
          f"{int(capacity):,} units of {unit_bits} bits fill it; stopped at {slots:,} live slots")
    print(f"  LIVE_POINTER {pointer} after {pointer_words:,} live words, {laps} wrap(s)")
    print(f"  picked up at frame {frame:,} (word address {address}, {offset} bits in), slot {first_slot:,}; "
          f"{usb_words:,} words read over USB in {usb_reads} reads, {dump_words:,} through the SDRAM model")
    if region != REGION_WORDS or int(capacity) != wanted:
        failures.append(f"a region of {region} words holding {capacity} units, expected {REGION_WORDS} and {wanted}")
    if not int(status, 16) & 4 or laps < 1 or pointer_words != live:
        failures.append(f"SDRAM_STATUS {status} and {laps} wraps of {pointer_words} words, for {live} live words")
    if int(wrap_slots) < wanted or slots <= int(wrap_slots):
        failures.append(f"wrapped after {wrap_slots} live slots and stopped at {slots}, the region holds {wanted}")
    if first_slot <= slots - wanted - 1024 or first_slot > slots - wanted + 1024:
        failures.append(f"picked up at slot {first_slot}, {slots} live slots leave about {slots - wanted} in front")
    if usb_reads < 3 or not any(name.strip().endswith("around LIVE_POINTER") for name, _, _ in found["usb"]):
        failures.append("no USB read of the live region around LIVE_POINTER")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in KINDS:
        print(f"usage: long_figures.py {'|'.join(KINDS)} LOG", file=sys.stderr)
        return 2
    kind, path = sys.argv[1], sys.argv[2]
    failures = []
    try:
        found = read(path)
        if not found["test"]:
            failures.append("no TEST PASSED line")
        if not found["trace_check"]:
            failures.append("no TRACE CHECK PASSED line")
        history, live, slots, dropped = (int(value) for value in one(found, "words", "word counts"))
        minutes, stream, writes, efficiency, write_words, write_cycles = one(found, "capture", "capture figures")
        bench_words, bench_cycles, bench_efficiency, all_cycles, all_efficiency = one(
            found, "bench_read", "bench count at the WRITE_CYCLES read")
        live_words, first_us, last_us, capture_rate = one(found, "bench_live", "bench count of the live region")
        history_slots, sync_words = (int(value) for value in one(found, "slots", "history slots"))
        mode = one(found, "checked", "trace check summary")
        print(f"{kind} run {path}")
        print(f"  live slots {int(slots):,}, live words {live:,}, history words {history:,}, dropped {dropped}")
        print(f"  capture rate into the SDRAM live region {float(capture_rate):.4f} Gb/s "
              f"({int(live_words):,} words from {float(first_us):.1f} to {float(last_us):.1f} us)")
        print(f"  live stream {float(stream):.4f} Gb/s and all SDRAM writes {float(writes):.4f} Gb/s over "
              f"{float(minutes):.3f} ms")
        print(f"  write efficiency, registers: {float(efficiency):.4f} (WRITE_WORDS {write_words} / WRITE_CYCLES "
              f"{write_cycles})")
        print(f"  write efficiency, bench count: {float(bench_efficiency):.4f} ({bench_words} words in "
              f"{bench_cycles} cycles), {float(all_efficiency):.4f} of all {all_cycles} cycles")
        print(f"  trace check: {mode[0]} mode, {mode[1].strip()} {mode[2]} dropped")
        print(f"  history slots drained {history_slots:,}, sync words among the live words {sync_words:,}")
        if history_slots != HISTORY_SLOTS:
            failures.append(f"{history_slots} history slots drained, expected {HISTORY_SLOTS}")
        if dropped != 0 or int(mode[2]) != 0:
            failures.append(f"the capture dropped ({dropped} in TRACE_DROPPED, {mode[2]} in the trace)")
        if kind != "usb" and slots < LIVE_SLOTS:
            failures.append(f"{slots} live slots, fewer than {LIVE_SLOTS}")
        if mode[0] != ("event" if kind == "event" else "lane"):
            failures.append(f"the trace is in {mode[0]} mode")
        if kind in LANE_COUNTS:
            lane_rate = lane_figures(found, failures, kind, history, slots)
            if float(capture_rate) < lane_rate * 0.999:
                failures.append(f"capture rate {capture_rate} Gb/s below {lane_rate:.4f}")
            if float(efficiency) < EFFICIENCY_TARGET or float(bench_efficiency) < EFFICIENCY_TARGET:
                failures.append(f"write efficiency {efficiency} (registers) or {bench_efficiency} (bench) "
                                f"below {EFFICIENCY_TARGET}")
        usb_figures(found, failures, kind)
        if kind == "lane4-readout":
            readout_figures(found, failures)
        if kind == "lane4-wrap":
            wrap_figures(found, failures, int(slots), live)
            run_time = one(found, "run_time", "run time")
        else:
            run_time = found["run_time"][0] if found["run_time"] else None
        if run_time:
            print(f"  run time {int(run_time[0]):,} s ({int(run_time[0]) / 60:.1f} min)")
    except (FigureError, OSError, ValueError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FIGURES FAILED: {failure}")
    if failures:
        return 1
    print("FIGURES PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
