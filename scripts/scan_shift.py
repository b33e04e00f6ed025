#!/usr/bin/env python3
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["hclk"]
SIM_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_256x34.v", "sim/fakeram7_64x28.v"]
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# NETLIST
# OpenROAD writes one cell a statement with named pins. Bus pins of the macros are
# concatenations, which the trace never follows.
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    loads = {}
    driver = {}
    statements = [("assign", f"assign {lhs}", {"A": rhs, "Y": lhs})
                  for lhs, rhs in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        statements.append((cell, name, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", pins)}))
    for cell, name, connections in statements:
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((cell, name, pin))
            if pin in ("Y", "GCLK") and kind(cell) in ("buffer", "inverter", "gate"):
                driver[net] = name
    return cells, loads, driver


def kind(cell):
    if cell == "assign" or re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "buffer"
    if re.match(r"INV\w*_ASAP7", cell):
        return "inverter"
    if re.match(r"SDFH\w*_ASAP7", cell):
        return "scan"
    if re.match(r"ICG\w*_ASAP7", cell):
        return "gate"
    return "other"


# The scan cells and chain ends that a net reaches through buffers and inverters.
def reach(net, inverted, cells, loads, seen):
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inverted))
    for cell, name, pin in loads.get(net, []):
        role = kind(cell)
        if role in ("buffer", "inverter") and pin == "A" and name not in seen:
            seen.add(name)
            found += reach(cells[name][1]["Y"], inverted ^ (role == "inverter"), cells, loads, seen)
        elif role == "scan" and pin == "SI":
            found.append(("flop", name, inverted))
    return found


def clock_root(flop, cells, driver):
    net = cells[flop][1]["CLK"]
    for _ in range(1000):
        if net not in driver:
            return net
        cell, connections = cells[driver[net]]
        net = connections["CLK" if kind(cell) == "gate" else "A"]
    return None


def trace(index, cells, loads, driver):
    net = f"scan_in[{index}]"
    inverted = False
    flops = []
    while True:
        ends = reach(net, inverted, cells, loads, set())
        where = f"after {flops[-1]}" if flops else "at its scan_in"
        if len(ends) != 1:
            names = ", ".join(name for _, name, _ in ends) or "nothing"
            fail(f"chain {index} {where} reaches {len(ends)} scan inputs ({names})")
        end, name, inverted = ends[0]
        if end == "port":
            if name != f"scan_out[{index}]":
                fail(f"chain {index} ends on {name}")
            return flops, inverted
        if name in flops:
            fail(f"chain {index} loops at {name}")
        flops.append(name)
        inverted = not inverted
        net = cells[name][1]["QN"]


def main():
    if len(sys.argv) != 2:
        fail("usage: scan_shift.py NETLIST.v|DATABASE.odb")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.abspath(sys.argv[1])
    if not os.path.isfile(source):
        fail(f"no file {source}")
    work = os.path.join(root, "build", "dft", "scan_shift", os.path.basename(source).split(".")[0])
    os.makedirs(work, exist_ok=True)
    for tool in ["iverilog", "vvp"] + (["openroad"] if source.endswith(".odb") else []):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    for name in CELL_FILES:
        if not os.path.isfile(os.path.join(cell_dir, name)):
            fail(f"no cell model {name} in {cell_dir}")
    start = time.time()

    # NETLIST FROM DATABASE
    netlist = source
    if source.endswith(".odb"):
        netlist = os.path.join(work, "netlist.v")
        commands = f"read_db {source}\nwrite_verilog {netlist}\n"
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4"],
                                input=commands, text=True, capture_output=True)
        if result.returncode != 0 or not os.path.isfile(netlist):
            fail(f"openroad could not write the netlist\n{result.stdout}{result.stderr}")

    # TRACE
    cells, loads, driver = read_netlist(netlist)
    scan_cells = {name for name, (cell, _) in cells.items() if kind(cell) == "scan"}
    if not scan_cells:
        fail("no scan cells in the netlist")
    chains = []
    traced = []
    for index in range(CHAINS):
        flops, inverted = trace(index, cells, loads, driver)
        traced.append((flops, inverted))
        if not flops:
            fail(f"chain {index} holds no scan cell")
        clocks = {clock_root(flop, cells, driver) for flop in flops}
        if clocks != {CHAIN_CLOCKS[index]}:
            fail(f"chain {index} is clocked from {sorted(map(str, clocks))}, not {CHAIN_CLOCKS[index]} alone")
        chains.append((len(flops), int(inverted)))
        print(f"chain {index}: {len(flops)} scan cells, {'inverting' if inverted else 'not inverting'}, {CHAIN_CLOCKS[index]}")
    outside = sorted(scan_cells - {flop for flops, _ in traced for flop in flops})
    if outside:
        fail(f"{len(outside)} of {len(scan_cells)} scan cells are on no chain: {' '.join(outside[:5])}")

    # MODELS
    # The kit's timing blocks stop Icarus, so they are left out and the delayed inputs of
    # the timing checks are tied to the pins. A 50 ps clock-to-output delay on the flops
    # keeps a flop behind a clock gate from taking its neighbour's new value.
    models = os.path.join(work, "cells.v")
    with open(models, "w") as out:
        for name in CELL_FILES:
            skip = False
            for line in open(os.path.join(cell_dir, name)):
                if re.match(r"\s*// Timing\s*$", line):
                    skip = True
                if not skip:
                    if re.match(r"\s*wire delayed_\w+,", line):
                        line = re.sub(r"delayed_([A-Za-z0-9]+)([,;])", r"delayed_\1 = \1\2", line)
                    line = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.05 (\2, ", line)
                    out.write(line)
                if "endspecify" in line:
                    skip = False
    renamed = os.path.join(work, "netlist_rvt.v")
    with open(renamed, "w") as out:
        out.write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", open(netlist).read()))

    # PATTERN
    # One random bit a cycle for each chain, for twice the longest chain and then some.
    longest = max(length for length, _ in chains)
    cycles = 2 * longest + 64
    generator = random.Random(1)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    if cycles > 65536:
        fail(f"{cycles} cycles exceed the bench's pattern memory")
    with open(os.path.join(work, "pattern.hex"), "w") as out:
        out.write("".join(f"{value:02x}\n" for value in pattern))

    # SIMULATE
    program = os.path.join(work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", os.path.join(root, "scripts", "scan_shift_tb.v"),
                       renamed, models] + [os.path.join(root, model) for model in SIM_MODELS]
    result = subprocess.run(compile_command, text=True, capture_output=True)
    if result.returncode != 0:
        fail(f"iverilog failed\n{result.stderr[-3000:]}")
    try:
        result = subprocess.run(["vvp", "-n", program, f"+cycles={cycles}"], cwd=work, text=True,
                                capture_output=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    lines = result.stdout.splitlines()
    outputs = [line.split()[2][::-1] for line in lines if line.startswith("OUT ")]
    if result.returncode != 0 or "SCAN DONE" not in lines or len(outputs) != cycles:
        fail(f"simulation did not finish\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    # CHECK
    # A bit applied in cycle k must be seen at scan_out in cycle k + length, inverted
    # when the chain's parity is odd. Every cycle from the first full flush on is compared.
    failures = 0
    for index, (length, inverted) in enumerate(chains):
        sent = [(value >> index) & 1 for value in pattern]
        seen = [bits[index] for bits in outputs]
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle] != str(sent[cycle - length] ^ inverted)]
        checked = cycles - length
        if wrong:
            failures += 1
            print(f"chain {index}: {len(wrong)} of {checked} bits wrong, first in cycle {wrong[0]} "
                  f"(saw {seen[wrong[0]]}, expected {sent[wrong[0] - length] ^ inverted})")
            matches = [(delay, parity) for delay in range(1, cycles - 64) for parity in (0, 1)
                       if all(seen[cycle] == str(sent[cycle - delay] ^ parity) for cycle in range(delay, cycles))]
            for delay, parity in matches:
                print(f"chain {index}: the output matches a delay of {delay} cycles with parity {parity}")
        else:
            print(f"chain {index}: {checked} bits out after exactly {length} cycles")
    print(f"{len(scan_cells)} scan cells, {cycles} shift cycles, {time.time() - start:.0f} s")
    if failures:
        fail(f"{failures} of {CHAINS} chains shift wrongly")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
