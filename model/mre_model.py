#!/usr/bin/env python3
# Ashford-MRE slot model

import argparse
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, field

PORTS = 8
CELL_BEATS = 4
SLOT_CYCLES = 4
STORE_CELLS = 64
COMMIT_ENTRIES = 2
DOWNSTREAM_CREDITS = 16
WARMUP_SLOTS = 50
WINDOW_SLOTS = 400
FILL_TARGET_PCT = 95
PLANNED_DEPTHS = (12, 13, 14, 15)
SHARED_ORDER = "shared"
PLAIN_POINTER = "pointer"


# Slot cycle at whose end each register is loaded
# R, REQ, G and GP close the residue loop in exactly one slot, so these
# cycles are fixed. Only the stages below can be added to.
LOAD_CYCLE = {
    "REQ": 0,
    "group lookup": 0,
    "store read": 0,
    "G": 1,
    "read check": 1,
    "GP": 2,
    "shared order": 2,
    "next cell": 2,
    "commit": 2,
    "R": 3,
    "pointer": 3,
    "hold": 3,
}


@dataclass(frozen=True)
class Stage:
    name: str
    place: str
    side: str = ""


# Copy path after the slice output register
# A stage on the xbi side sits before the crossbar on every ingress bus, and
# the crossbar select is then delayed to match. A stage on the xbo side needs
# nothing more.
COPY_PATH = (
    Stage("XI", "spine, u_crossbar.in_q", "xbi"),
    Stage("XO", "spine, u_crossbar.out_q", "xbo"),
    Stage("EI", "slice, u_egress.station_q", "xbo"),
)

# Credit return from the egress buffer to the spine counter
CREDIT_RETURN = (
    Stage("arb_credit", "slice, egress credit pulse register"),
    Stage("credit input", "spine, arb_credit station"),
)

# Downstream credit into the slice counter
DOWNSTREAM_CREDIT = (
    Stage("egr_credit input", "slice, port station"),
)


@dataclass
class Config:
    egress_depth: int = 12
    arbitration: str = SHARED_ORDER
    copy_path: tuple = COPY_PATH
    credit_return: tuple = CREDIT_RETURN
    downstream_credit: tuple = DOWNSTREAM_CREDIT


class Cell:
    __slots__ = ("ingress", "seq", "gid", "payload_error", "bitmap_error",
                 "gap", "bitmap", "address", "pairs_written", "head_slot",
                 "leave_slot", "copies", "dropped")

    def __init__(self, ingress, seq, gid, payload_error=0, bitmap_error=0,
                 gap=0):
        self.ingress = ingress
        self.seq = seq
        self.gid = gid
        self.payload_error = payload_error
        self.bitmap_error = bitmap_error
        self.gap = gap
        self.bitmap = None
        self.address = None
        self.pairs_written = 0
        self.head_slot = None
        self.leave_slot = None
        self.copies = []
        self.dropped = []

    @property
    def uncorrectable(self):
        return self.payload_error >= 2 or self.bitmap_error >= 2

    @property
    def corrected(self):
        return not self.uncorrectable and (
            self.payload_error == 1 or self.bitmap_error == 1)

    def __repr__(self):
        return f"cell({self.ingress}.{self.seq})"


@dataclass
class Workload:
    name: str
    table: dict
    cells: list
    downstream_interval: list = field(default_factory=lambda: [1] * PORTS)
    downstream_credits: int = DOWNSTREAM_CREDITS
    hold: object = None
    drop: object = None
    link_down: dict = field(default_factory=dict)


@dataclass
class Result:
    config: Config
    workload: Workload
    cycles: int = 0
    cells: list = field(default_factory=list)
    copies: list = field(default_factory=list)
    grants: dict = field(default_factory=dict)
    discards: dict = field(default_factory=dict)
    beats_by_slot: list = field(default_factory=list)
    violations: list = field(default_factory=list)
    credit_stalls: int = 0
    held_requests: int = 0
    credits_returned: list = field(default_factory=lambda: [0] * PORTS)
    error_corrected: list = field(default_factory=lambda: [0] * PORTS)
    error_uncorrectable: list = field(default_factory=lambda: [0] * PORTS)
    drained: bool = False

    def fill_pct(self, first_slot=WARMUP_SLOTS, slots=WINDOW_SLOTS):
        beats = sum(self.beats_by_slot[first_slot:first_slot + slots])
        return beats * 100 // (PORTS * CELL_BEATS * slots)

    def head_waits(self):
        # A head still waiting at the end counts up to the last slot run
        last = (self.cycles - 1) // SLOT_CYCLES
        waits = []
        for cell in self.cells:
            if cell.head_slot is None or cell.head_slot > last:
                continue
            end = cell.leave_slot if cell.leave_slot is not None else last
            waits.append(end - cell.head_slot + 1)
        return waits

    def longest_head_wait(self):
        return max(self.head_waits(), default=0)


class Engine:
    def __init__(self, config, workload):
        if config.arbitration not in (SHARED_ORDER, PLAIN_POINTER):
            raise ValueError(f"unknown arbitration {config.arbitration}")
        sides = [stage.side for stage in config.copy_path]
        if sides != sorted(sides) or sides.count("xbi") < 1 \
                or sides.count("xbo") < 1:
            raise ValueError("copy path needs xbi stages, then xbo stages")
        self.config = config
        self.workload = workload
        self.depth = config.egress_depth
        self.result = Result(config, workload)
        self.trace = None
        self.t = 0
        ports = range(PORTS)

        # Upstream senders
        self.up_queue = [deque(workload.cells[i]) for i in ports]
        self.up_credits = [0] * PORTS
        self.up_cell = [None] * PORTS
        self.up_beat = [0] * PORTS
        self.up_idle = [0] * PORTS
        self.result.cells = [cell for queue in self.up_queue for cell in queue]

        # Slice ingress
        self.station = [None] * PORTS
        self.frame_count = [0] * PORTS
        self.deferred_pair = [None] * PORTS
        self.write_pointer = [0] * PORTS
        self.commit_queue = [deque() for _ in ports]
        self.lookup_q = [None] * PORTS
        self.owed = [STORE_CELLS] * PORTS
        self.credit_q = [0] * PORTS

        # Slice cell store and head
        self.store = [[None] * STORE_CELLS for _ in ports]
        self.occupancy = [0] * PORTS
        self.tail = [0] * PORTS
        self.fetch = [0] * PORTS
        self.read_q = [None] * PORTS
        self.check_q = [None] * PORTS
        self.next_q = [None] * PORTS
        self.head = [None] * PORTS
        self.residue = [0] * PORTS
        self.grant_in = [0] * PORTS
        self.xbi_q = [None] * PORTS

        # Spine
        self.request = [0] * PORTS
        self.grant = [None] * PORTS
        self.discard = 0
        self.xbi_count = sides.count("xbi")
        self.grant_history = [[None] * PORTS for _ in range(self.xbi_count)]
        self.discard_history = [0] * self.xbi_count
        self.counter = [self.depth] * PORTS
        self.unwritten = [0] * PORTS
        self.precedence = {(i, j): True for i in ports for j in ports
                           if i < j}
        self.pointer = 0
        self.hold_q = 0
        self.xbi_stations = [[None] * PORTS for _ in range(self.xbi_count)]
        self.xbo_stations = [[None] * PORTS
                             for _ in range(len(sides) - self.xbi_count)]
        self.credit_pipe = [[0] * len(config.credit_return) for _ in ports]

        # Slice egress
        self.buffer = [deque() for _ in ports]
        self.out_q = [None] * PORTS
        self.down_counter = [0] * PORTS
        self.down_pipe = [[0] * len(config.downstream_credit) for _ in ports]

        # Downstream receivers
        self.down_owed = [workload.downstream_credits] * PORTS
        self.down_last = [None] * PORTS
        self.down_given = [0] * PORTS
        self.down_received = [0] * PORTS
        self.assembling = [None] * PORTS

    # Hooks that a test replaces to break the model
    def take_credit(self, egress):
        self.counter[egress] -= CELL_BEATS

    def update_residue(self, residue, won):
        return residue & ~won

    def charge_grant(self, egress, dropped):
        if not dropped:
            self.take_credit(egress)
            self.unwritten[egress] += CELL_BEATS

    def discards_copy(self, egress, discard):
        return discard >> egress & 1

    def violate(self, text):
        self.result.violations.append(f"cycle {self.t}: {text}")

    def pick(self, requesters):
        if self.config.arbitration == PLAIN_POINTER:
            for offset in range(PORTS):
                ingress = (self.pointer + offset) % PORTS
                if requesters >> ingress & 1:
                    return ingress
        candidates = [i for i in range(PORTS) if requesters >> i & 1]
        winners = [i for i in candidates
                   if all(self.above(i, j) for j in candidates if j != i)]
        if len(winners) != 1:
            self.violate(f"precedence matrix gives {len(winners)} winners")
            return candidates[0]
        return winners[0]

    def above(self, first, second):
        if first < second:
            return self.precedence[(first, second)]
        return not self.precedence[(second, first)]

    def reorder(self, leaving):
        # Leavers drop below every waiting ingress and are ranked among
        # themselves from the pointer of the next slot.
        start = (self.pointer + 1) % PORTS
        for i, j in self.precedence:
            if leaving[i] and leaving[j]:
                self.precedence[(i, j)] = (i - start) % PORTS < \
                    (j - start) % PORTS
            elif leaving[i] != leaving[j]:
                self.precedence[(i, j)] = leaving[j]

    def step(self):
        t = self.t
        cycle = t % SLOT_CYCLES
        slot = t // SLOT_CYCLES
        running = t >= SLOT_CYCLES
        result = self.result
        ports = range(PORTS)
        while len(result.beats_by_slot) <= slot:
            result.beats_by_slot.append(0)

        # Take beats and return credits downstream
        returned = [0] * PORTS
        for e in ports:
            interval = self.workload.downstream_interval[e]
            pulse = 0
            last = self.down_last[e]
            down = self.workload.link_down.get(e, ())
            if self.down_owed[e] and slot not in down \
                    and (last is None or t - last >= interval):
                pulse = 1
                self.down_owed[e] -= 1
                self.down_last[e] = t
                self.down_given[e] += 1
            token = self.out_q[e]
            if token is not None:
                self.receive(e, token, slot)
                self.down_owed[e] += 1

            # Send from the egress buffer
            pipe = self.down_pipe[e]
            arriving = pipe[-1]
            self.down_pipe[e] = [pulse] + pipe[:-1]
            leave = 1 if self.buffer[e] and self.down_counter[e] > 0 else 0
            self.out_q[e] = self.buffer[e].popleft() if leave else None
            self.down_counter[e] += arriving - leave

            # Write the beat in EI
            station = self.xbo_stations[-1][e]
            if station is not None:
                if self.trace is not None:
                    self.trace.append(("write", e, station, t))
                self.buffer[e].append(station)
                self.unwritten[e] -= 1
                if len(self.buffer[e]) > self.depth:
                    self.violate(f"egress {e} buffer overflow")

            # Return buffer credits to the spine
            credits = self.credit_pipe[e]
            returned[e] = credits[-1]
            if returned[e] and self.trace is not None:
                self.trace.append(("credit", e, None, t))
            self.credit_pipe[e] = [leave] + credits[:-1]

        # Cross the beats under G
        select = self.grant_history[self.xbi_count - 1]
        discard = self.discard_history[self.xbi_count - 1]
        inputs = self.xbi_stations[-1]
        crossed = [None] * PORTS
        for e in ports:
            source = select[e]
            if source is not None:
                crossed[e] = inputs[source]
                if crossed[e] is None:
                    self.violate(f"egress {e} selects an idle ingress")
                if self.discards_copy(e, discard):
                    crossed[e] = None
        self.xbo_stations = [crossed] + self.xbo_stations[:-1]
        self.xbi_stations = [list(self.xbi_q)] + self.xbi_stations[:-1]

        # Load the slice output registers
        for i in ports:
            head = self.head[i]
            self.xbi_q[i] = (head, cycle) if running and head else None

        # Arbitrate
        new_grant = None
        if cycle == LOAD_CYCLE["G"]:
            new_grant = [None] * PORTS
            drop = self.workload.drop(slot) if self.workload.drop else 0
            for e in ports:
                requesters = 0
                for i in ports:
                    if self.request[i] >> e & 1:
                        requesters |= 1 << i
                if not requesters:
                    continue
                if self.hold_q >> e & 1:
                    result.held_requests += 1
                    continue
                if self.counter[e] < CELL_BEATS and not drop >> e & 1:
                    result.credit_stalls += 1
                    continue
                new_grant[e] = self.pick(requesters)
            result.grants[slot] = {e: i for e, i in enumerate(new_grant)
                                   if i is not None}
            result.discards[slot] = drop
            if self.trace is not None:
                self.trace.extend(("grant", e, i, t) for e, i
                                  in result.grants[slot].items())

        # Load GP and reorder
        won = [0] * PORTS
        for e, i in enumerate(self.grant):
            if i is not None:
                won[i] |= 1 << e
        if cycle == LOAD_CYCLE["GP"]:
            self.grant_in = won
        if cycle == LOAD_CYCLE["shared order"] \
                and self.config.arbitration == SHARED_ORDER:
            self.reorder([(self.request[i] & ~won[i]) == 0 for i in ports])

        # Advance the pointer and sample the hold
        if cycle == LOAD_CYCLE["pointer"]:
            self.pointer = (self.pointer + 1) % PORTS
        if cycle == LOAD_CYCLE["hold"] and self.workload.hold:
            self.hold_q = self.workload.hold(slot + 1)

        # Send ingress credit pulses
        pulses = list(self.credit_q)
        for i in ports:
            self.credit_q[i] = 1 if self.owed[i] else 0
            self.owed[i] -= self.credit_q[i]

        # Update the heads, queues and cell stores
        for i in ports:
            if cycle == LOAD_CYCLE["REQ"]:
                self.request[i] = self.residue[i]
            if running:
                self.advance_slice(i, cycle, slot)

        # Frame the ingress beats
        for i in ports:
            if self.deferred_pair[i] is not None:
                self.deferred_pair[i].pairs_written += 1
                self.deferred_pair[i] = None
            beat = self.station[i]
            if beat is None:
                continue
            cell, index = beat
            if index != self.frame_count[i]:
                self.violate(f"ingress {i} beat {index} out of frame")
            self.frame_count[i] = (index + 1) % CELL_BEATS
            if index == 0:
                if self.occupancy[i] >= STORE_CELLS:
                    self.violate(f"ingress {i} cell store overrun")
                cell.address = self.write_pointer[i]
                self.store[i][cell.address % STORE_CELLS] = cell
                self.write_pointer[i] += 1
                self.occupancy[i] += 1
            if index % 2 == 1:
                if running and cycle == LOAD_CYCLE["store read"]:
                    self.deferred_pair[i] = cell
                else:
                    cell.pairs_written += 1
            if index == CELL_BEATS - 1:
                if len(self.commit_queue[i]) >= COMMIT_ENTRIES:
                    self.violate(f"ingress {i} commit queue overflow")
                self.commit_queue[i].append(cell)

        # Drive the upstream beats
        for i in ports:
            drive = None
            if self.up_cell[i] is None and self.up_queue[i] \
                    and self.up_credits[i] > 0 \
                    and self.up_idle[i] >= self.up_queue[i][0].gap:
                self.up_cell[i] = self.up_queue[i].popleft()
                self.up_credits[i] -= 1
                self.up_beat[i] = 0
            if self.up_cell[i] is not None:
                drive = (self.up_cell[i], self.up_beat[i])
                self.up_beat[i] += 1
                self.up_idle[i] = 0
                if self.up_beat[i] == CELL_BEATS:
                    self.up_cell[i] = None
            else:
                self.up_idle[i] += 1
            self.station[i] = drive
            self.up_credits[i] += pulses[i]
            result.credits_returned[i] += pulses[i]
            if pulses[i] and self.trace is not None:
                self.trace.append(("ingress credit", i, None, t))

        # Load G, the discard register and the spine counters
        if new_grant is not None:
            for e, i in enumerate(new_grant):
                if i is None:
                    continue
                dropped = drop >> e & 1
                if dropped:
                    self.head[i].dropped.append(e)
                self.charge_grant(e, dropped)
            self.grant = new_grant
            self.discard = drop
        self.grant_history = [list(self.grant)] + self.grant_history[:-1]
        self.discard_history = [self.discard] + self.discard_history[:-1]
        for e in ports:
            self.counter[e] += returned[e]
            # Check the credit balance
            held = (self.counter[e] + self.unwritten[e] + len(self.buffer[e])
                    + sum(self.credit_pipe[e]))
            if held != self.depth or not 0 <= self.counter[e] <= self.depth:
                self.violate(f"egress {e} credit count {self.counter[e]} "
                             f"does not balance ({held} of {self.depth})")
            if self.down_received[e] > self.down_given[e]:
                self.violate(f"egress {e} sent a beat without credit")

        self.t += 1

    def advance_slice(self, i, cycle, slot):
        result = self.result

        # Look up the oldest commit entry
        if cycle == LOAD_CYCLE["group lookup"] and self.commit_queue[i]:
            entry = self.commit_queue[i][0]
            self.lookup_q[i] = (entry, self.workload.table.get(entry.gid, 0))

        # Read the cell after the head into a free next-cell register
        if cycle == LOAD_CYCLE["store read"] and self.next_q[i] is None \
                and self.fetch[i] != self.tail[i]:
            cell = self.store[i][self.fetch[i] % STORE_CELLS]
            if cell is None or cell.pairs_written != 2:
                self.violate(f"ingress {i} reads an unwritten cell")
            self.read_q[i] = cell
            self.fetch[i] += 1

        # Check the read data
        if cycle == LOAD_CYCLE["read check"]:
            self.check_q[i] = self.read_q[i]
            self.read_q[i] = None

        # Correct into the next-cell register and count errors
        if cycle == LOAD_CYCLE["next cell"] and self.check_q[i] is not None:
            cell = self.check_q[i]
            if cell.uncorrectable:
                result.error_uncorrectable[i] += 1
            elif cell.corrected:
                result.error_corrected[i] += 1
            self.next_q[i] = cell
            self.check_q[i] = None

        # Commit the looked-up cell to the queue
        if cycle == LOAD_CYCLE["commit"] and self.lookup_q[i] is not None:
            entry, bitmap = self.lookup_q[i]
            entry.bitmap = bitmap
            self.commit_queue[i].popleft()
            self.tail[i] += 1
            self.lookup_q[i] = None

        if cycle != LOAD_CYCLE["R"]:
            return

        # Clear the won egresses from the residue
        head = self.head[i]
        won = self.grant_in[i]
        if won & ~self.residue[i]:
            self.violate(f"ingress {i} won egresses it did not ask")
        if head is not None:
            head.copies.extend(e for e in range(PORTS) if won >> e & 1)
            self.residue[i] = self.update_residue(self.residue[i], won)
            if self.residue[i] == 0:
                head.leave_slot = slot
                self.store[i][head.address % STORE_CELLS] = None
                self.occupancy[i] -= 1
                self.owed[i] += 1
                self.head[i] = None

        # Move the next cell into the head
        if self.head[i] is None and self.next_q[i] is not None:
            cell = self.next_q[i]
            self.head[i] = cell
            self.residue[i] = 0 if cell.uncorrectable else cell.bitmap
            cell.head_slot = slot + 1
            self.next_q[i] = None

    def receive(self, egress, token, slot):
        cell, index = token
        self.down_received[egress] += 1
        self.result.beats_by_slot[slot] += 1
        copy = self.assembling[egress]
        if index == 0:
            if copy is not None:
                self.violate(f"egress {egress} copy of {copy[0]} cut short")
            self.assembling[egress] = (cell, 1, self.t)
            return
        if copy is None or copy[0] is not cell or copy[1] != index:
            self.violate(f"egress {egress} beat {index} of {cell} out of order")
            self.assembling[egress] = None
            return
        if index < CELL_BEATS - 1:
            self.assembling[egress] = (cell, index + 1, copy[2])
            return
        self.result.copies.append((egress, cell, copy[2], self.t))
        self.assembling[egress] = None

    def idle(self):
        ports = range(PORTS)
        return (all(not q for q in self.up_queue)
                and all(c is None for c in self.up_cell)
                and all(h is None for h in self.head)
                and all(n is None for n in self.next_q)
                and all(self.fetch[i] == self.tail[i]
                        and not self.commit_queue[i] and self.owed[i] == 0
                        and self.station[i] is None
                        and not self.buffer[i] and self.out_q[i] is None
                        and self.unwritten[i] == 0
                        and not any(self.credit_pipe[i]) for i in ports))

    def run(self, cycles=None, limit=200000):
        if cycles is not None:
            while self.t < cycles:
                self.step()
        else:
            while self.t < limit:
                self.step()
                if self.t % SLOT_CYCLES == 0 and self.idle():
                    for _ in range(2 * SLOT_CYCLES):
                        self.step()
                    self.result.drained = True
                    break
        self.result.cycles = self.t
        return self.result


def check(result):
    failures = list(result.violations)
    if not result.drained:
        failures.append("run did not drain")
    last_seq = {}
    copies_of = {}
    for egress, cell, _, _ in result.copies:
        key = (cell.ingress, egress)
        if last_seq.get(key, -1) >= cell.seq:
            failures.append(f"{cell} reached egress {egress} out of order")
        last_seq[key] = cell.seq
        copies_of.setdefault(id(cell), []).append(egress)
    table = result.workload.table
    sent = [0] * PORTS
    corrected = [0] * PORTS
    uncorrectable = [0] * PORTS
    for cell in result.cells:
        if cell.address is None:
            continue
        sent[cell.ingress] += 1
        corrected[cell.ingress] += cell.corrected
        uncorrectable[cell.ingress] += cell.uncorrectable
        got = sorted(copies_of.get(id(cell), []) + cell.dropped)
        bitmap = 0 if cell.uncorrectable else table.get(cell.gid, 0)
        want = [e for e in range(PORTS) if bitmap >> e & 1]
        if got != want:
            failures.append(f"{cell} copied or dropped to {got}, bitmap "
                            f"gives {want}")
        if cell.leave_slot is None:
            failures.append(f"{cell} never left its queue")
    for i in range(PORTS):
        if result.credits_returned[i] != STORE_CELLS + sent[i]:
            failures.append(f"ingress {i} returned {result.credits_returned[i]}"
                            f" credits for {sent[i]} cells")
        if result.error_corrected[i] != corrected[i]:
            failures.append(f"ingress {i} counted {result.error_corrected[i]}"
                            f" corrected cells, expected {corrected[i]}")
        if result.error_uncorrectable[i] != uncorrectable[i]:
            failures.append(f"ingress {i} counted "
                            f"{result.error_uncorrectable[i]} uncorrectable "
                            f"cells, expected {uncorrectable[i]}")
    return failures


def simulate(config, workload, cycles=None):
    return Engine(config, workload).run(cycles)


# Workloads

def saturation(slots=WARMUP_SLOTS + WINDOW_SLOTS):
    cells = [[Cell(i, n, 0) for n in range(slots)] for i in range(PORTS)]
    return Workload("saturation", {0: 0xFF}, cells)


def fanout_one(cells_per_ingress=64, ingresses=range(PORTS), destination=None,
               interval=None):
    if destination is None:
        def destination(ingress, n):
            return (ingress + n) % PORTS
    table = {1 + e: 1 << e for e in range(PORTS)}
    cells = [[] for _ in range(PORTS)]
    for i in ingresses:
        cells[i] = [Cell(i, n, 1 + destination(i, n))
                    for n in range(cells_per_ingress)]
    downstream = list(interval) if interval else [1] * PORTS
    return Workload("fanout-1", table, cells, downstream)


def random_multicast(seed, cells_per_ingress=200, groups=64, idle=0.3,
                     error_rate=0.0):
    rng = random.Random(seed)
    table = {0: 0}
    for gid in range(1, groups):
        table[gid * 61] = rng.randrange(256)
    gids = sorted(table)
    cells = []
    for i in range(PORTS):
        port = []
        for n in range(cells_per_ingress):
            payload_error = bitmap_error = 0
            if rng.random() < error_rate:
                payload_error = rng.choice((0, 1, 2))
                bitmap_error = rng.choice((0, 1, 2))
            gap = rng.randrange(12) if rng.random() < idle else 0
            port.append(Cell(i, n, rng.choice(gids), payload_error,
                             bitmap_error, gap))
        cells.append(port)
    return Workload(f"random multicast, seed {seed}", table, cells)


def half_rate_egress(cells_per_ingress=160):
    workload = fanout_one(cells_per_ingress, destination=lambda i, n: 0,
                          interval=[2] + [1] * (PORTS - 1))
    workload.name = "half-rate egress 0"
    return workload


def saturation_fill(depth, arbitration=SHARED_ORDER, copy_path=COPY_PATH,
                    credit_return=CREDIT_RETURN):
    config = Config(depth, arbitration, copy_path, credit_return)
    slots = WARMUP_SLOTS + WINDOW_SLOTS
    result = simulate(config, saturation(slots), slots * SLOT_CYCLES)
    return result.fill_pct(), result


def minimum_depth(target=FILL_TARGET_PCT, arbitration=SHARED_ORDER,
                  copy_path=COPY_PATH, credit_return=CREDIT_RETURN,
                  report=None):
    for depth in range(CELL_BEATS, 64):
        fill, result = saturation_fill(depth, arbitration, copy_path,
                                       credit_return)
        if report:
            report(depth, fill, result)
        if fill >= target:
            return depth, fill, result
    raise RuntimeError("no depth reaches the fill target")


def timeline(config=None):
    # Cycle, counted from the grant slot's cycle 0, in which the first beat
    # of a copy granted in cycle 1 sits in each register
    config = config or Config()
    rows = [("output register", "slice, xbi_beat", 1),
            ("G", "spine, u_arbiter.grant_q", 2)]
    cycle = 2
    for stage in config.copy_path:
        rows.append((stage.name, stage.place, cycle))
        cycle += 1
    rows.append(("egress buffer", "slice, u_egress.buffer_q", cycle))
    cycle += 1
    for stage in config.credit_return:
        rows.append((stage.name, stage.place, cycle))
        cycle += 1
    rows.append(("credit counter", "spine, counter shows the credit", cycle))
    return rows


def slot_cycle(cycle):
    slot, within = divmod(cycle, SLOT_CYCLES)
    if slot == 0:
        return f"{within}"
    return f"{within}+{slot}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Ashford-MRE slot model")
    parser.add_argument("--pointer", action="store_true",
                        help="plain shared pointer instead of the shared order")
    parser.add_argument("--depths", type=int, nargs="+",
                        default=list(PLANNED_DEPTHS))
    args = parser.parse_args(argv)
    arbitration = PLAIN_POINTER if args.pointer else SHARED_ORDER
    started = time.time()

    # Show where the first beat of a copy granted in cycle 1 sits
    path = ", ".join(f"{name} {slot_cycle(cycle)}"
                     for name, _, cycle in timeline())
    print(f"model: {arbitration} arbitration; first beat of a copy in cycle: "
          f"{path}")
    print(f"model: saturation, fill over {WINDOW_SLOTS} slots after "
          f"{WARMUP_SLOTS} of warm-up")
    sys.stdout.flush()

    # Sweep the planned depths
    longest = 0
    violations = 0
    for depth in args.depths:
        fill, result = saturation_fill(depth, arbitration)
        wait = result.longest_head_wait()
        longest = max(longest, wait)
        violations += len(result.violations)
        print(f"depth {depth}: fill {fill}%, longest head wait {wait} slots,"
              f" {len(result.violations)} violations")
        print(f"FIGURE egress_fill_pct_depth{depth} {fill}")
        sys.stdout.flush()

    # Find the smallest depth for the target fill
    def report(depth, fill, result):
        nonlocal violations
        violations += len(result.violations)
        print(f"depth {depth}: fill {fill}%")
        sys.stdout.flush()

    depth, fill, result = minimum_depth(arbitration=arbitration, report=report)
    print(f"FIGURE egress_fill_pct_depth{depth} {fill}")
    print(f"FIGURE head_wait_max_slots {longest}")
    print(f"FIGURE egress_depth_min_{FILL_TARGET_PCT}pct {depth}")
    print(f"model: done in {time.time() - started:.1f} s")
    if violations:
        print(f"model: FAIL, {violations} violations")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
