#!/usr/bin/env python3
"""Width of the plain channels between the hardened blocks of a DEF."""

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_lef_blocks(paths):
    sizes, blocks, macro = {}, set(), None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return {name: size for name, size in sizes.items() if name in blocks}


def read_blocks(path, sizes, pattern):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    blocks = []
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head or head.group(2) not in sizes or not re.search(pattern, head.group(2)):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise CheckError(f"block {head.group(1)} is not placed")
        width, height = sizes[head.group(2)]
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        blocks.append((head.group(1), x, y, x + width, y + height))
    return blocks


def channels(blocks):
    """Each block's nearest neighbour to the east and to the north that faces it."""
    found = []
    for name, x1, y1, x2, y2 in blocks:
        east = [(other[1] - x2, other[0]) for other in blocks
                if other[0] != name and other[1] >= x2 - 1e-6 and min(y2, other[4]) - max(y1, other[2]) > 1e-6]
        north = [(other[2] - y2, other[0]) for other in blocks
                 if other[0] != name and other[2] >= y2 - 1e-6 and min(x2, other[3]) - max(x1, other[1]) > 1e-6]
        if east:
            found.append(("east", name, *min(east)))
        if north:
            found.append(("north", name, *min(north)))
    return found


def overlaps(blocks):
    return [(a[0], b[0]) for i, a in enumerate(blocks) for b in blocks[i + 1:]
            if min(a[3], b[3]) - max(a[1], b[1]) > 1e-6 and min(a[4], b[4]) - max(a[2], b[2]) > 1e-6]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the blocks")
    parser.add_argument("--masters", default=".", help="regular expression for the block masters to check")
    parser.add_argument("--max-um", type=float, default=12.0, help="widest plain channel")
    parser.add_argument("--min-blocks", type=int, default=2, help="fewest blocks that must be found")
    args = parser.parse_args()

    try:
        sizes = read_lef_blocks(args.lef)
        if not sizes:
            raise CheckError("no block macros in the LEF files")
        blocks = read_blocks(args.def_file, sizes, args.masters)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if len(blocks) < args.min_blocks:
        print(f"FAIL found {len(blocks)} blocks, at least {args.min_blocks} expected")
        return 1

    failures = 0
    for first, second in overlaps(blocks):
        print(f"FAIL blocks {first} and {second} overlap")
        failures += 1
    for direction, name, width, neighbour in channels(blocks):
        verdict = "ok" if width <= args.max_um + 1e-6 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} channel {direction} of {name} to {neighbour}: {width:.3f} um")
    print(f"check_channels: {'FAIL' if failures else 'PASS'} ({len(blocks)} blocks, "
          f"{failures} findings over {args.max_um:g} um or overlapping)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
