#!/usr/bin/env python3
"""Rewrite a PNG picture with a colour palette, to make it smaller"""

import struct
import sys
import zlib


def chunks(data):
    index = 8
    while index < len(data):
        length = struct.unpack(">I", data[index:index + 4])[0]
        kind = data[index + 4:index + 8]
        yield kind, data[index + 8:index + 8 + length]
        index += 12 + length


def paeth(a, b, c):
    p = a + b - c
    pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
    if pa <= pb and pa <= pc:
        return a
    return b if pb <= pc else c


def read_pixels(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = None
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    index = 0
    for _ in range(height):
        kind = raw[index]
        line = bytearray(raw[index + 1:index + 1 + stride])
        index += 1 + stride
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                line[x] = (line[x] + paeth(left, up, corner)) & 255
        rows.append([tuple(line[x:x + 3]) for x in range(0, stride, channels)])
        previous = line
    return width, height, rows


def write_palette(path, width, height, rows, comment):
    colours = {}
    for row in rows:
        for pixel in row:
            colours[pixel] = colours.get(pixel, 0) + 1
    if len(colours) > 256:
        # keep three bits of red and green and two of blue
        rows = [[(r & 0xE0, g & 0xE0, b & 0xC0) for r, g, b in row] for row in rows]
        colours = {pixel: 0 for row in rows for pixel in row}
    palette = {colour: index for index, colour in enumerate(sorted(colours))}
    raw = bytearray()
    for row in rows:
        raw.append(0)
        raw.extend(palette[pixel] for pixel in row)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in sorted(palette, key=palette.get))))
        handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))
    return len(palette)


def mark(rows, path, colour=(0, 255, 255)):
    """Draw a small square at each pixel position that a marks file lists."""
    count = 0
    with open(path) as handle:
        for line in handle:
            x, y = (int(word) for word in line.split())
            for row in range(max(0, y - 1), min(len(rows), y + 2)):
                for column in range(max(0, x - 1), min(len(rows[row]), x + 2)):
                    rows[row][column] = colour
            count += 1
    if count == 0:
        raise SystemExit(f"{path}: no mark listed")
    print(f"{path}: {count} marks drawn")


def main():
    arguments = sys.argv[1:]
    marks = None
    if len(arguments) >= 2 and arguments[0] == "--marks":
        marks = arguments[1]
        arguments = arguments[2:]
    if len(arguments) not in (2, 3):
        raise SystemExit("usage: png_palette.py [--marks FILE] IN.png OUT.png [COMMENT]")
    sys.argv = [sys.argv[0]] + arguments
    comment = sys.argv[3] if len(sys.argv) == 4 else "made by scripts/png_palette.py"
    width, height, rows = read_pixels(sys.argv[1])
    if marks:
        mark(rows, marks)
    count = write_palette(sys.argv[2], width, height, rows, comment)
    print(f"{sys.argv[2]}: {width} x {height}, {count} colours")


if __name__ == "__main__":
    main()
