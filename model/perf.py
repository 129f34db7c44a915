#!/usr/bin/env python3
"""Cycle model of the pipeline, tile caches and AXI read port on the reference frame."""

import argparse
import os
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wrp_model as model  # noqa: E402

SLOTS = 64
FILL_BEATS = 16
MAX_OUTSTANDING = 16
CREDITS = 16
CREDIT_RETURN = 4
MESH_BURST_BEATS = 32
MESH_BURSTS_PER_ROW = 4
ROW_WRITE_DELAY = 4
WINDOW = (15_360, 31_743)
WINDOW_LIMIT = 27_306
MARGIN_LIMIT = WINDOW_LIMIT * 10 // 11

# stage index of a pixel, counted in advance cycles from the raster
COMPARE = 4
RESOLVE = 5
INSET, PERIPH = 0, 1
LAYER_NAMES = ("inset", "periphery")
STALL_NAMES = ("credits", "inset tag", "periphery tag", "fill pending", "vertex rows")


@dataclass
class Config:
    latency: int = 40
    lookahead: int = 64
    replacement: str = "lowest"
    queue_depth: int = 2
    allocations: int = 2
    seed: int = 1
    # register stages on the AXI paths: fill queue to AR port, R port to bank queue
    ar_delay: int = 1
    r_delay: int = 1
    rready_next_only: bool = False

    @property
    def bank_read(self):
        """Stage that a pixel enters when its banks are read."""
        return 7 + self.lookahead

    @property
    def output(self):
        return 12 + self.lookahead


# workload

@dataclass
class PixelWork:
    tags: tuple
    banks: tuple
    x: int
    y: int


def reference_workload(case_folder, count):
    case = model.load_case(case_folder)
    frame = next(case.frames())
    work = []
    for x, y in frame.positions(count):
        samples = frame.samples(x, y)
        tags = tuple(() if s is None else tuple(sorted(set(model.footprint_tags(s)))) for s in samples)
        banks = tuple(frozenset() if s is None else frozenset(model.footprint_banks(s)) for s in samples)
        work.append(PixelWork(tags, banks, x, y))
    return frame.params, work


# one layer's tags, slots and bank write queues

class TileCache:
    def __init__(self, layer, config):
        self.layer = layer
        self.config = config
        self.tag = [None] * SLOTS
        self.slot_of = {}
        self.last_ref = [-1] * SLOTS
        self.filled_at = [-1] * SLOTS
        self.beats_written = [FILL_BEATS] * SLOTS
        self.fill_queue = deque()
        self.bank_queues = [deque() for _ in range(4)]
        self.in_flight = [0] * 4
        self.beat_count = 0
        self.fills = []

    def lookup(self, tags, pixel):
        misses = []
        slots = []
        for t in tags:
            s = self.slot_of.get(t)
            if s is None:
                misses.append(t)
            else:
                self.last_ref[s] = max(self.last_ref[s], pixel)
                slots.append(s)
        return misses, slots

    def free_slots(self, left, exclude):
        return [s for s in range(SLOTS)
                if self.last_ref[s] < left and self.filled_at[s] is not None and self.tag[s] not in exclude]

    def choose(self, candidates, leave_cycle):
        if self.config.replacement == "lowest":
            return min(candidates)
        return min(candidates, key=lambda s: (leave_cycle.get(self.last_ref[s], -1), s))

    def allocate(self, tag, pixel, cycle, left, exclude, leave_cycle):
        candidates = self.free_slots(left, exclude)
        if not candidates:
            return None
        s = self.choose(candidates, leave_cycle)
        if self.tag[s] is not None:
            del self.slot_of[self.tag[s]]
        self.tag[s] = tag
        self.slot_of[tag] = s
        self.last_ref[s] = pixel
        self.filled_at[s] = None
        self.beats_written[s] = 0
        self.fill_queue.append((cycle + 1, s))
        self.fills.append(pixel)
        return s

    def drain(self, reads, cycle):
        for bank, queue in enumerate(self.bank_queues):
            if queue and bank not in reads:
                s = queue.popleft()
                self.beats_written[s] += 1
                if self.beats_written[s] == FILL_BEATS:
                    self.filled_at[s] = cycle

    def next_bank_has_room(self):
        k = self.beat_count % FILL_BEATS
        bank = 2 * ((k >> 1) & 1) + (k & 1)
        return len(self.bank_queues[bank]) + self.in_flight[bank] < self.config.queue_depth


# AXI read port and the memory model

@dataclass
class Burst:
    source: int
    beats: int
    slot: int = 0
    row: int = 0
    ready: int = 0
    delivered: int = 0


@dataclass
class Result:
    config: Config
    window_cycles: int = 0
    r_busy: int = 0
    window_fills: list = field(default_factory=lambda: [0, 0])
    total_fills: list = field(default_factory=lambda: [0, 0])
    stalls: dict = field(default_factory=dict)
    cycles: int = 0


class Simulator:
    MESH = 2

    def __init__(self, params, work, config):
        self.params = params
        self.work = work
        self.config = config
        self.rng = random.Random(config.seed)
        self.caches = [TileCache(INSET, config), TileCache(PERIPH, config)]

        # pipeline
        self.advanced = 0
        self.left = 0
        self.leave_cycle = {}
        self.out_cycle = {}
        self.misses = {}
        self.pixel_slots = {}

        # AXI
        self.ar = None
        self.round_robin = 0
        self.outstanding = deque()
        self.r_pipe = deque()
        self.rready = True
        self.mesh_next_burst = 0
        self.row_written = {}
        self.row_beats = {}
        self.window_busy = False
        self.r_busy = 0

        # output credits
        self.credits = CREDITS
        self.credit_returns = deque()

        self.status = [False] * 5
        self.stalls = [0] * 5

    # pixel at a stage, or None for a bubble
    def pixel_at(self, stage):
        n = self.advanced - stage
        return n if 0 <= n < len(self.work) else None

    # mesh blender requests
    def mesh_request(self):
        row = self.mesh_next_burst // MESH_BURSTS_PER_ROW
        if row >= self.params.vertex_rows:
            return None
        coord = self.pixel_at(3)
        grid_row = -1 if coord is None else self.work[coord].y >> 5
        if row > 3 and grid_row < row - 3:
            return None
        return Burst(self.MESH, MESH_BURST_BEATS, row=row)

    def fill_request(self, layer, cycle):
        queue = self.caches[layer].fill_queue
        if queue and queue[0][0] <= cycle:
            _, s = queue.popleft()
            return Burst(layer, FILL_BEATS, slot=s)
        return None

    def arbitrate(self, cycle):
        for k in range(3):
            source = (self.round_robin + k) % 3
            if source == self.MESH:
                burst = self.mesh_request()
                if burst:
                    self.mesh_next_burst += 1
            else:
                burst = self.fill_request(source, cycle)
            if burst:
                self.round_robin = (source + 1) % 3
                return cycle + self.config.ar_delay, burst
        return None

    def memory(self, cycle):
        if self.ar and self.ar[0] <= cycle and len(self.outstanding) < MAX_OUTSTANDING:
            burst = self.ar[1]
            burst.ready = cycle + self.config.latency + self.rng.randrange(16)
            self.outstanding.append(burst)
            self.ar = None
        if self.ar is None:
            self.ar = self.arbitrate(cycle)

        if not self.outstanding or self.outstanding[0].ready > cycle or not self.rready:
            return
        burst = self.outstanding[0]
        k = burst.delivered
        burst.delivered += 1
        if self.window_busy:
            self.r_busy += 1
        if burst.source == self.MESH:
            beats = self.row_beats.get(burst.row, 0) + 1
            self.row_beats[burst.row] = beats
            if beats == MESH_BURST_BEATS * MESH_BURSTS_PER_ROW:
                self.row_written[burst.row] = cycle + ROW_WRITE_DELAY
        else:
            cache = self.caches[burst.source]
            bank = 2 * ((k >> 1) & 1) + (k & 1)
            cache.beat_count += 1
            cache.in_flight[bank] += 1
            self.r_pipe.append((cycle + self.config.r_delay, burst.source, bank, burst.slot))
        if burst.delivered == burst.beats:
            self.outstanding.popleft()

    def push_beats(self, cycle):
        while self.r_pipe and self.r_pipe[0][0] <= cycle:
            _, layer, bank, s = self.r_pipe.popleft()
            cache = self.caches[layer]
            cache.in_flight[bank] -= 1
            cache.bank_queues[bank].append(s)

    def update_rready(self):
        # without knowing which ID returns next, every layer with a burst outstanding must have room
        waiting = {b.source for b in self.outstanding if b.source != self.MESH}
        if self.config.rready_next_only and self.outstanding:
            waiting &= {self.outstanding[0].source}
        self.rready = all(self.caches[layer].next_bank_has_room() for layer in waiting)

    # tag compare and resolve
    def resolve(self, cycle, advance):
        n = self.pixel_at(RESOLVE)
        compare = self.pixel_at(COMPARE)
        if n is not None:
            for layer, cache in enumerate(self.caches):
                pending = self.misses.get((n, layer), [])
                exclude = set(self.work[compare].tags[layer]) if compare is not None else set()
                done = 0
                while pending and done < self.config.allocations:
                    tag = pending[0]
                    s = cache.slot_of.get(tag)
                    if s is None:
                        s = cache.allocate(tag, n, cycle, self.left, exclude, self.leave_cycle)
                        if s is None:
                            break
                        done += 1
                    else:
                        cache.last_ref[s] = max(cache.last_ref[s], n)
                    self.pixel_slots.setdefault(n, [[], []])[layer].append(s)
                    pending.pop(0)
                if advance:
                    assert not pending, "pixel left resolve with tiles missing"
        if compare is not None:
            for layer, cache in enumerate(self.caches):
                misses, slots = cache.lookup(self.work[compare].tags[layer], compare)
                self.misses[(compare, layer)] = misses
                self.pixel_slots.setdefault(compare, [[], []])[layer] = slots

    # status bits for the next cycle, from this cycle's state
    def next_status(self, cycle):
        status = [False] * 5
        status[0] = self.credits < 1

        n = self.pixel_at(RESOLVE)
        if n is not None:
            for layer, cache in enumerate(self.caches):
                pending = self.misses.get((n, layer), [])
                if pending:
                    compare = self.pixel_at(COMPARE)
                    exclude = set(self.work[compare].tags[layer]) if compare is not None else set()
                    room = min(self.config.allocations, len(cache.free_slots(self.left, exclude)))
                    status[1 + layer] = len(pending) > room

        n = self.pixel_at(self.config.bank_read - 1)
        if n is not None:
            for layer, cache in enumerate(self.caches):
                for s in self.pixel_slots[n][layer]:
                    done = cache.filled_at[s]
                    if done is None or done >= cycle:
                        status[3] = True

        n = self.pixel_at(0)
        if n is not None:
            x, y = self.work[n].x, self.work[n].y
            if x == 0 and y % 32 == 0:
                written = self.row_written.get((y >> 5) + 1)
                status[4] = written is None or written >= cycle
        return status

    def run(self, until):
        cycle = 0
        idle = 0
        first, last = WINDOW
        self.status = self.next_status(-1)
        while until not in self.out_cycle:
            advance = not any(self.status)
            if self.window_busy:
                for k, bit in enumerate(self.status):
                    self.stalls[k] += bit

            # bank reads of the pixel entering bank read
            reads = [frozenset(), frozenset()]
            n = self.pixel_at(self.config.bank_read - 1)
            if advance and n is not None:
                reads = list(self.work[n].banks)
                for layer, cache in enumerate(self.caches):
                    for s in self.pixel_slots[n][layer]:
                        assert cache.filled_at[s] is not None and cache.filled_at[s] < cycle

            self.memory(cycle)
            for layer, cache in enumerate(self.caches):
                cache.drain(reads[layer], cycle)
            self.push_beats(cycle)

            while self.credit_returns and self.credit_returns[0] <= cycle:
                self.credit_returns.popleft()
                self.credits += 1

            self.resolve(cycle, advance)
            if advance:
                n = self.pixel_at(self.config.bank_read)
                if n is not None:
                    self.leave_cycle[n] = cycle
                    self.left = n + 1
                n = self.pixel_at(self.config.output - 1)
                if n is not None:
                    self.out_cycle[n] = cycle + 1
                    self.credits -= 1
                    self.credit_returns.append(cycle + 1 + CREDIT_RETURN + 1)
                    if n == first:
                        self.window_busy = True
                    if n == last:
                        self.window_busy = False
                self.advanced += 1
                idle = 0
            else:
                idle += 1
                if idle > 20_000:
                    raise RuntimeError(f"no progress since cycle {cycle - idle}: status {self.status}")

            self.update_rready()
            self.status = self.next_status(cycle)
            cycle += 1

        result = Result(self.config)
        result.cycles = cycle
        result.window_cycles = self.out_cycle[last] - self.out_cycle[first] + 1
        result.r_busy = self.r_busy
        for layer, cache in enumerate(self.caches):
            result.total_fills[layer] = len(cache.fills)
            result.window_fills[layer] = sum(1 for n in cache.fills if first <= n <= last)
        result.stalls = dict(zip(STALL_NAMES, self.stalls))
        return result


def simulate(params, work, config):
    return Simulator(params, work, config).run(WINDOW[1])


# reports

def report_line(result):
    c = result.config
    occupancy = result.r_busy / result.window_cycles
    stalls = ", ".join(f"{name} {count}" for name, count in result.stalls.items() if count)
    return (f"L {c.latency:3}  D {c.lookahead:3}  {c.replacement:6}  queue {c.queue_depth}  seed {c.seed}  "
            f"window_cycles {result.window_cycles:6}  rate {16_384 / result.window_cycles:.3f}  "
            f"R busy {occupancy:5.1%}  fills inset {result.window_fills[0]} periphery {result.window_fills[1]}  "
            f"stalls: {stalls or 'none'}")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Window cycles of the reference frame.")
    parser.add_argument("--case", default=os.path.join(here, "..", "tests", "cases", "reference"))
    parser.add_argument("--latency", type=int, nargs="+", default=[40, 60, 80])
    parser.add_argument("--lookahead", type=int, nargs="+", default=[64])
    parser.add_argument("--replacement", nargs="+", default=["lowest", "oldest"])
    parser.add_argument("--queue-depth", type=int, nargs="+", default=[2, 4])
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()

    started = time.time()
    longest = max(args.lookahead)
    params, work = reference_workload(args.case, WINDOW[1] + longest + 16)
    worst = {}
    for latency in args.latency:
        for lookahead in args.lookahead:
            for replacement in args.replacement:
                for depth in args.queue_depth:
                    for seed in range(1, args.seeds + 1):
                        config = Config(latency=latency, lookahead=lookahead, replacement=replacement,
                                        queue_depth=depth, seed=seed)
                        result = simulate(params, work, config)
                        print(report_line(result), flush=True)
                        key = (latency, lookahead, replacement, depth)
                        worst[key] = max(worst.get(key, 0), result.window_cycles)

    print()
    for (latency, lookahead, replacement, depth), cycles in worst.items():
        verdict = "meets 10% margin" if cycles <= MARGIN_LIMIT else \
            ("meets the limit" if cycles <= WINDOW_LIMIT else "misses the limit")
        print(f"worst of {args.seeds} seeds: L {latency} D {lookahead} {replacement} queue {depth}: "
              f"window_cycles {cycles} ({verdict})")
    print(f"{time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
