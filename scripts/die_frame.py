# Die frame of the layout picture and the maps
import math
import re
import struct
import zlib

import klayout.db as kdb

# Picture size and the square that holds the die
WIDTH = 1200
HEIGHT = 1200
LEFT = 40
TOP = 80
SIDE = 1000

FONT = kdb.TextGenerator.default_generator()


def read_die(path):
    units = 1000.0
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"], ["NETS"]):
            break
    return None


def text_pixels(text, left, top, height):
    # KLayout's font has capitals only, so units are spelt out.
    glyphs = FONT.text(text, 0.001)
    pixel = 800 // height
    columns = glyphs.bbox().right // pixel + 2
    areas = glyphs.rasterize(kdb.Point(0, -100), kdb.Vector(pixel, pixel), columns, height + 1)
    return [(left + column, top + len(areas) - 1 - row)
            for row, line in enumerate(areas) for column, area in enumerate(line) if area > 0.4 * pixel * pixel]


# Map the die into the picture, lower left origin and north up
# KLayout shifts the picture by whole pixels only and takes the nearest pixel centre for a point, so the
# maps compute a pixel the same way. The die spans 999 6/7 pixels rather than 1000, so that no point on
# the DEF's grid falls exactly between two pixels, where KLayout and the maps could round apart.
class Frame:
    def __init__(self, die):
        self.die = die
        width, height = die[2] - die[0], die[3] - die[1]
        self.per_pixel = max(width, height) / (SIDE - 1 / 7)
        across = round((SIDE - width / self.per_pixel) / 2)
        up = round((SIDE - height / self.per_pixel) / 2)
        self.shift_x = round(die[0] / self.per_pixel) - LEFT - across
        self.shift_y = round(die[1] / self.per_pixel) - (HEIGHT - 1 - TOP - SIDE + up)

    def pixel(self, x, y):
        return (math.floor(x / self.per_pixel - self.shift_x + 0.5),
                HEIGHT - 1 - math.floor(y / self.per_pixel - self.shift_y + 0.5))

    def window(self):
        left, bottom = self.shift_x * self.per_pixel, self.shift_y * self.per_pixel
        return (left, bottom, left + WIDTH * self.per_pixel, bottom + HEIGHT * self.per_pixel)

    def die_box(self):
        left, bottom = self.pixel(self.die[0], self.die[1])
        right, top = self.pixel(self.die[2], self.die[3])
        return left, top, right, bottom

    # Scale bar below the die's lower left corner
    def scale_bar(self):
        span = (self.die[2] - self.die[0]) / 5
        step = 10 ** math.floor(math.log10(span))
        length = max(multiple * step for multiple in (1, 2, 5) if multiple * step <= span)
        _, bottom = self.pixel(0, self.die[1])
        left, _ = self.pixel(self.die[0], 0)
        right, _ = self.pixel(self.die[0] + length, 0)
        top = bottom + 24
        pixels = [(column, row) for row in range(top, top + 6) for column in range(left, right + 1)]
        pixels += text_pixels(f"{length:g} UM", right + 12, top - 3, 12)
        return length, pixels


# Add a text chunk after a PNG's header
def png_with_text(data, keyword, text):
    body = keyword.encode() + b"\x00" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    end_of_header = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    return data[:end_of_header] + chunk + data[end_of_header:]
