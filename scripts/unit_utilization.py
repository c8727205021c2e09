#!/usr/bin/env python3
"""Logic cells, flip-flops and block RAMs of the synthesized netlist by unit of the requirements' table, and with
--trace-parts the trace unit by sub-unit, by RTL file and each sub-unit by RTL file."""
import argparse
import collections
import json
import re
import sys

# unit, estimated LUTs, estimated RAMs, cell name pattern
UNITS = [
    ("Lane capture and gearing", 2400, 0, r"^(u_left|u_right|left_lane|right_lane|u_training_registers)"),
    ("Block lock, decode, descrambler, ordered sets and lane state", 14400 + 6400 + 8000, 0,
     r"^u_aligner\.u_lane\["),
    ("Deskew and skip FIFOs", 7200, 32, r"^u_aligner\.u_deskew"),
    ("Width control and lane mapping", 6000, 0, r"^u_aligner\.u_map"),
    ("Trace trigger, history, packing", 3500, 72, r"^u_aligner\.(u_trace|u_history|u_slot_events|history_|trace_)"),
    ("SDRAM controller", 1500, 4, r"^(u_sdram_controller|u_live_fifo|u_history_fifo|u_readout_fifo|sdram_)"),
    ("Bridge, register bus, counters", 2500, 6, r"^(u_bridge|u_aligner\.u_regs|u_aligner\.regs_|usb_|u_core_crossing|"
     r"u_sdram_crossing|u_readout_crossing)"),
]
LOGIC = ("LUT4",)
COUNTED = {"LUT4": "LUT4", "CCU2C": "CCU2C", "TRELLIS_FF": "FF", "DP16KD": "EBR", "TRELLIS_DPR16X4": "LUT RAM"}

# sub-units of the trace unit, cell name pattern
TRACE_UNIT = "Trace trigger, history, packing"
TRACE_PARTS = [
    ("history store", r"^u_aligner\.u_history\."),
    ("slot events", r"^u_aligner\.u_slot_events\."),
    ("history read port and trace window", r"^u_aligner\.(history_|trace_)"),
    ("trigger", r"^u_aligner\.u_trace\.u_trigger\."),
    ("live slot and lane extraction", r"^u_aligner\.u_trace\.u_live\."),
    ("live unit, gap and piece select", r"^u_aligner\.u_trace\.[^.]+$"),
    ("event FIFOs", r"^u_aligner\.u_trace\.u_event\."),
    ("live packer", r"^u_aligner\.u_trace\.u_live_packer\."),
    ("history drain", r"^u_aligner\.u_trace\.u_drain\."),
    ("history packer", r"^u_aligner\.u_trace\.u_history_packer\."),
    ("trace registers and capture state", r"^u_aligner\.u_trace\.u_registers\."),
]
TRACE_SOURCES = ("rtl/trace/", "rtl/history/")
LOGIC_CELLS = ("LUT4", "PFUMX", "L6MUX21", "CCU2C")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--trace-parts", action="store_true",
                        help="also break the trace unit down by sub-unit and by RTL source")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("unit_utilization: expected one top module in the netlist")
    patterns = [(name, lut, ram, re.compile(pattern)) for name, lut, ram, pattern in UNITS]
    counts = collections.defaultdict(collections.Counter)
    trace_cells = []
    for cell_name, cell in tops[0]["cells"].items():
        unit = next((name for name, _, _, pattern in patterns if pattern.search(cell_name)), "other")
        if unit == TRACE_UNIT:
            trace_cells.append(cell_name)
        kind = COUNTED.get(cell["type"])
        if kind is None:
            continue
        counts[unit][kind] += 1

    print(f"{'unit':62} {'LUT4':>7} {'est.':>7} {'CCU2C':>6} {'FF':>7} {'EBR':>4} {'est.':>4} {'LUT RAM':>7}")
    totals = collections.Counter()
    for name, lut, ram, _ in patterns + [("other", 0, 0, None)]:
        unit = counts[name]
        totals.update(unit)
        print(f"{name:62} {unit['LUT4']:7d} {lut:7d} {unit['CCU2C']:6d} {unit['FF']:7d} {unit['EBR']:4d} {ram:4d} "
              f"{unit['LUT RAM']:7d}")
    print(f"{'total':62} {totals['LUT4']:7d} {sum(u[1] for u in UNITS):7d} {totals['CCU2C']:6d} {totals['FF']:7d} "
          f"{totals['EBR']:4d} {sum(u[2] for u in UNITS):4d} {totals['LUT RAM']:7d}")

    if args.trace_parts:
        part_of = print_trace_parts(tops[0]["cells"], trace_cells, counts[TRACE_UNIT])
        print_trace_sources(tops[0]["cells"], part_of, counts[TRACE_UNIT])


def print_trace_parts(cells, trace_cells, unit_counts):
    # Every cell of the trace unit, of a counted type or not, must match exactly one sub-unit.
    if not trace_cells:
        sys.exit(f"unit_utilization: the netlist has no cell of '{TRACE_UNIT}' [no_trace]")
    parts = [(name, re.compile(pattern)) for name, pattern in TRACE_PARTS]
    counts = collections.defaultdict(collections.Counter)
    unattributed = []
    part_of = {}
    for cell_name in trace_cells:
        matches = [name for name, pattern in parts if pattern.search(cell_name)]
        if len(matches) != 1:
            unattributed.append((cell_name, matches))
            continue
        part_of[cell_name] = matches[0]
        kind = COUNTED.get(cells[cell_name]["type"])
        if kind is not None:
            counts[matches[0]][kind] += 1
    if unattributed:
        for cell_name, matches in unattributed[:20]:
            reason = "matches no trace sub-unit" if not matches else "matches " + ", ".join(matches)
            print(f"unit_utilization: {cells[cell_name]['type']} {cell_name} {reason}", file=sys.stderr)
        sys.exit(f"unit_utilization: {len(unattributed)} trace cells are not in exactly one sub-unit [unattributed]")

    print()
    print(f"{'trace sub-unit, by cell name':62} {'LUT4':>7} {'CCU2C':>6} {'FF':>7} {'EBR':>4} {'LUT RAM':>7}")
    totals = collections.Counter()
    for name, _ in parts:
        part = counts[name]
        totals.update(part)
        print(f"{name:62} {part['LUT4']:7d} {part['CCU2C']:6d} {part['FF']:7d} {part['EBR']:4d} {part['LUT RAM']:7d}")
    print(f"{'total':62} {totals['LUT4']:7d} {totals['CCU2C']:6d} {totals['FF']:7d} {totals['EBR']:4d} "
          f"{totals['LUT RAM']:7d}")
    if +totals != +unit_counts:
        sys.exit(f"unit_utilization: the trace sub-units sum to {dict(totals)}, the unit row to {dict(unit_counts)}")
    return part_of


def source_file(cell):
    files = sorted({entry.split(":")[0] for entry in cell["attributes"].get("src", "").split("|")
                    if entry.startswith("rtl/")})
    return " + ".join(files) if files else None


def print_trace_sources(cells, part_of, unit_counts):
    # Yosys names a logic cell after a net near it, which can lie in the next unit, so the names
    # misplace cells at unit borders. Here a flip-flop counts for the RTL file in its src attribute,
    # and a logic cell for the file of the flip-flops it drives through other logic. Logic that
    # drives several files, such as a lane select read by two units, counts for the file of the
    # flip-flops it reads when that is a single one. RAMs and pads carry no RTL file.
    readers = collections.defaultdict(list)
    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"].get(port) == "input":
                    readers[bit].append(cell_name)
                else:
                    drivers[bit] = cell_name

    def reach(cell_name, direction, found):
        if cell_name in found:
            return found[cell_name]
        found[cell_name] = set()
        files = set()
        cell = cells[cell_name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != direction:
                continue
            for bit in bits:
                if direction == "output":
                    neighbours = readers.get(bit, [])
                else:
                    neighbours = [drivers[bit]] if bit in drivers else []
                for neighbour in neighbours:
                    if cells[neighbour]["type"] in LOGIC_CELLS:
                        files |= reach(neighbour, direction, found)
                    else:
                        files.add(source_file(cells[neighbour]) or "no source")
        found[cell_name] = files
        return files

    fed, read = {}, {}

    def row_of(cell_name):
        cell = cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            return source_file(cell) or "no source"
        sources = reach(cell_name, "output", fed) - {"no source"}
        if len(sources) == 1:
            return next(iter(sources))
        if not sources:
            return "no source"
        inputs = reach(cell_name, "input", read) - {"no source"}
        return next(iter(inputs)) if len(inputs) == 1 else "several files"

    inside = collections.defaultdict(collections.Counter)
    outside = collections.defaultdict(collections.Counter)
    by_part = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    unsourced = []
    for cell_name, cell in cells.items():
        kind = COUNTED.get(cell["type"])
        if kind not in ("LUT4", "CCU2C", "FF"):
            continue
        row = row_of(cell_name)
        if cell_name in part_of:
            inside[row][kind] += 1
            by_part[part_of[cell_name]][row][kind] += 1
            if kind == "FF" and row == "no source":
                unsourced.append(cell_name)
        elif row.startswith(TRACE_SOURCES):
            outside[row][kind] += 1
    if not any(row.startswith(TRACE_SOURCES) for row in inside):
        sys.exit("unit_utilization: no cell of the trace unit carries a trace RTL file [no_source]")

    # The file of a flip-flop is the one count by file that is exact, so a flip-flop without it stops the table.
    if unsourced:
        for cell_name in unsourced[:20]:
            print(f"unit_utilization: TRELLIS_FF {cell_name} has no RTL file in its src attribute", file=sys.stderr)
        sys.exit(f"unit_utilization: {len(unsourced)} trace flip-flops have no RTL file [ff_no_source]")

    print()
    print(f"{'trace unit by RTL file':40} {'-- in the trace unit --':>22} {'-- named elsewhere --':>22}")
    print(f"{'':40} {'LUT4':>7} {'CCU2C':>6} {'FF':>7} {'LUT4':>7} {'CCU2C':>6} {'FF':>7}")
    trace_rows = sorted(row for row in set(inside) | set(outside) if row.startswith(TRACE_SOURCES))
    other_rows = sorted(row for row in inside if not row.startswith(TRACE_SOURCES)
                        and row not in ("several files", "no source"))
    totals = collections.Counter()
    for row in trace_rows + other_rows + ["several files", "no source"]:
        totals.update(inside[row])
        line = f"{row:40} {inside[row]['LUT4']:7d} {inside[row]['CCU2C']:6d} {inside[row]['FF']:7d}"
        if row in trace_rows:
            line += f" {outside[row]['LUT4']:7d} {outside[row]['CCU2C']:6d} {outside[row]['FF']:7d}"
        print(line)
    print(f"{'total':40} {totals['LUT4']:7d} {totals['CCU2C']:6d} {totals['FF']:7d}")
    unit_logic = {kind: unit_counts[kind] for kind in ("LUT4", "CCU2C", "FF")}
    if +totals != +collections.Counter(unit_logic):
        sys.exit(f"unit_utilization: the RTL files sum to {dict(totals)}, the unit row to {unit_logic}")

    print()
    print(f"{'trace sub-unit by RTL file':50} {'LUT4':>7} {'CCU2C':>6} {'FF':>7}")
    for name, _ in TRACE_PARTS:
        rows = by_part[name]
        part = sum(rows.values(), collections.Counter())
        print(f"{name:50} {part['LUT4']:7d} {part['CCU2C']:6d} {part['FF']:7d}")
        for row, row_counts in sorted(rows.items(), key=lambda item: (-item[1]["LUT4"], -item[1]["FF"], item[0])):
            print(f"  {row:48} {row_counts['LUT4']:7d} {row_counts['CCU2C']:6d} {row_counts['FF']:7d}")


if __name__ == "__main__":
    main()
