#!/usr/bin/env python3
"""Hold placed DEFs and the flow's settings to the floorplan, scan and cell targets."""

import argparse
import csv
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION_PCT = {"hos_bank": 52.0, "hos_xbar": 50.0}
UTILIZATION_TOLERANCE = 2.0
# The cores are sized for the final cell area. From global placement to the
# routed layout the clock tree, repair and hold cells added 3.3 points in the
# bank and 7.4 in the crossbar (third pass: 49.22 to 52.55% and 44.59 to
# 51.98%; the second pass had 3.3 and 7.7), so a placed design is held to the
# target less that growth; a final layout is held to the target itself.
PLACED_GROWTH_PCT = {"hos_bank": 3.3, "hos_xbar": 7.4}
SLVT_MAX_PCT = 35.0
CHANNEL_MAX_UM = 12.0
PARTITION_HALO_UM = 2.0
MACRO_HALO_UM = 1.0
ASPECT_RANGE = (2.0, 2.4)
# The crossbar stands this far above the core's lower edge, over the rows of
# the gather ports' buffers (specification, section Floorplan)
XBAR_RAISE_UM = 4.4
CORNER_SLACK_UM = 5.0
CHAIN_MAX = 2000
CHAIN_BALANCE = 0.05
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage\\?\[0\\?\]")
LEVEL_ALIASES = {"top": "hos_top", "bank": "hos_bank", "xbar": "hos_xbar"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
NOT_CELL_AREA = re.compile(r"^(FILLER|FILL|DECAP)")
TAP = re.compile(r"^TAPCELL")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ORIENT_FLIPS_X = {"N": False, "FS": False, "S": True, "FN": True}


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def grown(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def __repr__(self):
        return f"({self.x0:.3f} {self.y0:.3f}) ({self.x1:.3f} {self.y1:.3f})"


# LEF: sizes, classes and signal pin centres of the masters
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        use = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                masters[name]["class"] = words[1].rstrip(";")
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                masters[name]["pins"].append(((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF: die, rows, components, pins and regions
def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"path": str(path), "units": units, "die": Box(*die), "rows": [], "components": [], "pins": [],
              "regions": []}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "x": float(x) / units, "y": float(y) / units,
                               "count": int(across) * int(up), "step": float(step_x) / units})

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": float(x) / units, "y": float(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            design["components"].append({"name": name, "master": master, "status": "UNPLACED",
                                         "x": 0.0, "y": 0.0, "orient": "N"})

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"].append({
            "name": name.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        })

    section = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        for rect in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design["regions"].append({"name": name.group(1),
                                      "box": Box(*(float(value) / units for value in rect.groups()))})
    return design


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_boxes(design, masters):
    boxes = []
    for row in design["rows"]:
        height = masters.get(row["site"], {"size": (0, 0.27)})["size"][1] or 0.27
        boxes.append(Box(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))
    return boxes


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, level, item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {level} {item}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def is_block(component, masters):
    return masters.get(component["master"], {}).get("class") == "BLOCK"


def unknown_masters(design, masters):
    return sorted({component["master"] for component in design["components"] if component["master"] not in masters})


# Partition utilization: cells and taps over the core less the macros
def check_utilization(report, level, design, masters, growth=0.0):
    target = UTILIZATION_PCT[level] - growth
    missing = unknown_masters(design, masters)
    if missing:
        report.result(level, "utilization", False, f"masters without LEF: {missing[:5]}, in {design['path']}")
        return
    rows = row_boxes(design, masters)
    blocks = [component_box(c, masters) for c in design["components"] if is_block(c, masters)]
    boxes = rows + blocks
    core = Box(min(b.x0 for b in boxes), min(b.y0 for b in boxes), max(b.x1 for b in boxes), max(b.y1 for b in boxes))
    cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                for c in design["components"] if not is_block(c, masters) and not NOT_CELL_AREA.match(c["master"]))
    utilization = 100.0 * cells / (core.area() - sum(b.area() for b in blocks))
    stage = f" ({UTILIZATION_PCT[level]:.0f}% less {growth:.1f} of growth to the final layout)" if growth else ""
    report.result(level, "utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% against {target:.1f}%{stage} +/- {UTILIZATION_TOLERANCE:.0f}, in {design['path']}")


# SLVT share of the standard cells, fillers, taps and decaps left out
def check_slvt_share(report, level, design):
    flavours = {"R": 0, "L": 0, "SL": 0}
    left_out = {"taps": 0, "fillers and decaps": 0}
    macros = {}
    for component in design["components"]:
        master = component["master"]
        flavour = STANDARD_CELL.search(master)
        if not flavour:
            macros[master] = macros.get(master, 0) + 1
        elif TAP.match(master):
            left_out["taps"] += 1
        elif NOT_CELL_AREA.match(master):
            left_out["fillers and decaps"] += 1
        else:
            flavours[flavour.group(1)] += 1
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    counts = ", ".join(f"{count} {name}" for name, count in flavours.items())
    skipped = ", ".join(f"{count} {name}" for name, count in left_out.items())
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"
    report.result(level, "slvt share", cells > 0 and share <= SLVT_MAX_PCT,
                  f"{flavours['SL']} of {cells} standard cells, {share:.2f}% against at most {SLVT_MAX_PCT:.0f}% "
                  f"({counts}; left out {skipped}; macros {blocks}), in {design['path']}")


# SRAMs face the bank's central channel: the pin side of each macro points to
# the middle of the core
def check_sram_orientation(report, level, design, masters):
    rows = row_boxes(design, masters)
    middle = (min(b.x0 for b in rows) + max(b.x1 for b in rows)) / 2
    faults = []
    count = 0
    for component in design["components"]:
        master = masters.get(component["master"], {})
        if master.get("class") != "BLOCK":
            continue
        count += 1
        width = master["size"][0]
        pins = master["pins"]
        pins_west = sum(x for x, _ in pins) / max(1, len(pins)) < width / 2
        if component["orient"] not in ORIENT_FLIPS_X:
            faults.append(f"{component['name']} turned {component['orient']}")
            continue
        faces_east = pins_west == ORIENT_FLIPS_X[component["orient"]]
        box = component_box(component, masters)
        centre = (box.x0 + box.x1) / 2
        if faces_east != (centre < middle):
            faults.append(f"{component['name']} ({component['orient']}) faces {'east' if faces_east else 'west'}")
    report.result(level, "macro orientation", count > 0 and not faults,
                  "; ".join(faults) if faults else f"{count} SRAMs face the channel at x = {middle:.1f} um"
                  if count else "no SRAM found")


# Rows keep clear of every macro by the halo
def check_halos(report, level, design, masters, halo):
    rows = row_boxes(design, masters)
    faults = []
    for component in design["components"]:
        if not is_block(component, masters):
            continue
        keep_out = component_box(component, masters).grown(halo - 0.001)
        if any(row.overlaps(keep_out) for row in rows):
            faults.append(component["name"])
    report.result(level, "halos", not faults,
                  f"rows within {halo} um of {', '.join(faults)}" if faults else f"rows keep {halo} um from every macro")


def check_placed(report, level, design, masters):
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    missing = unknown_masters(design, masters)
    report.result(level, "placed", not unplaced and not missing,
                  f"{len(unplaced)} unplaced, masters without LEF: {missing[:5]}" if unplaced or missing
                  else f"{len(design['components'])} instances placed")


# Bank instances in name order, and the crossbars
def partitions(design):
    banks = sorted((c for c in design["components"] if c["master"] == "hos_bank"),
                   key=lambda c: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", c["name"])])
    xbars = [c for c in design["components"] if c["master"] == "hos_xbar"]
    return banks, xbars


# Channels between neighbouring banks, and between each bank and the strip,
# whose top is the crossbar's top edge
def check_channels(report, design, masters):
    level = "hos_top"
    banks, xbars = partitions(design)
    if len(banks) != 4 or len(xbars) != 1:
        report.result(level, "channels", False, f"{len(banks)} banks and {len(xbars)} crossbars")
        return
    bank_boxes = [component_box(c, masters) for c in banks]
    xbar = component_box(xbars[0], masters)
    channels = []
    for index, (west, east) in enumerate(zip(bank_boxes, bank_boxes[1:])):
        channels.append((f"bank {index} to {index + 1}", east.x0 - west.x1))
    for index, bank in enumerate(bank_boxes):
        channels.append((f"strip to bank {index}", bank.y0 - xbar.y1))
    wide = [f"{name} {width:.3f} um" for name, width in channels if width > CHANNEL_MAX_UM + 1e-6]
    widths = ", ".join(f"{width:.3f}" for _, width in channels)
    report.result(level, "channels", not wide,
                  f"over {CHANNEL_MAX_UM} um: {'; '.join(wide)}" if wide else f"widths {widths} um")


# The top: partitions, channels, keep-outs and the strip
def check_top_floorplan(report, design, masters):
    level = "hos_top"
    die = design["die"]
    banks, xbars = partitions(design)
    if len(banks) != 4 or len(xbars) != 1:
        report.result(level, "partitions", False, f"{len(banks)} banks and {len(xbars)} crossbars")
        return
    bank_boxes = [component_box(c, masters) for c in banks]
    xbar = component_box(xbars[0], masters)

    aspect = (die.x1 - die.x0) / (die.y1 - die.y0)
    report.result(level, "outline", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"die {die.x1 - die.x0:.3f} x {die.y1 - die.y0:.3f} um, {aspect:.2f}:1")

    faults = []
    if any(abs(b.y0 - bank_boxes[0].y0) > 0.001 for b in bank_boxes):
        faults.append("banks not in one row")
    if any(later.x0 <= earlier.x0 for earlier, later in zip(bank_boxes, bank_boxes[1:])):
        faults.append("banks not west to east in name order")
    if die.y1 - max(b.y1 for b in bank_boxes) > 5.0:
        faults.append("bank row not on the north edge")
    if xbar.x0 - die.x0 > CORNER_SLACK_UM or xbar.y0 - die.y0 > CORNER_SLACK_UM + XBAR_RAISE_UM:
        faults.append("crossbar not in the south-west corner")
    if xbar.y1 > min(b.y0 for b in bank_boxes):
        faults.append("crossbar overlaps the bank row")
    orientations = {c["name"]: c["orient"] for c in banks + xbars if c["orient"] != "N"}
    if orientations:
        faults.append(f"partitions turned: {orientations}")
    report.result(level, "partitions", not faults,
                  "; ".join(faults) if faults else
                  f"banks in a row at y = {bank_boxes[0].y0:.3f} um, crossbar at {xbar}, all R0")

    check_channels(report, design, masters)

    # Keep-outs: rows clear of the partitions, the top's logic fenced into the
    # strip, and only repeaters, taps and end caps outside it
    check_halos(report, level, design, masters, PARTITION_HALO_UM)
    strip = Box(xbar.x1, die.y0, die.x1, xbar.y1)
    fences = [r for r in design["regions"]
              if r["box"].x0 >= strip.x0 and r["box"].y1 <= strip.y1 + 0.001 and r["box"].area() > 0]
    intruders = []
    for component in design["components"]:
        if is_block(component, masters) or REPEATER.match(component["master"]) or TAP.match(component["master"]):
            continue
        if component["master"] not in masters:
            continue
        box = component_box(component, masters)
        if box.y1 > strip.y1 + 0.001 or box.x0 < strip.x0:
            intruders.append(component["name"])
    faults = []
    if not fences:
        faults.append("no region fences the strip")
    if intruders:
        faults.append(f"{len(intruders)} cells outside the strip, such as {', '.join(intruders[:3])}")
    report.result(level, "keep-outs", not faults,
                  "; ".join(faults) if faults else
                  f"region {fences[0]['name']} fences the top's logic, channels hold repeaters only")


# Pins: every port from the pin-order file, on its side and layer, in order
def check_top_pins(report, design, masters, pin_order):
    level = "hos_top"
    die = design["die"]
    expected = []
    with open(pin_order) as file:
        for row in csv.DictReader(line for line in file if not line.startswith("#")):
            expected.append(row)
    pins = {p["name"]: p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")}
    faults = []
    missing = [row["pin"] for row in expected if row["pin"] not in pins]
    extra = sorted(set(pins) - {row["pin"] for row in expected})
    if missing:
        faults.append(f"{len(missing)} ports not in the layout, such as {missing[:3]}")
    if extra:
        faults.append(f"{len(extra)} ports not in the pin order, such as {extra[:3]}")
    xbars = [component_box(c, masters) for c in design["components"] if c["master"] == "hos_xbar"]
    previous = {}
    for row in expected:
        pin = pins.get(row["pin"])
        if pin is None:
            continue
        if pin["x"] is None:
            faults.append(f"{row['pin']} unplaced")
            continue
        side = "south" if abs(pin["y"] - die.y0) < 1.0 else "north" if abs(pin["y"] - die.y1) < 1.0 else "other"
        if side != row["side"]:
            faults.append(f"{row['pin']} on the {side} edge, not {row['side']}")
        if pin["layer"] != row["layer"]:
            faults.append(f"{row['pin']} on {pin['layer']}, not {row['layer']}")
        if row["side"] in previous and pin["x"] <= previous[row["side"]][1]:
            faults.append(f"{row['pin']} at x = {pin['x']:.3f} um is west of {previous[row['side']][0]}")
        if row["span"].startswith("gather") and xbars and not xbars[0].x0 <= pin["x"] <= xbars[0].x1:
            faults.append(f"{row['pin']} not under the crossbar")
        previous[row["side"]] = (row["pin"], pin["x"])
    south = sum(1 for row in expected if row["side"] == "south")
    report.result(level, "pins", not faults,
                  "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "") if faults else
                  f"{south} south (gather, commit, sort) and {len(expected) - south} north, in the file's order")


# Routing and supply layers that each level's flow sets, against its limits
def check_layers(report, level, flow_dir, limits_dir):
    limits = tomllib.loads((limits_dir / f"{level}.limits.toml").read_text())["routing"]
    order = [f"M{index}" for index in range(1, 10)]
    scripts = sorted((flow_dir / level).glob("*.tcl"))
    text = "\n".join(path.read_text() for path in scripts)
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M))

    def resolve(value):
        match = re.fullmatch(r"\$(?:::)?\{?(\w+)\}?", value)
        return variables.get(match.group(1), value) if match else value

    ranges = []
    for options in re.findall(r"^\s*set_routing_layers\s+(.*)$", text, re.M):
        for kind, value in re.findall(r"-(signal|clock)\s+(\S+)", options):
            ranges.append((kind, resolve(value)))
    supply = [resolve(value) for value in re.findall(r"add_pdn_stripe\b.*?-layer\s+(\S+)", text)]
    supply += [resolve(value) for value in re.findall(r"define_pdn_grid\b.*?-pins\s+\{?(\w+)", text)]
    faults = []
    if not ranges:
        faults.append(f"no set_routing_layers in flow/{level}")
    for kind, value in ranges:
        top = value.split("-")[-1]
        if top != limits["top_layer"]:
            faults.append(f"{kind} routing {value}, limit {limits['top_layer']}")
    if not supply:
        faults.append(f"no supply straps in flow/{level}")
    elif max(order.index(layer) for layer in supply if layer in order) > order.index(limits["top_supply_layer"]):
        faults.append(f"supply up to {max(supply, key=order.index)}, limit {limits['top_supply_layer']}")
    report.result(level, "layers", not faults,
                  "; ".join(faults) if faults else
                  f"signals to {limits['top_layer']}, supplies to {max(supply, key=order.index)}")


# Scan chains from the stitching's list: "chain position instance"
def check_chains(report, level, path, design):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        chains.setdefault(words[0], []).append(words[2])
    lengths = [len(flops) for flops in chains.values()]
    faults = []
    if not lengths:
        faults.append("no chains")
    else:
        if max(lengths) > CHAIN_MAX:
            faults.append(f"longest chain {max(lengths)} flops")
        if max(lengths) - min(lengths) > max(1, CHAIN_BALANCE * max(lengths)):
            faults.append(f"chains of {min(lengths)} to {max(lengths)} flops")
        # A synchronizer's first stage must drive nothing but its second
        # stage, so the chain goes straight on to that stage and never ends there
        for flops in chains.values():
            for index, flop in enumerate(flops):
                match = SYNC_FIRST_STAGE.search(flop)
                if not match:
                    continue
                stage = flop[:match.start()] + "_sync.stage"
                if index + 1 == len(flops) or not flops[index + 1].startswith(stage):
                    faults.append(f"synchronizer stage {flop} is followed by "
                                  f"{flops[index + 1] if index + 1 < len(flops) else 'the scan output'}")
    if design is not None:
        chained = [flop for flops in chains.values() for flop in flops]
        flops = {c["name"] for c in design["components"] if c["master"].startswith("SDF")}
        if len(chained) != len(set(chained)):
            faults.append("a flop sits in two chains")
        left_out = flops - set(chained)
        if left_out:
            faults.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[:3]}")
    report.result(level, "scan chains", not faults,
                  "; ".join(faults) if faults else
                  f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


# A final layout holds fill and decap cells in the channels, so the placed
# floorplan's keep-out check does not apply to it
def check_selected(report, level, design, masters, selected):
    print(f"{level}: {len(design['components'])} instances in {design['path']}")
    if "slvt" in selected:
        check_slvt_share(report, level, design)
    if "utilization" in selected:
        if level in UTILIZATION_PCT:
            check_utilization(report, level, design, masters)
        else:
            report.result(level, "utilization", False, "no utilization target at this level")
    if "channels" in selected:
        if level == "hos_top":
            check_channels(report, design, masters)
        else:
            report.result(level, "channels", False, "channels are a target of hos_top only")


def kit_lefs():
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    lefs = [platform / "lef/asap7_tech_1x_201209.lef", platform / "lef/fakeram7_64x256.lef"]
    lefs += sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="placed DEF of a level (hos_top, hos_bank, hos_xbar)")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=FILE",
                        help="chain list of a level")
    parser.add_argument("--settings", action="append", default=[], metavar="LEVEL",
                        help="check the layers that flow/LEVEL sets")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's, such as a partition's")
    parser.add_argument("--pin-order", type=Path, default=ROOT / "constraints/pin_order.csv")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff")
    parser.add_argument("--no-kit", action="store_true", help="read only the LEFs given")
    parser.add_argument("--only", action="append", default=[], choices=["utilization", "channels", "slvt"],
                        help="run only these checks on the DEFs, as on a final layout")
    parser.add_argument("--final", action="append", default=[], metavar="LEVEL",
                        help="the partition's DEF is its final layout, held to the utilization target itself")
    options = parser.parse_args()

    def pairs(values):
        result = {}
        for value in values:
            level, _, path = value.partition("=")
            result[LEVEL_ALIASES.get(level, level)] = Path(path)
        return result

    defs = pairs(options.defs)
    chains = pairs(options.chains)
    final = {LEVEL_ALIASES.get(level, level) for level in options.final}
    report = Report()
    inputs = list(defs.values()) + list(chains.values()) + [Path(p) for p in options.lef]
    absent = [str(path) for path in inputs if not path.exists()]
    if absent:
        for path in absent:
            report.result("-", "inputs", False, f"{path} does not exist")
        print(f"check_floorplan: {report.passes} passed, {report.failures} failed")
        return 1

    masters = read_lef(([] if options.no_kit else kit_lefs()) + options.lef)
    designs = {level: read_def(path) for level, path in defs.items()}
    for level, design in designs.items():
        if options.only:
            check_selected(report, level, design, masters, options.only)
            continue
        check_placed(report, level, design, masters)
        if level == "hos_top":
            check_top_floorplan(report, design, masters)
            check_top_pins(report, design, masters, options.pin_order)
        else:
            growth = 0.0 if level in final else PLACED_GROWTH_PCT[level]
            check_utilization(report, level, design, masters, growth)
            check_halos(report, level, design, masters, MACRO_HALO_UM)
        if level == "hos_bank":
            check_sram_orientation(report, level, design, masters)
    for level in options.settings:
        check_layers(report, LEVEL_ALIASES.get(level, level), options.flow, options.limits)
    for level, path in chains.items():
        check_chains(report, level, path, designs.get(level))

    if report.passes + report.failures == 0:
        report.result("-", "inputs", False, "nothing to check")
    print(f"check_floorplan: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
