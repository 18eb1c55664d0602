#!/usr/bin/env python3
# ============================================================================
# clock_gates.py : gated clocks to clock enables, for formal
# ============================================================================

# A flop on the output of an sg13g2_slgcp_1 takes the enable latched while
# the clock was low, that is GATE | SCE of the cycle before its edge. The
# formal models step one clock cycle at a time, so the flop is moved to the
# root clock with that enable and the cell is removed. A gate that drives
# anything but flop clocks, or a gate on a gated clock, stops the run.

import json
import sys

# Flop types as proc leaves them. Any other type on a gated clock is left
# in place and stops the run below.
FLOP_ENABLE = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe",
               "$aldff": "$aldffe", "$aldffe": "$aldffe", "$dffsr": "$dffsre", "$dffsre": "$dffsre"}


def gate_cell(kind, a, b, y):
    return {"hide_name": 1, "type": kind,
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]}}


def or_cell(a, b, y):
    return gate_cell("$or", a, b, y)


def and_cell(a, b, y):
    return gate_cell("$and", a, b, y)


def main(source, target):
    design = json.load(open(source))
    (top,) = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    cells = top["cells"]
    next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # ------------------------------------------------------------ gates
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "sg13g2_slgcp_1":
            gclk = cell["connections"]["GCLK"][0]
            gates[gclk] = (cell["connections"]["CLK"][0], cell["connections"]["GATE"][0],
                           cell["connections"]["SCE"][0], name)
            del cells[name]
    for gclk, (clk, _, _, name) in gates.items():
        if clk in gates:
            sys.exit(f"CLOCK GATES FAIL {name} is clocked by another gate")

    # ------------------------------------------------------------ enables
    moved = 0
    enables = {}
    for name, cell in list(cells.items()):
        connections = cell["connections"]
        if cell["type"] in FLOP_ENABLE and connections["CLK"][0] in gates:
            clk, gate, sce, _ = gates[connections["CLK"][0]]
            if (gate, sce) not in enables:
                enables[(gate, sce)] = next_bit
                cells[f"$formal_enable${next_bit}"] = or_cell(gate, sce, next_bit)
                next_bit += 1
            enable = enables[(gate, sce)]
            if cell["type"] == FLOP_ENABLE[cell["type"]]:
                if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                    sys.exit(f"CLOCK GATES FAIL {name} has a low enable")
                cells[f"$formal_enable${next_bit}"] = and_cell(enable, connections["EN"][0], next_bit)
                enable = next_bit
                next_bit += 1
            cell["type"] = FLOP_ENABLE[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            connections["CLK"] = [clk]
            connections["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            moved += 1

    # ------------------------------------------------------------ leftovers
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"CLOCK GATES FAIL gated clock reaches {name}.{port}")
    for name, port in top["ports"].items():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            sys.exit(f"CLOCK GATES FAIL gated clock reaches output {name}")

    json.dump(design, open(target, "w"), indent=1)
    print(f"CLOCK GATES {len(gates)} gates, {moved} flops moved to enables")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
