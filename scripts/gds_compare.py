#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the time stamps of the library and its cells."""
import argparse
import itertools
import struct
import sys
from pathlib import Path

# BGNLIB and BGNSTR carry the times of last change and last access, twelve 16-bit words
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


class GdsError(Exception):
    pass


def records(path):
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise GdsError(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise GdsError(f"{path}: record at byte {offset} has the length {length}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == ENDLIB:
            if any(data[offset:]):
                raise GdsError(f"{path}: data after ENDLIB at byte {offset}")
            return
    raise GdsError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    dated = 0
    try:
        pairs = itertools.zip_longest(records(args.first), records(args.second))
        for first, second in pairs:
            count += 1
            if first is None or second is None:
                raise GdsError(f"record {count}: one file ends before the other")
            (offset, kind, body), (_, other_kind, other_body) = first, second
            if kind != other_kind or len(body) != len(other_body):
                raise GdsError(f"record {count} at byte {offset} differs in type or length "
                               f"({kind:04x}/{len(body)} against {other_kind:04x}/{len(other_body)})")
            if kind in DATED:
                dated += body != other_body
                continue
            if body != other_body:
                raise GdsError(f"record {count} at byte {offset} (type {kind:04x}) differs")
        sizes = Path(args.first).stat().st_size, Path(args.second).stat().st_size
        if sizes[0] != sizes[1]:
            raise GdsError(f"the files have {sizes[0]} and {sizes[1]} bytes")
    except (OSError, GdsError) as error:
        print(f"FAIL gds_compare: {error}")
        return 1
    print(f"PASS gds_compare: {count} records equal, {dated} of them differing only in their time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
