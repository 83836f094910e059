#!/usr/bin/env python3
# SHA-256 of a GDS file with the dates of its BGNLIB and BGNSTR records set to zero, so two writes
# of one layout at different times give one digest
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    if position != len(data):
        raise SystemExit(f"{path}: {len(data) - position} bytes after the last record")
    return hashlib.sha256(data).hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE...")
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name}")
