#!/usr/bin/env python3
"""Hold each level's static IR drop, and the top's plus the worst partition's, to their shares."""

import argparse
import json
import sys
from pathlib import Path


# The drop of one level's whole sign-off run, or the reason it can't be read
def read_drop(path):
    if not path.exists():
        return None, f"{path} does not exist"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} is not readable JSON ({error})"
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    percent = figures.get("ir_drop_pct")
    millivolts = figures.get("ir_drop_mv")
    if not isinstance(percent, (int, float)) or isinstance(percent, bool):
        return None, f"no figure ir_drop_pct in {path}"
    if not isinstance(millivolts, (int, float)) or isinstance(millivolts, bool):
        millivolts = None
    return (float(percent), millivolts), f"{path}, verdict {report.get('verdict', 'not given')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, metavar="LEVEL=REPORT", help="the top's report.json")
    parser.add_argument("--partition", action="append", required=True, metavar="LEVEL=REPORT",
                        help="a partition's report.json")
    parser.add_argument("--level-limit", type=float, default=1.5, help="drop of each level, percent of the supply")
    parser.add_argument("--chip-limit", type=float, default=3.0, help="top plus the worst partition, percent")
    options = parser.parse_args()

    levels = [value.partition("=") for value in [options.top] + options.partition]
    drops = {}
    failures = 0
    for level, _, path in levels:
        drop, source = read_drop(Path(path))
        if drop is None:
            print(f"FAIL {level} ir drop: {source}")
            failures += 1
            continue
        percent, millivolts = drop
        drops[level] = percent
        volts = f" ({millivolts:.1f} mV)" if millivolts is not None else ""
        ok = percent <= options.level_limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {level} ir drop: {percent:.3f}%{volts} against at most "
              f"{options.level_limit}%, from {source}")

    top = levels[0][0]
    partitions = [level for level, _, _ in levels[1:]]
    missing = [level for level in [top] + partitions if level not in drops]
    if missing:
        print(f"FAIL chip ir drop: no figure for {', '.join(missing)}")
        failures += 1
    else:
        worst = max(partitions, key=lambda level: drops[level])
        total = drops[top] + drops[worst]
        ok = total <= options.chip_limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} chip ir drop: {top} {drops[top]:.3f}% + worst partition "
              f"{drops[worst]:.3f}% ({worst}) = {total:.3f}% against at most {options.chip_limit}%")

    print(f"check_ir_split: {len(levels) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
