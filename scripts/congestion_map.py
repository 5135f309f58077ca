#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

UM_PER_PIXEL = 4.0


# REPORT
def read_report(path):
    """Overflow (usage over capacity) of each congested gcell."""
    cells = []
    usage = None
    for line in path.read_text().splitlines():
        line = line.strip()
        match = re.match(r"comment: capacity:(\d+) usage:(\d+)", line)
        if match:
            usage = int(match.group(2)) - int(match.group(1))
            continue
        match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if usage is None:
                raise SystemExit(f"{path}: a bbox without its usage line")
            cells.append((tuple(float(value) for value in match.groups()), usage))
            usage = None
        elif line.startswith("violation type") or line.startswith("srcs:") or not line:
            continue
        else:
            raise SystemExit(f"{path}: line not understood: {line[:80]}")
    return cells


# DEF
def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return die, units, text


def cell_sizes(lef_paths):
    sizes = {}
    for lef in lef_paths:
        for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def macro_boxes(text, units, sizes):
    boxes = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        master = match.group(2)
        if not master.startswith("sky130_sram"):
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return boxes


def cell_density(text, units, sizes, die, square):
    """Standard-cell area over each square's area, fill and taps left out."""
    columns = int((die[2] - die[0]) // square) + 1
    rows = int((die[3] - die[1]) // square) + 1
    density = [[0.0] * columns for _ in range(rows)]
    for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        master = match.group(1)
        if master.startswith("sky130_sram") or "tap" in master or "fill" in master:
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        density[int((y - die[1]) // square)][int((x - die[0]) // square)] += width * height / square ** 2
    return density


# PICTURE
def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description="Draw the global route's overflow over the floorplan.")
    parser.add_argument("--report", required=True, type=Path, help="congestion report of global routing")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and memories, repeated")
    parser.add_argument("--out", required=True, type=Path, help="PNG to write")
    parser.add_argument("--square", type=float, default=100.0, help="side of the summing square in um")
    args = parser.parse_args()

    cells = read_report(args.report)
    die, units, text = read_def(args.def_file)
    sizes = cell_sizes(args.lef)
    boxes = macro_boxes(text, units, sizes)
    if len(boxes) != 12:
        raise SystemExit(f"{args.def_file}: 12 memories expected, {len(boxes)} found")

    # OVERFLOW BY SQUARE
    columns = int((die[2] - die[0]) // args.square) + 1
    rows = int((die[3] - die[1]) // args.square) + 1
    squares = [[0] * columns for _ in range(rows)]
    for (x0, y0, x1, y1), over in cells:
        column = int(((x0 + x1) / 2 - die[0]) // args.square)
        row = int(((y0 + y1) / 2 - die[1]) // args.square)
        squares[row][column] += over
    total = sum(over for _, over in cells)
    print(f"congestion: {len(cells)} congested gcell edges, {total} tracks of overflow")
    ranked = sorted(((squares[r][c], r, c) for r in range(rows) for c in range(columns)), reverse=True)
    for over, row, column in ranked[:8]:
        if over == 0:
            break
        print(f"congestion: {over:6d} tracks in the square at x {column * args.square:.0f}, y {row * args.square:.0f} um")

    # PIXELS
    width = int((die[2] - die[0]) / UM_PER_PIXEL)
    height = int((die[3] - die[1]) / UM_PER_PIXEL)
    peak = max(max(row) for row in squares) or 1
    fine = 25.0
    density = cell_density(text, units, sizes, die, fine)
    pixels = bytearray(width * height * 3)
    for py in range(height):
        y = die[3] - (py + 0.5) * UM_PER_PIXEL
        for px in range(width):
            x = die[0] + (px + 0.5) * UM_PER_PIXEL
            shade = squares[int((y - die[1]) // args.square)][int((x - die[0]) // args.square)] / peak
            grey = 255 - int(160 * min(1.0, density[int((y - die[1]) // fine)][int((x - die[0]) // fine)]))
            color = (255, int(255 * (1 - shade)), int(255 * (1 - shade))) if shade > 0 else (grey, grey, grey)
            for x0, y0, x1, y1 in boxes:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    color = (60, 60, 90) if shade == 0 else (color[0] * 3 // 4, color[1] * 3 // 4, color[2] * 3 // 4)
                    break
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(color)
    write_png(args.out, pixels, width, height)
    print(f"congestion: map of {args.square:.0f} um squares, darkest {peak} tracks, in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
