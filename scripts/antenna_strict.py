#!/usr/bin/env python3
# Antenna check with diodes counted by layer

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck credits a gate with a diode on its net whatever layer joins the two, so a
# gate whose diode is reached only through a higher metal passes. The SRAM abstracts carry
# no antenna values, so check_antennas cannot judge the nets at their edges either. This
# copy counts a diode only on the layers up to the one whose area is summed.
EDITS = [
    ("no diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode in each layer's nets", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio zero behind a diode", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def say(text):
    print(f"antenna_strict: {text}", flush=True)


def write_deck(kit, out):
    source = kit / DECK
    text = source.read_text()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise RuntimeError(f"the kit's deck has {count} places for the edit '{name}', not 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"the kit's deck sets script_dir in {count} places, not 1")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'\"")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck with diodes counted by layer.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="fpe")
    parser.add_argument("--out", default="build/checks/antenna_strict")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    # The deck opens its report relative to the input's folder: give it absolute paths
    out = Path(args.out).resolve()
    gds = Path(args.gds).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    report = out / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)

    deck = write_deck(kit, out)
    say(f"deck {deck} from the kit's antenna deck, {len(EDITS)} edits")
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={out / 'klayout.log'}"]
    say(" ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "run.log").write_text(result.stdout)
    if result.returncode != 0:
        raise RuntimeError(f"klayout ended with {result.returncode}, see {out / 'run.log'}")
    if not report.exists():
        raise RuntimeError(f"klayout wrote no report {report}")

    counts = read_markers(report)
    for category, count in sorted(counts.items()):
        say(f"{category} {count} markers")
    total = sum(counts.values())
    if total:
        say(f"FAIL {total} markers")
        return 1
    say("PASS no marker")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
