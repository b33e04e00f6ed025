#!/usr/bin/env python3
import re
import sys

USAGE = "usage: gate_test_enable_low.py [--any-gate] [NETLIST.v] OUTPUT.v"


def fail(message):
    print(f"gate_test_enable_low: {message}")
    sys.exit(1)


# NETLIST
# One cell a statement with named pins, as OpenROAD writes it.
def read_cells(text):
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", pins)}
        cells[name] = (cell, connections)
    for lhs, rhs in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        cells[f"assign {lhs}"] = ("assign", {"A": rhs, "Y": lhs})
    return cells


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Scan cells clocked from a gate's output, through buffers, inverters and further gates.
def scan_cells_behind(gate, cells, loads):
    count = 0
    nets = [cells[gate][1].get("GCLK")]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for cell, name, pin in loads.get(net, []):
            if re.match(r"SDF\w*_ASAP7", cell) and pin == "CLK":
                count += 1
            elif (cell == "assign" or re.match(r"(BUF|HB|INV|CKINV)\w*_ASAP7", cell)) and pin == "A":
                nets.append(cells[name][1]["Y"])
            elif re.match(r"ICG\w*_ASAP7", cell) and pin == "CLK":
                nets.append(cells[name][1].get("GCLK"))
    return count


def main():
    arguments = sys.argv[1:]
    any_gate = "--any-gate" in arguments
    paths = [argument for argument in arguments if argument != "--any-gate"]
    if len(paths) not in (1, 2) or any(path.startswith("-") for path in paths):
        fail(USAGE)
    source = paths[0] if len(paths) == 2 else "build/pd/final.v"
    output = paths[-1]
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read {source}: {error}")

    cells = read_cells(text)
    loads = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((cell, name, pin))

    # GATE
    # Register gates lie outside u_clkgen. The divider gates are taken only with --any-gate,
    # for a netlist of release 1.0. The gate with the most scan cells behind it is taken,
    # so that a dropped shift clock must show on a chain.
    gates = [name for name, (cell, _) in cells.items() if re.match(r"ICG\w*_ASAP7", cell)]
    register_gates = [name for name in gates if not plain(name).startswith("u_clkgen/")]
    candidates = register_gates or (gates if any_gate else [])
    if not candidates:
        fail(f"no register clock gate outside u_clkgen in {source}")
    behind = {name: scan_cells_behind(name, cells, loads) for name in candidates}
    gate = max(sorted(candidates), key=lambda name: behind[name])
    if behind[gate] == 0:
        fail(f"no scan cell is clocked behind any of the {len(candidates)} candidate gates")
    if "SE" not in cells[gate][1]:
        fail(f"{plain(gate)} has no SE connection")

    # TIE
    pattern = re.compile(r"^(\s*\w+\s+" + re.escape(gate) + r"\s*\()(.*?)(\);)", re.S | re.M)
    match = pattern.search(text)
    if match is None:
        fail(f"cannot find the statement of {plain(gate)}")
    pins = re.sub(r"\.SE\([^(){}]*\)", ".SE(1'b0)", match.group(2))
    text = text[:match.start(2)] + pins + text[match.end(2):]
    with open(output, "w") as out:
        out.write(text)
    print(f"gate_test_enable_low: SE of {plain(gate)} ({behind[gate]} scan cells behind it) "
          f"tied to 1'b0 in {output}, from {cells[gate][1]['SE']}")


if __name__ == "__main__":
    main()
