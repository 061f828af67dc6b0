import os
import re
import sys
import itertools
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
refs = os.path.join(kit, "libs.ref")
tech_lef = os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
sram = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ROUTING LAYERS
# The smallest space of a layer is the first entry of its spacing table in the kit's LEF. The kit's
# rules M1.b to M5.b apply it to notches of one shape as well as to the space between shapes.
layers = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
lef_text = open(tech_lef).read()
space = {}
for name in layers:
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", lef_text, re.M | re.S)
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+0\.00\s+([0-9.]+)", block.group(1), re.S) if block else None
    if table is None:
        raise RuntimeError(f"{name}: no spacing table in {tech_lef}")
    space[name] = float(table.group(1))

# DEF WITH LEF
# Cells come in as their LEF pins, without obstructions, so that only routed metal, vias, pins and the
# power grid are judged.
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [tech_lef,
                    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                    os.path.join(refs, "sg13g2_io", "lef", "sg13g2_io.lef"),
                    os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef")]
config.produce_obstructions = False
config.produce_blockages = False
config.produce_net_names = True
config.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu


def um(box):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def shapes_near(layer_index, box):
    found = []
    iterator = pya.RecursiveShapeIterator(layout, top, layer_index, box, False)
    while not iterator.at_end():
        shape = iterator.shape()
        found.append((shape.bbox().transformed(iterator.trans()), shape.property("net")))
        iterator.next()
    return found


# PATCH OF A NOTCH
# The smallest rectangle made of the marker's box and some of the shapes that touch it, that joins no
# other shape and leaves no space or notch marker within the layer's space of itself.
def patch_for(layer_index, distance, marker):
    touching = shapes_near(layer_index, marker)
    nets = {net for _, net in touching if net is not None}
    if len(nets) != 1 or len(touching) > 10:
        return None, nets
    candidates = []
    for count in range(0, len(touching) + 1):
        for subset in itertools.combinations([box for box, _ in touching], count):
            patch = pya.Box(marker)
            for box in subset:
                patch += box
            candidates.append(patch)
    for patch in sorted(set(candidates), key=lambda box: (box.area(), box.width() + box.height())):
        window = patch.enlarged(3 * distance, 3 * distance)
        before = pya.Region(pya.RecursiveShapeIterator(layout, top, layer_index, window, False))
        before = before.merged()
        if before.interacting(pya.Region(patch)).count() != 1:
            continue
        after = (before + pya.Region(patch)).merged()
        near = pya.Region(patch.enlarged(distance, distance))
        markers = after.space_check(distance, False, pya.Metrics.Euclidian)
        if not any(near.interacting(pya.Region(pair.bbox())).count() for pair in markers.each()):
            return patch, nets
    return None, nets


report = open(report_file, "w")
patches = open(patch_file, "w") if "patch_file" in globals() and patch_file else None
total = 0
unmended = 0
for name, (number, datatype) in layers.items():
    layer_index = layout.find_layer(number, datatype)
    if layer_index is None:
        raise RuntimeError(f"{name} ({number}/{datatype}) not in the layout of {def_file}")
    distance = round(space[name] / dbu)
    merged = pya.Region(top.begin_shapes_rec(layer_index)).merged()
    notches = merged.notch_check(distance, False, pya.Metrics.Euclidian)
    report.write(f"{name}: {notches.count()} notches under {space[name]:.3f} um\n")
    for pair in notches.each():
        total += 1
        marker = pair.bbox()
        gap = min(a.distance(b) for a in (pair.first.p1, pair.first.p2) for b in (pair.second.p1, pair.second.p2))
        line = f"{name} notch {gap * dbu:.4f} um at {um(marker)}"
        if patches is not None:
            patch, nets = patch_for(layer_index, distance, marker)
            if patch is None:
                unmended += 1
                line += f", no patch (nets {sorted(nets)})"
            else:
                net = next(iter(nets))
                line += f", net {net}, patch {um(patch)}"
                patches.write(f"{net} {name} {patch.left} {patch.bottom} {patch.right} {patch.top}\n")
        else:
            nets = {net for _, net in shapes_near(layer_index, marker) if net is not None}
            line += f", nets {sorted(nets)}"
        report.write(line + "\n")
        print(line)
report.write(f"notches: {total}\n")
report.close()
if patches is not None:
    patches.close()
    print(f"notches: {total}, {total - unmended} patched, {unmended} without a patch")
    sys.exit(2 if unmended > 0 else 0)
if total > 0:
    print(f"FAIL: {total} notches under the layer's space")
    sys.exit(1)
print("PASS: no notch under the layer's space on Metal1 to Metal5")
