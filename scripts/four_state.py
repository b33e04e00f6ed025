#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import time

SIM_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_256x34.v", "sim/fakeram7_64x28.v"]


def fail(message):
    print(f"FOUR STATE FAIL {message}")
    sys.exit(1)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else root
    work = os.path.join(root, "build", "dft", "four_state", "rtl" if source == root else os.path.basename(source))
    os.makedirs(work, exist_ok=True)
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    design = os.path.join(source, "design.json")
    for path in [cells, design]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    files = [os.path.join(source, name) for name in json.load(open(design))["files"]]
    models = [os.path.join(root, name) for name in SIM_MODELS]
    for path in files + models:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    start = time.time()

    # RTL WITHOUT CONCURRENT ASSERTIONS
    # Icarus cannot parse the multicycle properties, so each single-line assert property,
    # labelled or not, is left out of a copy. They are checked in the Verilator runs of the testbench.
    copies = []
    removed = 0
    os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
    for path in files:
        lines = open(path).readlines()
        kept = [line for line in lines if not re.match(r"\s*(\w+\s*:\s*)?assert property\s*\(.*\);\s*$", line)]
        for line in kept:
            if "assert property" in line:
                fail(f"an assertion in {path} spans several lines: {line.strip()}")
        removed += len(lines) - len(kept)
        copies.append(os.path.join(work, "rtl", os.path.basename(path)))
        with open(copies[-1], "w") as out:
            out.writelines(kept)
    print(f"{removed} concurrent assertions left out")

    # CLOCK GATE MODEL
    # The kit's ICGx2 and its latch primitive, without the timing block that Icarus
    # rejects. The delayed inputs of the timing checks are tied to the pins.
    text = open(cells).read()
    parts = [re.search(r"primitive altos_latch .*?endprimitive", text, re.S),
             re.search(r"module ICGx2_ASAP7_75t_R .*?endmodule", text, re.S)]
    if None in parts:
        fail(f"no ICGx2_ASAP7_75t_R model in {cells}")
    model = "\n".join(part.group(0) for part in parts)
    model = re.sub(r"\n\s*// Timing.*?endspecify", "", model, flags=re.S)
    model = re.sub(r"wire delayed_ENA, delayed_SE, delayed_CLK;",
                   "wire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;", model)
    if "delayed_ENA = ENA" not in model:
        fail("the kit's ICGx2 model has changed form")
    icg = os.path.join(work, "icg.v")
    with open(icg, "w") as out:
        out.write("`timescale 1ns/1ps\n" + model + "\n")

    # SIMULATE
    program = os.path.join(work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", program, "-s", "four_state_tb",
               os.path.join(root, "scripts", "four_state_tb.sv"), icg] + copies + models
    result = subprocess.run(command, text=True, capture_output=True)
    if result.returncode != 0:
        fail(f"iverilog failed\n{result.stderr[-3000:]}")
    try:
        result = subprocess.run(["vvp", "-n", program], cwd=work, text=True, capture_output=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    print(result.stdout.strip())
    if result.stderr.strip():
        print(result.stderr.strip())
    lines = result.stdout.splitlines()
    print(f"{time.time() - start:.0f} s")
    if result.returncode != 0 or "FOUR STATE PASS" not in lines or "FOUR STATE FAIL" in lines:
        fail("an output was unknown, or the simulation did not finish")


if __name__ == "__main__":
    main()
