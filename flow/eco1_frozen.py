#!/usr/bin/env python3
"""ECO 1 frozen table"""

import argparse
import re
import sys

BEGIN = "# Frozen start, written by flow/eco1_frozen.py from the ECO's edit records\n"
END = "# End of the frozen start\n"


def fail(message):
    print(f"eco1_frozen: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table and goals of the ECO level")
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the edit stage")
    parser.add_argument("--nets", required=True, help="eco_nets.txt of the edit stage")
    parser.add_argument("--config", required=True, help="the sign-off configuration to rewrite")
    arguments = parser.parse_args()

    # Read the added registers and the removed cells
    added_registers = []
    removed = []
    with open(arguments.cells) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "added" and len(fields) == 5:
                if "$_" in fields[1]:
                    added_registers.append(fields[1])
            elif fields[0] == "removed" and len(fields) == 3:
                removed.append(fields[1])
            else:
                fail(f"unparsed line in {arguments.cells}: {line.strip()}")
    changed = 0
    leaves = 0
    with open(arguments.nets) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("changed", "clock_leaf"):
                fail(f"unparsed line in {arguments.nets}: {line.strip()}")
            if fields[0] == "changed":
                changed += 1
            else:
                leaves += 1
    if not added_registers or not removed or not changed:
        fail("the edit records name no added register, removed cell or changed net")
    print(f"eco1_frozen: {len(added_registers)} added registers, {len(removed)} removed cells, "
          f"{changed} changed nets, {leaves} clock leaf nets")

    # Write the table between its markers
    names = sorted(set(added_registers) | set(removed))
    table = [BEGIN, "[frozen]\n", 'start = "build/flow/6_final.odb"\n',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n', "except = [\n"]
    table += [f'  "{name.replace(chr(92), chr(92) * 2)}",\n' for name in names]
    table += ["]\n",
              f'reason = "the ECO adds {len(added_registers)} registers, IDLE_CODE and its frame copy, whose '
              f'clock pins join existing leaf nets (clock_tree), and removes the {len(removed)} cells of the '
              'changed cones that nothing reads any more, with their diodes (placement)"\n',
              "\n", "# No start cell moves\n", "[[goal]]\n", 'figure = "cells_moved"\n', "max = 0\n",
              "\n", f"# Nets rerouted at most twice the {changed} nets whose pins the patch changed\n",
              "[[goal]]\n", 'figure = "nets_rerouted"\n', f"max = {2 * changed}\n", END]
    text = open(arguments.config).read()
    if BEGIN in text:
        if END not in text:
            fail(f"{arguments.config} has the start marker without the end marker")
        start = text.index(BEGIN)
        text = text[:start] + "".join(table) + text[text.index(END) + len(END):]
    else:
        text = text.rstrip("\n") + "\n\n" + "".join(table)
    with open(arguments.config, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
