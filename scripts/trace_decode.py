#!/usr/bin/env python3
"""Decode a trace read back from the SDRAM into a listing of slots, lane records, event records and gaps.

The history and live regions come as USB block read answers or as word dumps (one 32-bit word a line,
eight hex digits). Malformed input stops the decode with an error and exit status 1.
"""

import argparse
import json
import os
import sys

RECORD_BITS = 67
EVENT_BITS = 144
HISTORY_DEPTH = 1024
LIVE_BASE = 147456
REGION_FULL = 0x1000000
FRAME_WORDS = 256
FRAME_DATA_BITS = 64 * (FRAME_WORDS - 1)
NO_RECORD_START = 0x3FFF

KIND_NAMES = ["marker", "seed", "status", "skip", "event", "gap"]
EVENT_BIT_NAMES = [(4, "sync-error"), (5, "lock-loss"), (6, "marker-error"), (7, "seed-error"),
                   (8, "map-mismatch"), (9, "joined"), (10, "left"), (11, "remapped")]
LANE_FLAG_NAMES = [(102, "in-width"), (103, "aligned"), (104, "missing"), (105, "error"), (106, "control")]

USAGE_EXAMPLES = """
A lane-mode capture read after STOP, history and the whole live stream:
  trace_decode.py --mode lane --lanes 0xC73 --history history.bin --history-words 428 --history-slots 136 \\
      --live live.bin --live-words 4000 --format usb
TRACE_LANES bit 20 selects four records a unit (268 bits) instead of three (201 bits). Give TRACE_STATUS as
well and its bit 6 is checked against that lane count:
  trace_decode.py --mode lane --lanes 0x105C73 --trace-status 0x12043 --history history.bin \\
      --history-words 570 --history-slots 136 --live live.bin --live-words 4000 --format usb
Dropped live slots show as one 67-bit gap record ("gap first F units N") ahead of the next unit taken, or at
the end of the stream after STOP. Its sync bits are 11, which no lane record has, and that is how the decoder
tells it from a unit. A lane-mode record ends in "flagged" when its block has the error bit or when two
physical lanes carried its logical lane, of which the record holds the lower one.
In wrap mode (--wrap) every 256th live word is a sync word, which is checked and taken out. Once
SDRAM_STATUS bit 2 shows that the region has wrapped (--wrapped), give the whole live region and
LIVE_POINTER. The stream is then picked up at the oldest whole page at or after LIVE_POINTER, from the
unit or gap record that its sync word names:
  trace_decode.py --mode event --history history.txt --history-words 4100 --history-slots 1024 \\
      --live region.txt --live-words 8314880 --wrap --wrapped --live-pointer 0x1A3F00
"""


class TraceError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


def lane_history_words(slots, lanes):
    """Words of a lane-mode history stream of that many slots, one zero word when there is none"""
    return max(1, (RECORD_BITS * lanes * slots + 63) // 64)


# Reading the regions

def read_word_dump(path):
    words = []
    with open(path, encoding="ascii", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text) != 8 or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise TraceError(f"{path}:{number}: not a word of eight hex digits: {text[:40]!r}")
            words.append(int(text, 16))
    return words


def read_usb_answers(path, count, block_words):
    """Block read answers back to back: block_words words (the last block the rest), then a status byte."""
    with open(path, "rb") as handle:
        data = handle.read()
    words = []
    position = 0
    remaining = count
    while remaining > 0:
        block = min(remaining, block_words)
        end = position + 4 * block
        if end + 1 > len(data):
            raise TraceError(f"{path}: {len(data)} bytes end inside a block read answer of {block} words "
                             f"at byte {position} (expected {expected_usb_length(count, block_words)} bytes)")
        for offset in range(position, end, 4):
            words.append(int.from_bytes(data[offset:offset + 4], "big"))
        status = data[end]
        if status != 0:
            meaning = "the SDRAM domain was in reset during the read" if status == 1 else "unknown status"
            raise TraceError(f"{path}: block read at byte {position} ends with status {status:02x} ({meaning})")
        position = end + 1
        remaining -= block
    if position != len(data):
        raise TraceError(f"{path}: {len(data)} bytes, but {count} words in answers of {block_words} words "
                         f"take {position}")
    return words


def expected_usb_length(count, block_words):
    blocks = (count + block_words - 1) // block_words
    return 4 * count + blocks


def read_region(path, words64, data_format, block_words):
    """The region's 64-bit words, from 2 x words64 SDRAM words in address order."""
    count = 2 * words64
    if data_format == "usb":
        words = read_usb_answers(path, count, block_words)
    else:
        words = read_word_dump(path)
    if len(words) != count:
        raise TraceError(f"{path}: holds {len(words)} 32-bit words, the word count {words64} needs {count}")
    return [words[2 * k] | (words[2 * k + 1] << 32) for k in range(words64)]


class Stream:
    """Data words of one stream with the bit of its first whole record and the sync words taken out of it"""

    def __init__(self, words, start=0, syncs=None):
        self.words = words
        self.start = start
        self.syncs = syncs or []

    def empty(self):
        # A stream without any record is a single zero word
        return self.start == 0 and len(self.words) == 1 and self.words[0] == 0


class BitReader:
    """The stream's bits, LSB first, read in pieces without building one large number"""

    def __init__(self, words):
        self.words = words
        self.next_word = 0
        self.buffer = 0
        self.count = 0

    def take(self, width):
        while self.count < width:
            self.buffer |= self.words[self.next_word] << self.count
            self.next_word += 1
            self.count += 64
        value = self.buffer & ((1 << width) - 1)
        self.buffer >>= width
        self.count -= width
        return value

    def peek(self, width):
        while self.count < width:
            self.buffer |= self.words[self.next_word] << self.count
            self.next_word += 1
            self.count += 64
        return self.buffer & ((1 << width) - 1)

    def rest(self):
        """Bits left after the last whole piece, as (number of bits, value)"""
        value = self.buffer
        count = self.count
        for word in self.words[self.next_word:]:
            value |= word << count
            count += 64
        return count, value


def split_records(name, stream, width, what, allow_partial):
    bits = 64 * len(stream.words)
    start = stream.start
    if stream.empty():
        return [], 0
    count = (bits - start) // width if bits >= start else 0
    padding = bits - start - count * width
    if padding >= 64 and not allow_partial:
        raise TraceError(f"{name}: {len(stream.words)} words are not a whole number of {what}s "
                         f"({padding} bits after the last whole {what})")
    reader = BitReader(stream.words)
    if start:
        reader.take(min(start, bits))
    records = [reader.take(width) for _ in range(count)]
    _, rest = reader.rest()
    if rest != 0 and (padding >= 64 or not allow_partial):
        raise TraceError(f"{name}: padding after the last {what} is not zero")
    return records, padding


# Sync words of a wrap-mode live stream

class SyncWord:
    def __init__(self, where, frame_start, offset, slot):
        self.where = where
        self.frame_start = frame_start
        self.offset = offset
        self.slot = slot


class SyncCheck:
    """Checks each sync word against the record starts of the stream, which are given in order"""

    def __init__(self, syncs):
        self.syncs = syncs
        self.next = 0

    def record(self, position, slot=None, gap_end=None):
        """A record starts at this data bit. slot is that of a unit, gap_end the slot after a gap record."""
        while self.next < len(self.syncs) and self.syncs[self.next].frame_start <= position:
            sync = self.syncs[self.next]
            self.next += 1
            starts_inside = position < sync.frame_start + FRAME_DATA_BITS
            expected = position - sync.frame_start if starts_inside else NO_RECORD_START
            if sync.offset != expected:
                raise TraceError(f"{sync.where}: offset {sync.offset}, but the first record of the frame starts "
                                 f"at bit {expected}")
            if not starts_inside:
                continue
            if gap_end is not None and sync.slot != gap_end:
                raise TraceError(f"{sync.where} gives slot {sync.slot} to the unit after a gap, which is slot "
                                 f"{gap_end}")
            if slot is not None and sync.slot != slot:
                raise TraceError(f"{sync.where} gives slot {sync.slot} to the unit of slot {slot}")

    def finish(self):
        for sync in self.syncs[self.next:]:
            if sync.offset != NO_RECORD_START:
                raise TraceError(f"{sync.where}: offset {sync.offset}, but no record starts in the frame")
        self.next = len(self.syncs)

    def first_slot(self):
        return self.syncs[0].slot if self.syncs else None


def live_frames(words, wrapped, pointer):
    """The stream's frames in order, each as (64-bit word address of its first word, its words)."""
    count = len(words)
    if not wrapped:
        return [(LIVE_BASE // 2 + first, words[first:first + FRAME_WORDS]) for first in range(0, count, FRAME_WORDS)]

    if count == 0 or count % FRAME_WORDS:
        raise TraceError(f"live: a wrapped region is read whole, in pages of {FRAME_WORDS} words, "
                         f"but {count} words were given")
    offset = pointer - LIVE_BASE
    if offset < 0 or offset >= 2 * count or offset % 2:
        raise TraceError(f"live: LIVE_POINTER {pointer} is not a 64-bit word of the region of {count} words "
                         f"at {LIVE_BASE}")
    pages = count // FRAME_WORDS
    newest = (offset // 2 - 1) % count
    first_page = (newest // FRAME_WORDS + 1) % pages
    frames = []
    for step in range(pages):
        page = (first_page + step) % pages
        frames.append((LIVE_BASE // 2 + page * FRAME_WORDS, words[page * FRAME_WORDS:(page + 1) * FRAME_WORDS]))
    # The newest page ends at LIVE_POINTER, and what follows it there is left from the lap before
    address, last = frames[-1]
    frames[-1] = (address, last[:newest % FRAME_WORDS + 1])
    return frames


def unframe_live(words, mode, wrapped, pointer, allow_partial):
    """Takes the sync words out of a wrap-mode live stream. Their offsets and slots are checked later
    against the record starts, which in lane mode follow only from the records themselves."""
    frames = live_frames(words, wrapped, pointer)
    data = []
    syncs = []
    for index, (address, frame) in enumerate(frames):
        if len(frame) == FRAME_WORDS:
            syncs.append((index, 2 * (address + FRAME_WORDS - 1), frame[-1]))
            data += frame[:-1]
        else:
            data += frame
    if frames and len(frames[-1][1]) == FRAME_WORDS and not allow_partial:
        raise TraceError("live: the last word falls where a sync word belongs, so the stream has no last word")

    start = 0
    number = 0
    if wrapped:
        if not syncs or syncs[0][0] != 0:
            raise TraceError("live: the wrapped region has no whole page to pick the stream up from")
        _, address, word = syncs[0]
        start = field(word, 0, 14)
        number = field(word, 16, 16)
        if start == NO_RECORD_START or start >= FRAME_DATA_BITS or field(word, 14, 2):
            raise TraceError(f"live sync word at word address {address}: {word:016x} names no record start, so "
                             f"the stream cannot be picked up there")

    checked_syncs = []
    for index, address, word in syncs:
        where = f"sync word of live frame {(number + index) % 65536} (word address {address})"
        offset = field(word, 0, 14)
        frame_number = field(word, 16, 16)
        slot = signed32(field(word, 32, 32))
        if field(word, 14, 2) or (FRAME_DATA_BITS <= offset < NO_RECORD_START):
            raise TraceError(f"{where}: {word:016x} is not a sync word (offset {offset}, bits 15:14 "
                             f"{field(word, 14, 2)})")
        if frame_number != (number + index) % 65536:
            raise TraceError(f"{where}: frame number {frame_number}, expected {(number + index) % 65536}")
        if mode == "event" and slot != 0:
            raise TraceError(f"{where}: slot {slot} in event mode")
        checked_syncs.append(SyncWord(where, FRAME_DATA_BITS * index, offset, slot))
    return Stream(data, start, checked_syncs), number if wrapped else None


# Lane mode

def decode_lane_region(name, stream, lanes, first_slot, allow_partial, lines):
    """Units of len(lanes) records, each unit possibly led by a 67-bit gap record. The sync bits at a
    record start tell the two apart, because no lane record has sync 11."""
    unit_bits = RECORD_BITS * len(lanes)
    syncs = SyncCheck(stream.syncs)
    slot = first_slot
    if stream.empty():
        return slot
    bits = 64 * len(stream.words)
    reader = BitReader(stream.words)
    if stream.start:
        reader.take(min(stream.start, bits))
    position = stream.start
    units = 0
    after_gap = False
    while bits - position >= RECORD_BITS:
        if reader.peek(2) == 3:
            where = f"{name} gap record before unit {units}"
            record = reader.take(RECORD_BITS)
            if name == "history":
                raise TraceError(f"{where}: gap record in the history region, which never drops")
            if after_gap:
                raise TraceError(f"{where}: a second gap record before the same unit")
            if not field(record, 66, 1):
                raise TraceError(f"{where}: gap record with sync 11 and flag 0")
            first = signed32(field(record, 34, 32))
            dropped = field(record, 2, 32)
            if dropped == 0:
                raise TraceError(f"{where}: gap record of zero units")
            if slot is None:
                slot = first
            if first != slot:
                raise TraceError(f"{where}: gap from slot {first}, but the next slot is {slot}")
            # A sync word names the slot of the unit that follows a gap record
            syncs.record(position, gap_end=first + dropped)
            lines.append(f"gap first {first} units {dropped}")
            slot += dropped
            position += RECORD_BITS
            after_gap = True
            continue

        if bits - position < unit_bits:
            break
        where = f"{name} unit {units}"
        unit = reader.take(unit_bits)
        if slot is None:
            slot = syncs.first_slot()
        syncs.record(position, slot=slot)
        lines.append(f"slot {slot}")
        for r, lane in enumerate(lanes):
            record = field(unit, RECORD_BITS * r, RECORD_BITS)
            sync = field(record, 0, 2)
            payload = field(record, 2, 64)
            flag = field(record, 66, 1)
            if sync == 3:
                raise TraceError(f"{where} record {r}: gap sync 11 inside a unit")
            if sync == 0:
                if payload or not flag:
                    raise TraceError(f"{where} record {r}: missing record with payload {payload:016x} "
                                     f"flag {flag}")
                lines.append(f"record {r} lane {lane} missing")
            else:
                kind = "data" if sync == 2 else "control"
                # The flag is the block's error bit or, after a faulty map, a second physical lane with the number
                suffix = " flagged" if flag else ""
                lines.append(f"record {r} lane {lane} {kind} {payload:016x}{suffix}")
        slot += 1
        units += 1
        position += unit_bits
        after_gap = False

    padding, rest = reader.rest()
    if padding >= 64 and not allow_partial:
        raise TraceError(f"{name}: {len(stream.words)} words are not a whole number of units and gap records "
                         f"({padding} bits after the last whole record)")
    if rest != 0 and not allow_partial:
        raise TraceError(f"{name}: padding after the last unit or gap record is not zero")
    # A stream that is still being written ends inside the record that starts here
    if allow_partial and padding:
        syncs.record(position)
    syncs.finish()
    if padding >= 64:
        what = "gap record" if rest & 3 == 3 else "unit"
        lines.append(f"partial {what} of {padding} bits")
    return slot


# Event mode

def decode_event_region(name, stream, history_slots, allow_partial, lines):
    records_read, padding = split_records(name, stream, EVENT_BITS, "record", allow_partial)
    syncs = SyncCheck(stream.syncs)
    for index in range(len(records_read)):
        syncs.record(stream.start + EVENT_BITS * index)
    if allow_partial and padding:
        syncs.record(stream.start + EVENT_BITS * len(records_read))
    syncs.finish()
    records = []
    last_slot = {}
    seen = set()
    for index, record in enumerate(records_read):
        where = f"{name} record {index}"
        lane = field(record, 64, 4)
        kind = field(record, 68, 4)
        slot = signed32(field(record, 112, 32))
        content = field(record, 0, 64)
        if kind >= len(KIND_NAMES):
            raise TraceError(f"{where}: unknown record kind {kind}")
        if field(record, 107, 5):
            raise TraceError(f"{where}: bits 111:107 are not zero")
        if name == "history" and not -history_slots < slot <= 0:
            raise TraceError(f"{where}: history slot {slot} outside {1 - history_slots}..0 "
                             f"({history_slots} history slots)")
        if name == "live" and slot < 1:
            raise TraceError(f"{where}: live slot {slot} before slot 1")
        if kind == 5 and name == "history":
            raise TraceError(f"{where}: gap record in the history region, which never drops")
        if kind <= 3 and field(record, 104, 1):
            raise TraceError(f"{where}: ordered-set record of a missing lane")
        if kind == 4 and (content >> 12 or content == 0):
            raise TraceError(f"{where}: lane event content {content:016x} (bits 11:0 only, not zero)")
        if kind == 5:
            first = signed32(content >> 32)
            dropped = content & 0xFFFFFFFF
            if dropped == 0 or first >= slot:
                raise TraceError(f"{where}: gap of {dropped} records from slot {first} written in slot {slot}")
        group = "gap" if kind == 5 else ("event" if kind == 4 else "ordered set")
        order = {"gap": 0, "ordered set": 1, "event": 2}[group]
        if lane in last_slot and (slot, order) < last_slot[lane]:
            raise TraceError(f"{where}: lane {lane} goes back from slot {last_slot[lane][0]} to {slot} "
                             f"or its {group} record comes late")
        last_slot[lane] = (slot, order)
        if (slot, lane, group) in seen:
            raise TraceError(f"{where}: a second {group} record of lane {lane} in slot {slot}")
        seen.add((slot, lane, group))
        records.append((slot, lane, order, index, record))

    slot_fields = {}
    current = None
    for slot, lane, _, index, record in sorted(records):
        stamp = (field(record, 72, 10), field(record, 82, 10), field(record, 92, 2), field(record, 94, 1),
                 field(record, 99, 3))
        if slot in slot_fields and slot_fields[slot] != stamp:
            raise TraceError(f"{name} record {index}: column fields of slot {slot} disagree with another record")
        slot_fields[slot] = stamp
        if slot != current:
            sequence, metaframe, column_kind, valid, width = stamp
            lines.append(f"slot {slot} column {sequence} metaframe {metaframe} kind {column_kind} valid {valid} "
                         f"width {width}")
            current = slot
        lines.append(event_line(record))
    if padding >= 64 and not stream.empty():
        lines.append(f"partial record of {padding} bits")


def event_line(record):
    lane = field(record, 64, 4)
    kind = field(record, 68, 4)
    content = field(record, 0, 64)
    if kind == 5:
        return f"gap lane {lane} first {signed32(content >> 32)} records {content & 0xFFFFFFFF}"
    flags = [text for bit, text in LANE_FLAG_NAMES if field(record, bit, 1)]
    state = f"logical {field(record, 95, 4):x} " + " ".join(flags)
    if kind == 4:
        events = [f"bip {field(content, 0, 4)}"] if field(content, 0, 4) else []
        events += [text for bit, text in EVENT_BIT_NAMES if field(content, bit, 1)]
        return f"lane {lane} event {' '.join(events)} / {state}".rstrip()
    return f"lane {lane} {KIND_NAMES[kind]} {content:016x} / {state}".rstrip()


# Settings

def lanes_of_register(value):
    """Lanes of lane-mode records from a TRACE_LANES value, four when bit 20 is set"""
    count = 4 if field(value, 20, 1) else 3
    return [field(value, 4 * r, 4) for r in range(count)]


def parse_lanes(text):
    if isinstance(text, list):
        lanes = text
    elif isinstance(text, int) and not isinstance(text, bool):
        lanes = lanes_of_register(text)
    elif isinstance(text, str) and text.lower().startswith("0x"):
        lanes = lanes_of_register(int(text, 16))
    elif isinstance(text, str):
        lanes = [int(part) for part in text.split(",")]
    else:
        lanes = []
    if len(lanes) not in (3, 4) or any(isinstance(lane, bool) or not isinstance(lane, int) or not 0 <= lane <= 15
                                       for lane in lanes):
        raise TraceError(f"lanes must be three or four logical lanes 0..15, got {text!r}")
    return lanes


def check_lane_count(lanes, status):
    """TRACE_STATUS bit 6 shows whether the capture took four-lane units"""
    four = bool(field(status, 6, 1))
    if four != (len(lanes) == 4):
        raise TraceError(f"TRACE_STATUS {status:#x} bit 6 shows {'four' if four else 'three'}-lane units, but the "
                         f"lanes give {len(lanes)} records a unit")


def whole_number(name, value):
    if isinstance(value, bool):
        raise TraceError(f"{name} {value!r} is not a whole number")
    if isinstance(value, int):
        return value
    try:
        return int(str(value), 0)
    except ValueError:
        raise TraceError(f"{name} {value!r} is not a whole number")


def flag(name, value):
    if value in (True, False, 0, 1, None):
        return bool(value)
    raise TraceError(f"{name} must be true or false, got {value!r}")


SETTING_KEYS = ("mode", "lanes", "trace_status", "history", "history_words", "history_slots", "live", "live_words",
                "format", "block_words", "wrap", "wrapped", "live_pointer")


def settings(arguments):
    config = {}
    base = "."
    if arguments.config:
        with open(arguments.config) as handle:
            try:
                config = json.load(handle)
            except json.JSONDecodeError as error:
                raise TraceError(f"{arguments.config}: {error}")
        base = os.path.dirname(arguments.config) or "."
        unknown = set(config) - set(SETTING_KEYS) - {"comment", "allow_partial"}
        if unknown:
            raise TraceError(f"{arguments.config}: unknown keys {sorted(unknown)}")
    merged = {}
    for key in SETTING_KEYS:
        value = getattr(arguments, key)
        if (value is None or value is False) and key in config:
            value = config[key]
            if key in ("history", "live") and value is not None and not os.path.isabs(value):
                value = os.path.join(base, value)
        merged[key] = value
    merged["allow_partial"] = arguments.allow_partial or flag("allow_partial", config.get("allow_partial"))
    return checked(merged)


def checked(merged):
    """Settings completed with their defaults, or an error naming the first one that does not fit"""
    for key in SETTING_KEYS:
        merged.setdefault(key, None)
    if merged["mode"] not in ("lane", "event"):
        raise TraceError(f"mode must be lane or event, got {merged['mode']!r}")
    merged["format"] = merged.get("format") or "words"
    if merged["format"] not in ("words", "usb"):
        raise TraceError(f"format must be words or usb, got {merged['format']!r}")
    merged["block_words"] = whole_number("block words", merged.get("block_words") or 65536)
    if not 1 <= merged["block_words"] <= 65536:
        raise TraceError("block words must be 1..65536")
    if merged["mode"] == "lane":
        if merged.get("lanes") is None:
            raise TraceError("lane mode needs the logical lanes (TRACE_LANES)")
        merged["lanes"] = parse_lanes(merged["lanes"])
        if merged.get("trace_status") is not None:
            check_lane_count(merged["lanes"], whole_number("TRACE_STATUS", merged["trace_status"]))
    for region in ("history", "live"):
        if merged.get(region) is not None and merged.get(region + "_words") is None:
            raise TraceError(f"the {region} region needs its word count")
        if merged.get(region + "_words") is not None:
            merged[region + "_words"] = whole_number(f"{region} word count", merged[region + "_words"])
    if merged.get("history") is None and merged.get("live") is None:
        raise TraceError("neither a history nor a live region given")
    if merged.get("history") is not None:
        if merged.get("history_slots") is None:
            raise TraceError("the history region needs its number of slots (TRACE_HISTORY_SLOTS)")
        merged["history_slots"] = whole_number("history slots", merged["history_slots"])
        if not 0 <= merged["history_slots"] <= HISTORY_DEPTH:
            raise TraceError(f"history slots {merged['history_slots']} outside 0..{HISTORY_DEPTH}")
    merged["wrap"] = flag("wrap", merged.get("wrap"))
    merged["wrapped"] = flag("wrapped", merged.get("wrapped"))
    if merged.get("live_pointer") is not None:
        merged["live_pointer"] = whole_number("LIVE_POINTER", merged["live_pointer"])
    if merged["wrapped"] and not merged["wrap"]:
        raise TraceError("a region can only have wrapped in wrap mode")
    if merged["wrapped"] and merged.get("live_pointer") is None:
        raise TraceError("a wrapped live region needs LIVE_POINTER")
    merged["allow_partial"] = bool(merged.get("allow_partial"))
    return merged


def decode(options):
    options = checked(dict(options))
    lines = []
    if options["history"] is not None:
        words = read_region(options["history"], options["history_words"], options["format"],
                            options["block_words"])
        slots = options["history_slots"]
        stream = Stream(words)
        if slots == 0 and not stream.empty():
            raise TraceError(f"history: {len(words)} words, but a history of 0 slots is a single zero word")
        lines.append("history")
        if options["mode"] == "lane":
            count = len(options["lanes"])
            if len(words) != lane_history_words(slots, count):
                raise TraceError(f"history: {len(words)} words, a {count}-lane history of {slots} slots is "
                                 f"{lane_history_words(slots, count)} words")
            decode_lane_region("history", stream, options["lanes"], 1 - slots, False, lines)
        else:
            decode_event_region("history", stream, slots, False, lines)
    if options["live"] is not None:
        words = read_region(options["live"], options["live_words"], options["format"], options["block_words"])
        pointer = options.get("live_pointer")
        if pointer is not None and not options["wrapped"]:
            if pointer == REGION_FULL and not options["wrap"]:
                if not options["allow_partial"]:
                    raise TraceError("live: LIVE_POINTER shows the region full, so the stream was cut before its "
                                     "last word (decode it with --allow-partial)")
            elif pointer != LIVE_BASE + 2 * len(words):
                raise TraceError(f"live: LIVE_POINTER {pointer} for {len(words)} words, which end at "
                                 f"{LIVE_BASE + 2 * len(words)}")
        lines.append("live")
        first_slot = 1
        if options["wrap"]:
            stream, frame = unframe_live(words, options["mode"], options["wrapped"], pointer,
                                         options["allow_partial"])
            if options["wrapped"]:
                lines.append(f"resync frame {frame}")
                first_slot = None
        else:
            stream = Stream(words)
        if options["mode"] == "lane":
            decode_lane_region("live", stream, options["lanes"], first_slot, options["allow_partial"], lines)
        else:
            decode_event_region("live", stream, HISTORY_DEPTH, options["allow_partial"], lines)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], epilog=USAGE_EXAMPLES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", help="JSON file with any of the settings below (keys as the options, "
                                         "with _ for -)")
    parser.add_argument("--mode", choices=["lane", "event"])
    parser.add_argument("--lanes", help="logical lanes of records 0 to 2 or 0 to 3 (3,7,12 or 3,7,12,5) or the "
                                        "TRACE_LANES value (0xC73, or 0x105C73 with bit 20 for four lanes)")
    parser.add_argument("--trace-status", type=lambda text: int(text, 0),
                        help="TRACE_STATUS, whose bit 6 must agree with the lane count")
    parser.add_argument("--history", help="history region readout")
    parser.add_argument("--history-words", type=int, help="64-bit words of the history (TRACE_HISTORY_WORDS)")
    parser.add_argument("--history-slots", type=int, help="slots in the history (TRACE_HISTORY_SLOTS)")
    parser.add_argument("--live", help="live region readout, from its base")
    parser.add_argument("--live-words", type=int,
                        help="64-bit words of the live region given (TRACE_LIVE_WORDS, or the whole region "
                             "once it has wrapped)")
    parser.add_argument("--format", choices=["words", "usb"], help="word dump (default) or block read answers")
    parser.add_argument("--block-words", type=int, help="words per block read answer (default 65536)")
    parser.add_argument("--wrap", action="store_true", help="the capture ran in wrap mode (TRACE_STATUS bit 5)")
    parser.add_argument("--wrapped", action="store_true",
                        help="the live region has wrapped (SDRAM_STATUS bit 2)")
    parser.add_argument("--live-pointer", type=lambda text: int(text, 0),
                        help="LIVE_POINTER, needed once the region has wrapped and checked otherwise")
    parser.add_argument("--allow-partial", action="store_true",
                        help="accept a live stream that is still being written, without its last word")
    parser.add_argument("--output", help="listing file (default standard output)")
    arguments = parser.parse_args()
    try:
        lines = decode(settings(arguments))
    except (TraceError, OSError, ValueError) as error:
        print(f"trace_decode: error: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
