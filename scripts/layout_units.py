import collections, fnmatch, sys
import odb
from klayout import db as kdb, lay

# usage: layout_units.py DATABASE PNG [PATTERN ...]: cells whose names match a
# pattern (an ECO's new cells) are drawn in black on top, grown to 12 um so
# that they show at the picture's scale.
database, png = sys.argv[1:3]
marked = sys.argv[3:]
MARK_SIZE = 12.0
units = [
    ("u_capture", 0x1f77b4), ("u_fft", 0xff7f0e), ("u_acc", 0x2ca02c), ("u_solver", 0xd62728),
    ("u_seq", 0x9467bd), ("u_cfg", 0x8c564b), ("u_convert", 0xe377c2), ("u_soft_pipe", 0x17becf),
    ("u_smp_input", 0xbcbd22), ("u_smp_fifo", 0x7f7f00), ("RAM wrappers", 0x4a4a9a),
    ("clock tree and other", 0xb0b0b0),
]
wrappers = ("u_cap_*", "u_acc_d", "u_acc_o", "u_acc_p*", "u_wt_*")
windows = [
    ("clocks, resets, samples, cfg, test", ["core_clk", "smp_clk", "*_rst_n", "sample_*", "cfg_*", "test_mode", "scan_*"]),
    ("tap", ["tap_*"]), ("soft_in", ["soft_in_*"]), ("soft_out", ["soft_out_*"]),
]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

def box(rect):
    return kdb.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)

def unit_of(name):
    prefix = name.split(".")[0] if "." in name else ""
    if any(fnmatch.fnmatch(prefix, pattern) for pattern in wrappers):
        return "RAM wrappers"
    return prefix if prefix in dict(units) else None

# Synthesis is flat, so only registers, their tie cells, clock gates and
# macros keep their unit's prefix. Other cells take the unit of the nearest
# named cell that they drive, searched backwards from the named cells. Clock
# pins are not followed, so the clock tree keeps a colour of its own.
physical = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")
cells, macros, unit = [], [], {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif not master.getType().startswith(physical) and "decap" not in master.getName():
        cells.append(inst)
        if unit_of(inst.getName()):
            unit[inst.getId()] = unit_of(inst.getName())
queue = collections.deque(inst for inst in cells if inst.getId() in unit)
while queue:
    inst = queue.popleft()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK":
            continue
        for other in net.getITerms():
            driver = other.getInst()
            if other.isOutputSignal() and driver.getId() not in unit and not driver.getMaster().isBlock():
                unit[driver.getId()] = unit[inst.getId()]
                queue.append(driver)

# layout
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("xpic")
layers = {name: layout.layer(number, 0) for number, (name, _) in enumerate(units)}
marks = layout.layer(104, 0)
for inst in cells:
    top.shapes(layers[unit.get(inst.getId(), "clock tree and other")]).insert(box(inst.getBBox()))
marked_cells = [inst for inst in cells if any(fnmatch.fnmatch(inst.getName(), p) for p in marked)]
for inst in marked_cells:
    centre = box(inst.getBBox()).center()
    top.shapes(marks).insert(kdb.DBox(centre.x - MARK_SIZE / 2, centre.y - MARK_SIZE / 2,
                                      centre.x + MARK_SIZE / 2, centre.y + MARK_SIZE / 2))

outline = layout.layer(100, 0)
regions = layout.layer(101, 0)
pins = layout.layer(102, 0)
labels = layout.layer(103, 0)

def label(text, x, y, halign=kdb.HAlign.HAlignCenter):
    shape = kdb.DText(text, x, y)
    shape.halign, shape.valign = halign, kdb.VAlign.VAlignCenter
    top.shapes(labels).insert(shape)

die = box(block.getDieArea())
top.shapes(outline).insert(die)
for inst in macros:
    frame = box(inst.getBBox())
    top.shapes(outline).insert(frame)
    label(inst.getName().split(".")[0], frame.center().x, frame.center().y)
for number, region in enumerate(block.getRegions()):
    for boundary in region.getBoundaries():
        frame = box(boundary)
        top.shapes(regions).insert(frame)
        label(str(number + 1), frame.left - 15, frame.center().y, kdb.HAlign.HAlignRight)

# pin windows, drawn as the span of each group's pins just outside the die edge
for text, patterns in windows:
    span = kdb.DBox()
    for bterm in block.getBTerms():
        if any(fnmatch.fnmatch(bterm.getName(), pattern) for pattern in patterns):
            for bpin in bterm.getBPins():
                span += box(bpin.getBBox())
    if span.width() > span.height():
        north = span.center().y > die.center().y
        band = kdb.DBox(span.left, die.top, span.right, die.top + 30) if north \
            else kdb.DBox(span.left, die.bottom - 30, span.right, die.bottom)
        label(text, band.left, band.top + 40 if north else band.bottom - 40, kdb.HAlign.HAlignLeft)
    else:
        west = span.center().x < die.center().x
        band = kdb.DBox(die.left - 30, span.bottom, die.left, span.top) if west \
            else kdb.DBox(die.right, span.bottom, die.right + 30, span.top)
        label(text, band.left - 20 if west else band.right + 20, band.center().y,
              kdb.HAlign.HAlignRight if west else kdb.HAlign.HAlignLeft)
    top.shapes(pins).insert(band)

# legend
x = die.right + 330
legend = [(layers[name], name) for name, _ in units] + \
    [(outline, "macro (wrapper name)"), (regions, "soft-bus stage 1, 2"), (pins, "pin window")]
if marked:
    legend.append((marks, "ECO cell (%d new)" % len(marked_cells)))
for row, (layer, text) in enumerate(legend):
    y = die.top - 30 - row * 88
    top.shapes(layer).insert(kdb.DBox(x, y - 28, x + 56, y + 28))
    label(text, x + 90, y, kdb.HAlign.HAlignLeft)

# drawing
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "3")
view.set_config("default-text-size", "36")
view.set_config("apply-text-trans", "true")

def style(layer, color, width=0, hollow=False):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % layout.get_info(layer).layer
    props.fill_color = props.frame_color = color
    props.width, props.dither_pattern = width, 1 if hollow else 0
    view.insert_layer(view.end_layers(), props)

view.clear_layers()
for name, color in units:
    style(layers[name], color)
style(pins, 0xf0a000)
style(marks, 0x000000)
style(regions, 0x000000, 3, True)
style(outline, 0x000000, 1, True)
style(labels, 0x000000)
view.max_hier()
area = kdb.DBox(die.left - 260, die.bottom - 100, x + 800, die.top + 100)
width = 1600
view.save_image_with_options(png, width, round(width * area.height() / area.width()), 0, 0, 0, area, False)
counts = collections.Counter(unit.get(inst.getId(), "clock tree and other") for inst in cells)
print("layout_units: %d cells, %d macros:" % (len(cells), len(macros)), dict(counts))
if marked:
    print("layout_units: %d cells marked by %s" % (len(marked_cells), " ".join(marked)))
    if not marked_cells:
        sys.exit("layout_units: no cell matches %s" % " ".join(marked))
