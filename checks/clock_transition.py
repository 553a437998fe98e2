#!/usr/bin/env python3
import argparse

from common import judge_annotation, read_dump, run

CLOCK_TRANSITION = 80.0


def judge_level(report, head, records):
    for corner in head["corners"]:
        slews = [record for record in records["clock_slew"] if record["corner"] == corner]
        worst = max(slews, key=lambda record: record["slew"])
        over = sum(record["slew"] > CLOCK_TRANSITION for record in slews)
        report.judge(f"{head['design']} {corner} clock transition {worst['slew']:.1f} ps at {worst['pin']}, "
                     f"{over} of {len(slews)} clock pins over, target at most {CLOCK_TRANSITION:.0f} ps",
                     worst["slew"] <= CLOCK_TRANSITION)


def main(report):
    parser = argparse.ArgumentParser(description="Transition on the clock nets of the tile and of the flat cluster.")
    parser.add_argument("--tile-dump", required=True, help="timing dump of the tile alone")
    parser.add_argument("--cluster-dump", help="timing dump of the flat cluster")
    args = parser.parse_args()
    tile_head, tile_records = read_dump(args.tile_dump, ("annotation", "clock_slew"))
    judge_level(report, tile_head, tile_records)
    if args.cluster_dump:
        head, records = read_dump(args.cluster_dump, ("annotation", "block_pin", "clock_slew"))
        judge_annotation(report, tile_records, head, records)
        judge_level(report, head, records)
    return report.finish()


if __name__ == "__main__":
    run("clock_transition", main)
