#!/usr/bin/env python3
"""Cells that an ECO added, removed, moved or resized, from the DEFs before and after."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("eco_count: no COMPONENTS in %s" % path)
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", entry)
        if not match:
            raise SystemExit("eco_count: unread component in %s: %s" % (path, entry[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        raise SystemExit("eco_count: %s has no components" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--limit", type=int, required=True, help="most cells added and moved together")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = {name: cell for name, cell in components(arguments.start).items() if not PHYSICAL.match(cell[0])}
    final = {name: cell for name, cell in components(arguments.final).items() if not PHYSICAL.match(cell[0])}
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    moved = sorted(name for name in common if start[name][1] != final[name][1])
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    total = len(added) + len(moved)
    verdict = "within" if total <= arguments.limit else "over"

    with open(arguments.report, "w") as file:
        file.write("cells_start %d\n" % len(start))
        file.write("cells_final %d\n" % len(final))
        file.write("cells_added %d\n" % len(added))
        file.write("cells_removed %d\n" % len(removed))
        file.write("cells_moved %d\n" % len(moved))
        file.write("cells_resized %d\n" % len(resized))
        file.write("added_and_moved %d\n" % total)
        file.write("limit %d\n" % arguments.limit)
        file.write("verdict %s\n" % verdict)
        for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            for name in names:
                file.write("%s %s %s\n" % (kind, name, (final.get(name) or start.get(name))[0]))
    print("eco_count: %d added, %d removed, %d moved, %d resized; %d added and moved, limit %d" % (
        len(added), len(removed), len(moved), len(resized), total, arguments.limit))
    return 0 if verdict == "within" else 1


if __name__ == "__main__":
    sys.exit(main())
