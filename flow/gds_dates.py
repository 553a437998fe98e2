#!/usr/bin/env python3
"""Set the dates in the library and structure headers of GDS files to zero, or check that they are."""
import argparse
import os
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}

# two dates of six 16-bit words each, modification and last access, left as zeros exactly as
# KLayout's writer leaves them with its timestamps turned off
DATES_SIZE = 24


class Unreadable(Exception):
    pass


def dated_headers(data):
    """Offsets of the dates of every BGNLIB and BGNSTR record, with the record's name."""
    offset = 0
    headers = []
    while True:
        if offset + 4 > len(data):
            raise Unreadable(f"ends at byte {len(data)} inside a record or before ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise Unreadable(f"record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise Unreadable(f"record at byte {offset} runs past the end at byte {len(data)}")
        if offset == 0 and kind != HEADER:
            raise Unreadable("does not start with a HEADER record")
        if kind in DATED:
            if length != 4 + DATES_SIZE:
                raise Unreadable(f"{DATED[kind]} of length {length} at byte {offset}")
            headers.append((offset + 4, DATED[kind]))
        offset += length
        if kind == ENDLIB:
            break

    # some writers pad the stream to a block size with zeros
    if any(data[offset:]):
        raise Unreadable(f"holds data after ENDLIB at byte {offset}")
    if not headers or headers[0][1] != "BGNLIB":
        raise Unreadable("has no BGNLIB record")
    return headers


def date_text(data, offset):
    year, month, day, hour, minute, second = struct.unpack_from(">6H", data, offset)
    return f"{year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="change nothing and fail on a header that carries a date")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.gds:
        try:
            with open(path, "rb") as stream:
                data = bytearray(stream.read())
            headers = dated_headers(data)
        except (OSError, Unreadable) as error:
            print(f"gds dates: ERROR: {path}: {error}", file=sys.stderr)
            sys.exit(2)

        dated = [(offset, name) for offset, name in headers if any(data[offset:offset + DATES_SIZE])]
        if args.check:
            if dated:
                offset, name = dated[0]
                print(f"gds dates: FAIL: {path}: {len(dated)} of {len(headers)} headers carry a date, "
                      f"the first a {name} written {date_text(data, offset)}")
                failed = True
            else:
                print(f"gds dates: PASS: {path}: none of {len(headers)} headers carries a date")
            continue

        # the copy is renamed over the original, so an interrupted run leaves no half-written file
        for offset, _ in dated:
            data[offset:offset + DATES_SIZE] = bytes(DATES_SIZE)
        temporary = f"{path}.undated"
        with open(temporary, "wb") as stream:
            stream.write(data)
        os.replace(temporary, path)
        print(f"gds dates: {path}: dates of {len(dated)} of {len(headers)} headers set to zero")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
