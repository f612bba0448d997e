#!/usr/bin/env python3
# ==============================================================================
# picture.py : shrink a rendered layout into a small PNG
# ==============================================================================
"""Average a PPM rendering down by a whole factor and write it as a PNG.

At full size every standard cell is drawn as its own outline, which makes a
file of megabytes. Averaging turns the cells into an even shade of their
density, which compresses to a small file and still shows the placement.
"""

import argparse
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def shrink(image, factor, levels):
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    mean = blocks.astype(numpy.float64).mean(axis=(1, 3))
    step = 255.0 / (levels - 1)
    return (numpy.round(mean / step) * step).clip(0, 255).astype(numpy.uint8)


def png_chunk(kind, payload):
    body = kind + payload
    return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body))


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, 1 + width * 3), numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(png_chunk(b"IHDR", header))
        handle.write(png_chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(png_chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--factor", type=int, default=2)
    parser.add_argument("--levels", type=int, default=16)
    arguments = parser.parse_args()
    image = shrink(read_ppm(arguments.ppm), arguments.factor, arguments.levels)
    write_png(arguments.png, image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
