#!/usr/bin/env python3
"""Copies a GDS stream with the dates of its library and of every structure
set to one fixed time, so that the same layout always gives the same bytes."""

import argparse
import os
import struct
import sys
import tempfile
from datetime import datetime

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
TWO_BYTE_INTEGER = 0x02
DATE_LENGTH = 4 + 12 * 2


class GdsError(Exception):
    pass


def records(data):
    """Offset, length and record type of each record up to ENDLIB."""
    offset = 0
    while offset + 4 <= len(data):
        length = (data[offset] << 8) | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or length % 2:
            raise GdsError(f"record at byte {offset} has length {length}")
        if offset + length > len(data):
            raise GdsError(f"record at byte {offset} of length {length} runs past the end at byte {len(data)}")
        yield offset, length, kind
        offset += length
        if kind == ENDLIB:
            # Writers pad the stream with zeros to a whole block.
            if data.count(0, offset) != len(data) - offset:
                raise GdsError(f"bytes other than zero padding after ENDLIB at byte {offset}")
            return
    raise GdsError(f"no ENDLIB in {len(data)} bytes")


def set_dates(data, stamp):
    """Sets the modification and access dates of BGNLIB and BGNSTR in place."""
    fields = (stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second) * 2
    date = struct.pack(">12h", *fields)
    counts = {BGNLIB: 0, BGNSTR: 0}
    first = True
    for offset, length, kind in records(data):
        if first and kind != HEADER:
            raise GdsError(f"first record has type 0x{kind:02x}, not HEADER")
        first = False
        if kind in counts:
            if length != DATE_LENGTH or data[offset + 3] != TWO_BYTE_INTEGER:
                raise GdsError(f"date record at byte {offset} has length {length} "
                               f"and data type 0x{data[offset + 3]:02x}")
            data[offset + 4:offset + DATE_LENGTH] = date
            counts[kind] += 1
    if counts[BGNLIB] != 1:
        raise GdsError(f"{counts[BGNLIB]} BGNLIB records")
    return counts[BGNSTR]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS stream to read")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--time", default="2000-01-01 00:00:00",
                        help="date written, YYYY-MM-DD HH:MM:SS (default %(default)s)")
    args = parser.parse_args()

    try:
        stamp = datetime.strptime(args.time, "%Y-%m-%d %H:%M:%S")
    except ValueError as error:
        parser.error(str(error))

    # Written beside the target and renamed, so that a failed run leaves no copy.
    try:
        with open(args.source, "rb") as source:
            data = bytearray(source.read())
        structures = set_dates(data, stamp)
        folder = os.path.dirname(os.path.abspath(args.target))
        with tempfile.NamedTemporaryFile(dir=folder, prefix=".gds_time.", delete=False) as target:
            try:
                target.write(data)
                target.close()
                os.chmod(target.name, 0o644)
                os.replace(target.name, args.target)
            except OSError:
                os.unlink(target.name)
                raise
    except (OSError, GdsError) as error:
        print(f"gds_time: {args.source}: {error}", file=sys.stderr)
        return 1
    print(f"gds_time: {args.target}: library and {structures} structures dated {stamp}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
