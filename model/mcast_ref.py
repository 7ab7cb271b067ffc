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

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Expected core link flits of the multicast broadcaster for a scenario.")
    parser.add_argument("scenario", nargs="?", help="scenario JSON: {\"events\": [...]}")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--flits", help="write the expected flits here (default stdout)")
    parser.add_argument("--stimulus", help="write the ingress, mask, reset and BIST events here")
    parser.add_argument("--check", help="compare observed flits in this file with the model")
    arguments = parser.parse_args(argv)

    if arguments.self_test:
        return self_test()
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
