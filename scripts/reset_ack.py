#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

BENCH = "tb/fsr_reset_ack_tb.sv"
BENCH_TOP = "fsr_reset_ack_tb"
SIM_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_256x34.v", "sim/fakeram7_64x28.v"]
CELL_DIR = "platforms/asap7/verilog/stdcell"


def fail(message):
    print(f"RESET ACK FAIL {message}")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", help="source tree with design.json, rtl/ and sim/ (default: this repository)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("plusargs", nargs="*", help="extra plusargs for the bench, such as +step_ps=500")
    args = parser.parse_args()

    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.abspath(args.root) if args.root else here
    work = os.path.join(here, "build", "reset_ack")
    if source != here:
        work = os.path.join(work, os.path.basename(source.rstrip("/")))
    os.makedirs(work, exist_ok=True)
    if shutil.which("verilator") is None:
        fail("verilator not found")
    design = os.path.join(source, "design.json")
    if not os.path.isfile(design):
        fail(f"no file {design}")
    files = [os.path.join(source, name) for name in json.load(open(design))["files"]]
    models = [os.path.join(source, name) for name in SIM_MODELS]
    bench = os.path.join(here, BENCH)
    for path in files + models + [bench]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    cells = os.path.join(work, "cells.v")
    names = cell_models(files, cells)
    print(f"RTL of {source}, cell models {' '.join(names)}")

    # BUILD
    start = time.time()
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", BENCH_TOP, "--Mdir", obj, "-o", BENCH_TOP, cells] + models + files + [bench]
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail("build timed out")
    program = os.path.join(obj, BENCH_TOP)
    if result.returncode != 0 or not os.path.isfile(program):
        fail(f"build failed, see {os.path.join(work, 'build.log')}")
    built = time.time() - start

    # RUN
    start = time.time()
    command = [program, "+verilator+quiet", "+verilator+rand+reset+2", "+verilator+seed+1"] + args.plusargs
    try:
        result = subprocess.run(command, cwd=work, text=True, capture_output=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    ran = time.time() - start
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines[-120:]:
        print(line)
    if result.stderr.strip():
        print(result.stderr.strip()[-2000:])
    if result.returncode != 0:
        fail(f"on {source}: simulation ended with status {result.returncode} (build {built:.0f} s, run {ran:.0f} s)")

    # Verilator prefixes an assertion message with the time, so %Error is looked for anywhere
    # in a line and on both streams.
    asserted = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
    if asserted:
        fail(f"on {source}: {len(asserted)} error messages from the simulation, first: {asserted[0].strip()}")
    if not lines or lines[-1] != "RESET ACK PASS":
        fail(f"on {source}: last line is not RESET ACK PASS (build {built:.0f} s, run {ran:.0f} s)")
    print(f"RESET ACK PASS on {source} (build {built:.0f} s, run {ran:.0f} s)")


if __name__ == "__main__":
    main()
