#!/usr/bin/env python3
import struct
import sys
import zlib


def chunks(data):
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        yield kind, data[at + 8:at + 8 + length]
        at += 12 + length


def decode(path):
    data = open(path, "rb").read()
    idat = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, color = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            idat += body
    if depth != 8 or color not in (2, 6):
        sys.exit(f"{path}: only 8-bit RGB or RGBA")
    step = 4 if color == 6 else 3
    raw = zlib.decompress(idat)
    stride = width * step
    rows = []
    previous = bytearray(stride)
    at = 0
    for _ in range(height):
        kind = raw[at]
        line = bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[i] = (line[i] + near[2]) & 255
        rows.append(bytes(line))
        previous = line
    return width, height, step, rows


def main():
    width, height, step, rows = decode(sys.argv[1])
    # colours quantized to 3 bits a channel, so the palette stays under 256 entries
    palette = {}
    packed = b""
    for line in rows:
        indexes = bytearray([0])
        for x in range(width):
            r, g, b = (line[x * step + c] & 0xE0 for c in range(3))
            key = (r, g, b)
            if key not in palette:
                palette[key] = len(palette)
            indexes.append(palette[key])
        packed += bytes(indexes)
    if len(palette) > 256:
        sys.exit("more than 256 colours")

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    plte = b"".join(bytes(key) for key in sorted(palette, key=palette.get))
    out = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    out += chunk(b"PLTE", plte) + chunk(b"IDAT", zlib.compress(packed, 9)) + chunk(b"IEND", b"")
    open(sys.argv[2], "wb").write(out)


if __name__ == "__main__":
    main()
