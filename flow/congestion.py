"""Congestion map from route guides"""

import argparse
import re
import struct
import zlib

import numpy as np

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")


def read_guides(path):
    boxes = {layer: [] for layer in PITCH_UM}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5 and fields[4] in boxes:
                boxes[fields[4]].append([int(value) for value in fields[:4]])
    return {layer: np.array(rows, dtype=np.int64).reshape(-1, 4) for layer, rows in boxes.items()}


def read_macros(path):
    pattern = re.compile(r"^\s*- \S+ (fakeram\S*) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)")
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8)}
    macros = []
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                width, height = sizes[found.group(1)]
                macros.append((int(found.group(2)) / 1000, int(found.group(3)) / 1000, width, height))
    return macros


def read_overflow(path):
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    boxes = []
    with open(path) as stream:
        for line in stream:
            found = pattern.search(line)
            if found:
                boxes.append(tuple(float(value) for value in found.groups()))
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", help="the router's congestion report, whose gcells are marked in black")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    args = parser.parse_args()

    # Find the gcell grid from the smallest guide box
    guides = read_guides(args.guides)
    every = np.concatenate([boxes for boxes in guides.values() if len(boxes)])
    gcell = int(np.min(every[:, 2] - every[:, 0]))
    origin_x = int(np.min(every[:, 0]))
    origin_y = int(np.min(every[:, 1]))
    columns = int((np.max(every[:, 2]) - origin_x) // gcell) + 1
    rows = int((np.max(every[:, 3]) - origin_y) // gcell) + 1
    print(f"congestion: gcell {gcell / 1000:.3f} um, {columns} x {rows} gcells")

    # Count the wires crossing each gcell edge, layer by layer
    # A guide box longer than one gcell along its layer's direction stands for
    # one wire over the edges between its gcells. Shorter boxes are via and pin
    # landings and use no edge. Each edge is drawn on the gcell to its left or
    # below.
    ratio = {}
    for layer, boxes in guides.items():
        demand = np.zeros((rows + 1, columns + 1), dtype=np.float64)
        low_x = (boxes[:, 0] - origin_x) // gcell
        low_y = (boxes[:, 1] - origin_y) // gcell
        high_x = (boxes[:, 2] - origin_x - 1) // gcell + 1
        high_y = (boxes[:, 3] - origin_y - 1) // gcell + 1
        if layer in HORIZONTAL:
            keep = high_x - low_x >= 2
            high_x = high_x - 1
        else:
            keep = high_y - low_y >= 2
            high_y = high_y - 1
        low_x, low_y, high_x, high_y = low_x[keep], low_y[keep], high_x[keep], high_y[keep]
        np.add.at(demand, (low_y, low_x), 1)
        np.add.at(demand, (low_y, high_x), -1)
        np.add.at(demand, (high_y, low_x), -1)
        np.add.at(demand, (high_y, high_x), 1)
        demand = demand.cumsum(axis=0).cumsum(axis=1)[:rows, :columns]
        capacity = gcell / 1000 / PITCH_UM[layer] * (1 - args.adjustment)
        if layer == "M7":
            capacity *= 2 / 3
        ratio[layer] = demand / capacity
        print(f"congestion: {layer} {int(keep.sum())} wires, {np.mean(ratio[layer] > 1) * 100:.2f}% of gcells over capacity")

    # Take the worst layer in each gcell
    worst = np.maximum.reduce([ratio[layer] for layer in ratio])
    horizontal = np.maximum.reduce([ratio[layer] for layer in HORIZONTAL])
    print(f"congestion: {np.mean(worst > 1) * 100:.2f}% of gcells over capacity, {np.mean(horizontal > 1) * 100:.2f}% on horizontal layers")
    hot = np.argwhere(worst > 1.0)
    if len(hot):
        top = sorted(hot.tolist(), key=lambda cell: -worst[cell[0], cell[1]])[:5]
        for row, column in top:
            x = (origin_x + column * gcell) / 1000
            y = (origin_y + row * gcell) / 1000
            layers = " ".join(f"{layer} {ratio[layer][row, column]:.2f}" for layer in ratio)
            print(f"congestion: ({x:.1f}, {y:.1f}) um: {layers}")

    # Colour from blue (empty) through green and yellow to red (full and over)
    level = np.clip(worst, 0.0, 1.2) / 1.2
    red = np.clip(2 * level, 0, 1)
    green = np.clip(2 - 2 * level, 0, 1) * np.clip(3 * level, 0, 1)
    blue = np.clip(1 - 3 * level, 0, 1)
    pixels = (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)
    pixels[worst > 1.0] = (160, 0, 0)

    # Mark the gcells that the router left over capacity
    if args.report:
        overflow = read_overflow(args.report)
        for left, bottom, right, top_edge in overflow:
            column = int((left * 1000 - origin_x) // gcell)
            row = int((bottom * 1000 - origin_y) // gcell)
            pixels[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = 0
        print(f"congestion: {len(overflow)} gcells over capacity in {args.report}")

    # Outline the macros in white
    pixels = np.repeat(np.repeat(pixels, args.scale, axis=0), args.scale, axis=1)
    for x, y, width, height in read_macros(args.def_file):
        left = int((x * 1000 - origin_x) / gcell * args.scale)
        bottom = int((y * 1000 - origin_y) / gcell * args.scale)
        right = int(((x + width) * 1000 - origin_x) / gcell * args.scale)
        top_edge = int(((y + height) * 1000 - origin_y) / gcell * args.scale)
        right = min(right, pixels.shape[1] - 1)
        top_edge = min(top_edge, pixels.shape[0] - 1)
        pixels[bottom:top_edge + 1, [left, right]] = 255
        pixels[[bottom, top_edge], left:right + 1] = 255
    write_png(args.png, np.ascontiguousarray(pixels[::-1]))
    print(f"congestion: wrote {args.png}")


if __name__ == "__main__":
    main()
