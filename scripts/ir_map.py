#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from bump_sources import PAD, bumps  # noqa: E402

LIMIT_PCT = 2.4
SCALE_STEPS = 240
EMPTY, INK, PAPER, OVER = 240, 241, 242, 243
MARGIN = 6
BAR_HEIGHT = 10
TEXT_ROWS = 2

# 3 x 5 glyphs, one string of three bits a row
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111", "3": "111 001 111 001 111",
    "4": "101 101 111 001 001", "5": "111 100 111 001 111", "6": "111 100 111 101 111", "7": "111 001 010 010 010",
    "8": "111 101 111 101 111", "9": "111 101 111 001 111", ".": "000 000 000 000 010", "%": "100 001 010 100 001",
    " ": "000 000 000 000 000", "-": "000 000 111 000 000", "(": "010 100 100 100 010", ")": "010 001 001 001 010",
    "/": "001 001 010 100 100", ",": "000 000 000 010 100", ":": "000 010 000 010 000", "A": "010 101 111 101 101", "B": "110 101 110 101 110",
    "C": "111 100 100 100 111", "D": "110 101 101 101 110", "E": "111 100 110 100 111", "F": "111 100 110 100 100",
    "G": "111 100 101 101 111", "H": "101 101 111 101 101", "I": "111 010 010 010 111", "K": "101 101 110 101 101",
    "L": "100 100 100 100 111", "M": "101 111 111 101 101", "N": "110 101 101 101 101", "O": "111 101 101 101 111",
    "P": "111 101 111 100 100", "R": "110 101 110 101 101", "S": "111 100 111 001 111", "T": "111 010 010 010 010",
    "U": "101 101 101 101 111", "V": "101 101 101 101 010", "W": "101 101 111 111 101", "X": "101 101 010 101 101",
    "Y": "101 101 010 010 010", "Z": "111 001 010 100 111",
}


def palette():
    colours = []
    for step in range(SCALE_STEPS):
        level = step / (SCALE_STEPS - 1)
        # blue through green and yellow to red
        stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
        for (low, first), (high, second) in zip(stops, stops[1:]):
            if level <= high:
                share = (level - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * share) for a, b in zip(first, second)))
                break
    colours += [(200, 200, 200), (0, 0, 0), (255, 255, 255), (200, 0, 200)]
    return colours


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(colour) for colour in palette())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_text(pixels, width, left, top, text, size):
    x = left
    for character in text.upper():
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[(top + row * size + dy) * width + x + column * size + dx] = INK
        x += 4 * size


def read_power(folder):
    figure = json.loads((folder / "report.json").read_text())["figures"]["power_mw"]
    return figure["value"] if isinstance(figure, dict) else figure


def read_run(folder, net, supply):
    if supply is None:
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        share, millivolts = (figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
                             for name in ("ir_drop_pct", "ir_drop_mv"))
        supply = millivolts / share / 10.0
    nodes = []
    with open(folder / "ir" / f"{net}.voltage.csv", newline="") as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            nodes.append((float(row["X location"]), float(row["Y location"]), 100 * drop / supply))
    if not nodes:
        raise ValueError(f"{folder / 'ir' / (net + '.voltage.csv')} holds no node")
    return nodes, supply


def draw_map(nodes, die, title, um_per_bin, zoom, size, mark, full_scale, pads=()):
    columns = int(die[0] / um_per_bin) + 1
    rows = int(die[1] / um_per_bin) + 1
    map_width, map_height = columns * zoom, rows * zoom
    legend = f"0 TO {full_scale:g}% OF SUPPLY, MAGENTA OVER, BOXES: BUMPS"
    width = max(map_width, 4 * size * max(len(legend), len(title))) + 2 * MARGIN
    text_height = TEXT_ROWS * 6 * size
    height = map_height + BAR_HEIGHT + text_height + 4 * MARGIN
    pixels = [PAPER] * (width * height)

    # worst drop in each bin; bins without a node (memories, the margin) stay grey
    worst = {}
    for x, y, share in nodes:
        cell = (min(max(int(x / um_per_bin), 0), columns - 1), min(max(int(y / um_per_bin), 0), rows - 1))
        worst[cell] = max(worst.get(cell, share), share)
    for row in range(rows):
        for column in range(columns):
            share = worst.get((column, row))
            if share is None:
                colour = EMPTY
            elif share > full_scale:
                colour = OVER
            else:
                colour = max(0, min(SCALE_STEPS - 1, round(share / full_scale * (SCALE_STEPS - 1))))
            # the layout's y grows upwards, the picture's downwards
            top = MARGIN + (rows - 1 - row) * zoom
            for dy in range(zoom):
                start = (top + dy) * width + MARGIN + column * zoom
                pixels[start:start + zoom] = [colour] * zoom

    # the rail's bump pads as outlines
    for x, y in pads:
        left = MARGIN + int((x - PAD / 2) / um_per_bin) * zoom
        right = MARGIN + int((x + PAD / 2) / um_per_bin) * zoom
        top = MARGIN + (rows - 1 - int((y + PAD / 2) / um_per_bin)) * zoom
        bottom = MARGIN + (rows - 1 - int((y - PAD / 2) / um_per_bin)) * zoom
        for px in range(max(left, MARGIN), min(right, MARGIN + map_width - 1) + 1):
            for py in (top, bottom):
                if MARGIN <= py < MARGIN + map_height:
                    pixels[py * width + px] = INK
        for py in range(max(top, MARGIN), min(bottom, MARGIN + map_height - 1) + 1):
            for px in (left, right):
                if MARGIN <= px < MARGIN + map_width:
                    pixels[py * width + px] = INK

    # a ring around the worst node
    centre_x = MARGIN + int(mark[0] / um_per_bin) * zoom + zoom // 2
    centre_y = MARGIN + (rows - 1 - int(mark[1] / um_per_bin)) * zoom + zoom // 2
    for dx in range(-6, 7):
        for dy in range(-6, 7):
            x, y = centre_x + dx, centre_y + dy
            if 25 <= dx * dx + dy * dy <= 36 and MARGIN <= x < MARGIN + map_width and MARGIN <= y < MARGIN + map_height:
                pixels[y * width + x] = INK

    # scale from 0 to the limit
    bar_top = MARGIN * 2 + map_height
    for column in range(map_width):
        colour = round(column / (map_width - 1) * (SCALE_STEPS - 1))
        for row in range(BAR_HEIGHT):
            pixels[(bar_top + row) * width + MARGIN + column] = colour
    text_top = bar_top + BAR_HEIGHT + MARGIN
    draw_text(pixels, width, MARGIN, text_top, legend, size)
    draw_text(pixels, width, MARGIN, text_top + 6 * size, title, size)
    return pixels, width, height


def die_of(path):
    with open(path) as stream:
        head = ""
        for line in stream:
            head += line
            if line.startswith(("COMPONENTS", "PINS", "ROW")):
                break
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
    box = re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not units or not box:
        sys.exit(f"{path}: no DIEAREA or UNITS in its header")
    left, bottom, right, top = (float(value) / float(units.group(1)) for value in box.groups())
    return right - left, top - bottom


def main():
    parser = argparse.ArgumentParser(description="A heat map of static drop for each rail, from a sign-off IR run.")
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder with report.json and ir/")
    parser.add_argument("--workload", required=True, help="name of the run's workload, for titles and file names")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="um")
    outline.add_argument("--def", dest="def_file", type=pathlib.Path, help="a DEF of the layout, for its die")
    parser.add_argument("--supply", type=float, help="volts; default: from report.json")
    parser.add_argument("--um-per-bin", type=float, default=1.5)
    parser.add_argument("--full-scale", type=float, default=LIMIT_PCT, help="percent of the supply at the red end")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a bin, each way")
    parser.add_argument("--text-size", type=int, default=2)
    parser.add_argument("--out-dir", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    die = arguments.die or die_of(arguments.def_file)
    arguments.out_dir.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        try:
            nodes, supply = read_run(arguments.run, net, arguments.supply)
        except (OSError, KeyError, TypeError, ValueError, ZeroDivisionError) as error:
            sys.exit(f"{arguments.run}: no drop for {net}: {error.__class__.__name__} {error}")
        try:
            power = read_power(arguments.run)
        except (OSError, KeyError, TypeError, ValueError) as error:
            sys.exit(f"{arguments.run}: no power figure: {error.__class__.__name__} {error}")
        parity = 0 if net == "VDD" else 1
        pads = [(x, y) for column, row, x, y in bumps((0.0, 0.0, die[0], die[1])) if (column + row) % 2 == parity]
        worst = max(nodes, key=lambda node: node[2])
        title = (f"{net} {arguments.workload} {power:.1f} MW: WORST {worst[2]:.2f}% AT ({worst[0]:.0f}, "
                 f"{worst[1]:.0f}) UM")
        pixels, width, height = draw_map(nodes, die, title, arguments.um_per_bin, arguments.zoom,
                                         arguments.text_size, worst, arguments.full_scale, pads)
        path = arguments.out_dir / f"ir_{arguments.workload}_{net}.png"
        write_png(path, pixels, width, height)
        print(f"{path}: {net} {arguments.workload} worst {worst[2]:.2f}% ({1000 * worst[2] * supply / 100:.2f} mV) "
              f"at ({worst[0]:.1f}, {worst[1]:.1f}) um, {len(nodes)} nodes, {path.stat().st_size // 1024} kB")


if __name__ == "__main__":
    main()
