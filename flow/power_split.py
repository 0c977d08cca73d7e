#!/usr/bin/env python3
"""Power by clock region"""

import argparse
import math
import re
import sys
from collections import defaultdict

ROOT_MUX = "u_clock_mux_core.u_cell"
RING_MUX = "u_clock_mux_ring.u_cell"
GATES = ["bank0", "bank1", "bank2", "bank3", "decoder", "egress"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# Cells that pass the clock on, by their input and output pins
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate4sd[0-9]+)_[0-9]+$"), "A", "X"),
    (re.compile(r"^sg13g2_inv_[0-9]+$"), "A", "Y"),
    (re.compile(r"^sg13g2_slgcp_1$"), "CLK", "GCLK"),
]
SINK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}
ANTENNA_CELL = re.compile(r"^sg13g2_antennanp$")
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap)_[0-9]+$")

# Role of a cell ahead of the gates, by the name that the clock stage or the
# ECO stage gave it
TRUNK_NAME = re.compile(r"^clock_(trunk_[0-9]+|tap)$")
HEAD_NAME = re.compile(r"^clock_(free|sram)$")
PAD_NAME = re.compile(r"^clock_pad_(eco_)?[0-9]+$")
FEED_NAME = re.compile(r"^clock_ring_feed$")
CHAIN_NAME = re.compile(r"^clock_(?!spine_|pad_|split_|near_|even_|ring_)[a-z0-9_]+_[0-9]+$")

AHEAD_ROWS = [
    ("trunk", "Root mux, trunk and tap"),
    ("head", "Heads of the ungated and SRAM branches"),
    ("chain", "Branch chains to the gates, ungated groups and SRAM decks"),
    ("ungated", "Trees of the ungated flops"),
    ("sram", "Trees of the SRAM clock pins"),
    ("pad", "Padding ahead of the gates and groups"),
    ("feed", "Feed of clk_scan to the ring mux"),
]


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def bare(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    nets = defaultdict(list)
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"}
    statement_start = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in keywords:
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled ({statement.strip()[:60]})")
        match = statement_start.match(statement)
        if not match:
            fail(f"{path}: cannot parse '{statement.strip()[:80]}'")
        master, name, body = match.group(1), bare(match.group(2)), match.group(3)
        if name in cells:
            fail(f"{path}: instance {name} appears twice")
        pins = {}
        for pin, net in connection.findall(body):
            net = bare(net)
            if net:
                pins[pin] = net
                nets[net].append((name, pin))
        cells[name] = (master, pins)
    if not cells:
        fail(f"{path} holds no instances")
    return cells, nets


def pass_pins(master):
    for pattern, input_pin, output_pin in PASS_CELLS:
        if pattern.match(master):
            return input_pin, output_pin
    return None


def walk_clock(cells, nets):
    # Region of each clock cell and clocked cell, and the kinds of sink below each clock cell
    region = {}
    below = defaultdict(set)
    sinks = {}
    parent = {}
    loads = set()
    antennas = set()

    def visit(net, current, path):
        for name, pin in nets.get(net, []):
            if name == path[-1]:
                continue
            master, pins = cells[name]
            passing = pass_pins(master)
            if name == RING_MUX:
                if current != "ahead" or pin != "A1":
                    fail(f"the ring mux's pin {pin} is on a {current} clock net {net}")
                for cell in path:
                    below[cell].add("ring")
                continue
            if passing and pin == passing[0]:
                if name in region:
                    fail(f"clock cell {name} is reached twice")
                entering = current
                if master == "sg13g2_slgcp_1":
                    gate = name.split(".")[0].removeprefix("u_gate_")
                    if current != "ahead" or gate not in GATES:
                        fail(f"clock gate {name} is not one of the six regional gates on the core tree")
                    entering = gate
                    for cell in path:
                        below[cell].add(f"gate_{gate}")
                region[name] = current if master != "sg13g2_slgcp_1" else gate
                parent[name] = path[-1]
                output = pins.get(passing[1])
                if output and len(nets[output]) > 1:
                    visit(output, entering, path + [name])
                else:
                    loads.add(name)
                continue
            if pin in SINK_PINS:
                if master.startswith("RM_"):
                    kind = "sram"
                else:
                    kind = "flop"
                if name in sinks and sinks[name][0] != current:
                    fail(f"{name} is clocked from two regions")
                sinks[name] = (current, kind)
                if current == "ahead":
                    label = "sram" if kind == "sram" else "ungated"
                else:
                    label = current if current == "ring" else f"gate_{current}"
                for cell in path:
                    below[cell].add(label)
                continue
            # Count an antenna diode with the cell that drives its net, because
            # the route stage adds them under names of its own
            if ANTENNA_CELL.match(master):
                region[name] = current
                parent[name] = path[-1]
                antennas.add(name)
                continue
            fail(f"{master} {name} pin {pin} is on clock net {net} and is neither a clock cell nor a clock pin")

    for mux, current in ((ROOT_MUX, "ahead"), (RING_MUX, "ring")):
        if mux not in cells:
            fail(f"no {mux} in the netlist")
        master, pins = cells[mux]
        if "X" not in pins:
            fail(f"{mux} drives no net")
        region[mux] = current
        visit(pins["X"], current, [mux])

    unreached = [gate for gate in GATES if f"u_gate_{gate}.u_cell" not in region]
    if unreached:
        fail(f"the walk from the root mux never reaches u_gate_{unreached[0]}")

    # Give each dummy load the sinks of the net that it hangs on
    for name in loads:
        below[name] = set(below[parent[name]])
    return region, below, sinks, loads, antennas, parent


def ahead_role(name, master, kinds):
    if PAD_NAME.match(name) or master.startswith("sg13g2_dlygate"):
        return "pad"
    if name == ROOT_MUX or TRUNK_NAME.match(name):
        return "trunk"
    if HEAD_NAME.match(name):
        return "head"
    if FEED_NAME.match(name):
        return "feed"
    if CHAIN_NAME.match(name):
        if len(kinds - {"ring"}) != 1:
            fail(f"branch chain cell {name} reaches {', '.join(sorted(kinds))}")
        return "chain"
    if kinds == {"ungated"}:
        return "ungated"
    if kinds == {"sram"}:
        return "sram"
    fail(f"clock cell {name} ahead of the gates reaches {', '.join(sorted(kinds)) or 'no sink'}")


def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        fail(f"{path}: the header is not {' '.join(POWER_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            fail(f"{path}:{number}: expected {len(POWER_COLUMNS)} columns, found {len(fields)}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power figure is not finite")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"power_split: reading {arguments.netlist}")
    cells, nets = read_netlist(arguments.netlist)
    print(f"power_split: {len(cells)} instances, walking the clock network")
    region, below, sinks, loads, antennas, parent = walk_clock(cells, nets)
    print(f"power_split: {len(region)} clock cells, {len(sinks)} clocked instances")
    print(f"power_split: reading {arguments.power}")
    rows = read_power(arguments.power)

    # Check that every netlist cell has its power row
    missing = [name for name in cells if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, {missing[0]} first")
    for name, (master, pins) in cells.items():
        if rows[name][0] != master:
            fail(f"{name} is a {rows[name][0]} in the power table and a {master} in the netlist")

    # Sort every row into a group
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    dummy_loads = [0, 0.0]
    grouped = [name for name in cells] + [name for name, (cell, values) in rows.items()
                                          if name not in cells and PHYSICAL_CELLS.match(cell)]
    for name in grouped:
        cell, values = rows[name]
        if name in region:
            where = region[name]
            owner = parent[name] if name in antennas else name
            key = "ahead_" + ahead_role(owner, cells[owner][0], below[owner]) if where == "ahead" else where
            if name in loads:
                dummy_loads[0] += 1
                dummy_loads[1] += values[3] * 1e3
        elif name in sinks:
            where, kind = sinks[name]
            if kind == "sram":
                key = "sram_macro"
            else:
                key = "flop_" + {"ahead": "ungated", "ring": "ring"}.get(where, "gated")
        elif name not in cells:
            key = "physical"
        elif cell.startswith("RM_"):
            fail(f"SRAM {name} has no clock pin on the clock network")
        elif any(pin in SINK_PINS for pin in cells[name][1]):
            key = "flop_unclocked"
        else:
            key = "other"
        group = groups[key]
        group[0] += 1
        for index, value in enumerate(values):
            group[index + 1] += value * 1e3
    file_total = sum(values[3] for cell, values in rows.values()) * 1e3

    # Lay out the table with a subtotal under each part
    ahead = [("ahead_" + key, label) for key, label in AHEAD_ROWS]
    behind = [(gate, f"Behind u_gate_{gate}, gate included") for gate in GATES]
    parts = [
        (ahead, "Clock network ahead of the gates"),
        (behind, "Clock network behind the gates"),
        ([("ring", "Ring tree, ring mux included")], None),
        ([("flop_ungated", "Flops on the ungated clk_core trees"),
          ("flop_gated", "Flops and latches behind the gates"),
          ("flop_ring", "Flops of clk_ring"),
          ("flop_unclocked", "Flops off the clock network")], "Flops"),
        ([("sram_macro", "SRAMs"), ("other", "Other logic"),
          ("physical", "Fill and decap cells, not in the netlist")], None),
    ]
    known = {key for rows_of_part, title in parts for key, label in rows_of_part}
    stray = set(groups) - known
    if stray:
        fail(f"groups without a row: {', '.join(sorted(stray))}")

    def total_of(keys):
        figures = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            for index, value in enumerate(groups[key]):
                figures[index] += value
        return figures

    def line(label, figures, strong=False):
        text = [label, f"{figures[0]:,}"] + [f"{value:.3f}" for value in figures[1:]]
        text.append(f"{100.0 * figures[4] / file_total:.1f}")
        if strong:
            text = [f"**{field}**" for field in text]
        return "   * - " + "\n     - ".join(text)

    lines = []
    clock_keys = [key for rows_of_part, title in parts[:3] for key, label in rows_of_part]
    for rows_of_part, title in parts:
        for key, label in rows_of_part:
            lines.append(line(label, groups[key]))
        if title:
            lines.append(line(title, total_of(key for key, label in rows_of_part), True))
        if rows_of_part is parts[2][0]:
            lines.append(line("Clock network", total_of(clock_keys), True))
    block = total_of(groups)
    lines.append(line("Block", block, True))

    # Check that the groups add up to the file, and that no row was left out
    print(f"power_split: groups add up to {block[4]:.4f} mW, the file to {file_total:.4f} mW")
    if abs(block[4] - file_total) > TOLERANCE_MW:
        fail(f"the groups add up to {block[4]:.4f} mW, the file to {file_total:.4f} mW")
    if block[0] != len(rows):
        stray = [f"{name} ({cell})" for name, (cell, values) in rows.items() if name not in cells
                 and not PHYSICAL_CELLS.match(cell)]
        fail(f"{len(stray)} rows of the power table are not in the netlist, {stray[0]} first")
    clock = total_of(clock_keys)
    print(f"power_split: clock network {clock[0]} cells, {clock[4]:.3f} mW")

    text = [
        f".. Generated by flow/power_split.py (make power-split) from {arguments.power} and "
        f"{arguments.netlist} of run {arguments.run}. Do not edit.",
        "",
        f".. list-table:: {arguments.title}",
        "   :header-rows: 1",
        "   :widths: 40 10 10 10 10 10 10",
        "",
        "   * - Group",
        "     - Cells",
        "     - Internal (mW)",
        "     - Switching (mW)",
        "     - Leakage (mW)",
        "     - Total (mW)",
        "     - Share (%)",
    ] + lines + [
        "",
        f"The groups come from a walk of the clock network in the netlist, from the root mux "
        f"and the ring mux through buffers, delay cells and the six gates. Of the clock cells, "
        f"{dummy_loads[0]} are the tree builder's dummy loads, whose outputs drive nothing, and they "
        f"take {dummy_loads[1]:.3f} mW. The {len(antennas)} antenna diodes that the route stage added on "
        f"clock nets are counted with the cell that drives their net.",
        "",
    ]
    try:
        with open(arguments.out, "w") as output:
            output.write("\n".join(text))
    except OSError as error:
        fail(f"cannot write {arguments.out}: {error}")
    print(f"power_split: wrote {arguments.out}")


if __name__ == "__main__":
    main()
