#!/usr/bin/env python3
"""Write the pin order of hos_top from the sizes in rtl/hos_pkg.sv."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SOUTH_LAYER = "M5"
NORTH_LAYER = "M7"


def read_package(path):
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for match in pattern.finditer(path.read_text()):
        name, expression = match.group(1), match.group(2)
        values[name] = eval(expression, {"__builtins__": {}}, dict(values))
    return values


def bus(name, lsb, width):
    return [f"{name}[{lsb + i}]" for i in range(width)]


def build(size):
    rows = []

    def add(side, span, direction, pins):
        layer = SOUTH_LAYER if side == "south" else NORTH_LAYER
        for pin in pins:
            rows.append((side, span, pin, direction, layer))

    # Lane groups, west corner first
    record = size["RECORD_BITS"]
    lane_bits = size["LANE_BITS"]
    tag_bits = size["TAG_BITS"]
    for group in range(size["GROUPS"]):
        span = f"gather{group}"
        add("south", span, "output", bus("gather_valid", group, 1))
        add("south", span, "output", bus("gather_stale", group, 1))
        add("south", span, "output", bus("gather_lane", lane_bits * group, lane_bits))
        add("south", span, "output", bus("gather_tag", tag_bits * group, tag_bits))
        add("south", span, "output", bus("gather_data", record * group, record))

    # Commit lanes
    handle = size["HANDLE_BITS"]
    words = size["WORDS"]
    for lane in range(size["COMMIT_LANES"]):
        span = f"commit{lane}"
        add("south", span, "input", bus("commit_valid", lane, 1))
        add("south", span, "input", bus("commit_update", lane, 1))
        add("south", span, "output", bus("commit_alloc_ready", lane, 1))
        add("south", span, "output", bus("commit_update_ready", lane, 1))
        add("south", span, "input", bus("commit_handle", handle * lane, handle))
        add("south", span, "input", bus("commit_mask", words * lane, words))
        add("south", span, "input", bus("commit_data", record * lane, record))
        add("south", span, "output", bus("commit_resp_valid", lane, 1))
        add("south", span, "output", bus("commit_resp_update", lane, 1))
        add("south", span, "output", bus("commit_resp_handle", handle * lane, handle))

    # Sort lanes
    for lane in range(size["SORT_LANES"]):
        add("south", "sort", "input", bus("sort_valid", lane, 1))
        add("south", "sort", "output", bus("sort_ready", lane, 1))
        add("south", "sort", "input", bus("sort_release", lane, 1))
        add("south", "sort", "input", bus("sort_handle", handle * lane, handle))
        add("south", "sort", "input", bus("sort_lane", lane_bits * lane, lane_bits))
        add("south", "sort", "input", bus("sort_tag", tag_bits * lane, tag_bits))

    # North edge. Each group sits over one of the three channels between the
    # banks, so that its wires can reach the partitions' scan ports and the
    # strip below with repeaters in the channel.
    def scan_pairs(first, count):
        pins = []
        for chain in range(first, first + count):
            pins += [("input", f"scan_in[{chain}]"), ("output", f"scan_out[{chain}]")]
        return pins

    bank_chains = size["BANK_SCAN_CHAINS"]
    xbar_first = size["BANKS"] * bank_chains
    top_first = xbar_first + size["XBAR_SCAN_CHAINS"]
    west = scan_pairs(0, bank_chains) + scan_pairs(xbar_first, size["XBAR_SCAN_CHAINS"]) \
        + scan_pairs(bank_chains, bank_chains)
    for direction, pin in west:
        add("north", "scan_west", direction, [pin])
    for direction, pin in scan_pairs(2 * bank_chains, bank_chains):
        add("north", "scan_middle", direction, [pin])

    node = size["RING_NODE_BITS"]
    address = size["RING_ADDR_BITS"]
    data = size["RING_DATA_BITS"]
    for direction, prefix in (("input", "ring_in"), ("output", "ring_out")):
        add("north", "ring", direction, [f"{prefix}_valid", f"{prefix}_write", f"{prefix}_resp"])
        add("north", "ring", direction, bus(f"{prefix}_node", 0, node))
        add("north", "ring", direction, bus(f"{prefix}_addr", 0, address))
        add("north", "ring", direction, bus(f"{prefix}_data", 0, data))
    add("north", "ring", "input", bus("ring_node_id", 0, node))
    add("north", "control", "input", ["ring_clk", "ring_rst_n", "clk", "rst_n", "scan_clk", "test_mode", "scan_en"])

    east = scan_pairs(top_first, size["TOP_OWN_SCAN_CHAINS"]) + scan_pairs(3 * bank_chains, bank_chains)
    for direction, pin in east:
        add("north", "scan_east", direction, [pin])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=ROOT / "rtl" / "hos_pkg.sv", type=Path)
    parser.add_argument("--output", default=ROOT / "constraints" / "pin_order.csv", type=Path)
    parser.add_argument("--check", action="store_true", help="fail if the output is out of date")
    options = parser.parse_args()

    rows = build(read_package(options.package))
    lines = [
        "# Generated by scripts/pin_order.py from rtl/hos_pkg.sv. Do not edit.",
        "# Each side is listed from its west end. Spans gather0 to gather7 lie over the crossbar,",
        "# scan_west, scan_middle and ring to scan_east over the channels between banks 0 to 3.",
        "index,side,span,pin,direction,layer",
    ]
    for index, row in enumerate(rows):
        lines.append(",".join([str(index), *row]))
    text = "\n".join(lines) + "\n"

    if options.check:
        if not options.output.exists() or options.output.read_text() != text:
            print(f"{options.output} is out of date: run scripts/pin_order.py", file=sys.stderr)
            return 1
        return 0
    options.output.write_text(text)
    print(f"{options.output}: {len(rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
