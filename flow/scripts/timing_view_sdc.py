#!/usr/bin/env python3
"""Timing view copy of an SDC"""

import argparse
import re
import sys
from pathlib import Path

# The one driving cell command on every input, clocks included
DRIVE_ALL = re.compile(r"^(set_driving_cell\s.*)\[all_inputs\](\s*)$", re.MULTILINE)
DRIVE = re.compile(r"^\s*set_driving_cell\s.*$", re.MULTILINE)
CLOCK_PORT = re.compile(r"^\s*create_clock\s.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(
        description="Copy an SDC with the clock ports left out of its driving cell, "
        "for a session that writes a timing model")
    parser.add_argument("sdc", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.sdc.read_text()
    matches = DRIVE_ALL.findall(text)
    if len(matches) != 1:
        print(f"timing_view_sdc: {len(matches)} set_driving_cell commands on [all_inputs] "
              f"in {args.sdc}, expected exactly one", file=sys.stderr)
        return 1

    # Refuse a clock port driven by name as well
    clocks = CLOCK_PORT.findall(text)
    if not clocks:
        print(f"timing_view_sdc: no create_clock on a port in {args.sdc}", file=sys.stderr)
        return 1
    for line in DRIVE.findall(text):
        named = [port for port in clocks if re.search(rf"(?<!\w){re.escape(port)}(?![\w\[])", line)]
        if named and not DRIVE_ALL.match(line.strip()):
            print(f"timing_view_sdc: clock port {named[0]} driven by name in {args.sdc}: {line.strip()}",
                  file=sys.stderr)
            return 1

    # Keep every other line, so that the copy times as the SDC does
    copy = DRIVE_ALL.sub(r"\1[all_inputs -no_clocks]\2", text)
    header = (f"# Timing view copy of {args.sdc}, written by flow/scripts/timing_view_sdc.py:\n"
              "# the clock ports have no driving cell\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(header + copy)
    print(f"timing_view_sdc: wrote {args.output}, clock ports undriven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
