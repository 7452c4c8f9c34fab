# nextpnr-ecp5 --pre-place script: fixed sites for the payload banks
import re

BANKS = 16
PARTS = 4

# block RAM rows of the device, top to bottom
rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        rows.setdefault(location.y, []).append((location.x, location.z, bel))
if len(rows) != 4:
    raise SystemExit(f"floorplan: expected four block RAM rows, found {sorted(rows)}")
middle = sorted(rows)[1:3]

banks = {}
for name, cell in ctx.cells:
    match = re.match(r"u_payload_buffer\.g_bank\[(\d+)\]\..*\.(\d)$", name)
    if match and cell.type == "DP16KD":
        banks[(int(match.group(1)), int(match.group(2)))] = cell
if len(banks) != BANKS * PARTS:
    raise SystemExit(f"floorplan: found {len(banks)} payload block RAMs, expected {BANKS * PARTS}")

# banks 0 to 7 in the upper middle row and 8 to 15 in the lower one, centred,
# so that the read crossbar lies between the rows and no row carries all
# sixteen banks
per_row = BANKS // 2 * PARTS
for y in middle:
    rows[y].sort()
for (bank, part), cell in sorted(banks.items()):
    row = rows[middle[bank // (BANKS // 2)]]
    first = (len(row) - per_row) // 2
    cell.setAttr("BEL", row[first + (bank % (BANKS // 2)) * PARTS + part][2])

print(f"floorplan: payload banks fixed in block RAM rows {middle[0]} and {middle[1]}")
