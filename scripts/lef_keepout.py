#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL LEF keep-out: {message}")
    sys.exit(1)


# Layer blockages of the DEF in microns: the keep-out on each routing layer that it covers.
def layer_blockages(def_file):
    units = None
    holes = {}
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                holes.setdefault(match[1], []).append(tuple(int(value) for value in match.groups()[1:]))
            if line.startswith("END BLOCKAGES"):
                break
    if units is None or not holes:
        fail(f"no units or layer blockages in {def_file}")
    return {layer: [tuple(value / units for value in box) for box in boxes] for layer, boxes in holes.items()}


def subtract(box, hole):
    left, bottom, right, top = box
    hole_left, hole_bottom, hole_right, hole_top = hole
    if hole_left >= right or hole_right <= left or hole_bottom >= top or hole_top <= bottom:
        return [box]
    pieces = [
        (left, bottom, right, max(bottom, hole_bottom)),
        (left, min(top, hole_top), right, top),
        (left, max(bottom, hole_bottom), max(left, hole_left), min(top, hole_top)),
        (min(right, hole_right), max(bottom, hole_bottom), right, min(top, hole_top)),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("def_file")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    holes = layer_blockages(args.def_file)
    output = []
    in_obstructions = False
    layer = None
    opened = set()
    with open(args.lef_in) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obstructions = True
            elif in_obstructions and words[:1] == ["END"]:
                in_obstructions = False
            elif in_obstructions and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obstructions and words[:1] == ["RECT"] and layer in holes:
                pieces = [tuple(float(value) for value in words[1:5])]
                for hole in holes[layer]:
                    pieces = [part for piece in pieces for part in subtract(piece, hole)]
                if len(pieces) != 1 or pieces[0] != tuple(float(value) for value in words[1:5]):
                    opened.add(layer)
                indent = line[:len(line) - len(line.lstrip())]
                for piece in pieces:
                    output.append(f"{indent}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;\n")
                continue
            output.append(line)
    if opened != set(holes):
        fail(f"keep-out opened on {sorted(opened)}, blocked in the DEF on {sorted(holes)}")
    with open(args.lef_out, "w") as out:
        out.writelines(output)
    print(f"keep-out opened in the obstructions on {' '.join(sorted(opened))}")


if __name__ == "__main__":
    main()
