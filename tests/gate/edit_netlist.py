#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^[ \t]*\w+[ \t]+\\?(\S+)\s*\((.*?)\);", re.M | re.S)


def pin_span(text, bodies, name, pin):
    if name not in bodies:
        sys.exit(f"edit_netlist: no instance {name}")
    start, end = bodies[name]
    found = list(re.finditer(r"\." + pin + r"\((.*?)\)\s*(?:,|$)", text[start:end], re.S))
    if len(found) != 1:
        sys.exit(f"edit_netlist: pin {pin} of {name} found {len(found)} times")
    return start + found[0].start(1), start + found[0].end(1)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: edit_netlist.py NETLIST EDITS OUTPUT")
    source, edits, output = sys.argv[1:]
    text = open(source).read()

    bodies = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in bodies:
            sys.exit(f"edit_netlist: instance {match.group(1)} defined twice")
        bodies[match.group(1)] = match.span(2)

    # EDITS
    # A line is INSTANCE PIN followed by 1'b0, 1'b1 or OTHER_INSTANCE OTHER_PIN, with instance names
    # written without the escape backslash. Sources are looked up in the original netlist, so the
    # order of the edits does not matter.
    changes = {}
    for number, line in enumerate(open(edits), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) == 3 and fields[2] in ("1'b0", "1'b1"):
            net = fields[2]
        elif len(fields) == 4:
            start, end = pin_span(text, bodies, fields[2], fields[3])
            net = text[start:end].strip()
            net += " " if net.startswith("\\") else ""   # an escaped name ends at white space
        else:
            sys.exit(f"edit_netlist: {edits}:{number}: cannot parse '{line.strip()}'")
        span = pin_span(text, bodies, fields[0], fields[1])
        if span in changes:
            sys.exit(f"edit_netlist: {edits}:{number}: pin edited twice")
        changes[span] = net
        print(f"{fields[0]} {fields[1]}: {text[span[0]:span[1]].strip()} -> {net}")

    if not changes:
        sys.exit(f"edit_netlist: {edits} holds no edit")
    pieces = []
    position = 0
    for (start, end), net in sorted(changes.items()):
        pieces += [text[position:start], net]
        position = end
    pieces.append(text[position:])
    with open(output, "w") as file:
        file.write("".join(pieces))


if __name__ == "__main__":
    main()
