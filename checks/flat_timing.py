#!/usr/bin/env python3
import argparse

from common import CannotRun, judge_annotation, read_dump, run
from clock_figures import clock_figures

# no path at all gives the timer's infinite slack
UNTIMED = 1e20


def main(report):
    parser = argparse.ArgumentParser(description="Flat setup and hold slack of the cluster with its tiles.")
    parser.add_argument("--tile-dump", required=True, help="timing dump of the tile alone")
    parser.add_argument("--cluster-dump", required=True, help="timing dump of the flat cluster")
    args = parser.parse_args()
    _, tile_records = read_dump(args.tile_dump, ("annotation",))
    head, records = read_dump(args.cluster_dump, ("annotation", "block_pin", "slack", "source", "sink"))
    judge_annotation(report, tile_records, head, records)

    for record in records["slack"]:
        for check in ("setup", "hold"):
            slack = record[check]
            if abs(slack) >= UNTIMED:
                raise CannotRun(f"{check} at {record['mode']} {record['corner']} has no timed path")
            report.judge(f"{head['design']} flat {record['mode']} {record['corner']} {check} slack {slack:.1f} ps, "
                         "target at least 0 ps", slack >= 0)

    for figure in clock_figures(records):
        report.say(f"{head['design']} flat {figure['clock']} {figure['corner']}: insertion {figure['insertion']:.1f} ps "
                   f"at {figure['latest']}, skew {figure['skew']:.1f} ps over {figure['registers']} registers")
    return report.finish()


if __name__ == "__main__":
    run("flat_timing", main)
