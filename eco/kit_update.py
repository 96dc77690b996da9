#!/usr/bin/env python3
# Late kit update

import argparse
import itertools
import os
import re
import shutil
import sys
from pathlib import Path

BANNED = ["sg13g2_a21oi_1", "sg13g2_a22oi_1", "sg13g2_o21ai_1", "sg13g2_dlygate4sd1_1"]

# Replacement of each banned cell, as stages of (master, pin map, output net). A pin map
# value is a pin of the banned cell, a net of an earlier stage, or the constant 0. The
# last stage drives the banned cell's output.
REPLACEMENTS = {
    "sg13g2_a21oi_1": [("sg13g2_a21oi_2", {"A1": "A1", "A2": "A2", "B1": "B1"}, "Y")],
    "sg13g2_a22oi_1": [("sg13g2_a221oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "C1": "0"}, "Y")],
    "sg13g2_o21ai_1": [
        ("sg13g2_or2_1", {"A": "A1", "B": "A2"}, "X"),
        ("sg13g2_nand2_1", {"A": "X", "B": "B1"}, "Y"),
    ],
    "sg13g2_dlygate4sd1_1": [("sg13g2_dlygate4sd2_1", {"A": "A"}, "X")],
}

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SCALED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CAP_SCALE = 1.10

LIB_DIR = "libs.ref/sg13g2_stdcell/lib"
TECH_LEF = "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
RCX_RULES = "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

# Coupling and fringe columns of a distance table. RESOVER tables hold a second spacing
# there and carry resistance only, so they are left alone.
RCX_CAP_TABLES = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
RCX_CAP_COLUMNS = (1, 2)


class UpdateError(Exception):
    pass


def say(text):
    print(f"kit_update: {text}", flush=True)


def number(value):
    return f"{value:.6g}"


# Liberty cells

def cell_span(text, name):
    match = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text, re.M)
    if not match:
        return None
    depth = 0
    quoted = False
    for index in range(match.end() - 1, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                end = text.find("\n", index)
                return match.start(), len(text) if end < 0 else end + 1
    raise UpdateError(f"cell {name} has no closing brace")


def cell_functions(text, name):
    span = cell_span(text, name)
    if span is None:
        raise UpdateError(f"cell {name} not found")
    body = text[span[0]:span[1]]
    pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
    functions = dict(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body))
    inputs = [pin for pin in pins if pin not in functions]
    return inputs, functions


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise UpdateError(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise UpdateError(f"unknown pin {token} in {expression}")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise UpdateError(f"trailing tokens in {expression}")
    return result


def check_replacement(text, banned, stages):
    inputs, functions = cell_functions(text, banned)
    if len(functions) != 1:
        raise UpdateError(f"{banned} has {len(functions)} outputs")
    (output, function), = functions.items()
    for bits in itertools.product([False, True], repeat=len(inputs)):
        nets = dict(zip(inputs, bits))
        nets["0"] = False
        for master, pin_map, net in stages:
            stage_inputs, stage_functions = cell_functions(text, master)
            if set(stage_inputs) != set(pin_map):
                raise UpdateError(f"{master} inputs {stage_inputs} differ from the map {sorted(pin_map)}")
            stage_values = {pin: nets[source] for pin, source in pin_map.items()}
            nets[net] = evaluate(stage_functions[net], stage_values)
        if nets[stages[-1][2]] != evaluate(function, dict(zip(inputs, bits))):
            raise UpdateError(f"{banned} differs from its replacement at {dict(zip(inputs, bits))}")
    if stages[-1][2] != output:
        raise UpdateError(f"{banned} drives {output}, its replacement {stages[-1][2]}")
    return len(inputs)


def update_liberty(source):
    text = source.read_text()
    for banned, stages in REPLACEMENTS.items():
        count = check_replacement(text, banned, stages)
        say(f"{source.name}: {banned} equals {' + '.join(stage[0] for stage in stages)} on all {2 ** count} input states")
    for banned in BANNED:
        span = cell_span(text, banned)
        if span is None:
            raise UpdateError(f"{source.name}: banned cell {banned} not found")
        text = text[:span[0]] + text[span[1]:]
        if cell_span(text, banned) is not None:
            raise UpdateError(f"{source.name}: {banned} is defined twice")
    for banned in BANNED:
        if re.search(r"\b" + banned + r"\b", text):
            raise UpdateError(f"{source.name}: {banned} still named after removal")
    return text


# Technology LEF

def lef_layers(text):
    return [(match.group(1), match.start(), match.end())
            for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)]


def update_lef(text):
    counts = {}
    pieces = []
    last = 0
    for name, start, end in lef_layers(text):
        if name not in SCALED_LAYERS:
            continue
        body = text[start:end]

        def scale(match):
            counts[name] = counts.get(name, 0) + 1
            return f"{match.group(1)}{number(float(match.group(2)) * CAP_SCALE)}{match.group(3)}"

        body = re.sub(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;)", scale, body, flags=re.M)
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    for name in SCALED_LAYERS:
        if counts.get(name, 0) != 2:
            raise UpdateError(f"LEF layer {name}: {counts.get(name, 0)} capacitance entries scaled, 2 expected")
        say(f"LEF {name}: area and edge capacitance scaled by {CAP_SCALE}")
    return "".join(pieces)


def layer_rc(text):
    rc = {}
    for name, start, end in lef_layers(text):
        if name not in SCALED_LAYERS:
            continue
        body = text[start:end]
        width = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M).group(1))
        sheet = float(re.search(r"RESISTANCE\s+RPERSQ\s+(\S+)\s*;", body).group(1))
        area = float(re.search(r"CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;", body).group(1))
        edge = float(re.search(r"EDGECAPACITANCE\s+(\S+)\s*;", body).group(1))
        rc[name] = (sheet / width, area * width + 2 * edge)
    return rc


def routing_layers(text):
    return [name for name, start, end in lef_layers(text)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", text[start:end], re.M)]


# OpenRCX rules

def rcx_tables(lines):
    header = None
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "Metal" and fields[1].isdigit():
            header = fields
        elif fields and fields[0] in ("DIST", "END", "WIDTH") or not fields:
            continue
        elif header and re.fullmatch(r"[-+0-9.eE]+", fields[0]):
            yield index, header


def update_rules(text, levels):
    match = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not match:
        raise UpdateError("rules have no LayerCount line")
    layer_count = int(match.group(1))
    if layer_count != len(levels):
        raise UpdateError(f"rules hold {layer_count} layers, the LEF {len(levels)} routing layers")
    scaled_levels = {str(levels.index(name) + 1): name for name in SCALED_LAYERS}
    lines = text.split("\n")
    counts = {name: 0 for name in SCALED_LAYERS}
    for index, header in rcx_tables(lines):
        if header[1] not in scaled_levels or header[2] not in RCX_CAP_TABLES:
            continue
        fields = lines[index].split()
        if len(fields) != 4:
            raise UpdateError(f"rules line {index + 1} has {len(fields)} fields, 4 expected")
        for column in RCX_CAP_COLUMNS:
            fields[column] = number(float(fields[column]) * CAP_SCALE)
        lines[index] = " ".join(fields)
        counts[scaled_levels[header[1]]] += 1
    for name in SCALED_LAYERS:
        if counts[name] == 0:
            raise UpdateError(f"rules: no capacitance entry of {name} found")
        say(f"rules {name} (Metal {levels.index(name) + 1}): {counts[name]} entries scaled by {CAP_SCALE}")
    return "\n".join(lines)


# Checks of a written update

def scaled_entry(kit_field, updated_field):
    kit_value = float(kit_field)
    return abs(float(updated_field) - kit_value * CAP_SCALE) <= 1e-5 * abs(kit_value)


def check_lef(kit_text, updated_text):
    kit_lines = kit_text.split("\n")
    updated_lines = updated_text.split("\n")
    if len(kit_lines) != len(updated_lines):
        raise UpdateError(f"LEF has {len(updated_lines)} lines, the kit {len(kit_lines)}")
    changed = [index for index, (kit_line, updated_line) in enumerate(zip(kit_lines, updated_lines))
               if kit_line != updated_line]
    allowed = set()
    for name, start, end in lef_layers(kit_text):
        if name in SCALED_LAYERS:
            first = kit_text.count("\n", 0, start)
            for offset, line in enumerate(kit_text[start:end].split("\n")):
                if re.match(r"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s", line):
                    allowed.add(first + offset)
    if set(changed) != allowed:
        raise UpdateError(f"LEF lines changed {sorted(set(changed) ^ allowed)[:5]} against the capacitance entries")
    kit_rc = layer_rc(kit_text)
    for name, (res, cap) in layer_rc(updated_text).items():
        ratio = cap / kit_rc[name][1]
        if abs(ratio - CAP_SCALE) > 1e-4 or res != kit_rc[name][0]:
            raise UpdateError(f"LEF {name}: capacitance ratio {ratio:.4f}, resistance {res} against {kit_rc[name][0]}")
        say(f"check LEF {name}: capacitance {ratio:.4f} of the kit's, resistance unchanged")


def check_rules(kit_text, updated_text, levels):
    kit_lines = kit_text.split("\n")
    updated_lines = updated_text.split("\n")
    if len(kit_lines) != len(updated_lines):
        raise UpdateError(f"rules have {len(updated_lines)} lines, the kit {len(kit_lines)}")
    scaled_levels = {str(levels.index(name) + 1): name for name in SCALED_LAYERS}
    scaled = {index: scaled_levels[header[1]] for index, header in rcx_tables(kit_lines)
              if header[1] in scaled_levels and header[2] in RCX_CAP_TABLES}
    counts = {name: 0 for name in SCALED_LAYERS}
    for index, (kit_line, updated_line) in enumerate(zip(kit_lines, updated_lines)):
        if index not in scaled:
            if kit_line != updated_line:
                raise UpdateError(f"rules line {index + 1} changed outside Metal2 to Metal5 capacitance")
            continue
        kit_fields = kit_line.split()
        updated_fields = updated_line.split()
        same_others = [kit_fields[column] == updated_fields[column] for column in (0, 3)]
        if len(updated_fields) != 4 or not all(same_others) or not all(
                scaled_entry(kit_fields[column], updated_fields[column]) for column in RCX_CAP_COLUMNS):
            raise UpdateError(f"rules line {index + 1}: '{updated_line}' is not '{kit_line}' scaled")
        counts[scaled[index]] += 1
    for name in SCALED_LAYERS:
        if counts[name] == 0:
            raise UpdateError(f"rules: no scaled entry of {name}")
        say(f"check rules {name}: {counts[name]} entries at {CAP_SCALE} of the kit's")


def check_output(kit, out):
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        kit_text = (kit / LIB_DIR / name).read_text()
        updated_text = (out / "lib" / name).read_text()
        for banned in BANNED:
            if re.search(r"\b" + banned + r"\b", updated_text):
                raise UpdateError(f"{name}: banned cell {banned} present")
        kit_cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", kit_text, re.M))
        updated_cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", updated_text, re.M))
        if kit_cells - updated_cells != set(BANNED) or updated_cells - kit_cells:
            raise UpdateError(f"{name}: cells differ from the kit by more than the banned ones")
        say(f"check {name}: {len(updated_cells)} cells, none banned")

    kit_lef = (kit / TECH_LEF).read_text()
    check_lef(kit_lef, (out / "lef" / "sg13g2_tech.lef").read_text())
    check_rules((kit / RCX_RULES).read_text(), (out / "openrcx" / Path(RCX_RULES).name).read_text(),
                routing_layers(kit_lef))

    # The updated kit tree must lead to the updated files, and to the kit for the rest
    tree = out / "pdk" / kit.name
    for path, updated in updated_files(out).items():
        if (tree / path).resolve() != updated.resolve():
            raise UpdateError(f"updated kit: {path} does not lead to {updated}")
    for path in (TECH_LEF.replace("sg13g2_tech", "sg13g2_stdcell"), "libs.tech/klayout"):
        if (kit / path).exists() and (tree / path).resolve() != (kit / path).resolve():
            raise UpdateError(f"updated kit: {path} does not lead to the kit's")
    say(f"check updated kit: {len(updated_files(out))} files updated, the rest from the kit")


# Updated kit tree

def updated_files(out):
    files = {f"{LIB_DIR}/sg13g2_stdcell_{corner}.lib": out / "lib" / f"sg13g2_stdcell_{corner}.lib"
             for corner in CORNERS}
    files[TECH_LEF] = out / "lef" / "sg13g2_tech.lef"
    files[RCX_RULES] = out / "openrcx" / Path(RCX_RULES).name
    return files


def write_tree(kit, out):
    """Mirror the kit with links, so that a flow script reads the updated files by PDK_ROOT."""
    updated = {Path(path): file.resolve() for path, file in updated_files(out).items()}
    parents = {parent for path in updated for parent in path.parents}
    tree = out / "pdk" / kit.name

    def mirror(relative):
        (tree / relative).mkdir(parents=True, exist_ok=True)
        for entry in sorted((kit / relative).iterdir()):
            path = relative / entry.name
            if path in updated:
                (tree / path).symlink_to(updated[path])
            elif path in parents:
                mirror(path)
            else:
                (tree / path).symlink_to(entry.resolve())

    if (out / "pdk").exists():
        shutil.rmtree(out / "pdk")
    mirror(Path("."))
    say(f"wrote the updated kit tree pdk/{kit.name}")


# Run

def write_update(kit, out):
    (out / "lib").mkdir(parents=True, exist_ok=True)
    (out / "lef").mkdir(exist_ok=True)
    (out / "openrcx").mkdir(exist_ok=True)

    # Remove the banned cells from each corner's Liberty
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        text = update_liberty(kit / LIB_DIR / name)
        (out / "lib" / name).write_text(text)
        say(f"wrote lib/{name} without {len(BANNED)} banned cells")

    # Scale the wire capacitance of the technology LEF
    kit_lef = (kit / TECH_LEF).read_text()
    updated_lef = update_lef(kit_lef)
    (out / "lef" / "sg13g2_tech.lef").write_text(updated_lef)
    say("wrote lef/sg13g2_tech.lef")

    # Write the per-layer RC that OpenROAD derives from the LEF, in ohm and farad per
    # micron, converted to the timer's units when sourced
    lines = []
    for name, (res, cap) in layer_rc(updated_lef).items():
        lines.append(f"set_layer_rc -layer {name}"
                     f" -resistance [expr {{{number(res)} / [sta::resistance_ui_sta 1.0]}}]"
                     f" -capacitance [expr {{{number(cap * 1e-12)} / [sta::capacitance_ui_sta 1.0]}}]")
    (out / "layer_rc.tcl").write_text("\n".join(lines) + "\n")
    say(f"wrote layer_rc.tcl for {len(lines)} layers")

    # Scale the extraction rules
    rules = update_rules((kit / RCX_RULES).read_text(), routing_layers(kit_lef))
    (out / "openrcx" / Path(RCX_RULES).name).write_text(rules)
    say(f"wrote openrcx/{Path(RCX_RULES).name}")

    # Write the checked replacements for the ECO
    lines = ["set banned_cells {" + " ".join(BANNED) + "}"]
    for banned, stages in REPLACEMENTS.items():
        words = [f"{{{master} {{{' '.join(f'{pin} {source}' for pin, source in pin_map.items())}}} {net}}}"
                 for master, pin_map, net in stages]
        lines.append(f"set replacement({banned}) {{{' '.join(words)}}}")
    (out / "replacements.tcl").write_text("\n".join(lines) + "\n")
    say("wrote replacements.tcl")

    write_tree(kit, out)


def main():
    parser = argparse.ArgumentParser(description="Apply the late kit update to copies of the kit's views.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2"))
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--check", action="store_true", help="check an update already written, write nothing")
    args = parser.parse_args()
    kit = Path(args.kit)
    out = Path(args.out)
    try:
        if args.check:
            check_output(kit, out)
        else:
            write_update(kit, out)
            check_output(kit, out)
    except (UpdateError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
