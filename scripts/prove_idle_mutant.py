#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "rme_bank"
TARGET = "rtl/bank/rme_bank_scheduler.sv"
SRAM = "fakeram_256x64"
SRAM_MODEL = "sim/fakeram_256x64.v"
SRAM_COMPARED = ["ce_in", "we_in", "addr_in", "wd_in"]
GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_MODEL = "sim/cells/ICGx1_ASAP7_75t_R.sv"
TIED_LOW = ["scan_en", "scan_in"]
PORT_LINE = re.compile(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$")


def finish(passed, reason):
    print(f"idle-mutant: {'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


def run(command, log, cwd, cpu_seconds=None):
    def limit():
        if cpu_seconds:
            resource.setrlimit(resource.RLIMIT_CPU, (cpu_seconds, cpu_seconds + 10))

    before = resource.getrusage(resource.RUSAGE_CHILDREN)
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                              env=dict(os.environ, TMPDIR="/tmp"), preexec_fn=limit).returncode
    after = resource.getrusage(resource.RUSAGE_CHILDREN)
    return code, (after.ru_utime + after.ru_stime) - (before.ru_utime + before.ru_stime)


def signal_name(name):
    return re.sub(r"\W", "_", name).strip("_")


# MUTANT
def make_mutant(out, old, new):
    text = (ROOT / TARGET).read_text()
    count = text.count(old)
    if count != 1:
        finish(False, f"the substitution matches {count} times in {TARGET}, not once")
    start = text.index(old)
    line = text.count("\n", 0, start) + 1
    path = out / "mutant" / pathlib.Path(TARGET).name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text[:start] + new + text[start + len(old):])
    return path, line


# CUT DESIGNS
# The SRAMs and their clock gates are read as black boxes and everted into
# ports, so the gated clocks leave the design and every register is on clk.
def cut_script(files, name):
    return [
        f"read_slang -D SYNTHESIS --top {TOP} --blackboxed-module {SRAM} --blackboxed-module {GATE_CELL} "
        + " ".join(str(path) for path in files),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        f"expose -evert -sep :sram: t:{SRAM}",
        f"expose -evert -sep :gate: t:{GATE_CELL}",
        f"rename {TOP} {name}",
        f"write_rtlil {name}.il",
        "design -reset",
    ]


def read_ports(rtlil, module):
    ports = []
    inside = False
    for line in rtlil.read_text().splitlines():
        if line.startswith("module "):
            inside = line == f"module \\{module}"
        match = PORT_LINE.match(line)
        if inside and match:
            ports.append((match.group(2), match.group(3), int(match.group(1) or 1)))
    return ports


# MITER
# Each design's SRAM pins are masked by its own chip and write enables. Where
# the enables agree, that compares the pins while either design enables the
# SRAM; where they differ, the enables themselves mismatch.
def miter_source(ports):
    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    inputs = []
    wires = []
    differences = []
    masks = []
    connections = {"gold": [], "gate": []}
    srams = set()

    for direction, name, width in ports:
        pin = f".\\{name} " if re.search(r"\W", name) else f".{name}"
        if ":gate:" in name or name.endswith(":sram:clk"):
            if direction == "input":
                for side in connections:
                    connections[side].append(f"{pin}(1'b0)")
            continue

        if direction == "input":
            if name == "clk":
                signal = "clk"
            elif name == "rst_n":
                signal = "reset_n"
            elif name in TIED_LOW:
                signal = f"{width}'b0"
            else:
                signal = signal_name(name)
                inputs.append(f"input {vector(width)}{signal}")
            for side in connections:
                connections[side].append(f"{pin}({signal})")
            continue

        for side in connections:
            wires.append(f"wire {vector(width)}{side}_{signal_name(name)};")
            connections[side].append(f"{pin}({side}_{signal_name(name)})")
        if ":sram:" in name:
            srams.add(name.split(":sram:")[0])
        else:
            differences.append(f"gold_{signal_name(name)} != gate_{signal_name(name)}")

    if len(srams) == 0:
        finish(False, f"no {SRAM} was cut out of {TOP}")
    widths = {name: width for _, name, width in ports}
    for path in sorted(srams):
        stem = {pin: signal_name(f"{path}:sram:{pin}") for pin in SRAM_COMPARED}
        for side in connections:
            enabled = f"{side}_{stem['ce_in']} || {side}_{stem['we_in']}"
            for pin in SRAM_COMPARED:
                width = widths[f"{path}:sram:{pin}"]
                masks.append(f"wire {vector(width)}{side}_{stem[pin]}_seen = "
                             f"{side}_{stem[pin]} & {{{width}{{{enabled}}}}};")
        for pin in SRAM_COMPARED:
            differences.append(f"gold_{stem[pin]}_seen != gate_{stem[pin]}_seen")

    lines = ["module idle_miter (", "  input clk,", "  input rst_n,"]
    lines += [f"  {item}," for item in inputs]
    lines += ["  output bad", ");", ""]
    lines += ["  // RESET", "  reg started = 1'b0;", "  always @(posedge clk) started <= 1'b1;",
              "  wire reset_n = rst_n && started;", ""]
    lines += ["  // DESIGNS"] + [f"  {item}" for item in wires] + [""]
    for side in connections:
        lines += [f"  bank_{side} {side} ("]
        lines += [",\n".join(f"    {item}" for item in connections[side])]
        lines += ["  );", ""]
    lines += ["  // SRAM PINS WHILE ENABLED"] + [f"  {item}" for item in masks] + [""]
    lines += ["  // COMPARE"]
    lines += ["  assign bad = " + "\n    || ".join(f"({item})" for item in differences) + ";"]
    lines += ["", "endmodule", ""]
    return "\n".join(lines), len(srams)


MITER_SCRIPT = """\
read_rtlil bank_gold.il
read_rtlil bank_gate.il
read_verilog -sv idle_miter.v
hierarchy -check -top idle_miter
proc
flatten
memory
opt -fast
techmap
opt -fast
dffunmap
delete t:$scopeinfo
setundef -undriven -init -zero
aigmap
opt_clean
check -assert
stat
write_aiger -zinit -miter idle_miter.aig
"""


# PROOF
# Signal correspondence (itself an induction proof) merges the registers that
# the two designs share before PDR starts. Where it leaves no register, PDR
# calls the output undecided, so a SAT call on the remaining logic decides it.
def abc_script(cpu_limit):
    return f"read_aiger idle_miter.aig; print_stats; scorr; print_stats; pdr -T {cpu_limit}; sat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"), required=True)
    parser.add_argument("--design", default="designs/rme_bank.json")
    parser.add_argument("--out", default="build/checks/idle_mutant")
    parser.add_argument("--cpu-limit", type=int, default=600)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()

    for tool in (args.yosys, args.abc):
        if shutil.which(tool) is None:
            finish(False, f"{tool} is not installed")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / args.design).read_text())
    if TARGET not in design["files"]:
        finish(False, f"{TARGET} is not in {args.design}")
    files = [ROOT / name for name in design["files"]] + [ROOT / SRAM_MODEL, ROOT / GATE_MODEL]
    mutant, line = make_mutant(out, *args.replace)
    mutant_files = [mutant if path == ROOT / TARGET else path for path in files]

    # BUILD
    (out / "cut.ys").write_text("\n".join(cut_script(files, "bank_gold") + cut_script(mutant_files, "bank_gate")) + "\n")
    code, build_seconds = run([args.yosys, "-q", "-l", "cut.log", "-s", "cut.ys"], out / "cut.out", out)
    if code != 0:
        finish(False, f"yosys failed to read the designs, see {out / 'cut.log'}")
    ports = read_ports(out / "bank_gold.il", "bank_gold")
    if ports != read_ports(out / "bank_gate.il", "bank_gate"):
        finish(False, "the mutant has other ports than the original")
    source, sram_count = miter_source(ports)
    (out / "idle_miter.v").write_text(source)
    (out / "miter.ys").write_text(MITER_SCRIPT)
    code, seconds = run([args.yosys, "-q", "-l", "miter.log", "-s", "miter.ys"], out / "miter.out", out)
    build_seconds += seconds
    if code != 0:
        finish(False, f"yosys failed to build the miter, see {out / 'miter.log'}")

    # PROVE
    start = time.monotonic()
    code, proof_seconds = run([args.abc, "-c", abc_script(args.cpu_limit)], out / "pdr.log", out, args.cpu_limit)
    wall = time.monotonic() - start
    log = (out / "pdr.log").read_text()
    where = f"{TARGET}:{line}"
    times = f"build {build_seconds:.0f} s, proof {proof_seconds:.0f} s CPU ({wall:.0f} s wall)"
    if code < 0:
        finish(False, f"{where}: not decided within {args.cpu_limit} s of CPU ({times}), see {out / 'pdr.log'}")
    if code != 0:
        finish(False, f"{where}: yosys-abc stopped with code {code} ({times}), see {out / 'pdr.log'}")
    proved = f"{where}: no output and no enabled pin of the {sram_count} SRAMs changes"
    if "Property proved" in log:
        finish(True, f"{proved} ({times})")
    failed = re.search(r"was asserted in frame (\d+)", log)
    if failed:
        finish(False, f"{where}: an output or an enabled SRAM pin differs in frame {failed.group(1)} ({times})")
    reduced = re.findall(r"lat =\s*(\d+)", log)
    if len(reduced) == 2 and reduced[1] == "0":
        if re.search(r"^UNSATISFIABLE", log, re.MULTILINE):
            finish(True, f"{proved}, closed by signal correspondence ({times})")
        if re.search(r"^SATISFIABLE", log, re.MULTILINE):
            finish(False, f"{where}: an output or an enabled SRAM pin differs after signal correspondence ({times})")
    finish(False, f"{where}: PDR did not decide within {args.cpu_limit} s ({times}), see {out / 'pdr.log'}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        finish(False, f"the check itself failed: {error}")
