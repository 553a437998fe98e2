#!/usr/bin/env python3
import argparse
import re

from common import CannotRun, classify, read_def, read_lef, run

PLANNED = 180000
CORRECTED = 219000
CORRECTED_TILE = 33700
CORRECTED_TOP = 17200
SPARE = re.compile(r"^spare_g\d+_")


def deviation(count, plan):
    return f"{count - plan:+,} ({100.0 * (count - plan) / plan:+.1f}%) on {plan:,}"


def main(report):
    parser = argparse.ArgumentParser(description="Placed standard cells of six tiles and the top.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--block", required=True, help="master of the tile in the cluster")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    masters, _ = read_lef(args.lef)

    # standard cells without fill, decap and taps, the spare cells counted apart from the logic
    tile_cells = classify(read_def(args.tile_def), masters)["cell"]
    cluster = read_def(args.cluster_def)
    top_cells = classify(cluster, masters)["cell"]
    tile_spares = sum(SPARE.match(component["name"]) is not None for component, _ in tile_cells)
    top_spares = sum(SPARE.match(component["name"]) is not None for component, _ in top_cells)
    tile = len(tile_cells) - tile_spares
    top = len(top_cells) - top_spares
    tiles = sum(component["master"] == args.block for component in cluster["components"])
    if not tile or not top or not tiles:
        raise CannotRun(f"counted {tile} cells a tile, {top} at the top and {tiles} tiles")
    total = tiles * tile + top
    spares = tiles * tile_spares + top_spares
    report.say(f"tile {tile:,} cells and {tile_spares} spare cells, {deviation(tile, CORRECTED_TILE)} ({args.tile_def})")
    report.say(f"top {top:,} cells and {top_spares} spare cells, {deviation(top, CORRECTED_TOP)} ({args.cluster_def})")
    report.say(f"{tiles} tiles and the top {total:,} cells and {spares:,} spare cells, {deviation(total, PLANNED)} planned")
    report.judge(f"{tiles} tiles and the top {total:,} cells without spares, {deviation(total, CORRECTED)} of the corrected plan, "
                 "counted", True)
    return report.finish()


if __name__ == "__main__":
    run("placed_cells", main)
