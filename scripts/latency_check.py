#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

BANKS = 4
LANES = ("local", "remote")
LIMIT_EDGES = 10
LINE = re.compile(r"^LATENCY bank (\d) (local|remote)\s*: (-?\d+) edges \((\d+) reads, lowest (-?\d+), highest (-?\d+)\)$")


def file_list(design_list, testbench, out):
    # RTL and models from the design's list, the bench's own files left out
    lines = []
    for line in pathlib.Path(design_list).read_text().splitlines():
        if line.strip().startswith("tb/"):
            continue
        lines.append(line)
    lines.append(testbench)
    path = out / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command that takes -f LIST --top TOP")
    parser.add_argument("--files", default="tb/files.f", help="file list of the design")
    parser.add_argument("--bench", default="tests/latency/tb_latency.sv")
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = file_list(args.files, args.bench, out)
    log = out / "sim.log"
    command = shlex.split(args.sim) + ["-f", str(files), "--top", "tb_latency"]

    start = time.time()
    try:
        run = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        text, code = run.stdout, run.returncode
    except FileNotFoundError as error:
        print(f"LATENCY FAIL: simulator not found ({error})")
        return 1
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or ""
        text, code = partial.decode() if isinstance(partial, bytes) else partial, None
    log.write_text(text)
    seconds = time.time() - start

    figures = {}
    problems = []
    for line in text.splitlines():
        if line.startswith("LATENCY bank"):
            match = LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            bank, lane, edges, reads, lowest, highest = match.groups()
            figures[(int(bank), lane)] = (int(edges), int(lowest), int(highest), int(reads))
            print(line)
        elif line.startswith(("ERROR", "FATAL")) or ": error:" in line:
            print(line)

    if code is None:
        problems.append(f"simulation did not finish in {args.timeout} s")
    elif code != 0:
        problems.append(f"simulator exit code {code}")
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "LATENCY PASS":
        problems.append("the testbench did not end with LATENCY PASS")
    for bank in range(BANKS):
        for lane in LANES:
            if (bank, lane) not in figures:
                problems.append(f"no figure for bank {bank} {lane}")
    values = {value for figure in figures.values() for value in figure[:3]}
    if len(values) > 1:
        problems.append(f"figures differ: {sorted(values)}")
    if any(value > LIMIT_EDGES or value < 1 for value in values):
        problems.append(f"a figure is outside 1 to {LIMIT_EDGES} edges")

    print(f"simulation {seconds:.1f} s, log {log}")
    if problems:
        for problem in problems:
            print(f"LATENCY FAIL: {problem}")
        return 1
    print(f"LATENCY PASS: {values.pop()} edges on every bank and lane, limit {LIMIT_EDGES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
