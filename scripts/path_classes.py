#!/usr/bin/env python3
"""Setup paths of one level classed by unit and path class."""

import argparse
import re
import sys
from collections import defaultdict

PORT_CLASSES = [
    (r"^axi_", "AXI5 ports"),
    (r"^flit_", "flit ports"),
    (r"^csr_|^reg_phase", "register interface"),
    (r"^scan_en", "scan enable"),
]


def cell_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def bank_class(path):
    pins = path["pins"]
    start, end = path["start"], path["end"]
    accept = any(re.match(r"u_(lock_table|scheduler)\.", cell_of(pin)) for pin in pins)
    if re.search(r"u_sram\..*u_ram", start):
        return "SRAM read and write"
    if re.search(r"u_sram\..*u_ram", end):
        return "lock lookup and accept" if accept else "SRAM read and write"
    if any(cell_of(pin).startswith("u_atomic.") for pin in pins):
        return "atomic unit"
    if accept:
        return "lock lookup and accept"
    return port_or_unit(path)


def link_class(path):
    start, end = path["start"], path["end"]
    for pattern, name in PORT_CLASSES:
        if re.search(pattern, start) or re.search(pattern, end):
            return name
    for port in (start, end):
        if re.match(r"^(lreq|rreq|lrsp|rrsp|cfg)_", port):
            return "crossbar ports"
    return port_or_unit(path)


def top_class(path):
    pins = path["pins"]
    start, end = path["start"], path["end"]
    if start.startswith("scan_en"):
        return "scan enable"
    if path["group"] == "reg_clk" or any(re.match(r"^(csr_|reg_phase)", p) or cell_of(p).startswith("u_csr.") for p in (start, end)):
        return "register interface"
    for pattern, name in PORT_CLASSES[:2]:
        if any(re.search(pattern, p) or re.search(r"^u_link/" + pattern[1:], p) for p in (start, end)):
            return name
    for pin in pins:
        match = re.match(r"^u_(?:req|rsp)_station(\d)[./]|^u_bank(\d)/", pin)
        if match:
            return "spine span to bank " + (match.group(1) or match.group(2))
    if any(p.startswith("u_link/") for p in (start, end)):
        return "link crossbar ports"
    return port_or_unit(path)


def port_or_unit(path):
    start, end = path["start"], path["end"]
    if "/" not in start and not path["start_is_reg"]:
        return "input ports"
    if path["end_is_port"]:
        return "output ports"
    unit = re.match(r"^(u_[A-Za-z0-9_]+)", end)
    return "inside " + (unit.group(1) if unit else "top cells")


CLASSERS = {"rme_bank": bank_class, "rme_link": link_class, "rme_top": top_class}
BUFFERS = re.compile(r"^(BUF|INV|HB)")
PARTITION = re.compile(r"^u_(link|bank\d)$")


def parse(report):
    paths, path, in_data = [], None, False
    lines = []
    for line in open(report):
        line = line.rstrip("\n")
        if re.match(r"^\s+\(", line) and lines and re.match(r"^(Startpoint|Endpoint):", lines[-1]):
            lines[-1] += " " + line.strip()
        else:
            lines.append(line)
    for line in lines:
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "start_is_reg": "flip-flop" in line or "latch" in line,
                    "pins": [], "cells": 0, "buffers": 0, "cell_ps": 0.0, "wire_ps": 0.0, "group": ""}
            in_data = arrived = False
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
            path["end_is_port"] = "(output port" in line
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif re.search(r"clock network delay|input external delay", line) and not arrived:
            in_data = True
        elif "data arrival time" in line:
            in_data, arrived = False, True
        elif line.strip().endswith("slack (VIOLATED)") or line.strip().endswith("slack (MET)"):
            path["slack"] = float(line.split()[0])
            # A hardened partition is named by its instance alone: take its pin
            if PARTITION.match(path["end"]):
                path["end"] = path["pins"][-1]
            if PARTITION.match(path["start"]):
                path["start"] = path["pins"][0]
            paths.append(path)
            path = None
        elif in_data:
            if "input external delay" in line:
                continue
            match = re.match(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?", line)
            if not match:
                sys.exit(f"unparsed line in {report}: {line}")
            fanout, _, _, delay, _, pin, cell = match.groups()
            path["pins"].append(pin)
            if fanout is not None:
                path["cells"] += 1
                path["cell_ps"] += float(delay)
                if cell and BUFFERS.match(cell):
                    path["buffers"] += 1
            else:
                path["wire_ps"] += float(delay)
    if not paths:
        sys.exit(f"no paths in {report}")
    return paths


def read_split(name):
    rows = {}
    with open(name) as table:
        header = None
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                for column in ("end", "logic", "buffer", "wire", "best_wire", "distance"):
                    if column not in header:
                        sys.exit(f"{name} has no column {column}")
                continue
            row = dict(zip(header, fields))
            rows[row["end"]] = row
            rows.setdefault(row["end"].rsplit("/", 1)[0], row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CLASSERS))
    parser.add_argument("report")
    parser.add_argument("--split", help="the router's table of failing paths, for the time split of each worst path")
    args = parser.parse_args()
    split = read_split(args.split) if args.split else {}
    classes = defaultdict(list)
    for path in parse(args.report):
        if path["group"] in ("path delay", "asynchronous"):
            continue
        classes[CLASSERS[args.level](path)].append(path)
    print(f"{'class':28} {'ends':>5} {'failing':>7} {'worst_ps':>8} {'stages':>6} {'buffers':>7} {'net%':>5}"
          + (f" {'logic':>6} {'repeat':>6} {'wires':>6} {'best':>6} {'um':>5}" if split else "") + "  worst path")
    for name, paths in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(paths, key=lambda p: p["slack"])
        failing = sum(1 for p in paths if p["slack"] < 0)
        share = worst["wire_ps"] / max(worst["wire_ps"] + worst["cell_ps"], 1e-9)
        line = (f"{name:28} {len(paths):5d} {failing:7d} {worst['slack']:8.1f} {worst['cells']:6d} {worst['buffers']:7d} "
                f"{100 * share:4.0f}%")
        if split:
            row = split.get(worst["end"]) or split.get(worst["pins"][-1] if worst["pins"] else "")
            line += (f" {float(row['logic']):6.1f} {float(row['buffer']):6.1f} {float(row['wire']):6.1f} "
                     f"{float(row['best_wire']):6.1f} {float(row['distance']):5.0f}") if row else f" {'-':>6} {'-':>6} {'-':>6} {'-':>6} {'-':>5}"
        print(f"{line}  {worst['start']} -> {worst['end']}")


if __name__ == "__main__":
    main()
