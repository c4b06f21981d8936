#!/usr/bin/env python3
"""Least delay outside of the crossbar's spread channel inputs.

The top spreads the channels of banks 0 and 1 from the banks' pins to the
switch slices' columns on the crossbar's north edge, so each of those inputs
has a top wire of its own length. Its least delay is at least the distributed
RC delay of a straight wire between the two pins on the top layer with the
smallest resistance-capacitance product, taken at the early derate. This
script writes that delay, in whole picoseconds, as extra least input delay of
each port into the generated block of the crossbar's functional SDC, or checks
that the block there is current.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BEGIN = "# Spread inputs: begin of the block that scripts/spread_hold_budget.py writes; do not edit"
END = "# Spread inputs: end of the generated block"

# Kit RC per layer (kOhm/um, fF/um) of the layers that the top routes the
# spread on, so that r * c is in ps/um2
LAYER_RC = {"M4": (2.03083e-02, 1.89434e-01), "M5": (1.93005e-02, 1.71593e-01),
            "M6": (1.18619e-02, 1.76146e-01), "M7": (1.25311e-02, 1.47030e-01)}
# 50% point of a distributed RC line
DISTRIBUTED = 0.38
EARLY_DERATE = 0.95
BASE_PS = 23
WIDTHS = {"valid": 1, "stale": 1, "group": 3, "lane": 2, "tag": 4, "data": 256}


def lef_pins(path):
    """Pin centres of a block's LEF, in um from its origin."""
    text = Path(path).read_text()
    pins = {}
    pattern = re.compile(r"PIN (\S+)\s*\n((?:(?!END \1).)*?)LAYER \S+ ;\s*RECT\s+"
                         r"([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", re.S)
    for match in pattern.finditer(text):
        x0, y0, x1, y1 = (float(value) for value in match.group(3, 4, 5, 6))
        pins[match.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        sys.exit(f"spread budget: no pins read from {path}")
    return pins


def placements(def_path):
    """Origins in um of the partitions in the top's DEF, by instance name."""
    text = Path(def_path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for match in re.finditer(r"-\s+(u_bank[0-3]|u_xbar)\s+(hos_bank|hos_xbar)\s+\+\s+(?:FIRM|FIXED|PLACED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text):
        found[match.group(1)] = (int(match.group(3)) / unit, int(match.group(4)) / unit)
    missing = {"u_bank0", "u_bank1", "u_xbar"} - found.keys()
    if missing:
        sys.exit(f"spread budget: {', '.join(sorted(missing))} not placed in R0 in {def_path}")
    return found


def budgets(bank_lef, xbar_lef, top_def):
    bank = lef_pins(bank_lef)
    xbar = lef_pins(xbar_lef)
    places = placements(top_def)
    rc = min(r * c for r, c in LAYER_RC.values())
    extra = {}
    for name, (x, y) in xbar.items():
        match = re.fullmatch(r"in_(\w+)\[(\d+)\]", name)
        if not match or match.group(1) not in WIDTHS:
            continue
        field, bit = match.group(1), int(match.group(2))
        width = WIDTHS[field]
        channel = bit // width
        if channel > 3:
            continue
        bank_name = f"channel_{field}[{(channel % 2) * width + bit % width}]"
        if bank_name not in bank:
            sys.exit(f"spread budget: no pin {bank_name} in {bank_lef}")
        bank_x, bank_y = places[f"u_bank{channel // 2}"]
        xbar_x, xbar_y = places["u_xbar"]
        length = abs(bank_x + bank[bank_name][0] - xbar_x - x) + abs(bank_y + bank[bank_name][1] - xbar_y - y)
        extra[name] = int(DISTRIBUTED * rc * length * length * EARLY_DERATE), length
    if len(extra) != 4 * sum(WIDTHS.values()):
        sys.exit(f"spread budget: {len(extra)} spread inputs found, {4 * sum(WIDTHS.values())} expected")
    return extra


def block(extra):
    groups = defaultdict(list)
    for name, (delay, _) in extra.items():
        if delay >= 1:
            groups[delay].append(name)
    longest = max(length for _, length in extra.values())
    lines = [BEGIN,
             f"# {len(extra)} inputs of channels 0 to 3, the longest {longest:.1f} um between pins; "
             f"{sum(len(ports) for ports in groups.values())} of them take more than the base",
             ]
    key = lambda port: (port.split("[")[0], int(port.split("[")[1][:-1]))
    for delay in sorted(groups):
        ports = " ".join(sorted(groups[delay], key=key))
        lines.append(f"set_input_delay {{*}}$outside -min {BASE_PS + delay} [get_ports {{{ports}}}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--xbar-lef", required=True)
    parser.add_argument("--top-def", required=True, help="a placed DEF of the top")
    parser.add_argument("--sdc", required=True, help="the crossbar's functional SDC")
    parser.add_argument("--write", action="store_true", help="write the block instead of checking it")
    options = parser.parse_args()

    text = Path(options.sdc).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        sys.exit(f"spread budget: no generated block in {options.sdc}")
    wanted = block(budgets(options.bank_lef, options.xbar_lef, options.top_def))
    if options.write:
        Path(options.sdc).write_text(pattern.sub(lambda _: wanted, text))
        print(f"spread budget: block written into {options.sdc}")
        return
    if pattern.search(text).group(0) != wanted:
        print(f"FAIL spread budget: the block in {options.sdc} differs from the layout's pin places")
        sys.exit(1)
    print(f"PASS spread budget: the block in {options.sdc} matches the layout's pin places")


if __name__ == "__main__":
    main()
