#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py    writes the BMP and RAW16 bench cases
# -----------------------------------------------------------------------------

import os
import struct
import sys

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Width and height in pixels. Odd widths leave rows that need padding.
BMP_CASES = [
    ("rgb_1920x32.bmp", 1920, 32, 0x1920),
    ("rgb_0001x03.bmp", 1, 3, 0x0001),
    ("rgb_0033x07.bmp", 33, 7, 0x0033),
    ("rgb_0682x05.bmp", 682, 5, 0x0682),
    ("rgb_1366x04.bmp", 1366, 4, 0x1366),
    ("rgb_2730x02.bmp", 2730, 2, 0x2730),
]

RAW_CASES = [
    ("raw16_0005x03.raw", 5, 3, 0x5005),
    ("raw16_0640x04.raw", 640, 4, 0x5640),
    ("raw16_4096x02.raw", 4096, 2, 0x5096),
]


class Xorshift:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def pixel_bytes(generator, x, y):
    # Mostly noise, with a run of sync bytes now and then so that false sync
    # candidates appear inside payloads.
    value = generator.next()
    if value % 29 == 0:
        return [0xB8, 0xB8, 0xB8]
    return [(value >> 8) & 0xFF, (value >> 16) & 0xFF, ((value >> 24) ^ (x + y)) & 0xFF]


def write_bmp(path, width, height, seed):
    generator = Xorshift(seed)
    row_bytes = width * 3
    padding = (4 - row_bytes % 4) % 4
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            row.extend(pixel_bytes(generator, x, y))
        image.append(row)

    pixel_size = (row_bytes + padding) * height
    header = b"BM" + struct.pack("<IHHI", 54 + pixel_size, 0, 0, 54)
    info = struct.pack("<IiiHHIIiiII", 40, width, height, 1, 24, 0, pixel_size, 2835, 2835, 0, 0)

    # Rows are stored bottom-up, and the padding bytes are not zero to catch a
    # reader that keeps them.
    body = bytearray()
    for y in reversed(range(height)):
        body.extend(image[y])
        body.extend([0xA5] * padding)

    with open(path, "wb") as handle:
        handle.write(header + info + bytes(body))


def write_raw16(path, width, height, seed):
    # Headerless RAW16, big-endian (high byte first), rows top-down.
    generator = Xorshift(seed)
    body = bytearray()
    for _ in range(height):
        for _ in range(width):
            body.extend(struct.pack(">H", generator.next() >> 16))
    with open(path, "wb") as handle:
        handle.write(bytes(body))


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for name, width, height, seed in BMP_CASES:
        write_bmp(os.path.join(CASE_DIR, name), width, height, seed)
    for name, width, height, seed in RAW_CASES:
        write_raw16(os.path.join(CASE_DIR, name), width, height, seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
