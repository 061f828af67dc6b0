#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL LEF abstract: {message}")
    sys.exit(1)


# LEF READING
def read_lef(path):
    macros = {}
    macro = pin = layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "class": None, "obstructions": []}
                macros[words[1]] = macro
                obstructing = False
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif (pin is not None or obstructing) and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(value) for value in words[1:5]]
                pin["rects"].append((layer, tuple(numbers)))
            elif words[0] == "OBS":
                pin = None
                obstructing = True
            elif obstructing and words[0] == "RECT":
                macro["obstructions"].append((layer, tuple(float(value) for value in words[1:5])))
            elif obstructing and words[0] == "END":
                obstructing = False
    return macros


# PAD PLACEMENT FROM THE DEF
def read_def(path):
    die = None
    units = None
    pads = {}
    ports = {}
    port_pads = {}
    keepouts = []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
                if line.startswith("END NETS"):
                    break
            elif section == "COMPONENTS" and "sg13g2_IOPad" in line:
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                pads[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif line.lstrip().startswith("- LAYER ") and "RECT" in line:
                match = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    fail(f"unparsed blockage line: {line.strip()}")
                keepouts.append((match[1], tuple(int(value) for value in match.groups()[1:])))
            elif section == "PINS" and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE (\w+)", line)
                if not match:
                    fail(f"unparsed pin line: {line.strip()}")
                ports[match[1]] = (match[2], match[3])
            elif section == "NETS" and "( PIN " in line:
                match = re.match(r"\s*- \S+ \( PIN (\S+) \)(.*)", line)
                pad = re.search(r"\( (u_pad_\S+) pad \)", match[2]) if match else None
                if pad:
                    port_pads[match[1]] = pad[1]
    if die is None or units is None:
        fail(f"no DIEAREA or UNITS in {path}")
    keepouts = [(layer, tuple(value / units for value in box)) for layer, box in keepouts]
    return [value / units for value in die], units, pads, ports, port_pads, keepouts


def place(rect, size, origin, orient):
    width, height = size
    points = [(rect[0], rect[1]), (rect[2], rect[3])]
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    moved = [transforms[orient](x, y) for x, y in points]
    xs = sorted(point[0] + origin[0] for point in moved)
    ys = sorted(point[1] + origin[1] for point in moved)
    return (xs[0], ys[0], xs[1], ys[1])


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("pad_lef")
    parser.add_argument("--top", default="punelo_top")
    args = parser.parse_args()

    abstract = read_lef(args.lef)
    if args.top not in abstract:
        fail(f"no MACRO {args.top} in {args.lef}")
    macro = abstract[args.top]
    pad_cells = read_lef(args.pad_lef)
    die, units, pads, ports, port_pads, keepouts = read_def(args.def_file)
    problems = []

    # OUTLINE
    die_size = (die[2] - die[0], die[3] - die[1])
    if macro["class"] != "BLOCK":
        problems.append(f"class {macro['class']}, expected BLOCK")
    if macro["size"] is None or any(abs(a - b) > TOLERANCE for a, b in zip(macro["size"], die_size)):
        problems.append(f"size {macro['size']} against the die {die_size}")
    outline = (0.0, 0.0, *die_size)

    # PORTS AGAINST THE DEF
    missing = sorted(set(ports) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(ports))
    if missing:
        problems.append(f"{len(missing)} ports of the DEF missing: {' '.join(missing[:8])}")
    if extra:
        problems.append(f"{len(extra)} pins not in the DEF: {' '.join(extra[:8])}")

    # EVERY PIN SHAPE ON ITS PAD AND INSIDE THE DIE
    shapes = 0
    for name, pin in sorted(macro["pins"].items()):
        if name not in ports:
            continue
        direction, use = ports[name]
        if pin["direction"] != direction or pin["use"] != use:
            problems.append(f"{name}: {pin['direction']} {pin['use']} in the LEF, {direction} {use} in the DEF")
        if not pin["rects"]:
            problems.append(f"{name}: no shape")
        if use in ("POWER", "GROUND"):
            instances = [instance for instance, pad in pads.items() if pad[0] == SUPPLY_CELLS.get(name)]
            pad_pin = name.lower()
        else:
            instances = [port_pads[name]] if name in port_pads else []
            pad_pin = "pad"
        if not instances:
            problems.append(f"{name}: no pad cell on its net")
            continue
        targets = []
        for instance in instances:
            cell, x, y, orient = pads[instance]
            if cell not in pad_cells or pad_pin not in pad_cells[cell]["pins"]:
                problems.append(f"{name}: {cell} has no pin {pad_pin} in {args.pad_lef}")
                continue
            for layer, rect in pad_cells[cell]["pins"][pad_pin]["rects"]:
                targets.append((layer, place(rect, pad_cells[cell]["size"], (x / units, y / units), orient)))
        for layer, rect in pin["rects"]:
            shapes += 1
            if not inside(rect, outline):
                problems.append(f"{name}: {layer} {rect} outside the die outline")
            if not any(layer == target_layer and inside(rect, target) for target_layer, target in targets):
                problems.append(f"{name}: {layer} {rect} on no {pad_pin} shape of {' '.join(instances)}")

    # KEEP-OUT
    # The layers that the DEF blocks over the keep-out must be open in the abstract too, so that the
    # sensor can be placed there at chip level.
    if not keepouts:
        problems.append("no layer blockage in the DEF")
    for layer, hole in keepouts:
        for obstruction_layer, rect in macro["obstructions"]:
            if obstruction_layer == layer and min(rect[2], hole[2]) > max(rect[0], hole[0]) + TOLERANCE \
                    and min(rect[3], hole[3]) > max(rect[1], hole[1]) + TOLERANCE:
                problems.append(f"keep-out {hole} obstructed on {layer} by {rect}")
                break

    for problem in problems:
        print(problem)
    summary = f"{len(macro['pins'])} pins, {shapes} shapes, die {die_size[0]:.2f} x {die_size[1]:.2f} um"
    if problems:
        fail(f"{len(problems)} problems; {summary}")
    print(f"PASS LEF abstract: {summary}, every shape on its pad pin and inside the die, "
          f"keep-out open on {len(keepouts)} layers")


if __name__ == "__main__":
    main()
