#!/usr/bin/env python3
"""sha256 of a GDS stream with the dates of its library and structures set to zero.

The layout writer stamps BGNLIB and BGNSTR with the time of writing, so two writes of the same layout differ there
and nowhere else.
"""
import argparse
import hashlib
import sys

DATED_RECORDS = {0x01, 0x05}
ENDLIB = 0x04


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} does not fit")
        if record in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: dated record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        records += 1
        position += length
        if record == ENDLIB:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:position])).hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records)")
    return status


if __name__ == "__main__":
    sys.exit(main())
