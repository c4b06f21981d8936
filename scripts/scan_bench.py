#!/usr/bin/env python3
"""Check the clock trees along the scan chains, and write the level-dependent part of the scan shift bench."""

import argparse
import os
import re
import sys

# Chain numbering at the top: bank b chain j is b * 6 + j, then the crossbar's, then the top's own
BANKS = 4
BANK_CHAINS = 6
XBAR_CHAINS = 7
TOP_OWN_CHAINS = 3


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance = line.split(None, 2)
            # The list escapes brackets for Tcl; the netlist names the instance as one escaped identifier
            name = instance.strip().replace("\\", "")
            chains.setdefault(int(chain), []).append((int(position), name))
    for chain, stages in chains.items():
        stages.sort()
        if [position for position, _ in stages] != list(range(len(stages))):
            sys.exit(f"{path}: chain {chain} does not number its stages 0 to {len(stages) - 1}")
    return chains


def read_lockups(path):
    lockups = {}
    if path is None:
        return lockups
    with open(path) as lockup_file:
        for line in lockup_file:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance = line.split()
            lockups[(int(chain), int(position))] = instance.replace("\\", "")
    return lockups


# Cells of a netlist by instance name: the cell's name and its pin to net map. Pins bound to a bus
# concatenation (the partitions' ports at the top) are left out.
def read_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, instance, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)", body))
        cells[instance.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items()})
    return cells


# Root of each clock tree, as in the stitching: the first cell behind the clock pin that is not a buffer,
# an inverter or a clock gate, or else the net itself where nothing in the netlist drives it (a port)
def clock_roots(cells):
    drivers = {}
    for instance, (cell, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = instance

    def root(instance):
        net = cells[instance][1].get("CLK")
        for _ in range(1000):
            if net not in drivers:
                return net
            driver = drivers[net]
            cell, pins = cells[driver]
            if cell.startswith("ICG"):
                net = pins.get("CLK")
            elif re.match(r"(BUF|INV|HB|CKINV)", cell):
                net = pins.get("A")
            else:
                return driver
        sys.exit(f"clock of {instance} runs in a loop")

    return root


# A chain may pass from one clock tree to another only through a listed latch that is transparent while the
# clock is low and hangs on the tree of the flop before it
def check_trees(netlist, chains, lockups):
    cells = read_cells(netlist)
    root = clock_roots(cells)
    faults = []
    for chain, stages in sorted(chains.items()):
        names = [name for _, name in stages]
        for name in names:
            if name not in cells:
                sys.exit(f"{netlist}: no stage {name} of chain {chain}")
        for position in range(len(names) - 1):
            before = root(names[position])
            after = root(names[position + 1])
            latch = lockups.get((chain, position))
            if latch is None:
                if before != after:
                    faults.append(f"chain {chain} passes from clock tree {before} to {after} after stage {position} "
                                  "without a lockup latch")
                continue
            if latch not in cells:
                faults.append(f"no lockup latch {latch} in {netlist}")
            elif not cells[latch][0].startswith("DLL"):
                faults.append(f"lockup {latch} of chain {chain} is a {cells[latch][0]}, not a latch open on the low phase")
            elif root(latch) != before:
                faults.append(f"lockup {latch} of chain {chain} hangs on clock tree {root(latch)}, not {before} of the "
                              "flop before it")
    for fault in faults[:20]:
        print(f"scan: {fault}", file=sys.stderr)
    if faults:
        sys.exit(f"{netlist}: {len(faults)} faults in the clock trees of the chains")
    return sum(1 for chain, _ in lockups if chain in chains)


# The kit's simulation models cover the RVT cells only. The other threshold flavours have the same function,
# so each flavour that a netlist uses gets a renamed copy of its RVT model.
def flavour_models(netlists, model_files):
    models = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(0)
    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", open(path).read(), re.M))
    copies = []
    for cell, flavour in sorted(used):
        if cell not in models:
            sys.exit(f"no RVT model for {cell}_ASAP7_75t_{flavour}")
        copies.append(models[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}", 1))
    return copies


def stage_lines(chain, stages, scope):
    return [f"    check_stage({chain}, {position}, {scope}\\{name} .QN);" for position, name in stages]


# A lockup latch is open at the snapshot, so it shows the value of the flop before it
def lockup_lines(lockups, scope):
    return [f"    check_stage({chain}, {position}, {scope}\\{name} .Q, \"lockup {name} Q\");"
            for (chain, position), name in sorted(lockups.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["hos_bank", "hos_xbar", "hos_top"])
    parser.add_argument("--chains", required=True, help="the level's own chain list")
    parser.add_argument("--lockups", help="the level's list of lockup latches, where it has one")
    parser.add_argument("--bank-chains", help="the bank's chain list, at the top")
    parser.add_argument("--xbar-chains", help="the crossbar's chain list, at the top")
    parser.add_argument("--netlists", nargs="+", required=True, help="the level's netlist, and the partitions' at the top")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--bench", required=True, help="the shift bench, whose includes are filled in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    own = read_chains(args.chains)
    lockups = read_lockups(args.lockups)
    unplaced = [key for key in lockups if key[0] not in own or key[1] >= len(own[key[0]]) - 1]
    if unplaced:
        sys.exit(f"{args.lockups}: lockups {unplaced} do not sit between two stages of a chain")
    lockup_count = check_trees(args.netlists[0], own, lockups)
    lengths = {}
    checks = []
    if args.level == "hos_top":
        bank = read_chains(args.bank_chains)
        xbar = read_chains(args.xbar_chains)
        for b in range(BANKS):
            for j, stages in sorted(bank.items()):
                lengths[b * BANK_CHAINS + j] = len(stages)
                checks += stage_lines(b * BANK_CHAINS + j, stages, f"dut.u_bank{b}.")
        for j, stages in sorted(xbar.items()):
            lengths[BANKS * BANK_CHAINS + j] = len(stages)
            checks += stage_lines(BANKS * BANK_CHAINS + j, stages, "dut.u_xbar.")
        chain_count = BANKS * BANK_CHAINS + XBAR_CHAINS + TOP_OWN_CHAINS
    else:
        chain_count = len(own)
    for chain, stages in sorted(own.items()):
        lengths[chain] = len(stages)
        checks += stage_lines(chain, stages, "dut.")
    checks += lockup_lines(lockups, "dut.")
    missing = [chain for chain in range(chain_count) if chain not in lengths]
    if missing:
        sys.exit(f"no stages listed for chains {missing}")

    if args.level == "hos_top":
        hookup = ("  hos_top dut (.clk(1'b0), .rst_n(1'b1), .ring_clk(1'b0), .ring_rst_n(1'b1), .scan_clk(shift_clock),\n"
                  "               .test_mode(1'b1), .scan_en(1'b1), .scan_in(chain_in), .scan_out(chain_out));")
    else:
        hookup = (f"  {args.level} dut (.clk(shift_clock), .rst(1'b0), .scan_en(1'b1), .scan_in(chain_in),\n"
                  "               .scan_out(chain_out));")

    level_text = (f"localparam int CHAINS = {chain_count};\n"
                  "localparam int LENGTHS[CHAINS] = '{" + ", ".join(str(lengths[chain]) for chain in range(chain_count)) + "};\n"
                  "logic shift_clock = 1'b0;\n"
                  "logic [CHAINS-1:0] chain_in = '0;\n"
                  "wire [CHAINS-1:0] chain_out;\n\n" + hookup + "\n")
    bench = open(args.bench).read()
    for include, text in (("scan_level.svh", level_text), ("scan_stages.svh", "\n".join(checks) + "\n")):
        if f'`include "{include}"' not in bench:
            sys.exit(f"{args.bench} has no include of {include}")
        bench = bench.replace(f'`include "{include}"', text)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, os.path.basename(args.bench)), "w") as bench_file:
        bench_file.write(bench)
    with open(os.path.join(args.out, "cell_flavours.v"), "w") as model_file:
        model_file.write("\n\n".join(flavour_models(args.netlists, args.cell_models)) + "\n")
    print(f"{args.level}: {chain_count} chains, {sum(lengths.values())} stages, longest {max(lengths.values())}, "
          f"{lockup_count} lockup latches")


if __name__ == "__main__":
    main()
