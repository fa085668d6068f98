#!/usr/bin/env python3
"""Static IR drop map of the supply nets, drawn from the voltage files of sign-off's IR analysis."""
import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

COLUMNS = {"x": "X location", "y": "Y location", "voltage": "Voltage"}

# Color scale from no drop to the worst drop
SCALE = numpy.array([
    [48, 18, 59], [70, 107, 227], [40, 188, 235], [50, 241, 152],
    [164, 252, 60], [237, 208, 58], [251, 128, 34], [210, 49, 5], [122, 4, 3],
], dtype=float)

# 5 x 8 glyphs for ASCII 32 to 122, five column bytes each with the top row in bit 0
GLYPHS = (
    "0000000000 00005f0000 0007000700 147f147f14 242a7f2a12 2313086462 3649562050 0008070300"
    " 001c224100 0041221c00 2a1c7f1c2a 08083e0808 0080703000 0808080808 0000606000 2010080402"
    " 3e5149453e 00427f4000 7249494946 2141494d33 1814127f10 2745454539 3c4a494931 4121110907"
    " 3649494936 464949291e 0000140000 0040340000 0008142241 1414141414 0041221408 0201590906"
    " 3e415d594e 7c1211127c 7f49494936 3e41414122 7f4141413e 7f49494941 7f09090901 3e41415173"
    " 7f0808087f 00417f4100 2040413f01 7f08142241 7f40404040 7f021c027f 7f0408107f 3e4141413e"
    " 7f09090906 3e4151215e 7f09192946 2649494932 03017f0103 3f4040403f 1f2040201f 3f4038403f"
    " 6314081463 0304780403 6159494d43 007f414141 0204081020 004141417f 0402010204 4040404040"
    " 0003070800 2054547840 7f28444438 3844444428 384444287f 3854545418 00087e0902 18a4a49c78"
    " 7f08040478 00447d4000 2040403d00 7f10284400 00417f4000 7c04780478 7c08040478 3844444438"
    " fc18242418 18242418fc 7c08040408 4854545424 04043f4424 3c4040207c 1c2040201c 3c4030403c"
    " 4428102844 4c9090907c 4464544c44"
).split()

EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def read_voltages(path):
    """Returns x, y and voltage arrays, and raises ValueError on anything it cannot read."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        raise ValueError(f"{path} is empty")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS.values() if name not in header]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)} in the header {header}")
        index = {key: header.index(name) for key, name in COLUMNS.items()}
        values = {key: [] for key in COLUMNS}
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                for key, column in index.items():
                    values[key].append(float(row[column]))
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot read {row}") from None
    if not values["voltage"]:
        raise ValueError(f"{path} has a header and no nodes")
    arrays = {key: numpy.array(column) for key, column in values.items()}
    if not all(numpy.isfinite(array).all() for array in arrays.values()):
        raise ValueError(f"{path} holds a value that is not a finite number")
    return arrays["x"], arrays["y"], arrays["voltage"]


def drop_grid(x, y, drop, box, pixel):
    """Worst drop in each pixel, NaN where no node lies within two pixels."""
    x0, y0, x1, y1 = box
    width = int(numpy.ceil((x1 - x0) / pixel)) + 1
    height = int(numpy.ceil((y1 - y0) / pixel)) + 1
    columns = numpy.clip(((x - x0) / pixel).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - y) / pixel).astype(int), 0, height - 1)
    grid = numpy.full((height, width), -numpy.inf)
    numpy.maximum.at(grid, (rows, columns), drop)

    # Cell pins leave small gaps between rows and cells, so each empty pixel takes the worst of its
    # neighbors twice over. Gaps wider than that (macros, the margin) stay empty.
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=-numpy.inf)
        neighbors = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(numpy.isinf(grid), neighbors, grid)
    grid[numpy.isinf(grid)] = numpy.nan
    return grid


def colorize(values, top):
    """RGB for each value on the color scale from 0 to top."""
    position = numpy.clip(values / top if top > 0 else values * 0.0, 0.0, 1.0) * (len(SCALE) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(SCALE) - 1)
    fraction = (position - low)[..., None]
    return SCALE[low] * (1 - fraction) + SCALE[high] * fraction


def text_mask(text, scale):
    """Coverage of each pixel by the text in the built-in glyphs, scaled up by a whole factor."""
    columns = []
    for character in text:
        code = ord(character) if 32 <= ord(character) <= 122 else ord("?")
        glyph = bytes.fromhex(GLYPHS[code - 32])
        columns.extend(list(glyph) + [0])
    bits = numpy.array([[(column >> row) & 1 for column in columns] for row in range(8)], dtype=float)
    return numpy.kron(bits, numpy.ones((scale, scale)))


def paste_text(image, text, left, top, scale, color=INK):
    mask = text_mask(text, scale)
    rows = min(mask.shape[0], image.shape[0] - top)
    columns = min(mask.shape[1], image.shape[1] - left)
    mask = mask[:rows, :columns, None]
    area = image[top:top + rows, left:left + columns]
    area[:] = area * (1 - mask) + numpy.array(color, dtype=float) * mask
    return mask.shape[1]


def write_png(path, image):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(nets, title, path, pixel, zoom):
    """One panel per net on a shared color scale, with the scale on the right and the title above."""
    x = numpy.concatenate([net["x"] for net in nets])
    y = numpy.concatenate([net["y"] for net in nets])
    box = (x.min(), y.min(), x.max(), y.max())
    top = max(net["drop"].max() for net in nets)
    grids = [drop_grid(net["x"], net["y"], net["drop"], box, pixel) for net in nets]
    grids = [numpy.kron(grid, numpy.ones((zoom, zoom))) for grid in grids]

    margin, title_height, label_height, bar_width = 20, 44, 30, 20
    panel_height, panel_width = grids[0].shape
    width = margin + len(grids) * (panel_width + margin) + bar_width + 150
    height = title_height + label_height + panel_height + margin
    image = numpy.empty((height, width, 3))
    image[:] = BACKGROUND
    paste_text(image, title, margin, 14, 2)

    left = margin
    row = title_height + label_height
    for net, grid in zip(nets, grids):
        panel = numpy.empty(grid.shape + (3,))
        panel[:] = EMPTY
        filled = ~numpy.isnan(grid)
        panel[filled] = colorize(grid[filled], top)
        image[row:row + panel_height, left:left + panel_width] = panel
        paste_text(image, f"{net['name']}, worst {1e3 * net['drop'].max():.2f} mV", left, title_height + 6, 2)
        left += panel_width + margin

    # Scale
    ramp = numpy.linspace(top, 0.0, panel_height)[:, None].repeat(bar_width, axis=1)
    image[row:row + panel_height, left:left + bar_width] = colorize(ramp, top)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        tick = row + int(round((1 - fraction) * (panel_height - 1)))
        image[tick, left + bar_width:left + bar_width + 5] = INK
        paste_text(image, f"{1e3 * fraction * top:.2f} mV", left + bar_width + 8, max(0, tick - 7), 2)
    write_png(path, image)
    return image.shape


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="voltage file of the power net")
    parser.add_argument("--vss", required=True, help="voltage file of the ground net")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--pixel", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--zoom", type=int, default=2, help="picture pixels per bin along each side")
    parser.add_argument("--label", default="full load", help="workload named in the title")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    failed = 0
    nets = []
    for name, path, nominal in (("VDD", args.vdd, args.supply), ("VSS", args.vss, 0.0)):
        try:
            x, y, voltage = read_voltages(path)
        except (ValueError, OSError) as error:
            print(f"FAIL {name} voltages: {error}")
            failed += 1
            continue
        drop = numpy.abs(voltage - nominal)
        worst = int(numpy.argmax(drop))
        print(f"PASS {name} voltages: {len(voltage)} nodes from {path}, worst drop {1e3 * drop[worst]:.3f} mV "
              f"({100 * drop[worst] / args.supply:.3f}% of {args.supply:g} V) at ({x[worst]:g}, {y[worst]:g})")
        nets.append({"name": name, "x": x, "y": y, "drop": drop})
    if failed:
        print(f"{failed} failed")
        return 1

    worst = max(nets, key=lambda net: net["drop"].max())
    worst_drop = worst["drop"].max()
    title = (f"Static IR drop at {args.label}: worst {1e3 * worst_drop:.2f} mV on {worst['name']} "
             f"({100 * worst_drop / args.supply:.2f}% of {args.supply:g} V)")
    try:
        height, width, _ = draw(nets, title, args.out, args.pixel, args.zoom)
    except (ImportError, OSError, ValueError, MemoryError) as error:
        print(f"FAIL map: {error}")
        return 1
    print(f"PASS map: {args.out}, {width} x {height} pixels, {args.pixel:g} um bins")
    print(title)
    print("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
