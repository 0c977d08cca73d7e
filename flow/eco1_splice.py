#!/usr/bin/env python3
"""ECO 1 routing splice"""

import argparse
import re
import sys


def fail(message):
    print(f"eco1_splice: FAIL {message}")
    sys.exit(1)


def sections(path):
    """The DEF's lines, with the COMPONENTS section and each NETS entry found"""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) (\d+) ;", line)
        if match:
            found[match.group(1)] = index
        match = re.match(r"^END (COMPONENTS|NETS|SPECIALNETS)$", line.rstrip())
        if match:
            found["END " + match.group(1)] = index
    for key in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS"):
        if key not in found:
            fail(f"{path} has no {key} line")
    return lines, found


def net_entries(lines, start, end):
    """Each net's text between the NETS lines, by name"""
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"line outside a net entry: {line.strip()}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"net {current} has no closing ';'")
    return entries, order


def connections(entry):
    """The pins of a net entry, as a set"""
    return set(re.findall(r"\( (\S+) (\S+) \)", entry[0]))


def restore(design_path, start_path, names_path):
    """Give the listed nets of the design's DEF their wiring from the start DEF"""
    with open(names_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    design, design_at = sections(design_path)
    start, start_at = sections(start_path)
    design_nets, design_order = net_entries(design, design_at["NETS"], design_at["END NETS"])
    start_nets, _ = net_entries(start, start_at["NETS"], start_at["END NETS"])
    for name in names:
        if name not in start_nets or name not in design_nets:
            fail(f"net {name} is missing from a DEF")
        if connections(start_nets[name]) != connections(design_nets[name]):
            fail(f"net {name} has other pins than at the start, so its start wiring does not fit")
        design_nets[name] = start_nets[name]
    output = design[:design_at["NETS"] + 1]
    for name in design_order:
        output += design_nets[name]
    output += design[design_at["END NETS"]:]
    with open(design_path, "w") as handle:
        handle.writelines(output)
    print(f"eco1_splice: {len(names)} nets given their start wiring back in {design_path}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--restore":
        restore(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    parser = argparse.ArgumentParser(description="Splice the routed nets of a scratch DEF into the design's DEF")
    parser.add_argument("design", help="DEF of the design, with the nets to route unrouted")
    parser.add_argument("scratch", help="DEF of the scratch route")
    parser.add_argument("nets", help="the routed nets, one name a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        routed = [line.strip() for line in handle if line.strip()]
    design, design_at = sections(arguments.design)
    scratch, scratch_at = sections(arguments.scratch)
    design_nets, design_order = net_entries(design, design_at["NETS"], design_at["END NETS"])
    scratch_nets, scratch_order = net_entries(scratch, scratch_at["NETS"], scratch_at["END NETS"])
    print(f"eco1_splice: {len(design_nets)} nets in the design, {len(scratch_nets)} regular nets in the scratch route")

    # Take each routed net's entry from the scratch route
    missing = [name for name in routed if name not in scratch_nets or name not in design_nets]
    if missing:
        fail(f"{len(missing)} routed nets are missing from a DEF, such as {missing[0]}")
    unrouted = [name for name in routed if not any("ROUTED" in line for line in scratch_nets[name])]
    if unrouted:
        fail(f"{len(unrouted)} nets have no wiring in the scratch route, such as {unrouted[0]}")
    for name in routed:
        design_nets[name] = scratch_nets[name]
    extra = [name for name in scratch_order if name not in design_nets]
    if extra:
        fail(f"the scratch route has {len(extra)} nets that the design lacks, such as {extra[0]}")

    # Write the design with the scratch route's components, which hold its diodes
    output = design[:design_at["COMPONENTS"]]
    output += scratch[scratch_at["COMPONENTS"]:scratch_at["END COMPONENTS"] + 1]
    output += design[design_at["END COMPONENTS"] + 1:design_at["NETS"] + 1]
    for name in design_order:
        output += design_nets[name]
    output += design[design_at["END NETS"]:]
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    components = scratch[scratch_at["COMPONENTS"]].split()[1]
    print(f"eco1_splice: {len(routed)} nets spliced, {components} components, written to {arguments.output}")


if __name__ == "__main__":
    main()
