# Block RAM floorplan, run by nextpnr-ecp5 before placement (--pre-place)
#
# Left to the placer, the history RAMs fill EBR rows 22 and 46 end to end and push the event FIFOs and
# the crossing FIFOs out to the ends of the rows, far from the logic that writes and reads them. We bind
# the history to the middle of the three lower rows, slice k to row k mod 3, and give the middle of row
# 22 to the event FIFOs, in lane order, with the crossing FIFOs to their right, towards the SDRAM
# controller and the USB bridge. The deskew FIFOs are left to the placer.
import re

HISTORY_ROWS = (46, 70, 82)
EVENT_ROW = 22
ROW_SITES = 52
HISTORY_SLICES = 78
EVENT_LANES = 16
CROSSING_RAMS = 5

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, bel))
sites = {row: [bel for x, bel in sorted(row_sites)] for row, row_sites in sites.items()}

slices = {}
lanes = {}
crossing = []
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    match = re.match(r"u_aligner\.u_history\.u_slice\[(\d+)\]\.", name)
    if match:
        slices[int(match.group(1))] = cell
        continue
    match = re.match(r"u_aligner\.u_trace\.u_event\.u_lane\[(\d+)\]\.", name)
    if match:
        lanes[int(match.group(1))] = cell
        continue
    if name.startswith(("u_history_fifo.", "u_live_fifo.", "u_readout_fifo.")):
        crossing.append((name, cell))

# Two history slices hold only constant status bits and are removed by synthesis.
found = (len(slices), len(lanes), len(crossing))
if found != (HISTORY_SLICES, EVENT_LANES, CROSSING_RAMS):
    raise RuntimeError("floorplan: found %d history, %d event and %d crossing RAMs, expected %d, %d and %d"
                       % (found + (HISTORY_SLICES, EVENT_LANES, CROSSING_RAMS)))
for row in HISTORY_ROWS + (EVENT_ROW,):
    if len(sites.get(row, [])) != ROW_SITES:
        raise RuntimeError("floorplan: EBR row %d has %d sites, expected %d" % (row, len(sites.get(row, [])), ROW_SITES))

# History
order = sorted(slices)
for position, row in enumerate(HISTORY_ROWS):
    members = [index for count, index in enumerate(order) if count % len(HISTORY_ROWS) == position]
    first = (ROW_SITES - len(members)) // 2
    for bel, index in zip(sites[row][first:first + len(members)], members):
        ctx.bindBel(bel, slices[index], STRENGTH_USER)

# Event FIFOs, then the crossing FIFOs
first = (ROW_SITES - EVENT_LANES) // 2
for bel, lane in zip(sites[EVENT_ROW][first:first + EVENT_LANES], sorted(lanes)):
    ctx.bindBel(bel, lanes[lane], STRENGTH_USER)
following = sites[EVENT_ROW][first + EVENT_LANES:]
for bel, (name, cell) in zip(following, sorted(crossing)):
    ctx.bindBel(bel, cell, STRENGTH_USER)

print("floorplan: %d history RAMs in EBR rows %s, %d event FIFOs and %d crossing FIFOs in row %d"
      % (len(slices), ", ".join(map(str, HISTORY_ROWS)), len(lanes), len(crossing), EVENT_ROW))
