#!/usr/bin/env python3
"""QR array schedule generator."""

import json
import math
import os
import random
import sys

WORDS_PER_ROW = 152
DIAGONALS = 16
Z_COLUMN = 16
WRITE_LATENCY = 10
DIAGONAL_SPACING = 11
ROW_LOAD = 1
SEED = 2027

# Row-relative times: the read of r_00 is cycle 0, its stage 3 is cycle 2.
FIRST_STAGE3 = 2
BYPASS_OFFSET = 6
CS_WRITE_OFFSET = 7
X_WRITE_OFFSET = 4
ANNEAL_STEPS = 600000
CLASH_WEIGHT = 40
START_TEMPERATURE = 5.0


def stage3(i):
    return FIRST_STAGE3 + DIAGONAL_SPACING * i


def column_words(j):
    return j + 1 if j < Z_COLUMN else DIAGONALS


def column_elements(j):
    return [(i, j) for i in range(min(j + 1, DIAGONALS))]


def fixed_reads():
    fixed = {}
    for i in range(DIAGONALS):
        fixed[(i, i)] = stage3(i) - 2
        fixed[(i, i + 1)] = stage3(i) + BYPASS_OFFSET
    return fixed


def static_windows(frame):
    """Earliest and latest read of every rotation element before any choice is made."""
    fixed = fixed_reads()
    windows = {}
    for j in range(1, Z_COLUMN + 1):
        rotations = [(i, j) for i in range(min(j, DIAGONALS))]
        for (i, jj) in rotations:
            low = stage3(i) + BYPASS_OFFSET
            high = stage3(i) + BYPASS_OFFSET + frame - 1
            if (i, jj) in fixed:
                low = high = fixed[(i, jj)]
            windows[(i, jj)] = [low, high]

        # Tighten along the column chain, four cycles per step
        for k in range(1, len(rotations)):
            previous, current = rotations[k - 1], rotations[k]
            windows[current][0] = max(windows[current][0], windows[previous][0] + X_WRITE_OFFSET)
        for k in range(len(rotations) - 2, -1, -1):
            current, following = rotations[k], rotations[k + 1]
            windows[current][1] = min(windows[current][1], windows[following][1] - X_WRITE_OFFSET)
    return windows


def partitions(rot_cells, frame, rng, count):
    """Random column-to-cell assignments with at most one frame of words per cell."""
    columns = list(range(Z_COLUMN + 1))
    found = []
    seen = set()
    attempts = 0
    while len(found) < count and attempts < count * 200:
        attempts += 1
        order = columns[:]
        rng.shuffle(order)
        order.sort(key=lambda j: -column_words(j) + rng.random() * 6)
        loads = [0] * rot_cells
        owner = {}
        ok = True
        for j in order:
            choices = [c for c in range(rot_cells) if loads[c] + column_words(j) <= frame]
            if not choices:
                ok = False
                break
            least = min(loads[c] for c in choices)
            candidates = [c for c in choices if loads[c] - least < 8]
            cell = rng.choice(candidates)
            owner[j] = cell
            loads[cell] += column_words(j)
        if not ok:
            continue

        # Number cells by their lowest column so that equal partitions compare equal
        relabel = {}
        for j in columns:
            if owner[j] not in relabel:
                relabel[owner[j]] = len(relabel)
        owner = {j: relabel[c] for j, c in owner.items()}
        key = tuple(owner[j] for j in columns)
        if key in seen:
            continue
        seen.add(key)
        found.append(owner)
    return found


def earliest_deadline_first(owner, frame):
    """Starting point for the search: each cell takes the ready read with the nearest deadline."""
    fixed = fixed_reads()
    windows = static_windows(frame)
    reads = {}
    busy = set((owner[w[1]], t) for w, t in fixed.items())
    for cell in set(owner.values()):
        pending = [w for w in windows if owner[w[1]] == cell and w not in fixed]
        t = 0
        while pending:
            if (cell, t) not in busy:
                ready = []
                for (i, j) in pending:
                    release = windows[(i, j)][0]
                    if i > 0 and (i - 1, j) not in fixed:
                        if (i - 1, j) not in reads:
                            continue
                        release = max(release, reads[(i - 1, j)] + X_WRITE_OFFSET)
                    if release <= t:
                        ready.append((windows[(i, j)][1], (i, j)))
                if ready:
                    deadline, word = min(ready)
                    reads[word] = min(t, deadline)
                    pending.remove(word)
            t += 1
    return reads


def solve_reads(owner, frame, rng, steps=ANNEAL_STEPS):
    """Read cycles for every word, each cell reading once per frame cycle; None if not found.

    Simulated annealing over the free reads. Every move keeps the window and the column
    chain, so only frame-cycle clashes and the coefficient lifetimes (the span from each
    stage 3 to the last read of its diagonal) enter the cost.
    """
    fixed = fixed_reads()
    windows = static_windows(frame)
    words = [(i, j) for j in range(Z_COLUMN + 1) for (i, _) in column_elements(j)]
    reads = {w: fixed[w] for w in words if w in fixed}
    free = [w for w in words if w not in fixed]
    reads.update(earliest_deadline_first(owner, frame))

    by_diagonal = {i: [(i, j) for j in range(i + 1, Z_COLUMN + 1)] for i in range(DIAGONALS)}

    def span(i):
        return max(reads[w] for w in by_diagonal[i]) - stage3(i)

    def port(word, cycle):
        return (owner[word[1]], cycle % frame)

    count = {}
    for w in words:
        count[port(w, reads[w])] = count.get(port(w, reads[w]), 0) + 1
    clashes = sum(n - 1 for n in count.values() if n > 1)
    spans = {i: span(i) for i in range(DIAGONALS)}
    cost = CLASH_WEIGHT * clashes + sum(spans.values())
    best = None

    for step in range(steps):
        if clashes == 0 and (best is None or cost < best[0]):
            best = (cost, dict(reads))
        temperature = max(0.05, START_TEMPERATURE * (1 - step / steps))

        # Pick a read and a new cycle inside its chain limits
        word = rng.choice(free)
        i, j = word
        low, high = windows[word]
        if (i - 1, j) in reads:
            low = max(low, reads[(i - 1, j)] + X_WRITE_OFFSET)
        if i + 1 < min(j, DIAGONALS):
            high = min(high, reads[(i + 1, j)] - X_WRITE_OFFSET)
        if low >= high:
            continue
        old = reads[word]
        new = rng.randint(low, high)
        if new == old:
            continue

        # Score the move
        old_port, new_port = port(word, old), port(word, new)
        delta_clashes = (-1 if count[old_port] > 1 else 0) + (1 if count.get(new_port, 0) > 0 else 0)
        reads[word] = new
        new_span = span(i)
        delta = CLASH_WEIGHT * delta_clashes + new_span - spans[i]
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            count[old_port] -= 1
            count[new_port] = count.get(new_port, 0) + 1
            clashes += delta_clashes
            spans[i] = new_span
            cost += delta
        else:
            reads[word] = old

    if clashes == 0 and (best is None or cost < best[0]):
        best = (cost, dict(reads))
    return None if best is None else best[1]


def allocate_entries(reads, frame):
    """Colour the circular lifetimes of the coefficient-file entries with the fewest entries."""
    arcs = []
    for i in range(DIAGONALS):
        write = stage3(i) + CS_WRITE_OFFSET
        loads = [reads[(i, j)] + 1 for j in range(i + 1, Z_COLUMN + 1)]
        last_use = max([t for t in loads if t > write], default=write + 1)
        cycles = {t % frame for t in range(write, last_use)}
        arcs.append(cycles)

    def colour(count):
        entry = [None] * DIAGONALS
        occupied = [set() for _ in range(count)]

        def place(i):
            if i == DIAGONALS:
                return True
            for e in range(count):
                if not (occupied[e] & arcs[i]):
                    occupied[e] |= arcs[i]
                    entry[i] = e
                    if place(i + 1):
                        return True
                    occupied[e] -= arcs[i]
            return False

        return entry if place(0) else None

    for count in range(1, DIAGONALS + 1):
        entry = colour(count)
        if entry is not None:
            return entry, count
    raise RuntimeError("no coefficient-file allocation")


def build(rot_cells, seed=SEED, tries=6):
    # One cell cannot fill frame cycles 1 to 7 at 152, so it takes the first longer frame that packs
    frame = math.ceil(WORDS_PER_ROW / rot_cells)
    rng = random.Random(seed * 10 + rot_cells)
    while True:
        best = None
        for owner in partitions(rot_cells, frame, rng, tries):
            reads = solve_reads(owner, frame, rng)
            if reads is None:
                continue
            entry, count = allocate_entries(reads, frame)
            score = (count, sum(reads.values()))
            if best is None or score < best[0]:
                best = (score, owner, reads, entry, count)
        if best is not None:
            break
        if rot_cells > 1 or frame > WORDS_PER_ROW + 16:
            raise RuntimeError(f"no schedule found for {rot_cells} rotation cells")
        print(f"schedule: no packing in a frame of {frame}, trying {frame + 1}", flush=True)
        frame += 1
    _, owner, reads, entry, count = best
    return assemble(rot_cells, frame, owner, reads, entry, count)


def assemble(rot_cells, frame, owner, reads, entry, count):
    # Local addresses by column, then row
    addresses = {}
    next_address = [0] * rot_cells
    for j in range(Z_COLUMN + 1):
        for word in column_elements(j):
            cell = owner[j]
            addresses[word] = next_address[cell]
            next_address[cell] += 1

    # Slots per column: a row's x word is loaded at the row load and is last written at its last read + 4
    last_read = max(reads.values())
    column_slots = [0]
    for j in range(1, Z_COLUMN + 1):
        column_last = max(reads[(i, j)] for i in range(min(j, DIAGONALS)))
        slot_count = 1
        while slot_count * frame + ROW_LOAD <= column_last + X_WRITE_OFFSET:
            slot_count += 1
        column_slots.append(slot_count)
    slots = max(column_slots)

    elements = []
    for j in range(Z_COLUMN + 1):
        for (i, jj) in column_elements(j):
            read = reads[(i, jj)]
            rotate = jj > i
            bypass = rotate and read + 1 == stage3(i) + CS_WRITE_OFFSET
            elements.append({
                "row": i,
                "col": jj,
                "cell": owner[jj],
                "address": addresses[(i, jj)],
                "read": read,
                "kind": "rotate" if rotate else "diag",
                "cs_entry": entry[i] if rotate else None,
                "cs_bypass": bypass,
                "to_vectoring": rotate and jj == i + 1 and jj < DIAGONALS,
            })

    return {
        "rot_cells": rot_cells,
        "frame": frame,
        "write_latency": WRITE_LATENCY,
        "slots": slots,
        "column_slots": column_slots,
        "cs_entries": count,
        "row_load": ROW_LOAD,
        "vectoring": [{"diag": i, "read": stage3(i) - 2, "stage3": stage3(i)} for i in range(DIAGONALS)],
        "elements": elements,
        "cs_writes": [{"diag": i, "cycle": stage3(i) + CS_WRITE_OFFSET, "entry": entry[i]}
                      for i in range(DIAGONALS)],
        "backsub_start": last_read + WRITE_LATENCY + 1 - ROW_LOAD,
    }


def verify(schedule):
    """Recheck every rule from the finished table; raises on the first violation."""
    frame = schedule["frame"]
    elements = schedule["elements"]
    by_word = {(e["row"], e["col"]): e for e in elements}

    def fail(message):
        raise AssertionError(f"rot_cells {schedule['rot_cells']}: {message}")

    expected = {(i, j) for i in range(DIAGONALS) for j in range(i, Z_COLUMN + 1)}
    if set(by_word) != expected or len(elements) != WORDS_PER_ROW:
        fail("words missing or duplicated")

    # Columns whole, ports once per frame cycle, addresses unique
    for j in range(Z_COLUMN + 1):
        if len({by_word[w]["cell"] for w in column_elements(j)}) != 1:
            fail(f"column {j} split")
    ports = set()
    places = set()
    for e in elements:
        key = (e["cell"], e["read"] % frame)
        if key in ports:
            fail(f"read port clash at cell {key[0]} cycle {key[1]}")
        ports.add(key)
        place = (e["cell"], e["address"])
        if place in places:
            fail(f"address {place} used twice")
        places.add(place)

    # Vectoring slots and the diagonal recurrence
    stage3_cycles = [v["stage3"] for v in schedule["vectoring"]]
    if len({v % frame for v in stage3_cycles}) != DIAGONALS:
        fail("vectoring stage 3 reused")
    for i in range(DIAGONALS):
        v = stage3_cycles[i]
        if i and v - stage3_cycles[i - 1] != DIAGONAL_SPACING:
            fail(f"diagonal {i} spacing")
        if by_word[(i, i)]["read"] != v - 2:
            fail(f"diagonal {i} read")
        if by_word[(i, i + 1)]["read"] != v + BYPASS_OFFSET:
            fail(f"element ({i}, {i + 1}) read")

    # Operand timing against the broadcast and the previous element of each column
    writes = {w["diag"]: w for w in schedule["cs_writes"]}
    for e in elements:
        if e["kind"] != "rotate":
            continue
        i, j = e["row"], e["col"]
        load = e["read"] + 1
        broadcast = stage3_cycles[i] + CS_WRITE_OFFSET
        if load < broadcast:
            fail(f"({i}, {j}) loads before its broadcast")
        if e["cs_bypass"] != (load == broadcast):
            fail(f"({i}, {j}) bypass flag")
        if load - broadcast >= frame:
            fail(f"({i}, {j}) coefficients outlive the frame")
        if i == 0 and load < schedule["row_load"] + 1:
            fail(f"(0, {j}) loads before its row is loaded")
        if i > 0 and load < by_word[(i - 1, j)]["read"] + X_WRITE_OFFSET + 1:
            fail(f"({i}, {j}) loads x before it is written")

    # Coefficient-file entries over every row in flight
    if any(not 0 <= w["entry"] < schedule["cs_entries"] for w in schedule["cs_writes"]):
        fail("coefficient entry out of range")
    for i in range(DIAGONALS):
        for e in elements:
            if e["kind"] != "rotate" or e["row"] != i or e["cs_bypass"]:
                continue
            start = writes[i]["cycle"]
            load = e["read"] + 1
            for other in schedule["cs_writes"]:
                if other["diag"] == i or other["entry"] != writes[i]["entry"]:
                    continue
                for shift in range(-4, 5):
                    t = other["cycle"] + shift * frame
                    if start < t < load:
                        fail(f"entry {writes[i]['entry']} of diagonal {i} overwritten by diagonal {other['diag']}")

    # Slots and back-substitution start
    last_read = max(e["read"] for e in elements)
    for j in range(1, Z_COLUMN + 1):
        column_last = max(by_word[(i, j)]["read"] for i in range(min(j, DIAGONALS)))
        count = schedule["column_slots"][j]
        if count > schedule["slots"] or count * frame + schedule["row_load"] <= column_last + X_WRITE_OFFSET:
            fail(f"too few x-file slots for column {j}")
    if schedule["backsub_start"] + schedule["row_load"] <= last_read + WRITE_LATENCY:
        fail("back-substitution starts before the last write")
    return True


# SystemVerilog package

def field_word(fields):
    value = 0
    for shift, width, data in fields:
        assert 0 <= data < (1 << width)
        value |= data << shift
    return value


READ_FIELDS = "valid[0] address[8:1] age[10:9] rotate[11] cs_entry[14:12] cs_bypass[15] x_column[20:16] to_vectoring[21]"


def read_word(e, frame):
    return field_word([
        (0, 1, 1),
        (1, 8, e["address"]),
        (9, 2, e["read"] // frame),
        (11, 1, 1 if e["kind"] == "rotate" else 0),
        (12, 3, e["cs_entry"] or 0),
        (15, 1, 1 if e["cs_bypass"] else 0),
        (16, 5, e["col"]),
        (21, 1, 1 if e["to_vectoring"] else 0),
    ])


def column_owner(schedule):
    return {e["col"]: e["cell"] for e in schedule["elements"]}


def package_text(schedules):
    lines = []
    add = lines.append
    add("// QR array schedule tables")
    add("// Generated by model/schedule.py; do not edit.")
    add("")
    add("package fpe_schedule_pkg;")
    add("")

    def scalar_function(name, values):
        add(f"  function automatic int {name}(input int rot_cells);")
        add("    case (rot_cells)")
        for s in schedules:
            add(f"      {s['rot_cells']}: return {values(s)};")
        add("      default: return 0;")
        add("    endcase")
        add("  endfunction")
        add("")

    # Sizes
    scalar_function("frame_length", lambda s: s["frame"])
    scalar_function("slot_count", lambda s: s["slots"])
    scalar_function("cs_entry_count", lambda s: s["cs_entries"])
    scalar_function("row_load_cycle", lambda s: s["row_load"])
    scalar_function("backsub_start_cycle", lambda s: s["backsub_start"])
    scalar_function("row_ages", lambda s: (s["row_load"] + s["backsub_start"]) // s["frame"] + 1)
    scalar_function("write_latency", lambda s: s["write_latency"])
    scalar_function("row_tag_modulus", lambda s: math.lcm(*[n for n in s["column_slots"] if n]))

    # Columns and their x-file slots
    add("  function automatic int column_slots(input int rot_cells, input int column);")
    add("    case (rot_cells)")
    for s in schedules:
        add(f"      {s['rot_cells']}:")
        add("        case (column)")
        for j in range(Z_COLUMN + 1):
            add(f"          {j}: return {s['column_slots'][j]};")
        add("          default: return 0;")
        add("        endcase")
    add("      default: return 0;")
    add("    endcase")
    add("  endfunction")
    add("")

    # Column homes
    add("  function automatic int column_cell(input int rot_cells, input int column);")
    add("    case (rot_cells)")
    for s in schedules:
        owner = column_owner(s)
        add(f"      {s['rot_cells']}:")
        add("        case (column)")
        for j in range(Z_COLUMN + 1):
            add(f"          {j}: return {owner[j]};")
        add("          default: return 0;")
        add("        endcase")
    add("      default: return 0;")
    add("    endcase")
    add("  endfunction")
    add("")
    # Read port table
    add(f"  // Read table fields: {READ_FIELDS}")
    add("  function automatic logic [21:0] read_entry(input int rot_cells, input int cell_index, input int phase);")
    add("    case (rot_cells)")
    for s in schedules:
        frame = s["frame"]
        owner = column_owner(s)
        add(f"      {s['rot_cells']}:")
        add("        case (cell_index * 256 + phase)")
        rows = sorted(s["elements"], key=lambda e: (e["cell"], e["read"] % frame))
        for e in rows:
            key = e["cell"] * 256 + e["read"] % frame
            add(f"          {key}: return 22'h{read_word(e, frame):06x};")
        add("          default: return 22'h0;")
        add("        endcase")
    add("      default: return 22'h0;")
    add("    endcase")
    add("  endfunction")
    add("")

    # Vectoring start, one cycle ahead of stage 3
    add("  // Vectoring table fields: valid[0] age[2:1] cell[4:3] from_regressor[5] diagonal[9:6]")
    add("  function automatic logic [9:0] vectoring_entry(input int rot_cells, input int phase);")
    add("    case (rot_cells)")
    for s in schedules:
        frame = s["frame"]
        owner = column_owner(s)
        add(f"      {s['rot_cells']}:")
        add("        case (phase)")
        for v in sorted(s["vectoring"], key=lambda v: (v["stage3"] - 1) % frame):
            t = v["stage3"] - 1
            word = field_word([(0, 1, 1), (1, 2, t // frame), (3, 2, owner[v["diag"]]),
                               (5, 1, 1 if v["diag"] == 0 else 0), (6, 4, v["diag"])])
            add(f"          {t % frame}: return 10'h{word:03x};")
        add("          default: return 10'h0;")
        add("        endcase")
    add("      default: return 10'h0;")
    add("    endcase")
    add("  endfunction")
    add("")

    # Coefficient-file writes
    add("  // Coefficient write fields: valid[0] age[2:1] entry[5:3]")
    add("  function automatic logic [5:0] cs_write_table(input int rot_cells, input int phase);")
    add("    case (rot_cells)")
    for s in schedules:
        frame = s["frame"]
        add(f"      {s['rot_cells']}:")
        add("        case (phase)")
        for w in sorted(s["cs_writes"], key=lambda w: w["cycle"] % frame):
            word = field_word([(0, 1, 1), (1, 2, w["cycle"] // frame), (3, 3, w["entry"])])
            add(f"          {w['cycle'] % frame}: return 6'h{word:02x};")
        add("          default: return 6'h0;")
        add("        endcase")
    add("      default: return 6'h0;")
    add("    endcase")
    add("  endfunction")
    add("")

    # Back-substitution map
    add("  // Factor location fields: address[7:0] cell[9:8]")
    add("  function automatic logic [9:0] factor_location(input int rot_cells, input int row, input int column);")
    add("    case (rot_cells)")
    for s in schedules:
        add(f"      {s['rot_cells']}:")
        add("        case (row * 32 + column)")
        for e in sorted(s["elements"], key=lambda e: (e["row"], e["col"])):
            word = field_word([(0, 8, e["address"]), (8, 2, e["cell"])])
            add(f"          {e['row'] * 32 + e['col']}: return 10'h{word:03x};")
        add("          default: return 10'h0;")
        add("        endcase")
    add("      default: return 10'h0;")
    add("    endcase")
    add("  endfunction")
    add("")
    add("endpackage")
    return "\n".join(lines) + "\n"


def summary(schedule):
    frame = schedule["frame"]
    owner = column_owner(schedule)
    words = [0] * schedule["rot_cells"]
    for e in schedule["elements"]:
        words[e["cell"]] += 1
    columns = [[j for j in range(Z_COLUMN + 1) if owner[j] == c] for c in range(schedule["rot_cells"])]
    return (f"rot_cells {schedule['rot_cells']}: frame {frame}, slots {schedule['slots']}, "
            f"cs entries {schedule['cs_entries']}, last read {max(e['read'] for e in schedule['elements'])}, "
            f"backsub start {schedule['backsub_start']} after the row load, words per cell {words}, columns {columns}")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out_dir = os.path.join(root, "build", "schedule")
    os.makedirs(out_dir, exist_ok=True)
    schedules = []
    for rot_cells in (1, 2, 3):
        print(f"schedule: searching for {rot_cells} rotation cell(s)", flush=True)
        schedule = build(rot_cells)
        verify(schedule)
        print("schedule: " + summary(schedule), flush=True)
        path = os.path.join(out_dir, f"schedule_rot{rot_cells}.json")
        with open(path, "w") as handle:
            json.dump(schedule, handle, indent=1)
        print(f"schedule: wrote {os.path.relpath(path, root)}", flush=True)
        schedules.append(schedule)
    package = os.path.join(root, "rtl", "fpe_schedule_pkg.sv")
    with open(package, "w") as handle:
        handle.write(package_text(schedules))
    print(f"schedule: wrote {os.path.relpath(package, root)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
