#!/usr/bin/env python3
"""ECO 2 routing splice"""

import argparse
import re
import sys


def fail(message):
    print(f"eco2_splice: FAIL {message}")
    sys.exit(1)


def sections(path):
    """The DEF's lines, with the index of each section's first and last line"""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) (\d+) ;", line)
        if match:
            found[match.group(1)] = index
        match = re.match(r"^END (COMPONENTS|NETS|SPECIALNETS|PINS)$", line.rstrip())
        if match:
            found["END " + match.group(1)] = index
    for key in ("COMPONENTS", "END COMPONENTS", "PINS", "END PINS", "NETS", "END NETS"):
        if key not in found:
            fail(f"{path} has no {key} line")
    return lines, found


def net_entries(lines, start, end):
    """Each net's text between the NETS lines, by name, and their order"""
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
    """The pins of a net entry, up to its first routing statement"""
    text = "".join(entry)
    text = re.split(r"\s\+ [A-Z]", text)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets of a scratch DEF into the design's DEF")
    parser.add_argument("design", help="DEF of the edited design, with the nets to route unrouted")
    parser.add_argument("scratch", help="DEF of the scratch route")
    parser.add_argument("nets", help="the routed nets, one name a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        routed = [line.strip() for line in handle if line.strip()]
    design, design_at = sections(arguments.design)
    scratch, scratch_at = sections(arguments.scratch)
    design_nets, design_order = net_entries(design, design_at["NETS"], design_at["END NETS"])
    scratch_nets, _ = net_entries(scratch, scratch_at["NETS"], scratch_at["END NETS"])
    print(f"eco2_splice: {len(design_nets)} nets in the design, {len(scratch_nets)} regular nets in the scratch route")

    # The scratch route may change wiring only: its cells and ports must be
    # exactly the design's, with no diode or other cell added
    for section in ("COMPONENTS", "PINS"):
        ours = design[design_at[section]:design_at["END " + section] + 1]
        theirs = scratch[scratch_at[section]:scratch_at["END " + section] + 1]
        if ours != theirs:
            changed = sum(1 for mine, other in zip(ours, theirs) if mine != other) + abs(len(ours) - len(theirs))
            fail(f"the scratch route's {section} differ from the design's in {changed} lines")

    # Take each routed net's entry from the scratch route
    missing = [name for name in routed if name not in scratch_nets or name not in design_nets]
    if missing:
        fail(f"{len(missing)} routed nets are missing from a DEF, such as {missing[0]}")
    unrouted = [name for name in routed if not any("ROUTED" in line for line in scratch_nets[name])]
    if unrouted:
        fail(f"{len(unrouted)} nets have no wiring in the scratch route, such as {unrouted[0]}")
    moved = [name for name in routed if connections(scratch_nets[name]) != connections(design_nets[name])]
    if moved:
        fail(f"{len(moved)} nets have other pins in the scratch route, such as {moved[0]}")
    already = [name for name in routed if any("ROUTED" in line for line in design_nets[name])]
    if already:
        fail(f"{len(already)} nets to route still have wiring in the design's DEF, such as {already[0]}")
    for name in routed:
        design_nets[name] = scratch_nets[name]

    output = design[:design_at["NETS"] + 1]
    for name in design_order:
        output += design_nets[name]
    output += design[design_at["END NETS"]:]
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"eco2_splice: {len(routed)} nets spliced, every other line as in {arguments.design}, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
