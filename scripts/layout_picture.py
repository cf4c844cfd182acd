import os, pya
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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("W", "1400")), int(os.environ.get("H", "660")))
