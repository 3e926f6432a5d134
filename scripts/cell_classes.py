#!/usr/bin/env python3
"""Placed cells by origin per level and over the block, from each level's final DEF, against the cell limits."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# One set of class rules with the power table.
from power_breakdown import LEVELS, ORIGINS, PARTITIONS, PHYSICAL, PHYSICAL_NAMES, clock_drivers, macro_figures, origin

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);", re.S)
PLACED = re.compile(r"\+\s*(PLACED|FIXED|COVER)\b")


def fail(message):
    sys.exit(f"cell_classes: {message}")


def read_components(path, level):
    """Instance and master of every component of the DEF, which must be placed."""
    if not path.is_file():
        fail(f"no DEF {path}")
    design = declared = None
    components = []
    statement = ""
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            if declared is None:
                match = re.match(r"(DESIGN|COMPONENTS)\s+(\S+)\s*;", line)
                if match and match.group(1) == "DESIGN":
                    design = match.group(2)
                elif match:
                    if not match.group(2).isdigit():
                        fail(f"{path}:{number}: component count '{match.group(2)}' is not a number")
                    declared = int(match.group(2))
                continue
            if line.startswith("END COMPONENTS"):
                break
            # A component may span lines; it ends at its semicolon.
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.fullmatch(statement.strip())
            if not match:
                fail(f"{path}:{number}: cannot read component '{statement.strip()[:80]}'")
            name, master, options = match.groups()
            if not PLACED.search(options):
                fail(f"{path}:{number}: component {name} is not placed")
            components.append((name.replace("\\", ""), master))
            statement = ""
        else:
            fail(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    if design != level:
        fail(f"{path}: DEF of design {design}, expected {level}")
    if statement.strip():
        fail(f"{path}: unfinished component '{statement.strip()[:80]}'")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components, the section declares {declared}")
    return components


def count(level, build):
    path = build / level / "final" / "final.def"
    components = read_components(path, level)
    try:
        clock = clock_drivers(path)
    except SystemExit as error:
        fail(str(error.code).removeprefix("power_breakdown: "))
    limits = Path("signoff") / f"{level}.limits.toml"
    if not limits.is_file():
        fail(f"no {limits}: run from the repository's root")
    macros = macro_figures(level)
    # The rule of the power table, whose rows are exactly these components:
    # fill and tap cells (by master or name), the partitions and the SRAM
    # macros are left out of the classes.
    cells = Counter()
    partitions = Counter()
    for name, master in components:
        if master in PARTITIONS:
            partitions[master] += 1
        elif PHYSICAL.match(master) or PHYSICAL_NAMES.match(name):
            continue
        elif master in macros:
            cells["macro"] += 1
        else:
            cells[origin(name, master, clock)] += 1
    total = sum(cells[key] for key, _ in ORIGINS)
    if not total:
        fail(f"{path}: no standard cells")
    for key, label in ORIGINS:
        if not cells[key]:
            fail(f"{path}: no {label} among {total:,} cells")
    return cells, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path, nargs="?", default=Path("build"), help="build folder with LEVEL/final/final.def")
    parser.add_argument("--max-cells", type=int, default=150000, help="placed cells over the block at most")
    parser.add_argument("--max-hold", type=int, default=7750, help="hold buffers over the block at most")
    arguments = parser.parse_args()

    levels = {level: count(level, arguments.build) for level in LEVELS}
    for level, copies in PARTITIONS.items():
        found = levels["rme_top"][1][level]
        if found != copies:
            fail(f"rme_top holds {found} instances of {level}, expected {copies}")

    # TABLE
    # The block counts each partition as often as the top holds it.
    def across(key):
        values = [levels[level][0][key] for level in LEVELS]
        return values + [sum(PARTITIONS.get(level, 1) * value for level, value in zip(LEVELS, values))]

    header = ["Cells", "rme_bank (each)", "rme_link", "top's own cells", "block, banks x4"]
    rows = [[label] + across(key) for key, label in ORIGINS]
    placed = [sum(values) for values in zip(*(across(key) for key, _ in ORIGINS))]
    rows.append(["placed, final"] + placed)
    rows.append(["SRAM macros, not counted above"] + across("macro"))
    text = [header] + [[label] + [f"{value:,}" for value in values] for label, *values in rows]
    widths = [max(len(line[column]) for line in text) for column in range(len(header))]
    print(f"Cells as placed in {arguments.build} (fill and tap cells left out)")
    for line in text:
        print(line[0].ljust(widths[0]) + "".join(value.rjust(width + 2) for value, width in zip(line[1:], widths[1:])))

    # LIMITS
    hold = across("hold")[-1]
    missed = []
    if placed[-1] > arguments.max_cells:
        missed.append(f"{placed[-1]:,} placed cells over the block, limit {arguments.max_cells:,}")
    if hold > arguments.max_hold:
        missed.append(f"{hold:,} hold buffers over the block, limit {arguments.max_hold:,}")
    if missed:
        print("CELLS FAIL: " + "; ".join(missed))
        sys.exit(1)
    print("CELLS PASS")


if __name__ == "__main__":
    main()
