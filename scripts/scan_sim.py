#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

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
MACRO_MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v"]
PARTITIONS = {"rme_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "rme_link": ["u_link"]}
PARTITION_PORTS = {"u_link": 0, "u_bank0": 4, "u_bank1": 8, "u_bank2": 12, "u_bank3": 16}
TOP_CHAINS = [20, 21, 22, 23]
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SEARCH_DEPTH = 32


# NETLIST READER
# Reads the flat gate-level Verilog that the layout flow writes: one module,
# scalar cell pins, bit-blasted buses on macro and partition pins.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width)
        self.instances = []      # (cell, name, {pin bit: net})
        self.aliases = {}        # right-hand net -> assigned nets
        self.loads = {}          # net -> [(instance index, pin bit)]

    def port_width(self, name):
        for _, port, width in self.ports:
            if port == name:
                return width
        return None


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text, separator):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1], ","):
            bits += expression_bits(part)
        return bits
    if re.match(r"^\d+'[bB][01xXzZ]+$", expression):
        digits = expression.split("'")[1][1:]
        return ["1'b" + digit for digit in digits]
    return [clean(expression)]


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in split_top(match.group(3), ";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1
                for name in found.group(5).split(","):
                    module.ports.append((found.group(1), clean(name), width))
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for lhs, rhs in zip(expression_bits(left), expression_bits(right)):
                    module.aliases.setdefault(rhs, []).append(lhs)
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    raise ValueError(f"{path}: cannot read the statement '{statement[:80]}'")
                cell, name, body = found.group(1), clean(found.group(2)), found.group(3)
                pins = {}
                for connection in split_top(body, ","):
                    pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise ValueError(f"{path}: cannot read the connection '{connection[:80]}' of {name}")
                    bits = expression_bits(pin.group(2))
                    if len(bits) == 1:
                        pins[pin.group(1)] = bits[0]
                    else:
                        for position, net in enumerate(bits):
                            pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = net
                index = len(module.instances)
                module.instances.append((cell, name, pins))
                for pin, net in pins.items():
                    module.loads.setdefault(net, []).append((index, pin))
        modules[module.name] = module
    return modules


# CHAIN WALK
# From a scan input, through buffers and inverters, to exactly one scan flop
# SI pin, a partition's scan input or a scan output port, repeatedly.
def next_stage(module, net, children):
    found, frontier, seen = [], collections.deque([(net, False, 0)]), set()
    while frontier:
        current, inverted, depth = frontier.popleft()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inverted))
        for alias in module.aliases.get(current, []):
            frontier.append((alias, inverted, depth))
        for index, pin in module.loads.get(current, []):
            cell, name, pins = module.instances[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, inverted))
            elif cell in children and pin.startswith("scan_in["):
                found.append(("enter", index, pin, inverted))
            elif PASS_CELL.match(cell) and pin == "A" and depth < SEARCH_DEPTH and "Y" in pins:
                frontier.append((pins["Y"], inverted ^ bool(INVERTING_CELL.match(cell)), depth + 1))
    return found


def walk_chain(module, start, children, where):
    """Returns (flops, inverted, end port, problem)."""
    net, flops, inverted = start, 0, False
    for _ in range(1_000_000):
        found = next_stage(module, net, children)
        if len(found) != 1:
            what = "nothing" if not found else f"{len(found)} loads"
            return flops, inverted, None, f"{where}: after {flops} flops the net {net} reaches {what}"
        stage = found[0]
        if stage[0] == "port":
            return flops, inverted ^ stage[2], stage[1], None
        if stage[0] == "flop":
            cell, name, pins = module.instances[stage[1]]
            flops += 1
            inverted ^= stage[2]
            if "QN" in pins:
                inverted = not inverted
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                return flops, inverted, None, f"{where}: scan flop {name} has no output connected"
            continue
        cell, name, pins = module.instances[stage[1]]
        inner_flops, inner_inverted, inner_end, problem = walk_chain(
            children[cell], stage[2], {}, f"{name}.{stage[2]}")
        flops += inner_flops
        inverted ^= stage[3] ^ inner_inverted
        if problem:
            return flops, inverted, None, problem
        if inner_end not in pins:
            return flops, inverted, None, f"{where}: {name}.{inner_end} is not connected"
        net = pins[inner_end]
    return flops, inverted, None, f"{where}: the walk did not end"


def flow_lengths(log):
    lengths = {}
    for line in pathlib.Path(log).read_text().splitlines():
        match = re.match(r"^SCAN chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def default_netlist(level, build="build"):
    placed = pathlib.Path(f"{build}/{level}/place/placed.v")
    final = pathlib.Path(f"{build}/{level}/final/final.v")
    if final.exists() and (not placed.exists() or final.stat().st_mtime >= placed.stat().st_mtime):
        return final
    return placed


# CELL MODELS
# The kit ships models of the R flavour only. The L and SL flavours share
# their function, so run-time copies with the names changed stand in.
def cell_models(out, netlists):
    flavours = set()
    for netlist in netlists:
        flavours |= set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", pathlib.Path(netlist).read_text()))
    files = []
    for name in CELL_FILES:
        source = CELL_MODELS / name
        if not source.exists():
            raise FileNotFoundError(f"cell models not found: {source}")
        files.append(str(source))
        for flavour in sorted(flavours - {"R"}):
            copy = out / "cells" / name.replace("_RVT_", f"_{flavour}VT_").replace("empty", f"empty_{flavour}")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(str(copy))
    return files


# TESTBENCH
def testbench(module, chains, depth, period, seed):
    ports = ",\n".join(port_connection(direction, name, width) for direction, name, width in module.ports)
    rows = ",\n".join(f"    '{{{chain['port']}, {chain['length']}, {int(chain['invert'])}}}" for chain in chains)
    return f"""`timescale 1ns/1ps
module tb_scan;

  localparam int CHAINS = {len(chains)};
  localparam int DEPTH = {depth};
  localparam real HALF = {period / 2.0};

  typedef struct {{
    int port;
    int length;
    bit invert;
  }} chain_t;

  chain_t chain [CHAINS] = '{{
{rows}
  }};

  logic clk = 1'b0;
  logic [{module.port_width('scan_in') - 1}:0] scan_in = '0;
  wire [{module.port_width('scan_out') - 1}:0] scan_out;
  bit pattern [CHAINS][DEPTH];
  int compared [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int first_wrong [CHAINS];

  {module.name} dut (
{ports}
  );

  initial begin
    int unsigned state;
    logic seen;
    logic expected;
    bit failed;

    state = 32'd{seed};
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      wrong[k] = 0;
      early[k] = 0;
      first_wrong[k] = -1;
      for (int i = 0; i < DEPTH; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][i] = state[7];
      end
    end

    // SHIFT
    // Inputs change half a period before each rising edge; outputs are read
    // half a period after it, when edge cycles have completed.
    for (int edge_count = 1; edge_count <= DEPTH; edge_count++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[chain[k].port] = pattern[k][edge_count - 1];
      #(HALF) clk = 1'b1;
      #(HALF) clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        seen = scan_out[chain[k].port];
        if (edge_count < chain[k].length) begin
          if (seen !== 1'bx)
            early[k]++;
        end else begin
          expected = pattern[k][edge_count - chain[k].length] ^ chain[k].invert;
          compared[k]++;
          if (seen !== expected) begin
            if (first_wrong[k] < 0)
              first_wrong[k] = edge_count;
            wrong[k]++;
          end
        end
      end
    end

    // VERDICT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: length %0d, %s, %0d bits compared, %0d wrong (first after edge %0d), %0d known before edge %0d",
               chain[k].port, chain[k].length, chain[k].invert ? "inverting" : "non-inverting", compared[k],
               wrong[k], first_wrong[k], early[k], chain[k].length);
      if (wrong[k] != 0 || early[k] != 0 || compared[k] == 0)
        failed = 1;
    end
    if (failed)
      $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
"""


def port_connection(direction, name, width):
    if name == "clk":
        value = "clk"
    elif name in ("scan_in", "scan_out"):
        value = name
    elif direction != "input":
        value = ""
    elif name in ("scan_en", "test_mode", "rst_n", "rst_joint_n", "reg_rst_n"):
        value = "1'b1"
    else:
        value = f"{width}'d0"
    return f"    .{name}({value})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rme_bank", "rme_link", "rme_top"])
    parser.add_argument("--sim", required=True, help="simulator command that takes -f LIST --top TOP")
    parser.add_argument("--netlist", help="netlist of the level (default: the newest of final and placed)")
    parser.add_argument("--log", help="flow log with the chain lengths (default: the level's place.log)")
    parser.add_argument("--partitions", choices=["netlist", "blackbox"], default="netlist",
                        help="at the top, the partitions as their netlists or as empty boxes")
    parser.add_argument("--out", default=None)
    parser.add_argument("--build", default="build", help="build folder with LEVEL/place and LEVEL/final")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=20261)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    level = args.level
    out = pathlib.Path(args.out or f"{args.build}/checks/scan/{level}")
    out.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist) if args.netlist else default_netlist(level, args.build)
    log = pathlib.Path(args.log or f"{args.build}/{level}/place/place.log")
    problems = []
    for path in [netlist, log] + [pathlib.Path(model) for model in MACRO_MODELS]:
        if not path.exists():
            print(f"SCAN FAIL: {path} not found")
            return 1
    start = time.time()

    # NETLISTS AND EXPECTED CHAINS
    modules = read_netlist(netlist)
    if level not in modules:
        print(f"SCAN FAIL: {netlist} has no module {level}")
        return 1
    module = modules[level]
    lengths = flow_lengths(log)
    netlists = [netlist]
    children = {}
    part_chain_lengths = {}
    chains = []
    print(f"netlist {netlist}, chain lengths from {log}")

    if level == "rme_top":
        ports = list(TOP_CHAINS)
        if args.partitions == "netlist":
            for partition in PARTITIONS:
                path = default_netlist(partition, args.build)
                part_log = pathlib.Path(f"{args.build}/{partition}/place/place.log")
                if not path.exists() or not part_log.exists():
                    print(f"SCAN FAIL: {path} or {part_log} not found")
                    return 1
                children[partition] = read_netlist(path)[partition]
                netlists.append(path)
                part_lengths = flow_lengths(part_log)
                part_chain_lengths[partition] = part_lengths
                print(f"netlist {path}, chain lengths from {part_log}")
                for instance in PARTITIONS[partition]:
                    for chain in range(4):
                        if chain in part_lengths:
                            lengths[PARTITION_PORTS[instance] + chain] = part_lengths[chain]
            ports = list(range(24))
        else:
            print("partitions as empty boxes: scan ports 0 to 19 not simulated")
    else:
        ports = list(range(4))

    for port in ports:
        if port not in lengths:
            problems.append(f"chain {port}: no length in the flow log")
            continue
        flops, inverted, end, problem = walk_chain(module, f"scan_in[{port}]", children, f"scan_in[{port}]")
        if problem:
            problems.append(f"chain {port}: {problem}")
            inverted = lengths[port] % 2 == 1
        elif end != f"scan_out[{port}]":
            problems.append(f"chain {port}: scan_in[{port}] reaches {end}")
        elif flops != lengths[port]:
            problems.append(f"chain {port}: {flops} flops in the netlist, {lengths[port]} in the flow log")
        else:
            print(f"chain {port}: {flops} flops in the netlist and the flow log, "
                  f"{'inverting' if inverted else 'non-inverting'}")
        chains.append({"port": port, "length": lengths[port], "invert": inverted})
    if not chains:
        print("SCAN FAIL: no chain to simulate")
        return 1

    # Every scan flop must sit on a chain.
    for name, part in [(level, module)] + sorted(children.items()):
        total = sum(1 for cell, _, _ in part.instances if SCAN_FLOP.match(cell))
        ports_here = TOP_CHAINS if name == "rme_top" else range(4)
        if name in children:
            stitched = sum(part_chain_lengths[name].get(chain, 0) for chain in range(4))
        else:
            stitched = sum(lengths.get(port, 0) for port in ports_here)
        if total != stitched:
            problems.append(f"{name}: {total} scan flops in the netlist, {stitched} on its chains")
        else:
            print(f"{name}: all {total} scan flops are on the chains")

    # FILES
    files = cell_models(out, netlists) + MACRO_MODELS + [str(path) for path in netlists]
    if level == "rme_top" and args.partitions == "blackbox":
        stubs = out / "partition_stubs.v"
        text = ""
        for partition in PARTITIONS:
            header = read_netlist(default_netlist(partition))[partition]
            declarations = "".join(
                f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};\n"
                for direction, name, width in header.ports)
            text += f"module {partition} ({', '.join(name for _, name, _ in header.ports)});\n{declarations}endmodule\n"
        stubs.write_text(text)
        files.append(str(stubs))
    depth = max(chain["length"] for chain in chains) + args.margin
    bench = out / "tb_scan.sv"
    bench.write_text(testbench(module, chains, depth, args.period_ns, args.seed))
    file_list = out / "files.f"
    file_list.write_text("\n".join(files + [str(bench)]) + "\n")

    # SIMULATION
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", "tb_scan"]
    sim_log = out / "sim.log"
    try:
        run = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        text, code = run.stdout, run.returncode
    except FileNotFoundError as error:
        print(f"SCAN FAIL: simulator not found ({error})")
        return 1
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or ""
        text, code = partial.decode() if isinstance(partial, bytes) else partial, None
    sim_log.write_text(text)

    reported = set()
    for line in text.splitlines():
        match = re.match(r"^SCAN chain (\d+): length (\d+), .* (\d+) bits compared, (\d+) wrong .*, (\d+) known before", line)
        if match:
            print(line)
            port, length, compared, wrong, early = map(int, match.groups())
            reported.add(port)
            if wrong or early or compared < args.margin:
                problems.append(f"chain {port}: {wrong} wrong bits, {early} known too early, {compared} compared")
        elif line.startswith("SCAN chain"):
            problems.append(f"unparsed line: {line}")
        elif line.startswith(("ERROR", "FATAL")) or ": error:" in line:
            print(line)
    for chain in chains:
        if chain["port"] not in reported:
            problems.append(f"chain {chain['port']}: no result from the simulation")
    if code is None:
        problems.append(f"simulation did not finish in {args.timeout} s")
    elif code != 0:
        problems.append(f"simulator exit code {code}")
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "SCAN PASS":
        problems.append("the testbench did not end with SCAN PASS")

    print(f"{level}: {len(chains)} chains, {depth} shift cycles at {args.period_ns} ns, "
          f"{time.time() - start:.1f} s, log {sim_log}")
    for problem in problems:
        print(f"SCAN FAIL: {problem}")
    if problems:
        return 1
    print(f"SCAN PASS: {level}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
