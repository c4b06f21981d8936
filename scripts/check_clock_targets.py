#!/usr/bin/env python3
"""Hold the clock reports of each level to the skew limit, and the top's partition pins to the mismatch limit."""

import argparse
import sys
from pathlib import Path

GROUPS = ("registers", "srams")


# One report of scripts/clock_report.tcl: "key value [pin]" lines
def read_result(path):
    result = {"path": str(path), "partitions": []}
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
                result["partitions"].append((words[1], words[2], float(words[3])))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{path}: line not understood: {line!r}")
    missing = [key for key in ("level", "corner", "odb", "parasitics", "unread", "falling", "registers")
               if key not in result]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return result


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
    means = {(r["level"], r["corner"]): r.get("registers_mean_ps") for r in results}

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
        for instance, master, arrival in result["partitions"]:
            inner = means.get((master, result["corner"]))
            if inner is None or top_mean is None:
                verdict(False, f"{name} {instance} mismatch: no register mean of {master} at {result['corner']} "
                               f"or of {result['level']}")
                continue
            mismatch = arrival + inner - top_mean
            verdict(abs(mismatch) <= options.mismatch_limit,
                    f"{name} {instance} mismatch: {mismatch:+.1f} ps against at most {options.mismatch_limit:g} ps "
                    f"(pin {arrival:.1f} + {master} mean {inner:.1f} against the top's mean {top_mean:.1f} ps)")

    if passes + failures == 0:
        verdict(False, "nothing to check")
    print(f"check_clock_targets: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
