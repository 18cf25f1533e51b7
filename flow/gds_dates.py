#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_dates.py  Clear the dates of a GDSII stream in place
# ----------------------------------------------------------------------------
"""Set every BGNLIB and BGNSTR date of a GDSII file to zero.

The stream writer that the flow calls stamps the library and each cell with
the time of writing, so two runs on the same database give files that
differ in those dates only. With the dates cleared, a rebuild from the same
database gives the same bytes and the same SHA-256 sum. Zero is what
KLayout itself writes when its GDS writer is told to leave the timestamps
out (SaveLayoutOptions.gds2_write_timestamps = false).

Only the 24 date bytes of those records change: the file keeps its size and
every other byte. The script stops with an error on a record that runs past
the end of the file, a date record of the wrong length, a stream without
ENDLIB, or anything but zero padding after ENDLIB.

Usage: gds_dates.py FILE.gds
"""

import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_RECORD_LENGTH = 28          # 4 header bytes and twelve 2-byte integers


def clear_dates(data):
    """Zero the dates in the records of data (a bytearray); return the count."""
    if len(data) < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        raise ValueError("the file does not open with a GDSII HEADER record")
    offset = 0
    cleared = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"stream ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset} is not valid")
        if kind in (BGNLIB, BGNSTR):
            if length != DATE_RECORD_LENGTH:
                raise ValueError(f"date record of length {length} at byte {offset}")
            data[offset + 4:offset + length] = bytes(length - 4)
            cleared += 1
        offset += length
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise ValueError(f"bytes other than zero padding after ENDLIB at byte {offset}")
    return cleared


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: gds_dates.py FILE.gds\n")
        return 2
    path = argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        sys.stderr.write(f"gds_dates.py: {path}: {error}\n")
        return 1
    scratch = path + ".dates"
    with open(scratch, "wb") as stream:
        stream.write(data)
    os.replace(scratch, path)
    print(f"gds dates: {cleared} date records cleared in {path} ({len(data)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
