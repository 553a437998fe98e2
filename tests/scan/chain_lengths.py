#!/usr/bin/env python3
"""Length and polarity of every scan chain, for the scan shift bench.

The lengths come from the flow's chain reports: a tile's chains from the tile's
report, and the cluster's chain 4t + c through tile t's chain c, or from the
top's own report for chains 24 to 31. The stitch makes every chain pass its
input unchanged. A metal-only change that splices registers into a chain names
the chain's scan input and the count in a table. Each such register is a
flip-flop with an inverted output behind a non-inverting mux, so an odd count
inverts the chain.
"""
import argparse
import pathlib
import re

TILE_CHAINS = 4
PORT = re.compile(r"^scan_in\[(\d+)\]$")


def read_report(path, clock_kinds):
    lengths = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if len(words) < 4 or not words[0].isdigit():
            raise SystemExit(f"chain lengths: {path}:{number}: unreadable line: {line[:80]}")
        if words[1] not in clock_kinds:
            continue
        if not words[2].isdigit():
            raise SystemExit(f"chain lengths: {path}:{number}: no length: {line[:80]}")
        lengths[int(words[0])] = int(words[2])
    return lengths


def read_added(path, chains):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "added"]:
        raise SystemExit(f"chain lengths: {path}: the head is not chain, added")
    added = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        match = PORT.match(fields[0]) if len(fields) == 2 else None
        if not match or not fields[1].isdigit() or int(fields[1]) == 0:
            raise SystemExit(f"chain lengths: {path}:{number}: unreadable line: {line[:80]}")
        chain = int(match.group(1))
        if chain >= chains or chain in added:
            raise SystemExit(f"chain lengths: {path}:{number}: chain {chain} is no chain of {chains}, or listed twice")
        added[chain] = int(fields[1])
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="chain report of the tile")
    parser.add_argument("--cluster", help="chain report of the top, for the cluster's chains")
    parser.add_argument("--tile-added", help="registers that a change spliced into the tile's chains")
    parser.add_argument("--cluster-added", help="registers that a change spliced into the top's chains")
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--inverted", required=True)
    args = parser.parse_args()

    tile = read_report(args.tile, {"clk", "hclk"})
    if sorted(tile) != list(range(TILE_CHAINS)):
        raise SystemExit(f"chain lengths: {args.tile}: chains {sorted(tile)}, expected 0 to {TILE_CHAINS - 1}")
    tile_added = read_added(args.tile_added, TILE_CHAINS) if args.tile_added else {}
    if args.cluster:
        own = read_report(args.cluster, {"clk", "hclk"})
        first = 6 * TILE_CHAINS
        if sorted(own) != list(range(first, first + 8)):
            raise SystemExit(f"chain lengths: {args.cluster}: own chains {sorted(own)}, expected {first} to {first + 7}")
        lengths = [tile[chain % TILE_CHAINS] if chain < first else own[chain] for chain in range(first + 8)]
        added = read_added(args.cluster_added, len(lengths)) if args.cluster_added else {}
        added = {chain: added.get(chain, 0) + (tile_added.get(chain % TILE_CHAINS, 0) if chain < first else 0)
                 for chain in range(len(lengths))}
    elif args.cluster_added:
        raise SystemExit("chain lengths: --cluster-added without --cluster")
    else:
        lengths = [tile[chain] for chain in range(TILE_CHAINS)]
        added = {chain: tile_added.get(chain, 0) for chain in range(TILE_CHAINS)}
    lengths = [length + added[chain] for chain, length in enumerate(lengths)]
    inverted = [added[chain] % 2 for chain in range(len(lengths))]

    pathlib.Path(args.lengths).write_text("".join(f"{length:x}\n" for length in lengths))
    pathlib.Path(args.inverted).write_text("".join(f"{flag}\n" for flag in inverted))
    for chain, length in enumerate(lengths):
        if added[chain]:
            print(f"chain lengths: chain {chain} {length} registers, {added[chain]} added"
                  f"{', inverting' if inverted[chain] else ''}")
    print(f"chain lengths: {len(lengths)} chains, longest {max(lengths)}, {sum(inverted)} inverting")

if __name__ == "__main__":
    main()
