#!/usr/bin/env python3
"""Clock nets and arrivals across stages"""

import argparse
import collections
import re
import sys

SLOW_CAPACITANCE = 1.12


def fail(message):
    print(f"clock_nets: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read a table of flow/analysis/clock_arrivals.tcl
def read_arrivals(path):
    cells = {}
    sinks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 14 or fields[0] not in ("cell", "sink"):
            fail(f"{path}:{number}: not a cell or sink line")
        entry = {"master": fields[2].removeprefix("sg13g2_"), "level": int(fields[3]), "parent": fields[4],
                 "x": float(fields[5]), "y": float(fields[6]), "in": float(fields[7]), "in_slew": float(fields[8])}
        if fields[0] == "cell":
            entry.update({"out": float(fields[9]), "out_slew": float(fields[10]), "net": plain(fields[11]),
                          "loads": int(fields[12]), "registers": int(fields[13])})
            cells[fields[1]] = entry
        else:
            sinks[plain(fields[1])] = entry
    if not cells or not sinks:
        fail(f"{path} holds no clock cells or sinks")
    return cells, sinks


# Read each net's wire capacitance (pF, coupling counted as grounded) and the
# sum of its resistors (ohm) from a SPEF file
def read_spef(path, nets):
    names = {}
    found = {}
    unit_r = None
    current = None
    section = None
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with channel:
        for line in channel:
            if line.startswith("*R_UNIT"):
                unit_r = {"OHM": 1.0, "KOHM": 1000.0}[line.split()[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = plain(names.get(fields[1], fields[1]))
                current = name if name in nets else None
                if current:
                    found[current] = [float(fields[2]), 0.0]
                section = None
            elif current is None:
                if re.match(r"^\*\d+ ", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                current = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    found[current][1] += float(fields[3])
    if unit_r is None:
        fail(f"{path} has no *R_UNIT line")
    return {name: (value[0], value[1] * unit_r) for name, value in found.items()}


# Sum each net's routed length by layer (um) from a DEF file
def read_def_lengths(path, nets):
    lengths = {}
    units = 1000.0
    inside = False
    current = None
    text = []
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with channel:
        for line in channel:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("NETS "):
                inside = True
            elif stripped.startswith("END NETS"):
                break
            elif inside and stripped.startswith("- "):
                name = plain(stripped.split()[1])
                current = name if name in nets else None
                text = [stripped]
            elif inside and current:
                text.append(stripped)
            if inside and current and stripped.endswith(";"):
                per_layer = collections.Counter()
                for piece in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", " ".join(text))[1:]:
                    layer = piece.split()[0]
                    previous = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                        if previous:
                            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                            per_layer[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                        else:
                            point = (int(x), int(y))
                        previous = point
                lengths[current] = per_layer
                current = None
    return lengths


# Name each clock cell's group: the branch below the tap, or below
# clock_free and clock_sram the group's own head. Cells below a second mux
# belong to the ring tree.
def groups(cells):
    found = {}
    for name in cells:
        chain = []
        step = name
        while step != "root":
            chain.append(step)
            step = cells[step]["parent"]
        chain.reverse()
        if any(cells[step]["master"].startswith("mux2") for step in chain[1:]):
            found[name] = "ring"
        elif len(chain) < 5:
            found[name] = "trunk"
        elif chain[4] in ("clock_free", "clock_sram") and len(chain) > 5:
            found[name] = chain[5].removesuffix("_0")
        else:
            found[name] = chain[4].removesuffix("_0")
        found[name + ":depth"] = len(chain) - 5
    return found


# Solve the normal equations of a least-squares fit by elimination
def least_squares(rows, values):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] +
              [sum(row[i] * value for row, value in zip(rows, values))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(matrix[index][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        if abs(matrix[column][column]) < 1e-9:
            return None
        for index in range(size):
            if index != column:
                factor = matrix[index][column] / matrix[column][column]
                matrix[index] = [a - factor * b for a, b in zip(matrix[index], matrix[column])]
    return [matrix[index][size] / matrix[index][index] for index in range(size)]


def main():
    parser = argparse.ArgumentParser(description="Clock nets and arrivals across stages")
    parser.add_argument("--stage", nargs=3, action="append", metavar=("NAME", "ARRIVALS", "SPEF"), required=True,
                        help="a stage's arrival table and its SPEF file, or - for none. An extracted SPEF is "
                             "scaled x1.12 here, one that ends in .estimated.spef is taken as it stands")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the last stage, for lengths by layer")
    parser.add_argument("--group", action="append", default=[], help="list every net of a group by depth")
    parser.add_argument("--sink", action="append", default=[], help="list the clock path of a sink")
    arguments = parser.parse_args()

    stages = []
    for name, arrivals, spef in arguments.stage:
        print(f"clock_nets: reading stage {name}")
        cells, sinks = read_arrivals(arrivals)
        stages.append({"name": name, "cells": cells, "sinks": sinks, "spef": spef})
    last = stages[-1]
    group_of = groups(last["cells"])
    nets = {cell["net"] for stage in stages for cell in stage["cells"].values()}
    for stage in stages:
        stage["wires"] = {}
        if stage["spef"] != "-":
            estimated = stage["spef"].endswith(".estimated.spef")
            print(f"clock_nets: reading {stage['spef']}")
            wires = read_spef(stage["spef"], nets)
            factor = 1.0 if estimated else SLOW_CAPACITANCE
            stage["wires"] = {net: (value[0] * factor * 1000.0, value[1]) for net, value in wires.items()}
    lengths = {}
    if arguments.def_file:
        print(f"clock_nets: reading {arguments.def_file}")
        lengths = read_def_lengths(arguments.def_file, nets)

    # Sinks by group
    names = [stage["name"] for stage in stages]
    print()
    print("Register clock pins by group (ns, late, slow corner): earliest, mean, latest")
    print(f"{'group':22}{'pins':>6}" + "".join(f"{name:>24}" for name in names))
    table = collections.defaultdict(lambda: collections.defaultdict(list))
    for stage in stages:
        for pin, sink in stage["sinks"].items():
            group = group_of.get(sink["parent"], "other")
            table[group][stage["name"]].append(sink["in"])
    for group in sorted(table):
        row = f"{group:22}{len(table[group][last['name']]):6d}"
        for name in names:
            times = table[group][name]
            row += f"   {min(times):.3f} {sum(times) / len(times):.3f} {max(times):.3f}" if times else f"{'-':>24}"
        print(row)

    # Mean cell and wire delay by depth in each group
    print()
    print("Mean delay by depth below the tap's branch head (ns): cell, wire into the cell; mean wire load (fF)")
    print(f"{'group':22}{'depth':>6}{'cells':>6}" + "".join(f"{name:>27}" for name in names))
    for group in sorted({value for key, value in group_of.items() if not key.endswith(":depth")}):
        depths = sorted({group_of[name + ":depth"] for name in last["cells"] if group_of[name] == group})
        for depth in depths:
            members = [name for name in last["cells"] if group_of[name] == group and group_of[name + ":depth"] == depth
                       and last["cells"][name]["net"] != "-"]
            if not members:
                continue
            row = f"{group:22}{depth:6d}{len(members):6d}"
            for stage in stages:
                cells = stage["cells"]
                present = [name for name in members if name in cells and cells[name]["parent"] in cells]
                if not present:
                    row += f"{'-':>27}"
                    continue
                cell_delay = sum(cells[name]["out"] - cells[name]["in"] for name in present) / len(present)
                wire_delay = sum(cells[name]["in"] - cells[cells[name]["parent"]]["out"] for name in present) / len(present)
                loads = [stage["wires"][cells[name]["net"]][0] for name in present if cells[name]["net"] in stage["wires"]]
                load = f"{sum(loads) / len(loads):7.1f}" if loads else f"{'-':>7}"
                row += f"   {cell_delay:.3f} {wire_delay:.3f} {load}"
            print(row)

    # Every net of a group
    for group in arguments.group:
        print()
        print(f"Nets of {group}: driver, depth, loads; per stage cell delay, output slew, wire load (fF), "
              "wire resistance (ohm); routed length by layer (um)")
        members = sorted((group_of[name + ":depth"], name) for name in last["cells"]
                         if group_of[name] == group and last["cells"][name]["net"] != "-")
        for depth, name in members:
            cell = last["cells"][name]
            row = f"{name[:40]:40} {depth:2d} {cell['loads']:2d} {cell['master']:>13}"
            for stage in stages:
                other = stage["cells"].get(name)
                if other is None:
                    row += f"{'-':>34}"
                    continue
                wire = stage["wires"].get(other["net"], (0.0, 0.0))
                row += f"  {other['master'][:6]:>6} {other['out'] - other['in']:.3f} {other['out_slew']:.3f} " \
                       f"{wire[0]:6.1f} {wire[1]:6.0f}"
            layers = lengths.get(cell["net"], {})
            row += "  " + " ".join(f"{layer.replace('Metal', 'M')}:{length:.0f}" for layer, length in sorted(layers.items()))
            print(row)

    # One sink's clock path
    for pin in arguments.sink:
        pin = plain(pin)
        if pin not in last["sinks"]:
            fail(f"no sink {pin}")
        print()
        print(f"Clock path of {pin}: per stage master, wire delay into the cell, cell delay, output arrival, "
              "wire load (fF); routed length by layer (um)")
        chain = []
        step = last["sinks"][pin]["parent"]
        while step != "root":
            chain.append(step)
            step = last["cells"][step]["parent"]
        for name in reversed(chain):
            row = f"{name[:40]:40}"
            for stage in stages:
                cells = stage["cells"]
                cell = cells.get(name)
                if cell is None:
                    row += f"{'-':>38}"
                    continue
                parent = cells.get(cell["parent"])
                wire_delay = cell["in"] - (parent["out"] if parent else 0.0)
                load = stage["wires"].get(cell["net"], (0.0, 0.0))[0]
                row += f"  {cell['master'][:13]:>13} {wire_delay:.3f} {cell['out'] - cell['in']:.3f} " \
                       f"{cell['out']:.3f} {load:5.1f}"
            layers = lengths.get(last["cells"][name]["net"], {})
            row += "  " + " ".join(f"{layer.replace('Metal', 'M')}:{length:.0f}" for layer, length in sorted(layers.items()))
            print(row)
        row = f"{'sink':40}"
        for stage in stages:
            sink = stage["sinks"].get(pin)
            row += f"  {sink['in']:.3f} slew {sink['in_slew']:.3f}{'':>22}" if sink else f"{'-':>38}"
        print(row)

    # Wire capacitance per um of clock nets that run mostly on one layer
    if lengths and last["wires"]:
        print()
        print(f"Wire load per um of the {last['name']} clock nets that run 90% or more on one layer, "
              "against the other stages' estimates of the same nets (fF/um, slow corner)")
        per_layer = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0]))
        for net, layers in lengths.items():
            total = sum(layers.values())
            if total < 20.0:
                continue
            layer, length = max(layers.items(), key=lambda item: item[1])
            if length < 0.9 * total:
                continue
            for stage in stages:
                if net in stage["wires"]:
                    entry = per_layer[layer][stage["name"]]
                    entry[0] += stage["wires"][net][0]
                    entry[1] += total
                    entry[2] += 1
        print(f"{'layer':8}" + "".join(f"{name:>22}" for name in names))
        for layer in sorted(per_layer):
            row = f"{layer:8}"
            for name in names:
                capacitance, length, count = per_layer[layer][name]
                row += f"{capacitance / length:12.3f} ({count:4d} nets)" if count else f"{'-':>22}"
            print(row)

        # Fit a load per um on each layer to every clock net of 10 um or more
        layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
        print()
        print(f"Wire load per um by layer, fitted over the {last['name']} clock nets of 10 um or more "
              "against their routed lengths (fF/um, slow corner), and the sum of their wire loads (pF)")
        print(f"{'nets':8}{'count':>6}{'stage':>8}" + "".join(f"{layer:>9}" for layer in layers) + f"{'sum':>9}")
        for kind in ("leaf", "inner"):
            members = [cell["net"] for cell in last["cells"].values() if cell["net"] in lengths
                       and sum(lengths[cell["net"]].values()) >= 10.0 and (cell["registers"] > 0) == (kind == "leaf")]
            for stage in stages:
                present = [net for net in members if net in stage["wires"]]
                if not present:
                    continue
                rows = [[lengths[net].get(layer, 0.0) for layer in layers] for net in present]
                used = [index for index in range(len(layers)) if sum(row[index] for row in rows) > 1000.0]
                fit = least_squares([[row[index] for index in used] for row in rows],
                                    [stage["wires"][net][0] for net in present])
                fitted = dict(zip(used, fit)) if fit else {}
                cells = "".join(f"{fitted[index]:9.3f}" if index in fitted else f"{'-':>9}" for index in range(len(layers)))
                total = sum(stage["wires"][net][0] for net in present) / 1000.0
                print(f"{kind:8}{len(present):6d}{stage['name']:>8}{cells}{total:9.2f}")
        print(f"{'length':8}{'':6}{'um':>8}" + "".join(
            f"{sum(lengths[cell['net']].get(layer, 0.0) for cell in last['cells'].values() if cell['net'] in lengths and sum(lengths[cell['net']].values()) >= 10.0):9.0f}"
            for layer in layers))


if __name__ == "__main__":
    main()
