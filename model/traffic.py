#!/usr/bin/env python3
# Lane throughput model

import argparse
import collections
import multiprocessing
import random
import time

LANES = 4
SLOTS = 64
MEMORY_LATENCY = 100
MAX_OUTSTANDING = 16
TRANSPORT = 2
DISPATCH_DELAY = 3
EDGE_HIT_DELAY = 5
EDGE_WORDS = 256
BANK_BUFFER = 4
TILE = 128
SUPERBLOCK = 64


# Line index candidates
# Every candidate keeps col[0] and row[2:0] apart inside one footprint. An
# XOR with a value that is constant over a footprint keeps that property.

def index_plain(ref, plane, col, row):
    return (col & 1) | (row & 7) << 1 | (row >> 3 & 1) << 4 | (col >> 1 & 1) << 5


def index_fold(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    fold = (ref & 1) << 5 | chroma << 4 | (plane >> 1 & 1) << 3
    return index_plain(ref, plane, col, row) ^ fold


def index_fold_high(ref, plane, col, row):
    return index_fold(ref, plane, col, row) ^ (col >> 2 & 1) << 4 ^ (row >> 4 & 1) << 5


HASH_TABLE = [0x00, 0x2D, 0x1A, 0x37, 0x26, 0x0B, 0x3C, 0x11,
              0x15, 0x38, 0x0F, 0x22, 0x33, 0x1E, 0x29, 0x04]


def index_hash(ref, plane, col, row):
    return index_plain(ref, plane, col, row) ^ HASH_TABLE[(ref & 3) << 2 | plane]


def index_line(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    shift = ((plane >> 1 ^ ref >> 2) & 1) << 2 | (ref >> 1 & 1) << 1 | (ref >> 3 & 1)
    return (col & 1) | ((row ^ shift) & 7) << 1 | (ref & 1) << 4 | chroma << 5


def index_line_row3(ref, plane, col, row):
    return index_line(ref, plane, col, row) ^ (row >> 3 & 1) << 4


INDEX_FUNCTIONS = {
    "plain": index_plain,
    "fold": index_fold,
    "fold_high": index_fold_high,
    "hash": index_hash,
    "line_row3": index_line_row3,
    "line": index_line,
}


# Workload

def clamp(value, low, high):
    return low if value < low else high if value > high else value


class Request:
    __slots__ = ("lane", "ref", "plane", "rows", "edge", "lines", "row_slots",
                 "row_banks", "looked", "pinned", "edge_issued", "edge_ready",
                 "edge_words", "edge_pending", "next_row", "lines_done", "prefetch",
                 "prefetch_done")

    def __init__(self, lane, ref, plane, x, y, mv_x, mv_y, size, taps, bounds, index, prefetch=0):
        self.lane = lane
        self.ref = ref
        self.plane = plane
        x_min, x_max, y_min, y_max = bounds
        if plane:
            x_min, x_max, y_min, y_max = x_min >> 1, x_max >> 1, y_min >> 1, y_max >> 1
        x0 = x + mv_x - taps // 2 + 1
        y0 = y + mv_y - taps // 2 + 1
        width = size + taps - 1
        self.rows = size + taps - 1
        columns = [clamp(x0 + p, x_min, x_max) for p in range(width)]
        rows = [clamp(y0 + r, y_min, y_max) for r in range(self.rows)]

        # classify edge footprints, row sides first
        self.edge = None
        if y0 + self.rows - 1 < y_min or y0 > y_max:
            side = 0 if y0 <= y_max else 1
            fixed = y_min if side == 0 else y_max
            self.edge = (side, fixed, columns[0] >> 3, columns[-1] >> 3)
        elif x0 + width - 1 < x_min or x0 > x_max:
            side = 2 if x0 <= x_max else 3
            fixed = x_min if side == 2 else x_max
            self.edge = (side, fixed, rows[0] >> 3, rows[-1] >> 3)

        # list the lines in row order, left line first
        left = columns[0] >> 5
        right = columns[-1] >> 5
        self.lines = []
        self.row_slots = []
        self.row_banks = []
        if self.edge is None:
            first_bank_word = columns[0] >> 3
            last_bank_word = columns[-1] >> 3
            banks = 0
            for word in range(first_bank_word, last_bank_word + 1):
                banks |= 1 << (word & 3)
            seen = {}
            for cy in rows:
                line_row = cy >> 2
                slots = []
                for line_col in (left, right):
                    key = (ref, plane, line_col, line_row)
                    if key not in seen:
                        seen[key] = index(ref, plane, line_col, line_row)
                        self.lines.append((key, seen[key]))
                    slots.append(seen[key])
                self.row_slots.append(tuple(slots))
                self.row_banks.append(banks)
            if len(set(slot for _, slot in self.lines)) != len(self.lines):
                raise ValueError("index function maps two lines of one footprint together")

        # list the new lines of the same footprint moved along the decode order
        self.prefetch = []
        self.prefetch_done = 0
        if self.edge is None and prefetch:
            block = next_block(x, y, size, prefetch, (x_min, x_max, y_min, y_max), SUPERBLOCK >> (plane > 0))
            if block is not None:
                own = set(key for key, _ in self.lines)
                lines = footprint_lines(ref, plane, block[0] + mv_x, block[1] + mv_y, size, taps,
                                        (x_min, x_max, y_min, y_max), index)
                self.prefetch = [(key, slot) for key, slot in lines if key not in own]
        self.looked = False
        self.pinned = []
        self.edge_issued = False
        self.edge_ready = None
        self.edge_words = 0
        self.edge_pending = 0
        self.next_row = 0
        self.lines_done = 0


# lines of a footprint at (x, y) before the taps, none for an edge footprint
def footprint_lines(ref, plane, x, y, size, taps, bounds, index):
    x_min, x_max, y_min, y_max = bounds
    x0 = x - taps // 2 + 1
    y0 = y - taps // 2 + 1
    last = size + taps - 2
    if y0 + last < y_min or y0 > y_max or x0 + last < x_min or x0 > x_max:
        return []
    left = clamp(x0, x_min, x_max) >> 5
    right = clamp(x0 + last, x_min, x_max) >> 5
    lines = []
    for line_row in range(clamp(y0, y_min, y_max) >> 2, (clamp(y0 + last, y_min, y_max) >> 2) + 1):
        for line_col in range(left, right + 1):
            lines.append(((ref, plane, line_col, line_row), index(ref, plane, line_col, line_row)))
    return lines


# block that comes a number of blocks later in z-order, superblocks in raster order within the tile
def next_block(x, y, size, ahead, bounds, superblock):
    x_min, x_max, y_min, y_max = bounds
    sb_x = x_min + (x - x_min) // superblock * superblock
    sb_y = y_min + (y - y_min) // superblock * superblock
    number = 0
    for bit in range(3):
        number |= ((x - sb_x) // size >> bit & 1) << (2 * bit) | ((y - sb_y) // size >> bit & 1) << (2 * bit + 1)
    number += ahead
    if number >= 64:
        number -= 64
        sb_x += superblock
        if sb_x > x_max:
            sb_x = x_min
            sb_y += superblock
            if sb_y > y_max:
                return None
    bx, by = z_order(number)
    return sb_x + size * bx, sb_y + size * by


def z_order(number):
    x = y = 0
    for bit in range(3):
        x |= (number >> (2 * bit) & 1) << bit
        y |= (number >> (2 * bit + 1) & 1) << bit
    return x, y


def make_workload(motion, seed, tile_rows, index, references=(0, 1), prefetch=0):
    rng = random.Random(seed)
    pan = [(rng.randint(-512, 512), rng.randint(-512, 512)) for _ in range(2)]
    superblock_vectors = {}
    blocks = []
    for tile_row in range(tile_rows):
        per_lane = []
        for lane in range(LANES):
            tile_x = lane * TILE
            tile_y = tile_row * TILE
            bounds = (tile_x, tile_x + TILE - 1, tile_y, tile_y + TILE - 1)
            entry = []
            for superblock in range((TILE // SUPERBLOCK) ** 2):
                sb_x = tile_x + (superblock % (TILE // SUPERBLOCK)) * SUPERBLOCK
                sb_y = tile_y + (superblock // (TILE // SUPERBLOCK)) * SUPERBLOCK
                for number in range(64):
                    bx, by = z_order(number)
                    entry.append((lane, sb_x + 8 * bx, sb_y + 8 * by, bounds, (sb_x, sb_y)))
            per_lane.append(entry)
        for number in range(len(per_lane[0])):
            for lane in range(LANES):
                blocks.append(per_lane[lane][number])

    requests = []
    for lane, x, y, bounds, origin in blocks:
        for ref in range(2):
            if motion == "pan":
                base = pan[ref]
            else:
                if (origin, ref) not in superblock_vectors:
                    superblock_vectors[(origin, ref)] = (rng.randint(-512, 512), rng.randint(-512, 512))
                base = superblock_vectors[(origin, ref)]
            vx = base[0] + rng.randint(-16, 16)
            vy = base[1] + rng.randint(-16, 16)
            slot = references[ref]
            requests.append(Request(lane, slot, 0, x, y, vx >> 4, vy >> 4, 8, 8, bounds, index, prefetch))
            for plane in (1, 2):
                requests.append(Request(lane, slot, plane, x >> 1, y >> 1, vx >> 5, vy >> 5, 4, 4, bounds, index,
                                        prefetch))
    return requests, len(blocks)


# Memory port

class Port:
    def __init__(self, stats, latency):
        self.latency = latency
        self.queues = [collections.deque() for _ in range(2 * LANES)]
        self.pointer = 0
        self.outstanding = 0
        self.channel_free = 0
        self.events = collections.defaultdict(list)
        self.stats = stats

    def request(self, requester, ready, port_beats, lane_beats, target):
        self.queues[requester].append((ready, port_beats, lane_beats, target))

    # issue one read per cycle, round robin over the eight requesters
    def issue(self, now):
        if self.outstanding >= MAX_OUTSTANDING:
            return
        for step in range(2 * LANES):
            requester = (self.pointer + step) % (2 * LANES)
            queue = self.queues[requester]
            if queue and queue[0][0] <= now:
                ready, port_beats, lane_beats, target = queue.popleft()
                start = max(now + self.latency, self.channel_free)
                self.channel_free = start + port_beats
                self.stats["read_floor"] += self.latency + port_beats
                for beat in range(lane_beats):
                    self.events[start + TRANSPORT + beat * port_beats // lane_beats].append((target, beat))
                self.events[start + port_beats].append((None, 0))
                self.outstanding += 1
                self.pointer = (requester + 1) % (2 * LANES)
                kind = "cache" if requester < LANES else "edge"
                self.stats[kind + "_beats"] += port_beats
                self.stats[kind + "_reads"] += 1
                return


# Lane

class EdgeFill:
    __slots__ = ("beats", "keys", "waiters")

    def __init__(self, beats, keys):
        self.beats = beats
        self.keys = keys
        self.waiters = []


class Lane:
    def __init__(self, number, order, edge_mode, holds, port, stats, line_beats, edge_blocks=False, pairs=False):
        self.number = number
        self.pairs = pairs
        self.order = order
        self.edge_mode = edge_mode
        self.holds = holds
        self.edge_blocks = edge_blocks
        self.port = port
        self.stats = stats
        self.line_beats = line_beats
        self.queue = collections.deque()
        self.tag = [None] * SLOTS
        self.valid = [False] * SLOTS
        self.pins = [0] * SLOTS
        self.words = [0] * SLOTS
        self.filling = [False] * SLOTS
        self.buffers = [collections.deque() for _ in range(4)]
        self.look_wait = 0
        self.parked = []
        self.hold_owners = []
        self.edge_store = collections.OrderedDict()
        self.shadow = collections.OrderedDict()
        self.seen = set()
        self.freed = 0

    def arrive(self, request, now):
        self.queue.append(request)
        if request.edge is not None and self.edge_mode == "dispatch":
            self.edge_fetch(request, now)

    def fill_beat(self, slot, beat):
        if isinstance(slot, tuple):
            slot = slot[beat >> 3]
        half = beat & 1
        self.buffers[2 * half].append(slot)
        self.buffers[2 * half + 1].append(slot)

    # look up one line and pin it, or report a pinned slot
    def look_up(self, request, key, slot, now):
        self.stats["tag_accesses"] += 1
        if self.tag[slot] == key:
            self.pins[slot] += 1
            self.stats["hits"] += 1
        elif self.pins[slot] == 0 and not self.filling[slot]:
            self.allocate(key, slot, now)
            self.pins[slot] = 1
            self.stats["misses"] += 1
            if key in self.shadow:
                self.stats["conflict_misses"] += 1
            elif key in self.seen:
                self.stats["capacity_misses"] += 1
            self.seen.add(key)
        else:
            return False
        request.pinned.append(slot)
        self.touch_shadow(key)
        return True

    def allocate(self, key, slot, now):
        self.tag[slot] = key
        self.valid[slot] = False
        self.filling[slot] = True
        self.words[slot] = 0
        self.port.request(self.number, now + TRANSPORT, self.line_beats, 8, (self, slot))
        self.stats["tag_accesses"] += 1
        self.look_wait = 1

    def free(self, key, slot):
        return self.tag[slot] != key and self.pins[slot] == 0 and not self.filling[slot]

    # Fetch two missing lines of one line row, side by side in memory, with
    # one read of twice the beats. The two tag reads and writes take four
    # cycles as before. A page holds 16 P010 lines or 25 packed ones, and a
    # pair that would cross a page is read as two.
    def pair(self, lines, position, now, request=None):
        if position + 1 >= len(lines):
            return False
        (key, slot), (right_key, right_slot) = lines[position], lines[position + 1]
        if right_key != key[:2] + (key[2] + 1, key[3]):
            return False
        if not (self.free(key, slot) and self.free(right_key, right_slot)):
            return False
        lines_per_page = 4096 // (32 * self.line_beats)
        if key[2] // lines_per_page != (key[2] + 1) // lines_per_page:
            return False
        for line_key, line_slot in ((key, slot), (right_key, right_slot)):
            self.tag[line_slot] = line_key
            self.valid[line_slot] = False
            self.filling[line_slot] = True
            self.words[line_slot] = 0
            self.stats["misses"] += 1
            if request is not None:
                self.pins[line_slot] = 1
                request.pinned.append(line_slot)
                if line_key in self.shadow:
                    self.stats["conflict_misses"] += 1
                elif line_key in self.seen:
                    self.stats["capacity_misses"] += 1
            self.seen.add(line_key)
            self.touch_shadow(line_key)
        self.port.request(self.number, now + TRANSPORT, 2 * self.line_beats, 16, (self, (slot, right_slot)))
        self.stats["tag_accesses"] += 4
        self.stats["pairs"] += 1
        self.look_wait = 3
        return True

    def touch_shadow(self, key):
        if key in self.shadow:
            self.shadow.move_to_end(key)
        else:
            self.shadow[key] = True
            if len(self.shadow) > SLOTS:
                self.shadow.popitem(last=False)

    # Look up a line of a predicted footprint without pinning it. A pinned
    # slot or one still under fill is left alone, so the prefetch never waits.
    def prefetch(self, key, slot, now):
        self.stats["tag_accesses"] += 1
        if self.tag[slot] == key:
            self.stats["prefetch_hits"] += 1
        elif self.pins[slot] == 0 and not self.filling[slot]:
            self.allocate(key, slot, now)
            self.stats["misses"] += 1
            self.stats["prefetches"] += 1
            self.seen.add(key)
            self.touch_shadow(key)
        else:
            self.stats["prefetch_dropped"] += 1

    # take one tag access per cycle, two for a miss
    def lookahead(self, now):
        if self.look_wait:
            self.look_wait -= 1
            return
        if self.order == "parking" and self.retry_parked(now):
            return
        for request in self.queue:
            if request.looked:
                continue
            if request.lines_done == len(request.lines):
                self.finish_if_looked(request)
                continue
            key, slot = request.lines[request.lines_done]
            if self.order == "in_order":
                if self.pairs and self.pair(request.lines, request.lines_done, now, request):
                    request.lines_done += 2
                    self.finish_if_looked(request)
                    return
                if self.look_up(request, key, slot, now):
                    request.lines_done += 1
                    self.finish_if_looked(request)
                else:
                    self.stats["lookahead_stalls"] += 1
                return
            request.lines_done += 1
            if any(parked_slot == slot for _, _, parked_slot in self.parked) or not self.look_up(request, key, slot, now):
                self.parked.append((request, key, slot))
                self.stats["lookahead_stalls"] += 1
            self.finish_if_looked(request)
            return

        # give a cycle that no queued line needs to the prefetch
        for request in self.queue:
            if request.prefetch_done < len(request.prefetch):
                if self.pairs and self.pair(request.prefetch, request.prefetch_done, now):
                    request.prefetch_done += 2
                    self.stats["prefetches"] += 2
                    return
                key, slot = request.prefetch[request.prefetch_done]
                request.prefetch_done += 1
                self.prefetch(key, slot, now)
                return

    # retry the oldest parked line of each slot
    def retry_parked(self, now):
        blocked = set()
        for position, (request, key, slot) in enumerate(self.parked):
            if slot in blocked:
                continue
            blocked.add(slot)
            if self.look_up(request, key, slot, now):
                del self.parked[position]
                self.finish_if_looked(request)
                return True
        return False

    def finish_if_looked(self, request):
        if request.lines_done == len(request.lines):
            if not any(owner is request for owner, _, _ in self.parked):
                request.looked = True

    # find the words of an edge footprint and read the missing ones
    def edge_fetch(self, request, now):
        side, fixed, first, last = request.edge
        request.edge_words = last - first + 1
        request.edge_pending = 0
        waiting = []
        missing = []
        for word in range(first, last + 1):
            key = (request.ref, request.plane, side, fixed, word)
            entry = self.edge_store.get(key)
            if entry is None:
                missing.append(word)
            else:
                self.edge_store.move_to_end(key)
                if entry is not True and entry not in waiting:
                    waiting.append(entry)
        if side < 2:
            for piece in sorted(set(word >> 2 for word in missing)):
                keys = [(request.ref, request.plane, side, fixed, word) for word in range(4 * piece, 4 * piece + 4)]
                fill = EdgeFill(2, keys)
                self.port.request(LANES + self.number, now + TRANSPORT, 2, 2, (fill, self))
                waiting.append(fill)
                for key in keys:
                    self.edge_insert(key, fill)
        elif self.edge_blocks:
            # read the two whole blocks that hold a column word's eight rows
            for word in missing:
                key = (request.ref, request.plane, side, fixed, word)
                fill = EdgeFill(2 * self.line_beats, [key])
                for block in range(2):
                    self.port.request(LANES + self.number, now + TRANSPORT, self.line_beats, self.line_beats,
                                      (fill, self))
                waiting.append(fill)
                self.edge_insert(key, fill)
        else:
            for word in missing:
                key = (request.ref, request.plane, side, fixed, word)
                fill = EdgeFill(8, [key])
                for row in range(8):
                    self.port.request(LANES + self.number, now + TRANSPORT, 1, 1, (fill, self))
                waiting.append(fill)
                self.edge_insert(key, fill)
        for fill in waiting:
            fill.waiters.append(request)
        request.edge_pending = len(waiting)
        self.stats["edge_misses" if waiting else "edge_hits"] += 1

    def edge_insert(self, key, fill):
        self.edge_store[key] = fill
        self.edge_store.move_to_end(key)
        if len(self.edge_store) > EDGE_WORDS:
            self.edge_store.popitem(last=False)

    def edge_beat(self, fill, now):
        fill.beats -= 1
        if fill.beats:
            return
        for key in fill.keys:
            if self.edge_store.get(key) is fill:
                self.edge_store[key] = True
        for request in fill.waiters:
            request.edge_pending -= 1
            if request.edge_pending == 0 and request.edge_issued:
                request.edge_ready = max(request.edge_ready, now + TRANSPORT + request.edge_words)

    # start the next edge footprint once a hold register is free
    def edge_issue(self, now):
        if len(self.hold_owners) >= self.holds:
            return
        for request in self.queue:
            if request.edge is not None and not request.edge_issued:
                break
        else:
            return
        if self.edge_mode == "demand":
            self.edge_fetch(request, now)
        request.edge_issued = True
        self.hold_owners.append(request)
        request.edge_ready = now + EDGE_HIT_DELAY

    # send one row, then drain the write buffers into idle banks
    def row_step(self, now):
        busy = 0
        if not self.queue:
            self.stats["stall_empty"] += 1
        elif any(len(buffer) >= BANK_BUFFER for buffer in self.buffers):
            self.stats["stall_buffer"] += 1
        else:
            request = self.queue[0]
            sent = False
            if request.edge is not None:
                if request.edge_issued and not request.edge_pending and request.edge_ready <= now:
                    sent = True
                else:
                    self.stats["stall_edge"] += 1
            elif not request.looked:
                self.stats["stall_lookahead"] += 1
            else:
                left, right = request.row_slots[request.next_row]
                if self.valid[left] and self.valid[right]:
                    sent = True
                    busy = request.row_banks[request.next_row]
                else:
                    self.stats["stall_fill"] += 1
            if sent:
                request.next_row += 1
                self.stats["rows"] += 1
                if request.next_row == request.rows:
                    for slot in request.pinned:
                        self.pins[slot] -= 1
                    if request in self.hold_owners:
                        self.hold_owners.remove(request)
                    self.queue.popleft()
                    self.freed += 1

        for bank in range(4):
            if not busy >> bank & 1 and self.buffers[bank]:
                slot = self.buffers[bank].popleft()
                self.words[slot] += 1
                if self.words[slot] == 16:
                    self.valid[slot] = True
                    self.filling[slot] = False


# Engine

def simulate(depth=8, index_name="line", motion="pan", order="in_order", tile_rows=1, seed=1, line_beats=8,
             references=(0, 1), edge_mode="demand", holds=1, memory_latency=MEMORY_LATENCY, prefetch=0,
             edge_blocks=False, pairs=False):
    requests, blocks = make_workload(motion, seed, tile_rows, INDEX_FUNCTIONS[index_name], references, prefetch)
    stats = collections.Counter()
    port = Port(stats, memory_latency)
    lanes = [Lane(number, order, edge_mode, holds, port, stats, line_beats, edge_blocks, pairs)
             for number in range(LANES)]
    credits = [depth] * LANES
    arrivals = collections.defaultdict(list)
    next_request = 0
    total_rows = sum(request.rows for request in requests)
    now = 0
    busy_cycles = 0

    while stats["rows"] < total_rows:
        # deliver read data
        for target, beat in port.events.pop(now, ()):
            if target is None:
                port.outstanding -= 1
            elif isinstance(target[0], Lane):
                target[0].fill_beat(target[1], beat)
            else:
                target[1].edge_beat(target[0], now)

        # accept one request when its lane has a credit
        for request in arrivals.pop(now, ()):
            lanes[request.lane].arrive(request, now)
        if next_request < len(requests):
            lane = requests[next_request].lane
            if credits[lane]:
                credits[lane] -= 1
                arrivals[now + DISPATCH_DELAY].append(requests[next_request])
                next_request += 1
            else:
                stats["dispatch_blocked"] += 1

        for lane in lanes:
            lane.row_step(now)
            lane.lookahead(now)
            lane.edge_issue(now)
            credits[lane.number] += lane.freed
            lane.freed = 0

        port.issue(now)
        now += 1

    pixels = 64 * blocks
    result = {
        "depth": depth, "index": index_name, "motion": motion, "order": order,
        "line_beats": line_beats, "references": references, "edge_mode": edge_mode,
        "holds": holds, "blocks": blocks, "cycles": now, "rows": total_rows,
        "rows_per_kcycle": 1000.0 * total_rows / now,
        "samples_per_pixel": (128 * stats["misses"] + 16 * stats["edge_beats"]) / pixels,
        "cache_use": stats["cache_beats"] / now,
        "edge_use": stats["edge_beats"] / now,
        "beats_per_block": (stats["cache_beats"] + stats["edge_beats"]) / blocks,
        "edge_beats_per_block": stats["edge_beats"] / blocks,
        "lines_per_block": stats["misses"] / blocks,
    }
    result.update(stats)
    return result


# Report

ROWS_PER_BLOCK = 58
GOAL = 3257
COUNTS = ("rows", "cycles", "blocks", "misses", "conflict_misses", "capacity_misses", "cache_beats",
          "edge_beats", "lookahead_stalls", "stall_fill", "stall_edge", "stall_buffer", "stall_empty",
          "stall_lookahead", "dispatch_blocked", "edge_hits", "edge_misses", "cache_reads", "edge_reads",
          "read_floor", "tag_accesses", "prefetches", "pairs")

# Attempts on the goal, each a set of simulate() settings
ATTEMPTS = {
    "design": {},
    "packed": {"line_beats": 5},
    "prefetch": {"prefetch": 1},
    "edge": {"edge_mode": "dispatch", "holds": 2},
    "edge_blocks": {"edge_mode": "dispatch", "holds": 2, "edge_blocks": True},
    "combined": {"line_beats": 5, "prefetch": 1, "edge_mode": "dispatch", "holds": 2, "edge_blocks": True},
    "combined_pairs": {"line_beats": 5, "prefetch": 1, "edge_mode": "dispatch", "holds": 2, "edge_blocks": True,
                       "pairs": True},
}


def run_case(case):
    settings, seed = case
    return settings, simulate(seed=seed, **settings)


# sum the counts of every picture of one setting
def combine(results):
    total = collections.Counter()
    for result in results:
        for name in COUNTS:
            total[name] += result.get(name, 0)
    blocks = total["blocks"]
    cycles = total["cycles"]
    lane_cycles = LANES * cycles
    return {
        "rows_per_kcycle": 1000.0 * total["rows"] / cycles,
        "samples_per_pixel": (128 * total["misses"] + 16 * total["edge_beats"]) / (64 * blocks),
        "cache_use": total["cache_beats"] / cycles,
        "edge_use": total["edge_beats"] / cycles,
        "lines_per_block": total["misses"] / blocks,
        "beats_per_block": (total["cache_beats"] + total["edge_beats"]) / blocks,
        "edge_beats_per_block": total["edge_beats"] / blocks,
        "conflicts_per_kblock": 1000.0 * total["conflict_misses"] / blocks,
        "port_bound": 1000.0 * ROWS_PER_BLOCK * blocks / (total["cache_beats"] + total["edge_beats"]),
        "row_share": total["rows"] / lane_cycles,
        "fill_share": total["stall_fill"] / lane_cycles,
        "edge_share": total["stall_edge"] / lane_cycles,
        "other_share": (total["stall_buffer"] + total["stall_empty"] + total["stall_lookahead"]) / lane_cycles,
        "blocks": blocks,
        "reads_per_block": (total["cache_reads"] + total["edge_reads"]) / blocks,
        "edge_reads_per_block": total["edge_reads"] / blocks,
        "read_bound": 1000.0 * ROWS_PER_BLOCK * blocks * MAX_OUTSTANDING / max(total["read_floor"], 1),
        "tag_use": total["tag_accesses"] / lane_cycles,
        "prefetches_per_block": total["prefetches"] / blocks,
    }


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


# run every picture of every setting, keyed by the sorted setting
def run_settings(settings, arguments):
    cases = [(setting, seed) for setting, pictures in settings for seed in range(1, pictures + 1)]
    print(f"{len(settings)} settings, {len(cases)} runs on {arguments.threads} threads, "
          f"{arguments.tile_rows} tile row(s) of {TILE} luma rows per lane and picture", flush=True)
    start = time.time()
    results = collections.defaultdict(list)
    with multiprocessing.Pool(arguments.threads) as pool:
        for done, (setting, result) in enumerate(pool.imap_unordered(run_case, cases), 1):
            results[tuple(sorted(setting.items()))].append(result)
            if done % 20 == 0 or done == len(cases):
                print(f"  {done}/{len(cases)} runs, {time.time() - start:.0f} s", flush=True)
    return results, start


def write_report(report, arguments, start):
    text = "\n".join(report)
    print(text, flush=True)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    print(f"done in {time.time() - start:.0f} s", flush=True)


# tabulate the chosen attempts against depth
def attempts(arguments):
    depths = tuple(int(depth) for depth in arguments.depths.split(","))
    motions = ("pan", "superblock")
    base = {"index_name": "line", "order": "in_order", "tile_rows": arguments.tile_rows}
    names = list(ATTEMPTS) if "all" in arguments.variant else arguments.variant
    settings = [(dict(base, motion=motion, depth=depth, **ATTEMPTS[name]), arguments.pictures)
                for name in names for motion in motions for depth in depths]
    results, start = run_settings(settings, arguments)

    def figures(name, motion, depth):
        return combine(results[tuple(sorted(dict(base, motion=motion, depth=depth, **ATTEMPTS[name]).items()))])

    rows = []
    for name in names:
        for motion in motions:
            rows.append([name, motion] + [f"{figures(name, motion, depth)['rows_per_kcycle']:,.0f}"
                                          for depth in depths])
    report = [table("Attempts (rows per 1,000 cycles)",
                    ["variant", "motion"] + [f"depth {depth}" for depth in depths], rows)]

    # list what bounds each attempt at the deepest queue
    deepest = max(depths)
    rows = []
    for name in names:
        for motion in motions:
            f = figures(name, motion, deepest)
            rows.append([name, motion, f"{f['lines_per_block']:.2f}", f"{f['prefetches_per_block']:.2f}",
                         f"{f['reads_per_block']:.2f}", f"{f['edge_reads_per_block']:.2f}",
                         f"{f['beats_per_block']:.1f}", f"{f['port_bound']:,.0f}", f"{f['read_bound']:,.0f}",
                         f"{f['tag_use']:.2f}", f"{100 * f['fill_share']:.0f}", f"{100 * f['edge_share']:.0f}",
                         f"{100 * f['other_share']:.0f}"])
    report.append(table(f"Limits of the attempts at depth {deepest}",
                        ["variant", "motion", "lines per block", "of them prefetched", "reads per block",
                         "of them edge reads", "beats per block", "port bound", "read bound",
                         "tag accesses per lane cycle", "waiting for a line fill (%)", "waiting for edge words (%)",
                         "queue empty or other (%)"], rows))
    write_report(report, arguments, start)


def main():
    parser = argparse.ArgumentParser(description="Daventry-RFE throughput model")
    parser.add_argument("--pictures", type=int, default=8, help="pictures (seeds) for each setting")
    parser.add_argument("--tile-rows", type=int, default=1, help="128-row tile rows per lane and picture")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--output", default=None, help="also write the tables to this file")
    parser.add_argument("--variant", action="append", choices=list(ATTEMPTS) + ["all"],
                        help="tabulate this attempt against depth instead of the design tables (repeatable)")
    parser.add_argument("--depths", default="4,6,8,12,16", help="queue depths for --variant")
    arguments = parser.parse_args()
    if arguments.variant:
        attempts(arguments)
        return

    depths = (4, 8, 12, 16)
    motions = ("pan", "superblock")
    base = {"index_name": "line", "order": "in_order", "tile_rows": arguments.tile_rows}

    settings = []
    for motion in motions:
        for depth in depths:
            settings.append((dict(base, motion=motion, depth=depth), arguments.pictures))
    for motion in motions:
        for depth in (8, 16):
            for index in INDEX_FUNCTIONS:
                if index != "line":
                    settings.append((dict(base, motion=motion, depth=depth, index_name=index),
                                     arguments.pictures))
            settings.append((dict(base, motion=motion, depth=depth, order="parking"), arguments.pictures))
            settings.append((dict(base, motion=motion, depth=depth, line_beats=5), arguments.pictures))
            settings.append((dict(base, motion=motion, depth=depth, edge_mode="dispatch"), arguments.pictures))
            settings.append((dict(base, motion=motion, depth=depth, edge_mode="dispatch", holds=2),
                             arguments.pictures))
            settings.append((dict(base, motion=motion, depth=depth, references=(0, 2)), arguments.pictures))
            settings.append((dict(base, motion=motion, depth=depth, memory_latency=0), arguments.pictures))

    results, start = run_settings(settings, arguments)

    def figures(**changes):
        return combine(results[tuple(sorted(dict(base, **changes).items()))])

    report = []
    blocks = figures(motion="pan", depth=8)["blocks"]
    print(f"{blocks} blocks ({blocks * ROWS_PER_BLOCK} rows) per setting", flush=True)

    # tabulate rows against depth
    rows = []
    for motion in motions:
        for depth in depths:
            f = figures(motion=motion, depth=depth)
            rows.append([motion, depth, f"{f['rows_per_kcycle']:,.0f}", f"{f['samples_per_pixel']:.2f}",
                         f"{100 * f['cache_use']:.1f}", f"{100 * f['edge_use']:.1f}",
                         f"{f['beats_per_block']:.1f}", f"{f['conflicts_per_kblock']:,.0f}",
                         f"{f['port_bound']:,.0f}"])
    report.append(table("Rows and port use against queue depth",
                        ["motion", "depth", "rows per 1,000 cycles", "fetched samples per luma pixel",
                         "port use, lines (%)", "port use, edge (%)", "beats per block",
                         "conflict misses per 1,000 blocks", "port bound (rows per 1,000 cycles)"], rows))

    # split the lane cycles
    rows = []
    for motion in motions:
        for depth in depths:
            f = figures(motion=motion, depth=depth)
            rows.append([motion, depth, f"{100 * f['row_share']:.0f}", f"{100 * f['fill_share']:.0f}",
                         f"{100 * f['edge_share']:.0f}", f"{100 * f['other_share']:.0f}"])
    report.append(table("Lane cycles at each depth (%)", ["motion", "depth", "row sent", "waiting for a line fill",
                                            "waiting for edge words", "queue empty or other"], rows))

    # compare variants at depths 8 and 16
    def side_rows(variants):
        rows = []
        for label, changes in variants:
            for motion in motions:
                cells = [label, motion]
                for depth in (8, 16):
                    f = figures(motion=motion, depth=depth, **changes)
                    cells.append(f"{f['rows_per_kcycle']:,.0f}")
                f = figures(motion=motion, depth=16, **changes)
                cells += [f"{f['lines_per_block']:.2f}", f"{f['conflicts_per_kblock']:,.0f}",
                          f"{f['beats_per_block']:.1f}", f"{f['port_bound']:,.0f}"]
                rows.append(cells)
        return rows

    header = ["variant", "motion", "depth 8", "depth 16", "lines per block", "conflict misses per 1,000 blocks",
              "beats per block", "port bound"]
    variants = [(name, {"index_name": name}) for name in INDEX_FUNCTIONS]
    report.append(table("Line index candidates (rows per 1,000 cycles)", header, side_rows(variants)))
    variants = [("in order", {}), ("parking", {"order": "parking"})]
    report.append(table("Lookahead order (rows per 1,000 cycles)", header, side_rows(variants)))
    variants = [("P010, edge fills on demand, one hold register", {}),
                ("packed 10-bit samples, 5 beats per line", {"line_beats": 5}),
                ("edge fills started at dispatch", {"edge_mode": "dispatch"}),
                ("edge fills at dispatch, two hold registers", {"edge_mode": "dispatch", "holds": 2}),
                ("references 0 and 2 (same bit 0)", {"references": (0, 2)}),
                ("memory latency 0 instead of 100 cycles", {"memory_latency": 0})]
    report.append(table("What-if (rows per 1,000 cycles)", header, side_rows(variants)))
    write_report(report, arguments, start)


if __name__ == "__main__":
    main()
