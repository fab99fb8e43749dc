#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ROUTE = Path(os.environ.get("SCAN_ROUTE_DIR", ROOT / "build"))
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_MODELS = ROOT / "tests/scan/cells_seq.v"
GATE_MODEL = ROOT / "tb/cells/ICGx2_ASAP7_75t_R.sv"
CHAINS = 16
PATTERN_BITS = 128
TIMEOUT_SECONDS = int(os.environ.get("SCAN_TIMEOUT", "3000"))

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def final_netlist(level):
    return ROUTE / f"src_{level}/flow/results/asap7/src_{level}/base/6_final.v"


# netlist reading

def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.assigns = {}
        self.module = None
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                self.module = strip_name(words[1].split("(")[0])
            elif keyword in ("input", "output", "inout", "wire"):
                rest = words[1]
                match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                high, low, names = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else (0, 0, rest)
                for name in names.split(","):
                    name = strip_name(name)
                    if match:
                        self.widths[name] = (high, low)
                    if keyword != "wire":
                        self.ports[name] = keyword
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                for target, source in zip(self.expand(left), self.expand(right)):
                    self.assigns[target] = source
            elif keyword in ("endmodule",):
                continue
            else:
                self.instance(statement)

    @staticmethod
    def statements(text):
        start = 0
        for match in re.finditer(r"\\\S+|;|endmodule", text):
            token = match.group(0)
            if token == ";":
                yield text[start:match.start()].strip()
                start = match.end()
            elif token == "endmodule":
                yield text[start:match.start()].strip()
                start = match.end()

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: cannot read statement {statement[:80]!r}")
        cell, name, body = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(body):
            pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                raise ValueError(f"{self.path}: cannot read connection {connection[:80]!r} of {name}")
            pins[pin.group(1)] = self.expand(pin.group(2))
        self.instances.append((cell, name, pins))

    def expand(self, expression):
        # a list of single-bit nets, most significant first, as Verilog orders a concatenation
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.expand(part)
            return bits
        if re.match(r"\d+'[bh]", expression):
            width, value = expression.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if expression.startswith("\\"):
            return [strip_name(expression)]
        match = re.match(r"(\w+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        match = re.match(r"(\w+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    def drivers(self, block_outputs):
        driver = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            outputs = block_outputs.get(cell, OUTPUT_PINS)
            for pin, nets in pins.items():
                if pin in outputs:
                    for position, net in enumerate(nets):
                        driver[net] = (index, pin, len(nets) - 1 - position)
        return driver

    def pin_net(self, pins, pin, bit=0):
        nets = pins[pin]
        return nets[len(nets) - 1 - bit]


# chain tracing

def trace_chains(netlist, blocks):
    block_outputs = {name: {port for port, kind in block.netlist.ports.items() if kind == "output"}
                     for name, block in blocks.items()}
    for cell, _, pins in netlist.instances:
        if cell.startswith("fakeram"):
            block_outputs[cell] = {"rd_out"}
    driver = netlist.drivers(block_outputs)
    chains = []
    for chain in range(CHAINS):
        chains.append(trace_one(netlist, driver, blocks, chain))
    return chains


def trace_one(netlist, driver, blocks, chain):
    net = f"scan_out[{chain}]"
    flops = inverters = latches = 0
    path = []
    visited = set()
    while True:
        if net == f"scan_in[{chain}]":
            return {"length": flops, "invert": inverters % 2, "latches": latches, "blocks": path, "error": None}
        if net in visited:
            return failed_trace(chain, f"loop at {net}")
        visited.add(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in driver:
            return failed_trace(chain, f"{net} has no driver")
        index, pin, bit = driver[net]
        cell, name, pins = netlist.instances[index]
        base = FLAVOR.sub("", cell)
        if base.startswith(("BUF", "HB", "CKBUF")):
            net = netlist.pin_net(pins, "A")
        elif base.startswith(("INV", "CKINV")):
            inverters += 1
            net = netlist.pin_net(pins, "A")
        elif base.startswith(("DLL", "DHL")):
            latches += 1
            net = netlist.pin_net(pins, "D")
        elif base.startswith("SDF"):
            flops += 1
            inverters += 1
            net = netlist.pin_net(pins, "SI")
        elif cell in blocks and pin == "scan_out":
            inner = blocks[cell].chains[bit]
            if inner["error"]:
                return failed_trace(chain, f"{name}: {inner['error']}")
            flops += inner["length"]
            inverters += inner["invert"]
            latches += inner["latches"]
            path.append((name, inner["length"]))
            net = netlist.pin_net(pins, "scan_in", bit)
        else:
            return failed_trace(chain, f"{net} is driven by {cell} {name}.{pin}, not a scan path cell")


def failed_trace(chain, reason):
    return {"length": -1, "invert": 0, "latches": 0, "blocks": [], "error": f"chain {chain}: {reason}"}


class Level:
    def __init__(self, netlist_path, blocks):
        self.netlist = Netlist(netlist_path)
        self.chains = trace_chains(self.netlist, blocks)


# cell models, made at run time from the kit's models and the project's own sequential ones

def module_texts(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M)}


def write_cells(cells, folder):
    kit = {}
    for name in KIT_FILES:
        kit.update(module_texts((KIT_MODELS / name).read_text()))
    own = module_texts(SEQUENTIAL_MODELS.read_text())
    gate = module_texts(GATE_MODEL.read_text())
    lines = ["`timescale 1ps/1ps\n"]
    missing = []
    for cell in sorted(cells):
        base = FLAVOR.sub("_ASAP7_75t_R", cell)
        if cell in gate:
            continue
        if base in own:
            text = own[base]
        elif base in kit:
            text = re.sub(r"\n\s*specify\b.*?endspecify", "", kit[base], flags=re.S)
        else:
            missing.append(cell)
            continue
        lines.append(text.replace(base, cell, 1) + "\n")
    if missing:
        raise ValueError(f"no model for {' '.join(missing)}")
    path = folder / "cells.v"
    path.write_text("\n".join(lines))
    return [path, GATE_MODEL]


def used_cells(*netlists):
    cells = set()
    for netlist in netlists:
        cells |= {cell for cell, _, _ in netlist.instances if cell.endswith(("_R", "_L", "_SL"))}
    return cells


# simulation

def simulate(files, folder, defines, seed):
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("".join(f"+define+{define}\n" for define in defines) +
                       f"+incdir+{folder}\n" + "".join(f"{path}\n" for path in files))
    template = os.environ.get("SCAN_SIMULATOR")
    if template:
        commands = [shlex.split(template.format(files=listing, top="tb", seed=seed))]
    else:
        image = folder / "tb.vvp"
        commands = [["iverilog", "-g2012", "-s", "tb", "-o", str(image), "-f", str(listing)],
                    ["vvp", "-n", str(image)]]
    output = ""
    passed = True
    start = time.time()
    for command in commands:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=TIMEOUT_SECONDS, cwd=folder)
        except subprocess.TimeoutExpired as timeout:
            partial = timeout.stdout or ""
            output += partial.decode(errors="replace") if isinstance(partial, bytes) else partial
            output += f"\nerror: {command[0]} timed out after {TIMEOUT_SECONDS} s\n"
            passed = False
            break
        output += result.stdout
        if result.returncode:
            output += f"\nerror: {command[0]} exited with {result.returncode}\n"
            passed = False
            break
    (folder / "sim.log").write_text(output)
    verdicts = [line.strip() for line in output.splitlines() if line.strip() in ("PASS", "FAIL")]
    passed = passed and verdicts == ["PASS"]
    return passed, output, time.time() - start


def bench_lines(output):
    return [line for line in output.splitlines() if line.startswith(("chain", "output", "note", "error"))]


def sources(netlists):
    return [str(path) for path in sorted(glob.glob(str(ROOT / "macros/*.sv")))] + [str(path) for path in netlists]


def shift(level, slice_level, top_path, folder, seed):
    if level == "top":
        top = Level(top_path, {"src_slice": slice_level})
        chains, netlists = top.chains, [top_path, slice_level.netlist.path]
        cells = used_cells(top.netlist, slice_level.netlist)
    else:
        chains, netlists = slice_level.chains, [slice_level.netlist.path]
        cells = used_cells(slice_level.netlist)
    folder.mkdir(parents=True, exist_ok=True)
    for chain in chains:
        if chain["error"]:
            print(f"trace: {chain['error']}")
    longest = max(chain["length"] for chain in chains)
    cycles = max(longest, 0) + PATTERN_BITS + 32
    expect = ["localparam int CYCLES = %d;" % cycles,
              "localparam int SEED = %d;" % seed,
              "function automatic int expect_length(int chain);",
              "  case (chain)"] + [f"    {index}: return {c['length']};" for index, c in enumerate(chains)] + [
              "    default: return -1;", "  endcase", "endfunction",
              "function automatic bit expect_invert(int chain);",
              "  case (chain)"] + [f"    {index}: return {c['invert']};" for index, c in enumerate(chains)] + [
              "    default: return 0;", "  endcase", "endfunction"]
    (folder / "scan_expect.svh").write_text("\n".join(expect) + "\n")
    files = write_cells(cells, folder) + sources(netlists) + [ROOT / "tests/scan/shift_tb.sv"]
    defines = ["SCAN_SLICE"] if level == "slice" else []
    passed, output, seconds = simulate(files, folder, defines, seed)
    reports = [line for line in bench_lines(output) if line.startswith("chain")]
    passed = passed and len(reports) == CHAINS and not any(chain["error"] for chain in chains)
    print(f"shift {level}: {cycles} cycles, {seconds:.0f} s")
    for chain, line in zip(chains, reports):
        parts = " + ".join(f"{name} {length}" for name, length in chain["blocks"])
        print(f"  {line}" + (f" (traced: {parts}, latches {chain['latches']})" if parts else ""))
    for line in bench_lines(output):
        if not line.startswith("chain"):
            print(f"  {line}")
    if not bench_lines(output):
        print(output[-3000:])
    return passed


def reset(level, slice_path, top_path, folder, seed):
    slice_netlist = Netlist(slice_path)
    netlists = [slice_path] if level == "slice" else [top_path, slice_path]
    cells = used_cells(slice_netlist) if level == "slice" else used_cells(slice_netlist, Netlist(top_path))
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "scan_expect.svh").write_text("localparam int SEED = %d;\n" % seed)
    files = write_cells(cells, folder) + sources(netlists) + [ROOT / "tests/scan/reset_tb.sv"]
    defines = ["SCAN_SLICE"] if level == "slice" else []
    passed, output, seconds = simulate(files, folder, defines, seed)
    passed = passed and len([line for line in bench_lines(output) if line.startswith("output")]) == 4
    print(f"reset {level}: {seconds:.0f} s")
    for line in bench_lines(output):
        print(f"  {line}")
    if not bench_lines(output):
        print(output[-3000:])
    return passed


def main():
    parser = argparse.ArgumentParser(description="scan shift and reset simulation of the final netlists")
    parser.add_argument("test", choices=["shift", "reset"])
    parser.add_argument("--level", choices=["slice", "top", "both"], default="both")
    parser.add_argument("--slice-netlist", type=Path, default=final_netlist("slice"))
    parser.add_argument("--top-netlist", type=Path, default=final_netlist("top"))
    parser.add_argument("--work", type=Path, default=Path("build/scan"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    levels = ["slice", "top"] if args.level == "both" else [args.level]
    for path in [args.slice_netlist] + ([args.top_netlist] if "top" in levels else []):
        if not path.is_file():
            print(f"scan_sim: no netlist {path}")
            print("FAIL")
            sys.exit(1)
    work = args.work.resolve()

    passed = True
    try:
        if args.test == "shift":
            slice_level = Level(args.slice_netlist.resolve(), {})
            for level in levels:
                passed &= shift(level, slice_level, args.top_netlist.resolve(), work / f"shift_{level}", args.seed)
        else:
            for level in levels:
                passed &= reset(level, args.slice_netlist.resolve(), args.top_netlist.resolve(),
                                work / f"reset_{level}", args.seed)
    except (ValueError, OSError) as error:
        print(f"scan_sim: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
