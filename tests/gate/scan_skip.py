#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^[ \t]*\w+[ \t]+\\?(\S+)\s*\((.*?)\);", re.M | re.S)


def pin(text, span, name):
    found = re.search(r"\." + name + r"\((.*?)\)\s*(?:,|$)", text[span[0]:span[1]], re.S)
    if not found:
        sys.exit(f"scan_skip: no pin {name}")
    return span[0] + found.start(1), span[0] + found.end(1)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scan_skip.py NETLIST CHAIN_REPORT CHAIN POSITION OUTPUT")
    source, report, chain, position, output = sys.argv[1:]
    text = open(source).read()
    bodies = {match.group(1): match.span(2) for match in INSTANCE.finditer(text)}

    flops = []
    current = None
    for line in open(report):
        if line.startswith("chain "):
            current = line.split()[1]
        elif line.startswith("    ") and current == chain:
            flops.append(line.strip().replace("\\", ""))

    # The skipped flop is the first from POSITION (0 at the scan input) whose successor takes its Q
    # directly. The successor then takes the net on the skipped flop's own SCD.
    for index in range(int(position), len(flops) - 1):
        skipped, successor = flops[index], flops[index + 1]
        if skipped not in bodies or successor not in bodies:
            sys.exit(f"scan_skip: {skipped} or {successor} not in {source}")
        q_net = text[slice(*pin(text, bodies[skipped], "Q"))].strip()
        scd = pin(text, bodies[successor], "SCD")
        if text[slice(*scd)].strip() == q_net:
            break
    else:
        sys.exit(f"scan_skip: no directly linked pair in chain {chain} after position {position}")

    # an escaped name ends at white space
    scd_net = text[slice(*pin(text, bodies[skipped], "SCD"))].strip()
    scd_net += " " if scd_net.startswith("\\") else ""
    print(f"chain {chain} position {index}: {skipped} skipped, {successor} SCD -> {scd_net}")
    with open(output, "w") as file:
        file.write(text[:scd[0]] + scd_net + text[scd[1]:])


if __name__ == "__main__":
    main()
