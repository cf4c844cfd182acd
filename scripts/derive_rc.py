# Per-layer and per-cut resistance and capacitance fitted to the sign-off
# extraction of a routed database. Run under openroad -python with
#   XPIC_DB    routed database
#   XPIC_SPEF  its nominal extraction (flow/postroute_extract.tcl)
#   XPIC_RC    Tcl file to write (set_layer_rc and set_wire_rc for each corner)
#   XPIC_RUN   name of the run that made the database, written into the file
import collections
import heapq
import os
import re
import sys

import numpy
import odb

# corner scaling of the nominal extraction, as sign-off does it
CORNERS = {"slow": 1.12, "fast": 0.88}
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    print(f"derive_rc: {message}")
    sys.exit(1)


for name in ("XPIC_DB", "XPIC_SPEF", "XPIC_RC", "XPIC_RUN"):
    if not os.environ.get(name):
        fail(f"{name} is not set")

# wire length per layer and cuts per via layer, for every routed signal net
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["XPIC_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
cut_of = {}
for via in db.getTech().getVias():
    cut_of[via.getName()] = "Via" + via.getBottomLayer().getName().replace("Metal", "")

wires = {}
clock_nets = set()
path = odb.dbWirePath()
shape_item = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    usage = dict.fromkeys(ROUTING + CUTS, 0.0)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape_item):
            shape = shape_item.shape
            if shape.isVia():
                if shape.getTechVia() is not None:
                    cut = cut_of[shape.getTechVia().getName()]
                else:
                    cut = "Via" + shape.getVia().getBottomLayer().getName().replace("Metal", "")
                if cut in usage:
                    usage[cut] += 1
            else:
                layer = shape.getTechLayer().getName()
                if layer in usage:
                    usage[layer] += (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
    wires[net.getName()] = usage
    if net.getSigType() == "CLOCK":
        clock_nets.add(net.getName())

# total capacitance and resistance of each net in the extraction, and its
# resistor network for the path resistance from the driver to each sink
names = {}
totals = {}
units = {}
networks = {}
section = None
net = None
with open(os.environ["XPIC_SPEF"]) as spef:
    for line in spef:
        if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
            fields = line.split()
            units[fields[0]] = (float(fields[1]), fields[2].upper())
            continue
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
                continue
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1].replace("\\", ""))
            totals[net] = [float(fields[2]), 0.0]
            networks[net] = ([], [])
            section = None
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*CONN"):
            section = "conn"
            continue
        if line.startswith("*CAP"):
            section = None
            continue
        if section == "conn" and net is not None and line.startswith("*I"):
            fields = line.split()
            networks[net][0].append((fields[1], fields[2]))
            continue
        if line.startswith("*END"):
            section = None
            net = None
            continue
        if section == "res" and net is not None:
            fields = line.split()
            if len(fields) == 4:
                totals[net][1] += float(fields[3])
                networks[net][1].append((fields[1], fields[2], float(fields[3])))
if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
    fail(f"expected *C_UNIT 1 PF and *R_UNIT 1 OHM, found {units}")
if not totals:
    fail("no *D_NET in the extraction")

# least squares over nets found in both, with at least 5 um of wire
rows = [name for name in wires if name in totals and sum(wires[name][layer] for layer in ROUTING) >= 5.0]
if len(rows) < 1000:
    fail(f"only {len(rows)} nets are both routed and extracted")
length = numpy.array([[wires[name][layer] for layer in ROUTING] for name in rows])
cuts = numpy.array([[wires[name][cut] for cut in CUTS] for name in rows])
capacitance = numpy.array([totals[name][0] for name in rows])
resistance = numpy.array([totals[name][1] for name in rows])


def fit(matrix, target):
    used = [column for column in range(matrix.shape[1]) if matrix[:, column].sum() > 0]
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
        if (solution >= 0).all():
            break
        used.pop(int(numpy.argmin(solution)))
    result = numpy.zeros(matrix.shape[1])
    result[used] = solution
    return result


c_layer = fit(length, capacitance)
r_all = fit(numpy.hstack([length, cuts]), resistance)
r_layer = r_all[: len(ROUTING)]
r_cut = r_all[len(ROUTING):]


def spread(predicted, actual):
    ratio = predicted / numpy.maximum(actual, 1e-12)
    return numpy.percentile(ratio, [10, 50, 90])


# A layer with too little wire to fit takes the technology LEF's sheet
# resistance over its width, and the next layer's fitted capacitance.
sheet = {}
layer = None
with open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")) as lef:
    for line in lef:
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"] and len(fields) == 2 and ";" not in line:
            layer = fields[1]
            sheet[layer] = {}
        elif layer and fields[:1] == ["WIDTH"] and len(fields) == 2:
            sheet[layer]["width"] = float(fields[1])
        elif layer and fields[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet[layer]["rpersq"] = float(fields[2])
for index, layer in enumerate(ROUTING):
    if r_layer[index] == 0 or c_layer[index] == 0:
        r_layer[index] = sheet[layer]["rpersq"] / sheet[layer]["width"]
        c_layer[index] = c_layer[index + 1]
        print(f"derive_rc: {layer} has {length[:, index].sum():.0f} um of wire, so it takes {r_layer[index]:.3f} ohm/um from the technology LEF and the capacitance of {ROUTING[index + 1]}")

c_spread = spread(length @ c_layer, capacitance)
r_spread = spread(length @ r_layer + cuts @ r_cut, resistance)

# Placement estimates put a net's resistance along its Steiner tree. For
# signal nets, mostly short, the pin via stacks are in series with every
# sink, and the cuts' and layers' resistance over the wire length serves:
# on it, the 200 worst endpoints' setup after the tree averaged route-5's. A
# clock net is long and its pin stacks are not in series along the trunk:
# that figure (1.96 ohm/um) estimated route-5's clock latencies 0.38 ns late
# after the tree. The clock's wire resistance is the slope of each sink's
# resistance from its driver over their distance, for sinks 20 um and
# farther.
def pin_location(node):
    instance, pin = node.rsplit(":", 1)
    inst = block.findInst(names.get(instance, instance).replace("\\", ""))
    iterm = inst.findITerm(pin) if inst is not None else None
    if iterm is None:
        return None
    found, x, y = iterm.getAvgXY()
    if not found:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


paths = []
for name, (pins, resistors) in networks.items():
    drivers = [node for node, direction in pins if direction == "O"]
    if name not in clock_nets or len(drivers) != 1:
        continue
    graph = collections.defaultdict(list)
    for a, b, r in resistors:
        graph[a].append((b, r))
        graph[b].append((a, r))
    reach = {drivers[0]: 0.0}
    heap = [(0.0, drivers[0])]
    while heap:
        r, node = heapq.heappop(heap)
        if r > reach[node]:
            continue
        for other, step in graph[node]:
            if r + step < reach.get(other, float("inf")):
                reach[other] = r + step
                heapq.heappush(heap, (r + step, other))
    origin = pin_location(drivers[0])
    if origin is None:
        continue
    for node, direction in pins:
        if direction != "I" or node not in reach:
            continue
        place = pin_location(node)
        if place is None:
            continue
        distance = abs(place[0] - origin[0]) + abs(place[1] - origin[1])
        if distance >= 20.0:
            paths.append((distance, reach[node]))
if len(paths) < 100:
    fail(f"only {len(paths)} clock sinks 20 um or more from their driver")
table = numpy.array(paths)
design = numpy.vstack([table[:, 0], numpy.ones(len(table))]).T
(clock_slope, clock_offset), *_ = numpy.linalg.lstsq(design, table[:, 1], rcond=None)

# wire RC for placement: the layers' mean, weighted by use, with the cuts'
# resistance per um for signals and the slope for the clock
weights = {}
for kind, members in (("signal", [n for n in rows if n not in clock_nets]), ("clock", [n for n in rows if n in clock_nets])):
    if not members:
        fail(f"no routed {kind} nets")
    used_length = numpy.array([[wires[name][layer] for layer in ROUTING] for name in members]).sum(axis=0)
    used_cuts = numpy.array([[wires[name][cut] for cut in CUTS] for name in members]).sum(axis=0)
    total = used_length.sum()
    resistance = (used_length @ r_layer + used_cuts @ r_cut) / total if kind == "signal" else clock_slope
    weights[kind] = (resistance, (used_length @ c_layer) / total)

with open(os.environ["XPIC_RC"], "w") as out:
    out.write(f"# generated by scripts/derive_rc.py from the sign-off extraction of {os.environ['XPIC_RUN']}\n")
    out.write(f"# {len(rows)} nets; predicted over extracted, 10th/50th/90th percentile:"
              f" capacitance {c_spread[0]:.2f} {c_spread[1]:.2f} {c_spread[2]:.2f},"
              f" resistance {r_spread[0]:.2f} {r_spread[1]:.2f} {r_spread[2]:.2f}\n")
    out.write(f"# clock wire resistance: {len(paths)} sinks, {clock_slope:.3f} ohm/um of distance from the driver"
              f" plus {clock_offset:.0f} ohm\n")
    out.write("# resistance in kohm per um or per cut, capacitance in pF per um\n")
    for corner, factor in CORNERS.items():
        out.write(f"\n# {corner}: extracted capacitance times {factor}\n")
        for layer, r, c in zip(ROUTING, r_layer, c_layer):
            out.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r / 1000:.5e} -capacitance {max(c * factor, 1e-10):.5e}\n")
        for cut, r in zip(CUTS, r_cut):
            out.write(f"set_layer_rc -corner {corner} -via {cut} -resistance {r / 1000:.5e}\n")
        for kind, (r, c) in weights.items():
            out.write(f"set_wire_rc -corner {corner} -{kind} -resistance {r / 1000:.5e} -capacitance {c * factor:.5e}\n")
print(open(os.environ["XPIC_RC"]).read())
