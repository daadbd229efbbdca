#!/usr/bin/env python3
"""Scan chains of one level for the test team: a table of chains and the flop order of each."""

import argparse
import csv
import pathlib
import re
import sys


class Chain:
    def __init__(self, scan_in, scan_out, clock, length, through=""):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = clock
        self.length = length
        self.through = through
        self.flops = []


def bit_of(port, where):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        raise ValueError(f"{where}: not a scan port: {port}")
    return int(match.group(1))


def is_spare(flop):
    """Spare flops for metal-only ECOs are scan-less, with D tied low and the output open, so
    they stand on no chain."""
    return flop.rsplit("/", 1)[-1].startswith("spare_")


def read_chains(path):
    """Own chains and the block chains that pass through, by the level's scan_in bit."""
    chains = {}
    blocks = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "block":
                if len(words) != 7 or words[4] != "on":
                    raise ValueError(f"{where}: unparsed block line")
                blocks.append((words[1], words[2], words[3], words[5], words[6], where))
            elif words[0] == "chain":
                if len(words) != 6 or current is not None:
                    raise ValueError(f"{where}: unparsed chain line")
                current = Chain(words[2], words[3], words[4], int(words[5]))
            elif words[0] == "end":
                if current is None or len(current.flops) != current.length:
                    raise ValueError(f"{where}: chain ends after "
                                     f"{len(current.flops) if current else 0} flops, its header gives "
                                     f"{current.length if current else '?'}")
                chains[bit_of(current.scan_in, where)] = current
                current = None
            elif len(words) == 2 and words[1] in ("rise", "fall") and current is not None:
                if is_spare(words[0]):
                    raise ValueError(f"{where}: spare flop {words[0]} on a chain")
                current.flops.append((words[0].replace("\\", ""), words[1]))
            else:
                raise ValueError(f"{where}: unparsed line")
    if current is not None:
        raise ValueError(f"{path}: the last chain has no end line")
    return chains, blocks


def edges(chain):
    """The shift edges along the chain, as runs of positions."""
    runs = []
    for position, (_, edge) in enumerate(chain.flops, 1):
        if runs and runs[-1][0] == edge:
            runs[-1][2] = position
        else:
            runs.append([edge, position, position])
    if len(runs) == 1:
        return runs[0][0]
    return ", ".join(f"{edge} {first}-{last}" for edge, first, last in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="the level's scan_chains.txt")
    parser.add_argument("--block-chains", type=pathlib.Path, help="scan_chains.txt of the hardened partition")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out-dir", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        chains, blocks = read_chains(args.chains)
        if blocks and not args.block_chains:
            raise ValueError(f"{args.chains}: block chains but no --block-chains")
        inner, _ = read_chains(args.block_chains) if args.block_chains else ({}, [])
        for instance, inner_in, inner_out, outer_in, outer_out, where in blocks:
            source = inner.get(bit_of(inner_in, where))
            if source is None or source.scan_out != inner_out:
                raise ValueError(f"{where}: the partition has no chain {inner_in} to {inner_out}")
            # A partition's rx_clk pin is driven by the sensor clock of its own port.
            clock = source.clock
            index = re.search(r"(\d+)$", instance)
            if clock == "rx_clk" and index:
                clock = f"rx_clk{index.group(1)}"
            chain = Chain(outer_in, outer_out, clock, source.length, f"{instance} {inner_in}")
            chain.flops = [(f"{instance}/{flop}", edge) for flop, edge in source.flops]
            chains[bit_of(outer_in, where)] = chain
        if sorted(chains) != list(range(len(chains))):
            raise ValueError(f"scan_in bits {sorted(chains)} are not 0 to {len(chains) - 1}")
    except (OSError, ValueError) as error:
        print(f"FAIL scan description of {args.design}: {error}")
        return 1

    args.out_dir.mkdir(parents=True, exist_ok=True)
    table = args.out_dir / f"{args.design}_scan.txt"
    order = args.out_dir / f"{args.design}_scan_order.csv"
    with open(table, "w") as text:
        text.write(f"Scan chains of {args.design}\n\n")
        text.write("Shift with scan_en = 1 and test_mode = 1, every clock at 10 ns. Position 1 is the flop\n")
        text.write("that takes scan_in; scan_out gives the bit applied N shift cycles earlier (N flops),\n")
        text.write("inverted when N is odd, because every flop shifts SI in and drives QN out. Each chain\n")
        text.write(f"lists its flops in {order.name}.\n")
        text.write("The spare flops for metal-only ECOs (spare_*) are on no chain: they have no scan input,\n")
        text.write("their D is tied low and their output is open.\n\n")
        text.write(f"{'chain':<6}{'scan_in':<14}{'scan_out':<14}{'clock':<10}{'flops':>6}  {'scan_out is':<12}"
                   f"{'edge':<30}through\n")
        for bit, chain in sorted(chains.items()):
            polarity = "inverted" if chain.length % 2 else "true"
            text.write(f"{bit:<6}{chain.scan_in:<14}{chain.scan_out:<14}{chain.clock:<10}{chain.length:>6}  "
                       f"{polarity:<12}{edges(chain):<30}{chain.through or '-'}\n")
        total = sum(chain.length for chain in chains.values())
        text.write(f"\n{len(chains)} chains, {total} flops\n")
    with open(order, "w", newline="") as data:
        writer = csv.writer(data)
        writer.writerow(["chain", "scan_in", "position", "flop", "edge"])
        for bit, chain in sorted(chains.items()):
            for position, (flop, edge) in enumerate(chain.flops, 1):
                writer.writerow([bit, chain.scan_in, position, flop, edge])
    print(f"scan description of {args.design}: {len(chains)} chains in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
