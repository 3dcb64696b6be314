# ==============================================================================
# eco_route.py
# Routing of the changed nets with every other wire held
# ==============================================================================

# The detailed router also moves wires of nets next to its new routes, so
# every other net is turned into a special net here, with its shapes as
# special wires, which the routers take as fixed. Only the changed nets keep
# regular routing. The session reads the DEF, since a database read here
# would be written back with the held nets special.

import os
import sys
import odb
from openroad import Design, Tech

work = os.environ["ECO_WORK"]
lefs = os.environ["ECO_LEFS"].split()
threads = int(os.environ["THREADS"])

tech = Tech()
design = Design(tech)
for lef in lefs:
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_def {work}/patched.def")
block = design.getBlock()

with open(os.path.join(work, "changed_nets.txt")) as stream:
    changed = set(line.strip() for line in stream if line.strip())

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(special, via, step.point.x(), step.point.y(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    print(f"ERROR: changed nets missing from the DEF: {missing[:5]}", file=sys.stderr)
    sys.exit(1)
print(f"{held} nets held, {len(changed)} to route")

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {os.environ['ECO_LAYERS']}")
design.evalTclString("pin_access")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(
    f"detailed_route -output_drc {work}/route_drc.rpt -output_maze {work}/maze.log -verbose 1 "
    f"-droute_end_iter {os.environ.get('ECO_ROUTE_ITERATIONS', 20)}")
design.evalTclString(f"check_antennas -report_file {work}/antennas.log")
design.evalTclString(f"write_def {work}/routed.def")
