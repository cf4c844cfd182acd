"""Places, buffers and scan-stitches the cells of an ECO patch, and writes its Tcl."""

import math
from collections import defaultdict

import eco_patch as netlists

ITERATIONS = 60
NEAR = 1500000
# nets of new cells longer than this get repeaters, one per REPEATER_SPACING
LONG_NET = 1200000
REPEATER_SPACING = 1000000
REPEATER = "sg13g2_buf_4"
LOCAL_NET = 150000
# cells are kept this far outside a macro, beyond its halo
MACRO_CLEARANCE = 15000
# A pin of a cell that does not move (a base cell or a new flop) counts this
# many times in a new cell's place, and so does its net: a base driver keeps
# its size, and a new cell next to a register keeps the register's input
# short, while a new cell can be sized for the wire between new cells.
FIXED_WEIGHT = 4


def clock_domains(base, library):
    """Flops, latches and clock gates by the clock port behind them, {cell: port}."""
    domain = {}
    for port in ("core_clk", "smp_clk"):
        queue = [base.port_net[port]]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for cell, pin in base.loads.get(net, []):
                if cell == "port":
                    continue
                kind = netlists.kind_of(library, base.masters[cell])
                if kind in ("flop", "latch"):
                    domain[cell] = port
                    continue
                if kind == "gate":
                    if pin != "CLK":
                        continue
                    domain[cell] = port
                for output_pin in ("X", "Y", "GCLK"):
                    output = base.cells[cell].get(output_pin)
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
    return domain


def macro_boxes(block, clearance):
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin() - clearance, box.yMin() - clearance,
                          box.xMax() + clearance, box.yMax() + clearance))
    return boxes


def route_length(a, b, boxes):
    """Manhattan length, with the way round a macro that lies across both ends' span."""
    extra = 0
    for x0, y0, x1, y1 in boxes:
        if x0 < a[0] < x1 and x0 < b[0] < x1 and (max(a[1], b[1]) >= y1 and min(a[1], b[1]) <= y0):
            extra = max(extra, 2 * min(min(a[0], b[0]) - x0, x1 - max(a[0], b[0])))
        if y0 < a[1] < y1 and y0 < b[1] < y1 and (max(a[0], b[0]) >= x1 and min(a[0], b[0]) <= x0):
            extra = max(extra, 2 * min(min(a[1], b[1]) - y0, y1 - max(a[1], b[1])))
    return abs(a[0] - b[0]) + abs(a[1] - b[1]) + extra


def clear_of_macros(point, pins, boxes):
    """A point inside a macro moves to the side from which its pins are reached soonest."""
    for x0, y0, x1, y1 in boxes:
        if x0 < point[0] < x1 and y0 < point[1] < y1:
            sides = [(x0, point[1]), (x1, point[1]), (point[0], y0), (point[0], y1)]
            return min(sides, key=lambda side: (sum(route_length(side, pin, boxes) for pin in pins), side))
    return point


def write(arguments, patch):
    base = patch.base
    library = patch.library
    log = patch.log
    dbu = patch.block.getDbUnitsPerMicron()
    centroid = netlists.centroid
    manhattan = netlists.manhattan

    # cells, with the place of the register each was copied for
    cells = {}
    for name, (master, pins, point) in patch.cells.items():
        cells[name] = {"master": master, "pins": dict(pins), "home": point}
    for name, flop in patch.flops.items():
        cells[name] = {"master": flop["master"], "pins": dict(flop["pins"]), "home": flop["point"], "fixed": True}
    position = {name: cell["home"] for name, cell in cells.items()}
    # cells that the patch placed itself stay there
    for name in getattr(patch, "pinned", ()):
        cells[name]["fixed"] = True

    def output_pin(name):
        master = cells[name]["master"]
        for pin in cells[name]["pins"]:
            if library[master].pins.get(pin) == "output":
                return pin
        return None

    # pins of every net that a new cell joins: driver and loads, each a cell name
    # (new) or a fixed place
    drivers = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        out = output_pin(name)
        for pin, net in cell["pins"].items():
            if pin == out:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    for (cell, pin), source, old in patch.rewired:
        if cell != "port":
            loads[source].append((("fixed", cell), pin))

    def fixed(member):
        return isinstance(member, tuple) or bool(cells[member].get("fixed"))

    def place_of(member):
        if isinstance(member, tuple):
            return base.location[member[1]]
        return position[member]

    def driver_place(net):
        if net in drivers:
            return position[drivers[net]]
        driver = base.driver.get(netlists.plain(net))
        if driver is None or driver[0] == "port":
            return None
        return base.location[driver[0]]

    # Each cell goes to the centre of the nets that it joins, so that new
    # logic spreads along the way from its inputs to its register. Pins over
    # 1.5 mm from the cell's register (the far end of a net between two units,
    # 2.6 mm from cfg_regs to a lane) are left out, or they would pull the cell
    # into the space between. A lane's own sources can stand 1.2 mm from the
    # register that they feed.
    def medoid(points):
        return min(points, key=lambda point: (sum(manhattan(point, other) for other in points), point))

    # A cell whose centre falls on a macro goes to the side of it from
    # which its pins are reached soonest. Otherwise a cone splits between the
    # two sides, and its wires run round the macro (a 200 um hop across an
    # SRAM routed at 700 um).
    boxes = macro_boxes(patch.block, MACRO_CLEARANCE)
    # The last gate before a register goes beside it: the register's input
    # logic of the base stands there, and the late input of the new gate
    # comes from it (floor-6 on the signed-off base: shift[0]'s new a22oi
    # stood 170 um from the register and from the base gate that drives it,
    # and the round trip cost 0.65 ns). Its other inputs follow it.
    for name, cell in cells.items():
        if cell.get("fixed"):
            continue
        out = output_pin(name)
        sinks = loads.get(cell["pins"].get(out), []) if out else []
        if len(sinks) == 1 and isinstance(sinks[0][0], tuple) and sinks[0][1] == "D" and \
                netlists.kind_of(library, base.masters[sinks[0][0][1]]) == "flop":
            position[name] = base.location[sinks[0][0][1]]
            cell["fixed"] = True
            log.append("cell %s: beside register %s" % (name, sinks[0][0][1]))
    for _ in range(ITERATIONS):
        for name, cell in cells.items():
            if cell.get("fixed"):
                continue
            home = cell["home"] or position[name]
            points = []
            pins = []
            for pin, net in cell["pins"].items():
                others = []
                place = driver_place(net)
                if place is not None and drivers.get(net) != name:
                    others.append((place, net not in drivers or fixed(drivers[net])))
                others.extend((place_of(member), fixed(member)) for member, _ in loads[net] if member != name)
                others = [(point, still) for point, still in others if manhattan(point, home) < NEAR]
                if others:
                    weighted = [point for point, still in others for _ in range(FIXED_WEIGHT if still else 1)]
                    weight = FIXED_WEIGHT if any(still for point, still in others) else 1
                    points.extend([centroid(weighted)] * weight)
                    pins.extend(weighted)
            if points:
                position[name] = clear_of_macros(centroid(points), pins, boxes)

    # An inverter or buffer whose loads lie in two units gets a twin in the
    # far one, so that only its input crosses between them.
    twins = {}
    for name in list(patch.cells):
        cell = cells[name]
        if set(library[cell["master"]].inputs) != {"A"}:
            continue
        out = output_pin(name)
        output = cell["pins"][out]
        far = [(member, pin) for member, pin in loads[output]
               if manhattan(place_of(member), position[name]) > LONG_NET]
        if not far or len(far) == len(loads[output]):
            continue
        twin = "%s_twin" % name
        twin_output = "%s_twin_net" % name
        patch.nets.append(twin_output)
        cells[twin] = {"master": cell["master"], "pins": {"A": cell["pins"]["A"], out: twin_output}, "home": None}
        position[twin] = medoid([place_of(member) for member, _ in far])
        drivers[twin_output] = twin
        loads[cell["pins"]["A"]].append((twin, "A"))
        loads[output] = [load for load in loads[output] if load not in far]
        loads[twin_output] = far
        for member, pin in far:
            if isinstance(member, tuple):
                for k, ((sink, sink_pin), source, old) in enumerate(patch.rewired):
                    if sink == member[1] and sink_pin == pin and source == output:
                        patch.rewired[k] = ((sink, sink_pin), twin_output, old)
            else:
                cells[member]["pins"][pin] = twin_output
        twins[twin] = cells[twin]
        log.append("cell %s: twin %s for %d loads in another unit" % (name, twin, len(far)))

    # repeaters on long nets: far loads move behind a chain of buffers laid
    # along the way from the driver
    repeaters = {}
    count = 0
    for net in sorted(set(loads) | set(drivers)):
        start = driver_place(net)
        if start is None:
            continue
        far = [(member, pin) for member, pin in loads[net] if manhattan(place_of(member), start) > LONG_NET]
        if not far:
            continue
        end = centroid([place_of(member) for member, _ in far])
        span = manhattan(start, end)
        stages = max(1, int(math.ceil(span / REPEATER_SPACING)))
        source = net
        for stage in range(stages):
            count += 1
            name = "%s_repeater_%d" % (patch.prefix, count)
            output = "%s_repeater_net_%d" % (patch.prefix, count)
            fraction = (stage + 0.5) / stages
            place = (int(start[0] + (end[0] - start[0]) * fraction), int(start[1] + (end[1] - start[1]) * fraction))
            place = clear_of_macros(place, [start, end], boxes)
            repeaters[name] = {"master": REPEATER, "pins": {"A": source, "X": output}, "place": place}
            patch.nets.append(output)
            source = output
        for member, pin in far:
            if isinstance(member, tuple):
                for k, ((cell, sink_pin), old_source, old) in enumerate(patch.rewired):
                    if cell == member[1] and sink_pin == pin and old_source == net:
                        patch.rewired[k] = ((cell, sink_pin), source, old)
            else:
                cells[member]["pins"][pin] = source
        log.append("net %s: %d loads %.0f um away behind %d repeaters" % (net, len(far), span / dbu, stages))

    # scan: each new flop follows the nearest core_clk flop of a chain
    domain = clock_domains(base, library)
    links = []
    for cell, master in base.masters.items():
        if not master.startswith("sg13g2_sdf") or domain.get(cell) != "core_clk":
            continue
        driver = base.driver.get(base.cells[cell].get("SCD"))
        if driver is None or driver[0] == "port" or domain.get(driver[0]) != "core_clk":
            continue
        if base.masters[driver[0]].startswith("sg13g2_sdf"):
            links.append((driver[0], cell))
    used = set()
    scan = {}
    for name, flop in sorted(patch.flops.items()):
        clock = patch.synth.driver[flop["clock"]]
        port = clock[1] if clock[0] == "port" else domain.get(clock[0])
        if port != "core_clk":
            raise SystemExit("eco_layout: %s is clocked from %s, and only core_clk flops join a chain here" %
                             (name, port))
        # The new flop goes before a flop on its own leaf, so that both new
        # scan paths see the clock edges of the link they replace and stay as
        # safe for hold. The flop before it should have a local output, since
        # a net that gains a load is routed again whole, and a long one then
        # breaks the antenna rule.
        def span(flop_name):
            here = base.location[flop_name]
            return max([manhattan(here, base.location[cell]) for cell, pin in base.loads[base.cells[flop_name]["Q"]]
                        if cell != "port"] or [0])
        choices = [(base.cells[after].get("CLK") != flop["leaf"], span(before) > LOCAL_NET,
                    manhattan(base.location[before], position[name]), before, after)
                   for before, after in links if (before, after) not in used]
        if not choices:
            raise SystemExit("eco_layout: no scan link for %s" % name)
        other_leaf, long_output, distance, before, after = min(choices)
        used.add((before, after))
        scan[name] = (before, after)
        log.append("register %s: scan after %s, before %s" % (flop["key"], before, after))

    # Each new flop's scan enable: the net of the flop that it goes before, or,
    # where that net is at the fanout limit of 8, the nearest net of the scan
    # enable's tree that has room (floor-10 put two new loads on full ones).
    def from_scan_en(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = base.driver.get(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return driver[1] == "scan_en"
            if not base.masters[driver[0]].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                return False
            net = base.cells[driver[0]].get("A")
        return False

    enables = {}
    for cell, master in base.masters.items():
        net = base.cells[cell].get("SCE") if master.startswith("sg13g2_sdf") else None
        if net is not None and net not in enables and from_scan_en(net):
            enables[net] = sum(1 for load, pin in base.loads.get(net, [])
                               if load == "port" or not base.masters[load].startswith("sg13g2_antenna"))
    enable_of = {}
    for name, flop in sorted(patch.flops.items()):
        before, after = scan[name]
        net = base.cells[after]["SCE"]
        if not from_scan_en(net):
            raise SystemExit("eco_layout: the scan enable of %s does not come from scan_en" % after)
        if enables[net] >= 8:
            here = position[name]
            room = [other for other in enables if enables[other] < 8 and base.driver.get(other, ("port",))[0] != "port"]
            if not room:
                raise SystemExit("eco_layout: no net of the scan enable has room for %s" % name)
            net = min(room, key=lambda other: (manhattan(base.location[base.driver[other][0]], here), other))
            log.append("register %s: scan enable %s, since %s is at the fanout limit" %
                       (flop["key"], net, base.cells[after]["SCE"]))
        enables[net] += 1
        enable_of[name] = net

    # Tcl
    raw_cell = base.raw_cell
    raw_net = base.raw_net
    lines = ["# generated by scripts/eco_patch.py from %s and %s" % (arguments.db, arguments.synth), ""]
    lines.append("# nets")
    for net in patch.nets:
        lines.append("eco_net {%s}" % net)
    lines.append("")
    lines.append("# registers")
    for name, flop in sorted(patch.flops.items()):
        x, y = position[name]
        lines.append("eco_cell %s {%s} %d %d" % (flop["master"], name, x, y))
        for pin, net in sorted(cells[name]["pins"].items()):
            lines.append("eco_connect {%s} %s {%s}" % (name, pin, net))
        lines.append("eco_connect {%s} CLK {%s}" % (name, raw_net[flop["leaf"]]))
        before, after = scan[name]
        lines.append("eco_connect {%s} SCD {%s}" % (name, raw_net[base.cells[before]["Q"]]))
        lines.append("eco_connect {%s} SCE {%s}" % (name, raw_net[enable_of[name]]))
        lines.append("eco_connect {%s} SCD {%s}" % (raw_cell[after], flop["pins"]["Q"]))
    lines.append("")
    lines.append("# logic")
    for name in list(patch.cells) + list(twins):
        x, y = position[name]
        lines.append("eco_cell %s {%s} %d %d" % (cells[name]["master"], name, x, y))
        for pin, net in sorted(cells[name]["pins"].items()):
            lines.append("eco_connect {%s} %s {%s}" % (name, pin, net))
    lines.append("")
    lines.append("# repeaters")
    for name, repeater in repeaters.items():
        x, y = repeater["place"]
        lines.append("eco_cell %s {%s} %d %d" % (repeater["master"], name, x, y))
        for pin, net in sorted(repeater["pins"].items()):
            lines.append("eco_connect {%s} %s {%s}" % (name, pin, net))
    lines.append("")
    lines.append("# targets")
    for (cell, pin), source, old in patch.rewired:
        if cell == "port":
            lines.append("eco_connect_port {%s} {%s}" % (pin, source))
        else:
            lines.append("eco_connect {%s} %s {%s}" % (raw_cell[cell], pin, source))
    lines.append("")
    lines.append("# dead logic")
    for cell in sorted(patch.dead_cells):
        lines.append("eco_remove_cell {%s}" % raw_cell[cell])
    for net in sorted(patch.dead_nets):
        lines.append("eco_remove_net {%s}" % raw_net[net])
    with open("%s/edits.tcl" % arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    added = defaultdict(int)
    for name, cell in cells.items():
        added[cell["master"]] += 1
    for repeater in repeaters.values():
        added[repeater["master"]] += 1
    removed = defaultdict(int)
    for cell in patch.dead_cells:
        removed[base.masters[cell]] += 1
    report = ["ECO patch of %s against %s" % (arguments.db, arguments.synth), ""]
    report.append("pins rewired: %d" % len(patch.rewired))
    report.append("registers added: %d" % len(patch.flops))
    report.append("logic cells added: %d" % len(patch.cells))
    report.append("twins added: %d" % len(twins))
    report.append("repeaters added: %d" % len(repeaters))
    report.append("cells added: %d" % sum(added.values()))
    report.append("cells removed: %d" % len(patch.dead_cells))
    report.append("")
    report.append("%-24s %6s %6s" % ("cell", "added", "removed"))
    for master in sorted(set(added) | set(removed)):
        report.append("%-24s %6d %6d" % (master, added.get(master, 0), removed.get(master, 0)))
    report.append("")
    report.extend(log)
    with open("%s/patch.txt" % arguments.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:9]))
