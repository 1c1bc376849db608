# Supply grid shapes of a database
# Usage: openroad -python -exit grid_shapes.py ODB OUT
import sys
from collections import Counter

import odb

path, out = sys.argv[1], sys.argv[2]
print(f"grid_shapes: reading {path}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# List every special wire and via of both supplies
lines = []
for name in ("VDD", "VSS"):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                lines.append(f"{name} via {via.getName()} {x} {y}")
            else:
                lines.append(f"{name} wire {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
lines.sort()
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Count them by net and kind
counts = Counter(" ".join(line.split()[:3]) for line in lines)
for key, count in sorted(counts.items()):
    print(f"grid_shapes: {key} {count}", flush=True)
print(f"grid_shapes: {len(lines)} shapes written to {out}", flush=True)
