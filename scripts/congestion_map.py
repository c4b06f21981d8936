#!/usr/bin/env python3
"""Picture of the global router's congestion report over the partition outlines."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

PIXELS_PER_UM = 2.0
# Tracks of overflow on one gcell edge that give full colour
FULL_SCALE = 4.0


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    boxes = []
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    die = ((x1 - x0) / units, (y1 - y0) / units)
    for name, master, x, y in re.findall(r"- (\S+) (\S+)(?: \+ \w+ \w+)* \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            boxes.append((int(x) / units, int(y) / units, width, height))
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("def_file", help="placed DEF, for the die and the partitions")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition")
    options = parser.parse_args()

    (die_width, die_height), boxes = read_def(options.def_file, macro_sizes(options.lef))
    width = int(die_width * PIXELS_PER_UM) + 1
    height = int(die_height * PIXELS_PER_UM) + 1
    overflow = np.zeros((height, width, 2))
    totals = {"Horizontal": 0, "Vertical": 0}
    kind, capacity, usage = None, 0, 0
    for line in Path(options.report).read_text().splitlines():
        if line.startswith("violation type"):
            kind = line.split(":")[1].split()[0]
        elif "capacity:" in line:
            capacity, usage = map(int, re.search(r"capacity:(\d+) usage:(\d+)", line).groups())
        elif line.strip().startswith("bbox"):
            x0, y0, x1, y1 = map(float, re.findall(r"-?\d+\.\d+", line)[:4])
            tracks = max(usage - capacity, 0)
            totals[kind] += tracks
            rows = slice(height - 1 - int(y1 * PIXELS_PER_UM), height - int(y0 * PIXELS_PER_UM))
            columns = slice(int(x0 * PIXELS_PER_UM), int(x1 * PIXELS_PER_UM) + 1)
            overflow[rows, columns, 0 if kind == "Horizontal" else 1] += tracks

    # Horizontal overflow in red, vertical in blue, partitions outlined in black
    horizontal = np.clip(overflow[:, :, 0] / FULL_SCALE, 0, 1)
    vertical = np.clip(overflow[:, :, 1] / FULL_SCALE, 0, 1)
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:, :, 0] = 255 * (1 - vertical)
    image[:, :, 1] = 255 * (1 - np.maximum(horizontal, vertical))
    image[:, :, 2] = 255 * (1 - horizontal)
    for x, y, box_width, box_height in boxes:
        left, right = int(x * PIXELS_PER_UM), int((x + box_width) * PIXELS_PER_UM)
        top, bottom = height - 1 - int((y + box_height) * PIXELS_PER_UM), height - 1 - int(y * PIXELS_PER_UM)
        image[top:bottom, [left, right]] = 0
        image[[top, bottom], left:right] = 0

    ppm = Path(options.png).with_suffix(".ppm")
    with open(ppm, "wb") as file:
        file.write(b"P6 %d %d 255\n" % (width, height))
        file.write(image.tobytes())
    subprocess.run(["convert", str(ppm), options.png], check=True)
    ppm.unlink()
    # The router lists at most 10,000 gcell edges of each kind, so the picture can be partial
    print(f"congestion map: {totals['Horizontal']} horizontal and {totals['Vertical']} vertical tracks "
          f"of overflow in the listed edges, {len(boxes)} partitions, {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
