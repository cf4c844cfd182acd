#!/usr/bin/env python3
"""Hold a placed xpic layout and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ASPECT = 2.2
UTILIZATION = (0.45, 0.55)
HALO_UM = 10.0
CHAINS = 8
CHAIN_SPREAD = 0.02
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# interface ports and the edge each belongs on
SIDES = [
    (r"^(core_clk|smp_clk|core_rst_n|smp_rst_n|test_mode|scan_en|scan_in|scan_out|sample_|cfg_)", "north"),
    (r"^tap_", "south"),
    (r"^soft_in_", "west"),
    (r"^soft_out_", "east"),
]


def lef_sizes():
    """Cell sizes in um from the kit's LEF files."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    files = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    sram = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    files += [os.path.join(sram, name) for name in sorted(os.listdir(sram))]
    sizes = {}
    blocks = set()
    for path in files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    box = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = box
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units, int(count_y)))
    design["rows"] = rows
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        region = re.search(r"\+\s+REGION\s+(\S+)", rest)
        components[name.replace("\\", "")] = {
            "region": region.group(1) if region else None,
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components
    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }
    design["pins"] = pins
    regions = {}
    for match in re.finditer(r"-\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section(text, "REGIONS")):
        regions[match.group(1)] = [float(v) / units for v in match.groups()[1:]]
    design["regions"] = regions
    groups = {}
    for entry in section(text, "GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
        if match:
            groups[match.group(1)] = (match.group(2).replace("\\", "").split(), match.group(3))
    design["groups"] = groups
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        nets[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets
    return design


def write_def_from_db(database, directory):
    path = os.path.join(directory, "placed.def")
    script = os.path.join(directory, "write.tcl")
    with open(script, "w") as out:
        out.write("read_db {%s}\nwrite_def {%s}\nexit\n" % (database, path))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL, timeout=1200)
    return path


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def trace_chains(design):
    """Follows each chain from scan_in through SCD pins, lockup latches, buffers and hold delay cells to scan_out."""
    by_pin = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_pin[term] = net

    def master(inst):
        return design["components"].get(inst, {}).get("master", "")

    def next_net(start, end, visited):
        """The net after the next scan cell, or END, searched through buffer trees."""
        queue = [start]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            terms = design["nets"].get(net, [])
            if end in terms:
                return "END", 0
            for inst, pin in terms:
                if pin == "SCD" and inst not in visited:
                    visited.add(inst)
                    return by_pin.get((inst, "Q")), 1
                if pin == "D" and master(inst).startswith("sg13g2_dl") and inst not in visited:
                    visited.add(inst)
                    return by_pin.get((inst, "Q")), 0
            for inst, pin in terms:
                if pin == "A" and master(inst).startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    queue.append(by_pin.get((inst, "X")))
        return None, 0

    chains = []
    for k in range(CHAINS):
        end = ("PIN", "scan_out[%d]" % k)
        net = by_pin.get(("PIN", "scan_in[%d]" % k))
        flops = 0
        visited = set()
        while net and net != "END":
            net, count = next_net(net, end, visited)
            flops += count
        chains.append((flops, net == "END"))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="placed OpenROAD database")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as directory:
        def_file = args.def_file or write_def_from_db(args.db, directory)
        design = read_def(def_file)
    settings = read_config(args.config)
    sizes, blocks = lef_sizes()
    check = Checker()

    # outline
    llx, lly, urx, ury = design["die"]
    ratio = (urx - llx) / (ury - lly)
    check.expect(abs(ratio / ASPECT - 1) <= 0.01, "outline %.1f x %.1f um, ratio %.3f" % (urx - llx, ury - lly, ratio))

    # core and utilization
    rows = design["rows"]
    check.expect(bool(rows), "%d rows" % len(rows))
    if not rows:
        return 1
    row_height = sizes[next(c["master"] for c in design["components"].values() if c["master"] in sizes
                            and c["master"] not in blocks)][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] * row_height for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {n: c for n, c in design["components"].items() if c["master"] in blocks}
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                    if c["master"] in sizes and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    # synthesis buffers are removed at the floorplan, so every buffer now is the
    # placer's repair, which the starting utilization leaves out
    buffer_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                      if c["master"].startswith("sg13g2_buf"))
    utilization = (cell_area - buffer_area) / core_area
    check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 "starting utilization %.1f%% with macros, target 50%% (%.1f%% with repair buffers)"
                 % (100 * utilization, 100 * cell_area / core_area))

    # macros: orientation, pin edge toward the logic, keep-out
    boxes = {n: macro_box(c, sizes) for n, c in macros.items()}
    check.expect(len(macros) == 12, "%d macros" % len(macros))
    for name, component in sorted(macros.items()):
        box = boxes[name]
        check.expect(component["status"] in ("FIXED", "COVER"), "%s is %s" % (name, component["status"]))
        check.expect(component["orient"] in ("N", "FS"), "%s orientation %s" % (name, component["orient"]))
        # the LEF pins lie on the bottom edge, which MX turns to the top
        if component["orient"] == "N":
            face = (box[0], box[1] - 40.0, box[2], box[1])
            room = box[1] - core[1]
        else:
            face = (box[0], box[3], box[2], box[3] + 40.0)
            room = core[3] - box[3]
        blocked = [other for other, b in boxes.items() if other != name and overlaps(face, b)]
        check.expect(room >= 40.0 and not blocked, "%s pin edge faces logic, %.0f um from the core edge" % (name, room))
        halo = (box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01)
        on_halo = [r for r in rows if overlaps(halo, (r[0], r[1], r[0] + r[2], r[1] + r[3] * row_height))]
        check.expect(not on_halo, "%s keeps a %.0f um keep-out free of rows" % (name, HALO_UM))

    # pins by edge and window
    tolerance = 1.0
    middle = None
    inner_north = [b for n, b in boxes.items() if macros[n]["orient"] == "FS" and b[1] > (lly + ury) / 2]
    inner_south = [b for n, b in boxes.items() if macros[n]["orient"] == "N" and b[3] < (lly + ury) / 2]
    if inner_north and inner_south:
        middle = (max(b[3] for b in inner_south), min(b[1] for b in inner_north))
    wrong = []
    for pin, place in design["pins"].items():
        if place["x"] is None and pin in ("VDD", "VSS"):
            place["x"] = place["y"] = llx
        if place["x"] is None:
            wrong.append(pin + " unplaced")
            continue
        edges = {"north": abs(place["y"] - ury) < tolerance, "south": abs(place["y"] - lly) < tolerance,
                 "west": abs(place["x"] - llx) < tolerance, "east": abs(place["x"] - urx) < tolerance}
        for pattern, side in SIDES:
            if re.match(pattern, pin):
                if not edges[side]:
                    wrong.append("%s not on the %s edge" % (pin, side))
                elif side == "north" and place["x"] > llx + 30.0 + 200.0 + tolerance:
                    wrong.append("%s outside the north-west window" % pin)
                elif side == "south" and place["x"] < urx - 330.0 - tolerance:
                    wrong.append("%s outside the south-east window" % pin)
                elif side in ("west", "east") and middle and not middle[0] <= place["y"] <= middle[1]:
                    wrong.append("%s outside the middle band" % pin)
                break
        supply = pin in ("VDD", "VSS")
        if place["layer"] not in (["TopMetal2"] if supply else SIGNAL_LAYERS):
            wrong.append("%s on %s" % (pin, place["layer"]))
    check.expect(not wrong, "%d pins on their edges and windows%s" % (len(design["pins"]), "".join(
        "\n       " + item for item in wrong[:10])))

    # routing layers in the flow settings
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                 "MAX_ROUTING_LAYER is %s" % settings.get("MAX_ROUTING_LAYER"))
    fastroute = settings.get("FASTROUTE_TCL", "").replace("$(XPIC_FLOW)", os.path.dirname(args.config))
    layers = ""
    if os.path.exists(fastroute):
        found = re.search(r"set_routing_layers\s+-signal\s+(\S+)", open(fastroute).read())
        layers = found.group(1) if found else ""
    check.expect(layers.endswith("-" + TOP_SIGNAL_LAYER), "signal layers %s" % (layers or "not set"))

    # soft-bus stages in their regions
    width = urx - llx
    for stage in (1, 2):
        name = "soft_stage%d" % stage
        region = design["regions"].get(name)
        members = [n for n, c in design["components"].items() if c["region"] == name]
        members += [m for m in design["groups"].get(name, ([], None))[0] if m not in members]
        check.expect(region is not None and len(members) == 161,
                     "%s: region %s with %d registers" % (name, "present" if region else "missing", len(members)))
        if region is None:
            continue
        center = (region[0] + region[2]) / 2 - llx
        check.expect(abs(center / width - stage / 3.0) < 0.05, "%s at %.2f of the width" % (name, center / width))
        if middle:
            check.expect(middle[0] <= region[1] and region[3] <= middle[1], "%s inside the middle band" % name)
        outside = [m for m in members if design["components"].get(m, {}).get("x") is None
                   or not (region[0] - 5 <= design["components"][m]["x"] <= region[2]
                           and region[1] - 5 <= design["components"][m]["y"] <= region[3])]
        check.expect(not outside, "%s registers inside the region (%d outside)" % (name, len(outside)))

    # scan chains, once stitched
    chains = trace_chains(design)
    if any(flops for flops, ended in chains):
        lengths = [flops for flops, ended in chains]
        check.expect(all(ended for flops, ended in chains), "every chain reaches its scan_out")
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        check.expect(spread <= CHAIN_SPREAD, "%d chains of %s flops, spread %.2f%%"
                     % (len(lengths), "/".join(map(str, lengths)), 100 * spread))
    else:
        print("note scan chains not stitched yet")

    print("check_floorplan: %s" % ("FAIL, %d items" % check.failures if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
