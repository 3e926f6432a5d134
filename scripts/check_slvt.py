#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF, against the specification's cap."""

import argparse
import re
import sys
from pathlib import Path

# Physical cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of the cells")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
    except OSError as error:
        print(f"FAIL cannot read {args.def_file}: {error}")
        return 1
    block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        print(f"FAIL {args.def_file} has no COMPONENTS section")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    components = 0
    for statement in block.group(2).split(";"):
        match = re.match(r"\s*-\s+\S+\s+(\S+)", statement)
        if not match:
            if statement.strip():
                print(f"FAIL cannot read the component '{statement.strip()[:80]}'")
                return 1
            continue
        components += 1
        master = match.group(1)
        flavour = FLAVOUR.search(master)
        if PHYSICAL.match(master):
            continue
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            others += 1
    if components != int(block.group(1)):
        print(f"FAIL read {components} components, the DEF declares {block.group(1)}")
        return 1

    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL no standard cells in {args.def_file}")
        return 1
    share = counts["SL"] / cells
    for flavour, count in counts.items():
        print(f"{flavour:<3}{count:>8} {100 * count / cells:5.1f}%")
    print(f"cells {cells}, other instances {others}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_slvt: {verdict} (SLVT {100 * share:.1f}% of cells, cap {100 * args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
