#!/usr/bin/env python3
import argparse
import json
import random
import sys
import tempfile
from dataclasses import dataclass, field

# SIZES
NUM_CORES = 16
NUM_SETS = 2
GROUP_BYTES = 16
SET_PACKETS = 512
FLIT_BYTES = 18
TAG_MODULO = 8


@dataclass(frozen=True)
class Flit:
    epoch: int                   # resets of the broadcaster before this flit
    tag: int
    last: bool
    count: int                   # link_bytes
    data: tuple                  # FLIT_BYTES bytes, stream order

    def word(self):
        return int.from_bytes(bytes(self.data), "little")

    def line(self, core):
        return f"{core} {self.epoch} {self.tag} {int(self.last)} {self.count} {self.word():036x}"


@dataclass
class Tile:
    epoch: int
    tag: int
    set_index: int
    mask: int
    groups: list
    cut: bool = False


@dataclass
class Result:
    tiles: list = field(default_factory=list)
    flits: list = field(default_factory=lambda: [[] for _ in range(NUM_CORES)])
    overflow: list = field(default_factory=list)     # OVERFLOW seen, one entry per epoch
    epochs: int = 1
    stimulus: list = field(default_factory=list)


# PACKETS AND FLITS

def packet_bytes(group):
    if len(group) != GROUP_BYTES:
        raise ValueError(f"a group has {GROUP_BYTES} bytes, not {len(group)}")
    bitmap = 0
    values = []
    for index, byte in enumerate(group):
        if not 0 <= byte <= 255:
            raise ValueError(f"byte {byte} out of range")
        if byte:
            bitmap |= 1 << index
            values.append(byte)
    return [bitmap & 0xFF, bitmap >> 8] + values


def tile_flits(groups, tag, epoch):
    stream = [byte for group in groups for byte in packet_bytes(group)]
    flits = []
    for start in range(0, len(stream), FLIT_BYTES):
        chunk = stream[start:start + FLIT_BYTES]
        last = start + FLIT_BYTES >= len(stream)
        padded = tuple(chunk + [0] * (FLIT_BYTES - len(chunk)))
        flits.append(Flit(epoch, tag, last, len(chunk), padded))
    return flits


# GROUP SOURCES

def group_from_hex(text):
    value = int(text, 16)
    return list(value.to_bytes(GROUP_BYTES, "little"))


def group_to_hex(group):
    return f"{int.from_bytes(bytes(group), 'little'):032x}"


def random_groups(count, density, seed):
    generator = random.Random(seed)
    groups = []
    for _ in range(count):
        groups.append([generator.randrange(1, 256) if generator.random() < density else 0
                       for _ in range(GROUP_BYTES)])
    return groups


def event_groups(event):
    if "data" in event:
        groups = [group_from_hex(text) if isinstance(text, str) else list(text)
                  for text in event["data"]]
    else:
        groups = random_groups(event["count"], event.get("density", 1.0), event.get("seed", 0))
    if not groups:
        raise ValueError("a groups event needs at least one group")
    last = event.get("last", True)
    return [(group, last and index == len(groups) - 1) for index, group in enumerate(groups)]


# BROADCASTER

class Broadcaster:

    def __init__(self):
        self.result = Result()
        self.epoch = 0
        self._clear()

    def _clear(self):
        self.masks = [0] * NUM_SETS
        self.fill_set = 0
        self.tag = 0
        self.partial = []
        self.dropping = False
        self.result.overflow.append(False)

    def reset(self):
        self.epoch += 1
        self.result.epochs += 1
        self._clear()
        self.result.stimulus.append("R")

    def bist(self):
        if self.partial or self.dropping:
            raise ValueError("BIST is refused while a tile is filling")
        self.fill_set = 0
        self.result.stimulus.append("B")

    def write_mask(self, set_index, value):
        if set_index not in range(NUM_SETS) or not 0 <= value < 1 << NUM_CORES:
            raise ValueError(f"bad mask write {set_index} {value:#x}")
        self.masks[set_index] = value
        self.result.stimulus.append(f"M {set_index} {value:04x}")

    def offer(self, group, last):
        self.result.stimulus.append(f"G {int(last)} {group_to_hex(group)}")
        if self.dropping:
            if last:
                self.dropping = False
            return
        self.partial.append(group)
        if last:
            self._close(cut=False)
        elif len(self.partial) == SET_PACKETS:
            self._close(cut=True)
            self.dropping = True
            self.result.overflow[self.epoch] = True

    def _close(self, cut):
        mask = self.masks[self.fill_set]
        tile = Tile(self.epoch, self.tag, self.fill_set, mask, self.partial, cut)
        self.result.tiles.append(tile)
        flits = tile_flits(tile.groups, tile.tag, tile.epoch)
        for core in range(NUM_CORES):
            if mask >> core & 1:
                self.result.flits[core].extend(flits)
        self.partial = []
        self.fill_set ^= 1
        self.tag = (self.tag + 1) % TAG_MODULO

    def run(self, events):
        for event in events:
            operation = event["op"]
            if operation == "mask":
                self.write_mask(event["set"], int(str(event["value"]), 0))
            elif operation == "groups":
                for group, last in event_groups(event):
                    self.offer(group, last)
            elif operation == "reset":
                self.reset()
            elif operation == "bist":
                self.bist()
            else:
                raise ValueError(f"unknown event {operation!r}")
        return self.result


def expect(events):
    return Broadcaster().run(events)


# STREAM COMPARISON

def compare(result, core, observed):
    # Every epoch but the last may end early at a flit boundary, because a
    # reset of the broadcaster drops whatever it had not yet sent.
    faults = []
    final_epoch = result.epochs - 1
    for epoch in range(result.epochs):
        wanted = [flit for flit in result.flits[core] if flit.epoch == epoch]
        seen = [flit for flit in observed if flit.epoch == epoch]
        if len(seen) > len(wanted):
            faults.append(f"core {core} epoch {epoch}: {len(seen)} flits, {len(wanted)} expected")
        elif epoch == final_epoch and len(seen) < len(wanted):
            faults.append(f"core {core} epoch {epoch}: {len(seen)} flits, {len(wanted)} expected")
        for index, (got, want) in enumerate(zip(seen, wanted)):
            if got != want:
                faults.append(f"core {core} epoch {epoch} flit {index}: got {got.line(core)}, "
                              f"expected {want.line(core)}")
                break
    return faults


def read_flits(path):
    flits = [[] for _ in range(NUM_CORES)]
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            core, epoch, tag, last, count = (int(item) for item in fields[:5])
            data = tuple(int(fields[5], 16).to_bytes(FLIT_BYTES, "little"))
            flits[core].append(Flit(epoch, tag, bool(last), count, data))
    return flits


# SET SWITCH TIMING
# Cycles are those of the specification's cycle tables: an event in cycle x
# is held in that cycle and registered at the edge that ends it.
STAGES_TO_PACKER = 3           # ingress register, compactor stage, packer input
READY_READS_LEFT = 4           # act_ready rises for the next tile once at most four reads remain
READ_TO_FLIT = 8               # a flit completed by a packet read in cycle x is at the port in x + 8

EMPTY, FILLING, FULL, DRAINING = range(4)


def tail_mark(groups):
    lengths = [len(packet_bytes(group)) for group in groups]
    before = sum(lengths[:-1])
    return before % FLIT_BYTES + lengths[-1] > FLIT_BYTES


def first_flit_packet(groups):
    total = 0
    for index, group in enumerate(groups):
        total += len(packet_bytes(group))
        if total >= FLIT_BYTES:
            return index
    return len(groups) - 1


@dataclass
class TileTiming:
    groups: int
    tail: bool
    first_packet: int            # k, the packet that completes the first flit
    set_index: int = -1
    takes: list = field(default_factory=list)
    tag: int = -1
    first_write: int = -1        # cycle in which the write registers hold the first packet
    full: int = -1
    reads: list = field(default_factory=list)
    hold: list = field(default_factory=list)

    @property
    def first_take(self):
        return self.takes[0]

    @property
    def close(self):
        return self.takes[-1]

    @property
    def drain_start(self):
        return self.reads[0]

    @property
    def last_read(self):
        return self.reads[-1]

    @property
    def first_flit(self):
        return self.reads[self.first_packet] + READ_TO_FLIT

    @property
    def last_flit(self):
        return self.reads[-1] + READ_TO_FLIT + int(self.tail)


@dataclass
class Stage:
    tile: int
    group: int
    first: bool
    close: bool


class SetSwitch:
    # Steps the ingress, the packer input and the reader one cycle at a time,
    # with act_valid high while groups remain. stops holds the cycles in which
    # the root stops the reader, and enable(cycle) is CTRL.ENABLE as read in
    # that cycle. release_delay > 0 counts a set EMPTY that many cycles after
    # its last read, as a late release would.

    def __init__(self, tiles, stops=(), enable=None, release_delay=0, start=0):
        self.tiles = [TileTiming(len(groups), tail_mark(groups) if groups else False,
                                 first_flit_packet(groups)) for groups in tiles]
        self.stops = set(stops)
        self.enable = enable or (lambda cycle: True)
        self.release_delay = release_delay
        self.cycle = start
        self.state = [EMPTY, EMPTY]
        self.owner = [None, None]            # tile stored in the set
        self.claim = [None, None]            # tile taken for the set and not yet read
        self.emptied = [None, None]          # cycle of the last read that releases the set
        self.fill_set = 0
        self.drain_set = 0
        self.draining = None
        self.no_start_before = start
        self.tag = 0
        self.stages = [None] * STAGES_TO_PACKER
        self.next_tile = 0
        self.next_group = 0
        self.act_ready = True
        self.ready_cycles = []
        self.hold_cycles = []
        self.lost = []

    def offering(self):
        return self.next_tile < len(self.tiles)

    def empty_in(self, set_index, cycle):
        if self.state[set_index] != EMPTY:
            return False
        released = self.emptied[set_index]
        return released is None or cycle > released + self.release_delay

    def step(self):
        cycle = self.cycle
        if self.act_ready:
            self.ready_cycles.append(cycle)

        # take
        taken = None
        if self.act_ready and self.offering():
            tile = self.tiles[self.next_tile]
            if self.next_group == 0:
                tile.set_index = self.fill_set
                self.claim[self.fill_set] = self.next_tile
            tile.takes.append(cycle)
            close = self.next_group == tile.groups - 1
            taken = Stage(self.next_tile, self.next_group, self.next_group == 0, close)
            if close:
                self.fill_set ^= 1
                self.next_tile += 1
                self.next_group = 0
            else:
                self.next_group += 1

        # reader
        read_last = None
        read_first = None
        if self.draining is not None:
            tile = self.tiles[self.owner[self.draining]]
            if cycle not in self.stops:
                tile.reads.append(cycle)
                if len(tile.reads) == tile.groups:
                    read_last = self.draining
        elif (self.state[self.drain_set] == FULL and self.enable(cycle)
              and cycle >= self.no_start_before and cycle not in self.stops):
            self.draining = self.drain_set
            read_first = self.drain_set
            tile = self.tiles[self.owner[self.draining]]
            tile.reads.append(cycle)
            self.claim[self.draining] = None
            if tile.groups == 1:
                read_last = self.draining

        # packer input
        head = self.stages[-1]
        hold = (head is not None and head.first
                and not self.empty_in(self.tiles[head.tile].set_index, cycle))
        if hold:
            self.hold_cycles.append(cycle)
            self.tiles[head.tile].hold.append(cycle)
            if taken is not None:
                self.lost.append((cycle, taken))
        written = None
        if not hold:
            written = head
            self.stages = [taken] + self.stages[:-1]

        # edge
        next_state = list(self.state)
        if read_first is not None:
            next_state[read_first] = DRAINING
        if read_last is not None:
            tile = self.tiles[self.owner[read_last]]
            next_state[read_last] = EMPTY
            self.emptied[read_last] = cycle
            self.drain_set ^= 1
            self.draining = None
            self.no_start_before = cycle + 1 + int(tile.tail)
        if written is not None:
            tile = self.tiles[written.tile]
            if written.first:
                tile.first_write = cycle + 1
                tile.tag = self.tag
                self.tag = (self.tag + 1) % TAG_MODULO
                self.owner[tile.set_index] = written.tile
                next_state[tile.set_index] = FILLING
            if written.close:
                tile.full = cycle + 1
                next_state[tile.set_index] = FULL

        # act_ready for the next cycle, from this cycle's sets
        following = self.stages[-1]
        set_after = None if following is None else self.tiles[following.tile].set_index
        hold_next = (following is not None and following.first
                     and not (next_state[set_after] == EMPTY and self.empty_after(set_after, read_last, cycle)))
        if not self.enable(cycle) or hold_next:
            ready = False
        elif self.next_group > 0:
            ready = True
        else:
            ready = self.may_start(self.fill_set, cycle, read_first, read_last)
        self.state = next_state
        self.act_ready = ready
        self.cycle += 1

    def empty_after(self, set_index, read_last, cycle):
        released = cycle if read_last == set_index else self.emptied[set_index]
        return released is None or cycle + 1 > released + self.release_delay

    def may_start(self, set_index, cycle, read_first, read_last):
        claim = self.claim[set_index]
        if claim is not None and read_first != set_index:
            return False
        if read_last == set_index and self.release_delay == 0:
            return True
        if self.state[set_index] == EMPTY and self.empty_after(set_index, None, cycle):
            return True
        started = self.state[set_index] == DRAINING or read_first == set_index
        if not started:
            return False
        tile = self.tiles[self.owner[set_index]]
        reads_before = len(tile.reads) - int(bool(tile.reads) and tile.reads[-1] == cycle)
        return tile.groups - reads_before <= READY_READS_LEFT

    def run(self, limit=100000):
        end = self.cycle + limit
        while self.cycle < end:
            self.step()
            if not self.offering() and all(stage is None for stage in self.stages) \
                    and self.draining is None and FULL not in self.state:
                break
        return self.tiles


def switch_tiles(count, groups, nonzero=GROUP_BYTES, value=0x5A):
    group = [value] * nonzero + [0] * (GROUP_BYTES - nonzero)
    return [[list(group) for _ in range(groups)] for _ in range(count)]


def pair_cycles(groups, tail=False):
    return max(2 * groups + (2 if tail else 0), groups + 4)


def rate_percent(groups, tail=False):
    return 100.0 * 2 * groups / pair_cycles(groups, tail)


def bench_schedule(tiles):
    # The closed form that the testbench asserts, from the first take of the
    # part: a tile's first group follows the previous close, and from the
    # third tile on waits for the drain start and for four reads left in its
    # set. A drain starts four cycles after its close, and not before the
    # cycle after the previous last read, or the one after that for a tail.
    rows = []
    for index, groups in enumerate(tiles):
        count = len(groups)
        take = 0 if index == 0 else rows[index - 1]["close"] + 1
        if index >= 2:
            earlier = rows[index - 2]
            take = max(take, max(earlier["read"], earlier["last"] - (READY_READS_LEFT - 1)) + 1)
        close = take + count - 1
        read = close + STAGES_TO_PACKER + 1
        if index >= 1:
            previous = rows[index - 1]
            read = max(read, previous["last"] + 1 + int(previous["tail"]))
        tail = tail_mark(groups)
        rows.append({"take": take, "close": close, "read": read, "last": read + count - 1, "tail": tail,
                     "first_flit": read + first_flit_packet(groups) + READ_TO_FLIT,
                     "last_flit": read + count - 1 + READ_TO_FLIT + int(tail)})
    return rows


def part_spans(tiles):
    # Spans of a part as the bench counts them: ingress from the first take to
    # the last, both included, and the port from the first flit to the last.
    timings = SetSwitch(tiles).run()
    ingress = timings[-1].close - timings[0].first_take + 1
    port = timings[-1].last_flit - timings[0].first_flit + 1
    return ingress, port, timings


# SELF-TEST

def dense(value):
    return [value] * GROUP_BYTES


def sparse(pairs):
    group = [0] * GROUP_BYTES
    for index, value in pairs:
        group[index] = value
    return group


def groups_event(groups, last=True):
    return {"op": "groups", "data": groups, "last": last}


def test_packet_layout():
    assert packet_bytes(sparse([(0, 5), (3, 7)])) == [0x09, 0x00, 5, 7]
    assert packet_bytes(sparse([(15, 0x80)])) == [0x00, 0x80, 0x80]
    assert packet_bytes([0] * 16) == [0, 0]
    assert len(packet_bytes(dense(1))) == 18


def test_dense_packet_fills_one_flit():
    result = expect([{"op": "mask", "set": 0, "value": 1}, groups_event([dense(0x11)])])
    flits = result.flits[0]
    assert len(flits) == 1
    assert flits[0].count == 18 and flits[0].last and flits[0].tag == 0
    assert flits[0].word() & 0xFFFF == 0xFFFF
    assert flits[0].word() >> 16 == int("11" * 16, 16)


def test_packets_span_flits():
    group = sparse([(index, index + 1) for index in range(15)])
    result = expect([{"op": "mask", "set": 0, "value": 1}, groups_event([group, group])])
    flits = result.flits[0]
    packet = [0xFF, 0x7F] + list(range(1, 16))
    assert [flit.count for flit in flits] == [18, 16]
    assert [flit.last for flit in flits] == [False, True]
    assert list(flits[0].data) == packet + packet[:1]
    assert list(flits[1].data) == packet[1:] + [0, 0]


def test_last_flit_padding():
    group = sparse([(2, 9)])
    result = expect([{"op": "mask", "set": 0, "value": 1}, groups_event([group] * 3)])
    flits = result.flits[0]
    assert len(flits) == 1
    assert flits[0].count == 9
    assert list(flits[0].data) == [4, 0, 9] * 3 + [0] * 9


def test_masks_and_sets_alternate():
    events = [{"op": "mask", "set": 0, "value": 0x0003},
              {"op": "mask", "set": 1, "value": 0x8002}]
    events += [groups_event([dense(tile + 1)]) for tile in range(3)]
    result = expect(events)
    assert [flit.tag for flit in result.flits[0]] == [0, 2]
    assert [flit.tag for flit in result.flits[1]] == [0, 1, 2]
    assert [flit.tag for flit in result.flits[15]] == [1]
    assert all(not result.flits[core] for core in range(2, 15))
    assert [tile.set_index for tile in result.tiles] == [0, 1, 0]


def test_zero_mask_uses_a_tag():
    events = [{"op": "mask", "set": 1, "value": 0x0010},
              groups_event([dense(1)]), groups_event([dense(2)]), groups_event([dense(3)])]
    result = expect(events)
    assert [flit.tag for flit in result.flits[4]] == [1]
    assert sum(len(flits) for flits in result.flits) == 1


def test_tag_wraps():
    events = [{"op": "mask", "set": 0, "value": 1}, {"op": "mask", "set": 1, "value": 1}]
    events += [groups_event([dense(1)]) for _ in range(9)]
    result = expect(events)
    assert [flit.tag for flit in result.flits[0]] == [0, 1, 2, 3, 4, 5, 6, 7, 0]


def test_cut_at_512_groups():
    events = [{"op": "mask", "set": 0, "value": 1}, {"op": "mask", "set": 1, "value": 1},
              groups_event([sparse([(0, 1)])] * 515),
              groups_event([sparse([(1, 2)])])]
    result = expect(events)
    assert [len(tile.groups) for tile in result.tiles] == [512, 1]
    assert result.tiles[0].cut and not result.tiles[1].cut
    assert result.overflow == [True]
    flits = result.flits[0]
    assert sum(flit.count for flit in flits if flit.tag == 0) == 512 * 3
    assert [flit.last for flit in flits].count(True) == 2
    assert flits[-1].tag == 1 and list(flits[-1].data[:3]) == [2, 0, 2]


def test_exactly_512_groups_is_not_cut():
    events = [{"op": "mask", "set": 0, "value": 1},
              groups_event([dense(3)] * 512), groups_event([dense(4)])]
    result = expect(events)
    assert [len(tile.groups) for tile in result.tiles] == [512, 1]
    assert result.overflow == [False]
    assert len(result.flits[0]) == 512


def test_reset_starts_a_new_epoch():
    events = [{"op": "mask", "set": 0, "value": 1}, {"op": "mask", "set": 1, "value": 1},
              groups_event([dense(1)]), groups_event([dense(2)] * 4, last=False),
              {"op": "reset"},
              groups_event([dense(5)]),
              {"op": "mask", "set": 1, "value": 1},
              groups_event([dense(6)])]
    result = expect(events)
    flits = result.flits[0]
    assert [(flit.epoch, flit.tag) for flit in flits] == [(0, 0), (1, 1)]
    assert flits[1].data[2] == 6
    assert [tile.set_index for tile in result.tiles] == [0, 0, 1]
    assert result.tiles[1].mask == 0


def test_bist_returns_the_fill_pointer():
    events = [{"op": "mask", "set": 0, "value": 1}, {"op": "mask", "set": 1, "value": 2},
              groups_event([dense(1)]), {"op": "bist"}, groups_event([dense(2)])]
    result = expect(events)
    assert [tile.set_index for tile in result.tiles] == [0, 0]
    assert [flit.tag for flit in result.flits[0]] == [0, 1]
    assert not result.flits[1]


def test_compare_accepts_a_cut_epoch_only():
    events = [{"op": "mask", "set": 0, "value": 1},
              groups_event([dense(1)] * 3), {"op": "reset"},
              {"op": "mask", "set": 0, "value": 1}, groups_event([dense(2)] * 2)]
    result = expect(events)
    wanted = result.flits[0]
    assert compare(result, 0, wanted) == []
    assert compare(result, 0, wanted[:1] + wanted[3:]) == []
    assert compare(result, 0, wanted[:4]) != []
    swapped = wanted[:3] + [wanted[4], wanted[3]]
    assert compare(result, 0, swapped) != []


def test_line_round_trip():
    result = expect([{"op": "mask", "set": 0, "value": 0x0101},
                     groups_event(random_groups(40, 0.4, 7))])
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        for core in range(NUM_CORES):
            for flit in result.flits[core]:
                print(flit.line(core), file=handle)
    observed = read_flits(handle.name)
    assert observed[0] == result.flits[0] and observed[8] == result.flits[8]
    assert compare(result, 8, observed[8]) == []


def test_tail_mark_follows_the_flits():
    generator = random.Random(11)
    for _ in range(300):
        groups = random_groups(generator.randrange(1, 40), generator.random(), generator.randrange(1000))
        stream = [len(packet_bytes(group)) for group in groups]
        last_start = sum(stream[:-1])
        flits = tile_flits(groups, 0, 0)
        starts_in = last_start // FLIT_BYTES
        assert tail_mark(groups) == (starts_in != len(flits) - 1), groups
    assert not any(tail_mark(switch_tiles(1, 1, nonzero)[0]) for nonzero in range(GROUP_BYTES + 1))
    assert tail_mark(switch_tiles(1, 2, 8)[0]) and not tail_mark(switch_tiles(1, 2, 7)[0])


def test_first_flit_packet():
    assert first_flit_packet(switch_tiles(1, 5)[0]) == 0
    assert first_flit_packet(switch_tiles(1, 5, 8)[0]) == 1
    assert first_flit_packet(switch_tiles(1, 12, 0)[0]) == 8
    assert first_flit_packet(switch_tiles(1, 3, 0)[0]) == 2


def test_cold_tile_latency():
    tile = SetSwitch(switch_tiles(1, 20)).run()[0]
    assert tile.first_take == 0 and tile.close == 19
    assert tile.full == tile.close + 4 and tile.drain_start == tile.close + 4
    assert tile.first_flit - tile.drain_start == 8
    assert tile.last_flit - tile.drain_start + 1 == 20 + 8
    sparse_tail = SetSwitch(switch_tiles(1, 20, 8)).run()[0]
    assert sparse_tail.tail and sparse_tail.first_flit - sparse_tail.drain_start == 9
    assert sparse_tail.last_flit - sparse_tail.drain_start + 1 == 20 + 9


def test_back_to_back_rates():
    table = {1: 40.0, 2: 66.7, 3: 85.7, 4: 100.0, 16: 100.0, 64: 100.0}
    for groups in (1, 2, 3, 4, 5, 8, 16, 64):
        ingress, port, timings = part_spans(switch_tiles(9, groups))
        takes = [tile.first_take for tile in timings]
        for index in range(2, 7):
            assert takes[index + 2] - takes[index] == pair_cycles(groups), (groups, takes)
        assert ingress == 4 * pair_cycles(groups) + groups, (groups, ingress)
        assert port == ingress
        if groups >= 4:
            assert ingress == 9 * groups and port == 9 * groups
        if groups in table:
            assert round(rate_percent(groups), 1) == table[groups]
        for tile in timings:
            assert tile.first_flit - tile.drain_start <= 10
            assert tile.last_flit - tile.drain_start + 1 <= tile.groups + 10
        for previous, tile in zip(timings, timings[1:]):
            assert tile.drain_start >= previous.last_read + 1


def test_unequal_lengths():
    # The port waits max(0, 4 - NB, NA - NB) cycles for A after B's tile.
    for groups_a in range(1, 20):
        for groups_b in range(1, 20):
            tiles = [switch_tiles(1, groups_a)[0], switch_tiles(1, groups_b)[0], switch_tiles(1, 4)[0]]
            timings = SetSwitch(tiles).run()
            wait = timings[2].first_take - timings[1].close - 1
            assert wait == max(0, 4 - groups_b, groups_a - groups_b), (groups_a, groups_b, wait)


def test_tail_ending_rates():
    table = {2: 66.7, 3: 75.0, 4: 80.0, 16: 94.1, 64: 98.5}
    nonzero = {2: 8, 3: 11, 4: 8, 16: 12, 64: 9}
    for groups, values in nonzero.items():
        tiles = switch_tiles(9, groups, values)
        assert tail_mark(tiles[0])
        ingress, port, timings = part_spans(tiles)
        takes = [tile.first_take for tile in timings]
        for index in range(2, 7):
            assert takes[index + 2] - takes[index] == pair_cycles(groups, True), (groups, takes)
        assert round(rate_percent(groups, True), 1) == table[groups]
        for previous, tile in zip(timings, timings[1:]):
            assert tile.drain_start == max(tile.close + 4, previous.last_read + 2)
            assert tile.first_flit == previous.last_flit + 1 + tile.first_packet or \
                tile.drain_start == tile.close + 4
        for tile in timings:
            assert tile.last_flit - tile.drain_start + 1 == tile.groups + 9


def test_tags_change_at_the_first_write():
    for groups in (1, 3, 4, 16):
        timings = SetSwitch(switch_tiles(9, groups)).run()
        assert [tile.tag for tile in timings] == [index % TAG_MODULO for index in range(9)]
        for earlier, later in zip(timings, timings[2:]):
            assert later.first_write > earlier.last_read + 1
            if groups >= 4:
                assert later.first_take < earlier.last_read


def test_stop_inside_the_last_three_reads():
    for groups in (4, 16):
        free = SetSwitch(switch_tiles(5, groups)).run()
        last = free[2].last_read
        for stop in (1, 3, 40):
            for before in (0, 1, 2):
                first = last - before
                model = SetSwitch(switch_tiles(5, groups), stops=range(first, first + stop))
                timings = model.run()
                late = timings[2].last_read
                assert late == last + stop
                hold = timings[4].hold
                assert hold == list(range(last + 1, late + 1)), (groups, stop, before, hold)
                assert not model.lost
                assert timings[4].takes[:3] == [last - 2, last - 1, last]
                assert all(cycle not in model.ready_cycles for cycle in hold)
                assert late + 1 in model.ready_cycles
                assert timings[4].first_write == late + 2
                assert timings[4].close - free[4].close == stop
                assert timings[3].close == free[3].close


def test_stop_before_the_last_four_reads():
    groups = 16
    free = SetSwitch(switch_tiles(5, groups)).run()
    start = free[2].drain_start + 4
    model = SetSwitch(switch_tiles(5, groups), stops=range(start, start + 5))
    timings = model.run()
    assert not model.hold_cycles
    assert timings[4].first_take == free[4].first_take + 5
    assert timings[4].close == free[4].close + 5


def test_enable_cleared_in_the_early_window():
    for groups in (1, 4):
        free = SetSwitch(switch_tiles(6, groups)).run()
        for clear in range(free[1].close, free[3].close + 3):
            model = SetSwitch(switch_tiles(6, groups), enable=lambda cycle, clear=clear: cycle < clear)
            timings = model.run(limit=200)
            assert all(stage is None for stage in model.stages), (groups, clear)
            assert not model.lost
            for tile in timings:
                if tile.takes:
                    assert tile.takes[-1] < clear + 1
                    if tile.reads:
                        assert len(tile.reads) == tile.groups
                        assert tile.drain_start < clear
                    if tile.first_write >= 0:
                        assert tile.set_index >= 0
            for set_index in (0, 1):
                owner = model.owner[set_index]
                open_tiles = [index for index, tile in enumerate(timings)
                              if tile.set_index == set_index and tile.takes and not tile.reads]
                assert len(open_tiles) <= 1
                if open_tiles:
                    tile = timings[open_tiles[0]]
                    assert owner == open_tiles[0]
                    expect_state = FULL if len(tile.takes) == tile.groups else FILLING
                    assert model.state[set_index] == expect_state


def test_bench_schedule_follows_the_cycle_model():
    generator = random.Random(5)
    parts = [switch_tiles(9, groups, nonzero) for groups in (1, 2, 3, 4, 16, 64)
             for nonzero in (0, 8, 9, 12, 16)]
    for _ in range(200):
        parts.append([random_groups(generator.choice([1, 2, 3, 4, 5, 7, 12, 30]),
                                    generator.random(), generator.randrange(10000))
                      for _ in range(generator.randrange(2, 10))])
    for tiles in parts:
        timings = SetSwitch(tiles).run()
        rows = bench_schedule(tiles)
        origin = timings[0].first_take
        for tile, row in zip(timings, rows):
            assert tile.first_take - origin == row["take"]
            assert tile.close - origin == row["close"]
            assert tile.drain_start - origin == row["read"]
            assert tile.last_read - origin == row["last"]
            assert tile.first_flit - origin == row["first_flit"]
            assert tile.last_flit - origin == row["last_flit"]


def test_late_release_changes_the_spans():
    for groups in (1, 2, 3, 4, 16, 64):
        ingress, port, _ = part_spans(switch_tiles(9, groups))
        late = SetSwitch(switch_tiles(9, groups), release_delay=1).run()
        late_ingress = late[-1].close - late[0].first_take + 1
        # Below four groups the next tile waits for the drain start, not for
        # the release, so a late release costs nothing there.
        if groups >= 4:
            assert late_ingress > ingress, (groups, ingress, late_ingress)
        else:
            assert late_ingress == ingress, (groups, ingress, late_ingress)


def self_test():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


# COMMAND LINE

def print_switch(groups, nonzero, count):
    tiles = switch_tiles(count, groups, nonzero)
    ingress, port, timings = part_spans(tiles)
    tail = tail_mark(tiles[0])
    print("tile set tag first_take close full drain_start last_read first_flit last_flit")
    for index, tile in enumerate(timings):
        print(f"{index} {tile.set_index} {tile.tag} {tile.first_take} {tile.close} {tile.full} "
              f"{tile.drain_start} {tile.last_read} {tile.first_flit} {tile.last_flit}")
    print(f"ingress span {ingress}, port span {port}, tail {int(tail)}, "
          f"steady rate {rate_percent(groups, tail):.1f}%")
    return 0



def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Expected core link flits of the multicast broadcaster for a scenario.")
    parser.add_argument("scenario", nargs="?", help="scenario JSON: {\"events\": [...]}")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--flits", help="write the expected flits here (default stdout)")
    parser.add_argument("--stimulus", help="write the ingress, mask, reset and BIST events here")
    parser.add_argument("--check", help="compare observed flits in this file with the model")
    parser.add_argument("--switch", type=int, metavar="GROUPS",
                        help="print the cycles of back-to-back tiles of this many groups")
    parser.add_argument("--nonzero", type=int, default=GROUP_BYTES, help="nonzero bytes a group, with --switch")
    parser.add_argument("--tiles", type=int, default=9, help="tiles of the part, with --switch")
    arguments = parser.parse_args(argv)

    if arguments.self_test:
        return self_test()
    if arguments.switch:
        return print_switch(arguments.switch, arguments.nonzero, arguments.tiles)
    if not arguments.scenario:
        parser.error("a scenario or --self-test is needed")

    with open(arguments.scenario) as handle:
        result = expect(json.load(handle)["events"])

    if arguments.stimulus:
        with open(arguments.stimulus, "w") as handle:
            handle.write("\n".join(result.stimulus) + "\n")

    if arguments.check:
        observed = read_flits(arguments.check)
        faults = [fault for core in range(NUM_CORES)
                  for fault in compare(result, core, observed[core])]
        for fault in faults:
            print(fault)
        print(f"{NUM_CORES - len({fault.split()[1] for fault in faults})} passed, "
              f"{len({fault.split()[1] for fault in faults})} failed")
        return 1 if faults else 0

    lines = [flit.line(core) for core in range(NUM_CORES) for flit in result.flits[core]]
    if arguments.flits:
        with open(arguments.flits, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
