#!/usr/bin/env python3
"""Indexed PNG of a binary PPM picture, with a palette of its most frequent colors."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy


def read_ppm(path):
    data = Path(path).read_bytes()
    magic, size, depth, pixels = data.split(b"\n", 3)
    if magic != b"P6" or depth != b"255":
        raise ValueError(f"{path} is not an 8-bit binary PPM")
    width, height = map(int, size.split())
    return numpy.frombuffer(pixels, dtype=numpy.uint8)[:width * height * 3].reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def indexed_png(image, colors):
    """Each pixel takes the nearest of the most frequent colors."""
    height, width, _ = image.shape
    found, index, counts = numpy.unique(image.reshape(-1, 3).astype(numpy.int32), axis=0,
                                        return_inverse=True, return_counts=True)
    palette = found[numpy.argsort(-counts)[:colors]]
    distance = ((found[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    pixels = distance.argmin(axis=1)[index.ravel()].astype(numpy.uint8).reshape(height, width)
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette.astype(numpy.uint8).tobytes())
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--colors", type=int, default=160, help="palette size, at most 256")
    parser.add_argument("--limit-kb", type=float, help="fail if the PNG is larger")
    arguments = parser.parse_args()

    try:
        png = indexed_png(read_ppm(arguments.ppm), min(arguments.colors, 256))
    except (OSError, ValueError) as error:
        print(f"picture: cannot convert {arguments.ppm}: {error}")
        return 2
    Path(arguments.png).write_bytes(png)
    size_kb = len(png) / 1024
    print(f"picture: {arguments.png}, {size_kb:.0f} KB")
    if arguments.limit_kb is not None and size_kb >= arguments.limit_kb:
        print(f"picture: over the limit of {arguments.limit_kb:.0f} KB")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
