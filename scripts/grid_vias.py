"""Special vias of two databases' supply grids, by net: counts, and those added or lost.

openroad -python -exit scripts/grid_vias.py OLD.odb NEW.odb
"""

import collections
import os
import sys

import odb


def grid_vias(path):
    if not os.path.isfile(path):
        sys.exit(f"grid_vias: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"grid_vias: {path} holds no design")
    block = db.getChip().getBlock()
    vias = collections.defaultdict(set)
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias[net.getName()].add((via.getName(), box.xMin() + box.xMax(), box.yMin() + box.yMax()))
    return vias, block.getDbUnitsPerMicron()


old, dbu = grid_vias(sys.argv[1])
new, _ = grid_vias(sys.argv[2])
for net in sorted(set(old) | set(new)):
    added = new[net] - old[net]
    lost = old[net] - new[net]
    print(f"{net} old {len(old[net])} new {len(new[net])} lost {len(lost)} added {len(added)}")
    for label, vias in (("added", added), ("lost", lost)):
        if vias:
            print(f"  {label} by via: {dict(collections.Counter(via[0] for via in vias))}")
            print(f"  {label} at y: {dict(collections.Counter(round(via[2] / 2 / dbu, 2) for via in vias))}")
