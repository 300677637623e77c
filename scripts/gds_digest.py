#!/usr/bin/env python3
"""SHA-256 of a GDS stream without its dates."""

import argparse
import hashlib
import sys

# BGNLIB and BGNSTR records carry only the creation and modification dates
DATED_RECORDS = (0x01, 0x05)


def digest(path):
    data = open(path, "rb").read()
    sums = hashlib.sha256()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken record at byte {position}")
        record = data[position + 2]
        body = data[position + 4:position + length]
        sums.update(data[position:position + 4])
        if record not in DATED_RECORDS:
            sums.update(body)
        position += length
        if record == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sums.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds digest: FAIL, {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
