#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

FLOP = re.compile(r"sg13g2_s?df\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
CLOCK_MUX = re.compile(r"sg13g2_mux2\w*$")
PAD = re.compile(r"sg13g2_IOPad\w*$")
OUTPUT_PINS = ("Q", "Q_N")

STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = ("module", "input", "output", "inout", "wire", "endmodule")


class CheckError(Exception):
    pass


# SET FILE
# A group line gives a name and its flop count; the indented lines under it are name patterns, in
# which * stands for any text and every other character is literal.
def read_set(path):
    groups = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"set file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line[0].isspace():
            if not groups or len(line.split()) != 1:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            pattern = "".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", line.strip()))
            groups[-1]["patterns"].append(re.compile(pattern + "$"))
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        if any(group["name"] == fields[0] for group in groups):
            raise CheckError(f"{path}:{number}: group {fields[0]} given twice")
        groups.append({"name": fields[0], "stated": int(fields[1]), "patterns": []})
    if not groups:
        raise CheckError(f"set file {path} names no group")
    for group in groups:
        if not group["patterns"]:
            raise CheckError(f"set file {path}: group {group['name']} has no pattern")
    return groups


# NETLIST
def read_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"netlist {path}: {error.strerror}")
    cells = {}
    modules = 0
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if statement.startswith(DECLARATION):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CheckError(f"netlist {path}: cannot parse '{statement[:120]}'")
        cell, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\").strip()] = (cell, pins)
    if modules != 1:
        raise CheckError(f"netlist {path}: {modules} modules, expected one flat module")
    if not cells:
        raise CheckError(f"netlist {path}: no cell instances")
    return cells


def register_name(instance):
    return instance.split("$_", 1)[0]


# The unit of a register is its instance path down to a port's unit (u_core.g_port[N].u_port.u_rx_ffe)
# or a shared unit (u_core.u_cfg); registers above that level keep the path of their parent.
def unit_of(instance):
    parts = re.split(r"\.(?![^\[]*\])", register_name(instance))[:-1]
    depth = 4 if len(parts) > 1 and parts[1].startswith("g_port") else 2
    return ".".join(parts[:depth]) or "(top)"


def latch_source(cells, drivers, net):
    for _ in range(100):
        if net not in drivers:
            return None
        name = drivers[net]
        cell, pins = cells[name]
        if FLOP.match(cell):
            return name
        if not PASS_THROUGH.match(cell):
            return None
        net = pins.get("A", "")
    return None


# ROOT OF EACH CLOCK
# A register is gated at the root when the walk back from its clock pin meets a root gate on any
# branch. Inferred gates and clock muxes are walked through, and the walk ends at a pad.
def behind_root_gate(cells, drivers, net, memo, walking=()):
    if net in memo:
        return memo[net]
    if net in walking:
        raise CheckError(f"netlist: clock net {net} is driven through a loop")
    if net not in drivers:
        raise CheckError(f"netlist: clock net {net} has no driver")
    name = drivers[net]
    cell, pins = cells[name]
    if CLOCK_GATE.match(cell) and ".u_root_gate_" in name:
        result = True
    elif CLOCK_GATE.match(cell):
        result = behind_root_gate(cells, drivers, pins.get("CLK", ""), memo, walking + (net,))
    elif PASS_THROUGH.match(cell):
        result = behind_root_gate(cells, drivers, pins.get("A", ""), memo, walking + (net,))
    elif CLOCK_MUX.match(cell):
        result = any([behind_root_gate(cells, drivers, pins.get(pin, ""), memo, walking + (net,)) for pin in ("A0", "A1")])
    elif PAD.match(cell):
        result = False
    else:
        raise CheckError(f"netlist: clock net {net} is driven by {cell} {name}")
    memo[net] = result
    return result


# VCD
def read_vcd_scopes(handle, scope):
    path = []
    pins = collections.defaultdict(dict)
    wanted = scope.split(".")
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$enddefinitions":
            return pins
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            if not path:
                raise CheckError("VCD: $upscope without a scope")
            path.pop()
        elif words[0] == "$var":
            if len(path) == len(wanted) + 1 and path[:-1] == wanted and words[2] == "1":
                pins[path[-1]][words[4]] = words[3]
    raise CheckError("VCD: no $enddefinitions, the header is incomplete")


def count_changes(handle, codes):
    changes = dict.fromkeys(codes, 0)
    value = {}
    first_time = last_time = None
    for line in handle:
        head = line[:1]
        if head and head in "01xzXZ":
            code = line[1:].rstrip("\n").strip()
            if code in changes:
                if code in value and value[code] != head:
                    changes[code] += 1
                value[code] = head
        elif head == "#":
            try:
                last_time = int(line[1:])
            except ValueError:
                raise CheckError(f"VCD: cannot parse '{line.strip()}'")
            if first_time is None:
                first_time = last_time
        elif head in ("b", "B", "r", "R"):
            continue
        elif head == "$":
            if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                raise CheckError(f"VCD: cannot parse '{line.strip()}'")
        elif line.strip():
            raise CheckError(f"VCD: cannot parse '{line.strip()[:80]}'")
    if first_time is None:
        raise CheckError("VCD: no value changes after the header")
    missing = [code for code in codes if code not in value]
    if missing:
        raise CheckError(f"VCD: {len(missing)} dumped outputs never get a value, such as code {missing[0]}")
    return changes, first_time, last_time


def timescale_ps(handle):
    text = ""
    for line in handle:
        text += line
        if "$end" in line and "$timescale" in text:
            break
        if "$scope" in line:
            break
    match = re.search(r"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        raise CheckError("VCD: no $timescale ahead of the first scope")
    unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * unit


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}{'es' if noun.endswith('ch') else 's'}"


def main():
    parser = argparse.ArgumentParser(description="Registers that toggle in the idle dump against the always-on set.")
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("--set", default=str(Path(__file__).with_suffix(".set")))
    parser.add_argument("--scope", default="punelo_tb.dut")
    parser.add_argument("--window-us", type=float, default=1638.4)
    arguments = parser.parse_args()

    groups = read_set(arguments.set)
    cells = read_netlist(arguments.netlist)

    # REGISTERS AND THEIR GROUPS
    flops = sorted(name for name, (cell, _) in cells.items() if FLOP.match(cell))
    latches = sorted(name for name, (cell, _) in cells.items() if LATCH.match(cell))
    gates = sorted(name for name, (cell, _) in cells.items() if CLOCK_GATE.match(cell))
    if not flops:
        raise CheckError(f"netlist {arguments.netlist}: no flops")

    group_of = {}
    for flop in flops:
        register = register_name(flop)
        matched = [group["name"] for group in groups if any(p.match(register) for p in group["patterns"])]
        if len(matched) > 1:
            raise CheckError(f"{flop} matches groups {', '.join(matched)} of the set file")
        if matched:
            group_of[flop] = matched[0]
    members = collections.Counter(group_of.values())
    wrong = [f"{group['name']} {members[group['name']]} (stated {group['stated']})" for group in groups
             if members[group["name"]] != group["stated"]]
    if wrong:
        raise CheckError(f"the set file does not fit the netlist: {', '.join(wrong)}")

    # SET AGAINST THE CLOCK ROOTS
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("X", "Y", "Q", "Q_N", "GCLK", "p2c"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    memo = {}
    ungated = {flop for flop in flops if not behind_root_gate(cells, drivers, cells[flop][1].get("CLK", ""), memo)}
    named_gated = sorted(set(group_of) - ungated)
    left_out = sorted(ungated - set(group_of))
    problems = []
    if named_gated:
        problems.append(f"names {plural(len(named_gated), 'flop')} behind a root gate, such as {named_gated[0]}")
    if left_out:
        problems.append(f"leaves out {plural(len(left_out), 'flop')} on an ungated root, such as {left_out[0]}")
    if problems:
        raise CheckError("the set file " + " and ".join(problems))
    print(f"always-on set: {len(ungated)} flops on ungated roots, the same as the set file names")

    source_of = {latch: latch_source(cells, drivers, cells[latch][1].get("D", "")) for latch in latches}

    # ACTIVITY
    try:
        with open(arguments.vcd, errors="replace") as handle:
            unit_ps = timescale_ps(handle)
            handle.seek(0)
            scopes = read_vcd_scopes(handle, arguments.scope)
            if not scopes:
                raise CheckError(f"VCD: no cell scopes under {arguments.scope}")
            outputs = {}
            gate_set = set(gates)
            for name in flops + latches + gates:
                pins = scopes.get(name)
                if pins is None:
                    raise CheckError(f"VCD: {name} is not in the dump")
                wanted = ("GCLK",) if name in gate_set else OUTPUT_PINS
                outputs[name] = [pins[pin] for pin in wanted if pin in pins and pin in cells[name][1]]
                if not outputs[name]:
                    raise CheckError(f"VCD: no output pin of {name} in the dump")
            codes = {code for listed in outputs.values() for code in listed}
            changes, first_time, last_time = count_changes(handle, codes)
    except OSError as error:
        raise CheckError(f"VCD {arguments.vcd}: {error.strerror}")
    window_us = (last_time - first_time) * unit_ps / 1e6
    print(f"window {first_time * unit_ps / 1e6:.3f} to {last_time * unit_ps / 1e6:.3f} us ({window_us:.1f} us)")
    if window_us < arguments.window_us - 0.1:
        raise CheckError(f"the dump spans {window_us:.1f} us, shorter than {arguments.window_us} us")

    def toggles(name):
        return sum(changes[code] for code in outputs[name])

    toggling = {name for name in flops + latches + gates if toggles(name) > 0}

    # LISTING BY UNIT
    units = collections.defaultdict(lambda: {"flops": 0, "set": 0, "toggling": 0, "groups": set()})
    for flop in flops:
        entry = units[unit_of(flop)]
        entry["flops"] += 1
        if flop in group_of:
            entry["set"] += 1
            entry["groups"].add(group_of[flop])
        if flop in toggling:
            entry["toggling"] += 1
    listed = {unit: entry for unit, entry in units.items() if entry["set"] or entry["toggling"]}
    quiet = [entry for unit, entry in units.items() if unit not in listed]
    print()
    print(f"{'unit':58} {'flops':>6} {'in set':>7} {'toggling':>9}  group")
    for unit in sorted(listed):
        entry = listed[unit]
        print(f"{unit:58} {entry['flops']:6} {entry['set']:7} {entry['toggling']:9}  {' '.join(sorted(entry['groups']))}")
    print(f"{len(quiet)} other units, {sum(entry['flops'] for entry in quiet)} flops, none in the set and none toggling")

    # ALWAYS-ON SET
    print()
    print(f"{'group':16} {'flops':>6} {'toggling':>9} {'quiet':>6}")
    for group in groups:
        names = [flop for flop in flops if group_of.get(flop) == group["name"]]
        active = sum(1 for flop in names if flop in toggling)
        print(f"{group['name']:16} {len(names):6} {active:9} {len(names) - active:6}")
    set_size = len(group_of)
    set_active = sum(1 for flop in group_of if flop in toggling)
    print(f"{'total':16} {set_size:6} {set_active:9} {set_size - set_active:6}")

    quiet_members = collections.Counter(unit_of(flop) for flop in group_of if flop not in toggling)
    if quiet_members:
        print()
        print("set members that never toggle, by unit:")
        for unit, count in sorted(quiet_members.items()):
            print(f"  {unit} {count}")

    # LATCHES AND CLOCK GATES
    # A lockup latch passes its flop's output while its own clock is low, so a latch on a stopped
    # branch follows an always-on flop. It counts with the flop that drives it.
    outside_latches = [latch for latch in latches if latch in toggling and source_of[latch] not in group_of]
    active_latches = sum(1 for latch in latches if latch in toggling)
    print()
    print(f"latches: {len(latches)}, {active_latches} toggling, {active_latches - len(outside_latches)} of them "
          f"behind a flop of the set")
    root_gates = [gate for gate in gates if ".u_root_gate_" in gate]
    print(f"clock gates: {len(gates)}, {sum(1 for gate in gates if gate in toggling)} with a running output")
    for gate in root_gates:
        print(f"  {gate}: {toggles(gate)} output edges")

    # VERDICT
    outside = sorted(flop for flop in flops if flop in toggling and flop not in group_of)
    if outside or outside_latches:
        print()
        print("toggling outside the always-on set, by unit:")
        by_unit = collections.defaultdict(list)
        for flop in outside:
            by_unit[unit_of(flop)].append(flop)
        for latch in outside_latches:
            source = source_of[latch]
            by_unit[f"latches behind {unit_of(source)}" if source else "latches behind no flop"].append(latch)
        for unit, names in sorted(by_unit.items()):
            print(f"  {unit}: {len(names)}, such as {', '.join(register_name(name) for name in names[:3])}")
        print(f"FAIL idle activity: {plural(len(outside), 'flop')} and {plural(len(outside_latches), 'latch')} "
              f"outside the always-on set toggle; {set_active} of {set_size} flops of the set toggle, "
              f"{len(flops)} flops in all")
        return 1
    print(f"PASS idle activity: {set_active} of {len(flops)} flops toggle, all in the always-on set of {set_size} "
          f"({set_size - set_active} of the set never toggle); {active_latches} latches toggle, each behind a flop "
          f"of the set")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL idle activity not measured: {error}")
        sys.exit(1)
