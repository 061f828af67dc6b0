import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
refs = os.path.join(kit, "libs.ref")
sram = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CELL LAYOUTS
macro_layouts = []
for path in [os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(refs, "sg13g2_io", "gds", "sg13g2_io.gds"),
             os.path.join(refs, "sg13g2_sram", "gds", sram + ".gds")]:
    cells = pya.Layout()
    cells.read(path)
    macro_layouts.append(cells)

# DEF WITH LEF
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                    os.path.join(refs, "sg13g2_io", "lef", "sg13g2_io.lef"),
                    os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef")]
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"top cell {top.name}, {layout.cells()} cells, bbox {top.dbbox()}")
layout.write(output)
