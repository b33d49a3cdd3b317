# Hold the release's wires while ECO 1 routes its changed nets
#
# The detailed router otherwise moves pin-access vias of nets far from the
# change, clock trunks among them. Every net that the ECO did not change is
# made special, so that neither router takes it up, and its shapes near the
# change are copied as special wires, which the router keeps clear of. Its
# own wire stays as it is, and eco_route.tcl takes the copies away again.
# Its global-route guides are dropped, since the detailed router reads
# guides of special nets as unconnected.

import os
import sys

import odb

eco_build = os.environ["ECO1_BUILD"]
margin = 60000

# Read the edited database and the changed nets
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(eco_build, "edited.odb"))
block = database.getChip().getBlock()
with open(os.path.join(eco_build, "changed_nets.txt")) as listing:
    changed = set(line.strip() for line in listing if line.strip())
print(f"hold_wires: {len(changed)} changed nets")

# Bound the region that the changed nets reach
region = None
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"hold_wires: no net {name}")
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        if region is None:
            region = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        else:
            region = [min(region[0], box.xMin()), min(region[1], box.yMin()),
                      max(region[2], box.xMax()), max(region[3], box.yMax())]
region = [region[0] - margin, region[1] - margin, region[2] + margin, region[3] + margin]
print(f"hold_wires: region {region[0] / 1000:.1f} {region[1] / 1000:.1f} {region[2] / 1000:.1f} {region[3] / 1000:.1f} um")


def overlaps(x_low, y_low, x_high, y_high):
    return x_high > region[0] and x_low < region[2] and y_high > region[1] and y_low < region[3]


# Make every other signal net special, with copies of its shapes near the change
held = []
copied_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getSigType() in ("POWER", "GROUND"):
        continue
    net.setSpecial()
    net.clearGuides()
    held.append(net.getName())
    wire = net.getWire()
    if wire is None:
        continue
    special = None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if not overlaps(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                continue
            if special is None:
                special = odb.dbSWire_create(net, "ROUTED")
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    sys.exit(f"hold_wires: {net.getName()} has a via that is not the technology's")
                point = step.point
                odb.dbSBox_create(special, via, point.getX(), point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            copied_shapes += 1

with open(os.path.join(eco_build, "held_nets.txt"), "w") as listing:
    listing.write("\n".join(held) + "\n")
odb.write_db(database, os.path.join(eco_build, "held.odb"))
print(f"hold_wires: {len(held)} nets held, {copied_shapes} shapes copied near the change")
