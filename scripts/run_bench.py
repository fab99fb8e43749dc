#!/usr/bin/env python3
import glob
import json
import os
import resource
import shlex
import subprocess
import sys
import time
from pathlib import Path

CELL_MODELS = ["tb/cells/ICGx2_ASAP7_75t_R.sv"]
MACRO_MODELS = "macros/*.sv"
WATCHDOG_SECONDS = 300
STACK_BYTES = 1_000_000_000


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"run_bench: no file matches {pattern}")
        files += found
    return files


def passed(output, status):
    # the simulator's own report after $finish starts with "- "
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in lines)
    return status == 0 and not failed and bool(lines) and lines[-1] == "BENCH PASS"


def deep_stack():
    resource.setrlimit(resource.RLIMIT_STACK, (STACK_BYTES, STACK_BYTES))


def main():
    design_file, folder = sys.argv[1], Path(sys.argv[2])
    design = json.loads(Path(design_file).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = expand(design["files"]) + expand([MACRO_MODELS]) + expand(CELL_MODELS) + expand(bench["files"])
    folder.mkdir(parents=True, exist_ok=True)

    # the same unknowns, splitting and optimisation as the sign-off's own build of the bench
    build = shlex.split(os.environ.get("BENCH_SIMULATOR", "verilator")) + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"],
             "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-j", os.environ.get("BENCH_JOBS", "2"),
             "--Mdir", str(folder / "obj"), "-o", "bench"]
    build += [f"-I{path}" for path in bench.get("inc") or []] + sources
    with open(folder / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            print((folder / "build.log").read_text()[-3000:])
            sys.exit("run_bench: the bench does not build")

    results = []
    for run in bench["plusargs"]:
        words = ["+verilator+seed+1", *shlex.split(run), f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in shlex.split(run)) or "default"
        start = time.monotonic()
        try:
            done = subprocess.run([str(folder / "obj" / "bench"), *words], capture_output=True, text=True,
                                  timeout=WATCHDOG_SECONDS, preexec_fn=deep_stack)
            output, status = done.stdout + done.stderr, done.returncode
        except subprocess.TimeoutExpired:
            output, status = "timed out", -1
        seconds = time.monotonic() - start
        (folder / f"{name}.log").write_text(output)
        results.append(passed(output, status))
        print(f"{'PASS' if results[-1] else 'FAIL'}  {name}  {seconds:.1f} s")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
