# writes what scripts/design_picture.py draws of the top, as JSON
# usage: openroad -python scripts/design_dump.py TOP_RESULTS TILE_RESULTS DEQUANT_RESULTS OUTPUT LIBERTY...
# Each results folder holds its level's 6_final.odb, and the top's also its
# 6_final.sdc and 6_final.spef. The Liberty files are one corner's: the
# standard cells, the PLL and the partitions' abstracts.
import json
import math
import re
import sys

import odb
import openroad

top_results, tile_results, dequant_results, output, *libraries = sys.argv[1:]

# timing
# The Liberty files' output pins carry timing groups that OpenSTA reports
# once per cell (STA-1212), and the SDC derates the fast and SRAM views as
# well, which a session at SS does not read (STA-0353). Both are silenced.
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("suppress_message STA 1212")
design.evalTclString("suppress_message STA 353")
for library in libraries:
    design.evalTclString(f"read_liberty {library}")
design.readDb(f"{top_results}/6_final.odb")
design.evalTclString(f"read_sdc {top_results}/6_final.sdc")
design.evalTclString(f"read_spef {top_results}/6_final.spef")

# The arrival property does not build the timing graph and crashed the
# session on an unbuilt one, so a report runs first.
design.evalTclString("with_output_to_variable worst {report_worst_slack -max}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def centre(box):
    return [(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu]


# partitions and their macros
# A partition's macros are read from its own database and placed by the
# instance's orientation within the instance's box.
partition_results = {"wge_tile": tile_results, "wge_dequant": dequant_results}
partition_macros = {}
for master, results in partition_results.items():
    database = odb.dbDatabase.create()
    odb.read_db(database, f"{results}/6_final.odb")
    partition_block = database.getChip().getBlock()
    partition_macros[master] = [
        [inst.getName(), inst.getMaster().getName(), microns(inst.getBBox())]
        for inst in partition_block.getInsts() if inst.getMaster().isBlock()]


def place(box, outline, orient):
    x0, y0, x1, y1 = outline
    a0, b0, a1, b1 = box
    if orient in ("MY", "R180"):
        a0, a1 = x1 - x0 - a1, x1 - x0 - a0
    if orient in ("MX", "R180"):
        b0, b1 = y1 - y0 - b1, y1 - y0 - b0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"partition orientation {orient} is not handled")
    return [x0 + a0, y0 + b0, x0 + a1, y0 + b1]


partitions = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    outline = microns(inst.getBBox())
    if master.getName() in partition_macros:
        partitions.append({"name": inst.getName(), "master": master.getName(), "box": outline})
        for name, macro, box in partition_macros[master.getName()]:
            macros.append({"name": f"{inst.getName()}/{name}", "master": macro,
                           "box": place(box, outline, inst.getOrient())})
    else:
        macros.append({"name": inst.getName(), "master": master.getName(), "box": outline})
if len(partitions) != 5:
    raise SystemExit(f"the top holds {len(partitions)} partitions, not 5")

# core clock tree
# Followed from the PLL output through every cell that is not a register,
# so the clock mux, the clock gates, the tree buffers and the dummy loads
# are all nodes. Inverters flip the edge whose arrival is read. The SDC
# derates early and late arrivals symmetrically, so their mean is the tree's
# own delay.
registers = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
root = block.findInst("u_pll").findITerm("CLK_OUT")


def arrival(iterm, edge):
    pin = design.getITermName(iterm)
    times = [float(design.evalTclString(f"get_property [get_pins {{{pin}}}] arrival_{side}_{edge}"))
             for side in ("min", "max")]
    if not all(math.isfinite(time) for time in times):
        raise SystemExit(f"{pin} has no clock arrival")
    return sum(times) / 2


timed_masters = set()


def timed(master):
    if master.getName() not in timed_masters:
        if not design.evalTclString(f"get_lib_cells -quiet */{master.getName()}"):
            raise SystemExit(f"no Liberty cell for {master.getName()}")
        timed_masters.add(master.getName())


source_arrival = arrival(root, "rise")
nodes = []
index = {}
sink_pins = []
queue = [(root.getNet(), -1, False)]
seen = set()
while queue:
    net, driver, inverted = queue.pop(0)
    if net is None or net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if iterm.isOutputSignal() or inst.getName() == "u_pll":
            continue
        timed(master)
        if master.isBlock() or registers.match(master.getName()):
            edge = "fall" if inverted else "rise"
            sink_pins.append({"driver": driver, "pin": f"{inst.getName()}/{iterm.getMTerm().getName()}",
                              "block": master.isBlock(), "arrival": arrival(iterm, edge) - source_arrival,
                              "at": centre(iterm.getBBox())})
            continue
        outputs = [o for o in inst.getITerms() if o.isOutputSignal()]
        flips = inverted != (master.getName().startswith(("INV", "CKINV")))
        edge = "fall" if flips else "rise"
        arrivals = [arrival(o, edge) for o in outputs]
        loads = sum(len(o.getNet().getITerms()) - 1 + len(o.getNet().getBTerms()) for o in outputs if o.getNet())
        index[inst.getName()] = len(nodes)
        nodes.append({"name": inst.getName(), "master": master.getName(), "driver": driver,
                      "at": centre(inst.getBBox()), "loads": loads,
                      "arrival": max(arrivals) - source_arrival if arrivals else None})
        for o in outputs:
            queue.append((o.getNet(), index[inst.getName()], flips))

# top cells by unit
# A cell's unit is the first level of its hierarchical name. Cells that the
# flow inserted have none and are grouped by their origin.
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE":
        continue
    name = inst.getName()
    parts = re.split(r"(?<!\\)/", name)
    if len(parts) > 1:
        unit = re.sub(r"\\\[\d+\\\]", "[*]", parts[0])
    elif name in index:
        unit = "clock tree"
    elif name.startswith("hold"):
        unit = "hold buffers"
    else:
        unit = "other buffers"
    cells.append([unit, *microns(inst.getBBox())])

with open(output, "w") as stream:
    json.dump({"design": block.getName(), "die": microns(block.getDieArea()), "partitions": partitions,
               "macros": macros, "cells": cells, "clock": {"source": centre(root.getBBox()), "nodes": nodes,
                                                           "sinks": sink_pins}}, stream)
print(f"design_dump: {len(partitions)} partitions, {len(macros)} macros, {len(cells)} cells, "
      f"{len(nodes)} clock tree cells, {len(sink_pins)} clock sinks")
