#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

BANKS = 4
LANES = ("local", "remote")
LIMIT_CYCLES = 10
LINE = re.compile(r"^LATENCY bank (\d) (local|remote)\s*: (-?\d+) cycles \((\d+) reads, lowest (-?\d+), highest (-?\d+)\)$")
LAST_LINE = "LATENCY MEASURED"
ERRORS_SHOWN = 12

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = pathlib.Path(FLOW_HOME) / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
PROJECT_MODELS = ["sim/cells/ICGx1_ASAP7_75t_R.sv", "sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v"]
LEVELS = ("rme_bank", "rme_link", "rme_top")
PARTITION_INSTANCES = [("rme_link", "u_link")] + [("rme_bank", f"u_bank{bank}") for bank in range(BANKS)]
PROBED_PORTS = {
    "lreq_valid": 1, "lreq_bank": 2, "lreq_tag": 9,
    "rreq_valid": 1, "rreq_bank": 2, "rreq_tag": 9,
    "lrsp_valid": 1, "lrsp_tag": 9, "lrsp_status": 2,
    "rrsp_valid": 1, "rrsp_tag": 9, "rrsp_status": 2,
}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


# PROVENANCE
def git(*words):
    run = subprocess.run(["git", *words], stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
    return run.stdout.rstrip() if run.returncode == 0 else None


def source_state(paths):
    inside = [str(path) for path in paths if not pathlib.Path(path).is_absolute()]
    changed = git("status", "--porcelain", "--", *inside) if inside else ""
    if changed is None:
        return "not in a git work tree"
    names = sorted({line[3:].strip() for line in changed.splitlines() if line.strip()})
    return "local changes in " + ", ".join(names) if names else "no local changes"


def fingerprint(path):
    digest = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {"path": str(path), "sha256": digest, "written": written.strftime("%Y-%m-%d %H:%M UTC")}


# FILE LISTS
def design_lines(design_list):
    return [line for line in pathlib.Path(design_list).read_text().splitlines() if line.strip()]


def rtl_files(design_list, bench):
    lines = [line for line in design_lines(design_list) if not line.strip().startswith("tb/")]
    sources = [line.strip() for line in lines if not line.lstrip().startswith(("-", "+"))]
    return lines + [bench], sources + [bench]


def gate_files(design_list, bench, netlists, out):
    # Options of the design's list (time scale) carry over, its sources do not.
    options = [line for line in design_lines(design_list) if line.lstrip().startswith(("-", "+"))]
    for name in CELL_FILES:
        if not (CELL_MODELS / name).exists():
            raise CheckError(f"cell model {CELL_MODELS / name} not found")
    for path in PROJECT_MODELS + [bench]:
        if not pathlib.Path(path).exists():
            raise CheckError(f"{path} not found")
    flavours = out / "flavours.v"
    flavours.write_text(flavour_models(netlists))

    # The kit's files are libraries, so that the project's clock-gate model
    # stands in for the kit's ICGx1_ASAP7_75t_R.
    lines = options + [f"-v {CELL_MODELS / name}" for name in CELL_FILES]
    lines += [str(flavours)] + PROJECT_MODELS + [str(netlists[level]) for level in LEVELS] + [bench]
    return lines, PROJECT_MODELS + [bench]


# CELL MODELS
# The kit ships models of the R flavour only. Every L or SL cell of the
# netlists becomes a shell around the R model of the same function.
def kit_headers():
    headers = {}
    for name in CELL_FILES:
        text = (CELL_MODELS / name).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            declarations = re.findall(r"^\s*(input|output|inout)\s+([^;]+);", match.group(3), re.M)
            headers.setdefault(match.group(1), (ports, declarations))
    return headers


def netlist_cells(text):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))


def flavour_models(netlists):
    headers = kit_headers()
    project = {pathlib.Path(path).stem for path in PROJECT_MODELS}
    cells = set()
    for path in netlists.values():
        cells |= netlist_cells(pathlib.Path(path).read_text())
    missing, text = [], []
    for cell in sorted(cells):
        base = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if cell == base:
            if base not in headers and base not in project:
                missing.append(cell)
            continue
        if base not in headers:
            missing.append(cell)
            continue
        ports, declarations = headers[base]
        if not ports:
            text.append(f"module {cell};\nendmodule\n")
            continue
        lines = [f"module {cell} ({', '.join(ports)});"]
        lines += [f"  {direction} {names.strip()};" for direction, names in declarations]
        lines.append(f"  {base} core ({', '.join(f'.{port}({port})' for port in ports)});")
        lines.append("endmodule\n")
        text.append("\n".join(lines))
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {', '.join(missing[:8])}")
    return "\n".join(text)


# NETLIST SHAPE
# The probes name u_link's ports, so the top must hold the partitions as
# instances and the link's netlist must keep those ports whole.
def check_netlists(netlists):
    top = pathlib.Path(netlists["rme_top"]).read_text()
    for module, instance in PARTITION_INSTANCES:
        if not re.search(rf"^\s*{module}\s+\\?{instance}\s*\(", top, re.M):
            raise CheckError(f"{netlists['rme_top']} has no instance {instance} of {module}")
    link = pathlib.Path(netlists["rme_link"]).read_text()
    header = re.search(r"\bmodule\s+rme_link\s*\((.*?)\);(.*?)\bendmodule", link, re.S)
    if not header:
        raise CheckError(f"{netlists['rme_link']} has no module rme_link")
    widths = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            widths[name.strip()] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    for port, width in PROBED_PORTS.items():
        if widths.get(port) != width:
            raise CheckError(f"rme_link in {netlists['rme_link']} has no {width}-bit port {port} to probe")


# SIMULATION
def simulate(sim, files, out, timeout):
    log = out / "sim.log"
    command = shlex.split(sim) + ["-f", str(files), "--top", "tb_latency"]
    try:
        run = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text, code = run.stdout, run.returncode
    except FileNotFoundError as error:
        raise CheckError(f"simulator not found ({error})")
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or ""
        text, code = partial.decode() if isinstance(partial, bytes) else partial, None
    log.write_text(text)
    return text, code, log


def read_figures(text):
    figures, problems, errors = {}, [], []
    for line in text.splitlines():
        if line.startswith("LATENCY bank"):
            match = LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            bank, lane, _, _, lowest, highest = match.groups()
            figures[(int(bank), lane)] = (int(lowest), int(highest))
        elif line.startswith(("ERROR", "FATAL")) or ": error:" in line:
            errors.append(line)
    for line in errors[:ERRORS_SHOWN]:
        print(line)
    if len(errors) > ERRORS_SHOWN:
        print(f"... {len(errors) - ERRORS_SHOWN} more error lines in the log")
    return figures, problems


def cell(figure):
    lowest, highest = figure
    if highest < 0:
        return "none"
    return str(highest) if lowest == highest else f"{lowest}-{highest}"


def judge(figures, limit):
    problems, seen = [], {lane: set() for lane in LANES}
    for bank in range(BANKS):
        for lane in LANES:
            lowest, highest = figures.get((bank, lane), (0, -1))
            if highest < 0:
                problems.append(f"bank {bank} {lane}: no read was measured")
                continue
            if lowest != highest:
                problems.append(f"bank {bank} {lane}: the reads took {lowest} to {highest} cycles")
            if lowest < 1 or highest > limit:
                problems.append(f"bank {bank} {lane}: {cell((lowest, highest))} cycles, outside 1 to {limit}")
            seen[lane].add(highest)
    for lane, values in seen.items():
        if len(values) > 1:
            problems.append(f"{lane}: the banks differ ({', '.join(str(value) for value in sorted(values))} cycles)")
    return problems


def run(args):
    out = pathlib.Path(args.out or f"build/checks/latency/{args.mode}")
    out.mkdir(parents=True, exist_ok=True)
    result_path = out / "result.json"
    if result_path.exists():
        result_path.unlink()
    start = time.time()

    # FILES
    netlists = {}
    if args.mode == "rtl":
        lines, sources = rtl_files(args.files, args.bench)
    else:
        netlists = {"rme_top": args.top_netlist, "rme_link": args.link_netlist, "rme_bank": args.bank_netlist}
        for path in netlists.values():
            if not pathlib.Path(path).exists():
                raise CheckError(f"netlist {path} not found")
        before = [fingerprint(netlists[level]) for level in LEVELS]
        check_netlists(netlists)
        lines, sources = gate_files(args.files, args.bench, netlists, out)
    files = out / "files.f"
    files.write_text("\n".join(lines) + "\n")

    # RUN AND FIGURES
    text, code, log = simulate(args.sim, files, out, args.timeout)
    seconds = time.time() - start
    figures, problems = read_figures(text)
    if code is None:
        problems.append(f"simulation did not finish in {args.timeout} s")
    elif code != 0:
        problems.append(f"simulator exit code {code}")
    ending = [line.strip() for line in text.splitlines() if line.strip()]
    if not ending or ending[-1] != LAST_LINE:
        problems.append(f"the testbench did not end with {LAST_LINE}")
    problems += judge(figures, LIMIT_CYCLES)
    if netlists:
        after = [fingerprint(netlists[level]) for level in LEVELS]
        if after != before:
            problems.append("a netlist was rewritten during the run")

    # RECORD
    result = {
        "mode": args.mode,
        "commit": git("rev-parse", "--short", "HEAD"),
        "sources": source_state(sources),
        "seconds": round(seconds, 1),
        "log": str(log),
        "netlists": before if netlists else [],
        "figures": {f"{bank} {lane}": list(figure) for (bank, lane), figure in figures.items()},
        "problems": problems,
    }
    print(f"latency at the u_link boundary, {args.mode}, in clk cycles")
    print("bank  local  remote")
    for bank in range(BANKS):
        row = [cell(figures[(bank, lane)]) if (bank, lane) in figures else "-" for lane in LANES]
        print(f"{bank:>4}  {row[0]:>5}  {row[1]:>6}")
    print(f"{args.mode}: {seconds:.1f} s, log {log}, commit {result['commit']}, {result['sources']}")
    for netlist in result["netlists"]:
        print(f"netlist {netlist['path']} sha256 {netlist['sha256'][:12]} written {netlist['written']}")
    if problems:
        for problem in problems:
            print(f"LATENCY FAIL: {problem}")
        result_path.write_text(json.dumps(result, indent=1) + "\n")
        return 1
    local, remote = (figures[(0, lane)][1] for lane in LANES)
    print(f"LATENCY PASS {args.mode}: {local} cycles local and {remote} remote on every bank, limit {LIMIT_CYCLES}")
    result_path.write_text(json.dumps(result, indent=1) + "\n")
    return 0


# TABLE OF SEVERAL RUNS
def table(args):
    results = []
    for folder in args.runs:
        path = pathlib.Path(folder) / "result.json"
        if not path.exists():
            raise CheckError(f"{path} not found: run that mode first")
        results.append(json.loads(path.read_text()))
    commits = sorted({str(result["commit"]) for result in results})
    lines = [
        "# Uncontended read latency to each bank at the u_link boundary, in clk cycles, from the request valid",
        "# on u_link's lreq or rreq port to the response valid on its lrsp or rrsp port. Limit "
        f"{LIMIT_CYCLES} cycles, equal",
        f"# on every bank of a lane. Commit {', '.join(commits)}.",
        "",
        "bank  " + "  ".join(f"{result['mode'] + ' ' + lane:>12}" for result in results for lane in LANES),
    ]
    for bank in range(BANKS):
        row = []
        for result in results:
            for lane in LANES:
                figure = result["figures"].get(f"{bank} {lane}")
                row.append(cell(figure) if figure else "-")
        lines.append(f"{bank:>4}  " + "  ".join(f"{value:>12}" for value in row))
    lines.append("")
    status = 0
    for result in results:
        verdict = "PASS" if not result["problems"] else "FAIL: " + "; ".join(result["problems"])
        lines.append(f"{result['mode']}: {verdict}, {result['seconds']} s, log {result['log']}, "
                     f"commit {result['commit']}, {result['sources']}")
        for netlist in result["netlists"]:
            lines.append(f"  {netlist['path']} sha256 {netlist['sha256'][:12]} written {netlist['written']}")
        status |= bool(result["problems"])
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    print(text, end="")
    print(f"LATENCY {'FAIL' if status else 'PASS'}: {', '.join(result['mode'] for result in results)}")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run", help="one simulation of the bench")
    runner.add_argument("--mode", choices=["rtl", "gates"], default="rtl")
    runner.add_argument("--sim", required=True, help="simulator command that takes -f LIST --top TOP")
    runner.add_argument("--files", default="tb/files.f", help="file list of the design")
    runner.add_argument("--bench", default="tests/latency/tb_latency.sv")
    runner.add_argument("--top-netlist", default="build/rme_top/final/final.v")
    runner.add_argument("--link-netlist", default="build/rme_link/final/final.v")
    runner.add_argument("--bank-netlist", default="build/rme_bank/final/final.v")
    runner.add_argument("--out", help="output folder (default: build/checks/latency/MODE)")
    runner.add_argument("--timeout", type=int, default=900, help="seconds")
    combined = commands.add_parser("table", help="the figures of several runs side by side")
    combined.add_argument("runs", nargs="+", help="output folders of earlier runs")
    combined.add_argument("--out", help="file for the table")
    args = parser.parse_args()
    try:
        return run(args) if args.command == "run" else table(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"LATENCY FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
