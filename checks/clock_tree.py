#!/usr/bin/env python3
import argparse

from common import CannotRun, judge_annotation, read_dump, run
from clock_figures import clock_figures

TILE_INSERTION = 350.0
TILE_INSERTION_PLANNED = 270.0
TILE_SKEW = 65.0
CLUSTER_INSERTION = 595.0
CLUSTER_SKEW = 100.0
TILE_PIN_SPREAD = 30.0


def unclocked(report, design, records):
    missing = len(records["unclocked"])
    report.judge(f"{design}: {missing} register clock pins without a clock arrival, target 0", missing == 0)


def main(report):
    parser = argparse.ArgumentParser(description="Clock insertion and skew of the tile and of the flat cluster.")
    parser.add_argument("--tile-dump", required=True, help="timing dump of the tile alone")
    parser.add_argument("--cluster-dump", required=True, help="timing dump of the flat cluster")
    parser.add_argument("--tiles", type=int, required=True, help="tile instances in the cluster")
    args = parser.parse_args()

    # tile from its own clock pin
    head, records = read_dump(args.tile_dump, ("annotation", "source", "sink"))
    tile_records = records
    unclocked(report, head["design"], records)
    for figure in clock_figures(records):
        name = f"{head['design']} {figure['clock']} {figure['corner']}"
        report.judge(f"{name} insertion {figure['insertion']:.1f} ps at {figure['latest']}, target at most "
                     f"{TILE_INSERTION:.0f} ps ({figure['insertion'] - TILE_INSERTION_PLANNED:+.1f} ps on the "
                     f"planned {TILE_INSERTION_PLANNED:.0f} ps)", figure["insertion"] <= TILE_INSERTION)
        report.judge(f"{name} skew {figure['skew']:.1f} ps over {figure['registers']} registers, target at most "
                     f"{TILE_SKEW:.0f} ps", figure["skew"] <= TILE_SKEW)

    # cluster from its own clock pins, flat
    head, records = read_dump(args.cluster_dump, ("annotation", "source", "sink", "block_pin"))
    judge_annotation(report, tile_records, head, records)
    unclocked(report, head["design"], records)
    for figure in clock_figures(records):
        name = f"{head['design']} flat {figure['clock']} {figure['corner']}"
        report.judge(f"{name} insertion {figure['insertion']:.1f} ps at {figure['latest']}, target at most "
                     f"{CLUSTER_INSERTION:.0f} ps", figure["insertion"] <= CLUSTER_INSERTION)
        report.judge(f"{name} skew {figure['skew']:.1f} ps over {figure['registers']} registers, target at most "
                     f"{CLUSTER_SKEW:.0f} ps", figure["skew"] <= CLUSTER_SKEW)

    # the arrival at a tile pin is read at the cells that the pin drives inside the tile, whose wire
    # from the pin is the same in every tile
    arrivals = {}
    for record in records["block_pin"]:
        block = record["pin"].split("/")[0]
        key = (record["corner"], record["clock"])
        middle = (record["early"] + record["late"]) / 2
        arrivals.setdefault(key, {})
        arrivals[key][block] = min(middle, arrivals[key].get(block, middle))
    for (corner, clock), blocks in sorted(arrivals.items()):
        if len(blocks) != args.tiles:
            raise CannotRun(f"{clock} at {corner} reaches {len(blocks)} tile pins, not {args.tiles}")
        earliest = min(blocks, key=blocks.get)
        latest = max(blocks, key=blocks.get)
        spread = blocks[latest] - blocks[earliest]
        report.judge(f"{head['design']} {clock} {corner} tile pin spread {spread:.1f} ps ({earliest} "
                     f"{blocks[earliest]:.1f} to {latest} {blocks[latest]:.1f} ps), target at most "
                     f"{TILE_PIN_SPREAD:.0f} ps", spread <= TILE_PIN_SPREAD)
    return report.finish()


if __name__ == "__main__":
    run("clock_tree", main)
