#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# ARCS AN INTEGRATOR NEEDS
# Every input that a register samples needs setup and hold against its clock pin, and every registered
# output a clock-to-output arc. The front-end pins are sampled and launched on both edges.
EXPECTED = [
    (r"fe[01]_rxd\[\d\]", "fe_e_clk_i", ["setup_rising", "hold_rising", "setup_falling", "hold_falling"]),
    (r"fe[23]_rxd\[\d\]", "fe_n_clk_i", ["setup_rising", "hold_rising", "setup_falling", "hold_falling"]),
    (r"fe[01]_txd\[\d\]", "fe_e_clk_i", ["rising_edge", "falling_edge"]),
    (r"fe[23]_txd\[\d\]", "fe_n_clk_i", ["rising_edge", "falling_edge"]),
    (r"rmii\d_(txd\[\d\]|tx_en)", "rmii_ref_clk", ["setup_rising", "hold_rising"]),
    (r"rmii\d_(rxd\[\d\]|crs_dv)", "rmii_ref_clk", ["rising_edge"]),
    (r"tms|tdi", "tck", ["setup_rising", "hold_rising"]),
    (r"tdo", "tck", ["falling_edge"]),
]
CLOCKS = ["clk_core", "fe_e_clk_i", "fe_n_clk_i", "rmii_ref_clk", "tck"]

# FIGURES COMPARED WITH THE SIGN-OFF
# Pins whose sign-off paths start and end at one clock pin, with the time between launch and capture.
# The front-end receive pins are launched on one edge and captured on the other, so half a period.
COMPARED = [
    (r"fe\d_rxd\[\d\]", 0.5),
    (r"rmii\d_(txd\[\d\]|tx_en)", 1.0),
    (r"rmii\d_(rxd\[\d\]|crs_dv)", 1.0),
    (r"tms|tdi", 1.0),
    (r"tdo", 0.5),
]


def fail(message):
    print(f"FAIL Liberty model: {message}")
    sys.exit(1)


# LIBERTY READING
# Only the groups that a timing model holds: pins with their timing groups and tables.
def read_liberty(path):
    with open(path) as text:
        content = text.read()
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/", "", content, flags=re.S))
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                node["attributes"][name] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail(f"unparsed Liberty near token {position} ({name} {tokens[position]})")
        return node

    root = group()
    libraries = [node for node in root["groups"] if node["type"] == "library"]
    if len(libraries) != 1:
        fail(f"{len(libraries)} library groups in {path}")
    return libraries[0]


def table(node):
    values = node["attributes"].get("values")
    if not values:
        fail(f"table {node['type']} without values")
    numbers = [float(value) for value in ",".join(values[0]).replace(" ", "").split(",") if value]
    index = node["attributes"].get("index_1")
    if index is None:
        return lambda load: numbers[0]
    points = [float(value) for value in ",".join(index[0]).replace(" ", "").split(",") if value]
    if len(points) != len(numbers):
        fail(f"table {node['type']} with {len(points)} indices and {len(numbers)} values")

    def look_up(load):
        place = min(max(bisect.bisect_left(points, load), 1), len(points) - 1)
        low, high = points[place - 1], points[place]
        share = (load - low) / (high - low)
        return numbers[place - 1] + share * (numbers[place] - numbers[place - 1])
    return look_up


def arcs(library, top):
    cells = [node for node in library["groups"] if node["type"] == "cell" and node["arguments"] == [top]]
    if len(cells) != 1:
        fail(f"no cell {top} in the library")
    unit = library["attributes"].get("capacitive_load_unit", [["1", "pf"]])[0]
    load_scale = 1.0 / (float(unit[0]) * (1000.0 if unit[1].lower() == "pf" else 1.0))
    pins = {}
    nodes = []
    for node in cells[0]["groups"]:
        if node["type"] == "bus":
            nodes += [child for child in node["groups"] if child["type"] == "pin"]
        elif node["type"] == "pin":
            nodes.append(node)
    for node in nodes:
        pin = {"direction": node["attributes"].get("direction"), "arcs": {}}
        pins[node["arguments"][0]] = pin
        for timing in node["groups"]:
            if timing["type"] != "timing":
                continue
            key = (timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"))
            tables = {child["type"]: table(child) for child in timing["groups"]}
            pin["arcs"][key] = tables
    return pins, load_scale


# SIGN-OFF FIGURES
# The sign-off run's timing facts of one mode and corner: the effective constraints (loads in fF) and
# the worst slack at every endpoint with its startpoint.
def read_signoff(path):
    delays = {}
    uncertainty = {}
    periods = {}
    clock_ports = {}
    loads = {}
    setup = {}
    hold = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                value = float(fields[2])
                clock = fields[fields.index("-clock") + 1].replace("clocks:", "")
                side = "max" if "-max" in fields else "min"
                for port in fields[-1].replace("ports:", "").split():
                    delays.setdefault((port, side), []).append((clock, value))
            elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty":
                uncertainty[(fields[4], fields[2].lstrip("-"))] = float(fields[3])
            elif fields[0] == "sdc" and fields[1] == "set_load":
                for port in fields[-1].replace("ports:", "").split():
                    loads[port] = float(fields[-2])
            elif fields[0] == "clock" and len(fields) >= 5:
                periods[fields[1]] = float(fields[2])
                clock_ports[fields[1]] = fields[4]
            elif fields[0] == "slack" and len(fields) >= 7:
                side, check, value, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if check in ("setup", "output setup"):
                    key = endpoint if check == "output setup" else startpoint
                    setup[key] = min(setup.get(key, value), value)
                elif check in ("hold", "output hold"):
                    key = endpoint if check == "output hold" else startpoint
                    hold[key] = min(hold.get(key, value), value)
    if not periods or not delays or not setup:
        fail(f"no clocks, port delays or slacks in {path}")
    return delays, uncertainty, periods, clock_ports, loads, setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--signoff", help="sign-off timing facts (sta.tsv) of func mode at the same corner")
    # The model leaves out the 5% derates and the board driver at the clock pins, which the sign-off
    # includes, so it reads up to 0.73 ns short of the sign-off at the slow corner of run r10. A model of
    # the wrong corner or a shifted arc misses by more than this tolerance.
    parser.add_argument("--tolerance", type=float, default=0.8, help="ns")
    parser.add_argument("--top", default="punelo_top")
    parser.add_argument("--ports", required=True, help="final DEF, whose signal ports must all be pins")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    pins, load_scale = arcs(library, args.top)
    problems = []

    # PINS
    declared = set()
    with open(args.ports) as text:
        for line in text:
            match = re.match(r"\s*- (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|OUTPUT)", line)
            if match:
                declared.add(match[1])
            elif line.startswith("END PINS"):
                break
    if not declared:
        fail(f"no signal ports found in {args.ports}")
    missing = sorted(declared - set(pins))
    if missing:
        problems.append(f"{len(missing)} ports without a pin: {' '.join(missing[:8])}")

    # ARCS
    arc_count = 0
    for name in sorted(declared & set(pins)):
        if name in CLOCKS or name in ("rst_n", "test_mode"):
            continue
        wanted = [(clock, kinds) for pattern, clock, kinds in EXPECTED if re.fullmatch(pattern, name)]
        if not wanted:
            if name not in ("fe_e_clk_o", "fe_n_clk_o"):
                problems.append(f"{name}: no expected arcs listed")
            continue
        clock, kinds = wanted[0]
        for kind in kinds:
            if (clock, kind) in pins[name]["arcs"]:
                arc_count += 1
            else:
                problems.append(f"{name}: no {kind} arc against {clock}")

    # FIGURES AGAINST THE SIGN-OFF
    compared = []
    unchecked = []
    if args.signoff:
        delays, uncertainty, periods, clock_ports, loads, setup, hold = read_signoff(args.signoff)
        for name in sorted(declared & set(pins)):
            share = [share for pattern, share in COMPARED if re.fullmatch(pattern, name)]
            if not share:
                continue
            if (name, "max") not in delays:
                problems.append(f"{name}: no delay in the sign-off constraints")
                continue
            clock, external = max(delays[(name, "max")], key=lambda entry: entry[1])
            pin_clock = clock_ports.get(clock)
            window = share[0] * periods[clock]
            margin = uncertainty.get((clock, "setup"), 0.0)
            direction = pins[name]["direction"]
            if name not in setup:
                problems.append(f"{name}: no setup slack in the sign-off")
                continue
            if direction == "input":
                implied = window - margin - external - setup[name]
                model = max(value(0) for (related, kind), tables in pins[name]["arcs"].items()
                            if related == pin_clock and kind.startswith("setup")
                            for key, value in tables.items() if key.endswith("constraint"))
                label = "setup"
            else:
                implied = window - margin - external - setup[name]
                load = loads.get(name, 0.0) * load_scale
                model = max(value(load) for (related, kind), tables in pins[name]["arcs"].items()
                            if related == pin_clock and kind.endswith("edge")
                            for key, value in tables.items() if key.startswith("cell_"))
                label = "clock to output"
            compared.append((name, label, model, implied))
            if abs(model - implied) > args.tolerance:
                problems.append(f"{name}: {label} {model:.3f} ns in the model, {implied:.3f} ns from the sign-off")
            if direction == "input" and name not in hold:
                unchecked.append(name)
            if direction == "input" and name in hold and (name, "min") in delays:
                external_min = min(entry[1] for entry in delays[(name, "min")])
                implied_hold = external_min - uncertainty.get((clock, "hold"), 0.0) - hold[name]
                model_hold = max(value(0) for (related, kind), tables in pins[name]["arcs"].items()
                                 if related == pin_clock and kind.startswith("hold")
                                 for key, value in tables.items() if key.endswith("constraint"))
                compared.append((name, "hold", model_hold, implied_hold))
                if abs(model_hold - implied_hold) > args.tolerance:
                    problems.append(f"{name}: hold {model_hold:.3f} ns in the model, "
                                    f"{implied_hold:.3f} ns from the sign-off")
        for name, label, model, implied in compared:
            print(f"{name:16} {label:16} model {model:8.3f} ns  sign-off {implied:8.3f} ns  "
                  f"difference {model - implied:+.3f} ns")
        if not compared:
            problems.append("no figure compared")
        if unchecked:
            print(f"hold not compared at {' '.join(unchecked)}: the sign-off facts keep only the worst path of "
                  f"each register, and none of these starts at the pin")

    for problem in problems:
        print(problem)
    summary = (f"{len(pins)} pins, {arc_count} arcs checked, {len(compared)} figures within "
               f"{args.tolerance:.2f} ns of the sign-off" if args.signoff else f"{len(pins)} pins, {arc_count} arcs")
    if problems:
        fail(f"{len(problems)} problems; {summary}")
    print(f"PASS Liberty model: {summary}")


if __name__ == "__main__":
    main()
