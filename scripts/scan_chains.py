#!/usr/bin/env python3
"""Write the chain lengths of a stitched design as an include for the scan flush testbench."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def read_chains(path):
    orders = defaultdict(list)
    domains = defaultdict(set)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            sys.exit(f"{path}:{number}: expected chain, order, instance and clock")
        chain, order, _, domain = words
        orders[int(chain)].append(int(order))
        domains[int(chain)].add(domain)
    return orders, domains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list written by the scan stitch")
    parser.add_argument("--count", type=int, required=True, help="scan ports of the design")
    parser.add_argument("--out", required=True, help="include file to write")
    args = parser.parse_args()

    orders, domains = read_chains(args.chains)
    if sorted(orders) != list(range(args.count)):
        sys.exit(f"{args.chains}: chains {sorted(orders)}, expected 0 to {args.count - 1}")
    lengths = []
    for chain in range(args.count):
        if sorted(orders[chain]) != list(range(len(orders[chain]))):
            sys.exit(f"{args.chains}: chain {chain} has gaps or repeats in its order")
        if len(domains[chain]) != 1:
            sys.exit(f"{args.chains}: chain {chain} mixes clocks {sorted(domains[chain])}")
        lengths.append(len(orders[chain]))

    text = [f"localparam int CHAIN_COUNT = {args.count};",
            "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};",
            "localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{"
            + ", ".join(f'"{next(iter(domains[chain]))}"' for chain in range(args.count)) + "};"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")
    for chain in range(args.count):
        print(f"chain {chain:2d} {next(iter(domains[chain]))} {lengths[chain]} flops")


if __name__ == "__main__":
    main()
