#!/usr/bin/env python3
"""Picture of the global router's congestion over the partition outlines: its
overflow report, or with --guides the track usage that its route guides ask for."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

PIXELS_PER_UM = 2.0
# Tracks of overflow on one gcell edge that give full colour
FULL_SCALE = 4.0
# Routing pitch across each signal layer's direction, and the layers that a
# partition keeps for itself
PITCHES = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
PARTITION_LAYERS = {"hos_bank": {"M2", "M3", "M4", "M5"}, "hos_xbar": {"M2", "M3", "M4", "M5", "M6"}}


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


def read_guides(path, units):
    """Guide boxes of each net as lists of (x0, y0, x1, y1, layer) in um."""
    nets, boxes = [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[4] in PITCHES:
            boxes.append(tuple(int(word) / units for word in words[:4]) + (words[4],))
        elif words == [")"]:
            nets.append(boxes)
            boxes = []
    return nets


def usage_image(nets, die, blocks, width, height):
    """Share of the free tracks that the guides ask for, per gcell, by
    direction. A net counts once on each layer of each gcell that its guide
    covers. The gcell is the smallest guide box."""
    gcell = min(min(x1 - x0, y1 - y0) for boxes in nets for x0, y0, x1, y1, _ in boxes)
    columns, rows = int(die[0] / gcell) + 1, int(die[1] / gcell) + 1
    demand = np.zeros((rows, columns, 2))
    capacity = np.zeros((rows, columns, 2))
    for layer, pitch in PITCHES.items():
        free = np.ones((rows, columns))
        for x, y, box_width, box_height, master in blocks:
            if layer in PARTITION_LAYERS.get(master, set()):
                free[int(y / gcell):int((y + box_height) / gcell), int(x / gcell):int((x + box_width) / gcell)] = 0
        capacity[:, :, 0 if layer in HORIZONTAL else 1] += free * gcell / pitch
    for boxes in nets:
        covered = set()
        for x0, y0, x1, y1, layer in boxes:
            direction = 0 if layer in HORIZONTAL else 1
            for row in range(int(y0 / gcell + 0.5), max(int(y1 / gcell + 0.5), int(y0 / gcell + 0.5) + 1)):
                for column in range(int(x0 / gcell + 0.5), max(int(x1 / gcell + 0.5), int(x0 / gcell + 0.5) + 1)):
                    covered.add((row, column, layer, direction))
        for row, column, _, direction in covered:
            demand[min(row, rows - 1), min(column, columns - 1), direction] += 1
    # Summed over tiles of about 2 um, which the picture can show
    step = max(1, int(round(2.0 / gcell)))
    rows, columns = rows // step, columns // step
    demand = demand[:rows * step, :columns * step].reshape(rows, step, columns, step, 2).sum(axis=(1, 3))
    capacity = capacity[:rows * step, :columns * step].reshape(rows, step, columns, step, 2).sum(axis=(1, 3))
    gcell *= step
    share = np.divide(demand, capacity, out=np.zeros_like(demand), where=capacity > 0)
    pixel_rows = np.minimum(((height - 1 - np.arange(height)) / PIXELS_PER_UM / gcell).astype(int), rows - 1)
    pixel_columns = np.minimum((np.arange(width) / PIXELS_PER_UM / gcell).astype(int), columns - 1)
    image = share[pixel_rows][:, pixel_columns]
    return image, share, gcell


def read_def(path, sizes):
    boxes = []
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    die = ((x1 - x0) / units, (y1 - y0) / units)
    for name, master, x, y in re.findall(r"- (\S+) (\S+)(?: \+ \w+ \w+)* \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            boxes.append((int(x) / units, int(y) / units, width, height, master))
    return die, boxes, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route, or its guide file with --guides")
    parser.add_argument("def_file", help="placed DEF, for the die and the partitions")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition")
    parser.add_argument("--guides", action="store_true", help="draw the usage that the route guides ask for")
    options = parser.parse_args()

    (die_width, die_height), boxes, units = read_def(options.def_file, macro_sizes(options.lef))
    width = int(die_width * PIXELS_PER_UM) + 1
    height = int(die_height * PIXELS_PER_UM) + 1
    if options.guides:
        nets = read_guides(options.report, units)
        if not nets or not any(nets):
            print(f"congestion map: no guide boxes in {options.report}")
            return 1
        usage, share, gcell = usage_image(nets, (die_width, die_height), boxes, width, height)
        write_picture(usage, 1.0, boxes, width, height, options.png)
        busy = share.max(axis=2)
        print(f"congestion map: guides of {len(nets)} nets on {gcell:.2f} um tiles, at most {100 * busy.max():.0f}% "
              f"of a tile's tracks asked for, {int((busy > 0.9).sum())} tiles over 90%, {len(boxes)} partitions, "
              f"{options.png}")
        return 0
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

    write_picture(overflow, FULL_SCALE, boxes, width, height, options.png)
    # The router lists at most 10,000 gcell edges of each kind, so the picture can be partial
    print(f"congestion map: {totals['Horizontal']} horizontal and {totals['Vertical']} vertical tracks "
          f"of overflow in the listed edges, {len(boxes)} partitions, {options.png}")
    return 0


def write_picture(overflow, full_scale, boxes, width, height, png):
    """Horizontal in red, vertical in blue, partitions outlined in black."""
    horizontal = np.clip(overflow[:, :, 0] / full_scale, 0, 1)
    vertical = np.clip(overflow[:, :, 1] / full_scale, 0, 1)
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:, :, 0] = 255 * (1 - vertical)
    image[:, :, 1] = 255 * (1 - np.maximum(horizontal, vertical))
    image[:, :, 2] = 255 * (1 - horizontal)
    for x, y, box_width, box_height, _ in boxes:
        left, right = int(x * PIXELS_PER_UM), int((x + box_width) * PIXELS_PER_UM)
        top, bottom = height - 1 - int((y + box_height) * PIXELS_PER_UM), height - 1 - int(y * PIXELS_PER_UM)
        image[top:bottom, [left, right]] = 0
        image[[top, bottom], left:right] = 0

    ppm = Path(png).with_suffix(".ppm")
    with open(ppm, "wb") as file:
        file.write(b"P6 %d %d 255\n" % (width, height))
        file.write(image.tobytes())
    subprocess.run(["convert", str(ppm), png], check=True)
    ppm.unlink()


if __name__ == "__main__":
    sys.exit(main())
