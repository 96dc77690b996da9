#!/usr/bin/env python3
"""Copy the schedule package with one diagonal's vectoring start moved a cycle later."""

import re
import sys


def main():
    source, target, rot_cells, diagonal = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    lines = open(source).read().split("\n")
    inside = False
    block = None
    moved = False
    for index, line in enumerate(lines):
        if "function automatic logic [9:0] vectoring_entry" in line:
            inside = True
        elif inside and "endfunction" in line:
            break
        elif inside:
            header = re.match(r"\s+(\d+):$", line)
            if header:
                block = int(header.group(1))
                continue
            entry = re.match(r"(\s+)(\d+): return 10'h([0-9a-f]+);", line)
            if entry and block == rot_cells and (int(entry.group(3), 16) >> 6) & 15 == diagonal:
                lines[index] = f"{entry.group(1)}{int(entry.group(2)) + 1}: return 10'h{entry.group(3)};"
                moved = True
    if not moved:
        print("corrupt_package: entry not found")
        return 1
    open(target, "w").write("\n".join(lines))
    print(f"corrupt_package: diagonal {diagonal} of ROT_CELLS {rot_cells} starts one cycle late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
