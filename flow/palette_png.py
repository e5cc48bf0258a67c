#!/usr/bin/env python3
"""Rewrite an RGB or RGBA PNG as an indexed PNG of at most 256 colours, in place.

The layout viewer writes true-colour files, and a placed block with thousands of cell
outlines then takes several times the space that its few colours need.
"""
import struct
import sys
import zlib

import numpy as np


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def unfilter(raw, height, stride, channels):
    rows = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    position = 0
    for y in range(height):
        kind = raw[position]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=position + 1).astype(np.int32)
        position += stride + 1
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    corner = previous[x - channels] if x >= channels else 0
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + predictor) & 0xFF
        rows[y] = current
        previous = current
    return rows


def chunk(kind, payload):
    body = kind + payload
    return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(path):
    data = open(path, "rb").read()
    header = None
    compressed = b""
    for kind, payload in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", payload)
        elif kind == b"IDAT":
            compressed += payload
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        return
    channels = 3 if colour == 2 else 4
    rows = unfilter(zlib.decompress(compressed), height, width * channels, channels)
    pixels = rows.reshape(height, width, channels)[:, :, :3]

    # four bits a channel keep the viewer's colours apart
    levels = (pixels >> 4).astype(np.int32)
    keys = (levels[:, :, 0] << 8) | (levels[:, :, 1] << 4) | levels[:, :, 2]
    colours, index = np.unique(keys, return_inverse=True)
    index = index.ravel()
    if len(colours) > 256:
        order = np.argsort(-np.bincount(index))
        remap = np.zeros(len(colours), dtype=np.int64)
        remap[order[:256]] = np.arange(256)
        remap[order[256:]] = 0
        index = remap[index]
        colours = colours[order[:256]]
    palette = bytearray()
    for key in colours:
        for shift in (8, 4, 0):
            palette.append(((int(key) >> shift) & 0xF) * 17)
    image = index.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(palette)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1])
