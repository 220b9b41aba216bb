# Wires that reach a pin away from its access points, removed before an ECO route
#
# The detailed router reads a wire end or via that lies on a pin of its net as a connection
# to that pin, and a clip that holds such a point but none of the pin's access points stops
# with DRT-1231. Wires written by an earlier route session can end on a pin that way (trial
# s2: four stops, each on a wire of this kind), and the stop can come many rounds in. Their
# nets lose their wires here, so they are routed again from their access points in the
# route's first round.
#
# BVJR_ACCESS_ODB names the database, rewritten in place; BVJR_ACCESS_REPORT the report.
# BVJR_ACCESS_DRY=1 writes the report and leaves the database as it is.
import collections
import os
import sys

import odb

ORIENT = {
    "R0": (1, 1),
    "MX": (1, -1),
    "MY": (-1, 1),
    "R180": (-1, -1),
}


def fail(message):
    print(f"FAIL eco-off-access: {message}")
    sys.exit(1)


def place(inst, x, y):
    if inst.getOrient() not in ORIENT:
        fail(f"{inst.getName()} has orientation {inst.getOrient()}")
    sx, sy = ORIENT[inst.getOrient()]
    ox, oy = inst.getOrigin()
    return ox + sx * x, oy + sy * y


def pin_rects(iterm):
    inst = iterm.getInst()
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            x0, y0 = place(inst, box.xMin(), box.yMin())
            x1, y1 = place(inst, box.xMax(), box.yMax())
            rects.append((layer.getName(), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), mpin))
    return rects


def wire_points(wire):
    points = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        points.append((path.point.x(), path.point.y(), path.layer.getName()))
        while paths.getNextShape(shape):
            x, y = shape.point.x(), shape.point.y()
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                points.append((x, y, via.getBottomLayer().getName()))
                points.append((x, y, via.getTopLayer().getName()))
            else:
                points.append((x, y, shape.layer.getName()))
    return points


odb_path = os.environ["BVJR_ACCESS_ODB"]
report_path = os.environ["BVJR_ACCESS_REPORT"]
dry = os.environ.get("BVJR_ACCESS_DRY") == "1"
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
if db.getChip() is None:
    fail(f"cannot read {odb_path}")
block = db.getChip().getBlock()

# Access points of the last route, by cell pin, relative to the instance location
access = collections.defaultdict(set)
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is None:
        continue
    x, y = point.getPoint()
    access[mpin.getMaster().getName(), mpin.getId()].add((x, y, point.getLayer().getName()))
if not access:
    fail(f"{odb_path} holds no access points of cell pins, so no wire end can be judged")

# Wire ends and vias on a pin of their own net
off_access = []
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    nets += 1
    rects = [(iterm,) + rect for iterm in net.getITerms() for rect in pin_rects(iterm)]
    if not rects:
        continue
    ends = set()
    for x, y, layer in wire_points(net.getWire()):
        for iterm, pin_layer, x0, y0, x1, y1, mpin in rects:
            if pin_layer != layer or not (x0 <= x <= x1 and y0 <= y <= y1):
                continue
            lx, ly = iterm.getInst().getLocation()
            if (x - lx, y - ly, layer) not in access[mpin.getMaster().getName(), mpin.getId()]:
                ends.add(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({x / 1000:.3f}, {y / 1000:.3f}) {layer}")
    if ends:
        off_access.append((net, sorted(ends)))

with open(report_path, "w") as report:
    report.write(f"{nets} routed nets, {len(off_access)} with a wire end on a pin away from its access points\n")
    for net, ends in off_access:
        report.write(f"{net.getName()}: {'; '.join(ends)}\n")
if not dry:
    for net, ends in off_access:
        odb.dbWire_destroy(net.getWire())
    odb.write_db(db, odb_path)
print(f"{nets} routed nets, {len(off_access)} with wires on a pin away from its access points"
      + ("" if dry else ", their wires removed"))
