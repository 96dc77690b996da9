#!/usr/bin/env python3
"""Apply the kit update's cell replacements to the frozen synthesized netlist.

The ECO replaces each banned instance of the routed database by the cells that
eco/swap_cells.tcl reads from the kit update's replacements.tcl. This script makes the same
replacement in the synthesized netlist, so that the ECO's sign-off compares its final
netlist with a synthesized netlist that the updated kit can map: the same logic, gate for
gate, with each banned cell replaced as in the layout. A stage between two replacement
cells gets a wire of its own; a pin tied low in the layout is tied to 1'b0 here.

Usage: map_netlist.py REPLACEMENTS_TCL NETLIST_IN NETLIST_OUT

It stops with an error on a banned instance whose pins the replacement does not name, on
a pin map it cannot read, and when a banned cell is left in its output.
"""

import re
import sys


def tcl_list(text):
    """Split a Tcl list into its elements (braces only; no quoting or substitution)."""
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced braces in {text!r}")
            if depth > 0:
                current += char
            else:
                items.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                items.append(current)
                current = ""
        else:
            current += char
    if depth != 0:
        raise ValueError(f"unbalanced braces in {text!r}")
    if current:
        items.append(current)
    return items


def read_replacements(path):
    banned = None
    replacement = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set banned_cells \{(.*)\}", line)
            if match:
                banned = match.group(1).split()
                continue
            match = re.fullmatch(r"set replacement\((\S+)\) \{(.*)\}", line)
            if match:
                stages = []
                for stage in tcl_list(match.group(2)):
                    parts = tcl_list(stage)
                    if len(parts) != 3:
                        raise ValueError(f"unreadable stage {stage!r} of {match.group(1)}")
                    master, pin_map, output = parts
                    pins = tcl_list(pin_map)
                    if len(pins) % 2:
                        raise ValueError(f"odd pin map {pin_map!r} of {match.group(1)}")
                    stages.append((master, list(zip(pins[0::2], pins[1::2])), output))
                replacement[match.group(1)] = stages
                continue
            raise ValueError(f"unread line in {path}: {line!r}")
    if banned is None:
        raise ValueError(f"{path} names no banned cells")
    missing = [cell for cell in banned if cell not in replacement]
    if missing:
        raise ValueError(f"{path} gives no replacement for {missing}")
    return banned, replacement


INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    banned, replacement = read_replacements(sys.argv[1])
    with open(sys.argv[2]) as handle:
        lines = handle.read().split("\n")

    out = []
    counts = {cell: 0 for cell in banned}
    wires = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = INSTANCE.match(line)
        if not match or match.group(2) not in replacement:
            out.append(line)
            index += 1
            continue
        indent, master, name = match.groups()
        pins = {}
        index += 1
        while lines[index].strip() != ");":
            connection = CONNECTION.match(lines[index])
            if not connection:
                raise ValueError(f"unread connection of {name}: {lines[index]!r}")
            pins[connection.group(1)] = connection.group(2)
            index += 1
        index += 1
        counts[master] += 1
        stages = replacement[master]
        nets = dict(pins)
        used = set()
        for number, (new_master, pin_map, output) in enumerate(stages):
            connections = []
            for pin, source in pin_map:
                if source == "0":
                    connections.append((pin, "1'b0"))
                    continue
                if source not in nets:
                    raise ValueError(f"{name} ({master}) has no pin {source} for {new_master}")
                connections.append((pin, nets[source]))
                used.add(source)
            if number == len(stages) - 1:
                if output not in pins:
                    raise ValueError(f"{name} ({master}) has no output {output}")
                net = pins[output]
                used.add(output)
            else:
                wires += 1
                net = f"eco_stage_{wires}"
                out.append(f"{indent}wire {net};")
                nets[output] = net
            connections.append((output, net))
            out.append(f"{indent}{new_master} {name}_eco{number} (")
            out.append(",\n".join(f"{indent}  .{pin}({net})" for pin, net in connections))
            out.append(f"{indent});")
        unused = set(pins) - used
        if unused:
            raise ValueError(f"{name} ({master}): pins {sorted(unused)} are not in the replacement")

    text = "\n".join(out)
    left = [cell for cell in banned if re.search(rf"^\s*{cell}\s", text, re.M)]
    if left:
        raise ValueError(f"banned cells left in the output: {left}")
    header = (f"// Generated by eco/map_netlist.py from {sys.argv[2]} and {sys.argv[1]}:\n"
              "// the synthesized netlist with the kit update's banned cells replaced.\n")
    with open(sys.argv[3], "w") as handle:
        handle.write(header + text)
    for cell in banned:
        print(f"map_netlist: {counts[cell]} {cell} replaced")
    print(f"map_netlist: {wires} stage wires")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"map_netlist: ERROR {error}")
