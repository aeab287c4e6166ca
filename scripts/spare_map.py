"""Spare-cell map of a placed or routed database, as CSV, for metal-only changes."""

import csv
import sys

import odb

import spares

database, output = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None:
    sys.exit(f"spare_map: {database} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Cells that an ECO has put to use are left off, since they are no longer free.
groups = spares.find_groups(block)
rows = [(group, inst) for group in groups for inst in group.cells
        if group.classes[inst.getName()] in spares.SPARE]
if not rows:
    sys.exit(f"spare_map: no spare cells in {database}")

with open(output, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["instance", "cell", "x", "y", "group"])
    for group, inst in rows:
        box = inst.getBBox()
        writer.writerow([inst.getName(), inst.getMaster().getName(), f"{box.xMin() / dbu:.2f}",
                         f"{box.yMin() / dbu:.2f}", group.name])
print(f"spare_map: {len(rows)} spare cells in {len(groups)} groups, written to {output}")
