#!/usr/bin/env python3
# Path excerpts

import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = {"setup": "max", "hold": "min"}

TABLE_HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
TABLE_ROW = re.compile(r"^\s*-?\d+(\.\d+)?(\s+-?\d+(\.\d+)?)*\s+\S.*$")
RULE = re.compile(r"^-{10,}$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
BORROW_ROW = re.compile(r"^\S.*\s(-?\d+\.\d+)$")
END_PIN = re.compile(r"\s[\^v] (\S+)")


class Unparsed(Exception):
    pass


def say(message):
    print(f"path_excerpts: {message}", flush=True)


def read_paths(report, path_type):
    lines = report.read_text().splitlines()
    paths = []
    number = 0

    def fail(message):
        raise Unparsed(f"{report}:{number + 1}: {message}")

    def take(prefix):
        nonlocal number
        if number >= len(lines) or not lines[number].startswith(prefix):
            fail(f"expected '{prefix}', found '{lines[number] if number < len(lines) else 'end of file'}'")
        value = lines[number][len(prefix):].strip()
        number += 1
        return value

    def take_note():
        nonlocal number
        if number < len(lines) and re.match(r"^\s+\(.*\)$", lines[number]):
            number += 1

    while number < len(lines):
        line = lines[number]

        # skip blank lines and timer warnings between paths
        if not line.strip() or line.startswith("[WARNING "):
            number += 1
            continue

        # read a time borrowing table after a latch path
        if line == "Time Borrowing Information":
            if not paths:
                fail("time borrowing table before any path")
            number += 1
            while number < len(lines) and lines[number].strip():
                if not (RULE.match(lines[number]) or BORROW_ROW.match(lines[number])):
                    fail(f"unparsed line in the time borrowing table: '{lines[number]}'")
                number += 1
            continue

        # read the path's heading
        first = number
        take("Startpoint:")
        take_note()
        take("Endpoint:")
        take_note()
        group = take("Path Group:")
        kind = take("Path Type:")
        if kind != path_type:
            number -= 1
            fail(f"path type {kind} in a report of {path_type} paths")

        # read the table up to the slack line
        while number < len(lines) and not lines[number].strip():
            number += 1
        if number >= len(lines) or not TABLE_HEADER.match(lines[number]):
            fail("expected the path table's header")
        number += 1
        slack = None
        end_pin = None
        while number < len(lines):
            line = lines[number]
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                break
            if line.strip() and not (RULE.match(line) or TABLE_ROW.match(line)):
                fail(f"unparsed line in the path table: '{line}'")
            if end_pin is None and line.endswith("data arrival time"):
                match = END_PIN.search(lines[number - 1])
                if not match:
                    fail("no endpoint pin above the data arrival time")
                end_pin = match.group(1)
            number += 1
        if slack is None or end_pin is None:
            number = first
            fail("the path ends without a data arrival time or slack line")
        number += 1

        paths.append({
            "end_pin": end_pin,
            "group": group,
            "slack": slack,
            "text": lines[first:number],
        })

    if not paths:
        raise Unparsed(f"{report}: no path found")
    return paths


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: path_excerpts.py TIMING_DIR OUTPUT TITLE")
    timing = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    title = sys.argv[3]

    # check that every report is there
    reports = [(mode, corner, check, timing / mode / corner / f"{check}.rpt")
               for mode in MODES for corner in CORNERS for check in CHECKS]
    missing = [str(report) for *_, report in reports if not report.is_file()]
    if missing:
        sys.exit("path_excerpts: FAIL, missing report: " + ", ".join(missing))

    # pick the worst path of each report over all its groups
    rows = []
    sections = []
    for mode, corner, check, report in reports:
        try:
            paths = read_paths(report, CHECKS[check])
        except Unparsed as error:
            sys.exit(f"path_excerpts: FAIL, cannot parse {error}")
        worst = min(paths, key=lambda path: path["slack"])
        groups = sorted({path["group"] for path in paths})
        say(f"{mode} {corner} {check}: {worst['slack']:+.4f} ns in group {worst['group']} "
            f"({len(paths)} paths in groups {', '.join(groups)})")
        rows.append(f"{check:<6} {mode:<6} {corner:<16} {worst['slack']:+9.4f}  {worst['group']:<14} {worst['end_pin']}")
        sections.append(f"== {check}, mode {mode}, corner {corner}, group {worst['group']}, "
                        f"slack {worst['slack']:+.4f} ns\n" + "\n".join(worst["text"]))

    # write the summary and the excerpts
    summary = "\n".join([
        f"{'check':<6} {'mode':<6} {'corner':<16} {'slack ns':>9}  {'group':<14} endpoint pin",
        *rows,
    ])
    output.write_text(
        f"{title}\n"
        f"Written by flow/path_excerpts.py from sign-off's timing reports in {timing}.\n"
        f"Each excerpt is the path with the least slack over all path groups of its report.\n\n"
        f"{summary}\n\n" + "\n\n".join(sections) + "\n")
    say(f"wrote {output}")


main()
