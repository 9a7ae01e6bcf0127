#!/usr/bin/env python3
# GDS timestamp clear

import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def clear(data):
    cleared = 0
    position = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise ValueError(f"record header cut off at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > size:
            raise ValueError(f"record of {length} bytes at byte {position} runs past the file's end")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        if record == ENDLIB:
            return cleared, position
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description="Set every library and structure date of a GDS file to zero.")
    parser.add_argument("gds", help="GDS file, rewritten in place")
    arguments = parser.parse_args()

    print(f"gds_timestamps: reading {arguments.gds}", flush=True)
    try:
        with open(arguments.gds, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        print(f"gds_timestamps: ERROR {error}", file=sys.stderr)
        return 1
    try:
        cleared, end = clear(data)
    except ValueError as error:
        print(f"gds_timestamps: ERROR {arguments.gds}: {error}", file=sys.stderr)
        return 1
    if cleared == 0 or data[0:4] != b"\x00\x06\x00\x02":
        print(f"gds_timestamps: ERROR {arguments.gds} has no header or no dates", file=sys.stderr)
        return 1

    # Write beside the file and rename, so that a failed write leaves the file as it was
    temporary = arguments.gds + ".tmp"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, arguments.gds)
    print(f"gds_timestamps: {cleared} dates cleared, {end} bytes up to ENDLIB", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
