#!/usr/bin/env python3
"""Scan chain list of an ECO layout, with each new register ahead of the one that it feeds."""

import argparse
import re
import sys


def netlist_stages(path):
    """Scan input and QN net of every scan flop, by instance name as the chain list writes it."""
    with open(path) as file:
        text = file.read()
    stages = {}
    for match in re.finditer(r"\n\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:].replace("[", "\\[").replace("]", "\\]")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        stages[name] = {pin: net.strip() for pin, net in pins.items()}
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="A0 chain list: chain, position, instance")
    parser.add_argument("--new", required=True, help="new register and the register that it feeds, a line each")
    parser.add_argument("--netlist", required=True, help="ECO netlist")
    parser.add_argument("--start-netlist", required=True, help="A0 netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header = []
    chains = {}
    with open(arguments.chains) as file:
        for line in file:
            if line.startswith("#"):
                header.append(line)
                continue
            chain, position, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), instance))
    order = {chain: [instance for position, instance in sorted(stages)] for chain, stages in chains.items()}

    with open(arguments.new) as file:
        insertions = [line.split() for line in file if line.strip()]
    for register, follower in insertions:
        for chain, instances in order.items():
            if follower in instances:
                instances.insert(instances.index(follower), register)
                break
        else:
            raise SystemExit("eco_chains: %s, which %s feeds, is in no chain" % (follower, register))

    stages = netlist_stages(arguments.netlist)
    problems = []
    for chain, instances in order.items():
        for instance in instances:
            if instance not in stages:
                problems.append("chain %d: no scan flop %s in the netlist" % (chain, instance))
    for register, follower in insertions:
        if register in stages and follower in stages and stages[register].get("QN") != stages[follower].get("SI"):
            problems.append("%s QN is %s, but %s shifts from %s" % (register, stages[register].get("QN"), follower,
                                                                   stages[follower].get("SI")))
    leaves = {pins.get("CLK") for pins in netlist_stages(arguments.start_netlist).values()}
    for register, follower in insertions:
        clock = stages.get(register, {}).get("CLK")
        if clock not in leaves:
            problems.append("%s is clocked by %s, which clocks no A0 register" % (register, clock))
    if problems:
        for problem in problems[:20]:
            print("eco_chains: " + problem)
        return 1

    with open(arguments.out, "w") as file:
        file.writelines(header)
        for chain in sorted(order):
            for position, instance in enumerate(order[chain]):
                file.write("%d %d %s\n" % (chain, position, instance))
    print("eco_chains: %d registers inserted on existing clock leaves, %d stages in %d chains" % (
        len(insertions), sum(len(instances) for instances in order.values()), len(order)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
