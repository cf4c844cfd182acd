import os, re, pya
flow = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
opt = pya.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.macro_resolution_mode = 1
cfg.lef_files = [flow + "/lef/sg13g2_tech.lef", flow + "/lef/sg13g2_stdcell.lef"] + \
    [sram + "/" + m + ".lef" for m in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
cfg.produce_routing = os.environ.get("ROUTING", "0") == "1"
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], opt, True)
view.max_hier()

# congested global-routing cells from a global_route congestion report, as
# filled boxes on a layer of their own
congestion = os.environ.get("CONGESTION", "")
if congestion:
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    layer = layout.layer(pya.LayerInfo(1000, 0, "congestion"))
    count = 0
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(congestion).read()):
        x1, y1, x2, y2 = (float(v) for v in match.groups())
        top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))
        count += 1
    props = pya.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = 0xff0000
    props.frame_color = 0xff0000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print("congestion: %d boxes" % count)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("W", "1400")), int(os.environ.get("H", "660")))
