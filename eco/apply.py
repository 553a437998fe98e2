#!/usr/bin/env python3
"""Copy the project's sources into a folder and apply a revision's patches to the copy.

A file of the copy is rewritten only when its content changes, so make's
date checks downstream follow content.
"""
import argparse
import filecmp
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--folders", nargs="+", required=True)
    parser.add_argument("--patches", nargs="+", required=True, type=Path)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for folder in args.folders:
            if not Path(folder).is_dir():
                sys.exit(f"apply: no folder {folder}")
            shutil.copytree(folder, scratch / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

        for patch in args.patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(scratch), "-i", str(patch.resolve())],
                                    capture_output=True, text=True)
            if result.returncode != 0 or "rej" in result.stdout or "fuzz" in result.stdout.lower() or "offset" in result.stdout.lower():
                sys.exit(f"apply: {patch} does not apply cleanly\n{result.stdout}{result.stderr}")

        changed = 0
        wanted = set()
        for source in sorted(scratch.rglob("*")):
            if source.is_dir():
                continue
            relative = source.relative_to(scratch)
            wanted.add(relative)
            target = args.out / relative
            if target.exists() and filecmp.cmp(source, target, shallow=False):
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
            changed += 1

        removed = 0
        for folder in args.folders:
            for target in sorted((args.out / folder).rglob("*")):
                if target.is_file() and target.relative_to(args.out) not in wanted:
                    target.unlink()
                    removed += 1

    print(f"apply: {len(args.patches)} patches, {changed} files written, {removed} removed, in {args.out}")


if __name__ == "__main__":
    main()
