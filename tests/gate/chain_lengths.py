#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
SCAN_FLOP = re.compile(r"sg13g2_sdfr\w+$")


def read_netlist(path):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, drivers


def source(cells, drivers, net):
    # pad and number of inversions behind a net, with test_mode high
    inversions = 0
    for _ in range(200):
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        cell, pins = cells[drivers[net]]
        if cell.startswith("sg13g2_IOPadIn"):
            return drivers[net], inversions
        if cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins["A"]
        elif cell.startswith("sg13g2_buf_"):
            net = pins["A"]
        elif cell == "sg13g2_slgcp_1":
            net = pins["CLK"]
        elif cell.startswith("sg13g2_mux2_") and is_test_mode(cells, drivers, pins["S"]):
            net = pins["A1"]
        else:
            raise ValueError(f"net {net} is driven by {cell} {drivers[net]}")
    raise ValueError(f"net {net} is behind a loop")


def is_test_mode(cells, drivers, net):
    pad, inversions = source(cells, drivers, net)
    return pad == "u_pad_test_mode" and inversions % 2 == 0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chain_lengths.py NETLIST CHAIN_REPORT")
    cells, drivers = read_netlist(sys.argv[1])

    chains = []
    for line in open(sys.argv[2]):
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"index": int(fields[1]), "length": int(fields[3]), "flops": []})
        elif line.startswith("    ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    if len(chains) != 8:
        sys.exit(f"FAIL the chain report lists {len(chains)} chains, not 8")

    problems = []
    listed = set()
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']}: report names {len(chain['flops'])} flops for length {chain['length']}")
        falling_steps = 0
        previous_falling = False
        for flop in chain["flops"]:
            if flop not in cells or not SCAN_FLOP.match(cells[flop][0]):
                problems.append(f"chain {chain['index']}: {flop} is not a scan flop in the netlist")
                continue
            try:
                pad, inversions = source(cells, drivers, cells[flop][1]["CLK"])
            except ValueError as error:
                problems.append(f"chain {chain['index']}: clock of {flop}: {error}")
                continue
            if pad != "u_pad_clk_core":
                problems.append(f"chain {chain['index']}: {flop} is clocked from {pad} in test mode")
            # A falling-edge flop right after a rising-edge flop captures in the same shift cycle.
            falling = inversions % 2 == 1
            falling_steps += falling and not previous_falling
            previous_falling = falling
            listed.add(flop)
        print(f"chain {chain['index']} flops {chain['length']} falling-edge entries {falling_steps} "
              f"shift length {chain['length'] - falling_steps}")

    # every scan flop of the netlist must sit in exactly one chain
    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    total = sum(len(chain["flops"]) for chain in chains)
    if total != len(listed) or listed != scan_flops:
        problems.append(f"chains name {total} flops, {len(listed)} distinct; the netlist has {len(scan_flops)} "
                        f"scan flops, {len(scan_flops - listed)} of them in no chain")
    print(f"scan flops {len(scan_flops)}")

    for problem in problems[:10]:
        print(problem)
    if len(problems) > 10:
        print(f"... {len(problems) - 10} more problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
