#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SIM_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_256x34.v", "sim/fakeram7_64x28.v"]
CELL_DIR = "platforms/asap7/verilog/stdcell"
PARALLEL = 4
STARTS = [
    ("random seed 1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
    ("random seed 2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
    ("random seed 3", ["+verilator+rand+reset+2", "+verilator+seed+3"]),
    ("all ones", ["+verilator+rand+reset+1"]),
]


def fail(message):
    print(f"RANDOM START FAIL {message}")
    sys.exit(1)


# CELL MODELS
# Every kit cell that the RTL names is taken from the kit's Verilog with the primitives it
# uses. The timing blocks are left out and their delayed inputs tied to the pins.
def cell_models(files, path):
    cells = set()
    for name in files:
        cells |= set(re.findall(r"\b(\w+_ASAP7_75t_[RLS]+)\b", open(name).read()))
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_DIR)
    if not os.path.isdir(cell_dir):
        fail(f"no cell models in {cell_dir}")
    text = "".join(open(os.path.join(cell_dir, name)).read() for name in sorted(os.listdir(cell_dir)) if name.endswith(".v"))
    parts = []
    for cell in sorted(cells):
        module = re.search(rf"module {cell} .*?endmodule", text, re.S)
        if module is None:
            fail(f"no model of {cell} in {cell_dir}")
        body = re.sub(r"\n\s*// Timing.*?endspecify", "", module.group(0), flags=re.S)
        body = re.sub(r"wire (delayed_\w+(?:, delayed_\w+)*);",
                      lambda match: "wire " + re.sub(r"delayed_(\w+)", r"delayed_\1 = \1", match.group(1)) + ";", body)
        for primitive in sorted(set(re.findall(r"^\s*(altos_\w+)\s*\(", body, re.M))):
            found = re.search(rf"primitive {primitive} .*?endprimitive", text, re.S)
            if found is None:
                fail(f"no primitive {primitive} for {cell}")
            if found.group(0) not in parts:
                parts.append(found.group(0))
        parts.append(body)
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n" + "\n".join(parts) + "\n")
    return sorted(cells)


# A run passes on exit status 0 with BENCH PASS as its last line, and with no failed
# assertion, $error, $fatal or BENCH FAIL anywhere in its output.
def run(program, source, log, arguments, timeout):
    start = time.time()
    try:
        result = subprocess.run([program] + arguments, cwd=source, text=True, capture_output=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timed out", time.time() - start
    seconds = time.time() - start
    with open(log, "w") as out:
        out.write(" ".join(arguments) + "\n" + result.stdout + result.stderr)
    output = (result.stdout + result.stderr).splitlines()
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    bad = [line for line in output if re.search(r"%Error|%Fatal|Assertion failed|BENCH FAIL", line)]
    if bad:
        return bad[0].strip()[:160], seconds
    if result.returncode != 0:
        return f"exit status {result.returncode}", seconds
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line is '{lines[-1][:120] if lines else ''}'", seconds
    return None, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", help="source tree with design.json, rtl/, sim/, model/ and tb/ (default: this repository)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.abspath(args.root) if args.root else here
    work = os.path.join(here, "build", "random_start")
    if source != here:
        work = os.path.join(work, os.path.basename(source.rstrip("/")))
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    if shutil.which("verilator") is None:
        fail("verilator not found")
    design_file = os.path.join(source, "design.json")
    if not os.path.isfile(design_file):
        fail(f"no file {design_file}")
    design = json.load(open(design_file))
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
        fail(f"no bench top, files or plusargs in {design_file}")
    files = [os.path.join(source, name) for name in design["files"]]
    models = [os.path.join(source, name) for name in SIM_MODELS]
    bench_files = [os.path.join(source, name) for name in bench["files"]]
    for path in files + models + bench_files:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    cells = os.path.join(work, "cells.v")
    names = cell_models(files, cells)
    print(f"RTL of {source}, cell models {' '.join(names)}")

    # BUILD
    start = time.time()
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    # The C++ is compiled at -O0, because the testbench's main process becomes one 15 MB function
    # that gcc builds in about a minute at -O0 but takes some 25 minutes over at -O1.
    includes = [f"-I{os.path.join(source, name)}" for name in bench.get("inc", []) + design.get("inc", [])]
    includes += [f"-I{os.path.join(source, name)}" for name in ["model", "tb", "rtl"]]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--assert",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", "4", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               "--top-module", bench["top"], "--Mdir", obj, "-o", "bench"] + includes + [cells] + models + files + bench_files
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail("build timed out")
    program = os.path.join(obj, "bench")
    if result.returncode != 0 or not os.path.isfile(program):
        fail(f"build failed, see {os.path.join(work, 'build.log')}")
    print(f"built in {time.time() - start:.0f} s")

    # RUNS
    # The clock period goes last, as the sign-off bench adds it.
    period = design["clocks"][0]["period_ns"]
    jobs = []
    for plusargs in bench["plusargs"]:
        for start_name, start_args in STARTS:
            name = plusargs.replace("+", "").replace(" ", ",")
            arguments = start_args + plusargs.split() + [f"+period_ns={period:g}"]
            log = os.path.join(work, "logs", f"{name},{start_name.replace(' ', '_')}.log")
            jobs.append((f"{name} {start_name}", log, arguments))
    start = time.time()
    with ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        results = list(pool.map(lambda job: run(program, source, job[1], job[2], args.timeout), jobs))
    failed = 0
    for (name, _, _), (problem, seconds) in zip(jobs, results):
        print(f"{name:40s} {'PASS' if problem is None else 'FAIL'} {seconds:6.1f} s{'' if problem is None else '  ' + problem}")
        failed += problem is not None
    print(f"{len(jobs)} runs in {time.time() - start:.0f} s, {PARALLEL} at a time")
    if failed:
        fail(f"{failed} of {len(jobs)} runs on {source}")
    print(f"RANDOM START PASS {len(jobs)} of {len(jobs)}")


if __name__ == "__main__":
    main()
