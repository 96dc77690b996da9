#!/usr/bin/env python3
# QR array schedule replay check

import argparse
import collections
import json
import pathlib
import sys

DIAGONALS = 16
Z_COLUMN = 16
WORDS_PER_ROW = 152
MINIMUM_WRITE_LATENCY = 10
CS_WRITE_OFFSET = 7
X_WRITE_OFFSET = 4
STAGE_A_OFFSET = 2
DIAGONAL_STEP_LIMIT = 13
ADDRESS_LIMIT = 256
REPORT_LIMIT = 4

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_FILES = [REPOSITORY / "build" / "schedule" / f"schedule_rot{cells}.json" for cells in (1, 2, 3)]


class Findings:
    """Conflicts grouped by kind; only the first few of a kind are printed."""

    def __init__(self):
        self.counts = collections.Counter()

    def fail(self, kind, message):
        self.counts[kind] += 1
        if self.counts[kind] <= REPORT_LIMIT:
            print(f"  FAIL {kind}: {message}")
        elif self.counts[kind] == REPORT_LIMIT + 1:
            print(f"  FAIL {kind}: further conflicts of this kind not shown")

    def total(self):
        return sum(self.counts.values())


def word_name(element):
    return f"({element['row']}, {element['col']})"


def check_structure(schedule, findings):
    """Every word once, whole columns, unique addresses, consistent tables."""
    elements = schedule["elements"]
    seen = collections.Counter((e["row"], e["col"]) for e in elements)
    expected = {(i, j) for i in range(DIAGONALS) for j in range(i, Z_COLUMN + 1)}
    for word in sorted(expected - set(seen)):
        findings.fail("word missing", f"word {word} has no element")
    for word, count in sorted(seen.items()):
        if word not in expected:
            findings.fail("word unknown", f"word {word} is not a factor or right-hand-side word")
        elif count > 1:
            findings.fail("word duplicated", f"word {word} appears {count} times")

    # Columns and addresses
    column_cells = collections.defaultdict(set)
    addresses = collections.defaultdict(list)
    for e in elements:
        column_cells[e["col"]].add(e["cell"])
        addresses[(e["cell"], e["address"])].append(word_name(e))
        if not 0 <= e["cell"] < schedule["rot_cells"]:
            findings.fail("cell range", f"word {word_name(e)} in cell {e['cell']}")
        if not 0 <= e["address"] < ADDRESS_LIMIT:
            findings.fail("address range", f"word {word_name(e)} at address {e['address']}")
        kind = "diag" if e["row"] == e["col"] else "rotate"
        if e["kind"] != kind:
            findings.fail("element kind", f"word {word_name(e)} marked {e['kind']}, should be {kind}")
        if kind == "rotate" and not e["cs_bypass"] and e["cs_entry"] is None:
            findings.fail("coefficient entry", f"word {word_name(e)} has neither an entry nor the bypass")
        if e["cs_entry"] is not None and not 0 <= e["cs_entry"] < schedule["cs_entries"]:
            findings.fail("coefficient entry", f"word {word_name(e)} uses entry {e['cs_entry']} "
                          f"of {schedule['cs_entries']}")
        wanted = kind == "rotate" and e["col"] == e["row"] + 1 and e["col"] < DIAGONALS
        if e["to_vectoring"] != wanted:
            findings.fail("vectoring input", f"word {word_name(e)} has to_vectoring {e['to_vectoring']}")
    for column, cells in sorted(column_cells.items()):
        if len(cells) > 1:
            findings.fail("column split", f"column {column} spread over cells {sorted(cells)}")
    for (cell, address), words in sorted(addresses.items()):
        if len(words) > 1:
            findings.fail("address reused", f"cell {cell} address {address} holds {', '.join(words)}")

    # Diagonal and broadcast tables
    vectoring = collections.Counter(v["diag"] for v in schedule["vectoring"])
    broadcasts = collections.Counter(w["diag"] for w in schedule["cs_writes"])
    for diag in range(DIAGONALS):
        if vectoring[diag] != 1:
            findings.fail("vectoring table", f"diagonal {diag} listed {vectoring[diag]} times")
        if broadcasts[diag] != 1:
            findings.fail("broadcast table", f"diagonal {diag} listed {broadcasts[diag]} times")
    if schedule["write_latency"] < MINIMUM_WRITE_LATENCY:
        findings.fail("write latency", f"{schedule['write_latency']} is below the rotation pipeline's "
                      f"{MINIMUM_WRITE_LATENCY}")
    if schedule["slots"] < 1:
        findings.fail("x slot", f"{schedule['slots']} slots")


def check_row(schedule, findings):
    """Timing rules inside one row, in row-relative cycles."""
    vectoring = {v["diag"]: v for v in schedule["vectoring"]}
    broadcasts = {w["diag"]: w for w in schedule["cs_writes"]}
    by_word = {(e["row"], e["col"]): e for e in schedule["elements"]}

    # Vectoring reads and the diagonal step
    if vectoring[0]["stage3"] != schedule["row_load"] + 1:
        findings.fail("vectoring input", f"row x vector loaded at the end of {schedule['row_load']} but diagonal 0 "
                      f"stage 3 at {vectoring[0]['stage3']}")
    for diag, entry in sorted(vectoring.items()):
        if entry["read"] != entry["stage3"] - 2:
            findings.fail("diagonal read", f"diagonal {diag} read at {entry['read']}, stage 3 at {entry['stage3']}")
        element = by_word.get((diag, diag))
        if element and element["read"] != entry["read"]:
            findings.fail("diagonal read", f"word ({diag}, {diag}) read at {element['read']}, "
                          f"vectoring expects {entry['read']}")
        if diag in broadcasts and broadcasts[diag]["cycle"] != entry["stage3"] + CS_WRITE_OFFSET:
            findings.fail("broadcast table", f"diagonal {diag} broadcast at {broadcasts[diag]['cycle']}, "
                          f"expected stage 3 + {CS_WRITE_OFFSET}")
        if diag + 1 < DIAGONALS and (diag, diag + 1) in by_word and diag + 1 in vectoring:
            arrival = by_word[(diag, diag + 1)]["read"] + X_WRITE_OFFSET
            if arrival != vectoring[diag + 1]["stage3"] - 1:
                findings.fail("vectoring input", f"x of word ({diag}, {diag + 1}) arrives at the end of "
                              f"{arrival}, diagonal {diag + 1} registers it at {vectoring[diag + 1]['stage3'] - 1}")
            step = arrival - entry["read"] + 1
            if step > DIAGONAL_STEP_LIMIT:
                findings.fail("diagonal step", f"diagonal {diag} takes {step} cycles, limit {DIAGONAL_STEP_LIMIT}")

    # Coefficients and x order of every rotation
    for (i, j), element in sorted(by_word.items()):
        if element["kind"] != "rotate" or i not in broadcasts:
            continue
        load = element["read"] + 1
        broadcast = broadcasts[i]["cycle"]
        if load < broadcast:
            findings.fail("coefficient not ready", f"word ({i}, {j}) loads operands at {load}, "
                          f"diagonal {i} broadcasts at {broadcast}")
        elif element["cs_bypass"] and load != broadcast:
            findings.fail("coefficient bypass", f"word ({i}, {j}) takes the bypass at {load}, "
                          f"broadcast is at {broadcast}")
        elif not element["cs_bypass"] and load == broadcast:
            findings.fail("coefficient not ready", f"word ({i}, {j}) reads its entry in the broadcast cycle {load}")
        elif not element["cs_bypass"] and element["cs_entry"] != broadcasts[i]["entry"]:
            findings.fail("coefficient entry", f"word ({i}, {j}) reads entry {element['cs_entry']}, "
                          f"diagonal {i} writes entry {broadcasts[i]['entry']}")

        if i == 0:
            if load <= schedule["row_load"]:
                findings.fail("x order", f"word (0, {j}) loads x at {load}, row x vector loaded at the end of {schedule['row_load']}")
        elif (i - 1, j) in by_word:
            previous = by_word[(i - 1, j)]["read"]
            if load < previous + X_WRITE_OFFSET + 1:
                findings.fail("x order", f"word ({i}, {j}) loads x at {load}, word ({i - 1}, {j}) "
                              f"writes it at the end of {previous + X_WRITE_OFFSET}")


def check_frame(schedule, findings):
    """Port and unit uses modulo the frame."""
    frame = schedule["frame"]
    latency = schedule["write_latency"]
    reads = collections.defaultdict(list)
    writes = collections.defaultdict(list)
    stage_a = collections.defaultdict(list)
    for e in schedule["elements"]:
        reads[(e["cell"], e["read"] % frame)].append(word_name(e))
        writes[(e["cell"], (e["read"] + latency) % frame)].append(word_name(e))
        if e["kind"] == "rotate":
            stage_a[(e["cell"], (e["read"] + STAGE_A_OFFSET) % frame)].append(word_name(e))
    for table, kind in ((reads, "read port"), (writes, "write port"), (stage_a, "stage A")):
        for (cell, phase), words in sorted(table.items()):
            if len(words) > 1:
                findings.fail(kind, f"cell {cell} frame cycle {phase}: {', '.join(words)}")

    stage3 = collections.defaultdict(list)
    for v in schedule["vectoring"]:
        stage3[v["stage3"] % frame].append(v["diag"])
    for phase, diagonals in sorted(stage3.items()):
        if len(diagonals) > 1:
            findings.fail("vectoring stage 3", f"frame cycle {phase}: diagonals {diagonals}")


def replay(schedule, findings, row_count):
    """Run row_count rows in absolute cycles, the last one followed by back-substitution."""
    frame = schedule["frame"]
    latency = schedule["write_latency"]
    row_load = schedule["row_load"]
    slots = schedule["slots"]
    broadcasts = {w["diag"]: w for w in schedule["cs_writes"]}

    # Entry writes of every row in flight
    entry_writes = collections.defaultdict(list)
    for row in range(row_count):
        for diag, write in broadcasts.items():
            entry_writes[write["entry"]].append((row * frame + write["cycle"], row, diag))
    for events in entry_writes.values():
        events.sort()

    address_events = collections.defaultdict(list)
    slot_busy = collections.defaultdict(list)
    last_write = None
    for row in range(row_count):
        base = row * frame
        last_access = base + row_load
        for e in schedule["elements"]:
            read = base + e["read"]
            write = read + latency
            address_events[(e["cell"], e["address"])].append((read, "read", row, word_name(e)))
            address_events[(e["cell"], e["address"])].append((write, "write", row, word_name(e)))
            last_write = write if last_write is None else max(last_write, write)
            if e["kind"] == "rotate":
                last_access = max(last_access, read + X_WRITE_OFFSET)

            # Entry still holds this diagonal's coefficients at the operand load
            if e["kind"] == "rotate" and not e["cs_bypass"] and e["row"] in broadcasts:
                own = base + broadcasts[e["row"]]["cycle"]
                load = read + 1
                for cycle, other_row, other_diag in entry_writes[e["cs_entry"]]:
                    if (other_row, other_diag) == (row, e["row"]):
                        continue
                    if own <= cycle < load:
                        findings.fail("coefficient overwrite", f"row {row} word {word_name(e)} loads entry "
                                      f"{e['cs_entry']} at {load}, rewritten by row {other_row} diagonal "
                                      f"{other_diag} at the end of {cycle}")
        slot_busy[row % slots].append((base + row_load, last_access, row))

    # Words in row order, and never read and written in one cycle
    for (cell, address), events in sorted(address_events.items()):
        events.sort(key=lambda event: (event[0], event[1] == "write"))
        cycles = collections.defaultdict(list)
        for cycle, action, row, word in events:
            cycles[cycle].append((action, row, word))
        for cycle, actions in sorted(cycles.items()):
            kinds = {action for action, _, _ in actions}
            if len(actions) > 1 and kinds == {"read", "write"}:
                findings.fail("read and write one address", f"cell {cell} address {address} at cycle {cycle}: "
                              + ", ".join(f"row {row} {action} {word}" for action, row, word in actions))
        for row in range(1, row_count):
            previous_write = [c for c, action, r, _ in events if action == "write" and r == row - 1]
            current_read = [c for c, action, r, _ in events if action == "read" and r == row]
            if previous_write and current_read and min(current_read) <= max(previous_write):
                findings.fail("row order", f"cell {cell} address {address}: row {row} reads at "
                              f"{min(current_read)}, row {row - 1} writes at {max(previous_write)}")

    # x-file slots
    for slot, uses in sorted(slot_busy.items()):
        uses.sort()
        for (start, end, row), (next_start, _, next_row) in zip(uses, uses[1:]):
            if next_start <= end:
                findings.fail("x slot", f"slot {slot} loaded for row {next_row} at the end of {next_start}, "
                              f"row {row} uses it until {end}")

    # Back-substitution after the last row
    start = (row_count - 1) * frame + row_load + schedule["backsub_start"]
    if start <= last_write:
        findings.fail("back-substitution", f"starts at {start}, last write of row {row_count - 1} "
                      f"is at {last_write}")
    return start, last_write


def check_file(path, row_count):
    print(f"check_schedule: {path}")
    findings = Findings()
    try:
        schedule = json.loads(pathlib.Path(path).read_text())
        for key in ("rot_cells", "frame", "write_latency", "slots", "cs_entries", "row_load",
                    "vectoring", "elements", "cs_writes", "backsub_start"):
            if key not in schedule:
                raise KeyError(key)

        print(f"  rot_cells {schedule['rot_cells']}, frame {schedule['frame']}, "
              f"{len(schedule['elements'])} words, {schedule['slots']} slots, "
              f"{schedule['cs_entries']} entries")
        print("  checking words, columns and tables")
        check_structure(schedule, findings)
        print("  checking ports and units modulo the frame")
        check_frame(schedule, findings)
        print("  checking the row timing")
        check_row(schedule, findings)
        print(f"  replaying {row_count} rows and the back-substitution start")
        start, last_write = replay(schedule, findings, row_count)
        print(f"  last write at {last_write}, back-substitution starts at {start}")
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        findings.fail("unreadable", f"{type(error).__name__}: {error}")

    if findings.total():
        kinds = ", ".join(sorted(findings.counts))
        print(f"check_schedule: FAIL {path} ({findings.total()} conflicts: {kinds})")
        return False
    print(f"check_schedule: PASS {path}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Replay QR array schedules and check every rule")
    parser.add_argument("files", nargs="*", type=pathlib.Path,
                        help="schedule JSON files (default: build/schedule/schedule_rot{1,2,3}.json)")
    parser.add_argument("--rows", type=int, default=12, help="rows to replay, at least 8")
    arguments = parser.parse_args()
    if arguments.rows < 8:
        parser.error("replay at least 8 rows")

    files = arguments.files or DEFAULT_FILES
    results = [check_file(path, arguments.rows) for path in files]
    if all(results):
        print(f"check_schedule: PASS ({len(results)} schedules)")
        return 0
    print(f"check_schedule: FAIL ({results.count(False)} of {len(results)} schedules)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
