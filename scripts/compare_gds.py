#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the time stamps of the library and of
each structure (BGNLIB and BGNSTR), which a streaming run writes from the clock.

    scripts/compare_gds.py A.gds B.gds

Prints the number of records and exits 0 when all else is equal, or names the first record that
differs and exits 1. A file that ends inside a record is an error (exit 2)."""
import sys

TIME_STAMPED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"compare_gds: {path}: record at byte {position} has length {length}")
        kind = data[position + 2:position + 4]
        yield kind, b"" if kind in TIME_STAMPED else data[position + 4:position + length]
        position += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = records(sys.argv[1]), records(sys.argv[2])
    count = 0
    while True:
        a, b = next(first, None), next(second, None)
        if a is None and b is None:
            break
        count += 1
        if a != b:
            print(f"compare_gds: record {count} differs ({'end of file' if a is None or b is None else a[0].hex()})")
            sys.exit(1)
    print(f"compare_gds: {count} records equal, time stamps left out")


if __name__ == "__main__":
    main()
