#!/usr/bin/env python3
"""ECO cone comparison"""

import argparse
import hashlib
import json
import random
import re
import subprocess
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
        if not tops:
            tops = [name for name, module in design["modules"].items()
                    if not module.get("attributes", {}).get("blackbox")]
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


def write_core(netlist, module_name, path, all_inputs, common_outputs, extra_outputs=None):
    """The netlist's logic, with every register, macro and port cut into a port"""
    inputs, outputs = core_ports(netlist)
    outputs = {label: bit for label, bit in outputs.items() if label in common_outputs}
    outputs.update(extra_outputs or {})
    unused_inputs = sorted(set(all_inputs) - set(inputs))
    driven_by_input = {bit: label for label, bit in inputs.items()}

    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if not isinstance(bit, int):
            return "1'bx"
        if bit in driven_by_input:
            return escape(driven_by_input[bit])
        return f"{module_name}_n{bit}"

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
            handle.write(f"  wire {module_name}_n{bit};\n")
        # Drive each output through two inverters of its own, so that no
        # other logic reads the output wire. equiv_make joins the two
        # designs' reads of a matched wire, which would make each proof
        # assume every other output's.
        for index, (label, bit) in enumerate(outputs.items()):
            handle.write(f"  wire {module_name}_o{index};\n")
            handle.write(f"  sg13g2_inv_1 {module_name}_oa{index} (.A({net(bit)}), .Y({module_name}_o{index}));\n")
            handle.write(f"  sg13g2_inv_1 {module_name}_ob{index} (.A({module_name}_o{index}), .Y({escape(label)}));\n")
        for index, (name, cell) in enumerate(netlist.cells.items()):
            if netlist.sequential(name):
                continue
            pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in cell["connections"].items())
            handle.write(f"  {cell['type']} {module_name}_c{index} ({pins});\n")
        handle.write("endmodule\n")


class Simulator:
    """Bit-parallel simulation of a netlist's logic from random register, macro and port values"""

    def __init__(self, liberty):
        self.functions = {}
        text = open(liberty).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            start = cell.end()
            following = re.search(r'\n\s*cell\s*\(', text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)', body):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    self.functions[(cell.group(1), pin.group(1))] = compile(expression, cell.group(1), "eval")

    def run(self, netlist, input_values, mask):
        inputs, _ = core_ports(netlist)
        values = {}
        for label, bit in inputs.items():
            values[bit] = input_values[label]

        def value(bit):
            if bit == "0":
                return 0
            if bit == "1":
                return mask
            if not isinstance(bit, int):
                return 0
            if bit in values:
                return values[bit]
            stack = [bit]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = netlist.driver.get(current)
                if source is None or source[0] != "cell" or netlist.sequential(source[1]):
                    values[current] = 0
                    stack.pop()
                    continue
                cell = netlist.cells[source[1]]
                pending = [bits[0] for pin, bits in cell["connections"].items()
                           if cell["port_directions"][pin] == "input" and isinstance(bits[0], int) and bits[0] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                arguments = {pin: (mask if bits[0] == "1" else 0 if not isinstance(bits[0], int) else values[bits[0]])
                             for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"}
                function = self.functions.get((cell["type"], source[2]))
                if function is None:
                    fail(f"no Liberty function for {cell['type']} pin {source[2]}")
                values[current] = eval(function, {}, arguments) & mask
                stack.pop()
            return values[bit]

        return value


BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")


def db_name(name):
    """A netlist name as the database spells it"""
    return name.replace("[", "\\[").replace("]", "\\]")


def plan(old, new, final, changed, added, path, proven):
    """The database edits that give the changed endpoints the new netlist's cones"""
    print("eco_cones: hashing the old netlist's nets")
    old_by_signature = {}
    for bit in old.driver:
        old_by_signature.setdefault(old.signature(bit), bit)
    final_net = {}
    for name, cell in final.cells.items():
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                final_net[(name, pin)] = bits[0]
    final_loads = {}
    for name, cell in final.cells.items():
        if cell["type"] == "sg13g2_antennanp":
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for bit in bits:
                    final_loads.setdefault(bit, []).append((name, pin))

    def final_bit_name(bit):
        return final.bit_name.get(bit, f"<unnamed {bit}>")

    def existing(bit):
        """The database net with the function of a new netlist bit, if there is one"""
        source = new.driver.get(bit)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1])
        if new.sequential(source[1]):
            if source[1] in final.cells:
                return ("net", final_bit_name(final_net[(source[1], source[2])]))
            return None
        match = proven.get(bit, old_by_signature.get(new.signature(bit)))
        if match is None:
            return None
        old_source = old.driver[match]
        if old_source[0] == "port":
            return ("port", old_source[1])
        key = (old_source[1], old_source[2])
        if key in final_net:
            return ("net", final_bit_name(final_net[key]))
        return None

    cells = []
    nets = {}
    connections = []

    def net_for(bit):
        """The database net that carries a new netlist bit, creating cells as needed"""
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in nets:
            return nets[bit]
        found = existing(bit)
        if found is not None:
            nets[bit] = found
            return found
        source = new.driver.get(bit)
        if source is None or source[0] != "cell":
            fail(f"new netlist bit {bit} ({new.bit_name.get(bit)}) has no driver to copy")
        if new.sequential(source[1]):
            result = ("new", f"eco1_net_{len(nets)}_q")
            nets[bit] = result
            connections.append((f"reg:{source[1]}", source[2], result))
            return result
        cell = new.cells[source[1]]
        if cell["type"].startswith(BUFFER_PREFIXES):
            result = net_for(cell["connections"]["A"][0])
            nets[bit] = result
            return result
        index = len(cells)
        result = ("new", f"eco1_net_{index}")
        nets[bit] = result
        name = f"eco1_cell_{index}"
        cells.append((name, cell["type"], source[1]))
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                connections.append((name, pin, net_for(bits[0])))
            elif pin == source[2]:
                connections.append((name, pin, result))
        return result

    # Find where each changed endpoint is driven in the database
    endpoint_edits = []
    for point in changed:
        instance, pin = point.split("/")
        pin_name = pin
        new_bit = new.endpoints()[point]
        target = net_for(new_bit)
        pin_base, _, index = pin_name.partition("[")
        key_pin = pin_name if (instance, pin_name) in final_net else pin_base
        if instance not in final.cells:
            fail(f"endpoint {point} has no instance in the final netlist")
        connections_of = final.cells[instance]["connections"]
        bits = connections_of.get(pin_base)
        if bits is None:
            fail(f"endpoint {point}: the final netlist's {instance} has no pin {pin_base}")
        bit = bits[int(index.rstrip("]"))] if index else bits[0]
        head = (instance, pin_name)
        while True:
            source = final.driver.get(bit)
            if source is None or source[0] != "cell":
                break
            driver = final.cells[source[1]]
            if not driver["type"].startswith(BUFFER_PREFIXES) or source[1] in old.cells:
                break
            if len(final_loads.get(bit, [])) != 1:
                break
            head = (source[1], "A")
            bit = driver["connections"]["A"][0]
        endpoint_edits.append((point, head, target))

    # Cones of the added registers
    added_cells = []
    for point in added:
        instance, pin = point.split("/")
        if instance not in [entry[0] for entry in added_cells]:
            added_cells.append((instance, new.cells[instance]["type"]))
        if pin == "CLK":
            continue
        connections.append((f"reg:{instance}", pin, net_for(new.endpoints()[point])))

    def token(net):
        kind, value = net
        return f"net:{db_name(value)}" if kind == "net" else f"{kind}:{value}"

    with open(path, "w") as handle:
        handle.write("# ECO 1 database edits, written by flow/eco_cones.py\n")
        for instance, master in added_cells:
            handle.write(f"register {db_name(instance)} {master}\n")
        for name, master, source in cells:
            handle.write(f"cell {name} {master} {db_name(source)}\n")
        for name, pin, net in connections:
            if name.startswith("reg:"):
                handle.write(f"connect {db_name(name[4:])} {pin} {token(net)}\n")
            else:
                handle.write(f"connect {name} {pin} {token(net)}\n")
        for point, (instance, pin), net in endpoint_edits:
            handle.write(f"endpoint {db_name(instance)} {pin} {token(net)} {db_name(point)}\n")
    print(f"eco_cones: {len(added_cells)} registers and {len(cells)} cells to add, "
          f"{len(endpoint_edits)} endpoints to drive again")
    return cells, added_cells, endpoint_edits


def main():
    parser = argparse.ArgumentParser(description="Database edits that give a netlist's changed cones to a layout")
    parser.add_argument("old", help="release netlist from synthesis, as Yosys JSON")
    parser.add_argument("new", help="patched netlist from synthesis, as Yosys JSON")
    parser.add_argument("final", help="the layout's netlist, as Yosys JSON")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="folder for the cores, the proof log and the edits")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    final = Netlist(arguments.final)

    # Prove each common endpoint's cone equal, with registers, macros and ports cut
    old_inputs, old_outputs = core_ports(old)
    new_inputs, new_outputs = core_ports(new)
    inputs = set(old_inputs) | set(new_inputs)
    common = set(old_outputs) & set(new_outputs)
    removed = sorted(set(old_outputs) - set(new_outputs))
    added = sorted(set(new_outputs) - set(old_outputs))
    if removed:
        fail(f"{len(removed)} endpoints of the old netlist are gone, such as {removed[0]}; removing registers is not handled")
    write_core(old, "gold", f"{arguments.out}/old_core.v", inputs, common)
    write_core(new, "gate", f"{arguments.out}/new_core.v", inputs, common)
    print(f"eco_cones: proving {len(common)} endpoints equal")
    script = (f"read_liberty -ignore_miss_func {arguments.liberty}; "
              f"read_verilog {arguments.out}/old_core.v {arguments.out}/new_core.v; flatten; opt_clean; "
              "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status")
    with open(f"{arguments.out}/equiv.log", "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys stopped (see {arguments.out}/equiv.log)")
    text = open(f"{arguments.out}/equiv.log").read()
    total = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not total or int(total.group(1)) != len(common):
        fail(f"no equiv_status count for {len(common)} endpoints in {arguments.out}/equiv.log")
    changed = sorted(set(re.findall(r"Trying to prove \$equiv for \\(\S+):ezsat\s+failed", text)))
    if len(changed) != int(total.group(3)):
        fail(f"equiv_status gives {total.group(3)} unproven endpoints, the log names {len(changed)}")
    for point in changed:
        if point not in common:
            fail(f"unproven endpoint {point} is not one of the netlists' endpoints")
    print(f"eco_cones: {total.group(2)} endpoints proven equal, {len(changed)} changed, {len(added)} added")
    with open(f"{arguments.out}/endpoints.txt", "w") as handle:
        for point in changed:
            handle.write(f"changed {point}\n")
        for point in added:
            handle.write(f"added {point}\n")

    # Simulate both netlists from the same random values, with three
    # densities of ones, to find old nets that may carry a new cone's nets
    print("eco_cones: simulating both netlists")
    width = 3072
    mask = (1 << width) - 1
    generator = random.Random(1)
    values = {}
    for label in sorted(inputs):
        word = 0
        for start, count, density in ((0, 1024, 0.5), (1024, 1024, 0.2), (2048, 1024, 0.8)):
            for position in range(start, start + count):
                if generator.random() < density:
                    word |= 1 << position
        values[label] = word
    simulator = Simulator(arguments.liberty)
    old_value = simulator.run(old, values, mask)
    new_value = simulator.run(new, values, mask)
    new_points = new.endpoints()
    cone = set()
    for point in changed + added:
        new.cone(new_points[point], cone)
    cone_bits = sorted({bit for name in cone for pin, bits in new.cells[name]["connections"].items()
                        if new.cells[name]["port_directions"][pin] == "output" for bit in bits if isinstance(bit, int)})
    final_drivers = {(source[1], source[2]) for source in final.driver.values() if source[0] == "cell"}
    old_by_value = {}
    for bit, source in old.driver.items():
        if source[0] == "cell" and (source[1], source[2]) in final_drivers:
            old_by_value.setdefault(old_value(bit), []).append(bit)
    candidates = []
    for bit in cone_bits:
        vector = new_value(bit)
        if vector in (0, mask):
            continue
        for old_bit in old_by_value.get(vector, [])[:3]:
            candidates.append((bit, old_bit))
    print(f"eco_cones: {len(cone_bits)} nets in the new cones, {len(candidates)} candidate matches to prove")

    # Prove the candidates
    write_core(old, "gold", f"{arguments.out}/old_match.v", inputs, set(),
               {f"match:{index}": pair[1] for index, pair in enumerate(candidates)})
    write_core(new, "gate", f"{arguments.out}/new_match.v", inputs, set(),
               {f"match:{index}": pair[0] for index, pair in enumerate(candidates)})
    script = (f"read_liberty -ignore_miss_func {arguments.liberty}; "
              f"read_verilog {arguments.out}/old_match.v {arguments.out}/new_match.v; flatten; opt_clean; "
              "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status")
    with open(f"{arguments.out}/match.log", "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys stopped (see {arguments.out}/match.log)")
    text = open(f"{arguments.out}/match.log").read()
    total = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", text)
    if candidates and (not total or int(total.group(1)) != len(candidates)):
        fail(f"no equiv_status count for {len(candidates)} candidates in {arguments.out}/match.log")
    failed = set(int(index) for index in re.findall(r"Trying to prove \$equiv for \\match:(\d+):ezsat\s+failed", text))
    proven = {}
    for index, (bit, old_bit) in enumerate(candidates):
        if index not in failed and bit not in proven:
            proven[bit] = old_bit
    print(f"eco_cones: {len(proven)} new nets proven equal to old ones")

    plan(old, new, final, changed, added, f"{arguments.out}/edits.txt", proven)


if __name__ == "__main__":
    main()
