#!/usr/bin/env python3
"""ECO cone comparison"""

import argparse
import hashlib
import json
import sys

SEQUENTIAL_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_dlhrq", "sg13g2_dllq",
                       "sg13g2_sdfbbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13")


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        print(f"eco_cones: reading {path}")
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top modules")
        module = design["modules"][tops[0]]
        self.cells = module["cells"]
        self.driver = {}
        self.ports = {}
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.bit_name or not net.get("hide_name")):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.bit_name.setdefault(bit, label)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                fail(f"cell {name} ({cell['type']}) has no pin directions; read its Liberty")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin)
        self.memo = {}

    def sequential(self, name):
        return self.cells[name]["type"].startswith(SEQUENTIAL_PREFIXES)

    def signature(self, bit):
        """Hash of the logic cone behind one bit, down to ports, registers and macros"""
        if not isinstance(bit, int):
            return f"const:{bit}"
        if bit in self.memo:
            return self.memo[bit]
        source = self.driver.get(bit)
        if source is None:
            result = "undriven"
        elif source[0] == "port":
            result = f"port:{source[1]}"
        elif self.sequential(source[1]):
            result = f"reg:{source[1]}:{source[2]}"
        else:
            cell = self.cells[source[1]]
            parts = [cell["type"], source[2]]
            for pin in sorted(cell["connections"]):
                if cell["port_directions"][pin] == "input":
                    parts.append(pin + "=" + self.signature(cell["connections"][pin][0]))
            result = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[bit] = result
        return result

    def endpoints(self):
        """Every register, macro and output input bit, by name"""
        points = {}
        for name, cell in self.cells.items():
            if self.sequential(name):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for index, bit in enumerate(bits):
                            points[f"{name}/{pin}" + (f"[{index}]" if len(bits) > 1 else "")] = bit
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                points[f"port:{label}"] = bit
        return points

    def cone(self, bit, seen):
        """The combinational cells behind one bit"""
        stack = [bit]
        while stack:
            current = stack.pop()
            source = self.driver.get(current) if isinstance(current, int) else None
            if source is None or source[0] != "cell" or self.sequential(source[1]) or source[1] in seen:
                continue
            seen.add(source[1])
            cell = self.cells[source[1]]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)
        return seen


def core_ports(netlist):
    """The ports of the logic between registers, macros and ports"""
    inputs = {}
    outputs = {}
    for label, (direction, bit) in netlist.ports.items():
        (inputs if direction == "input" else outputs)[f"port:{label}"] = bit
    for name, cell in netlist.cells.items():
        if netlist.sequential(name):
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = f"{name}/{pin}" + (f"[{index}]" if len(bits) > 1 else "")
                    if cell["port_directions"][pin] == "input":
                        outputs[label] = bit
                    elif isinstance(bit, int):
                        inputs[label] = bit
    return inputs, outputs


def write_core(netlist, module_name, path, all_inputs, common_outputs):
    """The netlist's logic, with every register, macro and port cut into a port"""
    inputs, outputs = core_ports(netlist)
    outputs = {label: bit for label, bit in outputs.items() if label in common_outputs}
    unused_inputs = sorted(set(all_inputs) - set(inputs))
    driven_by_input = {bit: label for label, bit in inputs.items()}

    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if not isinstance(bit, int):
            return "1'bx"
        if bit in driven_by_input:
            return escape(driven_by_input[bit])
        return f"n{bit}"

    def escape(label):
        return "\\" + label.replace(" ", "_") + " "

    with open(path, "w") as handle:
        names = [escape(label) for label in list(inputs) + unused_inputs + list(outputs)]
        handle.write(f"module {module_name} (" + ", ".join(names) + ");\n")
        for label in list(inputs) + unused_inputs:
            handle.write(f"  input {escape(label)};\n")
        for label in outputs:
            handle.write(f"  output {escape(label)};\n")
        wires = set()
        for cell in netlist.cells.values():
            for bits in cell["connections"].values():
                wires.update(bit for bit in bits if isinstance(bit, int) and bit not in driven_by_input)
        for bit in sorted(wires):
            handle.write(f"  wire n{bit};\n")
        for label, bit in outputs.items():
            handle.write(f"  assign {escape(label)} = {net(bit)};\n")
        for index, (name, cell) in enumerate(netlist.cells.items()):
            if netlist.sequential(name):
                continue
            pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in cell["connections"].items())
            handle.write(f"  {cell['type']} c{index} ({pins});\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Cones that differ between two netlists")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    sys.setrecursionlimit(100000)

    # Compare every endpoint's cone
    old_points = old.endpoints()
    new_points = new.endpoints()
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    changed = sorted(point for point in set(old_points) & set(new_points)
                     if old.signature(old_points[point]) != new.signature(new_points[point]))
    print(f"eco_cones: {len(old_points)} endpoints before, {len(new_points)} after")
    print(f"eco_cones: {len(added)} added, {len(removed)} removed, {len(changed)} changed")

    # Collect the cones to copy and those left without a reader
    new_cells = set()
    for point in added + changed:
        new.cone(new_points[point], new_cells)
    kept = set()
    for point in old_points:
        if point not in changed and point not in removed:
            old.cone(old_points[point], kept)
    old_cells = set()
    for point in changed + removed:
        old.cone(old_points[point], old_cells)
    dead = sorted(old_cells - kept)
    print(f"eco_cones: {len(new_cells)} cells in the new cones, {len(dead)} old cells left unread")

    with open(arguments.out, "w") as handle:
        json.dump({"added": added, "removed": removed, "changed": changed,
                   "new_cells": sorted(new_cells), "dead_cells": dead}, handle, indent=1)


if __name__ == "__main__":
    main()
