#!/usr/bin/env python3
"""ECO 2 frozen exceptions and goals"""

import argparse
import os
import sys

BEGIN = "# Exceptions and goals of the edit, written by flow/eco2_frozen.py from make eco2-changes\n"
END = "# End of the exceptions and goals of the edit\n"


def fail(message):
    print(f"eco2_frozen: FAIL {message}")
    sys.exit(1)


def rows(path):
    """The rows of one of eco2-changes' lists, as lists of fields"""
    if not os.path.isfile(path):
        fail(f"{path} is missing (run make eco2-changes first)")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Write the edit's frozen exceptions and goals into a sign-off configuration")
    parser.add_argument("--nets", required=True, help="eco_nets.txt of the edit stage")
    parser.add_argument("--changes", required=True, help="the folder of make eco2-changes")
    parser.add_argument("--config", required=True, help="the configuration, or its part, to rewrite")
    arguments = parser.parse_args()

    nets = {fields[0] for fields in rows(arguments.nets)}
    sinks = [fields[0] for fields in rows(os.path.join(arguments.changes, "clock_sinks_added.txt"))]
    renamed = [(fields[0], fields[1]) for fields in rows(os.path.join(arguments.changes, "cells_renamed.txt"))]
    if not nets or len(sinks) != 1:
        fail(f"the edit lists {len(nets)} nets and adds {len(sinks)} clock sinks, where the ECO adds one")
    print(f"eco2_frozen: {len(nets)} nets, clock sink {sinks[0]}, {len(renamed)} cells renamed in place")

    # Sign-off takes a cell renamed in place as one removed and one added,
    # and prints both names in placement and clock_tree
    names = sorted(set(sinks) | {old for old, new in renamed})
    quoted = ", ".join(f'"{name}"' for name in names)
    reason = f"{sinks[0]} is the clock tree's one added sink, the spare flop that holds gap_fill on a clk_core leaf net"
    if renamed:
        reason += "; " + ", ".join(f"{old} took the name {new} in place" for old, new in renamed)
    block = [BEGIN, f"except = [{quoted}]\n", f'reason = "{reason}"\n',
             "\n", "[[goal]]\n", 'figure = "cells_added"\n', f"max = {len(renamed)}\n",
             "\n", "[[goal]]\n", 'figure = "cells_removed"\n', f"max = {len(renamed)}\n",
             "\n", "[[goal]]\n", 'figure = "nets_rerouted"\n', f"min = {len(nets)}\n", f"max = {len(nets)}\n", END]

    with open(arguments.config) as handle:
        text = handle.read()
    # The block goes between its markers, which stand at the end of the
    # [frozen] table, so that except and reason belong to it
    if BEGIN not in text or END not in text:
        fail(f"{arguments.config} lacks the markers of the block")
    start = text.index(BEGIN)
    text = text[:start] + "".join(block) + text[text.index(END) + len(END):]
    with open(arguments.config, "w") as handle:
        handle.write(text)
    print(f"eco2_frozen: wrote the exceptions and goals into {arguments.config}")


if __name__ == "__main__":
    main()
