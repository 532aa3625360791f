#!/usr/bin/env python3
"""sha256 of a GDS file with the dates of its library and structure headers zeroed: python3 scripts/gds_digest.py GDS...

Two writes of one layout differ only in those dates, so equal digests show
an equal layout."""

import hashlib
import struct
import sys

# record types whose payload is the modification and access dates
DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: {path}: a record header is cut off at byte {offset}")
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4 or offset + length > len(data):
            if length == 0 and not data[offset:].strip(b"\0"):
                break  # padding after ENDLIB
            sys.exit(f"gds_digest: {path}: a record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if record[2:4] in DATED:
            record = record[:4] + b"\0" * (length - 4)
        sha.update(record)
        offset += length
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
