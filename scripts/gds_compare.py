#!/usr/bin/env python3
import argparse
import collections
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR", 0x06: "STRNAME",
    0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER",
    0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE",
    0x17: "PRESENTATION", 0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE",
}
# BGNLIB and BGNSTR hold the modification and access times, six 16-bit words each.
DATED = {0x01, 0x05}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        yield kind, data[position:position + length]
        position += length
        if kind == 0x04:
            break


def stamp(record):
    words = struct.unpack(">12h", record[4:28])
    return "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*words[:6])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--dates", action="store_true", help="count a date stamp that differs as a difference too")
    args = parser.parse_args()

    counts = collections.Counter()
    differing = collections.Counter()
    examples = {}
    first = records(args.first)
    second = records(args.second)
    total = 0
    while True:
        a = next(first, None)
        b = next(second, None)
        if a is None or b is None:
            if a is not None or b is not None:
                differing["record count"] += 1
            break
        total += 1
        counts[RECORD_NAMES.get(a[0], hex(a[0]))] += 1
        if a == b:
            continue
        name = RECORD_NAMES.get(a[0], hex(a[0])) if a[0] == b[0] else "record type"
        differing[name] += 1
        if name not in examples:
            if a[0] == b[0] and a[0] in DATED and a[1][:4] == b[1][:4] and a[1][28:] == b[1][28:]:
                examples[name] = f"record {total}: written {stamp(a[1])} and {stamp(b[1])}"
            else:
                examples[name] = f"record {total}: {a[1][:24].hex()} and {b[1][:24].hex()}"

    print(f"{total} records compared")
    for name, count in sorted(differing.items()):
        print(f"{name}: {count} of {counts.get(name, 0)} differ, first at {examples.get(name, 'the end')}")
    dated_only = set(differing) <= {RECORD_NAMES[kind] for kind in DATED}
    if not differing:
        print("identical")
        return 0
    if dated_only and not args.dates:
        print("identical but for the date stamps of the library and its structures")
        return 0
    print("GDS files differ")
    return 1


if __name__ == "__main__":
    sys.exit(main())
