#!/usr/bin/env python3
import argparse

from common import CannotRun, classify, core_area, read_def, read_lef, run

TILE_UTILIZATION = 54.0
TILE_CHANNEL = 12.0
TURNED = ("E", "W", "FE", "FW")


def main(report):
    parser = argparse.ArgumentParser(description="Utilization of the tile and the channels between tiles.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--block", required=True, help="master of the tile in the cluster")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    masters, sites = read_lef(args.lef)

    # standard cells other than fill and decap, taps and macros, over the core
    design = read_def(args.tile_def)
    kinds = classify(design, masters)
    core = core_area(design, sites)
    used = {kind: sum(area for _, area in kinds[kind]) for kind in ("cell", "tap", "macro")}
    share = 100.0 * sum(used.values()) / core
    report.say(f"tile cells {used['cell']:.1f} um2, taps {used['tap']:.1f} um2, macros {used['macro']:.1f} um2, "
               f"core {core:.1f} um2 ({args.tile_def})")
    report.judge(f"tile utilization {share:.1f}%, target at most {TILE_UTILIZATION:.0f}% "
                 f"({share - TILE_UTILIZATION:+.1f} points)", share <= TILE_UTILIZATION)

    # gaps between neighbours in each row of tiles
    design = read_def(args.cluster_def)
    scale = design["units"]
    rows = {}
    for component in design["components"]:
        if component["master"] != args.block:
            continue
        if component["x"] is None:
            raise CannotRun(f"{component['name']} is not placed")
        if args.block not in masters:
            raise CannotRun(f"no LEF for {args.block}")
        width, height = masters[args.block]["size"]
        if component["orient"] in TURNED:
            width = height
        rows.setdefault(component["y"], []).append((component["x"] / scale, component["x"] / scale + width, component["name"]))
    channels = 0
    for row in rows.values():
        row.sort()
        for (_, west_right, west), (east_left, _, east) in zip(row, row[1:]):
            channels += 1
            channel = east_left - west_right
            report.judge(f"channel {west} to {east} {channel:.3f} um, target at most {TILE_CHANNEL:.0f} um",
                         0 <= channel <= TILE_CHANNEL)
    if not channels:
        raise CannotRun(f"no two instances of {args.block} share a row in {args.cluster_def}")
    return report.finish()


if __name__ == "__main__":
    run("utilization", main)
