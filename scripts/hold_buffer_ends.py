#!/usr/bin/env python3
"""Where the hold buffers of a routed DEF lead: the pin or port at the end of each chain."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--examples", type=int, default=3, help="chain ends printed for each kind")
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"hold_buffer_ends: {arguments.def_file} has no NETS section")

    # Sinks of the net that each hold buffer drives.
    sinks = {}
    for statement in text[start:end].split(";"):
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        pins = [(instance.replace("\\", ""), pin)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        drivers = [instance for instance, pin in pins if HOLD.match(instance) and pin == "Y"]
        for driver in drivers:
            sinks[driver] = [(instance, pin) for instance, pin in pins if (instance, pin) != (driver, "Y")]
    if not sinks:
        sys.exit(f"hold_buffer_ends: no hold buffers in {arguments.def_file}")

    cells = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")], re.M))
    cells = {name.replace("\\", ""): cell for name, cell in cells.items()}

    feeding = 0
    ends = Counter()
    examples = defaultdict(list)
    for driver, loads in sinks.items():
        if any(HOLD.match(instance) for instance, _ in loads):
            feeding += 1
            continue
        for instance, pin in loads:
            cell = cells.get(instance, "")
            if instance == "PIN":
                kind = "output port"
            elif cell.startswith(("SDF", "DFF")):
                kind = f"flop {pin}"
            elif cell.startswith("fake"):
                kind = "macro input"
            else:
                kind = "logic or repeater"
            ends[kind] += 1
            if len(examples[kind]) < arguments.examples:
                examples[kind].append(f"{instance}/{pin}" if instance != "PIN" else pin)

    print(f"hold buffers {len(sinks)}, feeding another hold buffer {feeding}, chain ends {sum(ends.values())}")
    for kind, count in ends.most_common():
        print(f"  {kind:18s} {count:6d}  e.g. {', '.join(examples[kind])}")


if __name__ == "__main__":
    main()
