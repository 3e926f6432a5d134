#!/usr/bin/env python3
"""Deliberate test bug: moves one timing table of a Liberty view.

Adds a number of ps to every value of one table (a pin's constraint or delay
table for one timing type and one edge) in place, so that the hand-off views
check can be seen to fail on a view that no longer stands for its netlist.
It stops with an error unless exactly one table matches.

    move_view_arc.py LIB PIN TIMING_TYPE TABLE PS
    move_view_arc.py build/rme_bank/abstract/rme_bank_ss.lib rst_n setup_rising fall_constraint 11
"""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, pin, timing_type, table, shift = sys.argv[1:5] + [float(sys.argv[5])]
    lines = open(path).read().split("\n")
    current_pin = current_type = None
    moved = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            current_pin, current_type = match.group(1), None
        match = re.match(r"\s*timing_type : (\w+)", line)
        if match:
            current_type = match.group(1)
        if current_pin == pin and current_type == timing_type and re.match(rf"\s*{table}\(\w+\) {{", line):
            # The values follow on the next lines, up to the closing ');'.
            index += 1
            while index < len(lines) and "values" not in lines[index]:
                index += 1
            while index < len(lines):
                lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda m: f"{float(m.group(0)) + shift:.2f}", lines[index])
                if ");" in lines[index]:
                    break
                index += 1
            moved += 1
        index += 1
    if moved != 1:
        sys.exit(f"ERROR: {moved} tables {table} of {timing_type} on {pin} in {path}, not one")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"moved {table} of {timing_type} on {pin} in {path} by {shift:+.2f} ps")


if __name__ == "__main__":
    main()
