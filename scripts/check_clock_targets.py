#!/usr/bin/env python3
"""Hold the clock reports of each level to the skew limit, and the top's partition pins to the mismatch limit.

A partition's register mean in the top is read from its slew table (the register mean for each slew at its
clock port) at the slew that the top gives its pin, since the partition's own report drives that port from
the SDC's driving cell, which the top does not have there."""

import argparse
import sys
from pathlib import Path

GROUPS = ("registers", "srams")


# One report of scripts/clock_report.tcl: "key value [pin]" lines
def read_result(path):
    result = {"path": str(path), "partitions": [], "slew_table": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        try:
            if key in ("level", "corner"):
                result[key] = words[1]
            elif key in ("odb", "parasitics"):
                result[key] = line.split(None, 1)[1]
            elif key in ("unread", "falling") + GROUPS:
                result[key] = int(words[1])
                result[f"{key}_names"] = " ".join(words[2:])
            elif key.endswith(("_min_ps", "_mean_ps", "_max_ps")):
                result[key] = float(words[1])
                result[f"{key}_pin"] = " ".join(words[2:])
            elif key == "partition":
                result["partitions"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif key == "registers_mean_at_port_slew_ps":
                result["slew_table"].append((float(words[1]), float(words[2]), int(words[3])))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{path}: line not understood: {line!r}")
    required = ("level", "corner", "odb", "parasitics")
    if not result["slew_table"]:
        required += ("unread", "falling", "registers")
    missing = [key for key in required if key not in result]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return result


# The register mean at a clock port slew, interpolated in the slew table; None outside it
def mean_at_slew(table, slew):
    points = sorted(table)
    for (low_slew, low_mean, _), (high_slew, high_mean, _) in zip(points, points[1:]):
        if low_slew <= slew <= high_slew:
            return low_mean + (high_mean - low_mean) * (slew - low_slew) / (high_slew - low_slew)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", type=Path, help="reports of scripts/clock_report.tcl")
    parser.add_argument("--skew-limit", type=float, default=60.0, help="register skew within a level, ps")
    parser.add_argument("--mismatch-limit", type=float, default=20.0,
                        help="partition pin plus partition mean against the top's mean, ps")
    parser.add_argument("--top", default="hos_top", help="the level whose partition pins are held")
    options = parser.parse_args()

    passes = 0
    failures = 0

    def verdict(ok, text):
        nonlocal passes, failures
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        passes += ok
        failures += not ok

    results = []
    for path in options.results:
        if not path.exists():
            verdict(False, f"{path} does not exist")
            continue
        try:
            results.append(read_result(path))
        except ValueError as error:
            verdict(False, str(error))
    tables = {(r["level"], r["corner"]): r["slew_table"] for r in results if r["slew_table"]}
    for result in sorted(results, key=lambda r: (r["level"], r["corner"])):
        if result["slew_table"]:
            name = f"{result['level']} {result['corner']}"
            if result["parasitics"] != "spef":
                verdict(False, f"{name} slew table parasitics: {result['parasitics']}, not extracted wires")
            print(f"{name} slew table: {result['path']}: " + ", ".join(
                f"{mean:.1f} ps at {slew:g} ps" for slew, mean, _ in result["slew_table"]))
    results = [r for r in results if not r["slew_table"]]

    for result in sorted(results, key=lambda r: (r["level"], r["corner"])):
        name = f"{result['level']} {result['corner']}"
        print(f"{name}: {result['path']}, from {result['odb']}")
        if result["parasitics"] != "spef":
            verdict(False, f"{name} parasitics: {result['parasitics']}, not extracted wires")
        if result["unread"]:
            verdict(False, f"{name} arrivals: {result['unread']} clock pins without a rising arrival of clk, "
                           f"such as {result['unread_names']}")
        if result["falling"]:
            print(f"  {result['falling']} registers on the falling edge of clk left out")

        if not result["registers"] or "registers_mean_ps" not in result:
            verdict(False, f"{name} skew: no registers on clk")
        else:
            low, high = result["registers_min_ps"], result["registers_max_ps"]
            skew = high - low
            verdict(skew <= options.skew_limit,
                    f"{name} skew: {skew:.1f} ps against at most {options.skew_limit:g} ps "
                    f"({result['registers']} registers, min {low:.1f} ps at {result['registers_min_ps_pin']}, "
                    f"mean {result['registers_mean_ps']:.1f} ps, max {high:.1f} ps at {result['registers_max_ps_pin']})")

        if result.get("srams") and "srams_mean_ps" in result and "registers_mean_ps" in result:
            offset = result["srams_mean_ps"] - result["registers_mean_ps"]
            print(f"  {result['srams']} SRAM clock pins: min {result['srams_min_ps']:.1f} ps, "
                  f"mean {result['srams_mean_ps']:.1f} ps ({offset:+.1f} ps from the registers' mean), "
                  f"max {result['srams_max_ps']:.1f} ps")

        if result["level"] != options.top:
            continue
        if not result["partitions"]:
            verdict(False, f"{name} mismatch: no partition clock pins on clk")
        top_mean = result.get("registers_mean_ps")
        for instance, master, arrival, slew in result["partitions"]:
            table = tables.get((master, result["corner"]))
            if table is None or top_mean is None:
                verdict(False, f"{name} {instance} mismatch: no slew table of {master} at {result['corner']} "
                               f"or no register mean of {result['level']}")
                continue
            inner = mean_at_slew(table, slew)
            if inner is None:
                verdict(False, f"{name} {instance} mismatch: the pin's slew of {slew:.1f} ps lies outside "
                               f"{master}'s slew table at {result['corner']}")
                continue
            mismatch = arrival + inner - top_mean
            verdict(abs(mismatch) <= options.mismatch_limit,
                    f"{name} {instance} mismatch: {mismatch:+.1f} ps against at most {options.mismatch_limit:g} ps "
                    f"(pin {arrival:.1f} + {master} mean {inner:.1f} at a clock slew of {slew:.1f} against "
                    f"the top's mean {top_mean:.1f} ps)")

    if passes + failures == 0:
        verdict(False, "nothing to check")
    print(f"check_clock_targets: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
