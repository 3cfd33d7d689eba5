#!/usr/bin/env python3
"""Compare two GDSII streams record by record.

Usage: gds_records.py A.gds B.gds [--show N]

Walks both streams' records (length, record type, data type, data) side by side and prints, for each
record type, how many records differ, then the first N differing records with their offsets and data.
The last line is "gds records: same, N records" (exit 0) or "gds records: differ, ..." (exit 1). A stream
that cannot be read to its ENDLIB record, or two streams with a different record sequence, exit 1 too.
"""
import collections
import mmap
import struct
import sys

NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS", 0x21: "PATHTYPE",
    0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE", 0x2B: "PROPATTR",
    0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX", 0x30: "BGNEXTN", 0x31: "ENDEXTN",
}


def records(data):
    """Yield (offset, record type, raw record) up to and including ENDLIB."""
    offset = 0
    size = len(data)
    while offset + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > size:
            raise ValueError(f"bad record length {length} at offset {offset}")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == 0x04:
            return
    raise ValueError(f"no ENDLIB record before offset {offset}")


def describe(kind, raw):
    name = NAMES.get(kind, f"0x{kind:02x}")
    payload = raw[4:]
    if kind in (0x01, 0x05) and len(payload) == 24:
        values = struct.unpack(">12h", payload)
        return f"{name} modified {values[0]}-{values[1]:02d}-{values[2]:02d} {values[3]:02d}:{values[4]:02d}:" \
               f"{values[5]:02d} accessed {values[6]}-{values[7]:02d}-{values[8]:02d} " \
               f"{values[9]:02d}:{values[10]:02d}:{values[11]:02d}"
    if kind in (0x02, 0x06, 0x12, 0x19):
        text = payload.rstrip(b"\0").decode("ascii", "replace")
        return f"{name} {text}"
    return f"{name} {payload[:32].hex()}"


def main():
    args = sys.argv[1:]
    show = 10
    if "--show" in args:
        index = args.index("--show")
        show = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    files = [open(path, "rb") for path in args]
    maps = [mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) for handle in files]
    differing = collections.Counter()
    shown = []
    total = 0
    try:
        walks = [records(data) for data in maps]
        while True:
            first = next(walks[0], None)
            second = next(walks[1], None)
            if first is None and second is None:
                break
            if first is None or second is None:
                print(f"gds records: differ, one stream ends after {total} records")
                sys.exit(1)
            total += 1
            if first[1] != second[1]:
                print(f"gds records: differ, record {total} is {NAMES.get(first[1], first[1])} at offset "
                      f"{first[0]} in {args[0]} and {NAMES.get(second[1], second[1])} at {second[0]} in {args[1]}")
                sys.exit(1)
            if first[2] != second[2]:
                differing[NAMES.get(first[1], f"0x{first[1]:02x}")] += 1
                if len(shown) < show:
                    shown.append((total, first[0], describe(first[1], first[2]), describe(second[1], second[2])))
    except ValueError as error:
        print(f"gds records: differ, a stream cannot be read: {error}")
        sys.exit(1)
    if not differing:
        print(f"gds records: same, {total} records")
        return
    for name, count in sorted(differing.items()):
        print(f"differing {name} records: {count}")
    for number, offset, first, second in shown:
        print(f"record {number} at offset {offset}:\n  {args[0]}: {first}\n  {args[1]}: {second}")
    print(f"gds records: differ, {sum(differing.values())} of {total} records")
    sys.exit(1)


if __name__ == "__main__":
    main()
