# Reference model checks

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from rfe_model import (Bounds, Config, Model, Registers, Request, read_beat,  # noqa: E402
                       test_picture as picture)

LUMA_STRIDE = 512
CHROMA_STRIDE = 256
CB_OFFSET = 0x100000
CR_OFFSET = 0x180000
TILE = Bounds(x_min=128, x_max=255, y_min=256, y_max=383)


def bench_config():
    return Config(LUMA_STRIDE, CHROMA_STRIDE, CB_OFFSET, CR_OFFSET,
                  [0x1000000 * (n + 1) for n in range(16)])


# Decode a byte address of the bench configuration back to its sample
# position, and return a sample that names the position.
def coordinate_memory(address):
    block = address >> 8
    rest = block % 0x1000000
    if rest >= CR_OFFSET:
        rest -= CR_OFFSET
        stride = CHROMA_STRIDE
    elif rest >= CB_OFFSET:
        rest -= CB_OFFSET
        stride = CHROMA_STRIDE
    else:
        stride = LUMA_STRIDE
    y = 4 * (rest // stride) + (address >> 6 & 3)
    x = 32 * (rest % stride) + (address >> 1 & 31)
    return coordinate_code(x, y) << 6 | 0x2A


def coordinate_code(x, y):
    return (x & 31) | (y & 31) << 5


def make_request(x, y, mv_x, mv_y, width, height, taps, plane=0, ref=0, tile=0, tile_col=0, tag=0x5A5):
    return Request(x, y, mv_x, mv_y, width, height, taps, plane, ref, tile, tile_col, tag)


def run_rows(request, bounds=TILE, memory=coordinate_memory):
    model = Model(bench_config(), [bounds] * 64, memory)
    return model.rows(request.encode())


def check_positions(rows, columns, row_positions):
    print(f"  {len(rows)} rows, columns {columns[0]}..{columns[-1]}, rows {row_positions[0]}..{row_positions[-1]}")
    assert len(rows) == len(row_positions)
    assert len(columns) == 24
    for number, (row, y) in enumerate(zip(rows, row_positions)):
        expected = [coordinate_code(x, y) for x in columns]
        assert row.samples == expected, f"row {number}"
        assert row.last == (number == len(rows) - 1)


def repeat_last(first, count):
    return [first + min(p, count - 1) for p in range(24)]


# Test picture and address formula

def test_picture_values():
    print("test picture at byte addresses 0, 2, 4, 6")
    assert picture(0) == 0
    assert picture(2) == (632 << 6 | 49)
    assert picture(4) == (241 << 6 | 34)
    assert picture(6) == (874 << 6 | 19)


def test_address_luma():
    print("luma address, ref 1, x 100, y 13")
    assert bench_config().address(1, 0, 100, 13) == 0x200060348


def test_address_chroma():
    print("Cr address, ref 0, x 40, y 7")
    assert bench_config().address(0, 2, 40, 7) == 0x1180101D0
    print("Cb address, ref 15, x 0, y 0")
    assert bench_config().address(15, 1, 0, 0) == 0x1010000000


def test_address_wrap():
    print("block sum wraps at 2^32")
    config = bench_config()
    config.ref_base[3] = 0xFFFFFFF0
    assert config.address(3, 0, 650, 4) == 0x20414
    print("highest 40-bit address")
    config.ref_base[3] = 0xFFFFFFFF
    assert config.address(3, 0, 31, 3) == 0xFFFFFFFFFE


def test_beat_packing():
    print("beat at 0x20 holds containers of 0x20..0x3E")
    memory = lambda address: address * 3 & 0xFFFF
    word = read_beat(memory, 0x2F)
    assert word & 0xFFFF == 0x60
    assert word >> 240 == 0x3E * 3


# Request fields

def test_request_encoding():
    print("request word of typed fields")
    request = make_request(1, 2, -1, 3, 2, 1, 3, plane=1, ref=5, tile=7, tile_col=9, tag=0xABC)
    word = (1 | 2 << 14 | 0xFFFF << 28 | 3 << 44 | 2 << 60 | 1 << 62 | 3 << 64 | 1 << 66
            | 5 << 68 | 7 << 72 | 9 << 78 | 0xABC << 84)
    assert request.encode() == word
    assert Request.decode(word) == request
    assert request.lane == 1


def test_hevc_vector_field():
    print("vector -2500 in the 16-bit field")
    request = make_request(3008, 64, -2500, 0, 2, 2, 3)
    assert request.encode() >> 28 & 0xFFFF == 0xF63C
    assert Request.decode(request.encode()).mv_x == -2500


# Footprints

def test_inside():
    print("8x8 luma inside the tile")
    rows = run_rows(make_request(160, 300, 5, -7, 2, 2, 3))
    check_positions(rows, repeat_last(162, 15), list(range(290, 305)))


def test_partly_above():
    print("footprint starting five rows above the tile")
    rows = run_rows(make_request(136, 256, 0, -2, 2, 2, 3))
    check_positions(rows, repeat_last(133, 15), [256] * 6 + list(range(257, 266)))


def test_partly_right():
    print("footprint crossing the right edge")
    rows = run_rows(make_request(248, 300, 3, 0, 2, 2, 3))
    columns = [min(248 + p, 255) for p in range(15)] + [255] * 9
    check_positions(rows, columns, list(range(297, 312)))


def test_wholly_left():
    print("footprint wholly left of the tile")
    rows = run_rows(make_request(128, 300, -20, 0, 2, 2, 3))
    check_positions(rows, [128] * 24, list(range(297, 312)))


def test_wholly_below():
    print("footprint wholly below the tile")
    rows = run_rows(make_request(200, 376, 2, 30, 2, 2, 3))
    check_positions(rows, repeat_last(199, 15), [383] * 15)


def test_corner_above_left():
    print("footprint above and left of the tile")
    rows = run_rows(make_request(128, 256, -30, -40, 2, 2, 3))
    check_positions(rows, [128] * 24, [256] * 15)


def test_corner_below_right():
    print("footprint below and right of the tile")
    rows = run_rows(make_request(248, 376, 40, 40, 2, 2, 3))
    check_positions(rows, [255] * 24, [383] * 15)


def test_chroma_odd_bounds():
    print("Cb with odd luma bounds 129..255 x 257..383")
    bounds = Bounds(x_min=129, x_max=255, y_min=257, y_max=383)
    rows = run_rows(make_request(66, 130, -5, -4, 1, 1, 1, plane=1), bounds)
    columns = [64, 64, 64, 64, 64, 65, 66] + [66] * 17
    check_positions(rows, columns, [128, 128, 128, 128, 129, 130, 131])
    print("Cr at the halved right and bottom bounds")
    rows = run_rows(make_request(126, 190, 1, 1, 1, 1, 1, plane=2), bounds)
    columns = [126, 127, 127, 127, 127, 127, 127] + [127] * 17
    check_positions(rows, columns, [190, 191, 191, 191, 191, 191, 191])


def test_negative_vector():
    print("vector (-1, -1), 4x4 block, 2 taps")
    rows = run_rows(make_request(200, 300, -1, -1, 1, 1, 0))
    check_positions(rows, repeat_last(199, 5), list(range(299, 304)))


def test_hevc_large_vector():
    print("block at x 3008, vector -2500, 3840-wide tile")
    bounds = Bounds(x_min=0, x_max=3839, y_min=0, y_max=2159)
    rows = run_rows(make_request(3008, 64, -2500, 0, 2, 2, 3), bounds)
    check_positions(rows, repeat_last(505, 15), list(range(61, 76)))
    print("same block, vector -3100, clamped at x_min")
    rows = run_rows(make_request(3008, 64, -3100, 0, 2, 2, 3), bounds)
    check_positions(rows, [0] * 24, list(range(61, 76)))


def test_narrow_footprint():
    print("2x2 block, 2 taps: W = 3, samples 3..23 repeat")
    rows = run_rows(make_request(140, 260, 0, 0, 0, 0, 0))
    check_positions(rows, [140, 141, 142] + [142] * 21, [260, 261, 262])


def test_widest_footprint():
    print("16x16 block, 8 taps: W = 23, sample 23 repeats")
    rows = run_rows(make_request(150, 300, 0, 0, 3, 3, 3))
    check_positions(rows, [147 + min(p, 22) for p in range(24)], list(range(297, 320)))


def test_plane_three():
    print("plane 3: zero rows with tag and last")
    model = Model(bench_config(), [TILE] * 64, coordinate_memory)
    rows = model.rows(make_request(160, 300, 0, 0, 1, 2, 1, plane=3, tag=0x777).encode())
    assert len(rows) == 11
    assert all(row.samples == [0] * 24 for row in rows)
    assert all(row.tag == 0x777 for row in rows)
    assert [row.last for row in rows] == [False] * 10 + [True]
    assert model.bad_plane


def test_test_picture_rows():
    print("rows from the test picture with REF_BASE 0")
    model = Model(Config(), [Bounds(0, 127, 0, 127)] * 64)
    rows = model.rows(make_request(1, 0, 0, 0, 0, 0, 0, tag=0x123).encode())
    assert rows[0].samples == [632, 241, 874] + [874] * 21
    assert rows[0].data() & 0x3FFFFFFF == 874 << 20 | 241 << 10 | 632
    assert rows[0].tag == 0x123


def test_lane_order():
    print("rows grouped by lane in acceptance order")
    model = Model(bench_config(), [TILE] * 64, coordinate_memory)
    requests = [make_request(160, 300, 0, 0, 0, 0, 0, tile_col=5, tag=1).encode(),
                make_request(160, 300, 0, 0, 0, 0, 0, tile_col=2, tag=2).encode(),
                make_request(160, 300, 0, 0, 0, 0, 0, tile_col=1, tag=3).encode()]
    lanes = model.run(requests)
    assert [row.tag for row in lanes[1]] == [1, 1, 1, 3, 3, 3]
    assert [row.tag for row in lanes[2]] == [2, 2, 2]
    assert lanes[0] == [] and lanes[3] == []


# Registers

def test_bounds_registers():
    print("bounds entry written whole, read back without bits 15:14 and 31:30")
    registers = Registers()
    registers.write(0x800 + 8 * 5, 0xFFFFFFFF, strobe=0x1)
    registers.write(0x804 + 8 * 5, 0x12345678, strobe=0x2)
    assert registers.read(0x800 + 8 * 5) == 0x3FFF3FFF
    assert registers.read(0x804 + 8 * 5) == 0x12341678 & 0x3FFF3FFF
    assert registers.bounds[5] == Bounds(0x3FFF, 0x3FFF, 0x1678, 0x1234)


def test_config_strobes():
    print("stride and offset writes with byte strobes")
    registers = Registers()
    registers.write(0x010, 0xABCD1234)
    assert registers.read(0x010) == 0x1234
    registers.write(0x018, 0x11223344)
    registers.write(0x018, 0xAABBCCDD, strobe=0x6)
    assert registers.read(0x018) == 0x11BBCC44
    registers.write(0x040 + 4 * 15, 0x89ABCDEF)
    assert registers.config.ref_base[15] == 0x89ABCDEF
    assert registers.read(0x300) == 0


if __name__ == "__main__":
    sys.exit(pytest.main(["-v", "-s", __file__]))
