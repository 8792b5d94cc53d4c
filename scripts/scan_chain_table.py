#!/usr/bin/env python3
# ============================================================================
# scan_chain_table.py
# Shift lengths and parities of the stitched chains
# ============================================================================

import argparse
import collections
import pathlib
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the scan flush bench's table of chain lengths and parities.")
    parser.add_argument("chains", help="chain list written by the scan stitch")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    return parser.parse_args()


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            chain, order, kind, cell, parity = line.split()
            chains[int(chain)].append((int(order), kind, cell, int(parity)))
    return chains


def main():
    arguments = parse_arguments()
    chains = read_chains(arguments.chains)
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"chain table: chains in {arguments.chains} are not numbered 0 to {len(chains) - 1}")

    rows = []
    for chain in sorted(chains):
        cells = sorted(chains[chain])
        if [order for order, *_ in cells] != list(range(len(cells))):
            sys.exit(f"chain table: chain {chain} has a gap in its order")
        if cells[-1][1] != "port" or cells[-1][2] != f"scan_out[{chain}]":
            sys.exit(f"chain table: chain {chain} does not end on scan_out[{chain}]")
        flops = sum(1 for _, kind, *_ in cells if kind == "flop")
        lockups = sum(1 for _, kind, *_ in cells if kind == "lockup")
        parity = cells[-1][3]
        if parity != flops % 2:
            sys.exit(f"chain table: chain {chain} has {flops} inverting flops but parity {parity}")
        rows.append((chain, flops, lockups, parity))

    # A lockup latch adds no cycle. It is transparent while the launching
    # clock is low and closes on the rising edge that the next flop samples,
    # so it only moves the hand-over by half a period.
    text = [
        "// ============================================================================",
        "// scan_chains.svh",
        "// Chain lengths and parities for the scan flush",
        "// ============================================================================",
        "",
        f"localparam int CHAIN_COUNT = {len(rows)};",
        "",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(row[1]) for row in rows) + "};",
        "localparam int CHAIN_LOCKUP [CHAIN_COUNT] = '{" + ", ".join(str(row[2]) for row in rows) + "};",
        "localparam bit CHAIN_PARITY [CHAIN_COUNT] = '{" + ", ".join(str(row[3]) for row in rows) + "};",
        "",
    ]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text))

    lengths = [row[1] for row in rows]
    print(f"chain table: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(row[2] for row in rows)} lockup latches, written to {out}")


if __name__ == "__main__":
    main()
