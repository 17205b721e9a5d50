#!/usr/bin/env python3
# Footprint case generator

import argparse
import os
import random
import sys

from rfe_model import Bounds, Config, Model, Request, footprint

LUMA_STRIDE = 512
CHROMA_STRIDE = 256
CB_OFFSET = 0x100000
CR_OFFSET = 0x180000
PICTURE_WIDTH = 16384
PICTURE_HEIGHT = 8192
SEED = 20240
CASE_MARK = 0xA5
TABLE_MARK = 0x5B


def config():
    return Config(LUMA_STRIDE, CHROMA_STRIDE, CB_OFFSET, CR_OFFSET,
                  [0x1000000 * (n + 1) for n in range(16)])


def bounds_word(bounds):
    return bounds.y_max << 42 | bounds.y_min << 28 | bounds.x_max << 14 | bounds.x_min


# Tile-bounds table

def make_table(rng):
    table = []

    # add regular 128x128 tiles in a 4x4 block of the picture
    for row in range(4):
        for column in range(4):
            x = 1024 + 128 * column
            y = 512 + 128 * row
            table.append(Bounds(x, x + 127, y, y + 127))

    # add the whole picture and large tiles
    table.append(Bounds(0, PICTURE_WIDTH - 1, 0, PICTURE_HEIGHT - 1))
    table.append(Bounds(0, 3839, 0, 2159))
    table.append(Bounds(3840, 7679, 2160, 4319))
    table.append(Bounds(PICTURE_WIDTH - 256, PICTURE_WIDTH - 1, PICTURE_HEIGHT - 256, PICTURE_HEIGHT - 1))

    # add odd bounds, which chroma halving rounds down
    table.append(Bounds(129, 255, 257, 383))
    table.append(Bounds(131, 1001, 77, 595))
    table.append(Bounds(1, 8191, 3, 4095))
    table.append(Bounds(4097, 4223, 2049, 2111))

    # add narrow tiles down to a single sample
    table.append(Bounds(200, 200, 300, 300))
    table.append(Bounds(200, 201, 300, 301))
    table.append(Bounds(64, 71, 64, 71))
    table.append(Bounds(640, 640, 100, 900))
    table.append(Bounds(100, 900, 640, 640))
    table.append(Bounds(33, 62, 5, 9))

    # fill the table with random tiles
    while len(table) < 64:
        width = rng.choice((16, 64, 128, 256, 512, 1000, 1920))
        height = rng.choice((16, 64, 128, 256, 512, 1080))
        x_min = rng.randrange(0, PICTURE_WIDTH - width + 1)
        y_min = rng.randrange(0, PICTURE_HEIGHT - height + 1)
        table.append(Bounds(x_min, x_min + width - 1, y_min, y_min + height - 1))
    return table


# Requests

def block_size(code):
    return 2 << code


def tap_count(code):
    return 2 * (code + 1)


# Choose a block position and vector that put the footprint where asked
# along each axis, with the position itself up to 64 samples away.
def place(bounds, plane, width, height, taps, horizontal, vertical, rng):
    scaled = bounds.for_plane(plane)
    footprint_width = width + taps - 1
    footprint_height = height + taps - 1

    def origin(low, high, size, where):
        if where == "before":
            return low - size - rng.randrange(0, 40)
        if where == "partly_before":
            return low - rng.randrange(1, size)
        if where == "after":
            return high + 1 + rng.randrange(0, 40)
        if where == "partly_after":
            return high - size + 1 + rng.randrange(1, size)
        return rng.randrange(low, max(low, high - size + 1) + 1)

    x0 = origin(scaled.x_min, scaled.x_max, footprint_width, horizontal)
    y0 = origin(scaled.y_min, scaled.y_max, footprint_height, vertical)
    limit_x = (PICTURE_WIDTH >> (1 if plane in (1, 2) else 0)) - width
    limit_y = (PICTURE_HEIGHT >> (1 if plane in (1, 2) else 0)) - height
    x = clamp_value(x0 + rng.randrange(-64, 65), 0, limit_x)
    y = clamp_value(y0 + rng.randrange(-64, 65), 0, limit_y)
    mv_x = x0 - x + taps // 2 - 1
    mv_y = y0 - y + taps // 2 - 1
    return x, y, mv_x, mv_y


def clamp_value(value, low, high):
    return max(low, min(high, value))


class CaseList:
    def __init__(self, table, rng):
        self.table = table
        self.rng = rng
        self.requests = []

    def add(self, entry, plane, width_code, height_code, taps_code, horizontal="inside", vertical="inside",
            vector=None):
        width = block_size(width_code)
        height = block_size(height_code)
        taps = tap_count(taps_code)
        if vector is None:
            x, y, mv_x, mv_y = place(self.table[entry], plane, width, height, taps,
                                     horizontal, vertical, self.rng)
        else:
            x, y, mv_x, mv_y = vector
        self.requests.append(Request(x=x, y=y, mv_x=mv_x, mv_y=mv_y, width=width_code,
                                     height=height_code, taps=taps_code, plane=plane,
                                     ref=self.rng.randrange(16), tile=entry,
                                     tile_col=self.rng.randrange(64),
                                     tag=len(self.requests) & 0xFFF))


def make_requests(table, rng):
    cases = CaseList(table, rng)
    sides = ("before", "partly_before", "inside", "partly_after", "after")

    # cover every side and corner, wholly and partly outside, in each plane
    for plane in (0, 1, 2):
        for horizontal in sides:
            for vertical in sides:
                entry = rng.randrange(16)
                cases.add(entry, plane, 2 if plane == 0 else 1, 2 if plane == 0 else 1,
                          3 if plane == 0 else 1, horizontal, vertical)
    print(f"  sides and corners: {len(cases.requests)}", flush=True)

    # cover every width, height and taps code
    for width_code in range(4):
        for height_code in range(4):
            for taps_code in range(4):
                cases.add(rng.randrange(64), rng.randrange(3), width_code, height_code, taps_code,
                          rng.choice(sides), rng.choice(sides))
    print(f"  sizes and taps: {len(cases.requests)}", flush=True)

    # add plane 3 requests
    for code in range(4):
        cases.add(rng.randrange(64), 3, code, 3 - code, code)
    print(f"  plane 3: {len(cases.requests)}", flush=True)

    # add large vectors, the HEVC case and the field limits
    large = [(3008, 64, -2500, 0), (3008, 64, -3100, 0), (100, 2000, 2500, -1800),
             (8000, 4000, 32767, 32767), (8000, 4000, -32768, -32768), (0, 0, -32768, 32767),
             (16368, 8184, 32767, -32768), (16383, 8191, 0, 0), (0, 0, 0, 0)]
    for x, y, mv_x, mv_y in large:
        for plane in (0, 1, 2):
            scale = 1 if plane == 0 else 2
            cases.add(rng.choice((16, 17, 18, 19)), plane, 2, 2, 3,
                      vector=(min(x // scale, 16383), min(y // scale, 16383), mv_x, mv_y))
    print(f"  large vectors: {len(cases.requests)}", flush=True)

    # place footprints around the narrow and odd tiles
    for entry in range(20, 30):
        for plane in (0, 1, 2):
            cases.add(entry, plane, rng.randrange(4), rng.randrange(4), rng.randrange(4),
                      rng.choice(sides), rng.choice(sides))
    print(f"  narrow and odd tiles: {len(cases.requests)}", flush=True)

    # fill up with random requests over every entry
    while len(cases.requests) < 640:
        entry = len(cases.requests) % 64
        plane = rng.choice((0, 0, 0, 1, 2, 1, 2, 3)) if rng.random() < 0.98 else 3
        cases.add(entry, plane, rng.randrange(4), rng.randrange(4), rng.randrange(4),
                  rng.choice(sides), rng.choice(sides))
    print(f"  random: {len(cases.requests)}", flush=True)
    return cases.requests


# Output file

def write_cases(path, table, requests):
    model = Model(config(), table)
    lines = ["// generated by model/gen_cases.py",
             f"// LUMA_STRIDE = {LUMA_STRIDE}, CHROMA_STRIDE = {CHROMA_STRIDE}, "
             f"CB_OFFSET = 0x{CB_OFFSET:X}, CR_OFFSET = 0x{CR_OFFSET:X}",
             "// REF_BASE[n] = 0x1000000 * (n + 1) for n = 0 to 15",
             "// memory: test picture, container at A = ((h >> 22) << 6) | (h & 0x3F), "
             "h = ((A >> 1) * 2654435761) mod 2^32",
             "// table word: {8'h5B, 8'(entry), 184'd0, 56'(bounds)}, bounds = {y_max, y_min, x_max, x_min}",
             "// case word:  {8'hA5, 8'd0, 8'(H), 56'(bounds), 96'(request), 80'd0}, then H row words",
             "// row word:   {16'd0, 240'(row)}, sample p in bits 10p+9:10p; end word: all ones"]

    words = 0
    for entry, bounds in enumerate(table):
        lines.append(f"{TABLE_MARK << 248 | entry << 240 | bounds_word(bounds):064x}")
        words += 1

    rows_total = 0
    sides = [0] * 5
    for request in requests:
        side = footprint(request, table[request.tile]).outside()
        sides[4 if side is None else side] += 1
        rows = model.rows(request)
        header = (CASE_MARK << 248 | len(rows) << 232 | bounds_word(table[request.tile]) << 176
                  | request.encode() << 80)
        lines.append(f"{header:064x}")
        lines.extend(f"{row.data():064x}" for row in rows)
        words += 1 + len(rows)
        rows_total += len(rows)

    print(f"  wholly outside: {sides[0]} above, {sides[1]} below, {sides[2]} left, {sides[3]} right; "
          f"{sides[4]} overlapping", flush=True)
    lines.append("f" * 64)
    words += 1
    lines.insert(7, f"// {len(requests)} cases, {rows_total} rows, {words} words")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return words, rows_total


def main():
    parser = argparse.ArgumentParser(description="Write the footprint cases for the testbench")
    default = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "footprints.memh"))
    parser.add_argument("--output", default=os.path.relpath(default))
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    print("making the bounds table", flush=True)
    table = make_table(rng)
    for bounds in table:
        if not (0 <= bounds.x_min <= bounds.x_max < PICTURE_WIDTH and 0 <= bounds.y_min <= bounds.y_max < PICTURE_HEIGHT):
            sys.exit(f"bounds outside the picture: {bounds}")
    print("making the requests", flush=True)
    requests = make_requests(table, rng)
    print("computing rows", flush=True)
    words, rows = write_cases(arguments.output, table, requests)
    size = os.path.getsize(arguments.output)
    print(f"wrote {arguments.output}: {len(requests)} cases, {rows} rows, {words} words, {size} bytes", flush=True)
    if size >= 2 * 1024 * 1024:
        sys.exit("case file is 2 MB or more")


if __name__ == "__main__":
    main()
