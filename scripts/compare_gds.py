#!/usr/bin/env python3
"""Compares two GDS streams record by record. The modification and access dates in the library
and structure headers (BGNLIB, BGNSTR) are left out; every other record must be equal byte for
byte. Exits non-zero on the first difference or on a stream that cannot be read."""
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_gds.py A.gds B.gds")
    count = 0
    dated = 0
    try:
        left = records(sys.argv[1])
        right = records(sys.argv[2])
        for a, b in zip(left, right):
            count += 1
            if a[1] != b[1]:
                print(f"FAIL record {count}: type {a[1]:04x} against {b[1]:04x} at bytes {a[0]} and {b[0]}")
                sys.exit(1)
            if a[1] in DATED:
                dated += 1
                continue
            if a[2] != b[2]:
                print(f"FAIL record {count}: type {a[1]:04x} differs at bytes {a[0]} and {b[0]}")
                sys.exit(1)
        extra = sum(1 for _ in left) + sum(1 for _ in right)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    if extra:
        print(f"FAIL the streams differ in length by {extra} records")
        sys.exit(1)
    print(f"PASS {count} records equal, {dated} date headers left out")


if __name__ == "__main__":
    main()
