"""Stream port net detours on a routed top database (an analysis for the run records).

Usage: openroad -python -no_init -exit scripts/port_net_detours.py build/bimini_spu/6_final.odb

For every stream port net that joins its pin to one port buffer, the routed wire length is
compared with the Manhattan distance from the pin's centre to the buffer pin's centre, and the
nets whose wire exceeds that distance by more than 10, 30 and 100 um are counted, inputs and
outputs apart. The eight longest detours are listed. This is a figure for the records, not a
pass or fail check; it exits with an error if the database has no such net or one is unrouted.
"""

import fnmatch
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: port_net_detours.py DATABASE.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
unrouted = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if not fnmatch.fnmatch(name, "[sm][0-9]_axis_*"):
        continue
    net = bterm.getNet()
    iterms = list(net.getITerms())
    if len(iterms) != 1:
        continue
    box = bterm.getBBox()
    pin_x, pin_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    found, buffer_x, buffer_y = iterms[0].getAvgXY()
    if not found:
        box = iterms[0].getInst().getBBox()
        buffer_x, buffer_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    straight = (abs(pin_x - buffer_x) + abs(pin_y - buffer_y)) / dbu
    wire = net.getWire()
    if wire is None:
        unrouted.append(name)
        continue
    length = wire.getLength() / dbu
    rows.append((length - straight, length, straight, name, bterm.getIoType()))

if not rows:
    sys.exit("detours: no stream port net with one buffer in " + sys.argv[1])
if unrouted:
    sys.exit(f"detours: {len(unrouted)} stream port nets unrouted, the first {unrouted[0]}")
rows.sort(reverse=True)
for limit in (10, 30, 100):
    inputs = sum(1 for row in rows if row[0] > limit and row[4] == "INPUT")
    outputs = sum(1 for row in rows if row[0] > limit and row[4] == "OUTPUT")
    print(f"detours: over {limit} um, {inputs} inputs and {outputs} outputs of {len(rows)} port nets")
for excess, length, straight, name, direction in rows[:8]:
    print(f"detours: {name} ({direction.lower()}) wire {length:.1f} um, pin to buffer {straight:.1f} um")
