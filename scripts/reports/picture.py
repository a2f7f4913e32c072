import math
import struct
import zlib

from common import Failure

GAP = 12
BAR = 10
EMPTY = (28, 28, 28)
LINE = (255, 255, 255)
RAMP = [(0.0, (20, 30, 140)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def drop_map(path, die, boxes, nodes_by_rail, worst_by_rail):
    x0, y0, x1, y1 = die
    width = math.ceil(x1 - x0)
    height = math.ceil(y1 - y0)
    if width <= 0 or height <= 0:
        raise Failure(f"empty die area {die}")
    rails = list(nodes_by_rail)
    top = max(nodes[0][2] for nodes in nodes_by_rail.values())
    if top <= 0:
        raise Failure("no drop on any node, so there is nothing to draw")
    total_width = len(rails) * width + (len(rails) - 1) * GAP
    total_height = height + GAP + BAR
    pixels = [[(255, 255, 255)] * total_width for _ in range(total_height)]

    for index, rail in enumerate(rails):
        left = index * (width + GAP)
        worst = [[-1.0] * width for _ in range(height)]
        for x, y, millivolts, _ in nodes_by_rail[rail]:
            column = min(max(int(x - x0), 0), width - 1)
            row = min(max(int(y1 - y), 0), height - 1)
            if millivolts > worst[row][column]:
                worst[row][column] = millivolts
        for row in range(height):
            for column in range(width):
                value = worst[row][column]
                pixels[row][left + column] = EMPTY if value < 0 else colour(value / top)

        # A partition or FIFO is one node of the top's grid, so its box takes that node's colour.
        for bx0, by0, bx1, by1 in boxes:
            columns = (min(max(int(bx0 - x0), 0), width - 1), min(max(int(bx1 - x0), 0), width - 1))
            rows = (min(max(int(y1 - by1), 0), height - 1), min(max(int(y1 - by0), 0), height - 1))
            inside = [millivolts for x, y, millivolts, _ in nodes_by_rail[rail] if bx0 < x < bx1 and by0 < y < by1]
            if inside:
                shade = colour(max(inside) / top)
                for row in range(rows[0], rows[1] + 1):
                    for column in range(columns[0], columns[1] + 1):
                        pixels[row][left + column] = shade
            for column in range(columns[0], columns[1] + 1):
                pixels[rows[0]][left + column] = LINE
                pixels[rows[1]][left + column] = LINE
            for row in range(rows[0], rows[1] + 1):
                pixels[row][left + columns[0]] = LINE
                pixels[row][left + columns[1]] = LINE
        wx, wy = worst_by_rail[rail]
        column = min(max(int(wx - x0), 0), width - 1)
        row = min(max(int(y1 - wy), 0), height - 1)
        for step in range(-5, 6):
            if 0 <= column + step < width:
                pixels[row][left + column + step] = LINE
            if 0 <= row + step < height:
                pixels[row + step][left + column] = LINE

    # scale bar
    for column in range(total_width):
        shade = colour(column / (total_width - 1))
        for row in range(height + GAP, total_height):
            pixels[row][column] = shade
    write_png(path, total_width, total_height, pixels)
    return top
