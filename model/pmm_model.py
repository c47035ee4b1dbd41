#!/usr/bin/env python3
"""Backing-PMM reference model"""

import argparse
import collections
import random
import sys

SLOTS = 2
PAGES_PER_SLOT = 4096
PAGES = SLOTS * PAGES_PER_SLOT
BANKS = 8
WORDS_PER_BANK = 256
MAX_COUNT = 511
TILES = 64
CORES = 8
ENGINES = 2
CREDITS = 4
CARRIED_PAGES = 4
LOW_WATER_RESET = 512
ERROR_LIMIT = 255
EVENT_MODULUS = 1 << 16
SCENE_MODULUS = 1 << 16
SEQUENCE_MODULUS = 1 << 14

OP_LINK = 0
OP_LINK_SEAL = 1
OP_MACROTILE_DONE = 2
OP_SCENE_DONE = 3

ERROR_NAMES = ("empty", "full", "underflow", "overflow",
               "sealed", "owner", "format", "tiles")

IDLE = "idle"
BINNING = "binning"
SAVING = "saving"
RENDERING = "rendering"


# Page address fields
def slot_of(page):
    return page >> 12


def bank_of(page):
    return page & 7


def word_of(page):
    return (page >> 5) & 0xFF


def record_of(page):
    return (page >> 3) & 3


# Channel words
def link_word(op, page=0, macrotile=0, first=0, increment=0):
    return ((op & 3) | (page & 0x1FFF) << 2 | (macrotile & 0x3F) << 15
            | (first & 1) << 21 | (increment & 3) << 22)


def decode_link(word):
    return {"op": word & 3, "page": (word >> 2) & 0x1FFF,
            "macrotile": (word >> 15) & 0x3F, "first": (word >> 21) & 1,
            "increment": (word >> 22) & 3}


def retire_word(page, release, done=0, macrotile=0, reserved=0):
    return ((page & 0x1FFF) | (release & 0x1FF) << 13 | (done & 3) << 22
            | (macrotile & 0x3F) << 24 | (reserved & 3) << 30)


def decode_retire(word):
    return {"page": word & 0x1FFF, "release": (word >> 13) & 0x1FF,
            "done": (word >> 22) & 3, "macrotile": (word >> 24) & 0x3F,
            "reserved": (word >> 30) & 3}


def dispatch_word(tile, macrotile, slot, partial, scene, sequence):
    return ((tile & 0x3F) | (macrotile & 0x3F) << 6 | (slot & 1) << 12
            | (partial & 1) << 13 | int(tile == 0) << 14
            | int(tile == TILES - 1) << 15 | (scene & 0xFFFF) << 16
            | (sequence & 0x3FFF) << 32)


def decode_dispatch(word):
    return {"tile": word & 0x3F, "macrotile": (word >> 6) & 0x3F,
            "slot": (word >> 12) & 1, "partial": (word >> 13) & 1,
            "first": (word >> 14) & 1, "last": (word >> 15) & 1,
            "scene": (word >> 16) & 0xFFFF, "sequence": (word >> 32) & 0x3FFF}


class Record:
    __slots__ = ("count", "owner", "sealed")

    def __init__(self):
        self.clear()

    def clear(self):
        self.count = 0
        self.owner = 0
        self.sealed = False

    @property
    def owned(self):
        return self.count > 0 or self.sealed


class Tracker:
    """Macrotile counts and flags of one slot."""

    def __init__(self, macrotiles):
        self.live = [0] * macrotiles
        self.pending = [0] * macrotiles
        self.marked = [[False] * ENGINES for _ in range(macrotiles)]
        self.dispatched = [False] * macrotiles

    def fully_binned(self, macrotile):
        return all(self.marked[macrotile])


class Pmm:
    """Transaction-level model of the block as seen at its ports."""

    def __init__(self, macrotiles=64, low_water=LOW_WATER_RESET):
        self.macrotiles = macrotiles
        self.low_water = low_water
        self.records = [Record() for _ in range(PAGES)]
        self.errors = dict.fromkeys(ERROR_NAMES, 0)
        self.partial_events = 0
        self.overflow_events = 0
        self.overflow_armed = [True] * SLOTS
        self.events = []

        # Fill each stack so that pops come out in ascending order
        self.free = [list(range((s + 1) * PAGES_PER_SLOT - 1,
                                s * PAGES_PER_SLOT - 1, -1))
                     for s in range(SLOTS)]

        self.state = [BINNING, IDLE]
        self.bin_slot = 0
        self.scene = [0, 0]
        self.next_scene = 1
        self.trackers = [Tracker(macrotiles) for _ in range(SLOTS)]
        self.scene_done = [False] * ENGINES
        self.carried = [[] for _ in range(ENGINES)]

        # Dispatch order and per-core sequence numbers
        self.dispatch_queue = collections.deque()
        self.partial_active = [False] * SLOTS
        self.sequence = [0] * CORES
        self.credits = [CREDITS] * CORES

    # Errors and events
    def count_error(self, name):
        self.errors[name] = min(self.errors[name] + 1, ERROR_LIMIT)

    def free_count(self, slot):
        return len(self.free[slot])

    def binning(self):
        return self.bin_slot if self.state[self.bin_slot] == BINNING else None

    # Pops
    def pop(self, engine, carried=False):
        """Return the page handed to a pop, or None when pop_ready is low."""
        # A carried pop was accepted at or before the engine's op 3 and its page
        # is taken after it, so call it between the op 3 and the next scene start.
        # The page comes from the slot that the op 3 ends.
        if carried:
            if not self.scene_done[engine] or len(self.carried[engine]) == CARRIED_PAGES:
                return None
            slot = self.bin_slot
        else:
            slot = self.binning()
            if slot is None or self.scene_done[engine]:
                return None
        if not self.free[slot]:
            self.count_error("empty")
            if self.overflow_armed[slot]:
                self.overflow_armed[slot] = False
                self.overflow_events = (self.overflow_events + 1) % EVENT_MODULUS
                self.events.append(("overflow", slot))
            return None
        self.overflow_armed[slot] = True
        page = self.free[slot].pop()
        if carried:
            self.carried[engine].append(page)
        return page

    def free_page(self, page):
        slot = slot_of(page)
        self.records[page].clear()
        if len(self.free[slot]) >= PAGES_PER_SLOT:
            self.count_error("full")
            return
        self.free[slot].append(page)

    # Links
    def link(self, engine, word):
        """Apply one link word; return False when link_ready is low."""
        slot = self.binning()
        if slot is None or self.scene_done[engine]:
            return False
        fields = decode_link(word)
        op = fields["op"]
        macrotile = fields["macrotile"]
        tracker = self.trackers[slot]
        if op == OP_MACROTILE_DONE:
            if macrotile >= self.macrotiles:
                self.count_error("owner")
            else:
                tracker.marked[macrotile][engine] = True
            return True
        if op == OP_SCENE_DONE:
            self.scene_done[engine] = True
            for marks in tracker.marked:
                marks[engine] = True
            if all(self.scene_done):
                self.state[slot] = SAVING
            return True

        page = fields["page"]
        record = self.records[page]
        first = fields["first"]

        # Take back a carried page, which skips the slot check once
        returned = (op == OP_LINK_SEAL and fields["increment"] == 0
                    and macrotile < self.macrotiles and page in self.carried[engine])
        if returned:
            self.carried[engine].remove(page)
            first = 0

        if (slot_of(page) != slot and not returned) or macrotile >= self.macrotiles:
            self.count_error("owner")
            return True
        if record.sealed:
            self.count_error("sealed")
            return True
        if record.owned and record.owner != macrotile:
            self.count_error("owner")
            return True
        if record.count + fields["increment"] > MAX_COUNT:
            self.count_error("overflow")
            return True

        was_owned = record.owned
        record.count += fields["increment"]
        record.owner = macrotile
        if op == OP_LINK_SEAL:
            record.sealed = True
        if first:
            tracker.pending[macrotile] += 1
        if record.sealed and record.count == 0:
            self.free_page(page)
        elif not was_owned and record.owned:
            tracker.live[macrotile] += 1
        return True

    # Retires
    def retire(self, word):
        fields = decode_retire(word)
        if fields["reserved"]:
            self.count_error("format")
            return
        page = fields["page"]
        record = self.records[page]
        if not record.owned:
            self.count_error("underflow")
            return
        if record.owner != fields["macrotile"]:
            self.count_error("owner")
            return
        if fields["release"] > record.count:
            self.count_error("underflow")
            return

        tracker = self.trackers[slot_of(page)]
        macrotile = record.owner
        record.count -= fields["release"]
        done = bin(fields["done"]).count("1")
        if tracker.pending[macrotile] < done:
            tracker.pending[macrotile] = 0
            self.count_error("tiles")
        else:
            tracker.pending[macrotile] -= done
        if record.count == 0:
            tracker.live[macrotile] -= 1
            if record.sealed:
                self.free_page(page)

    # Partial render
    def rank(self, slot):
        tracker = self.trackers[slot]
        candidates = [m for m in range(self.macrotiles)
                      if tracker.fully_binned(m) and not tracker.dispatched[m]
                      and tracker.live[m] > 0]
        candidates.sort(key=lambda m: (-tracker.live[m], m))
        return candidates[:4]

    def partial_render(self):
        """Start a partial render if the low-water rule asks for one."""
        slot = self.binning()
        if slot is None or self.partial_active[slot]:
            return None
        if self.free_count(slot) > self.low_water:
            return None
        picks = self.rank(slot)
        if not picks:
            return None
        for macrotile in picks:
            self.trackers[slot].dispatched[macrotile] = True
            self.dispatch_queue.append((slot, macrotile, 1))
        self.partial_active[slot] = True
        self.partial_events = (self.partial_events + 1) % EVENT_MODULUS
        self.events.append(("partial", slot, tuple(picks)))
        return picks

    # Dispatch
    def dispatch_macrotile(self):
        """Dispatch the next macrotile; return its (core, word) list."""
        if not self.dispatch_queue:
            for slot in range(SLOTS):
                if self.state[slot] != RENDERING:
                    continue
                tracker = self.trackers[slot]
                for macrotile in range(self.macrotiles):
                    if not tracker.dispatched[macrotile]:
                        tracker.dispatched[macrotile] = True
                        self.dispatch_queue.append((slot, macrotile, 0))
                        break
                if self.dispatch_queue:
                    break
        if not self.dispatch_queue:
            return []
        slot, macrotile, partial = self.dispatch_queue.popleft()
        words = []
        for tile in range(TILES):
            core = tile % CORES
            words.append((core, dispatch_word(tile, macrotile, slot, partial,
                                              self.scene[slot],
                                              self.sequence[core])))
            self.sequence[core] = (self.sequence[core] + 1) % SEQUENCE_MODULUS
        if partial and not any(s == slot and p for s, _, p in self.dispatch_queue):
            self.partial_active[slot] = False
        return words

    # Scenes
    def step_scenes(self):
        """Advance saves, finished renders and scene starts."""
        for slot in range(SLOTS):
            if self.state[slot] == SAVING:
                self.state[slot] = RENDERING
            elif self.state[slot] == RENDERING and self.render_finished(slot):
                self.state[slot] = IDLE
        other = 1 - self.bin_slot
        if (self.state[self.bin_slot] not in (BINNING, SAVING)
                and self.state[other] == IDLE):
            self.bin_slot = other
            self.state[other] = BINNING
            self.scene[other] = self.next_scene
            self.next_scene = (self.next_scene + 1) % SCENE_MODULUS
            self.trackers[other] = Tracker(self.macrotiles)
            self.scene_done = [False] * ENGINES

    def render_finished(self, slot):
        tracker = self.trackers[slot]
        return (all(tracker.dispatched) and not any(tracker.pending)
                and not any(s == slot for s, _, _ in self.dispatch_queue)
                and self.free_count(slot) == PAGES_PER_SLOT)

    # Registers
    def status(self):
        binning = self.binning()
        value = 1
        if binning is not None:
            value |= 1 << 1 | binning << 2
        value |= int(self.state[0] == RENDERING) << 3
        value |= int(self.state[1] == RENDERING) << 4
        value |= int(SAVING in self.state) << 5
        value |= int(any(self.partial_active)) << 6
        value |= self.scene[self.bin_slot] << 16
        return value

    def read(self, address):
        """Return (error, data) of a register read."""
        if address % 4:
            return True, 0
        if address == 0x000:
            return False, 0x504D << 16 | 1 << 8 | self.macrotiles
        if address == 0x004:
            return False, self.status()
        if address == 0x008:
            return False, self.low_water
        if address == 0x00C:
            return False, self.free_count(0) | self.free_count(1) << 16
        if address == 0x010:
            e = self.errors
            return False, (e["empty"] | e["full"] << 8 | e["underflow"] << 16
                           | e["overflow"] << 24)
        if address == 0x014:
            e = self.errors
            return False, (e["sealed"] | e["owner"] << 8 | e["format"] << 16
                           | e["tiles"] << 24)
        if address == 0x018:
            return False, self.partial_events | self.overflow_events << 16
        index = (address - 0x100) // 4
        if 0x100 <= address < 0x100 + 4 * self.macrotiles:
            tracker = self.trackers[self.bin_slot]
            return False, (tracker.live[index] | tracker.pending[index] << 13
                           | tracker.marked[index][0] << 26
                           | tracker.marked[index][1] << 27
                           | tracker.dispatched[index] << 28)
        return True, 0

    def write(self, address, data):
        """Return the error flag of a register write."""
        if address == 0x008:
            self.low_water = data & 0x1FFF
            return False
        if address == 0x010:
            for name in ERROR_NAMES[:4]:
                self.errors[name] = 0
            return False
        if address == 0x014:
            for name in ERROR_NAMES[4:]:
                self.errors[name] = 0
            return False
        return True

    # Consistency
    def check(self, held=()):
        """Assert that every page has exactly one place and counts agree."""
        place = {}
        for slot in range(SLOTS):
            for page in self.free[slot]:
                assert page not in place, "page %d twice in a free list" % page
                assert slot_of(page) == slot
                assert not self.records[page].owned, "free page %d owned" % page
                place[page] = "free"
        for page in list(held) + [p for pages in self.carried for p in pages]:
            assert page not in place, "held page %d is free" % page
            place[page] = "held"
        for page, record in enumerate(self.records):
            if record.sealed:
                assert page not in place, "sealed page %d also %s" % (page, place[page])
                place[page] = "sealed"
        for slot in range(SLOTS):
            live = [0] * self.macrotiles
            for page in range(slot * PAGES_PER_SLOT, (slot + 1) * PAGES_PER_SLOT):
                if self.records[page].count > 0:
                    live[self.records[page].owner] += 1
            assert live == self.trackers[slot].live, "live counts of slot %d" % slot
        assert len(place) == PAGES, "%d pages lost" % (PAGES - len(place))


def run_scenes(scenes=3, seed=1, macrotiles=64, low_water=LOW_WATER_RESET,
               pages_per_scene=5000, log=print):
    """Bin and render scenes with random traffic, checking every page."""
    rng = random.Random(seed)
    pmm = Pmm(macrotiles, low_water)
    per_macrotile = max(1, pages_per_scene // (macrotiles * ENGINES))
    undispatched = collections.defaultdict(list)
    retirable = []
    finished = 0
    step = 0
    scene = pmm.scene[pmm.bin_slot]

    def fresh_engine():
        return {"macrotile": 0, "page": None, "links": 0, "used": 0}

    engines = [fresh_engine(), fresh_engine()]
    while finished < scenes:
        step += 1

        # Bin one step per engine
        slot = pmm.binning()
        for engine, state in enumerate(engines):
            if slot is None or pmm.scene_done[engine]:
                continue
            macrotile = state["macrotile"]
            if macrotile == macrotiles:
                pmm.link(engine, link_word(OP_SCENE_DONE))
            elif state["page"] is None and state["used"] == per_macrotile:
                pmm.link(engine, link_word(OP_MACROTILE_DONE, macrotile=macrotile))
                state.update(macrotile=macrotile + 1, used=0)
            elif state["page"] is None:
                page = pmm.pop(engine)
                if page is not None:
                    state.update(page=page, links=rng.randint(1, 3))
            else:
                increment = rng.randint(1, 3)
                state["links"] -= 1
                op = OP_LINK_SEAL if state["links"] == 0 else OP_LINK
                pmm.link(engine, link_word(op, state["page"], macrotile, 1, increment))
                tile = [(state["page"], macrotile, 0)] * (increment - 1)
                undispatched[(slot, macrotile)] += tile + [(state["page"], macrotile, 1)]
                if op == OP_LINK_SEAL:
                    state.update(page=None, used=state["used"] + 1)

        # Dispatch, then retire from the cores
        pmm.partial_render()
        words = pmm.dispatch_macrotile()
        if words:
            fields = decode_dispatch(words[0][1])
            retirable += undispatched.pop((fields["slot"], fields["macrotile"]), [])
        pmm.step_scenes()
        rng.shuffle(retirable)
        for page, macrotile, done in retirable[:CORES]:
            pmm.retire(retire_word(page, 1, done, macrotile))
        del retirable[:CORES]

        held = [state["page"] for state in engines if state["page"] is not None]
        if step % 2048 == 0:
            pmm.check(held)
            log("  step %d: scene %d binning in slot %s, free %d and %d, %d references out"
                % (step, pmm.scene[pmm.bin_slot], pmm.binning(), pmm.free_count(0),
                   pmm.free_count(1), len(retirable)))
        if pmm.scene[pmm.bin_slot] != scene:
            scene = pmm.scene[pmm.bin_slot]
            finished += 1
            engines = [fresh_engine(), fresh_engine()]
            pmm.check()
            log("scene %d binned at step %d, %d partial renders, errors %d"
                % (finished, step, pmm.partial_events, sum(pmm.errors.values())))
    return pmm


# Cycle-level record path

class Op:
    """One read-modify-write of a record word, holding at most one update per record."""
    __slots__ = ("word", "updates")

    def __init__(self, word):
        self.word = word
        self.updates = {}


class Bank:
    def __init__(self):
        self.reserved = {}
        self.push_slots = {}
        self.link_queue = collections.deque()
        self.stages = [None, None]
        self.write_back = collections.OrderedDict()
        self.debt = 0
        self.pending_push = []
        self.tracker_queue = 0
        self.link_wait = 0
        self.last_retire = -100


class RecordPathSim:
    """Cycle-level traffic model of the retire and link paths into the record banks."""

    def __init__(self, offered=3.0, references=1, seed=1, window=3,
                 push_budget=5, debt_limit=5, link_wait=8, link_queue=8,
                 ready_registered=False, merge_retires=False, lifo=False,
                 retire_age=32, retire_spread=32, bank_interval=0):
        self.rng = random.Random(seed)
        self.references = references
        self.link_rate = offered / (1 + references)
        self.retire_rate = offered - self.link_rate
        self.window = window
        self.push_budget = push_budget
        self.debt_limit = debt_limit
        self.link_wait_limit = link_wait
        self.link_queue_depth = link_queue
        self.ready_delay = 2 if ready_registered else 1
        self.merge_retires = merge_retires
        self.lifo = lifo
        self.retire_age = retire_age
        self.retire_spread = retire_spread
        self.bank_interval = bank_interval

        self.banks = [Bank() for _ in range(BANKS)]
        self.records = {}
        self.free = list(range(PAGES_PER_SLOT - 1, -1, -1))
        self.next_page = 0
        self.link_sources = [collections.deque() for _ in range(ENGINES)]
        self.link_inputs = [collections.deque() for _ in range(ENGINES)]
        self.retire_sources = [collections.deque() for _ in range(CORES)]
        self.channel_free = [0] * CORES
        self.captured = [None] * CORES
        self.pool = collections.deque()
        self.aging = collections.deque()
        self.priority = 0
        self.stats = collections.Counter()
        self.latency = collections.Counter()
        self.depth = collections.Counter()

    # Sources
    def take_page(self):
        if self.lifo:
            return self.free.pop()
        page = self.next_page
        self.next_page = (self.next_page + 1) % PAGES_PER_SLOT
        return page

    def generate(self, now):
        for engine in range(ENGINES):
            if self.lifo and not self.free:
                self.stats["empty free list"] += 1
            elif self.rng.random() < self.link_rate / ENGINES:
                self.link_sources[engine].append(self.take_page())
                self.stats["links offered"] += 1
        while self.aging and self.aging[0][0] <= now:
            self.pool.append(self.aging.popleft()[1])
        for core in range(CORES):
            if self.pool and self.rng.random() < self.retire_rate / CORES:
                index = self.rng.randrange(min(len(self.pool), self.retire_spread))
                page = self.pool[index]
                del self.pool[index]
                self.retire_sources[core].append(page)
                self.stats["retires offered"] += 1
                if len(self.retire_sources[core]) == 1:
                    self.captured[core] = max(now, self.channel_free[core])

    # Retire admission
    def find_push_slot(self, bank, earliest, latest):
        for edge in range(earliest, latest + 1):
            if edge not in bank.push_slots:
                return edge
        return None

    def admit(self, now):
        order = [(self.priority + i) % CORES for i in range(CORES)]
        self.priority = (self.priority + 1) % CORES
        starved = [bank.link_queue and bank.link_wait >= self.link_wait_limit
                   for bank in self.banks]
        for core in order:
            source = self.retire_sources[core]
            if not source or self.captured[core] is None:
                continue
            if self.captured[core] + self.ready_delay > now:
                continue
            page = source[0]
            bank = self.banks[bank_of(page)]
            word, record = word_of(page), record_of(page)
            if self.bank_interval and now - bank.last_retire < self.bank_interval:
                self.stats["retire refusals"] += 1
                continue
            latest = now + self.push_budget
            slot = push = None

            # Merge into a reserved op of the same word
            if self.merge_retires:
                for edge in sorted(bank.reserved):
                    op = bank.reserved[edge]
                    if edge > now and op.word == word and record not in op.updates:
                        push = self.find_push_slot(bank, edge + 2, latest)
                        if push is not None:
                            slot = edge
                            break

            # Reserve a free issue slot within the window
            if slot is None and not starved[bank_of(page)] and bank.debt < self.debt_limit:
                for edge in range(now + 1, now + self.window + 1):
                    if edge in bank.reserved:
                        continue
                    push = self.find_push_slot(bank, edge + 2, latest)
                    if push is not None:
                        slot = edge
                        bank.reserved[edge] = Op(word)
                        bank.debt += 1
                        break
            if slot is None:
                self.stats["retire refusals"] += 1
                continue

            bank.reserved[slot].updates[record] = ("retire", page, now, push)
            bank.push_slots[push] = page
            self.depth["retire wait"] = max(self.depth["retire wait"],
                                            now - self.captured[core])
            source.popleft()
            bank.last_retire = now
            self.stats["retires accepted"] += 1
            self.channel_free[core] = now + 1
            self.captured[core] = now + 1 if source else None

    # Links into the bank queues
    def accept_links(self, now):
        for engine in range(ENGINES):
            inputs = self.link_inputs[engine]
            if inputs:
                page, arrival = inputs[0]
                if arrival <= now and self.enqueue_link(page, now):
                    inputs.popleft()
            source = self.link_sources[engine]
            if source and len(inputs) < 2:
                inputs.append((source.popleft(), now + 1))
                self.stats["links accepted"] += 1

    def enqueue_link(self, page, now):
        bank = self.banks[bank_of(page)]
        word, record = word_of(page), record_of(page)
        for op in reversed(bank.link_queue):
            if op.word == word:
                if record not in op.updates:
                    op.updates[record] = ("link", page, now, None)
                    return True
                break
        if len(bank.link_queue) >= self.link_queue_depth:
            self.stats["link queue stalls"] += 1
            return False
        op = Op(word)
        op.updates[record] = ("link", page, now, None)
        bank.link_queue.append(op)
        return True

    # One bank edge: issue, port, compute and push
    def step_bank(self, index, now):
        bank = self.banks[index]

        issued = bank.reserved.pop(now, None)
        if issued is None and bank.link_queue and bank.debt < self.debt_limit:
            issued = bank.link_queue.popleft()
            bank.debt += 1
            bank.link_wait = 0
            self.stats["link issues"] += 1
        if issued is not None and bank.link_queue:
            head = bank.link_queue[0]
            if head.word == issued.word and not set(head.updates) & set(issued.updates):
                issued.updates.update(head.updates)
                bank.link_queue.popleft()
                self.stats["links merged at issue"] += 1
        if bank.link_queue:
            bank.link_wait += 1

        in_flight = {op.word for op in bank.stages if op is not None}
        read = (issued is not None and issued.word not in in_flight
                and issued.word not in bank.write_back)
        if issued is not None:
            self.stats["reads" if read else "forwarded issues"] += 1

        # Compute the op read two edges ago
        done = bank.stages.pop()
        bank.stages.insert(0, issued)
        if done is not None:
            if done.word in bank.write_back:
                bank.debt -= 1
                self.stats["write-back merges"] += 1
            bank.write_back[done.word] = True
            for record, update in sorted(done.updates.items()):
                self.apply(bank, update, now)
        if not read and bank.write_back:
            bank.write_back.popitem(last=False)
            bank.debt -= 1
            self.stats["writes"] += 1

        # Push register beside the bank
        # Send the push that reserved this edge, else the most urgent one
        bank.push_slots.pop(now, None)
        if bank.pending_push:
            entry = min(bank.pending_push, key=lambda e: (e[2] is None, e[2] or 0))
            assert entry[2] is None or entry[2] >= now, "push slot missed"
            bank.pending_push.remove(entry)
            self.push(entry, now)
        if bank.tracker_queue:
            bank.tracker_queue -= 1

        self.depth["write-back buffer"] = max(self.depth["write-back buffer"],
                                              len(bank.write_back))
        self.depth["link queue"] = max(self.depth["link queue"], len(bank.link_queue))
        self.depth["pending push"] = max(self.depth["pending push"],
                                         len(bank.pending_push))
        self.depth["tracker queue"] = max(self.depth["tracker queue"],
                                          bank.tracker_queue)
        self.depth["link wait"] = max(self.depth["link wait"], bank.link_wait)

    def apply(self, bank, update, now):
        kind, page, accepted, push_edge = update
        count, sealed = self.records.get(page, (0, False))
        if kind == "link":
            count += self.references
            sealed = True
            for _ in range(self.references):
                self.aging.append((now + self.retire_age, page))
            self.stats["links applied"] += 1
        else:
            assert count > 0, "retire of page %d below zero" % page
            count -= 1
            self.stats["retires applied"] += 1
        bank.tracker_queue += 1
        if sealed and count == 0:
            del self.records[page]
            bank.pending_push.append((page, accepted, push_edge))
        else:
            self.records[page] = (count, sealed)

    def push(self, entry, now):
        page, accepted, push_edge = entry
        if push_edge is not None:
            self.latency[now - accepted] += 1
        if self.lifo:
            self.free.append(page)
        self.stats["pushes"] += 1

    def run(self, cycles=20000, warmup=2000):
        for now in range(cycles + warmup):
            if now == warmup:
                self.stats.clear()
                self.latency.clear()
                self.depth.clear()
            self.generate(now)
            self.admit(now)
            self.accept_links(now)
            for index in range(BANKS):
                self.step_bank(index, now)
            for bank in self.banks:
                assert all(edge > now for edge in bank.reserved), "reserved slot missed"
        self.cycles = cycles
        return self.summary()

    def summary(self):
        stats = self.stats
        cycles = self.cycles
        accepted = stats["links accepted"] + stats["retires accepted"]
        offered = stats["links offered"] + stats["retires offered"]
        backlog = (sum(len(s) for s in self.link_sources)
                   + sum(len(s) for s in self.retire_sources))
        return {
            "offered": offered / cycles,
            "accepted": accepted / cycles,
            "links": stats["links accepted"] / cycles,
            "retires": stats["retires accepted"] / cycles,
            "applied": (stats["links applied"] + stats["retires applied"]) / cycles,
            "backlog": backlog,
            "reads": stats["reads"] / max(1, stats["reads"] + stats["forwarded issues"]),
            "refusals": stats["retire refusals"] / cycles,
            "worst latency": max(self.latency) if self.latency else None,
            "latency": dict(sorted(self.latency.items())),
            "depth": dict(self.depth),
        }


def sizing(levels=(3.0, 3.5, 4.0), mixes=(1, 3), cycles=20000, seed=1,
           log=print, **options):
    """Run the record path at each offered rate and mix; return the rows."""
    rows = []
    log("goal refs  offered accepted links retires backlog worst   wb   lq   pp   tq   lw   rw")
    for references in mixes:
        for offered in levels:
            sim = RecordPathSim(offered=offered, references=references,
                                seed=seed, **options)
            result = sim.run(cycles)
            result["references"] = references
            result["offered target"] = offered
            rows.append(result)
            depth = result["depth"]
            log("%4.1f %4d %8.2f %8.2f %5.2f %7.2f %7d %6s %4d %4d %4d %4d %4d %4d"
                % (offered, references, result["offered"], result["accepted"],
                   result["links"], result["retires"], result["backlog"],
                   result["worst latency"], depth["write-back buffer"],
                   depth["link queue"], depth["pending push"], depth["tracker queue"],
                   depth["link wait"], depth["retire wait"]))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    scenes = commands.add_parser("scenes", help="run random scenes through the transaction model")
    scenes.add_argument("--scenes", type=int, default=3)
    scenes.add_argument("--seed", type=int, default=1)
    scenes.add_argument("--macrotiles", type=int, default=64)
    scenes.add_argument("--low-water", type=int, default=LOW_WATER_RESET)
    scenes.add_argument("--pages", type=int, default=5000, help="pages popped per scene")

    study = commands.add_parser("sizing", help="run the cycle-level record path study")
    study.add_argument("--offered", type=float, nargs="+", default=[3.0, 3.5, 4.0])
    study.add_argument("--references", type=int, nargs="+", default=[1, 3],
                       help="references per linked page, which sets the link to retire mix")
    study.add_argument("--cycles", type=int, default=20000)
    study.add_argument("--seed", type=int, default=1)
    study.add_argument("--debt-limit", type=int, default=5,
                       help="updates a bank may hold that still need a write")
    study.add_argument("--link-wait", type=int, default=8,
                       help="cycles a queued link waits before retires are held off")
    study.add_argument("--link-queue", type=int, default=8)
    study.add_argument("--ready-registered", action="store_true",
                       help="drive raster_retire_ready from a flop of its own")
    study.add_argument("--merge-retires", action="store_true",
                       help="merge a retire into a reserved update of the same word")
    study.add_argument("--bank-interval", type=int, default=0,
                       help="edges between two retires accepted for one bank, 0 for no limit")
    study.add_argument("--lifo", action="store_true",
                       help="reuse freed pages from the top of the stack")

    args = parser.parse_args(argv)
    if args.command == "scenes":
        print("running %d scenes, seed %d" % (args.scenes, args.seed))
        pmm = run_scenes(args.scenes, args.seed, args.macrotiles, args.low_water, args.pages)
        print("errors: %s" % pmm.errors)
        return 1 if any(pmm.errors.values()) else 0

    print("record path sizing, %d cycles per point" % args.cycles)
    rows = sizing(args.offered, args.references, args.cycles, args.seed,
                  debt_limit=args.debt_limit, link_wait=args.link_wait,
                  link_queue=args.link_queue, ready_registered=args.ready_registered,
                  merge_retires=args.merge_retires, lifo=args.lifo,
                  bank_interval=args.bank_interval)
    worst = max((r["worst latency"] or 0) for r in rows)
    print("worst retire-to-push register: %d cycles (budget 5)" % worst)
    return 0 if worst <= 5 else 1


if __name__ == "__main__":
    sys.exit(main())
