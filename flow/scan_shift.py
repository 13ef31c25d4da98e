#!/usr/bin/env python3
# Scan shift simulation of every chain of one level, on its netlist

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_MODELS = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
MACRO_MODELS = {
    "fakeram_256x128": PLATFORM / "verilog" / "fakeram_256x128.v",
    "fakeram_256x64": PLATFORM / "verilog" / "fakeram_256x64.v",
    "fakeram7_64x256": ROOT / "tb" / "models" / "fakeram7_64x256.sv",
}
SHIFT_CLOCKS = ("clk_core", "hclk")
RESETS = ("rst_core_n", "hresetn")
# The kit's flops update in the same time step as their clock, which on a
# zero-delay clock tree races the next stage of the chain. Their outputs get
# this delay in the derived models, well inside the 10 ns shift period.
FLOP_OUTPUT_DELAY_NS = 0.1
SHIFT_PERIOD_NS = 10

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")


class NetlistError(Exception):
    pass


# Structural Verilog reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if word != "wire":
                        module.direction[name] = word
                    module.width[name] = width
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters on {master} are not expected in a netlist")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # A connection as a list of bits, most significant first. A bus bit is
    # (name, index); a scalar net is its name; a constant is "1'b0" or "1'b1".
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.index][0]
        word = self.take()
        if kind == "number":
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(word, bit) for bit in range(high, low + step, step)]
        width = module.width.get(word)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [(word, bit) for bit in range(msb, lsb + step, step)]
        return [word]


def constant_bits(word):
    if "'" not in word:
        raise NetlistError(f"unsized constant {word} in a connection")
    size, value = word.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    digits = digits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    modules = Reader(tokenize(Path(path).read_text()), path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# Chain tracing

class Level:
    """Connectivity of one netlist module, with assigns merged into one net."""

    def __init__(self, module):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    self.loads.setdefault(net, []).append((master, name, pin, len(bits) - 1 - position))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def pin_net(self, pins, pin, bit=0):
        bits = pins.get(pin)
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - bit])


def port_bits(module, port):
    width = module.width.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    return [(port, bit) for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


def trace_chains(module, block_chains=None):
    """Follows each scan_in bit to a scan_out bit. Returns {index: chain}."""
    level = Level(module)
    instances = {name: (master, pins) for master, name, pins in module.instances}
    outputs = {level.find(bit): bit for bit in port_bits(module, "scan_out")}
    block_chains = block_chains or {}

    # Next chain element reachable from a net through buffers and inverters
    def next_stage(net):
        found = []
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            if current in outputs:
                found.append(("port", outputs[current], None, inverted))
            for master, name, pin, bit in level.loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, None, inverted))
                elif master in block_chains and pin == "scan_in":
                    found.append(("block", name, bit, inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = level.pin_net(instances[name][1], "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inverted ^ bool(INVERTER.match(master))))
        return found

    chains = {}
    used = {}
    for start in port_bits(module, "scan_in"):
        index = start[1] if isinstance(start, tuple) else 0
        net = level.find(start)
        flops = 0
        inverted = 0
        stages = []
        while True:
            found = next_stage(net)
            if len(found) != 1:
                where = stages[-1] if stages else f"scan_in[{index}]"
                if not found:
                    raise NetlistError(f"chain {index}: {where} reaches no scan input or scan_out port")
                names = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError(f"chain {index}: {where} reaches {len(found)} scan inputs ({names})")
            kind, name, bit, through = found[0]
            inverted ^= through
            if kind == "port":
                if name in used.values():
                    raise NetlistError(f"chain {index}: scan_out[{name[1]}] is reached twice")
                used[index] = name
                break
            if name in stages:
                raise NetlistError(f"chain {index}: loops back to {name}")
            if kind == "flop":
                flops += 1
                inverted ^= 1
                stages.append(name)
                net = level.pin_net(instances[name][1], "QN")
            else:
                inner = block_chains[instances[name][0]][bit]
                flops += inner["flops"]
                inverted ^= inner["inverted"]
                stages.append(f"{name}/scan_in[{bit}]")
                net = level.pin_net(instances[name][1], "scan_out", bit)
            if net is None:
                raise NetlistError(f"chain {index}: {stages[-1]} has an open output")
        chains[index] = {"flops": flops, "inverted": inverted, "out": used[index][1] if isinstance(used[index], tuple) else 0,
                         "stages": stages}

    # Every scan flop on exactly one chain
    on_chain = set()
    for chain in chains.values():
        for stage in chain["stages"]:
            if stage in on_chain:
                raise NetlistError(f"{stage} stands on two chains")
            on_chain.add(stage)
    off_chain = [name for master, name, pins in module.instances
                 if SCAN_FLOP.match(master) and name not in on_chain]
    if off_chain:
        raise NetlistError(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    missing = [bit for bit in port_bits(module, "scan_out") if bit not in used.values()]
    if missing:
        raise NetlistError(f"scan_out bits {missing} end no chain")
    return chains


def flow_chain_lengths(log):
    """Chain lengths as the stitch step reported them (FLW-0711)."""
    lengths = {}
    text = Path(log).read_text()
    for match in re.finditer(r"FLW-0711\] Scan: chain (\d+) on (\S+), (\d+) flops", text):
        lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise NetlistError(f"{log}: no FLW-0711 chain report")
    return lengths


# Cell models

def split_units(text):
    """Top-level modules and primitives of a model file, by name."""
    units = {}
    for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.MULTILINE | re.DOTALL):
        units.setdefault(match.group(2), (match.group(1), match.group()))
    return units


def cell_library(masters, path):
    """Writes the kit's RVT models, renamed for each threshold flavor in use."""
    units = {}
    for model in CELL_MODELS:
        units.update(split_units(model.read_text()))
    for empty in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        units.setdefault(f"{empty}_ASAP7_75t_R", ("module", f"module {empty}_ASAP7_75t_R;\nendmodule"))

    lines = ["`timescale 1ns/10ps", ""]
    lines += [text for kind, text in units.values() if kind == "primitive"]
    missing = []
    for master in sorted(masters):
        match = KIT_CELL.match(master)
        if not match:
            continue
        source = f"{match.group(1)}_ASAP7_75t_R"
        if source not in units:
            missing.append(master)
            continue
        text = units[source][1].replace(source, master, 1)
        if "altos_dff" in text:
            text, count = re.subn(r"\bbuf \((QN?), ", rf"buf #{FLOP_OUTPUT_DELAY_NS} (\1, ", text)
            if count != 1:
                raise NetlistError(f"{source}: no single output buffer to delay")
        lines += ["`celldefine", text, "`endcelldefine", ""]
    if missing:
        raise NetlistError(f"no kit model for {len(missing)} cells, for example {', '.join(missing[:4])}")
    path.write_text("\n".join(lines))


def macro_models(macros, path):
    """The memories' behavioral models. The kit's timing placeholders are
    left out because Icarus cannot parse their path delays."""
    texts = []
    for name in macros:
        text = MACRO_MODELS[name].read_text()
        texts.append(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL))
    path.write_text("\n".join(texts))


# Bench

def bench_text(module, chains, patterns):
    lines = ["`timescale 1ns/1ps", "// Written by flow/scan_shift.py", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        width = module.width.get(port)
        size = f"[{width[0]}:{width[1]}] " if width else ""
        if module.direction[port] == "output":
            lines.append(f"  wire {size}{port};")
        else:
            lines.append(f"  reg {size}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["  reg clock;", "  integer cycle;", "  integer errors;", "  integer unknown;", ""]
    for index, chain in chains.items():
        bits = patterns[index]
        lines.append(f"  localparam [{len(bits) - 1}:0] PATTERN_{index} = {len(bits)}'b{bits[::-1]};")
        lines.append(f"  integer mismatches_{index};")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    lines += [f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;", ""]
    for port in module.ports:
        if port in SHIFT_CLOCKS:
            lines.append(f"  always @(*) {port} = clock;")
    lines += ["", "  initial begin", "    clock = 1'b0;", "    errors = 0;", "    unknown = 0;"]
    for port in module.ports:
        if module.direction[port] != "input" or port in SHIFT_CLOCKS:
            continue
        value = "'0"
        if port in ("scan_en", "scan_mode"):
            value = "1'b1"
        lines.append(f"    {port} = {value};")
    for index in chains:
        lines.append(f"    mismatches_{index} = 0;")

    # Reset pulse, then shift
    lines += ["", "    repeat (4) @(negedge clock);"]
    lines += [f"    {port} = 1'b1;" for port in module.ports if port in RESETS]
    lines += ["    repeat (2) @(negedge clock);", ""]
    total = max(chain["flops"] + len(patterns[index]) for index, chain in chains.items())
    lines += [f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin"]
    for index, chain in chains.items():
        flops = chain["flops"]
        length = len(patterns[index])
        out = f"scan_out[{chain['out']}]" if module.width.get("scan_out") else "scan_out"
        expected = f"(PATTERN_{index}[cycle - {flops}] ^ 1'b{chain['inverted']})"
        lines += [
            f"      if (cycle >= {flops} && cycle < {flops + length}) begin",
            f"        if ({out} !== {expected}) begin",
            f"          if ({out} !== 1'b0 && {out} !== 1'b1) unknown = unknown + 1;",
            f"          if (mismatches_{index} < 5)",
            f"            $display(\"chain {index}: shift %0d of bit %0d, scan_out {chain['out']} is %b, expected %b\",",
            f"                     cycle, cycle - {flops}, {out}, {expected});",
            f"          mismatches_{index} = mismatches_{index} + 1;",
            "        end",
            "      end",
        ]
    for index in chains:
        lines.append(f"      scan_in[{index}] = cycle < {len(patterns[index])} ? PATTERN_{index}[cycle] : 1'b0;"
                     if module.width.get("scan_in") else
                     f"      scan_in = cycle < {len(patterns[index])} ? PATTERN_{index}[cycle] : 1'b0;")
    lines += ["      @(negedge clock);", "    end", ""]
    for index, chain in chains.items():
        parity = "inverting" if chain["inverted"] else "non-inverting"
        lines += [
            f"    $display(\"chain {index}: %0d of {len(patterns[index])} bits out of scan_out {chain['out']} wrong, "
            f"{chain['flops']} flops, {parity}\", mismatches_{index});",
            f"    errors = errors + mismatches_{index};",
        ]
    lines += [
        "    if (errors == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL: %0d wrong bits, %0d of them unknown\", errors, unknown);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def shift_pattern(length, seed):
    # Two pairs of equal bits first, then random bits
    generator = random.Random(seed)
    return "0011" + "".join(generator.choice("01") for _ in range(length - 4))


# Steps

def netlist_from_database(database, name, out):
    path = out / f"{name}.v"
    script = out / f"{name}_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {path}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=600)
    (out / f"{path.stem}.openroad.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not path.exists() or "[ERROR" in result.stdout:
        raise NetlistError(f"openroad could not write {path} from {database}")
    return path


def netlist_path(given, name, out):
    if given.endswith(".odb"):
        return netlist_from_database(given, name, out)
    return Path(given)


def check_lengths(name, chains, expected):
    problems = []
    for index, chain in sorted(chains.items()):
        if chain["out"] != index:
            problems.append(f"{name} chain {index}: ends at scan_out[{chain['out']}]")
        if index not in expected:
            problems.append(f"{name} chain {index}: {chain['flops']} flops traced, none reported by the flow")
        elif chain["flops"] != expected[index]:
            problems.append(f"{name} chain {index}: {chain['flops']} flops traced, {expected[index]} reported by the flow")
    for index in sorted(set(expected) - set(chains)):
        problems.append(f"{name} chain {index}: reported by the flow, not found in the netlist")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
    parser.add_argument("level", choices=["mce_slice", "mce_top"])
    parser.add_argument("netlist", help="the level's netlist (.v) or database (.odb)")
    parser.add_argument("--log", required=True, help="the level's global placement log with the stitch report")
    parser.add_argument("--slice-netlist", help="the slice's netlist or database, for mce_top")
    parser.add_argument("--slice-log", help="the slice's global placement log, for mce_top")
    parser.add_argument("--out", required=True, help="work folder, emptied of earlier results")
    parser.add_argument("--extra", type=int, default=64, help="bits by which each pattern exceeds its chain")
    parser.add_argument("--timeout", type=int, default=10800)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in ("scan_shift_tb.v", "cells.v", "macros.v", "sim", "sim.log", "mce_slice.v", "mce_top.v"):
        (out / old).unlink(missing_ok=True)
    started = time.time()

    # Netlists and chains
    problems = []
    block_chains = {}
    files = []
    if args.level == "mce_top":
        if not args.slice_netlist or not args.slice_log:
            raise NetlistError("mce_top needs --slice-netlist and --slice-log")
        slice_path = netlist_path(args.slice_netlist, "mce_slice", out)
        slice_modules = read_netlist(slice_path)
        if "mce_slice" not in slice_modules:
            raise NetlistError(f"{slice_path} holds no module mce_slice")
        slice_chains = trace_chains(slice_modules["mce_slice"])
        problems += check_lengths("mce_slice", slice_chains, flow_chain_lengths(args.slice_log))
        block_chains["mce_slice"] = slice_chains
        files.append(slice_path)
        print(f"mce_slice: {slice_path}")
        for index, chain in sorted(slice_chains.items()):
            print(f"  chain {index}: {chain['flops']} flops")
    path = netlist_path(args.netlist, args.level, out)
    modules = read_netlist(path)
    if args.level not in modules:
        raise NetlistError(f"{path} holds no module {args.level}")
    module = modules[args.level]
    chains = trace_chains(module, block_chains)
    files.insert(0, path)

    expected = flow_chain_lengths(args.log)
    for index, chain in chains.items():
        blocks = [stage for stage in chain["stages"] if "/scan_in[" in stage]
        if blocks and index not in expected:
            expected[index] = 0
        for stage in blocks:
            bit = int(stage.split("[")[-1].rstrip("]"))
            expected[index] += flow_chain_lengths(args.slice_log).get(bit, 0)
    problems += check_lengths(args.level, chains, expected)
    print(f"{args.level}: {path}")
    for index, chain in sorted(chains.items()):
        blocks = [stage.split("/")[0] for stage in chain["stages"] if "/scan_in[" in stage]
        through = f", through {' '.join(blocks)}" if blocks else ""
        print(f"  chain {index}: {chain['flops']} flops, scan_out {chain['out']}, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}{through}")
    if problems:
        for problem in problems:
            print(problem)
        print("SCAN FAIL: traced chains differ from the flow's report")
        return 1

    # Models and bench
    masters = set()
    for netlist in [module] + ([slice_modules["mce_slice"]] if block_chains else []):
        masters.update(master for master, name, pins in netlist.instances)
    cell_library(masters, out / "cells.v")
    macros = sorted(masters & set(MACRO_MODELS))
    macro_models(macros, out / "macros.v")
    unknown_masters = sorted(master for master in masters
                             if not KIT_CELL.match(master) and master not in MACRO_MODELS and master not in block_chains)
    if unknown_masters:
        raise NetlistError(f"no model for {', '.join(unknown_masters)}")
    patterns = {index: shift_pattern(chain["flops"] + args.extra, 1000 + index) for index, chain in chains.items()}
    (out / "scan_shift_tb.v").write_text(bench_text(module, chains, patterns))

    # Simulation
    sources = [out / "scan_shift_tb.v", out / "cells.v", out / "macros.v"] + files
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "sim")] + [str(source) for source in sources]
    (out / "sim.cmd").write_text(" ".join(command) + f"\nvvp -n {out / 'sim'}\n")
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        print(f"SCAN FAIL: iverilog stopped with exit code {compiled.returncode}")
        return 1
    prepared = time.time() - started
    run = subprocess.run(["vvp", "-n", str(out / "sim")], capture_output=True, text=True, timeout=args.timeout)
    (out / "sim.log").write_text(run.stdout + run.stderr)
    report = [line for line in run.stdout.splitlines() if line.startswith(("chain ", "SCAN "))]
    print("\n".join(report))
    seconds = time.time() - started
    print(f"{args.level}: {len(chains)} chains, {prepared:.0f} s to trace and compile, {seconds:.0f} s in all")
    if run.returncode != 0 or not report or report[-1] != "SCAN PASS":
        if run.returncode != 0:
            print(f"SCAN FAIL: vvp stopped with exit code {run.returncode}")
        elif not report or not report[-1].startswith("SCAN "):
            print("SCAN FAIL: the simulation ended without a verdict")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
