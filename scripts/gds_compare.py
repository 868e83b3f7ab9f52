#!/usr/bin/env python3
"""Compares GDS files record by record, apart from the dates in the library and structure headers.

Prints each file's SHA-256, the SHA-256 of its records with the BGNLIB and BGNSTR dates set to
zero, and the number of dated headers. With two or more files it exits 0 only when every file's
dateless digest equals the first's; a file that ends inside a record, or holds no header, fails.
Usage: gds_compare.py FILE [FILE ...]
"""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digests(path):
    data = open(path, "rb").read()
    plain = hashlib.sha256(data).hexdigest()
    dateless = hashlib.sha256()
    at = 0
    dated = 0
    ended = False
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record of {length} bytes at byte {at}")
        record = data[at:at + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        dateless.update(record)
        at += length
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library")
    if dated == 0:
        raise ValueError(f"{path}: no library or structure header")
    dateless.update(data[at:])
    return plain, dateless.hexdigest(), dated


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    rows = []
    try:
        for path in paths:
            rows.append((path, *digests(path)))
    except (OSError, ValueError) as error:
        print(f"GDS COMPARE FAIL: {error}")
        return 1
    for path, plain, dateless, dated in rows:
        print(f"{path}\n  sha256 {plain}\n  sha256 without dates {dateless} ({dated} dated headers)")
    differ = [row[0] for row in rows[1:] if row[2] != rows[0][2]]
    if differ:
        print("GDS COMPARE FAIL: differs from " + rows[0][0] + ": " + " ".join(differ))
        return 1
    if len(rows) > 1:
        print("GDS COMPARE PASS: equal apart from header dates" if any(r[1] != rows[0][1] for r in rows[1:])
              else "GDS COMPARE PASS: equal byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
