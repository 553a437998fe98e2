#!/usr/bin/env python3
import argparse

from common import classify, level_files, read_def, read_lef, run

SLVT_SHARE = 35.0
SLVT_AIM = 20.0


def main(report):
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each level.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF, once for each level")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    masters, _ = read_lef(args.lef)
    for level, path in level_files(args.defs):
        cells = classify(read_def(path), masters)["cell"]
        slvt = sum(component["master"].endswith("_SL") for component, _ in cells)
        share = 100.0 * slvt / len(cells)
        report.judge(f"{level} SLVT {slvt} of {len(cells)} cells, {share:.1f}%, target at most {SLVT_SHARE:.0f}% "
                     f"(aim {SLVT_AIM:.0f}%)", share <= SLVT_SHARE)
    return report.finish()


if __name__ == "__main__":
    run("slvt_share", main)
