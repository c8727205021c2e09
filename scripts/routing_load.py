#!/usr/bin/env python3
"""Routed wires per tile of a nextpnr-ecp5 result, with the hottest tiles and a load map of the die."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import SCALE, UNITS, write_png  # noqa: E402

WIRE = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
PIP = re.compile(r"^X\d+/Y\d+/\S+->\S+$")
STRENGTH = re.compile(r"^\d+$")
INTERCONNECT = re.compile(r"^[HV]\d\d[NSEWLRTB]\d{4}$")
REGIONS = 8
HOT_TILES = 10

# EBR rows of the LFE5U-85F, sites per row
EBR_ROWS = {22: 52, 46: 52, 70: 52, 82: 52}


def fail(reason, message):
    print(f"routing_load: [{reason}] {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(cell_name):
    return next((name for name, pattern, _ in UNITS if pattern.match(cell_name)), "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("--png", help="heat map of the interconnect wires per tile")
    args = parser.parse_args()

    try:
        with open(args.routed_json) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as problem:
        fail("unreadable", f"{args.routed_json}: {problem}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail("no_top", f"{args.routed_json}: expected one top module")
    top = next(iter(modules.values()))
    nets = top.get("netnames", {})
    if not nets:
        fail("no_nets", f"{args.routed_json}: no nets")

    # wires of every net
    # nextpnr writes an empty string attribute as a single space. Those nets run inside one cell
    # (a LUT into its own PFUMX, for example) and use no wire.
    wires = collections.Counter()
    interconnect = collections.Counter()
    global_wires = 0
    routed = unrouted = 0
    seen = {}
    shared = set()
    for name, net in nets.items():
        routing = net.get("attributes", {}).get("ROUTING")
        if routing is None:
            fail("no_routing", f"net {name} has no ROUTING attribute, is this a routed result?")
        if not routing.strip():
            unrouted += 1
            continue
        fields = routing.split(";")
        if len(fields) % 3:
            fail("unparsed", f"net {name}: {len(fields)} fields in ROUTING, not wire;pip;strength triples")
        for index in range(0, len(fields), 3):
            wire, pip, strength = fields[index:index + 3]
            match = WIRE.match(wire)
            if not match or (pip and not PIP.match(pip)) or not STRENGTH.match(strength):
                fail("unparsed", f"net {name}: cannot parse ROUTING entry {wire!r};{pip!r};{strength!r}")
            if wire in seen and seen[wire] != name:
                shared.add(wire)
            seen[wire] = name
            local = match.group(3)
            if local.startswith("G_"):
                global_wires += 1
                continue
            tile = (int(match.group(1)), int(match.group(2)))
            wires[tile] += 1
            if INTERCONNECT.match(local):
                interconnect[tile] += 1
        routed += 1
    if not interconnect:
        fail("no_wires", f"{args.routed_json}: no interconnect wire in any net")

    # cells per tile and unit, block RAMs per row
    cells = collections.defaultdict(collections.Counter)
    block_rams = collections.defaultdict(list)
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = WIRE.match(bel or "")
        if not match:
            fail("unplaced", f"cell {name} has no placement ({bel!r})")
        x, y = int(match.group(1)), int(match.group(2))
        cells[(x, y)][unit_of(name)] += 1
        if cell.get("type") == "DP16KD":
            if y not in EBR_ROWS:
                fail("ebr_row", f"block RAM {name} at {bel} is not in an EBR row of the LFE5U-85F")
            block_rams[y].append((x, unit_of(name)))

    # Tiles are ranked by interconnect wires (H and V segments), the wires that nets compete for. A block
    # RAM tile also counts over a hundred pin wires of its own, so it would top a ranking by all wires.
    total = sum(wires.values())
    interconnect_total = sum(interconnect.values())
    most = max(interconnect.values())
    near_most = [tile for tile, count in interconnect.items() if count >= 0.9 * most]
    print(f"routing_load: {args.routed_json}")
    print(f"nets {len(nets)}: {routed} routed, {unrouted} inside one cell; wires on two nets {len(shared)}")
    print(f"wires {total + global_wires}: {interconnect_total} interconnect, "
          f"{total - interconnect_total} cell and local, {global_wires} global clock (not counted per tile)")
    print(f"interconnect wires per tile: {len(interconnect)} tiles, mean {interconnect_total / len(interconnect):.1f}, "
          f"most {most}, {len(near_most)} tiles at {0.9 * most:.0f} or more")
    near_units = collections.Counter()
    for tile in near_most:
        near_units.update(cells[tile])
    print("cells in those tiles by unit: "
          + (", ".join(f"{unit} {number}" for unit, number in near_units.most_common()) or "none"))

    # hottest tiles
    print()
    print(f"{'tile':10} {'inter':>6} {'wires':>6}  cells by unit")
    for tile, count in sorted(interconnect.items(), key=lambda item: (-item[1], item[0]))[:HOT_TILES]:
        units = ", ".join(f"{unit} {number}" for unit, number in cells[tile].most_common()) or "none"
        label = f"X{tile[0]}/Y{tile[1]}"
        print(f"{label:10} {count:6d} {wires[tile]:6d}  {units}")

    # load by region
    width = max(x for x, _ in list(wires) + list(cells)) + 1
    height = max(y for _, y in list(wires) + list(cells)) + 1
    columns = -(-width // REGIONS)
    rows = -(-height // REGIONS)
    region_load = collections.Counter()
    for (x, y), count in interconnect.items():
        region_load[(x // columns, y // rows)] += count
    print()
    print(f"mean interconnect wires per tile in regions of {columns} x {rows} tiles (Y0 is the top edge)")
    print("        " + "".join(f"{'X' + str(left):>7}" for left in range(0, width, columns)))
    for top_row in range(0, height, rows):
        line = []
        for left in range(0, width, columns):
            area = (min(left + columns, width) - left) * (min(top_row + rows, height) - top_row)
            line.append(f"{region_load[(left // columns, top_row // rows)] / area:7.1f}")
        print(f"{'Y' + str(top_row):>6}  " + "".join(line))

    print()
    placed = sum(len(rams) for rams in block_rams.values())
    print(f"block RAMs by EBR row: {placed} placed, {sum(EBR_ROWS.values()) - placed} of {sum(EBR_ROWS.values())} "
          f"sites free")
    for row, sites in sorted(EBR_ROWS.items()):
        by_unit = collections.defaultdict(list)
        for x, unit in block_rams[row]:
            by_unit[unit].append(x)
        spans = "".join(f", {unit} {len(xs)} at X{min(xs)}-{max(xs)}"
                        for unit, xs in sorted(by_unit.items(), key=lambda item: min(item[1])))
        print(f"  Y{row}: {len(block_rams[row])} used, {sites - len(block_rams[row])} free{spans}")

    if args.png:
        pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
        for (x, y), count in interconnect.items():
            level = count / most
            colour = (255, int(255 * (1 - level)), int(255 * max(0.0, 1 - 2 * level)))
            for dy in range(SCALE - 1):
                for dx in range(SCALE - 1):
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
        write_png(args.png, width * SCALE, height * SCALE, pixels)
        print(f"\nheat map {args.png}: interconnect wires per tile, white none, through orange to red at {most}")


if __name__ == "__main__":
    main()
