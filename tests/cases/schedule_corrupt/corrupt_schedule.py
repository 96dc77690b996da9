#!/usr/bin/env python3
# Schedule check against corrupted tables

import argparse
import copy
import json
import pathlib
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
CHECKER = REPOSITORY / "model" / "check_schedule.py"
DEFAULT_SOURCE = REPOSITORY / "build" / "schedule" / "schedule_rot2.json"


def rotations(schedule):
    return [e for e in schedule["elements"] if e["kind"] == "rotate"]


def element(schedule, row, col):
    return next(e for e in schedule["elements"] if (e["row"], e["col"]) == (row, col))


def broadcast(schedule, diag):
    return next(w for w in schedule["cs_writes"] if w["diag"] == diag)


def stage3(schedule, diag):
    return next(v for v in schedule["vectoring"] if v["diag"] == diag)


def read_collision(schedule):
    first = element(schedule, 3, 16)
    other = next(e for e in schedule["elements"] if e["cell"] == first["cell"] and e is not first)
    first["read"] = other["read"] + schedule["frame"]


def missing_word(schedule):
    schedule["elements"].remove(element(schedule, 7, 9))


def duplicated_word(schedule):
    extra = dict(element(schedule, 2, 12))
    extra["address"] = 255
    schedule["elements"].append(extra)


def column_split(schedule):
    moved = element(schedule, 9, 12)
    moved["cell"] = (moved["cell"] + 1) % max(schedule["rot_cells"], 2)


def diagonal_read(schedule):
    stage3(schedule, 3)["read"] += 1


def vectoring_collision(schedule):
    stage3(schedule, 5)["stage3"] = stage3(schedule, 4)["stage3"] + schedule["frame"]


def coefficient_not_ready(schedule):
    late = next(e for e in rotations(schedule) if not e["cs_bypass"] and e["row"] == 6)
    late["read"] = broadcast(schedule, 6)["cycle"] - 3


def coefficient_overwrite(schedule):
    schedule["cs_entries"] = 1
    for write in schedule["cs_writes"]:
        write["entry"] = 0
    for e in rotations(schedule):
        e["cs_entry"] = 0


def coefficient_entry(schedule):
    late = next(e for e in rotations(schedule) if not e["cs_bypass"])
    late["cs_entry"] = (late["cs_entry"] + 1) % max(schedule["cs_entries"], 2)
    schedule["cs_entries"] = max(schedule["cs_entries"], 2)


def x_order(schedule):
    element(schedule, 5, 14)["read"] = element(schedule, 4, 14)["read"] + 2


def vectoring_input(schedule):
    element(schedule, 4, 5)["read"] += 1


def row_order(schedule):
    schedule["write_latency"] = schedule["frame"] + 3


def same_cycle(schedule):
    schedule["write_latency"] = schedule["frame"]


def slot_reuse(schedule):
    schedule["slots"] = 1


def backsub_early(schedule):
    schedule["backsub_start"] -= 2


def broadcast_cycle(schedule):
    broadcast(schedule, 2)["cycle"] += 1


def long_step(schedule):
    for entry in schedule["vectoring"]:
        if entry["diag"] >= 5:
            entry["stage3"] += 1
            entry["read"] += 1
    for write in schedule["cs_writes"]:
        if write["diag"] >= 5:
            write["cycle"] += 1
    for e in schedule["elements"]:
        if e["row"] >= 5 or (e["row"], e["col"]) == (4, 5):
            e["read"] += 1


# Corruption name, change, kind of conflict the checker must name
CORRUPTIONS = (
    ("two reads in one cell and frame cycle", read_collision, ("read port", "write port", "stage A")),
    ("word deleted", missing_word, "word missing"),
    ("word duplicated", duplicated_word, "word duplicated"),
    ("column over two cells", column_split, "column split"),
    ("diagonal read one cycle late", diagonal_read, "diagonal read"),
    ("two diagonals in one stage-3 cycle", vectoring_collision, "vectoring stage 3"),
    ("rotation before its broadcast", coefficient_not_ready, "coefficient not ready"),
    ("one coefficient entry for all diagonals", coefficient_overwrite, "coefficient overwrite"),
    ("rotation reads another diagonal's entry", coefficient_entry, "coefficient entry"),
    ("x read before the previous rotation wrote it", x_order, "x order"),
    ("vectoring input one cycle late", vectoring_input, "vectoring input"),
    ("next row reads before the write-back", row_order, "row order"),
    ("read and write-back in one cycle", same_cycle, "read and write one address"),
    ("one x slot for overlapping rows", slot_reuse, "x slot"),
    ("back-substitution before the last write", backsub_early, "back-substitution"),
    ("broadcast off its vectoring cycle", broadcast_cycle, "broadcast table"),
    ("diagonal spacing of 12 cycles", long_step, "diagonal step"),
)


def run_checker(path):
    result = subprocess.run([sys.executable, str(CHECKER), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Corrupt a schedule in several ways and expect each to fail")
    parser.add_argument("--source", type=pathlib.Path, default=DEFAULT_SOURCE)
    arguments = parser.parse_args()

    if not arguments.source.is_file():
        print(f"corrupt_schedule: FAIL, {arguments.source} is missing")
        return 1
    original = json.loads(arguments.source.read_text())
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)

        # Check the untouched table first
        path = folder / "original.json"
        path.write_text(json.dumps(original))
        code, output = run_checker(path)
        if code != 0:
            print(output, end="")
            print("corrupt_schedule: FAIL, the untouched schedule does not pass")
            return 1
        print("corrupt_schedule: untouched schedule passes")

        for number, (name, change, kind) in enumerate(CORRUPTIONS):
            schedule = copy.deepcopy(original)
            change(schedule)
            path = folder / f"corrupt_{number}.json"
            path.write_text(json.dumps(schedule))
            code, output = run_checker(path)
            kinds = kind if isinstance(kind, tuple) else (kind,)
            caught = code == 1 and all(f"FAIL {each}:" in output for each in kinds)
            print(f"corrupt_schedule: {name}: {'caught' if caught else 'MISSED'} ({', '.join(kinds)})")
            if not caught:
                missed += 1
                print(output, end="")

        # Unparseable file
        path = folder / "truncated.json"
        path.write_text(json.dumps(original)[:1000])
        code, output = run_checker(path)
        caught = code == 1 and "FAIL unreadable:" in output
        print(f"corrupt_schedule: truncated file: {'caught' if caught else 'MISSED'} (unreadable)")
        missed += 0 if caught else 1

    total = len(CORRUPTIONS) + 1
    if missed:
        print(f"corrupt_schedule: FAIL ({missed} of {total} corruptions missed)")
        return 1
    print(f"corrupt_schedule: PASS ({total} corruptions caught)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
