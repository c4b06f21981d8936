#!/usr/bin/env python3
"""Count the hold cells of a partition's routed layout and hold them to its budget.

Hold repair names every cell it inserts hold<N> (also when setup repair calls
it), and the flow's input delays are input_delay<N>. The count is taken from
the layout itself, because the flow's own repair counts miss the cells that
setup repair inserts for hold and count removed buffers against the added
ones. Port buffers that hold repair turns into delay cells are listed apart:
they stand in every layout and add no cell.
"""

import argparse
import re
import sys

# Statement of work: at most about 1,500 hold cells per bank and 2,500 in the crossbar
LIMITS = {"hos_bank": 1500, "hos_xbar": 2500}
HOLD = re.compile(r"^(hold|input_delay)\d+$")
PORT_DELAY = re.compile(r"^input\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(path):
    """Hold cells by kind and master, and port buffers turned into delay cells."""
    inside = False
    components = 0
    declared = None
    hold = {}
    port_delays = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                match = re.match(r"COMPONENTS\s+(\d+)", line)
                declared = int(match.group(1)) if match else None
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            components += 1
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if HOLD.match(name):
                kind = name.rstrip("0123456789")
                hold[(kind, master)] = hold.get((kind, master), 0) + 1
            elif PORT_DELAY.match(name) and master.startswith("HB"):
                port_delays += 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if components != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} but {components} were read")
    return hold, port_delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF")
    args = parser.parse_args()

    failed = False
    for item in args.defs:
        level, _, path = item.partition("=")
        if level not in LIMITS or not path:
            print(f"FAIL {item}: give LEVEL=DEF with LEVEL one of {', '.join(LIMITS)}")
            failed = True
            continue
        try:
            hold, port_delays = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} hold cells: {error}")
            failed = True
            continue
        total = sum(hold.values())
        for (kind, master), number in sorted(hold.items()):
            print(f"  {level} {kind} {master} {number}")
        print(f"  {level} port buffers turned into delay cells (not counted) {port_delays}")
        verdict = "PASS" if total <= LIMITS[level] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {level} hold cells: {total} against at most {LIMITS[level]} ({path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
