#!/usr/bin/env python3
# Lane throughput model

import argparse
import collections
import multiprocessing
import random
import sys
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
# Every candidate keeps col[0] and row[2:0] apart inside one footprint, and
# XOR with a value that is constant over a footprint keeps that property.

def index_plain(ref, plane, col, row):
    return (col & 1) | (row & 7) << 1 | (row >> 3 & 1) << 4 | (col >> 1 & 1) << 5


def index_fold(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    fold = (ref & 1) << 5 | chroma << 4 | (plane >> 1 & 1) << 3
    return index_plain(ref, plane, col, row) ^ fold


def index_fold_rows(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    fold = (ref & 1) << 5 | chroma << 4 | (plane >> 1 & 1) << 3
    base = (col & 1) | (row & 7) << 1 | ((row >> 3) ^ (col >> 2)) << 4 & 16 | ((col >> 1) ^ (row >> 4)) << 5 & 32
    return base ^ fold


def index_fold_col(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    fold = (ref & 1) << 5 | chroma << 4 | (plane >> 1 & 1) << 3
    base = (col & 1) | (row & 7) << 1 | (col >> 1 & 1) << 4 | (row >> 3 & 1) << 5
    return base ^ fold


HASH_TABLE = [0x00, 0x2D, 0x1A, 0x37, 0x26, 0x0B, 0x3C, 0x11,
              0x15, 0x38, 0x0F, 0x22, 0x33, 0x1E, 0x29, 0x04]


def index_hash(ref, plane, col, row):
    return index_plain(ref, plane, col, row) ^ HASH_TABLE[(ref & 3) << 2 | plane]


def index_page(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    return (col & 1) | ((row & 7) ^ (plane >> 1 & 1) << 2) << 1 | (ref & 1) << 4 | chroma << 5


def index_page_ref(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    shift = (plane >> 1 ^ ref >> 1) & 1
    return (col & 1) | ((row & 7) ^ shift << 2) << 1 | (ref & 1) << 4 | chroma << 5


def index_page_ref1(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    return (col & 1) | ((row & 7) ^ (plane >> 1 & 1) << 2 ^ (ref >> 1 & 1) << 1) << 1 | (ref & 1) << 4 | chroma << 5


def index_line(ref, plane, col, row):
    chroma = (plane ^ plane >> 1) & 1
    shift = ((plane >> 1 ^ ref >> 2) & 1) << 2 | (ref >> 1 & 1) << 1 | (ref >> 3 & 1)
    return (col & 1) | ((row ^ shift) & 7) << 1 | (ref & 1) << 4 | chroma << 5


def index_page_row3(ref, plane, col, row):
    return index_page(ref, plane, col, row) ^ (row >> 3 & 1) << 4


def index_page_col1(ref, plane, col, row):
    return index_page(ref, plane, col, row) ^ (col >> 1 & 1) << 5


def index_page_both(ref, plane, col, row):
    return index_page(ref, plane, col, row) ^ (row >> 3 & 1) << 4 ^ (col >> 1 & 1) << 5


INDEX_FUNCTIONS = {
    "plain": index_plain,
    "fold": index_fold,
    "fold_rows": index_fold_rows,
    "fold_col": index_fold_col,
    "hash": index_hash,
    "page": index_page,
    "page_ref": index_page_ref,
    "page_ref1": index_page_ref1,
    "line": index_line,
    "page_row3": index_page_row3,
    "page_col1": index_page_col1,
    "page_both": index_page_both,
}


# Workload

def clamp(value, low, high):
    return low if value < low else high if value > high else value


class Request:
    __slots__ = ("lane", "ref", "plane", "rows", "edge", "lines", "row_slots",
                 "row_banks", "looked", "pinned", "edge_issued", "edge_ready",
                 "edge_words", "edge_pending", "next_row", "lines_done")

    def __init__(self, lane, ref, plane, x, y, mv_x, mv_y, size, taps, bounds, index):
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

        # lines in row order, left line first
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
        self.looked = False
        self.pinned = []
        self.edge_issued = False
        self.edge_ready = None
        self.edge_words = []
        self.edge_pending = 0
        self.next_row = 0
        self.lines_done = 0


def z_order(number):
    x = y = 0
    for bit in range(3):
        x |= (number >> (2 * bit) & 1) << bit
        y |= (number >> (2 * bit + 1) & 1) << bit
    return x, y


def make_workload(motion, seed, tile_rows, index, references=(0, 1)):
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
            for sb in range((TILE // SUPERBLOCK) ** 2):
                sb_x = tile_x + (sb % (TILE // SUPERBLOCK)) * SUPERBLOCK
                sb_y = tile_y + (sb // (TILE // SUPERBLOCK)) * SUPERBLOCK
                for number in range(64):
                    bx, by = z_order(number)
                    entry.append((lane, sb_x + 8 * bx, sb_y + 8 * by, bounds, (sb_x, sb_y)))
            per_lane.append(entry)
        for number in range(len(per_lane[0])):
            for lane in range(LANES):
                blocks.append(per_lane[lane][number])

    requests = []
    for lane, x, y, bounds, sb in blocks:
        for ref in range(2):
            if motion == "pan":
                base = pan[ref]
            else:
                if (sb, ref) not in superblock_vectors:
                    superblock_vectors[(sb, ref)] = (rng.randint(-512, 512), rng.randint(-512, 512))
                base = superblock_vectors[(sb, ref)]
            vx = base[0] + rng.randint(-16, 16)
            vy = base[1] + rng.randint(-16, 16)
            slot = references[ref]
            requests.append(Request(lane, slot, 0, x, y, vx >> 4, vy >> 4, 8, 8, bounds, index))
            for plane in (1, 2):
                requests.append(Request(lane, slot, plane, x >> 1, y >> 1, vx >> 5, vy >> 5, 4, 4, bounds, index))
    return requests, len(blocks)


# Memory port

class Port:
    def __init__(self, stats):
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
                start = max(now + MEMORY_LATENCY, self.channel_free)
                self.channel_free = start + port_beats
                for beat in range(lane_beats):
                    self.events[start + TRANSPORT + beat * port_beats // lane_beats].append((target, beat))
                self.events[start + port_beats].append((None, 0))
                self.outstanding += 1
                self.pointer = (requester + 1) % (2 * LANES)
                kind = "cache_beats" if requester < LANES else "edge_beats"
                self.stats[kind] += port_beats
                return


# Lane

class Lane:
    def __init__(self, number, order, port, stats, line_beats):
        self.number = number
        self.order = order
        self.port = port
        self.stats = stats
        self.line_beats = line_beats
        self.queue = collections.deque()
        self.tag = [None] * SLOTS
        self.valid = [False] * SLOTS
        self.pins = [0] * SLOTS
        self.words = [0] * SLOTS
        self.buffers = [collections.deque() for _ in range(4)]
        self.look_wait = 0
        self.parked = []
        self.hold_owner = None
        self.edge_store = collections.OrderedDict()
        self.shadow = collections.OrderedDict()
        self.seen = set()
        self.freed = 0

    def fill_beat(self, slot, beat):
        half = beat & 1
        self.buffers[2 * half].append(slot)
        self.buffers[2 * half + 1].append(slot)

    # look up one line and pin it, or report a pinned slot
    def look_up(self, request, key, slot, now):
        if self.tag[slot] == key:
            self.pins[slot] += 1
            self.stats["hits"] += 1
        elif self.pins[slot] == 0:
            self.tag[slot] = key
            self.valid[slot] = False
            self.words[slot] = 0
            self.pins[slot] = 1
            self.port.request(self.number, now + TRANSPORT, self.line_beats, 8, (self, slot))
            self.stats["misses"] += 1
            if key in self.shadow:
                self.stats["conflict_misses"] += 1
            elif key in self.seen:
                self.stats["capacity_misses"] += 1
            self.seen.add(key)
            self.look_wait = 1
        else:
            return False
        request.pinned.append(slot)
        if key in self.shadow:
            self.shadow.move_to_end(key)
        else:
            self.shadow[key] = True
            if len(self.shadow) > SLOTS:
                self.shadow.popitem(last=False)
        return True

    # one tag access per cycle, two for a miss
    def lookahead(self, now):
        if self.look_wait:
            self.look_wait -= 1
            return
        if self.order == "parking" and self.retry_parked(now):
            return
        for request in self.queue:
            if request.looked or request.lines_done == len(request.lines):
                if not request.looked:
                    self.finish_if_looked(request)
                continue
            key, slot = request.lines[request.lines_done]
            if self.order == "in_order":
                if self.look_up(request, key, slot, now):
                    request.lines_done += 1
                    self.finish_if_looked(request)
                else:
                    self.stats["lookahead_stalls"] += 1
                return
            request.lines_done += 1
            if any(s == slot for _, _, s in self.parked) or not self.look_up(request, key, slot, now):
                self.parked.append((request, key, slot))
                self.stats["lookahead_parks"] += 1
            self.finish_if_looked(request)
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

    # start the next edge footprint once the hold register is free
    def edge_issue(self, now):
        if self.hold_owner is not None:
            return
        for request in self.queue:
            if request.edge is not None and not request.edge_issued:
                break
        else:
            return
        request.edge_issued = True
        self.hold_owner = request
        side, fixed, first, last = request.edge
        request.edge_words = last - first + 1
        missing = []
        for word in range(first, last + 1):
            key = (request.ref, request.plane, side, fixed, word)
            if key in self.edge_store:
                self.edge_store.move_to_end(key)
            else:
                missing.append(word)
        if not missing:
            request.edge_ready = now + EDGE_HIT_DELAY
            self.stats["edge_hits"] += 1
            return
        self.stats["edge_misses"] += 1
        if side < 2:
            pieces = sorted(set(word >> 2 for word in missing))
            for piece in pieces:
                request.edge_pending += 2
                self.port.request(LANES + self.number, now + TRANSPORT, 2, 2, (request, None))
                for word in range(4 * piece, 4 * piece + 4):
                    self.edge_insert((request.ref, request.plane, side, fixed, word))
        else:
            for word in missing:
                for row in range(8):
                    request.edge_pending += 1
                    self.port.request(LANES + self.number, now + TRANSPORT, 1, 1, (request, None))
                self.edge_insert((request.ref, request.plane, side, fixed, word))

    def edge_insert(self, key):
        self.edge_store[key] = True
        self.edge_store.move_to_end(key)
        if len(self.edge_store) > EDGE_WORDS:
            self.edge_store.popitem(last=False)

    def edge_beat(self, request, now):
        request.edge_pending -= 1
        if request.edge_pending == 0:
            request.edge_ready = now + TRANSPORT + request.edge_words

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
                if request.edge_ready is not None and request.edge_ready <= now:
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
                    if request is self.hold_owner:
                        self.hold_owner = None
                    self.queue.popleft()
                    self.freed += 1

        for bank in range(4):
            if not busy >> bank & 1 and self.buffers[bank]:
                slot = self.buffers[bank].popleft()
                self.words[slot] += 1
                if self.words[slot] == 16:
                    self.valid[slot] = True


# Engine

def simulate(depth, index_name, motion, order, tile_rows, seed, line_beats=8, references=(0, 1)):
    requests, blocks = make_workload(motion, seed, tile_rows, INDEX_FUNCTIONS[index_name], references)
    stats = collections.Counter()
    port = Port(stats)
    lanes = [Lane(number, order, port, stats, line_beats) for number in range(LANES)]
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
                lanes[target[0].lane].edge_beat(target[0], now)

        # accept one request when its lane has a credit
        for request in arrivals.pop(now, ()):
            lanes[request.lane].queue.append(request)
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
        "line_beats": line_beats, "references": references, "blocks": blocks, "cycles": now, "rows": total_rows,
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


def run_case(case):
    return simulate(*case)


def main():
    parser = argparse.ArgumentParser(description="Daventry-RFE lane throughput model")
    parser.add_argument("--tile-rows", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--depths", default="4,8,12,16")
    parser.add_argument("--indexes", default=",".join(INDEX_FUNCTIONS))
    parser.add_argument("--motions", default="pan,superblock")
    parser.add_argument("--orders", default="in_order")
    parser.add_argument("--line-beats", type=int, default=8)
    parser.add_argument("--references", default="0,1")
    arguments = parser.parse_args()

    cases = []
    for motion in arguments.motions.split(","):
        for order in arguments.orders.split(","):
            for index in arguments.indexes.split(","):
                for depth in map(int, arguments.depths.split(",")):
                    cases.append((depth, index, motion, order, arguments.tile_rows,
                                  arguments.seed, arguments.line_beats,
                                  tuple(map(int, arguments.references.split(",")))))

    print(f"running {len(cases)} cases on {arguments.threads} threads, "
          f"{arguments.tile_rows} tile rows per lane", flush=True)
    start = time.time()
    columns = ("motion", "order", "index", "depth", "rows_per_kcycle", "samples_per_pixel",
               "cache_use", "edge_use", "beats_per_block", "lines_per_block",
               "conflict_misses", "capacity_misses", "misses", "lookahead_stalls",
               "stall_fill", "stall_edge", "stall_buffer", "dispatch_blocked", "cycles", "blocks")
    print("\t".join(columns), flush=True)
    with multiprocessing.Pool(arguments.threads) as pool:
        for result in pool.imap(run_case, cases):
            print("\t".join(f"{result.get(name, 0):.3f}" if isinstance(result.get(name, 0), float)
                            else str(result.get(name, 0)) for name in columns), flush=True)
    print(f"done in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
