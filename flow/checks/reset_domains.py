#!/usr/bin/env python3
# Reset-domain crossing check

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# Flop types and their data-side pins
FLOP_PINS = {
    "$dff": ("D",),
    "$dffe": ("D", "EN"),
    "$adff": ("D",),
    "$adffe": ("D", "EN"),
    "$aldff": ("D",),
    "$aldffe": ("D", "EN"),
    "$sdff": ("D", "SRST"),
    "$sdffe": ("D", "SRST", "EN"),
    "$sdffce": ("D", "SRST", "EN"),
    "$dffsr": ("D",),
    "$dffsre": ("D", "EN"),
}
# Single-bit gates left by techmap
GATE = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_$")
# Synchronizer first stages, by declaring file and register
FIRST_STAGES = {"tsi_sync_bit.sv": (r"\.meta$", None), "tsi_reset_sync.sv": (r"\.stages$", 0)}
# Black boxes and their clock pins
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CLOCK_PINS = {"sg13g2_slgcp_1": "CLK", "sg13g2_mux2_2": "A0", SRAMS[0]: "A_CLK", SRAMS[1]: "A_CLK"}

# A path from a flop of one reset into a flop of another can split the
# destination's bits when the source is cleared while the destination is
# clocked, which a zero-delay simulation never shows. A flop's reset is the net
# at its asynchronous clear or load pin after flattening, traced back through
# inverters and buffers, so each reset synchronizer's output is one reset, for
# its assertion and its release alike. The port that clears a synchronizer's
# own stages is another. A pin held inactive by a constant is no reset.
RULE = ("a flop that one asynchronous reset clears feeds, through combinational logic (data, enable or "
        "synchronous-reset inputs), no flop that another asynchronous reset clears, except the first stage "
        "of a synchronizer (meta of tsi_sync_bit, stages[0] of tsi_reset_sync)")


def say(message):
    print(f"reset-domains: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="build/src/rtl")
parser.add_argument("--out", default="build/scripts/reset_domains")
parser.add_argument("--design", default="design.json")
arguments = parser.parse_args()

# Collect the sources and the kit's views
with open(arguments.design) as handle:
    design = json.load(handle)
top = design["top"]
sources = [os.path.join(arguments.rtl, os.path.basename(name)) for name in design["files"]]
missing = [name for name in sources if not os.path.isfile(name)]
if missing:
    fail(f"missing RTL: {' '.join(missing)}")
if "FLOW_HOME" not in os.environ or "PDK_ROOT" not in os.environ:
    fail("FLOW_HOME and PDK_ROOT must be set")
libraries = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
libraries += [os.path.join(os.environ["PDK_ROOT"], f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib")
              for name in SRAMS]
missing = [name for name in libraries if not os.path.isfile(name)]
if missing:
    fail(f"missing library: {' '.join(missing)}")
say(f"RTL from {arguments.rtl}, {len(sources)} files")
say(f"rule: {RULE}")

# Elaborate and flatten with Yosys. The kit cells and SRAMs come in as black
# boxes from their Liberty views. Everything but the flops is broken into
# single-bit gates, so each bit's cone is exact.
os.makedirs(arguments.out, exist_ok=True)
netlist = os.path.join(arguments.out, "netlist.json")
log = os.path.join(arguments.out, "yosys.log")
if os.path.exists(netlist):
    os.remove(netlist)
keep = " ".join(f"-dont_map {kind}" for kind in FLOP_PINS)
script = "; ".join([
    f"read_liberty -lib {' '.join(libraries)}",
    f"read_slang --threads 1 --top {top} {' '.join(sources)}",
    f"hierarchy -check -top {top}",
    "proc",
    "chformal -remove",
    "flatten",
    "memory",
    "opt_clean",
    f"techmap {keep}",
    "opt_clean",
    f"write_json {netlist}",
])
say("elaborating with Yosys")
try:
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
except OSError as error:
    fail(f"Yosys could not be run: {error}")
if result.returncode != 0:
    print(result.stdout + result.stderr)
    fail(f"Yosys stopped with status {result.returncode} (see {log})")
try:
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    module = modules[top]
except (OSError, ValueError, KeyError) as error:
    fail(f"no netlist of {top} in {netlist}: {error}")
blackboxes = {name for name, body in modules.items() if int(body.get("attributes", {}).get("blackbox", "0"), 2)}

# Name each net bit
bit_names = defaultdict(list)
for name, net in module["netnames"].items():
    width = len(net["bits"])
    offset = net.get("offset", 0)
    for position, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            index = offset + (width - 1 - position if net.get("upto") else position)
            bit_names[bit].append((net.get("hide_name", 0), name, index if width > 1 else None))
ports = set(module["ports"])


def bit_name(bit):
    if not isinstance(bit, int):
        return f"constant {bit}"
    candidates = sorted(bit_names.get(bit, []),
                        key=lambda entry: (entry[0], entry[1] not in ports, entry[1].count("."), len(entry[1]), entry[1]))
    if not candidates:
        return f"net {bit}"
    _, name, index = candidates[0]
    return name if index is None else f"{name}[{index}]"


# Find each bit's driver
driver = {}
gates = {}
flops = []
macros = []
for name, port in module["ports"].items():
    if port["direction"] in ("input", "inout"):
        for bit in port["bits"]:
            driver[bit] = ("port", name)
unknown = defaultdict(int)
for name, cell in module["cells"].items():
    kind = cell["type"]
    directions = cell.get("port_directions")
    if directions is None:
        fail(f"cell {name} of type {kind} has no port directions")
    if kind in FLOP_PINS:
        flops.append((name, cell))
        for position, bit in enumerate(cell["connections"]["Q"]):
            driver[bit] = ("flop", (name, position))
    elif GATE.match(kind):
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        inputs = [bit for pin, direction in directions.items() if direction == "input" for bit in cell["connections"][pin]]
        for pin in outputs:
            for bit in cell["connections"][pin]:
                driver[bit] = ("gate", name)
        gates[name] = (kind, inputs)
    elif kind in blackboxes:
        macros.append((name, cell))
        for pin, direction in directions.items():
            if direction != "input":
                for bit in cell["connections"][pin]:
                    driver[bit] = ("macro", name)
    else:
        unknown[kind] += 1
if unknown:
    fail("cells the check does not know: " + ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items())))
if not flops:
    fail("no flops found")


# Trace a reset pin back through inverters and buffers to its root net
def reset_root(bit, active_high):
    while isinstance(bit, int) and driver.get(bit, ("", ""))[0] == "gate" and gates[driver[bit][1]][0] in ("$_NOT_", "$_BUF_"):
        kind, inputs = gates[driver[bit][1]]
        bit = inputs[0]
        active_high ^= kind == "$_NOT_"
    if not isinstance(bit, int):
        if bit not in ("0", "1"):
            return "undefined"
        return None if (bit == "1") != active_high else "held"
    return bit_name(bit)


# Describe every flop bit: name, reset, data pins, first stage or not
def register_name(name, cell):
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    match = re.match(r"^\$memory\\(.*)\$\d+$", name)
    if match:
        return match.group(1)
    return re.sub(r"\[\d+\]$", "", bit_name(cell["connections"]["Q"][0]))


def parameter(cell, key):
    return int(cell["parameters"][key], 2)


flop_bits = []
bit_of = {}
for name, cell in flops:
    kind = cell["type"]
    connections = cell["connections"]
    register = register_name(name, cell)
    source_file = os.path.basename(cell.get("attributes", {}).get("src", "").split(":")[0])
    own = module["netnames"].get(register)
    for position, q in enumerate(connections["Q"]):
        if own and len(own["bits"]) == len(connections["Q"]):
            index = own.get("offset", 0) + (len(connections["Q"]) - 1 - position if own.get("upto") else position)
            label = register if len(connections["Q"]) == 1 else f"{register}[{index}]"
        else:
            index = None
            label = bit_name(q)
        if kind in ("$adff", "$adffe"):
            reset = reset_root(connections["ARST"][0], parameter(cell, "ARST_POLARITY"))
        elif kind in ("$aldff", "$aldffe"):
            reset = reset_root(connections["ALOAD"][0], parameter(cell, "ALOAD_POLARITY"))
            if reset is not None and not isinstance(connections["AD"][position], str):
                fail(f"{label} loads a signal, not a constant, on {reset}")
        elif kind in ("$dffsr", "$dffsre"):
            roots = {reset_root(connections["SET"][position], parameter(cell, "SET_POLARITY")),
                     reset_root(connections["CLR"][position], parameter(cell, "CLR_POLARITY"))} - {None}
            if len(roots) > 1:
                fail(f"{label} has a set and a clear on different nets ({', '.join(sorted(roots))})")
            reset = roots.pop() if roots else None
        else:
            reset = None
        if reset in ("held", "undefined"):
            fail(f"{label} has its asynchronous reset {reset} by a constant")
        data = [connections["D"][position]]
        for pin in FLOP_PINS[kind][1:]:
            data += connections[pin]
        first = False
        if source_file in FIRST_STAGES:
            pattern, wanted = FIRST_STAGES[source_file]
            first = bool(re.search(pattern, register)) and (wanted is None or index == wanted)
        bit_of[(name, position)] = len(flop_bits)
        flop_bits.append({"label": label, "register": register, "reset": reset, "data": data, "first": first})


# Trace each clock pin back to its port, through the gates and the functional
# side of the root muxes
def clock_root(bit):
    while isinstance(bit, int):
        origin = driver.get(bit, ("", ""))
        if origin[0] == "port":
            return origin[1]
        if origin[0] == "gate" and gates[origin[1]][0] in ("$_NOT_", "$_BUF_"):
            bit = gates[origin[1]][1][0]
        elif origin[0] == "macro" and module["cells"][origin[1]]["type"] in CLOCK_PINS:
            cell = module["cells"][origin[1]]
            bit = cell["connections"][CLOCK_PINS[cell["type"]]][0]
        else:
            return bit_name(bit)
    return f"constant {bit}"


clock_of = {}
for name, cell in flops:
    clock_of[register_name(name, cell)] = clock_root(cell["connections"]["CLK"][0])
for name, cell in macros:
    if cell["type"] not in CLOCK_PINS:
        fail(f"{name} is a {cell['type']}, whose clock pin the check does not know")
    clock_of[name] = clock_root(cell["connections"][CLOCK_PINS[cell["type"]]][0])

# Count the flop bits by reset and clock
say(f"{len(flop_bits)} flop bits in {len(flops)} registers, {len(macros)} SRAM and kit cells as black boxes")
by_reset = defaultdict(int)
for flop in flop_bits:
    by_reset[(flop["reset"] or "", clock_of[flop["register"]])] += 1
for (reset, clock), count in sorted(by_reset.items(), key=lambda entry: (entry[0][0] == "", entry[0])):
    say(f"{count:6d} flop bits on {clock} " + (f"cleared by {reset}" if reset else "without a reset"))
if len({flop["reset"] for flop in flop_bits} - {None}) < 2:
    fail("fewer than two asynchronous resets found, so nothing could cross")


# Find the reset-cleared flop bits in each net's fan-in cone. Unreset flops,
# SRAM outputs and ports end a cone.
cones = {}


def cone(start):
    if not isinstance(start, int) or start in cones:
        return cones.get(start, frozenset())
    stack = [start]
    visiting = set()
    while stack:
        bit = stack[-1]
        if bit in cones:
            stack.pop()
            continue
        origin = driver.get(bit)
        if origin is None:
            fail(f"{bit_name(bit)} has no driver, so its cone cannot be traced")
        if origin[0] != "gate":
            found = bit_of[origin[1]] if origin[0] == "flop" else None
            cones[bit] = frozenset([found]) if found is not None and flop_bits[found]["reset"] else frozenset()
            stack.pop()
            continue
        inputs = [inner for inner in gates[origin[1]][1] if isinstance(inner, int)]
        pending = [inner for inner in inputs if inner not in cones]
        if pending and bit not in visiting:
            visiting.add(bit)
            for inner in pending:
                if inner in visiting:
                    fail(f"combinational loop through {bit_name(inner)}")
                stack.append(inner)
            continue
        visiting.discard(bit)
        merged = set()
        for inner in inputs:
            merged |= cones[inner]
        cones[bit] = frozenset(merged)
        stack.pop()
    return cones[start]


# Judge each destination
crossings = defaultdict(set)
allowed = defaultdict(set)
unjudged = defaultdict(set)
unreset_count = 0
for flop in flop_bits:
    read = set()
    for bit in flop["data"]:
        read |= cone(bit)
    if flop["reset"] is None:
        unreset_count += 1
        unjudged[flop["register"]] |= read
        continue
    for source in read:
        origin = flop_bits[source]
        if origin["reset"] == flop["reset"]:
            continue
        pair = (origin["label"], origin["reset"], flop["register"], flop["reset"])
        (allowed if flop["first"] else crossings)[pair].add(flop["label"])
macro_reads = defaultdict(set)
for name, cell in macros:
    for pin, direction in cell["port_directions"].items():
        if direction == "input":
            for bit in cell["connections"][pin]:
                macro_reads[name] |= cone(bit)

# Report the first stages
for (source, source_reset, register, reset), bits in sorted(allowed.items()):
    say(f"first stage   {register} ({reset}) reads {source} ({source_reset})")
say(f"{len(allowed)} crossings into the first stage of a synchronizer")

# Report the destinations that the rule does not judge, by clock and by the
# resets of the flops that they read. Flops without a reset and the SRAM and kit
# cell inputs are counted, and those that read two or more resets are listed.
unreset_registers = {flop["register"] for flop in flop_bits if flop["reset"] is None}
say(f"not judged: {unreset_count} flop bits without a reset, in {len(unreset_registers)} registers, "
    f"and the inputs of {len(macros)} SRAM and kit cells")
destinations = [(register, "no reset", clock_of[register], read) for register, read in unjudged.items()]
destinations += [(name, "black box", clock_of[name], read) for name, read in macro_reads.items()]
groups = defaultdict(int)
mixed = []
for register, kind, clock, read in sorted(destinations):
    resets = sorted({flop_bits[source]["reset"] for source in read})
    groups[(clock, ", ".join(resets) or "no reset-cleared flop")] += 1
    if len(resets) > 1:
        names = sorted({flop_bits[source]["register"] for source in read})
        mixed.append(f"{register} ({kind}, {clock}) reads {', '.join(resets)}: {', '.join(names)}")
for (clock, resets), count in sorted(groups.items()):
    say(f"not judged    {count:4d} on {clock} read {resets}")
for line in mixed:
    say(f"not judged    {line}")
say(f"{len(mixed)} unjudged destinations read sources of two or more resets")

# Report the crossings
for (source, source_reset, register, reset), bits in sorted(crossings.items()):
    say(f"crossing      {source} ({source_reset}) -> {register} ({reset}), {len(bits)} of its bits")
say(f"{len(crossings)} reset-domain crossings")
if crossings:
    say(f"FAIL {len(crossings)} flop pairs cross from one asynchronous reset to another")
    sys.exit(1)
say(f"PASS no reset-domain crossing outside a synchronizer's first stage in {len(flop_bits)} flop bits")
