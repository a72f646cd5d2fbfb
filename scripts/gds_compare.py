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


def by_layer(first, second, names):
    """Shapes of each layer of the two top cells, hierarchy resolved, compared by their XOR."""
    import klayout.db as db

    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        print(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")
        return 1
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    differing = 0
    print(f"{len(layers)} layers compared")
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        differing += 1
        area = difference.area() * layouts[0].dbu ** 2
        label = names.get(f"{layer}/{datatype}", "")
        print(f"{layer}/{datatype} {label}: {difference.count()} shapes differ, {area:.3f} um2")
    print("identical layers" if not differing else f"{differing} layers differ")
    return 1 if differing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--dates", action="store_true", help="count a date stamp that differs as a difference too")
    parser.add_argument("--by-layer", action="store_true",
                        help="compare the shapes of each layer, hierarchy resolved, and list the layers that differ")
    parser.add_argument("--layer-names", help="KLayout layer properties file that names the layers")
    args = parser.parse_args()
    if args.by_layer:
        names = {}
        if args.layer_names:
            import re
            text = open(args.layer_names).read()
            for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>([^<@]*)", text, re.S):
                names[source.strip()] = name.strip()
        return by_layer(args.first, args.second, names)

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
