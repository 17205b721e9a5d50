# Footprint reference model

from dataclasses import dataclass, field

ROW_SAMPLES = 24
REF_SLOTS = 16
TABLE_ENTRIES = 64
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1


def test_picture(address):
    hashed = ((address >> 1) * 2654435761) & MASK32
    return ((hashed >> 22) & 0x3FF) << 6 | (hashed & 0x3F)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


# Request fields

@dataclass
class Request:
    x: int
    y: int
    mv_x: int
    mv_y: int
    width: int
    height: int
    taps: int
    plane: int
    ref: int
    tile: int
    tile_col: int
    tag: int

    def encode(self):
        return ((self.x & 0x3FFF)
                | (self.y & 0x3FFF) << 14
                | (self.mv_x & 0xFFFF) << 28
                | (self.mv_y & 0xFFFF) << 44
                | (self.width & 3) << 60
                | (self.height & 3) << 62
                | (self.taps & 3) << 64
                | (self.plane & 3) << 66
                | (self.ref & 15) << 68
                | (self.tile & 63) << 72
                | (self.tile_col & 63) << 78
                | (self.tag & 0xFFF) << 84)

    @classmethod
    def decode(cls, word):
        return cls(x=word & 0x3FFF,
                   y=word >> 14 & 0x3FFF,
                   mv_x=signed16(word >> 28),
                   mv_y=signed16(word >> 44),
                   width=word >> 60 & 3,
                   height=word >> 62 & 3,
                   taps=word >> 64 & 3,
                   plane=word >> 66 & 3,
                   ref=word >> 68 & 15,
                   tile=word >> 72 & 63,
                   tile_col=word >> 78 & 63,
                   tag=word >> 84 & 0xFFF)

    @property
    def lane(self):
        return self.tile_col % 4


@dataclass
class Bounds:
    x_min: int
    x_max: int
    y_min: int
    y_max: int

    def for_plane(self, plane):
        if plane in (1, 2):
            return Bounds(self.x_min >> 1, self.x_max >> 1, self.y_min >> 1, self.y_max >> 1)
        return self


@dataclass
class Footprint:
    x0: int
    y0: int
    width: int
    height: int
    bounds: Bounds

    def column(self, position):
        return clamp(self.x0 + min(position, self.width - 1), self.bounds.x_min, self.bounds.x_max)

    def row(self, number):
        return clamp(self.y0 + number, self.bounds.y_min, self.bounds.y_max)

    def outside(self):
        # find the side of a footprint wholly outside its tile, rows first
        if self.y0 + self.height - 1 < self.bounds.y_min:
            return 0
        if self.y0 > self.bounds.y_max:
            return 1
        if self.x0 + self.width - 1 < self.bounds.x_min:
            return 2
        if self.x0 > self.bounds.x_max:
            return 3
        return None


def footprint(request, bounds):
    taps = 2 * (request.taps + 1)
    width = (2 << request.width) + taps - 1
    height = (2 << request.height) + taps - 1
    return Footprint(x0=request.x + request.mv_x - taps // 2 + 1,
                     y0=request.y + request.mv_y - taps // 2 + 1,
                     width=width,
                     height=height,
                     bounds=bounds.for_plane(request.plane))


# Configuration registers

@dataclass
class Config:
    luma_stride: int = 0
    chroma_stride: int = 0
    cb_offset: int = 0
    cr_offset: int = 0
    ref_base: list = field(default_factory=lambda: [0] * REF_SLOTS)

    def address(self, ref, plane, x, y):
        offset = (0, self.cb_offset, self.cr_offset)[plane]
        stride = self.luma_stride if plane == 0 else self.chroma_stride
        block = (self.ref_base[ref] + offset + (y >> 2) * stride + (x >> 5)) & MASK32
        return (256 * block + 64 * (y & 3) + 2 * (x & 31)) & MASK40


class Registers:

    def __init__(self):
        self.config = Config()
        self.bounds = [Bounds(0, 0, 0, 0) for _ in range(TABLE_ENTRIES)]

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << 8 * byte

        def merge(old):
            return (old & ~mask | data & mask) & MASK32

        config = self.config
        if address == 0x010:
            config.luma_stride = merge(config.luma_stride) & 0xFFFF
        elif address == 0x014:
            config.chroma_stride = merge(config.chroma_stride) & 0xFFFF
        elif address == 0x018:
            config.cb_offset = merge(config.cb_offset)
        elif address == 0x01C:
            config.cr_offset = merge(config.cr_offset)
        elif 0x040 <= address < 0x080:
            slot = (address - 0x040) >> 2
            config.ref_base[slot] = merge(config.ref_base[slot])

        # write a bounds entry whole, whatever the strobes
        elif 0x800 <= address < 0xA00:
            entry = self.bounds[(address - 0x800) >> 3]
            if address & 4:
                entry.y_min, entry.y_max = data & 0x3FFF, data >> 16 & 0x3FFF
            else:
                entry.x_min, entry.x_max = data & 0x3FFF, data >> 16 & 0x3FFF

    def read(self, address):
        address &= 0xFFC
        config = self.config
        if address in (0x000, 0x004, 0x008):
            raise ValueError("CTRL, STATUS and PARAM are not modelled")
        if address == 0x010:
            return config.luma_stride
        if address == 0x014:
            return config.chroma_stride
        if address == 0x018:
            return config.cb_offset
        if address == 0x01C:
            return config.cr_offset
        if 0x040 <= address < 0x080:
            return config.ref_base[(address - 0x040) >> 2]
        if 0x800 <= address < 0xA00:
            entry = self.bounds[(address - 0x800) >> 3]
            if address & 4:
                return entry.y_max << 16 | entry.y_min
            return entry.x_max << 16 | entry.x_min
        return 0


# Footprint rows

@dataclass
class Row:
    samples: list
    tag: int
    last: bool

    def data(self):
        word = 0
        for position, sample in enumerate(self.samples):
            word |= (sample & 0x3FF) << 10 * position
        return word


class Model:
    def __init__(self, config=None, bounds=None, memory=test_picture):
        self.config = config if config is not None else Config()
        self.bounds = bounds if bounds is not None else [Bounds(0, 0, 0, 0)] * TABLE_ENTRIES
        self.memory = memory
        self.bad_plane = False

    def sample(self, ref, plane, x, y):
        return self.memory(self.config.address(ref, plane, x, y)) >> 6 & 0x3FF

    def rows(self, request):
        if isinstance(request, int):
            request = Request.decode(request)
        area = footprint(request, self.bounds[request.tile])
        rows = []
        for number in range(area.height):
            if request.plane == 3:
                samples = [0] * ROW_SAMPLES
            else:
                y = area.row(number)
                samples = [self.sample(request.ref, request.plane, area.column(p), y)
                           for p in range(ROW_SAMPLES)]
            rows.append(Row(samples, request.tag, number == area.height - 1))
        if request.plane == 3:
            self.bad_plane = True
        return rows

    def run(self, requests):
        lanes = {lane: [] for lane in range(4)}
        for request in requests:
            if isinstance(request, int):
                request = Request.decode(request)
            lanes[request.lane].extend(self.rows(request))
        return lanes


def read_beat(memory, address):
    word = 0
    base = address & ~31
    for sample in range(16):
        word |= (memory(base + 2 * sample) & 0xFFFF) << 16 * sample
    return word
