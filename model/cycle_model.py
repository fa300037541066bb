#!/usr/bin/env python3
# Takahe-LPM cycle model

import argparse
import os
import random
import sys
import time
from collections import deque
from dataclasses import dataclass

from lpm_model import BANKS, LEVELS, RESULT_BANKS, STAGES, TableImage, is_replicated, result_bank

MODEL = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")
REPORT = os.path.join(MODEL, "cycle_report.txt")

# Bench schedule in core clocks. The first key is accepted at a clock that puts the
# result table's rotation in the phase that the bench sees after its table load.
BENCH_START = 102
WARM_UP_CLOCKS = 400
WINDOW_CLOCKS = 3000
DRAIN_CLOCKS = 4000
WATCHDOG_CLOCKS = 2000
STARVATION_OFF = 1 << 30
HALF_CLOCK = 2

# Result kinds
RESULT_READ = 0
RESULT_ANY_BANK = 1
RESULT_NONE = 2

# Tallies over the measured clocks
SLOT_USES = ("waiting for a bank", "in a bank pipeline", "in the east queue", "leaving",
             "ring credits unused at the west stage", "ring credits in the loop",
             "injection credits unused in the crossbar", "injection credits in the loop", "unassigned")
HALF_CLOCK_WAITS = ("key port held by the in-flight limit", "key port held by a full key FIFO",
                    "root lookup held by a full queue", "bid link waiting for a crossbar credit")
TALLIES = SLOT_USES + ("clocks without an injection credit",) + HALF_CLOCK_WAITS
QUEUES = ("key FIFO", "bid queue", "crossbar input", "stage slots", "east queue", "stage exits",
          "root exits", "leaving", "top exit queue", "return FIFO", "in flight")


@dataclass
class Sizes:
    lanes: int = 3
    slots_per_lane: int = 8
    ring_window_per_lane: int = 3
    injection_window: int = 8
    inflight_max: int = 32
    key_fifo_depth: int = 4
    bid_queue_depth: int = 8
    crossbar_depth: int = 3
    root_exit_depth: int = 8
    leave_depth: int = 4
    top_exit_depth: int = 6
    starvation_clocks: int = 64

    # Changes that the design does not offer, for finding what bounds acceptance. A reserve of
    # None is one slot a lane, and two credit registers make each credit loop five clocks.
    reserve: int = None
    ring_credit_registers: int = 2
    injection_credit_registers: int = 2

    @property
    def injection_reserve(self):
        return self.lanes if self.reserve is None else self.reserve

    @property
    def slots(self):
        return self.slots_per_lane * self.lanes

    @property
    def ring_window(self):
        return self.ring_window_per_lane * self.lanes

    def depths(self):
        return {"key FIFO": self.key_fifo_depth, "bid queue": self.bid_queue_depth,
                "crossbar input": self.crossbar_depth, "stage slots": self.slots,
                "east queue": self.slots, "stage exits": self.slots,
                "root exits": self.root_exit_depth, "leaving": self.leave_depth,
                "top exit queue": self.top_exit_depth, "return FIFO": self.inflight_max,
                "in flight": self.inflight_max}


@dataclass(frozen=True)
class Path:
    """Where one key goes: node reads as (stage, bank), then its result."""

    reads: tuple
    result: int
    bank: int = 0


class Lookup:
    __slots__ = ("pipe", "number", "path", "level", "times")

    def __init__(self, pipe, number, path):
        self.pipe = pipe
        self.number = number
        self.path = path
        self.level = 0
        self.times = {}

    def bank(self):
        return self.path.reads[self.level][1]

    def goes_east(self):
        return self.level + 1 < len(self.path.reads)


class Delay:
    """Register stages on a link: what is sent in one clock shows `clocks` clocks later."""

    def __init__(self, clocks, idle):
        self.idle = idle
        self.stages = deque([idle] * clocks)
        self.sent = idle

    @property
    def out(self):
        return self.stages[0]

    def send(self, value):
        self.sent = value

    def tick(self):
        self.stages.popleft()
        self.stages.append(self.sent)
        self.sent = self.idle


class CreditQueue:
    """Input queue at the top that returns one credit a clock, and its initial ones after reset."""

    def __init__(self, depth):
        self.depth = depth
        self.entries = deque()
        self.initial = depth
        self.credit = Delay(2, 0)
        self.faults = 0

    def head(self):
        return self.entries[0] if self.entries else None

    def clock(self, push, pop):
        if pop:
            self.entries.popleft()
        if push is not None:
            self.entries.append(push)
            self.faults += len(self.entries) > self.depth
        self.credit.send(1 if pop or self.initial else 0)
        if not pop and self.initial:
            self.initial -= 1


# Partition front end: key input, root lookup, bid queue, exit queue and return

class Partition:
    def __init__(self, index, sizes, ring):
        self.index = index
        self.sizes = sizes
        self.ring = ring

        # Key FIFO and in-flight count. The half side sees the read pointer through a view
        # that changes only on core edges that are not half edges.
        self.keys = deque()
        self.written = 0
        self.read = 0
        self.read_view = 0
        self.key_ready = False
        self.accepted_inflight = 0

        # Root lookup
        self.root_read = None
        self.root_entry = None
        self.space = False
        self.bid_push = Delay(1, None)
        self.exit_push = Delay(1, None)

        # Bid queue
        self.bid_queue = deque()
        self.bid_credits = 0
        self.bid_link = Delay(1, None)
        self.bid_credit_in = None

        # Exit queue
        self.root_exits = deque()
        self.leaving = deque()
        self.prefer_leave = True
        self.exit_credits = 0
        self.exit_link = Delay(1, None)
        self.exit_credit_in = None

        # Return: four registers in the result table and the return input register
        self.ret_in = Delay(5, None)
        self.return_fifo = deque()
        self.return_written = 0
        self.return_view = 0
        self.return_read = 0

        self.offered = 0
        self.accepted = 0
        self.results = 0
        self.worst_latency = 0
        self.latency_sum = 0

    def leave_ready(self):
        return len(self.leaving) < self.sizes.leave_depth

    def root_lookup(self, now):
        sizes = self.sizes
        key_valid = self.written != self.read
        take = key_valid and self.space

        # Hold keys back while a queue could overflow
        pending = ((self.root_read is not None) + (self.root_entry is not None)
                   + (self.bid_push.out is not None or self.exit_push.out is not None))
        self.space = (pending + len(self.bid_queue) + 2 <= sizes.bid_queue_depth
                      and pending + len(self.root_exits) + 2 <= sizes.root_exit_depth)

        # Read the root, then bid or exit
        entry = self.root_entry
        if entry is not None:
            if entry.path.reads:
                self.bid_push.send(entry)
            else:
                self.exit_push.send(entry)
        self.root_entry = self.root_read
        self.root_read = None
        if take:
            lookup = self.keys.popleft()
            lookup.times["take"] = now
            self.root_read = lookup
            self.read += 1

    def bid_queue_clock(self, now):
        send = None
        if self.bid_queue and self.bid_credits:
            send = self.bid_queue.popleft()
            send.times["bid"] = now + 1
            self.bid_link.send(send)
        self.bid_credits += self.bid_credit_in.out - (send is not None)
        if self.bid_push.out is not None:
            self.bid_queue.append(self.bid_push.out)

    def exit_queue_clock(self, now, leave_push):
        send_leave = send_root = False
        if self.exit_credits:
            send_leave = bool(self.leaving) and (self.prefer_leave or not self.root_exits)
            send_root = bool(self.root_exits) and (not self.prefer_leave or not self.leaving)
        if send_leave:
            lookup = self.leaving.popleft()
            self.prefer_leave = False
        elif send_root:
            lookup = self.root_exits.popleft()
            self.prefer_leave = True
        if send_leave or send_root:
            lookup.times["exit"] = now + 1
            self.exit_link.send(lookup)
        self.exit_credits += self.exit_credit_in.out - (send_leave or send_root)
        if leave_push is not None:
            self.leaving.append(leave_push)
        if self.exit_push.out is not None:
            self.root_exits.append(self.exit_push.out)

    def pipe_ports(self, now, traffic, measuring):
        sizes = self.sizes
        half_edge = now % HALF_CLOCK == 0

        # Write the return FIFO
        result = self.ret_in.out
        if result is not None:
            self.return_fifo.append(result)
            self.return_written += 1

        # Move the views between half-clock edges
        if not half_edge:
            self.read_view = self.read
            self.return_view = self.return_written
            return

        # Drive one result
        delivered = self.return_view != self.return_read
        if delivered:
            self.return_read += 1
            lookup = self.return_fifo.popleft()
            lookup.times["res"] = now
            latency = now - lookup.times["accept"]
            self.results += 1
            self.worst_latency = max(self.worst_latency, latency)
            self.latency_sum += latency
            self.ring.last_result = now

        # Take a key
        path = traffic.peek(self.index)
        key_write = path is not None and self.key_ready
        if path is not None and measuring:
            self.offered += 1
        if key_write:
            traffic.take(self.index)
            lookup = Lookup(self.index, self.written, path)
            lookup.times["accept"] = now
            self.keys.append(lookup)
            self.written += 1
            self.ring.lookups.append(lookup)
            if measuring:
                self.accepted += 1
        self.accepted_inflight += key_write - delivered
        self.key_ready = (self.written - self.read_view < sizes.key_fifo_depth
                          and self.accepted_inflight < sizes.inflight_max)


# Ring stage: slots, bank bids, node pipelines, ring output, exits and credits

class Stage:
    def __init__(self, index, sizes):
        self.index = index
        self.sizes = sizes
        self.lanes = sizes.lanes

        # Links: the sender's output register, then this stage's input register
        self.ring_in = None
        self.injection_in = Delay(2, (None, None))
        self.east_credit_in = None

        self.free = sizes.slots
        self.waiting = [deque() for _ in range(BANKS)]
        self.reading = [None] * BANKS
        self.evaluated = [None] * BANKS

        self.east_queue = deque()
        self.plan_from_queue = 0
        self.plan_direct = [False] * BANKS
        self.east_credit = 0
        self.ring_out = Delay(2, (None,) * sizes.lanes)

        self.exit_queue = deque()
        self.plan_exit_queue = False
        self.plan_exit_bank = None
        self.leave = None

        self.ring_outstanding = 0
        self.injection_outstanding = 0
        self.ring_credit = Delay(sizes.ring_credit_registers, 0)
        self.injection_credit = Delay(sizes.injection_credit_registers, 0)

        self.reserve_held = False
        self.faults = 0
        self.peak = 0
        self.bank_reads = [0] * BANKS
        self.lane_use = [0] * (sizes.lanes + 1)

    def clock(self, now, partition):
        sizes = self.sizes
        lanes = self.lanes

        # Arrivals take slots in port order
        ring_arrivals = self.ring_in.out
        injections = self.injection_in.out
        arrivals = [lookup for lookup in ring_arrivals + injections if lookup is not None]
        ring_count = sum(lookup is not None for lookup in ring_arrivals)
        injection_count = len(arrivals) - ring_count

        # Check the slot accounting as the stage's assertions do
        self.faults += (len(arrivals) > self.free
                        or self.ring_outstanding + self.injection_outstanding > self.free
                        or ring_count > self.ring_outstanding
                        or injection_count > self.injection_outstanding)

        # Grant each bank to its oldest waiting lookup, else to the first arrival
        granted = [None] * BANKS
        for bank in range(BANKS):
            wanting = [lookup for lookup in arrivals if lookup.bank() == bank]
            waiting = self.waiting[bank]
            if waiting:
                granted[bank] = waiting.popleft()
            elif wanting:
                granted[bank] = wanting.pop(0)
            waiting.extend(wanting)
            if granted[bank] is not None:
                self.bank_reads[bank] += 1

        # Send the planned lanes, queued lookups first
        evaluated = self.evaluated
        east = [lookup is not None and lookup.goes_east() for lookup in evaluated]
        sent = [self.east_queue.popleft() for _ in range(self.plan_from_queue)]
        pushed = []
        for bank in range(BANKS):
            if east[bank]:
                (sent if self.plan_direct[bank] else pushed).append(evaluated[bank])
        east_queued = len(self.east_queue) + self.plan_from_queue
        self.east_queue.extend(pushed)
        for lookup in sent:
            lookup.level += 1
        self.ring_out.send(tuple(sent) + (None,) * (lanes - len(sent)))
        self.lane_use[len(sent)] += 1

        # Plan the next clock's lanes from the credits that remain
        east_credit = self.east_credit + self.east_credit_in.out - len(sent)
        self.faults += east_credit < 0
        east_ready = east_queued - self.plan_from_queue
        east_queued_next = east_queued + len(pushed) - self.plan_from_queue
        open_lanes = min(east_credit, lanes)
        reading_east = [lookup is not None and lookup.goes_east() for lookup in self.reading]
        rank = 0
        plan_direct = [False] * BANKS
        for bank in range(BANKS):
            plan_direct[bank] = reading_east[bank] and east_queued_next == 0 and rank < open_lanes
            rank += reading_east[bank]
        self.plan_from_queue = min(east_ready, open_lanes)
        self.plan_direct = plan_direct
        self.east_credit = east_credit

        # Take the planned exit when the exit queue is ready
        leave_ready = partition.leave_ready()
        leave_push = self.leave if leave_ready else None
        leave_load = self.leave is None or leave_ready
        exit_queued = len(self.exit_queue)
        exit_pop = leave_load and self.plan_exit_queue
        leaving = None
        if exit_pop:
            leaving = self.exit_queue.popleft()
        for bank in range(BANKS):
            lookup = evaluated[bank]
            if lookup is None or east[bank]:
                continue
            if leave_load and self.plan_exit_bank == bank:
                leaving = lookup
            else:
                self.exit_queue.append(lookup)
        exit_ready = exit_queued - exit_pop
        exit_bank = None
        if len(self.exit_queue) == 0:
            for bank in range(BANKS):
                if self.reading[bank] is not None and not reading_east[bank]:
                    exit_bank = bank
                    break
        self.plan_exit_queue = exit_ready != 0
        self.plan_exit_bank = exit_bank
        if leave_load:
            self.leave = leaving

        # Free the slots of lookups that left east or into the exit queue
        free = self.free
        self.free = free + len(sent) + (leave_push is not None) - len(arrivals)

        # Issue ring credits first, then injection credits above the reserve
        unassigned = free - self.ring_outstanding - self.injection_outstanding
        ring_issue = max(0, min(lanes, unassigned, sizes.ring_window - self.ring_outstanding))
        after_ring = unassigned - ring_issue
        reserve = sizes.injection_reserve
        injection_issue = 2 if after_ring >= reserve + 2 else 1 if after_ring >= reserve + 1 else 0
        injection_issue = min(injection_issue, sizes.injection_window - self.injection_outstanding)
        self.ring_outstanding += ring_issue - ring_count
        self.injection_outstanding += injection_issue - injection_count
        self.ring_credit.send(ring_issue)
        self.injection_credit.send(injection_issue)
        self.reserve_held = after_ring < reserve + 1

        # Move the node pipelines
        self.evaluated = self.reading
        self.reading = granted

        occupied = sizes.slots - self.free
        self.peak = max(self.peak, occupied)
        return leave_push


# Top: injection crossbar and result table

class Crossbar:
    def __init__(self, sizes, parts, stages):
        self.sizes = sizes
        self.parts = parts
        self.stages = stages
        self.queues = [CreditQueue(sizes.crossbar_depth) for _ in range(STAGES)]
        self.fresh = [-1] * STAGES
        self.credits = [0] * STAGES
        self.holds = 0
        self.faults = 0

    def clock(self, now):
        heads = [queue.head() for queue in self.queues]
        valid = [link for link in range(STAGES) if heads[link] is not None]

        # Heads are ordered by the clock in which they reached the head, then by link
        def older(first, second):
            return (self.fresh[first], first) < (self.fresh[second], second)

        starving = any(now - 1 - self.fresh[link] >= self.sizes.starvation_clocks for link in valid)
        if starving:
            self.holds += 1

        grant = [False] * STAGES
        lanes = [[None, None] for _ in range(STAGES)]
        for link in valid:
            stage = heads[link].path.reads[0][0]
            ahead = sum(1 for other in valid
                        if other != link and heads[other].path.reads[0][0] == stage and older(other, link))
            oldest = not any(older(other, link) for other in valid if other != link)
            credits = self.credits[stage]
            if (not starving or oldest) and ((ahead == 0 and credits >= 1) or (ahead == 1 and credits >= 2)):
                grant[link] = True
                lanes[stage][ahead] = heads[link]
                heads[link].times["inj"] = now + 1

        # Count stage credits, two for a grant on the second lane
        for stage in range(STAGES):
            used = 2 if lanes[stage][1] is not None else 1 if lanes[stage][0] is not None else 0
            self.credits[stage] += self.stages[stage].injection_credit.out - used
            self.faults += self.credits[stage] < 0
            self.stages[stage].injection_in.send(tuple(lanes[stage]))

        for link in range(STAGES):
            if grant[link] or heads[link] is None:
                self.fresh[link] = now
            self.queues[link].clock(self.parts[link].bid_link.out, grant[link])


class ResultTable:
    def __init__(self, sizes, parts):
        self.parts = parts
        self.queues = [CreditQueue(sizes.top_exit_depth) for _ in range(STAGES)]

    def clock(self, now):
        rotation = now % STAGES
        heads = [queue.head() for queue in self.queues]
        order = [(rotation + step) % STAGES for step in range(STAGES)]

        # One result per origin pipe, then one read per bank, in rotating priority
        pipes = set()
        banks = set()
        grant = [False] * STAGES
        for link in order:
            lookup = heads[link]
            if lookup is None or lookup.pipe in pipes:
                continue
            pipes.add(lookup.pipe)
            path = lookup.path
            if path.result == RESULT_NONE:
                grant[link] = True
                continue
            bank = (rotation + link) % RESULT_BANKS if path.result == RESULT_ANY_BANK else path.bank
            if bank not in banks:
                banks.add(bank)
                grant[link] = True

        for link in range(STAGES):
            if grant[link]:
                heads[link].times["ret"] = now + 4
                self.parts[heads[link].pipe].ret_in.send(heads[link])
            self.queues[link].clock(self.parts[link].exit_link.out, grant[link])


class Ring:
    """Eight partitions, their ring stages and the top, clock by clock."""

    def __init__(self, sizes, traffic, schedule):
        self.sizes = sizes
        self.traffic = traffic
        self.schedule = schedule
        self.parts = [Partition(index, sizes, self) for index in range(STAGES)]
        self.stages = [Stage(index, sizes) for index in range(STAGES)]
        self.crossbar = Crossbar(sizes, self.parts, self.stages)
        self.results = ResultTable(sizes, self.parts)
        for index in range(STAGES):
            part = self.parts[index]
            stage = self.stages[index]
            stage.ring_in = self.stages[index - 1].ring_out
            stage.east_credit_in = self.stages[(index + 1) % STAGES].ring_credit
            part.bid_credit_in = self.crossbar.queues[index].credit
            part.exit_credit_in = self.results.queues[index].credit
        self.delays = [queue.credit for queue in self.crossbar.queues + self.results.queues]
        for part in self.parts:
            self.delays += [part.bid_push, part.exit_push, part.bid_link, part.exit_link, part.ret_in]
        for stage in self.stages:
            self.delays += [stage.injection_in, stage.ring_out, stage.ring_credit, stage.injection_credit]
        self.now = 0
        self.lookups = []
        self.last_result = 0
        self.peaks = dict.fromkeys(QUEUES, 0)
        self.tally = dict.fromkeys(TALLIES, 0)
        self.tally_clocks = 0
        self.tally_half_clocks = 0

    def step(self):
        # Every unit reads the registers of the others before they move: root lookups before
        # the queues they count, stages before the exit queues whose room they read.
        now = self.now
        measuring = self.schedule.measuring(now)
        self.traffic.present(now, self.schedule, self.inflight() == 0)
        for part in self.parts:
            part.root_lookup(now)
        leaving = [stage.clock(now, part) for stage, part in zip(self.stages, self.parts)]
        for part, leave_push in zip(self.parts, leaving):
            part.bid_queue_clock(now)
            part.exit_queue_clock(now, leave_push)
            part.pipe_ports(now, self.traffic, measuring)
        self.crossbar.clock(now)
        self.results.clock(now)
        for delay in self.delays:
            delay.tick()
        self.measure()
        if measuring:
            self.count_slots()
        self.now += 1

    def measure(self):
        peaks = self.peaks
        for index, part in enumerate(self.parts):
            stage = self.stages[index]
            for name, size in (("key FIFO", part.written - part.read), ("bid queue", len(part.bid_queue)),
                               ("crossbar input", len(self.crossbar.queues[index].entries)),
                               ("stage slots", self.sizes.slots - stage.free),
                               ("east queue", len(stage.east_queue)), ("stage exits", len(stage.exit_queue)),
                               ("root exits", len(part.root_exits)), ("leaving", len(part.leaving)),
                               ("top exit queue", len(self.results.queues[index].entries)),
                               ("return FIFO", part.return_written - part.return_read),
                               ("in flight", part.accepted_inflight)):
                if size > peaks[name]:
                    peaks[name] = size

    def count_slots(self):
        """Add up, over the measured clocks, where each stage's slots are and why keys wait."""
        tally = self.tally
        half_edge = self.now % HALF_CLOCK == 0
        self.tally_clocks += STAGES
        self.tally_half_clocks += STAGES * half_edge
        for index, (part, stage) in enumerate(zip(self.parts, self.stages)):
            west = self.stages[index - 1]
            tally["waiting for a bank"] += sum(len(waiting) for waiting in stage.waiting)
            tally["in a bank pipeline"] += sum(lookup is not None for lookup in stage.reading + stage.evaluated)
            tally["in the east queue"] += len(stage.east_queue)
            tally["leaving"] += len(stage.exit_queue) + (stage.leave is not None)
            tally["ring credits unused at the west stage"] += west.east_credit
            tally["ring credits in the loop"] += stage.ring_outstanding - west.east_credit
            tally["injection credits unused in the crossbar"] += self.crossbar.credits[index]
            tally["injection credits in the loop"] += stage.injection_outstanding - self.crossbar.credits[index]
            tally["unassigned"] += stage.free - stage.ring_outstanding - stage.injection_outstanding
            tally["clocks without an injection credit"] += stage.reserve_held
            if half_edge:
                inflight = part.accepted_inflight >= self.sizes.inflight_max
                tally["key port held by the in-flight limit"] += not part.key_ready and inflight
                tally["key port held by a full key FIFO"] += not part.key_ready and not inflight
                tally["root lookup held by a full queue"] += not part.space
                tally["bid link waiting for a crossbar credit"] += bool(part.bid_queue) and not part.bid_credits

    def inflight(self):
        return sum(part.accepted_inflight for part in self.parts)

    @property
    def faults(self):
        queues = self.crossbar.queues + self.results.queues
        return (sum(stage.faults for stage in self.stages) + sum(queue.faults for queue in queues)
                + self.crossbar.faults)

    def run(self, watchdog=None):
        schedule = self.schedule
        while self.now < schedule.stop or (self.inflight() or self.traffic.presented()) and self.now < schedule.end:
            self.step()
            if watchdog and self.now - max(self.last_result, schedule.start) > watchdog and self.inflight():
                return False
        return self.inflight() == 0


# Traffic

@dataclass
class Schedule:
    """Clocks at which keys are offered and counted, as the bench's workload run does."""

    start: int = BENCH_START
    window: int = WINDOW_CLOCKS
    warm_up: int = WARM_UP_CLOCKS
    drain: int = DRAIN_CLOCKS

    @property
    def stop(self):
        return self.start + self.warm_up + self.window

    @property
    def end(self):
        return self.stop + self.drain

    def offering(self, now):
        return self.start <= now < self.stop and (now - self.start) % HALF_CLOCK == 0

    def measuring(self, now):
        return self.start + self.warm_up <= now < self.stop


class Traffic:
    """Per-pipe streams of key paths, repeated without end. A presented key stays until taken."""

    def __init__(self, streams):
        self.streams = streams
        self.position = [0] * len(streams)
        self.shown = [None] * len(streams)

    def present(self, now, schedule, idle):
        if not schedule.offering(now):
            return
        for pipe, stream in enumerate(self.streams):
            if self.shown[pipe] is None and stream:
                self.shown[pipe] = stream[self.position[pipe] % len(stream)]
                self.position[pipe] += 1

    def peek(self, pipe):
        return self.shown[pipe]

    def take(self, pipe):
        self.shown[pipe] = None

    def presented(self):
        return any(path is not None for path in self.shown)


class OneAtATime(Traffic):
    """Keys sent alone, in turn on each pipe, each once the last result is out."""

    def __init__(self, paths):
        super().__init__([[] for _ in range(STAGES)])
        self.paths = paths
        self.sent = 0

    def present(self, now, schedule, idle):
        if idle and not self.presented() and self.sent < len(self.paths) and schedule.offering(now):
            self.shown[self.sent % STAGES] = self.paths[self.sent]
            self.sent += 1


def path_of(walk):
    reads = tuple((stage, bank) for _, stage, bank, _ in walk.reads)
    if walk.pointer is None:
        return Path(reads, RESULT_NONE)
    if is_replicated(walk.pointer):
        return Path(reads, RESULT_ANY_BANK)
    return Path(reads, RESULT_READ, result_bank(walk.pointer))


def read_hex(name):
    with open(os.path.join(CASES, name)) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith("//")]


def bench_paths(keys_name="bench.keys.hex"):
    table = TableImage()
    table.apply_all(read_hex("bench.upd.hex"))
    keys = [value >> 80 for value in read_hex(keys_name)]
    return keys, [path_of(table.lookup(key)) for key in keys]


def spread(paths, pipes=STAGES):
    step = len(paths) // pipes
    return [paths[pipe * step:] + paths[:pipe * step] for pipe in range(pipes)]


# Runs

def log(text):
    print(f"cycle_model: {text}", flush=True)


@dataclass
class Outcome:
    name: str
    ring: Ring
    finished: bool

    @property
    def accepted(self):
        return sum(part.accepted for part in self.ring.parts)

    @property
    def offered(self):
        return sum(part.offered for part in self.ring.parts)

    @property
    def acceptance(self):
        return 100.0 * self.accepted / max(self.offered, 1)

    @property
    def results(self):
        return sum(part.results for part in self.ring.parts)

    @property
    def worst_latency(self):
        return max(part.worst_latency for part in self.ring.parts)

    @property
    def latency_sum(self):
        return sum(part.latency_sum for part in self.ring.parts)

    @property
    def mean_latency(self):
        return self.latency_sum / max(self.results, 1)

    def lane_mean(self):
        use = [sum(counts) for counts in zip(*(stage.lane_use for stage in self.ring.stages))]
        return sum(count * lanes for lanes, count in enumerate(use)) / max(sum(use), 1)

    def lane_shares(self):
        use = [sum(counts) for counts in zip(*(stage.lane_use for stage in self.ring.stages))]
        total = max(sum(use), 1)
        return "  ".join(f"{lanes}: {100.0 * count / total:.1f}%" for lanes, count in enumerate(use))

    def peak_slots(self):
        return max(stage.peak for stage in self.ring.stages)

    def probe(self, first, last, root=None):
        """Mean clocks between two probe points over the lookups that passed both."""
        spans = [lookup.times[last] - lookup.times[first] for lookup in self.ring.lookups
                 if first in lookup.times and last in lookup.times
                 and (root is None or root == (not lookup.path.reads))]
        return sum(spans) / max(len(spans), 1), len(spans)

    def slot_use(self, name):
        return self.ring.tally[name] / max(self.ring.tally_clocks, 1)

    def half_clock_share(self, name):
        return 100.0 * self.ring.tally[name] / max(self.ring.tally_half_clocks, 1)


def run(name, sizes, traffic, schedule=None, watchdog=None):
    started = time.time()
    if not isinstance(traffic, Traffic):
        traffic = Traffic(traffic)
    ring = Ring(sizes, traffic, schedule or Schedule())
    finished = ring.run(watchdog)
    outcome = Outcome(name, ring, finished)
    log(f"{name}: {outcome.acceptance:.1f}% accepted, {outcome.results} results, "
        f"mean latency {outcome.mean_latency:.1f}, worst {outcome.worst_latency}, {time.time() - started:.1f} s")
    return outcome


def target(lanes):
    return 90.0 * min(lanes, 4) / 4


# Synthetic traffic

def synthetic_paths(seed, count, shape):
    rng = random.Random(seed)
    paths = []
    for _ in range(count):
        reads = shape(rng)
        paths.append(Path(tuple(reads), RESULT_READ, rng.randrange(RESULT_BANKS)))
    return paths


def uniform_shape(rng):
    first = rng.randrange(STAGES)
    return [((first + level) % STAGES, rng.randrange(BANKS)) for level in range(LEVELS)]


def hot_shape(rng):
    first = rng.randrange(STAGES)
    return [((first + level) % STAGES, rng.randrange(2)) for level in range(LEVELS)]


def one_bank_shape(rng):
    return [(2, rng.randrange(BANKS)), (3, 0)]


# Report sections

def bench_section(lines, failures, streams, schedule):
    outcomes = {lanes: run(f"bench workload, {lanes} lanes", Sizes(lanes=lanes), streams, schedule)
                for lanes in (3, 4, 5)}
    built = outcomes[Sizes().lanes]
    if built.acceptance < target(Sizes().lanes) or not built.finished or built.ring.faults:
        failures.append(built.name)
    lines += ["Bench route set and workload keys, every pipe offering a key each half clock: "
              f"{schedule.warm_up} clocks of warm-up,",
              f"{schedule.window} measured, then drained. Latency is from key to result, over every result "
              "of the run, as the bench counts it.", ""]
    lines.append(f"{'lanes':>5} {'slots':>5} {'offered':>7} {'accepted':>8} {'accepted %':>10} {'target %':>8} "
                 f"{'results':>7} {'mean latency':>12} {'worst':>5} {'lane mean':>9} {'peak slots':>10}")
    for lanes, outcome in outcomes.items():
        lines.append(f"{lanes:>5} {outcome.ring.sizes.slots:>5} {outcome.offered:>7} {outcome.accepted:>8} "
                     f"{outcome.acceptance:>10.1f} {target(lanes):>8.1f} {outcome.results:>7} "
                     f"{outcome.mean_latency:>12.1f} {outcome.worst_latency:>5} {outcome.lane_mean():>9.2f} "
                     f"{outcome.peak_slots():>10}")
    lines += ["", "Share of hop clocks that carry a given number of lookups:"]
    for lanes, outcome in outcomes.items():
        lines.append(f"  {lanes} lanes: {outcome.lane_shares()}")
    lines += ["", f"Mean core clocks between probe points at {Sizes().lanes} lanes "
              "(accept and result at the half-clock edge, the links where their valid is high):", ""]
    for first, last, root, label in (("accept", "bid", None, "key accepted to bid link"),
                                     ("bid", "inj", None, "bid link to injection link"),
                                     ("inj", "exit", None, "injection link to exit link"),
                                     ("exit", "ret", None, "exit link to return link"),
                                     ("ret", "res", None, "return link to result"),
                                     ("accept", "exit", True, "key accepted to exit link, ending at the root"),
                                     ("accept", "res", None, "key accepted to result")):
        mean, count = built.probe(first, last, root)
        lines.append(f"  {label:<48} {mean:>6.2f}  ({count} lookups)")
    lines.append("")
    return built


def latency_section(lines, failures):
    _, paths = bench_paths("bench.latency.keys.hex")
    outcome = run("six-level keys, one at a time", Sizes(), OneAtATime(paths),
                  Schedule(warm_up=0, window=60 * len(paths)))
    lines.append(f"Unloaded key to result over {outcome.results} six-level keys, each sent alone: "
                 f"{outcome.worst_latency} core clocks at most (limit 48)")
    lines.append("")
    if outcome.worst_latency > 48 or outcome.results != len(paths):
        failures.append(outcome.name)
    return outcome


def bound_section(lines, built):
    sizes = built.ring.sizes
    lines += [f"Where the slots of a stage are at {sizes.lanes} lanes, mean per stage and clock over the "
              f"measured clocks ({sizes.slots} slots):", ""]
    for name in SLOT_USES:
        lines.append(f"  {name:<44} {built.slot_use(name):>6.2f}")
    lines.append(f"  {'clocks without an injection credit':<44} "
                 f"{100.0 * built.slot_use('clocks without an injection credit'):>5.1f}%")
    lines += ["", "Share of half clocks in which a partition:", ""]
    for name in HALF_CLOCK_WAITS:
        lines.append(f"  {name:<44} {built.half_clock_share(name):>5.1f}%")
    lines.append("")


CHANGES = (
    ("as built", {}),
    ("in-flight limit 64 per pipe", {"inflight_max": 64}),
    ("crossbar input 6 entries", {"crossbar_depth": 6}),
    ("injection credit window 12", {"injection_window": 12}),
    ("ring credit window 2 a lane", {"ring_window_per_lane": 2}),
    ("ring credit window 4 a lane", {"ring_window_per_lane": 4}),
    ("30 slots, ring window 4 a lane", {"slots_per_lane": 10, "ring_window_per_lane": 4}),
    ("36 slots, ring window 5 a lane", {"slots_per_lane": 12, "ring_window_per_lane": 5}),
    ("36 slots, ring window 3 a lane", {"slots_per_lane": 12}),
    ("four lanes, 32 slots", {"lanes": 4}),
    ("no injection reserve", {"reserve": 0}),
    ("ring credit loop of four clocks", {"ring_credit_registers": 1}),
    ("injection credit loop of four clocks", {"injection_credit_registers": 1}),
    ("48 slots", {"slots_per_lane": 16}),
    ("96 slots", {"slots_per_lane": 32}),
    ("96 slots, in-flight limit 64", {"slots_per_lane": 32, "inflight_max": 64}),
    ("key FIFO 8 entries", {"key_fifo_depth": 8}),
    ("bid queue 16 entries", {"bid_queue_depth": 16}),
)


def changes_section(lines, streams, schedule):
    lines += ["One change at a time from the design as built, bench workload:", ""]
    lines.append(f"{'change':<40} {'accepted %':>10} {'mean latency':>12} {'worst':>5}")
    for name, change in CHANGES:
        outcome = run(f"bench workload, {name}", Sizes(**change), streams, schedule)
        lines.append(f"{name:<40} {outcome.acceptance:>10.1f} {outcome.mean_latency:>12.1f} "
                     f"{outcome.worst_latency:>5}")
    lines.append("")


def sizing_section(lines, bench_streams, schedule):
    uniform = spread(synthetic_paths(3, 4096, uniform_shape))
    lines += ["Stage slots under six-level keys on random banks (up to 24 node reads per clock against 32)", ""]
    lines.append(f"{'lanes':>5} {'slots':>5} {'accepted %':>10} {'mean latency':>12} {'lane mean':>9} "
                 f"{'peak slots':>10}")
    for lanes, per_lane in ((3, 4), (3, 6), (3, 8), (3, 12), (4, 8), (5, 8)):
        sizes = Sizes(lanes=lanes, slots_per_lane=per_lane)
        outcome = run(f"six-level uniform, {lanes} lanes, {sizes.slots} slots", sizes, uniform, schedule)
        lines.append(f"{lanes:>5} {sizes.slots:>5} {outcome.acceptance:>10.1f} {outcome.mean_latency:>12.1f} "
                     f"{outcome.lane_mean():>9.2f} {outcome.peak_slots():>10}")
    lines += ["", "Ring credit window at three lanes, accepted % on the bench workload and on six-level keys "
              "on random banks", ""]
    lines.append(f"{'per lane':>8} {'window':>6} {'bench':>6} {'six-level':>9}")
    for per_lane in (2, 3, 4, 5):
        sizes = Sizes(ring_window_per_lane=per_lane)
        bench = run(f"bench workload, ring window {per_lane} a lane", sizes, bench_streams, schedule)
        deep = run(f"six-level uniform, ring window {per_lane} a lane", sizes, uniform, schedule)
        lines.append(f"{per_lane:>8} {sizes.ring_window:>6} {bench.acceptance:>6.1f} {deep.acceptance:>9.1f}")
    lines += ["", "In-flight limit per pipe on the bench workload at three lanes", ""]
    lines.append(f"{'limit':>5} {'accepted %':>10} {'peak in flight':>14} {'peak return FIFO':>16}")
    for limit in (16, 24, 32, 64):
        outcome = run(f"bench workload, in-flight limit {limit}", Sizes(inflight_max=limit), bench_streams, schedule)
        lines.append(f"{limit:>5} {outcome.acceptance:>10.1f} {outcome.ring.peaks['in flight']:>14} "
                     f"{outcome.ring.peaks['return FIFO']:>16}")
    lines.append("")


def saturated_section(lines, failures, schedule):
    hot = spread(synthetic_paths(1, 4096, hot_shape))
    lines += ["Saturated runs: six-level keys on two banks of each stage, far more than the banks serve, "
              f"with a watchdog that trips after {WATCHDOG_CLOCKS} core clocks without a result", ""]
    lines.append(f"{'lanes':>5} {'limit':>6} {'results':>7} {'watchdog':>8}  peak / depth of each queue")
    for lanes in (3, 4, 5):
        for limit in (32, 100000):
            sizes = Sizes(lanes=lanes, inflight_max=limit)
            outcome = run(f"saturated, {lanes} lanes, in-flight limit {limit}", sizes, hot, schedule,
                          watchdog=WATCHDOG_CLOCKS)
            depths = sizes.depths()
            peaks = ", ".join(f"{name} {outcome.ring.peaks[name]}/{depths[name]}"
                              for name in QUEUES if name not in ("return FIFO", "in flight"))
            label = "none" if limit > 1000 else str(limit)
            lines.append(f"{lanes:>5} {label:>6} {outcome.results:>7} "
                         f"{'tripped' if not outcome.finished else 'quiet':>8}  {peaks}")
            if not outcome.finished or outcome.ring.faults:
                failures.append(outcome.name)
    lines.append("")


def one_bank_section(lines, failures, schedule):
    one_bank = spread(synthetic_paths(2, 1024, one_bank_shape))
    outcome = run("one bank: stage 2 any bank, then stage 3 bank 0", Sizes(), one_bank, schedule,
                  watchdog=WATCHDOG_CLOCKS)
    stage = outcome.ring.stages[3]
    lines += ["All traffic through bank 0 of stage 3: every key reads a node in stage 2, then one in stage 3 bank 0",
              "",
              f"Keys accepted in the window {outcome.accepted}, results {outcome.results}, "
              f"acceptance {outcome.acceptance:.1f}%, every lookup returned: {'yes' if outcome.finished else 'no'}",
              f"Stage 3 bank 0 reads per clock {stage.bank_reads[0] / outcome.ring.now:.2f}, "
              f"stage 3 peak slots occupied {stage.peak}/{outcome.ring.sizes.slots}", ""]
    if not outcome.finished or outcome.ring.faults:
        failures.append(outcome.name)


def starvation_section(lines, failures, schedule):
    crowd = [Path(((2, 0), (3, 0)), RESULT_READ, 0), Path(((2, 1), (3, 0)), RESULT_READ, 1)]
    lonely = [Path(((3, 3),), RESULT_READ, 2)]
    streams = [crowd] * 7 + [lonely]
    lines += ["Pipes 0 to 6 send keys through stage 2 banks 0 and 1 to stage 3 bank 0, and pipe 7 sends keys "
              "whose first node is in stage 3 bank 3. Results returned to each pipe:", ""]
    lines.append(f"{'crossbar hold':<16} " + " ".join(f"{'pipe ' + str(pipe):>7}" for pipe in range(STAGES))
                 + f" {'hold clocks':>11}")
    for limit in (STARVATION_OFF, Sizes().starvation_clocks):
        name = "off" if limit == STARVATION_OFF else f"after {limit}"
        outcome = run(f"starvation, hold {name}", Sizes(starvation_clocks=limit), streams, schedule,
                      watchdog=WATCHDOG_CLOCKS)
        lines.append(f"{name:<16} " + " ".join(f"{part.results:>7}" for part in outcome.ring.parts)
                     + f" {outcome.ring.crossbar.holds:>11}")
        if limit != STARVATION_OFF and min(part.results for part in outcome.ring.parts) < schedule.window // 100:
            failures.append(outcome.name)
    lines.append("")


def one_block_section(lines, keys, paths, schedule):
    blocks = {}
    for key, path in zip(keys, paths):
        if path.reads:
            blocks.setdefault(key >> 24, []).append(path)
    block, block_paths = max(blocks.items(), key=lambda item: len(item[1]))
    outcome = run(f"keys under {block}.0.0.0/8 only", Sizes(), spread(block_paths), schedule)
    lines += [f"Keys under {block}.0.0.0/8 only ({len(block_paths)} workload keys, every pipe offering): "
              f"{outcome.accepted / schedule.window:.2f} keys accepted per core clock, "
              f"acceptance {outcome.acceptance:.1f}%", ""]


def main():
    parser = argparse.ArgumentParser(description="Run the lookup path scenarios and write the report.")
    parser.add_argument("--clocks", type=int, default=WINDOW_CLOCKS, help="measured core clocks per loaded run")
    parser.add_argument("--report", default=REPORT, help="report file (default model/cycle_report.txt)")
    arguments = parser.parse_args()
    schedule = Schedule(window=arguments.clocks)
    sizes = Sizes()
    lines = [f"Lookup path cycle model, written by model/cycle_model.py --clocks {arguments.clocks}", "",
             f"Sizes unless a run says otherwise: {sizes.lanes} lanes, {sizes.slots} stage slots, "
             f"ring credit window {sizes.ring_window}, injection credit window {sizes.injection_window}, "
             f"injection reserve {sizes.injection_reserve},",
             f"in-flight limit {sizes.inflight_max} per pipe, key FIFO {sizes.key_fifo_depth}, "
             f"bid queue {sizes.bid_queue_depth}, crossbar input {sizes.crossbar_depth}, "
             f"root exits {sizes.root_exit_depth}, stage exits {sizes.leave_depth}, "
             f"top exit queue {sizes.top_exit_depth}, crossbar hold after {sizes.starvation_clocks} clocks.",
             "Table writes, fences, errors and resets are not modeled.", ""]
    failures = []

    keys, paths = bench_paths()
    streams = spread(paths)
    log(f"bench workload: {len(keys)} keys, mean node reads {sum(len(path.reads) for path in paths) / len(paths):.2f}")

    built = bench_section(lines, failures, streams, schedule)
    latency_section(lines, failures)
    bound_section(lines, built)
    changes_section(lines, streams, schedule)
    sizing_section(lines, streams, schedule)
    saturated_section(lines, failures, schedule)
    one_bank_section(lines, failures, schedule)
    starvation_section(lines, failures, schedule)
    one_block_section(lines, keys, paths, schedule)

    write_report(arguments.report, lines, failures)
    return 1 if failures else 0


def write_report(path, lines, failures):
    with open(path, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    log("FAIL: " + "; ".join(failures) if failures else "all runs met their limits")


if __name__ == "__main__":
    sys.exit(main())
