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

# BOND PADS
# A 49 um square bond pad of the kit outside the pad pin of every pad cell, with 7 um of exit metal
# on Metal3 to TopMetal2 from its inner edge across the pin (Pad.fR). The pin is the TopMetal2 pin
# shape on the outer edge of the cell, because the supply pads label it with their net name. The pad's
# passivation opening must stay 25 um from the seal ring (Pad.dR), whose Activ ends 36.4 um inside the
# die edge, and 11.2 um from the pad cell's Activ 6 um inside its outer edge (Pad.d1R).
# The exit metal ends with the pin, 3 um inside the cell. The cell's TopMetal2 bus starts 8.5 um
# inside, and a wider line beside it needs 5 um of space (TM2.bR), so the exit metal must not reach
# further in. Its Metal3 to TopMetal1 then stops 3.2 um short of the cell's buses on those layers.
bond_size = 49.0
exit_outside = 4.0
exit_inside = 3.0
seal_inner = 36.4
opening_to_seal = 25.0
passiv_enclosure = 2.1
pin_layer = layout.layer(134, 2)
exit_layers = [layout.layer(number, 0) for number in (30, 50, 67, 126, 134)]
bond_pad = layout.create_cell("bondpad", "SG13_dev", {"shape": "square", "diameter": f"{bond_size}u"})
if bond_pad is None:
    raise RuntimeError("no bondpad PCell in SG13_dev, run with the kit's KLayout setup")

pads = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
die = top.bbox()
pad_cells = {}
edge_space = []
for inst in pads:
    cell = inst.cell
    if cell.name not in pad_cells:
        pins = [shape.box for shape in cell.shapes(pin_layer).each()
                if shape.is_box() and shape.box.bottom == cell.bbox().bottom]
        if len(pins) != 1:
            raise RuntimeError(f"{cell.name}: {len(pins)} pins on the outer edge")
        pin = pins[0]
        wrapper = layout.create_cell(f"bond_{cell.name}")
        centre = pya.Vector(pin.center().x, pin.bottom - round((exit_outside + bond_size / 2) / layout.dbu))
        wrapper.insert(pya.CellInstArray(bond_pad.cell_index(), pya.Trans(centre)))
        strip = pya.Box(pin.left, pin.bottom - round(exit_outside / layout.dbu),
                        pin.right, pin.bottom + round(exit_inside / layout.dbu))
        for layer in exit_layers:
            wrapper.shapes(layer).insert(strip)
        pad_cells[cell.name] = wrapper
    wrapper = pad_cells[cell.name]
    top.insert(pya.CellInstArray(wrapper.cell_index(), inst.trans))
    box = inst.trans * wrapper.bbox()
    edge_space.append(min(box.left - die.left, box.bottom - die.bottom, die.right - box.right, die.top - box.top))
    print(f"bond pad {inst.property(config.instance_property_name)} {cell.name} {inst.trans}")

opening_space = min(edge_space) * layout.dbu + passiv_enclosure - seal_inner
print(f"{len(pads)} bond pads, at least {min(edge_space) * layout.dbu:.2f} um from the die edge, "
      f"opening {opening_space:.2f} um from the seal ring")
if opening_space < opening_to_seal:
    raise RuntimeError(f"a bond pad opening lies within {opening_to_seal} um of the seal ring")
print(f"top cell {top.name}, {layout.cells()} cells, bbox {top.dbbox()}")
layout.write(output)
