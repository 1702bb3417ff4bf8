#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its library and structure records zeroed."""
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def body_hash(path):
    digest = hashlib.sha256()
    ended = False
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: record header cut at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        # Both records hold a modification and an access date, six 2-byte words each.
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"{path}: date record of {length} bytes at byte {offset}")
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"{path}: no ENDLIB record")
    digest.update(data[offset:])
    return digest.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_body_hash.py FILE.gds")
    print(body_hash(sys.argv[1]))
