#!/usr/bin/env python3
"""Workload power by class and placed cells by origin, from each level's sign-off power run."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ["rme_bank", "rme_link", "rme_top"]
PARTITIONS = {"rme_bank": 4, "rme_link": 1}
CLASSES = [
    ("macro_fixed", "macros, fixed figure of the requirements"),
    ("macro_liberty", "macros, Liberty (clock pins)"),
    ("flop", "flops"),
    ("clock", "clock tree buffers and clock gates"),
    ("hold", "hold buffers"),
    ("other", "other logic, repeaters and port buffers"),
]
ORIGINS = [
    ("logic", "logic and flops under synthesis names"),
    ("clock", "clock tree buffers and clock gates"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
    ("repeater", "repeaters and repair buffers"),
]
# Physical-only cells, which no power or cell count takes. A partition's
# instance in the top's table carries no power: sign-off adds its own run.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_NAMES = re.compile(r"^(FILLER|TAP_|PHY_)")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                power = float(fields[total])
            except ValueError:
                fail(f"{path}:{number}: power '{fields[total]}' is not a number")
            rows.append((fields[0], fields[1], power))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def clock_drivers(def_path):
    """Instances whose output (Y or GCLK) drives a net marked USE CLOCK."""
    if not def_path.is_file():
        fail(f"no DEF {def_path}")
    text = def_path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{def_path}: no NETS section")
    drivers = set()
    clock_nets = 0
    for statement in text[start:end].split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        clock_nets += 1
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if pin in ("Y", "GCLK"):
                drivers.add(instance.replace("\\", ""))
    if not clock_nets:
        fail(f"{def_path}: no clock nets")
    return drivers


def macro_figures(level):
    path = Path("signoff") / f"{level}.limits.toml"
    with path.open("rb") as handle:
        limits = tomllib.load(handle)
    return limits.get("power", {}).get("macro_mw", {})


def origin(name, cell, clock):
    if name in clock:
        return "clock"
    # Cells added inside a kept module carry its path.
    name = name.rsplit("/", 1)[-1]
    if name.startswith("hold"):
        return "hold"
    if re.match(r"^(input|output)\d", name):
        return "port"
    if re.match(r"^(rebuffer|split|wire|max_length|max_cap|slew|load_slew|fanout|remap|buffer)\d", name):
        return "repeater"
    return "logic"


def classify(level, build):
    rows = read_instances(build / "signoff" / level / "power" / "instances.tsv")
    clock = clock_drivers(build / level / "final" / "final.def")
    fixed = macro_figures(level)
    power = defaultdict(float)
    cells = Counter()
    partitions = {}
    for name, cell, watts in rows:
        name = name.replace("\\", "")
        if cell in PARTITIONS:
            partitions[name] = (cell, watts)
            continue
        if PHYSICAL.match(cell) or PHYSICAL_NAMES.match(name):
            if watts:
                fail(f"{level}: physical cell {name} draws {watts} W")
            continue
        if cell in fixed:
            cells["macro"] += 1
            power["macro_fixed"] += fixed[cell]
            power["macro_liberty"] += watts * 1e3
            continue
        kind = origin(name, cell, clock)
        cells[kind] += 1
        if re.match(r"^(DFF|SDF)", cell):
            power["flop"] += watts * 1e3
        elif kind in ("clock", "hold"):
            power[kind] += watts * 1e3
        else:
            power["other"] += watts * 1e3
    return power, cells, partitions


def report_power(level, build):
    path = build / "signoff" / level / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path}: no power_mw figure")
    return float(figures["power_mw"])


def synthesis_cells(level, build):
    path = build / level / "synth" / "results.txt"
    if not path.is_file():
        fail(f"no synthesis results {path}")
    match = re.search(r"^cells (\d+)$", path.read_text(), re.M)
    if not match:
        fail(f"{path}: no cell count")
    return int(match.group(1))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path, help="build folder with signoff/LEVEL and LEVEL/final")
    arguments = parser.parse_args()

    levels = {level: classify(level, arguments.build) for level in LEVELS}
    top_power, top_cells, partitions = levels["rme_top"]
    counts = Counter(cell for cell, _ in partitions.values())
    for level, copies in PARTITIONS.items():
        if counts[level] != copies:
            fail(f"rme_top holds {counts[level]} instances of {level}, expected {copies}")

    # Each level's classes must add up to the power that its sign-off run
    # reported, and the top's to its own cells plus each partition's run.
    for level in LEVELS:
        own = sum(levels[level][0].values())
        expected = report_power(level, arguments.build)
        if level == "rme_top":
            own += sum(sum(levels[cell][0].values()) for cell, _ in partitions.values())
        if abs(own - expected) > 0.005 * expected:
            fail(f"{level}: classes add up to {own:.2f} mW, sign-off reported {expected:.2f} mW")

    header = ["Class", "rme_bank (each)", "rme_link", "top's own cells", "all, banks x4"]
    rows = []
    totals = [0.0, 0.0, 0.0, 0.0]
    for key, label in CLASSES:
        values = [levels["rme_bank"][0][key], levels["rme_link"][0][key], top_power[key]]
        values.append(4 * values[0] + values[1] + values[2])
        totals = [t + v for t, v in zip(totals, values)]
        rows.append([label] + [f"{v:.2f}" for v in values])
    rows.append(["total"] + [f"{v:.2f}" for v in totals])
    print("Workload power, mW")
    print()
    print(table(header, rows))
    print()

    header = ["Cells", "rme_bank (each)", "rme_link", "top's own cells", "all, banks x4"]
    rows = []
    synth = [synthesis_cells(level, arguments.build) for level in LEVELS]
    rows.append(["synthesis netlist"] + [f"{v:,}" for v in synth + [4 * synth[0] + synth[1] + synth[2]]])
    placed = [0, 0, 0, 0]
    for key, label in ORIGINS:
        values = [levels[level][1][key] for level in LEVELS]
        values.append(4 * values[0] + values[1] + values[2])
        placed = [p + v for p, v in zip(placed, values)]
        rows.append([label] + [f"{v:,}" for v in values])
    rows.append(["placed, final"] + [f"{v:,}" for v in placed])
    macros = [levels[level][1]["macro"] for level in LEVELS]
    rows.append(["SRAM macros, not counted above"] + [f"{v:,}" for v in macros + [4 * macros[0] + macros[1]]])
    print("Cells as placed (fill, tap and end cells left out)")
    print()
    print(table(header, rows))


if __name__ == "__main__":
    main()
