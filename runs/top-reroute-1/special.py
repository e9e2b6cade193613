# Scratch: hold every routed net but the changed ones as a special net, its shapes as special wires
import sys, time, odb
from openroad import Tech, Design
src, dst = sys.argv[1], sys.argv[2]
limit = int(sys.argv[3]) if len(sys.argv) > 3 else 0
tech = Tech(); design = Design(tech)
design.readDb(src)
block = design.getBlock()
changed = set(l.strip() for l in open('nets.txt') if l.strip())
t0 = time.time(); nets = rects = vias = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    itr = odb.dbWirePathItr(); itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        ps = odb.dbWirePathShape()
        while itr.getNextShape(ps):
            shape = ps.shape
            if shape.isVia():
                tv = shape.getTechVia()
                x, y = ps.point.getX(), ps.point.getY()
                if tv is not None:
                    odb.dbSBox_create(swire, tv, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getVia(), x, y, "NONE")
                vias += 1
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
                rects += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    net.clearGuides()
    nets += 1
    if limit and nets >= limit:
        break
print(f"special: {nets} nets held, {rects} rectangles, {vias} vias, {time.time()-t0:.0f} s", flush=True)
odb.write_db(block.getDataBase(), dst)
print("special: wrote", dst)
