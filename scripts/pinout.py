#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import klayout.db as kdb

PAD_CELL = re.compile(r"^sg13g2_IOPad")
SUPPLY_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
MODES = ("func", "shift", "capture", "mbist")


def fail(message):
    print(f"FAIL pinout: {message}")
    sys.exit(1)


# FUNCTION IN EACH MODE
def functions(name, cell):
    if cell in SUPPLY_NETS:
        text = {"VDD": "core supply 1.2 V", "VSS": "core ground",
                "IOVDD": "pad-ring supply 3.3 V", "IOVSS": "pad-ring ground"}[SUPPLY_NETS[cell]]
        return dict.fromkeys(MODES, text)

    match = re.fullmatch(r"fe(\d)_rxd\[(\d)\]", name)
    if match:
        port, bit = int(match[1]), int(match[2])
        func = f"port {port} sample bit {bit} at the rising edge, bit {bit + 4} at the falling edge"
        return {"func": func, "shift": "not used", "capture": "primary input", "mbist": "low"}
    match = re.fullmatch(r"fe(\d)_txd\[(\d)\]", name)
    if match:
        port, bit = int(match[1]), int(match[2])
        func = f"port {port} DAC code bit {bit} after the rising edge, bit {bit + 3} after the falling edge"
        return {"func": func, "shift": "not compared", "capture": "primary output", "mbist": "not compared"}
    match = re.fullmatch(r"fe_([en])_clk_([io])", name)
    if match:
        ports = "0 and 1" if match[1] == "e" else "2 and 3"
        if match[2] == "i":
            return {"func": f"40 MHz front-end clock of ports {ports}", "shift": "not used",
                    "capture": "not used", "mbist": "low"}
        return {"func": f"forwarded front-end clock of ports {ports}", "shift": "not compared",
                "capture": "primary output (clk_core)", "mbist": "not compared"}

    match = re.fullmatch(r"rmii(\d)_txd\[(\d)\]", name)
    if match:
        port, bit = int(match[1]), int(match[2])
        chain = 2 * port + bit
        return {"func": f"RMII {port} TXD{bit}", "shift": f"scan_in[{chain}]",
                "capture": "primary input", "mbist": "low"}
    match = re.fullmatch(r"rmii(\d)_tx_en", name)
    if match:
        port = int(match[1])
        if port == 3:
            return {"func": "RMII 3 TX_EN", "shift": "scan_en, 1", "capture": "scan_en, 0", "mbist": "scan_en, 0"}
        return {"func": f"RMII {port} TX_EN", "shift": "not used", "capture": "primary input", "mbist": "low"}
    match = re.fullmatch(r"rmii(\d)_rxd\[(\d)\]", name)
    if match:
        port, bit = int(match[1]), int(match[2])
        chain = 2 * port + bit
        return {"func": f"RMII {port} RXD{bit}", "shift": f"scan_out[{chain}]",
                "capture": f"scan_out[{chain}]", "mbist": "not compared"}
    match = re.fullmatch(r"rmii(\d)_crs_dv", name)
    if match:
        return {"func": f"RMII {match[1]} CRS_DV", "shift": "low", "capture": "low", "mbist": "low"}

    fixed = {
        "clk_core": {"func": "120 MHz core clock", "shift": "scan clock, 20 MHz",
                     "capture": "scan clock, 20 MHz", "mbist": "120 MHz core clock"},
        "rmii_ref_clk": {"func": "50 MHz RMII reference clock", "shift": "not used",
                         "capture": "not used", "mbist": "low"},
        "rst_n": {"func": "asynchronous reset, active low", "shift": "high",
                  "capture": "reset of every flop, active low", "mbist": "high"},
        "tck": {"func": "not used", "shift": "not used", "capture": "not used", "mbist": "TAP clock, 10 MHz"},
        "tms": {"func": "not used", "shift": "not used", "capture": "not used", "mbist": "TAP mode select"},
        "tdi": {"func": "not used", "shift": "not used", "capture": "not used", "mbist": "TAP data in"},
        "tdo": {"func": "low", "shift": "not compared", "capture": "not compared", "mbist": "TAP data out"},
        "test_mode": {"func": "0", "shift": "1", "capture": "1", "mbist": "1"},
    }
    if name in fixed:
        return fixed[name]
    fail(f"no function known for pad {name}")


# PADS FROM THE DEF
def read_def(path):
    die = None
    pads = {}
    pins = {}
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
                if line.startswith("END NETS"):
                    break
            elif section == "COMPONENTS" and line.lstrip().startswith("- u_pad_"):
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                pads[match[1]] = {"cell": match[2], "x": int(match[3]), "y": int(match[4]), "orient": match[5]}
            elif section == "PINS" and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", line)
                if match:
                    direction = re.search(r"DIRECTION (\w+)", match[3])
                    pins[match[1]] = direction[1].lower() if direction else None
            elif section == "NETS" and "( PIN " in line:
                match = re.match(r"\s*- (\S+) \( PIN (\S+) \)(.*)", line)
                if match:
                    pad = re.search(r"\( (u_pad_\S+) pad \)", match[3])
                    if pad and pad[1] in pads:
                        pads[pad[1]]["port"] = match[2]
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, pads, pins


def outline(pad, units):
    width, depth = PAD_WIDTH * units, PAD_DEPTH * units
    if pad["orient"] in ("N", "S", "FN", "FS"):
        size = (width, depth)
    else:
        size = (depth, width)
    return (pad["x"], pad["y"], pad["x"] + size[0], pad["y"] + size[1])


# BOND PADS FROM THE GDS
# Every instance of the kit's bond-pad cell at any depth, so that a bond pad kept inside a pad's own
# wrapper cell is found too.
def bond_pads(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    boxes = []
    iterator = tops[0].begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name.split("$")[0] == "bondpad":
            trans = iterator.dtrans() * iterator.inst_dtrans()
            boxes.append(trans * cell.dbbox())
        iterator.next()
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--run", required=True, help="run that made the database, named in the output")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    die, pads, pins = read_def(args.def_file)
    units = 1000.0
    die_box = [value / units for value in die]
    if len(pads) != 76:
        fail(f"{len(pads)} pad cells in {args.def_file}, expected 76")
    bonds = bond_pads(args.gds)
    if len(bonds) != len(pads):
        fail(f"{len(bonds)} bond pads in {args.gds} for {len(pads)} pads")

    bond_sizes = {round(box.width(), 3) for box in bonds}
    if len(bond_sizes) != 1:
        fail(f"bond pads of {len(bond_sizes)} sizes in {args.gds}")
    bond_size = bond_sizes.pop()

    rows = []
    used = set()
    for instance, pad in pads.items():
        left, bottom, right, top = [value / units for value in outline(pad, units)]
        centre = ((left + right) / 2, (bottom + top) / 2)
        distances = {"west": left - die_box[0], "south": bottom - die_box[1],
                     "east": die_box[2] - right, "north": die_box[3] - top}
        edge = min(distances, key=distances.get)

        # The bond pad of a pad is the one whose centre lies within the pad's span along its edge, on
        # the die-edge side of the pad's inner edge.
        if edge in ("west", "east"):
            facing = [index for index, box in enumerate(bonds) if bottom < box.center().y < top
                      and (box.center().x < right if edge == "west" else box.center().x > left)]
        else:
            facing = [index for index, box in enumerate(bonds) if left < box.center().x < right
                      and (box.center().y < top if edge == "south" else box.center().y > bottom)]
        if len(facing) != 1:
            fail(f"{instance}: {len(facing)} bond pads face the pad cell")
        if facing[0] in used:
            fail(f"{instance}: its bond pad faces another pad too")
        used.add(facing[0])
        bond = bonds[facing[0]].center()

        if pad["cell"] in SUPPLY_NETS:
            name = SUPPLY_NETS[pad["cell"]]
            direction = "supply"
        else:
            name = pad.get("port")
            if name is None:
                fail(f"{instance}: no top port on its pad pin")
            direction = pins.get(name)
            if direction not in ("input", "output"):
                fail(f"{instance}: direction {direction} for port {name}")
        along = centre[1] if edge in ("west", "east") else centre[0]
        rows.append({"pad": name, "instance": instance, "cell": pad["cell"], "edge": edge, "along": along,
                     "x": centre[0], "y": centre[1], "bond_x": bond.x, "bond_y": bond.y,
                     "direction": direction, **functions(name, pad["cell"])})
    if len(used) != len(bonds):
        fail(f"{len(bonds) - len(used)} bond pads on no pad cell")

    # ORDER ALONG EACH EDGE
    # West and east run from south to north, south and north from west to east.
    edges = ("west", "south", "east", "north")
    rows.sort(key=lambda row: (edges.index(row["edge"]), row["along"]))
    for edge in edges:
        for order, row in enumerate([row for row in rows if row["edge"] == edge], start=1):
            row["order"] = order
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in edges}

    columns = ["pad", "instance", "cell", "edge", "order", "x", "y", "bond_x", "bond_y", "direction", *MODES]
    command = (f"python3 scripts/pinout.py --def {args.def_file} --gds {args.gds} --run {args.run} "
               f"--csv {args.csv} --rst {args.rst}")
    with open(args.csv, "w", newline="") as out:
        out.write(f"# Generated by scripts/pinout.py from run {args.run}: {command}\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([f"{row[key]:.2f}" if isinstance(row[key], float) else row[key] for key in columns])

    headers = ["pad", "cell", "edge", "order", "centre (um)", "bond pad (um)", "dir", *MODES]
    with open(args.rst, "w") as out:
        out.write(f".. Generated by scripts/pinout.py from run {args.run}: {command}\n\n")
        out.write("Punelo-PHY pinout\n=================\n\n")
        out.write(f"Pads of run {args.run}, read from its final DEF and GDS. The die is "
                  f"{die_box[2] - die_box[0]:.2f} um square with its origin at the south-west corner. "
                  f"West and east count from south to north, south and north from west to east. "
                  f"The edges hold {counts['west']} pads (west), {counts['south']} (south), "
                  f"{counts['east']} (east) and {counts['north']} (north). Coordinates are the centres "
                  f"of the pad cell and of its {bond_size:g} um bond pad.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - " + "\n     - ".join(headers) + "\n")
        for row in rows:
            cells = [f"``{row['pad']}``", row["cell"].replace("sg13g2_", ""), row["edge"], str(row["order"]),
                     f"{row['x']:.2f}, {row['y']:.2f}", f"{row['bond_x']:.2f}, {row['bond_y']:.2f}",
                     row["direction"], *[row[mode] for mode in MODES]]
            out.write("   * - " + "\n     - ".join(cells) + "\n")

    print(f"PASS pinout: {len(rows)} pads, " + ", ".join(f"{counts[edge]} {edge}" for edge in edges)
          + f", {len(used)} bond pads from {args.gds}")


if __name__ == "__main__":
    main()
