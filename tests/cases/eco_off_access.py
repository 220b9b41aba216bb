# Bad case for the ECO's off-access step: on a copy of the placed block, two flops get one
# access point on their D pin and a wire on M2 for their D net. The first wire ends on the pin
# away from the access point and must be listed, the second ends on the access point and
# must not be.
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
m2 = db.getTech().findLayer("M2")

flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName() == "SDFHx1_ASAP7_75t_L" and inst.getOrient() == "R0"
         and inst.findITerm("D").getNet() is not None][:2]
if len(flops) < 2:
    raise SystemExit("fewer than two R0 SDFHx1_ASAP7_75t_L flops with a D net")
mpin = flops[0].findITerm("D").getMTerm().getMPins()[0]
box = next(box for box in mpin.getGeometry() if box.getTechLayer() == m2)
y = (box.yMin() + box.yMax()) // 2
point = odb.Point(box.xMin() + 9, y)
# A placed block has run no pin access, so its instances carry no access index yet
access = odb.dbAccessPoint.create(block, mpin, 0)
access.setPoint(point)
access.setLayer(m2)

for inst, end_x in ((flops[0], box.xMax() - 9), (flops[1], box.xMin() + 9)):
    lx, ly = inst.getLocation()
    wire = odb.dbWire.create(inst.findITerm("D").getNet())
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m2, "ROUTED")
    encoder.addPoint(lx + end_x, ly + y)
    encoder.addPoint(lx + end_x + 2000, ly + y)
    encoder.end()
    print(f"{inst.getName()}/D net {inst.findITerm('D').getNet().getName()}, wire end at {end_x - box.xMin()} nm from the pin's west edge")
odb.write_db(db, os.environ["CASE_ODB"])
