#!/usr/bin/env python3
"""Check a trace read back at the top level against the slots the aligner wrote into its history.

The testbench leaves a directory with trace.json, the slots it saw (slots.txt), the SDRAM model's dump of
both regions and the history as the USB block read returned it. We decode the dumps with trace_decode,
build the records that the trace rules give for the same slots, and compare them record by record.
Exit status 0 when everything agrees, 1 on any difference or missing input.

    trace_check.py DIRECTORY

In trace.json "lanes" is the TRACE_LANES value in hex, whose bit 20 gives three or four records a unit.
When trace.json also holds "trace_status" (TRACE_STATUS after the capture), its bit 6 must agree.

A live region that has wrapped is decoded by trace_decode.py --wrapped, as the host runs it, from an image of
the region that holds the USB answers where the host read them (usb_region.bin) and the SDRAM dump elsewhere. It
must be picked up at the frame and slot that the bench found in its own parse of the FIFO words ("pickup").
Its slots are read from slots.txt as the comparison reaches them, because such a capture runs for millions.
"""

import itertools
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_decode  # noqa: E402

KINDS = ["marker", "seed", "status", "skip"]
FLAGS = [(70, "in-width"), (69, "aligned"), (71, "missing"), (65, "error"), (64, "control")]
EVENTS = [(4, "sync-error"), (5, "lock-loss"), (6, "marker-error"), (7, "seed-error"), (8, "map-mismatch"),
          (9, "joined"), (10, "left"), (11, "remapped")]


class CheckError(Exception):
    pass


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Slot:
    def __init__(self, value):
        self.value = value
        self.status = bits(value, 1152, 144)
        self.width = bits(self.status, 64, 3)
        self.sequence = bits(self.status, 67, 10)
        self.metaframe = bits(self.status, 77, 10)
        self.kind = bits(self.status, 87, 2)
        self.valid = bits(self.status, 89, 1)

    def entry(self, lane):
        return bits(self.value, 72 * lane, 72)

    def logical(self, lane):
        return bits(self.status, 4 * lane, 4)

    def events(self, lane):
        return bits(self.value, 1296 + 9 * lane, 9)


def slot_line(path, number, line):
    parts = line.split()
    if not parts or parts[0].startswith("#"):
        return None
    if len(parts) != 2 or len(parts[1]) != 360:
        raise CheckError(f"{path}:{number}: expected a slot index and 360 hex digits")
    return int(parts[0]), parts[1]


def read_slots(path, limit=None):
    """The slots of the file, or its first limit slots"""
    slots = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if limit is not None and len(slots) >= limit:
                break
            parsed = slot_line(path, number, line)
            if parsed:
                slots[parsed[0]] = Slot(int(parsed[1], 16))
    return slots


class SlotStream:
    """The slots of the file one at a time, asked for in rising order"""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.number = 0
        self.pending = None

    def get(self, index):
        while self.pending is None or self.pending[0] < index:
            line = self.handle.readline()
            if not line:
                return None
            self.number += 1
            self.pending = slot_line(self.path, self.number, line)
        if self.pending[0] != index:
            return None
        return Slot(int(self.pending[1], 16))


# Expected records

def lane_records(slot, lanes):
    lines = []
    for record, logical in enumerate(lanes):
        carrying = [lane for lane in range(16) if bits(slot.entry(lane), 70, 1) and slot.logical(lane) == logical]
        found = slot.entry(carrying[0]) if carrying else None
        if found is None or bits(found, 71, 1):
            lines.append(f"record {record} lane {logical} missing")
            continue
        kind = "control" if bits(found, 64, 1) else "data"
        flagged = " flagged" if bits(found, 65, 1) or len(carrying) > 1 else ""
        lines.append(f"record {record} lane {logical} {kind} {bits(found, 0, 64):016x}{flagged}")
    return lines


def lane_state(slot, lane):
    entry = slot.entry(lane)
    flags = [name for bit, name in FLAGS if bits(entry, bit, 1)]
    return f"logical {slot.logical(lane):x} " + " ".join(flags)


def event_records(slot, previous):
    """(lane, order, line) for every record of the slot, order 1 ordered set, 2 lane event"""
    records = []
    for lane in range(16):
        entry = slot.entry(lane)
        state = lane_state(slot, lane).rstrip()
        if bits(entry, 68, 1) and not bits(entry, 71, 1):
            kind = KINDS[bits(entry, 66, 2)]
            records.append((lane, 1, f"lane {lane} {kind} {bits(entry, 0, 64):016x} / {state}"))
        before = previous.entry(lane)
        content = slot.events(lane)
        if bits(before, 71, 1) and not bits(entry, 71, 1):
            content |= 1 << 9
        if not bits(before, 71, 1) and bits(entry, 71, 1):
            content |= 1 << 10
        if previous.logical(lane) != slot.logical(lane) or previous.width != slot.width:
            content |= 1 << 11
        if content:
            parts = [f"bip {content & 15}"] if content & 15 else []
            parts += [name for bit, name in EVENTS if content >> bit & 1]
            records.append((lane, 2, f"lane {lane} event {' '.join(parts)} / {state}"))
    return records


def slot_header(number, slot):
    return (f"slot {number} column {slot.sequence} metaframe {slot.metaframe} kind {slot.kind} valid {slot.valid} "
            f"width {slot.width}")


# Comparison

def split_regions(listing):
    regions = {}
    current = None
    for line in listing:
        if line in ("history", "live"):
            current = line
            regions[current] = []
        elif current is None:
            raise CheckError(f"listing line before a region: {line}")
        else:
            regions[current].append(line)
    return regions


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def compare_lane_region(name, lines, slot_of, lanes, first, report):
    """slot_of(n) gives the bench's slot for trace slot n, or None when the bench did not see it. The lines
    may come from a file, one at a time."""
    expected_slot = first
    taken = 0
    dropped = 0
    lines = iter(lines)
    for line in lines:
        if line.startswith("partial"):
            continue
        if line.startswith("gap "):
            parts = line.split()
            first_dropped, count = int(parts[2]), int(parts[4])
            if first_dropped != expected_slot:
                report.fail(f"{name}: {line}, next slot is {expected_slot}")
            expected_slot = first_dropped + count
            dropped += count
            continue
        if not line.startswith("slot "):
            report.fail(f"{name}: unexpected line {line}")
            continue
        number = int(line.split()[1])
        records = list(itertools.islice(lines, len(lanes)))
        if number != expected_slot:
            report.fail(f"{name}: slot {number} where slot {expected_slot} was due")
            expected_slot = number
        slot = slot_of(number)
        if slot is None:
            report.fail(f"{name}: slot {number} was not seen by the testbench")
        else:
            wanted = lane_records(slot, lanes)
            if records != wanted:
                report.fail(f"{name} slot {number}: read {records}, expected {wanted}")
        taken += 1
        expected_slot += 1
    return taken, dropped, expected_slot


def compare_event_region(name, lines, slot_of, first, last, report):
    """Every record of slots first..last, less the ones that gap records account for"""
    decoded = {}
    gaps = {}
    current = None
    for line in lines:
        if line.startswith("partial"):
            continue
        if line.startswith("slot "):
            current = int(line.split()[1])
            slot = slot_of(current)
            if slot is None:
                report.fail(f"{name}: slot {current} was not seen by the testbench")
            elif line != slot_header(current, slot):
                report.fail(f"{name}: {line}, expected {slot_header(current, slot)}")
            continue
        lane = int(line.split()[2] if line.startswith("gap ") else line.split()[1])
        if line.startswith("gap "):
            parts = line.split()
            gaps.setdefault(lane, []).append((current, int(parts[4]), int(parts[6])))
        else:
            decoded.setdefault(lane, []).append((current, line))

    expected = {lane: [] for lane in range(16)}
    for number in range(first, last + 1):
        slot = slot_of(number)
        previous = slot_of(number - 1) if number != first or name == "live" else slot
        if slot is None or previous is None:
            report.fail(f"{name}: slot {number} or the one before was not seen by the testbench")
            return 0
        for record_lane, _, text in event_records(slot, previous):
            expected[record_lane].append((number, text))

    dropped_total = 0
    for lane in range(16):
        wanted = expected[lane]
        got = decoded.get(lane, [])
        lane_gaps = sorted(gaps.get(lane, []), key=lambda gap: gap[0])
        position = 0
        for written_in, first_dropped, count in lane_gaps:
            # The dropped records are the next ones due from first_dropped on
            while position < len(wanted) and wanted[position][0] < first_dropped:
                position += 1
            skipped = wanted[position:position + count]
            if len(skipped) != count or any(number >= written_in for number, _ in skipped):
                report.fail(f"{name}: gap of lane {lane} in slot {written_in} drops {count} records from slot "
                            f"{first_dropped}, which do not fit the expected records")
            for item in skipped:
                wanted.remove(item)
            dropped_total += count
        if got != wanted:
            missing = [item for item in wanted if item not in got]
            extra = [item for item in got if item not in wanted]
            report.fail(f"{name} lane {lane}: {len(missing)} records missing, {len(extra)} unexpected; first "
                        f"missing {missing[:1]}, first unexpected {extra[:1]}")
    return dropped_total


def main():
    if len(sys.argv) != 2:
        print("usage: trace_check.py DIRECTORY", file=sys.stderr)
        return 2
    directory = sys.argv[1]
    report = Report()
    try:
        with open(os.path.join(directory, "trace.json")) as handle:
            settings = json.load(handle)
        limit = HEAD_SLOTS if settings.get("wrapped") else None
        slots = read_slots(os.path.join(directory, settings["slots"]), limit)
        check(directory, settings, slots, report)
    except (CheckError, OSError, KeyError, ValueError, trace_decode.TraceError) as error:
        report.fail(f"cannot check the trace: {error}")
    for note in report.notes:
        print(note)
    for failure in report.failures[:40]:
        print(f"TRACE MISMATCH {failure}")
    if report.failures:
        print(f"TRACE CHECK FAILED: {len(report.failures)} difference(s)")
        return 1
    print("TRACE CHECK PASSED")
    return 0


def decode_dump(settings, directory, source, data_format, regions=("history", "live")):
    options = {
        "mode": settings["mode"], "lanes": settings.get("lanes"), "trace_status": settings.get("trace_status"),
        "format": data_format,
        "block_words": settings.get("block_words", 65536), "allow_partial": False,
        "history_slots": settings["history_slots"], "wrap": settings["wrap"],
        "wrapped": settings.get("wrapped", False), "live_pointer": settings.get("live_pointer"),
    }
    for region in regions:
        name = settings.get(f"{source}{region}")
        if name:
            options[region] = os.path.join(directory, name)
            options[f"{region}_words"] = settings[f"{region}_words"]
    return trace_decode.decode(options)


# The slots read whole for a wrapped capture, from the ARM wait through the trigger and the history
HEAD_SLOTS = 8192
REGION_WORDS = (trace_decode.REGION_FULL - trace_decode.LIVE_BASE) // 2
PICKUP_PAGES = 8


def usb_region_words(directory, settings):
    """Word address to word of the USB reads of the live region, each read answered in blocks of block_words
    words and a status byte"""
    with open(os.path.join(directory, settings["usb_region"]), "rb") as handle:
        data = handle.read()
    block_words = settings.get("block_words", 65536)
    words = {}
    position = 0
    for address, count in settings["usb_region_reads"]:
        done = 0
        while done < count:
            block = min(block_words, count - done)
            end = position + 4 * block
            if end + 1 > len(data):
                raise CheckError(f"usb_region.bin ends inside the read of {count} words at {address}")
            if data[end] != 0:
                raise CheckError(f"the USB read at {address + done} ends in status {data[end]:02x}")
            for offset in range(block):
                words[address + done + offset] = int.from_bytes(data[position + 4 * offset:position + 4 * offset + 4],
                                                                "big")
            position = end + 1
            done += block
    if position != len(data):
        raise CheckError(f"usb_region.bin holds {len(data)} bytes, its reads take {position}")
    return words


def splice_region(directory, settings, path, report):
    """The region image for the decoder: the USB words where the host read them, the SDRAM dump elsewhere"""
    region_words = settings.get("live_region_words", REGION_WORDS)
    usb = usb_region_words(directory, settings)
    count = 0
    differ = 0
    with open(os.path.join(directory, settings["live"])) as dump, open(path, "w") as image:
        for line in dump:
            if not line.strip() or line.startswith("#"):
                continue
            word = usb.get(trace_decode.LIVE_BASE + count)
            if word is None:
                image.write(line)
            else:
                differ += int(line, 16) != word
                image.write(f"{word:08x}\n")
            count += 1
    if count != 2 * region_words:
        raise CheckError(f"{settings['live']} holds {count} words, the live region {2 * region_words}")
    if differ:
        report.fail(f"{differ} of the {len(usb)} words read over USB differ from the SDRAM dump")
    return usb


def compare_wrapped_live(directory, settings, trigger, lanes, report):
    """Returns the first slot, the units taken, the slots dropped and the slot after the last"""
    with tempfile.TemporaryDirectory() as scratch:
        return compare_wrapped_image(directory, scratch, settings, trigger, lanes, report)


def compare_wrapped_image(directory, scratch, settings, trigger, lanes, report):
    pickup = settings["pickup"]
    region_words = settings.get("live_region_words", REGION_WORDS)
    image = os.path.join(scratch, "region.txt")
    usb = splice_region(directory, settings, image, report)
    # the pick-up page and the pages after it, which the host reads first
    pages = min(PICKUP_PAGES, region_words // trace_decode.FRAME_WORDS - 1)
    base = trace_decode.LIVE_BASE
    starts = [base + (pickup["address"] - base + 512 * page) % (2 * region_words) for page in range(pages)]
    if any(start + word not in usb for start in starts for word in range(512)):
        report.fail(f"the {pages} pages from the pick-up at word address {pickup['address']} were not all read "
                    f"over USB")
    report.note(f"wrapped live region: {len(usb)} words read over USB in {len(settings['usb_region_reads'])} reads, "
                f"the SDRAM dump for the other {2 * region_words - len(usb)}")

    listing = os.path.join(scratch, "live_listing.txt")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "trace_decode.py"),
               "--mode", "lane", "--lanes", settings["lanes"], "--trace-status", str(settings["trace_status"]),
               "--live", image, "--live-words", str(region_words), "--wrap", "--wrapped",
               "--live-pointer", str(settings["live_pointer"]), "--output", listing]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"trace_decode.py --wrapped failed: {result.stderr.strip()}")

    stream = SlotStream(os.path.join(directory, settings["slots"]))
    with open(listing) as handle:
        lines = (line.rstrip("\n") for line in handle)
        head = list(itertools.islice(lines, 3))
        if len(head) != 3 or head[0] != "live" or not head[1].startswith("resync frame "):
            raise CheckError(f"the wrapped listing starts {head}")
        frame = int(head[1].split()[2])
        if frame != pickup["frame"] % 65536 or head[2] != f"slot {pickup['slot']}":
            report.fail(f"the decoder picked the wrapped region up at {head[1]}, {head[2]}, the bench's parse has "
                        f"frame {pickup['frame']} ({pickup['frame'] % 65536}) starting with slot {pickup['slot']}")
        else:
            report.note(f"wrapped live region picked up at frame {pickup['frame']} (word address {pickup['address']},"
                        f" {pickup['offset']} bits in), slot {pickup['slot']}, as the bench's parse has it")
        taken, dropped, next_slot = compare_lane_region("live", itertools.chain(head[2:], lines),
                                                        lambda number: stream.get(trigger + number), lanes,
                                                        pickup["slot"], report)
    stream.handle.close()
    return pickup["slot"], taken, dropped, next_slot


def find_trigger(slots, column, hint):
    """The slot of a TRACE_TRIGGER_COLUMN value, which must be unique among the slots seen"""
    sequence, metaframe, valid = bits(column, 0, 10), bits(column, 10, 10), bits(column, 20, 1)
    candidates = [index for index, slot in slots.items()
                  if (slot.sequence, slot.metaframe, slot.valid) == (sequence, metaframe, valid)]
    if hint is not None:
        candidates = [index for index in candidates if index == hint] or candidates
    if len(candidates) != 1:
        raise CheckError(f"trigger column {sequence}/{metaframe} valid {valid} matches {len(candidates)} slots seen")
    return candidates[0]


def check(directory, settings, slots, report):
    mode = settings["mode"]
    wrapped = settings.get("wrapped")
    if wrapped and (mode != "lane" or "pickup" not in settings):
        raise CheckError("the live region has wrapped, and only a lane-mode region with the bench's pick-up is "
                         "compared")
    listing = decode_dump(settings, directory, "", "words", ("history",) if wrapped else ("history", "live"))
    regions = split_regions(listing)

    # The history as the USB block read returned it decodes to the same listing
    if settings.get("usb_history"):
        usb = split_regions(decode_dump(settings, directory, "usb_", "usb"))
        if usb.get("history") != regions.get("history"):
            report.fail("the USB readout of the history decodes differently from the SDRAM content")
        else:
            report.note(f"USB history readout: {len(usb['history'])} listing lines, as in the SDRAM")

    trigger = find_trigger(slots, settings["trigger_column"], settings.get("trigger_slot"))
    column = settings["trigger_column"]
    report.note(f"trigger slot is the testbench's slot {trigger} (column {bits(column, 0, 10)}, "
                f"metaframe {bits(column, 10, 10)})")

    def slot_of(number):
        return slots.get(trigger + number)

    # TRACE_HISTORY_SLOTS counts the slots that the history wrote one after another up to the trigger. A run
    # starts after a core reset and after every slot kept out while the history was frozen.
    # The trigger slot is kept out only when an ARM that releases a frozen history acts in the strobe cycle of
    # the slot at position 0 and that slot fires: it counts as position 0 but the history does not hold it, and
    # TRACE_HISTORY_SLOTS is then 0 (the receive aligner interface, Trace trigger). The testbench lists the
    # slots kept out while the history's freeze input was already low, which is that case.
    history_slots = settings["history_slots"]
    run_start = settings["reset_slot"]
    position = settings["trigger_position"]
    for first, last in settings["kept_out"]:
        if first <= trigger <= last:
            if position == 0 and trigger in settings.get("released_in_strobe", []) and first < trigger:
                report.note(f"ARM acted in the strobe cycle of the trigger slot, the testbench's slot {trigger}, "
                            f"which the history therefore did not write")
                run_start = max(run_start, trigger + 1)
            else:
                report.fail(f"the history did not write the trigger slot, the testbench's slot {trigger}")
        if last < trigger:
            run_start = max(run_start, last + 1)
    wanted_slots = min(trace_decode.HISTORY_DEPTH, trigger - run_start + 1)
    if history_slots != wanted_slots:
        report.fail(f"TRACE_HISTORY_SLOTS {history_slots}, but the history wrote {wanted_slots} slots one after "
                    f"another up to the trigger")

    # After an earlier trigger the history stays frozen until ARM, and resumes with the slot at position 0,
    # or at position 1 when ARM acts in the strobe cycle of that slot
    if "previous_trigger_column" in settings:
        previous = find_trigger(slots, settings["previous_trigger_column"], None)
        arm_slot = trigger - position
        report.note(f"history frozen from the previous trigger, the testbench's slot {previous}, and written again "
                    f"from slot {run_start} (ARM at slot {arm_slot})")
        if run_start not in (arm_slot, arm_slot + 1):
            report.fail(f"the history was written again from the testbench's slot {run_start}, but ARM acted at "
                        f"slot {arm_slot}")

    lanes = trace_decode.parse_lanes(settings["lanes"]) if mode == "lane" else None
    dropped = 0
    if mode == "lane":
        report.note(f"lane mode with {len(lanes)} records a unit, logical lanes {lanes}")
        taken, history_dropped, _ = compare_lane_region("history", regions.get("history", []), slot_of,
                                                        lanes, 1 - history_slots, report)
        if taken != history_slots or history_dropped:
            report.fail(f"history holds {taken} slots and {history_dropped} dropped, expected {history_slots}")
        if wrapped:
            first, taken, dropped, next_slot = compare_wrapped_live(directory, settings, trigger, lanes, report)
            live_units = next_slot - 1
        else:
            first = 1
            taken, dropped, next_slot = compare_lane_region("live", regions.get("live", []), slot_of, lanes, 1,
                                                            report)
            live_units = taken + dropped
        report.note(f"lane mode: history {history_slots} slots, live slots {first}..{next_slot - 1}, {taken} taken, "
                    f"{dropped} dropped")
    else:
        history_lines = regions.get("history", [])
        compare_event_region("history", history_lines, slot_of, 1 - history_slots, 0, report)
        live_lines = regions.get("live", [])
        # Every live slot that TRACE_LIVE_SLOTS counts is due, so a slot whose records went missing
        # at the end of the capture shows as well
        numbers = [int(line.split()[1]) for line in live_lines if line.startswith("slot ")]
        last = settings["live_slots"]
        if numbers and max(numbers) > last:
            report.fail(f"live: records of slot {max(numbers)}, after the last live slot {last}")
        dropped = compare_event_region("live", live_lines, slot_of, 1, last, report)
        report.note(f"event mode: {sum(1 for line in history_lines if not line.startswith('slot'))} history "
                    f"records, live slots 1..{last}, {dropped} records dropped")
        live_units = None

    # Registers against the trace
    if settings["dropped"] != dropped:
        report.fail(f"TRACE_DROPPED {settings['dropped']}, the gaps account for {dropped}")
    if mode == "lane" and settings["history_words"] != trace_decode.lane_history_words(history_slots, len(lanes)):
        report.fail(f"TRACE_HISTORY_WORDS {settings['history_words']}, a {len(lanes)}-lane history of "
                    f"{history_slots} slots is {trace_decode.lane_history_words(history_slots, len(lanes))} words")
    wanted = settings["live_words"] // trace_decode.FRAME_WORDS if settings["wrap"] else 0
    if settings["live_sync_words"] != wanted:
        report.fail(f"the live FIFO took {settings['live_sync_words']} sync words, {settings['live_words']} live "
                    f"words in {'wrap' if settings['wrap'] else 'stop'} mode hold {wanted}")
    if live_units is not None and settings["live_slots"] not in (live_units, live_units - dropped):
        report.fail(f"TRACE_LIVE_SLOTS {settings['live_slots']}, the live region covers {live_units} slots")
    if settings.get("expect_drops") and dropped == 0:
        report.fail("drops were expected, but the trace has no gap")
    if not settings.get("expect_drops") and dropped:
        report.fail(f"{dropped} dropped, but this capture must not drop")
    wanted_source = settings.get("trigger_source")
    if wanted_source is not None and not bits(settings["trigger_sources"], wanted_source, 1):
        report.fail(f"TRACE_STATUS sources {settings['trigger_sources']:06b} lack source {wanted_source}")


if __name__ == "__main__":
    sys.exit(main())
