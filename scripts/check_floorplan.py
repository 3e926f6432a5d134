#!/usr/bin/env python3
"""Hold a placed partition to its floorplan and scan settings."""

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"^set\s+(\w+)\s+(.+)$", line)
        if not match:
            raise CheckError(f"{path}: cannot read '{line}'")
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_pin_order(path):
    sections = []
    for line in Path(path).read_text().splitlines():
        text = line.split("#", 1)[0]
        if not text.strip():
            continue
        if text[0].isspace():
            if not sections:
                raise CheckError(f"{path}: ports before the first section")
            sections[-1]["tokens"].extend(text.split())
            continue
        words = text.split()
        if len(words) < 4 or words[0] not in ("north", "south", "east", "west"):
            raise CheckError(f"{path}: cannot read the section line '{line}'")
        sections.append({"edge": words[0], "from": float(words[1]), "to": float(words[2]),
                         "layers": words[3:], "tokens": []})
    return sections


def read_lef_sizes(paths):
    sizes, classes, macro = {}, {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes, classes


def read_def(path, placed=True):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": {},
              "special_layers": set()}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path}: no COMPONENTS section")
    for statement in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        unplaced = re.match(r"\s*-\s+(\S+)\s+(\S+)\s*$", statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        elif unplaced and not placed:
            design["components"][unplaced.group(1)] = (unplaced.group(2), None, None, None)
        elif statement.strip():
            raise CheckError(f"{path}: unplaced or unread component '{statement.strip()[:80]}'")

    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path}: no PINS section")
    for statement in re.split(r"\n\s*-\s+", "\n" + block.group(1)):
        if not statement.strip():
            continue
        name = statement.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            design["special_layers"].update(re.findall(r"\+ LAYER (\S+)", statement))
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} has no layer or location")
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        design["pins"][name] = (layer.group(1), (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)

    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if block:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", block.group(1)))
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", block.group(1))) if block else set()
    return design


def expand(token, ports):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", token)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{base}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
    if token in ports:
        return [token]
    bits = sorted(int(m.group(1)) for name in ports for m in [re.match(re.escape(token) + r"\[(\d+)\]$", name)] if m)
    if not bits:
        raise CheckError(f"pin order names {token}, which is no port")
    return [f"{token}[{bit}]" for bit in bits]


def component_box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(settings, floorplan, sizes, classes, report):
    die = floorplan["die"]
    inset = float(settings["core_inset"])
    core = (die[0] + inset, die[1] + inset, die[2] - inset, die[3] - inset)
    rows = floorplan["rows"]
    if not rows:
        raise CheckError("the floorplan has no rows")
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                     if b[1] > a[1])
    row_box = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    if any(abs(a - b) > 0.06 for a, b in zip(core, row_box)):
        report.append(f"FAIL core {core} does not match the rows' extent {row_box}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan["components"].values():
        if classes.get(component[0], "").startswith("CORE WELLTAP"):
            continue
        width, height = sizes[component[0]] if component[0] in sizes else (None, None)
        if width is None:
            raise CheckError(f"no LEF size for {component[0]}")
        area += width * height
    utilization = area / core_area
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    verdict = "ok" if abs(utilization - target) <= tolerance else "FAIL"
    report.append(f"{verdict} utilization at the floorplan {100 * utilization:.2f}% "
                  f"(cells and macros {area:.1f} um2 over core {core_area:.1f} um2; target {100 * target:.0f} +- {100 * tolerance:.0f}%)")
    return core


def check_macros(settings, placed, core, sizes, classes, report):
    # Each rule is EDGE ORIENTATION COUNT [DISTANCE], the distance from the core edge defaulting to 0.
    rules = []
    for rule in re.findall(r"\{([^{}]*)\}", settings["macro_edges"]):
        words = rule.split()
        if len(words) not in (3, 4) or words[0] not in ("north", "south", "east", "west"):
            raise CheckError(f"cannot read the macro rule '{rule}'")
        rules.append((words[0], words[1], words[2], float(words[3]) if len(words) == 4 else 0.0))
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    macros = {name: c for name, c in placed["components"].items() if classes.get(c[0], "").startswith("BLOCK")}
    if len(macros) != int(settings["macro_count"]):
        report.append(f"FAIL {len(macros)} macros placed, {settings['macro_count']} expected")
    counts = {}
    for name, component in sorted(macros.items()):
        box = component_box(component, sizes)
        orient = ORIENTATIONS.get(component[3], component[3])
        distance = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
        matched = None
        for edge, wanted, _, offset in rules:
            if orient == wanted and -1e-3 <= distance[edge] - offset <= 0.06:
                matched = (edge, wanted)
                break
        if matched:
            counts[matched] = counts.get(matched, 0) + 1
            where = "against" if distance[matched[0]] <= 0.06 else f"{distance[matched[0]]:.3f} um from"
            report.append(f"ok macro {name} {orient} {where} the {matched[0]} core edge")
        else:
            report.append(f"FAIL macro {name} {orient} at {box} stands at no edge distance of its orientation "
                          f"(edge distances {', '.join(f'{k} {v:.3f}' for k, v in distance.items())})")
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders = []
        for other, cell in placed["components"].items():
            if other in macros:
                continue
            cell_box = component_box(cell, sizes)
            if cell_box[0] < keep_out[2] - 1e-3 and keep_out[0] < cell_box[2] - 1e-3 and \
               cell_box[1] < keep_out[3] - 1e-3 and keep_out[1] < cell_box[3] - 1e-3:
                intruders.append(other)
        verdict = "ok" if not intruders else "FAIL"
        report.append(f"{verdict} keep-out of {name} ({halo_x} x {halo_y} um): {len(intruders)} cells inside"
                      + (f", first {intruders[0]}" if intruders else ""))
    for edge, wanted, count, _ in rules:
        if counts.get((edge, wanted), 0) != int(count):
            report.append(f"FAIL {counts.get((edge, wanted), 0)} macros {wanted} on the {edge} edge, {count} expected")


def check_pins(settings, placed, sections, report):
    die = placed["die"]
    ports = placed["pins"]
    listed = set()
    failures = 0
    for section in sections:
        names = [name for token in section["tokens"] for name in expand(token, ports)]
        vertical = section["edge"] in ("north", "south")
        length = die[2] if vertical else die[3]
        start, end = section["from"] * length, section["to"] * length
        previous = None
        for name in names:
            if name in listed:
                raise CheckError(f"pin order lists {name} twice")
            listed.add(name)
            if name not in ports:
                report.append(f"FAIL port {name} of the pin order is not placed")
                failures += 1
                continue
            layer, x1, y1, x2, y2 = ports[name]
            side = {"west": x1 <= die[0] + 1e-3, "east": x2 >= die[2] - 1e-3,
                    "south": y1 <= die[1] + 1e-3, "north": y2 >= die[3] - 1e-3}
            along = (x1 + x2) / 2 if vertical else (y1 + y2) / 2
            problems = []
            if not side[section["edge"]]:
                problems.append(f"not on the {section['edge']} edge")
            if layer not in section["layers"]:
                problems.append(f"on {layer}, not {'/'.join(section['layers'])}")
            if not start - 0.05 <= along <= end + 0.05:
                problems.append(f"at {along:.3f} um, outside {start:.3f} to {end:.3f}")
            if previous is not None and along <= previous:
                problems.append("out of order")
            previous = along
            if problems:
                report.append(f"FAIL pin {name}: {', '.join(problems)}")
                failures += 1
    for name in sorted(set(ports) - listed):
        report.append(f"FAIL pin {name} is placed but in no section of the pin order")
        failures += 1
    report.append(f"{'ok' if not failures else 'FAIL'} pins: {len(listed)} in the pin order, {len(ports)} placed, "
                  f"{failures} misplaced")


def check_layers(settings, placed, report):
    top = settings["max_routing_layer"]
    bottom = settings["min_routing_layer"]
    allowed = LAYER_ORDER[:LAYER_ORDER.index("M5") + 1]
    problems = []
    if top not in allowed or bottom not in allowed:
        problems.append(f"settings route on {bottom} to {top}")
    for name, (layer, *_rest) in placed["pins"].items():
        if layer not in allowed:
            problems.append(f"pin {name} on {layer}")
    for layer in placed["special_layers"] | placed["signal_layers"]:
        if layer not in allowed:
            problems.append(f"wires on {layer}")
    report.append(f"{'ok' if not problems else 'FAIL'} routing layers {bottom} to {top}, pins and wires on "
                  f"{', '.join(sorted(placed['special_layers'] | {p[0] for p in placed['pins'].values()}))}"
                  + (": " + "; ".join(problems[:5]) if problems else ""))


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    body = module.group(1)
    instances, aliases = [], {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement) or statement.startswith("("):
            continue
        match = re.match(r"^assign\s+" + identifier + r"\s*=\s*" + identifier + r"$", statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = re.match(r"^([A-Za-z_]\w*)\s+" + identifier + r"\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read the statement '{statement[:80]}'")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S)}
        instances.append((match.group(1), match.group(2).strip(), pins))
    return instances, aliases


def check_scan(settings, netlist, top, report):
    instances, aliases = read_netlist(netlist, top)
    for port, net in list(aliases.items()):
        aliases[net] = port
    loads, drivers = {}, {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (master, name, pin)
            else:
                loads.setdefault(net, []).append((master, name, pin))
    flops = {name for master, name, pins in instances if SCAN_FLOP.match(master)}
    outputs = {name: pins for master, name, pins in instances}

    def next_scan_inputs(net, seen):
        found = []
        for master, name, pin in loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(name)
            elif BUFFER.match(master) and (name, net) not in seen:
                seen.add((name, net))
                found.extend(next_scan_inputs(outputs[name]["Y"], seen))
        return found

    def reaches_port(net, port):
        if aliases.get(net) == port or net == port:
            return True
        return any(BUFFER.match(master) and reaches_port(outputs[name]["Y"], port)
                   for master, name, pin in loads.get(net, []))

    chains = int(settings["scan_chains"])
    visited = set()
    lengths = []
    for chain in range(chains):
        start = next_scan_inputs(f"scan_in[{chain}]", set())
        if len(start) != 1:
            report.append(f"FAIL scan_in[{chain}] reaches {len(start)} scan inputs, not one")
            continue
        flop, count = start[0], 0
        while True:
            if flop in visited:
                report.append(f"FAIL chain {chain} meets {flop} twice")
                break
            visited.add(flop)
            count += 1
            net = outputs[flop].get("QN")
            following = next_scan_inputs(net, set()) if net else []
            if not following:
                ends = reaches_port(net, f"scan_out[{chain}]") if net else False
                report.append(f"{'ok' if ends else 'FAIL'} chain {chain}: {count} flops, "
                              f"{'ends on' if ends else 'does not reach'} scan_out[{chain}]")
                break
            if len(following) > 1:
                report.append(f"FAIL chain {chain} forks after {flop}")
                break
            flop = following[0]
        lengths.append(count)
    if flops - visited:
        report.append(f"FAIL {len(flops - visited)} scan flops are in no chain, first {sorted(flops - visited)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        report.append(f"FAIL chains are unbalanced: {lengths}")
    report.append(f"{'ok' if len(lengths) == chains and not flops - visited else 'FAIL'} scan: {chains} chains over "
                  f"{len(flops)} scan flops, lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written before placement, after the scan swap")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="netlist with the stitched scan chains")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every cell and macro")
    args = parser.parse_args()

    report = []
    try:
        settings = read_settings(args.settings)
        for key in ("utilization", "utilization_tolerance", "core_inset", "macro_count", "macro_edges",
                    "macro_halo_x", "macro_halo_y", "min_routing_layer", "max_routing_layer", "scan_chains"):
            if key not in settings:
                raise CheckError(f"{args.settings} sets no {key}")
        sizes, classes = read_lef_sizes(args.lef)
        floorplan = read_def(args.floorplan, placed=False)
        placed = read_def(args.placed)
        core = check_utilization(settings, floorplan, sizes, classes, report)
        check_macros(settings, placed, core, sizes, classes, report)
        check_pins(settings, placed, read_pin_order(args.pin_order), report)
        check_layers(settings, placed, report)
        check_scan(settings, args.netlist, args.top, report)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("\n".join(report))
        print(f"FAIL {type(error).__name__}: {error}")
        return 1
    failures = [line for line in report if line.startswith("FAIL")]
    print("\n".join(report))
    print(f"check_floorplan {args.top}: {'FAIL' if failures else 'PASS'} ({len(failures)} of {len(report)} findings fail)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
