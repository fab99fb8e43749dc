#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import resource
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_sim  # noqa: E402

RATIO_LIMIT = 1.3
ANNOTATED_LIMIT = 95.0
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
BUILD = Path(os.environ.get("POWER_BUILD", ROOT / "build"))
DESIGN_SUFFIX = os.environ.get("POWER_DESIGN_SUFFIX", "")
SIMULATION_TIMEOUT = int(os.environ.get("POWER_SIM_TIMEOUT", "2400"))
POWER_TIMEOUT = int(os.environ.get("POWER_STA_TIMEOUT", "1800"))
POWER_THREADS = os.environ.get("POWER_THREADS", "4")
STACK_BYTES = 1_000_000_000

LEVELS = {
    "src_slice": {"macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"],
                  "libs": [], "lefs": []},
    "src_top": {"macros": ["fakeram7_2048x39", "fakeram_256x64", "src_slice"],
                "libs": [BUILD / "src_slice/views/src_slice_typical.lib"],
                "lefs": [BUILD / "src_slice/views/src_slice.lef"]},
}

# The sustained workload counts over the cycles that its bench measures. The virus counts over its traffic alone,
# between the two FIGURE lines that the sign-off's [power] also names, and a flag of the bench marks the same span.
ROLES = {"sustained": "window", "virus": "figures"}
FIGURE_WINDOW = ("virus_window_start_ns", "virus_window_end_ns")


SHARES = {"tree_free": "clock buffers ahead of the clock gates", "tree_gated": "clock buffers behind them",
          "gate": "clock gates", "register_free": "registers on ungated clocks",
          "register_gated": "registers behind a clock gate", "other": "other cells"}


class Failure(Exception):
    pass


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise Failure(f"no file matches {pattern}")
        files += [Path(path) for path in found]
    return files


def results(level):
    return BUILD / level / f"flow/results/asap7/{level}/base"


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")


def run_logged(command, log, timeout, **options):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    **options).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return status, time.monotonic() - start


# gate-level bench

# The bench raises watch_ready in its stream driver for exactly the cycles that it measures, and virus_window for
# the virus's traffic, so bound monitors pass the edges of each to the harness.
MONITOR = """\
module power_window_monitor #(parameter int SPAN = 0) (input bit watch);
  import "DPI-C" function void power_window_edge(input int span, input bit on);
  always @(watch) power_window_edge(SPAN, watch);
endmodule

bind src_driver_stream power_window_monitor #(.SPAN(0)) u_power_window_monitor (.watch(watch_ready));
bind src_tb power_window_monitor #(.SPAN(1)) u_virus_window_monitor (.watch(virus_window));
"""

# A trace opened at some time counts its first sample as a toggle wherever a net is 1. So a second trace is
# opened with it and closed after that one sample, and the difference of the two is the true count.
HARNESS = """\
#include "V@TOP@.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include <cstdio>
#include <memory>
#include <string>

enum Window { waiting, opening, open, closing, shut };
static Window window = waiting;
static int followed;

extern "C" void power_window_edge(int span, unsigned char on) {
    if (span != followed) return;
    if (on && window == waiting) window = opening;
    else if (!on && window == open) window = closing;
}

static std::string plusarg(const std::string& name) {
    const std::string found = Verilated::commandArgsPlusMatch((name + "=").c_str());
    return found.size() > name.size() + 2 ? found.substr(name.size() + 2) : std::string();
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<V@TOP@>(context.get());
    const std::string scope = plusarg("power_scope"), folder = plusarg("power_folder");
    const std::string span = plusarg("power_span");
    FILE* marks = fopen((folder + "/window.txt").c_str(), "w");
    if (scope.empty() || (span != "window" && span != "figures") || !marks) {
        fprintf(stderr, "%%Error: power_scope, power_span or power_folder is missing\\n");
        return 1;
    }
    followed = span == "window" ? 0 : 1;
    VerilatedSaifC activity, first;
    top->trace(&activity, 99);
    top->trace(&first, 99);
    activity.dumpvars(1, scope);
    first.dumpvars(1, scope);
    while (!context->gotFinish()) {
        top->eval();
        const unsigned long long now = context->time();
        if (window == opening) {
            activity.open((folder + "/activity.saif").c_str());
            first.open((folder + "/first.saif").c_str());
            activity.dump(now);
            first.dump(now);
            first.close();
            fprintf(marks, "open %llu\\n", now);
            window = open;
        } else if (window == open) {
            activity.dump(now);
        } else if (window == closing) {
            activity.dump(now);
            activity.close();
            fprintf(marks, "shut %llu\\n", now);
            window = shut;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (window == open) {
        activity.close();
        fprintf(marks, "shut %llu\\n", (unsigned long long)context->time());
    }
    fprintf(marks, "end %llu\\n", (unsigned long long)context->time());
    fclose(marks);
    return 0;
}
"""

# the scan test's model of this flop writes its state from two processes, which a two-state build refuses; the
# layouts tie SETN high, so edge-triggered set and reset behave the same
ASYNC_FLOP = """\
module @NAME@ (output QN, input D, RESETN, SETN, CLK);
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  assign #1 QN = ~state;
endmodule"""


def cell_models(netlist, folder):
    parsed = scan_sim.Netlist(netlist)
    # a spare tie cell's output is open
    tied = {"1'b1"} | {pins["H"][0] for cell, _, pins in parsed.instances if cell.startswith("TIEHI") and "H" in pins}
    for cell, name, pins in parsed.instances:
        if cell.startswith("DFFASRHQNx1") and pins["SETN"][0] not in tied:
            raise Failure(f"{netlist}: SETN of {name} is not tied high, which the two-state model of {cell} needs")
    files = scan_sim.write_cells(scan_sim.used_cells(parsed), folder)
    text = files[0].read_text()
    text = re.sub(r"^module (DFFASRHQNx1_ASAP7_75t_\w+)\b.*?^endmodule",
                  lambda match: ASYNC_FLOP.replace("@NAME@", match.group(1)), text, flags=re.S | re.M)
    files[0].write_text(text)
    return files


# The final netlist goes into a library of its own, and a configuration puts it at the bench's instance of the
# level alone, so that the other slices stay RTL and the run stays short.
CONFIGURATION = """\
config power_levels;
  design work.@TOP@;
  default liblist work;
  instance @INSTANCE@ use gates.@LEVEL@;
endconfig
"""


def bench_sources(level, folder):
    design = json.loads((ROOT / f"designs/{level}{DESIGN_SUFFIX}.json").read_text())
    whole = json.loads((ROOT / f"designs/src_top{DESIGN_SUFFIX}.json").read_text())
    netlist = results(level) / "6_final.v"
    require(netlist)
    sources = []
    for path in [*cell_models(netlist, folder), *expand(["macros/*.sv"]), *expand(whole["files"]),
                 *expand(design["bench"]["files"])]:
        if Path(path) not in sources:
            sources.append(Path(path))
    return design, sources, netlist


def build_bench(level, folder):
    folder.mkdir(parents=True, exist_ok=True)
    design, sources, netlist = bench_sources(level, folder)
    bench = design["bench"]
    (folder / "monitor.sv").write_text(MONITOR)
    (folder / "harness.cpp").write_text(HARNESS.replace("@TOP@", "power_levels"))
    (folder / "levels.sv").write_text(CONFIGURATION.replace("@TOP@", bench["top"]).replace("@LEVEL@", level).replace(
        "@INSTANCE@", ".".join(instance_path(design)[1:])))
    simulator = shlex.split(os.environ.get("POWER_SIMULATOR", ""))
    if not simulator:
        raise Failure("POWER_SIMULATOR is not set")
    command = simulator + [
        "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench.get("timescale") or "1ns/1ps",
        "--top-module", "power_levels", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(folder / "obj"), "-o", "power_bench",
        *map(str, sources), str(folder / "monitor.sv"), str(folder / "levels.sv"), str(folder / "harness.cpp"),
        "-work", "gates", str(netlist)]
    (folder / "build.cmd").write_text(shlex.join(command) + "\n")
    status, seconds = run_logged(command, folder / "build.log", SIMULATION_TIMEOUT)
    if status or not (folder / "obj/power_bench").is_file():
        raise Failure(f"the gate-level bench of {level} does not build, see {folder / 'build.log'}")
    print(f"build {level}: {len(sources) + 1} files, {seconds:.0f} s", flush=True)


def deep_stack():
    resource.setrlimit(resource.RLIMIT_STACK, (STACK_BYTES, STACK_BYTES))


def instance_path(design):
    # the harness's model sits under TOP
    return ["TOP", design["bench"]["top"], *design["bench"].get("instance", "dut").split(".")]


def bench_passed(output):
    # the simulator's own report after $finish starts with "- "
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in lines)
    return not failed and bool(lines) and lines[-1] == "BENCH PASS"


def simulate(level, design, binary, workload, span, folder, reuse):
    log = folder / "run.log"
    if reuse and (folder / "window.txt").is_file() and log.is_file():
        print(f"simulate {level} {workload}: reused {folder}", flush=True)
    else:
        folder.mkdir(parents=True, exist_ok=True)
        for stale in [*folder.glob("*.saif"), folder / "window.txt"]:
            stale.unlink(missing_ok=True)
        period = design["clocks"][0]["period_ns"]
        command = [str(binary), "+verilator+seed+1", *shlex.split(workload), f"+period_ns={period}",
                   f"+power_scope={'.'.join(instance_path(design))}", f"+power_span={span}",
                   f"+power_folder={folder}"]
        (folder / "run.cmd").write_text(shlex.join(command) + "\n")
        status, seconds = run_logged(command, log, SIMULATION_TIMEOUT, preexec_fn=deep_stack, cwd=ROOT)
        if status:
            raise Failure(f"the gate-level bench of {level} exited with {status} on {workload}, see {log}")
        print(f"simulate {level} {workload}: {seconds:.0f} s", flush=True)
    output = log.read_text(errors="replace")
    if not bench_passed(output):
        raise Failure(f"the gate-level bench of {level} fails on {workload}, see {log}")
    require(folder / "window.txt")
    marks = dict(line.split() for line in (folder / "window.txt").read_text().splitlines() if line.strip())
    if not {"open", "shut", "end"} <= marks.keys():
        raise Failure(f"the bench of {level} marked no measured window on {workload}, see {folder / 'window.txt'}")
    start, stop, end = int(marks["open"]), int(marks["shut"]), int(marks["end"])
    period_ps = 1000.0 * design["clocks"][0]["period_ns"]
    if span == "window":
        printed = re.search(r"^INFO window (\d+) cycles from cycle \d+", output, re.M)
        if not printed:
            raise Failure(f"the bench of {level} reports no window on {workload}, see {log}")
        if abs((stop - start) - int(printed.group(1)) * period_ps) > period_ps:
            raise Failure(f"the harness window, {stop - start} ps, is not the bench's {printed.group(1)} cycles of "
                          f"{period_ps:g} ps")
    else:
        for name, mark in zip(FIGURE_WINDOW, (start, stop)):
            printed = re.findall(rf"^FIGURE {name} (\S+)$", output, re.M)
            if len(printed) != 1:
                raise Failure(f"the bench of {level} prints no single FIGURE {name} on {workload}, see {log}")
            if abs(1000.0 * float(printed[0]) - mark) > period_ps:
                raise Failure(f"the harness window edge at {mark} ps is not the bench's {name} {printed[0]}")
    return start, stop, end


# activity

ENTRY = re.compile(r"^\s*\(((?:\\.|[^\s()\\])+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\S+)\)$")
# the reader's identifiers; it looks instance names up exactly as written
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")


def read_saif(path, scope):
    nets, frames, duration, timescale = {}, [], None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            depth = len(re.findall(r"(?<!\\)\(", text)) - len(re.findall(r"(?<!\\)\)", text))
            if depth > 0:
                frames.append(text[1:].split(None, 1) + [""])
            elif depth < 0:
                frames.pop()
            elif match := ENTRY.match(text):
                if frames and frames[-1][0] == "NET" and [frame[1] for frame in frames if frame[0] == "INSTANCE"] == scope:
                    t0, t1, tz, tx, tb, tc = map(int, match.groups()[1:])
                    if tz or tx or tb:
                        raise Failure(f"{path} gives {match.group(1)} an unknown or floating value")
                    nets[match.group(1).replace("\\", "")] = (t1, tc)
            elif match := DURATION.match(text):
                duration = int(match.group(1))
            elif match := TIMESCALE.match(text):
                timescale = match.group(1)
    if not nets or duration is None or timescale is None:
        raise Failure(f"{path} holds no nets of {'.'.join(scope)}, or no duration")
    return nets, duration, timescale


def window_nets(folder, scope, start):
    nets, end, timescale = read_saif(folder / "activity.saif", scope)
    first, opened, _ = read_saif(folder / "first.saif", scope)
    if opened != start or first.keys() != nets.keys():
        raise Failure(f"the traces in {folder} do not start together")
    # a trace's duration runs from time 0, and its first sample is no toggle
    return {net: (t1, tc - first[net][1]) for net, (t1, tc) in nets.items()}, end - start, timescale


def pin_activity(netlist, nets, duration, timescale, scope, result):
    # The trace holds the level's own nets alone, since tracing every cell's ports and inner wires slowed the run
    # many times over. Each pin takes its net's counts, because the reader annotates pins, not nets.
    design = scan_sim.Netlist(netlist)

    def entry(name, net):
        if net in ("1'b0", "1'b1"):
            t1, tc = (duration if net == "1'b1" else 0), 0
        elif net in nets:
            t1, tc = nets[net]
        else:
            return None
        return f"({name} (T0 {duration - t1}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) (TC {tc}))"

    def pin_bits(pin, bits):
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}\\[{len(bits) - 1 - position}\\]", net) for position, net in enumerate(bits)]

    missing = []
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", f"(TIMESCALE {timescale})",
             f"(DURATION {duration})", *(f"(INSTANCE {name}" for name in scope), "(NET"]
    for port in design.ports:
        for name, net in pin_bits(port, design.expand(port)):
            found = entry(name, net)
            lines += [found] if found else []
            missing += [] if found else [f"{port} ({net})"]
    lines.append(")")
    for cell, name, pins in design.instances:
        if not SAIF_NAME.match(name):
            raise Failure(f"{netlist}: the instance name {name} cannot be written in SAIF")
        entries = []
        for pin, bits in pins.items():
            for pin_name, net in pin_bits(pin, bits):
                found = entry(pin_name, net)
                entries += [found] if found else []
                missing += [] if found else [f"{name}/{pin_name} ({net})"]
        # the reader refuses an instance with no pin, such as a spare tie cell whose output is open
        if entries:
            lines += [f"(INSTANCE {name}", "(NET", *entries, ")", ")"]
    lines += [")"] * (len(scope) + 1)
    Path(result).write_text("\n".join(lines) + "\n")
    return missing


# power

def libraries(level):
    cells = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            cells += expand([str(PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib.gz")])
        cells += expand([str(PLATFORM / f"lib/NLDM/asap7sc7p5t_SEQ_{flavor}_TT_nldm_220123.lib")])
    srams = [name for name in LEVELS[level]["macros"] if name.startswith("fakeram")]
    macros = [PLATFORM / f"lib/NLDM/{name}.lib" for name in srams] + LEVELS[level]["libs"]
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    lefs += [PLATFORM / f"lef/{name}.lef" for name in srams] + LEVELS[level]["lefs"]
    require(*cells, *macros, *lefs)
    return cells, macros, lefs


def measure_power(level, design, activity, folder):
    cells, macros, lefs = libraries(level)
    base = results(level)
    sdc = ROOT / f"constraints/{level}_func.sdc"
    require(base / "6_final.def", base / "6_final.spef", sdc, activity)
    environment = dict(os.environ, POWER_LIBS=" ".join(map(str, cells)), POWER_MACRO_LIBS=" ".join(map(str, macros)),
                       POWER_LEFS=" ".join(map(str, lefs)),
                       POWER_DEF=str(base / "6_final.def"), POWER_SPEF=str(base / "6_final.spef"),
                       POWER_SDC=str(sdc), POWER_SAIF=str(activity), POWER_SCOPE="/".join(instance_path(design)),
                       POWER_MACROS=" ".join(LEVELS[level]["macros"]))
    command = ["openroad", "-no_init", "-no_splash", "-threads", POWER_THREADS, "-exit",
               str(ROOT / "scripts/power_ratio.tcl")]
    log = folder / "power.log"
    status, seconds = run_logged(command, log, POWER_TIMEOUT, env=environment, cwd=folder)
    text = log.read_text(errors="replace")
    if status or not re.search(r"^power_ratio done$", text, re.M):
        raise Failure(f"the power run of {level} ended early (exit {status}), see {log}")
    figures = {}
    for name in ("total", "macro", "macros", "pins", "annotated"):
        found = re.findall(rf"^power_ratio {name} (\S+)$", text, re.M)
        if len(found) != 1:
            raise Failure(f"no single '{name}' line in {log}")
        figures[name] = float(found[0])
    if figures["macros"] < 1 or figures["pins"] < 1 or figures["total"] <= 0:
        raise Failure(f"the power run of {level} found no macro, pin or power, see {log}")
    figures["cells"] = figures["total"] - figures["macro"]
    figures["seconds"] = seconds

    # standard-cell power by its place on the clock network, as a report beside the ratio
    figures["shares"] = {name: float(value) for name, value in re.findall(r"^power_ratio share (\S+) (\S+)$", text, re.M)}
    figures["sinks"] = {name: int(value) for name, value in re.findall(r"^power_ratio sinks (\S+) (\d+)$", text, re.M)}
    if set(figures["shares"]) != set(SHARES) or set(figures["sinks"]) != {"free", "gated"}:
        raise Failure(f"the power run of {level} gave no complete split of the cells' power, see {log}")
    if abs(sum(figures["shares"].values()) - figures["cells"]) > 1e-3 * figures["cells"]:
        raise Failure(f"the split of {level}'s cell power does not add up to its total, see {log}")
    return figures


# levels

def measure_workload(level, design, binary, role, workload, folder, reuse):
    span = ROLES[role]
    start, stop, end = simulate(level, design, binary, workload, span, folder, reuse)
    nets, duration, timescale = window_nets(folder, instance_path(design), start)
    missing = pin_activity(results(level) / "6_final.v", nets, duration, timescale, instance_path(design),
                           folder / "pins.saif")
    (folder / "untraced.txt").write_text("".join(f"{pin}\n" for pin in missing))
    found = measure_power(level, design, folder / "pins.saif", folder)
    share = 100.0 * found["annotated"] / found["pins"]
    print(f"activity {level} {role} ({workload}): {start / 1e3:.1f} to {stop / 1e3:.1f} ns of {end / 1e3:.1f}, "
          f"{share:.1f}% of {found['pins']:.0f} pins annotated (at least {ANNOTATED_LIMIT:g}%), {len(missing)} on nets "
          f"that the trace lacks, total {1e3 * found['total']:.2f} mW with {found['macros']:.0f} macros at "
          f"{1e3 * found['macro']:.2f} mW, power run {found['seconds']:.0f} s", flush=True)
    shares = ", ".join(f"{text} {1e3 * found['shares'][name]:.2f}" for name, text in SHARES.items())
    print(f"split {level} {role} (mW): {shares}; {found['sinks']['free']} registers on ungated clocks and "
          f"{found['sinks']['gated']} behind a clock gate", flush=True)
    if share < ANNOTATED_LIMIT:
        raise Failure(f"the activity of {workload} annotates too few pins of {level}")
    return found["cells"]


def run_folder(work, level, role, workload):
    name = ",".join(word.lstrip("+") for word in shlex.split(workload))
    return work / level / f"{role}_{name}"


def check_level(level, workloads, work, reuse):
    folder = work / level
    design = json.loads((ROOT / f"designs/{level}{DESIGN_SUFFIX}.json").read_text())
    binary = folder / "obj/power_bench"
    if not (reuse and binary.is_file()):
        build_bench(level, folder)
    cells = {}
    for role, workload in workloads.items():
        cells[role] = measure_workload(level, design, binary, role, workload, run_folder(work, level, role, workload),
                                       reuse)
    ratio = cells["virus"] / cells["sustained"] if cells["sustained"] > 0 else 0.0
    passed = ratio >= RATIO_LIMIT
    print(f"power {level} sustained {1e3 * cells['sustained']:.1f} mW virus {1e3 * cells['virus']:.1f} mW "
          f"ratio {ratio:.2f} (at least {RATIO_LIMIT:g}) {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="virus against sustained standard-cell power of the final netlists")
    parser.add_argument("levels", nargs="*", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--sustained", default="+test=sustained", help="plusargs of the sustained workload")
    parser.add_argument("--virus", default="+test=virus", help="plusargs of the power virus")
    parser.add_argument("--work", type=Path, default=Path(os.environ.get("POWER_OUT", BUILD / "power")))
    parser.add_argument("--reuse", action="store_true", help="take the bench and runs already in the work folder")
    args = parser.parse_args()

    passed = True
    for level in args.levels:
        start = time.monotonic()
        try:
            passed &= check_level(level, {"sustained": args.sustained, "virus": args.virus}, args.work.resolve(),
                                  args.reuse)
        except (Failure, ValueError, OSError, KeyError) as error:
            print(f"power {level} FAIL: {error}", flush=True)
            passed = False
        print(f"{level}: {time.monotonic() - start:.0f} s", flush=True)
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
