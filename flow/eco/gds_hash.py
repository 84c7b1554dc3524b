#!/usr/bin/env python3
# GDS hash without dates

# The library and every structure carry the time they were written, so two
# streams of one layout differ in those dates alone. They are zeroed before
# the hash.

import hashlib
import sys

DATED_RECORDS = (0x01, 0x05)
END_OF_LIBRARY = 0x04


def content_hash(path):
    data = bytearray(open(path, "rb").read())
    if data[2:4] != b"\x00\x02":
        sys.exit(f"gds_hash: {path} does not begin with a GDS header")
    position = 0
    while True:
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_hash: {path}: bad record at byte {position}")
        if data[position + 2] in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if data[position - length + 2] == END_OF_LIBRARY:
            break
    return hashlib.sha256(data).hexdigest()


if len(sys.argv) < 2:
    sys.exit("usage: gds_hash.py GDS...")
for path in sys.argv[1:]:
    print(f"{content_hash(path)}  {path}")
