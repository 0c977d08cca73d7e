#!/usr/bin/env python3
"""Path excerpts"""
import pathlib
import sys

# Copy the worst setup and hold path of every mode and corner from a
# sign-off run's timing reports into one text file
timing = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])
title = sys.argv[3]

sections = []
for mode in ("func", "shift"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for check in ("setup", "hold"):
            report = timing / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"path_excerpts: {report} is missing")
            lines = report.read_text().splitlines()
            start = next((i for i, line in enumerate(lines) if line.startswith("Startpoint:")), None)
            end = next((i for i, line in enumerate(lines) if "slack (" in line), None)
            if start is None or end is None or end < start:
                sys.exit(f"path_excerpts: no complete path in {report}")
            print(f"path_excerpts: {mode} {corner} {check}: {lines[end].strip()}")
            sections.append(f"== {check}, mode {mode}, corner {corner}\n" + "\n".join(lines[start:end + 1]))

output.write_text(f"{title}\nWritten by flow/path_excerpts.py from sign-off's timing reports.\n\n" + "\n\n".join(sections) + "\n")
