#!/usr/bin/env python3
"""Check that pictures are PNG files without chunks that vary between runs.

A picture that the build writes is committed, so a rebuild from the same
commit must give the same bytes. Time stamps (tIME) and text chunks
(tEXt, zTXt, iTXt, where ImageMagick writes its dates) would change them on
every rebuild. Each file must parse to its end with good CRCs, start with
IHDR and end with IEND. Ends with 1 if any file fails, 2 on bad usage.
"""

import struct
import sys
import zlib
from pathlib import Path

SIGNATURE = b"\x89PNG\r\n\x1a\n"
VARYING = {"tIME", "tEXt", "zTXt", "iTXt"}


def problems(path):
    """Return a list of what is wrong with one file."""
    data = Path(path).read_bytes()
    if not data.startswith(SIGNATURE):
        return ["not a PNG file"]
    found = []
    kinds = []
    offset = len(SIGNATURE)
    while offset < len(data):
        if offset + 12 > len(data):
            return found + [f"truncated chunk at byte {offset}"]
        length, = struct.unpack(">I", data[offset:offset + 4])
        kind = data[offset + 4:offset + 8]
        body = data[offset + 8:offset + 8 + length]
        if len(body) != length or offset + 12 + length > len(data):
            return found + [f"truncated chunk at byte {offset}"]
        crc, = struct.unpack(">I", data[offset + 8 + length:offset + 12 + length])
        name = kind.decode("latin-1")
        if zlib.crc32(kind + body) != crc:
            found.append(f"bad CRC in chunk {name} at byte {offset}")
        if name in VARYING:
            found.append(f"varying chunk {name} at byte {offset}")
        kinds.append(name)
        offset += 12 + length
    if not kinds or kinds[0] != "IHDR":
        found.append("first chunk is not IHDR")
    if not kinds or kinds[-1] != "IEND":
        found.append("last chunk is not IEND")
    return found


def main(paths):
    if not paths:
        print("usage: check_png.py PNG...", file=sys.stderr)
        return 2
    failed = 0
    for path in paths:
        try:
            found = problems(path)
        except OSError as error:
            found = [f"cannot read: {error}"]
        for problem in found:
            print(f"FAIL {path}: {problem}")
        if found:
            failed += 1
        else:
            print(f"PASS {path}")
    print(f"check-images: {len(paths) - failed} of {len(paths)} pictures without varying chunks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
