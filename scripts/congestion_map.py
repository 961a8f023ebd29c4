#!/usr/bin/env python3
"""Congestion picture of the gcells."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

COLUMNS = ("x0", "y0", "x1", "y1", "h_demand", "h_capacity", "v_demand", "v_capacity")
SCALE = 1.2
STOPS = (
    (0.00, (10, 10, 40)),
    (0.25, (20, 60, 170)),
    (0.50, (0, 160, 190)),
    (0.70, (60, 190, 70)),
    (0.85, (240, 220, 40)),
    (1.00, (235, 80, 20)),
    (1.20, (255, 0, 255)),
)
NO_TRACKS = (70, 70, 70)
OUTLINE = (255, 255, 255)
GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11110", "00001", "00001", "01110", "00001", "00001", "11110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    "%": ("11001", "11010", "00010", "00100", "01000", "01011", "10011"),
}


def fail(message):
    sys.exit(f"congestion_map: FAIL {message}")


def read_gcells(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if header is None or tuple(header[: len(COLUMNS)]) != COLUMNS:
        fail(f"{path} does not start with the columns {','.join(COLUMNS)}")
    if not rows:
        fail(f"{path} holds no gcells")
    try:
        table = np.array([[float(value) for value in row[: len(COLUMNS)]] for row in rows])
    except ValueError as error:
        fail(f"{path}: {error}")
    if table.shape[1] != len(COLUMNS):
        fail(f"{path} has short rows")
    return table


def read_outlines(path):
    outlines = []
    try:
        with open(path, newline="") as handle:
            for entry in csv.DictReader(handle):
                outlines.append((entry["name"], *(float(entry[key]) for key in ("x0", "y0", "x1", "y1"))))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the outlines {path}: {error}")
    return outlines


def ratios(demand, capacity):
    """Demand over capacity, inf where demand has no track and nan where neither exists."""
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = demand / capacity
    ratio[(capacity == 0) & (demand == 0)] = np.nan
    return ratio


def colour(values):
    """Map ratios to RGB on the fixed scale, grey where no track exists."""
    clipped = np.clip(np.nan_to_num(values, nan=0.0, posinf=SCALE), 0.0, SCALE)
    positions = [stop for stop, _ in STOPS]
    rgb = np.stack(
        [np.interp(clipped, positions, [tint[channel] for _, tint in STOPS]) for channel in range(3)],
        axis=-1,
    ).astype(np.uint8)
    rgb[np.isnan(values)] = NO_TRACKS
    return rgb


def draw_text(image, text, left, top, size):
    for glyph in text:
        pattern = GLYPHS[glyph]
        for row, bits in enumerate(pattern):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + column * size
                    image[y : y + size, x : x + size] = OUTLINE
        left += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def summarize(table, ratio_h, ratio_v, worst):
    for label, ratio in (("horizontal", ratio_h), ("vertical", ratio_v)):
        over = np.count_nonzero(ratio > 1.0)
        near = np.count_nonzero(ratio > 0.9)
        print(f"congestion_map: {label}: {over} gcells over 100%, {near} over 90%")
    both = np.fmax(ratio_h, ratio_v)
    either = np.where(np.isnan(both), 0.0, both)
    print(f"congestion_map: either direction: {np.count_nonzero(either > 1.0)} gcells over 100%, "
          f"{np.count_nonzero(either > 0.9)} over 90%")

    # Rank by ratio, then by the tracks missing
    excess = np.fmax(table[:, 4] - table[:, 5], table[:, 6] - table[:, 7])
    order = np.lexsort((-excess, -either))[:worst]
    print(f"congestion_map: worst {len(order)} gcells (um; demand/capacity in tracks)")
    for index in order:
        x0, y0, x1, y1, h_demand, h_capacity, v_demand, v_capacity = table[index]
        worst_ratio = "no track" if np.isinf(either[index]) else f"{100 * either[index]:.0f}%"
        print(f"congestion_map:   ({x0:8.1f}, {y0:7.1f}) - ({x1:8.1f}, {y1:7.1f})  "
              f"H {h_demand:5.1f}/{h_capacity:5.1f}  V {v_demand:5.1f}/{v_capacity:5.1f}  "
              f"worst {worst_ratio}")


def render(table, outlines, width):
    x_edges = np.unique(np.concatenate((table[:, 0], table[:, 2])))
    y_edges = np.unique(np.concatenate((table[:, 1], table[:, 3])))
    die_x0, die_x1 = x_edges[0], x_edges[-1]
    die_y0, die_y1 = y_edges[0], y_edges[-1]
    scale = width / (die_x1 - die_x0)
    height = int(round((die_y1 - die_y0) * scale))
    print(f"congestion_map: die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, "
          f"{width} x {height} px, {1 / scale:.2f} um a pixel")

    # Fill a grid of gcells, then sample it per pixel
    columns = np.searchsorted(x_edges, table[:, 0])
    rows = np.searchsorted(y_edges, table[:, 1])
    worst = np.full((len(y_edges) - 1, len(x_edges) - 1), np.nan)
    worst[rows, columns] = np.fmax(ratios(table[:, 4], table[:, 5]), ratios(table[:, 6], table[:, 7]))
    pixel_x = die_x0 + (np.arange(width) + 0.5) / scale
    pixel_y = die_y1 - (np.arange(height) + 0.5) / scale
    column_of = np.clip(np.searchsorted(x_edges, pixel_x, side="right") - 1, 0, len(x_edges) - 2)
    row_of = np.clip(np.searchsorted(y_edges, pixel_y, side="right") - 1, 0, len(y_edges) - 2)
    image = colour(worst)[row_of[:, None], column_of[None, :]]

    # Outline the blocks
    for _, x0, y0, x1, y1 in outlines:
        left = int(np.clip((x0 - die_x0) * scale, 0, width - 1))
        right = int(np.clip((x1 - die_x0) * scale, 0, width - 1))
        top = int(np.clip((die_y1 - y1) * scale, 0, height - 1))
        bottom = int(np.clip((die_y1 - y0) * scale, 0, height - 1))
        image[top : bottom + 1, [left, right]] = OUTLINE
        image[[top, bottom], left : right + 1] = OUTLINE
    return image


def legend(width):
    """Colour bar from 0 to 120% with labels under it."""
    strip = np.zeros((60, width, 3), dtype=np.uint8)
    left, bar = 20, min(1200, width - 40)
    values = np.linspace(0.0, SCALE, bar)
    strip[8:28, left : left + bar] = colour(values)[None, :, :]
    for label in (0, 30, 60, 90, 100, 120):
        x = left + int(round(label / 100 / SCALE * (bar - 1)))
        strip[28:34, x] = OUTLINE
        text = f"{label}%"
        draw_text(strip, text, max(0, min(width - 12 * len(text), x - 6 * len(text))), 38, 2)
    swatch = left + bar + 40
    if swatch + 40 < width:
        strip[8:28, swatch : swatch + 40] = NO_TRACKS
    return strip


def main():
    parser = argparse.ArgumentParser(description="Congestion picture of the gcells.")
    parser.add_argument("csv", help="gcell table from congestion_map.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--outlines", help="block outlines from congestion_map.tcl")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    parser.add_argument("--worst", type=int, default=10, help="worst gcells to list")
    arguments = parser.parse_args()

    table = read_gcells(arguments.csv)
    print(f"congestion_map: read {len(table)} gcells from {arguments.csv}")
    outlines = read_outlines(arguments.outlines) if arguments.outlines else []
    ratio_h = ratios(table[:, 4], table[:, 5])
    ratio_v = ratios(table[:, 6], table[:, 7])
    summarize(table, ratio_h, ratio_v, arguments.worst)

    image = render(table, outlines, arguments.width)
    image = np.concatenate((image, legend(arguments.width)), axis=0)
    write_png(arguments.png, image)
    print(f"congestion_map: colour is the larger of horizontal and vertical demand over capacity, "
          f"on a fixed scale of 0 to {100 * SCALE:.0f}% (dark blue 0, yellow 85%, red 100%, "
          f"magenta {100 * SCALE:.0f}% and over), grey where a gcell has no track, "
          f"white outlines for {len(outlines)} blocks")
    print(f"congestion_map: wrote {arguments.png}")


if __name__ == "__main__":
    main()
