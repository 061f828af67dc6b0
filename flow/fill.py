import time
import pya

start = time.time()
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
workers = int(threads)


def um(value):
    return round(value / dbu)


def shapes(*layers, cell=top):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(pya.Region(cell.begin_shapes_rec(index)))
    return region


def tiled(script, inputs, tile=250.0, border=2.0):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = workers
    processor.tile_size(tile, tile)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(border, border)
    processor.frame = top.dbbox()
    for name, value in inputs.items():
        if isinstance(value, tuple):
            index = layout.find_layer(*value)
            if index is None:
                value = pya.Region()
            else:
                value = top.begin_shapes_rec(index)
        processor.input(name, value)
    result = pya.Region()
    processor.output("result", result)
    processor.queue(script)
    processor.execute("fill")
    return result


# KEEP-OUT
keep_out = pya.Region()
with open(def_file) as def_text:
    in_blockages = False
    def_units = 1000
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif in_blockages and "PLACEMENT" in line:
            x1, y1, x2, y2 = [int(word) for word in line.replace("(", " ").replace(")", " ").split()
                              if word.lstrip("-").isdigit()]
            keep_out.insert((pya.DBox(x1, y1, x2, y2) * (1.0 / def_units)).to_itype(dbu))
if keep_out.is_empty():
    raise RuntimeError(f"no placement blockage in {def_file}")

# COMMON REGIONS
seal = layout.cell("sealring")
if seal is None:
    raise RuntimeError("no sealring cell, run the kit's sealring.py first")
# The seal ring's inner corners are cut at 45 degrees. The box of every slanted edge is taken off the
# inner area, so that all fill stays rectilinear.
interior = pya.Region()
for polygon in shapes((39, 0), cell=seal).merged().each():
    for hole in range(polygon.holes()):
        inner = pya.Polygon(list(polygon.each_point_hole(hole)))
        interior.insert(inner.bbox())
        for edge in inner.each_edge():
            if edge.dx() != 0 and edge.dy() != 0:
                interior -= pya.Region(edge.bbox())
if interior.is_empty():
    raise RuntimeError("the seal ring has no inner edge")

cell_boxes = pya.Region()
srams = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sg13g2_") or name.startswith("RM_IHPSG13"):
        cell_boxes.insert(inst.bbox())
        if name.startswith("RM_IHPSG13"):
            srams.insert(inst.bbox())
bond_pads = shapes((41, 0))
print(f"{cell_boxes.count()} cell outlines, {srams.count()} SRAMs, {bond_pads.count()} bond pads, "
      f"keep-out {keep_out.bbox().to_dtype(dbu)}")

# ACTIV AND GATPOLY
# Every fill pattern starts at the die origin. The kit's fill_region otherwise shifts it for each area,
# off the 5 nm grid.
# Activ and GatPoly fill lie outside every cell outline, because no device layer may be drawn over a
# cell. The keep-out stays empty, since GatPoly meets its 15% without it.
feol_cell = layout.create_cell("fill_activ_gatpoly")
feol_cell.shapes(layout.layer(1, 22)).insert(pya.DBox(0.3, 0.3, 3.7, 4.7))
feol_cell.shapes(layout.layer(5, 22)).insert(pya.DBox(4.5, 0.45, 9.4, 4.55))
feol_box = pya.DBox(0.3, 0.3, 9.4, 4.7).to_itype(dbu)
feol_blocked = (cell_boxes + bond_pads + keep_out).sized(um(1.2))
feol_blocked += shapes((1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (26, 0), (46, 21),
                       cell=seal).sized(um(1.2))
feol_region = interior.sized(-um(1.2)) - feol_blocked
top.fill_region(feol_region, feol_cell.cell_index(), feol_box, pya.Vector(um(10.0), 0), pya.Vector(0, um(5.0)),
                pya.Point())
print(f"Activ and GatPoly fill done ({time.time() - start:.0f} s)")

# METAL1 TO METAL5
# Metal1 and Metal5 take 3.5 um squares on a 5 um grid. On Metal2 to Metal4 the channels between routes
# take the free area itself in pieces of at most 4.5 um, because the grid misses them and the core
# windows then stay under 25%. The kit measures a filler's width by its bounding box (MFil.a2).
# Opening to 1 um can leave steps and gaps under the limits, and it squares off corners cut by the
# slanted buses of the corner pads, so such shapes are dropped. Tile edges run through the gaps of both
# grids.
def boxes(pitch, size):
    region = pya.Region()
    count = int(top.dbbox().right / pitch) + 1
    offset = (pitch - size) / 2
    for i in range(count):
        for j in range(count):
            x = i * pitch + offset
            y = j * pitch + offset
            region.insert(pya.DBox(x, y, x + size, y + size).to_itype(dbu))
    return region


squares = boxes(5.0, 3.5)
cuts = boxes(5.0, 4.5)
metal_script = f"""
var blocked = metal.sized({um(0.43)}, {um(0.43)}, 5) + pin.sized({um(0.43)}, {um(0.43)}, 5)
  + trans.sized({um(1.05)}, {um(1.05)}, 5) + nofill + slit + nometal + block;
var free = (_tile.sized({um(6.0)}) & interior) - blocked;
var open = (free & channel_area).sized({-um(2.45)}, {-um(2.45)}, 5).sized({um(2.45)}, {um(2.45)}, 5);
var channels = (free & channel_area) - open.sized({um(0.5)}, {um(0.5)}, 5);
var loose = squares - channel_area;
var fill = ((open & squares) + (channels & cuts) + (free & loose)).sized({-um(0.5)}, {-um(0.5)}, 5)
  .sized({um(0.5)}, {um(0.5)}, 5) & free;
var narrow = fill.width_check({um(1.01)}).polygons(1) + fill.space_check({um(0.43)}).polygons(1);
_output(result, fill.rectilinear.not_interacting(narrow) & _tile)
"""
everywhere = pya.Region(top.bbox())
for name, number, over_srams, in_channels in [("Metal1", 8, False, False), ("Metal2", 10, False, True),
                                              ("Metal3", 30, False, True), ("Metal4", 50, False, True),
                                              ("Metal5", 67, True, False)]:
    block = bond_pads.sized(um(2.0))
    if not over_srams:
        block += srams
    processor_inputs = {"metal": (number, 0), "pin": (number, 2), "nofill": (number, 23), "slit": (number, 24),
                        "trans": (26, 0), "nometal": (160, 0), "interior": interior, "squares": squares,
                        "cuts": cuts, "block": block, "channel_area": everywhere if in_channels else pya.Region()}
    fill = tiled(metal_script, processor_inputs, border=8.0)
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"{name} fill {fill.count()} shapes, {fill.area() * dbu * dbu:.0f} um2 ({time.time() - start:.0f} s)")

# TOPMETAL1 AND TOPMETAL2
# The kit's 5 x 10 um squares at 3.05 um spacing, since exactly 3.0 um gives false TM1Fil.b markers.
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    pattern = layout.create_cell(f"fill_{name.lower()}")
    pattern.shapes(layout.layer(number, 22)).insert(pya.DBox(0, 0, 5.0, 10.0))
    script = f"""
var blocked = metal.sized({um(3.05)}, {um(3.05)}, 5) + pin.sized({um(3.05)}, {um(3.05)}, 5)
  + trans.sized({um(4.95)}, {um(4.95)}, 5) + nofill + slit + nometal + block;
_output(result, (_tile & interior) - blocked)
"""
    processor_inputs = {"metal": (number, 0), "pin": (number, 2), "nofill": (number, 23), "slit": (number, 24),
                        "trans": (26, 0), "nometal": (160, 0), "interior": interior,
                        "block": bond_pads.sized(um(3.05))}
    region = tiled(script, processor_inputs, border=6.0).merged()
    top.fill_region(region, pattern.cell_index(), pya.DBox(0, 0, 5.0, 10.0).to_itype(dbu),
                    pya.Vector(um(8.05), 0), pya.Vector(0, um(13.05)), pya.Point())
    print(f"{name} fill done ({time.time() - start:.0f} s)")

layout.write(output)
print(f"wrote {output} ({time.time() - start:.0f} s)")
