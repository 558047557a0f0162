"""Frame-level reference model of the Kilnor-LRE pair slices and the top's registers."""

from __future__ import annotations

import argparse
import json
import sys
import zlib
from dataclasses import dataclass, field

SEQ_MODULO = 65536
WINDOW_BITS = 32
WINDOW_MASK = (1 << WINDOW_BITS) - 1
BUCKETS = 256
MAX_AGE = 31

MIN_FRAME = 64
MAX_FRAME = 1528

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_HSR = 0x892F
PRP_SUFFIX = 0x88FB
LAN_ID = {"a": 0xA, "b": 0xB}
PORTS = ("a", "b")

NEW = "new"
PENDING = "pending"
DUPLICATE = "duplicate"

PAIRS = 4
ID_VALUE = 0x4C524501
PAIR_BASE = 0x100
PAIR_STRIDE = 0x100

# Pair registers: offset, name, write mask, reset value
CONFIG_REGISTERS = (
    (0x00, "mode", 0x1, 0x1),
    (0x04, "node_lo", 0xFFFFFFFF, 0),
    (0x08, "node_hi", 0xFFFF, 0),
    (0x0C, "class_map", 0xFFFF, 0xFA50),
    (0x10, "age_period", 0xFFFF, 2441),
    (0x14, "forget_age", 0x1F, 20),
    (0x18, "reboot_time", 0xFFFF, 15259),
)
SEQ_OFFSET = 0x1C
COUNTER_NAMES = ("rx_a", "rx_b", "err_a", "err_b", "dup", "drop", "up", "dn")
COUNTER_OFFSET = 0x20


# Frame helpers

def fcs(body: bytes) -> bytes:
    """CRC-32 of IEEE 802.3 as it is sent, least significant byte first."""
    return zlib.crc32(body).to_bytes(4, "little")


def with_fcs(body: bytes) -> bytes:
    return body + fcs(body)


def fcs_ok(data: bytes) -> bool:
    return len(data) >= 4 and fcs(data[:-4]) == data[-4:]


def frame_good(data: bytes, mac_error: bool = False) -> bool:
    return MIN_FRAME <= len(data) <= MAX_FRAME and fcs_ok(data) and not mac_error


def word16(data: bytes, offset: int) -> int:
    return int.from_bytes(data[offset:offset + 2], "big")


def has_vlan(data: bytes) -> bool:
    return len(data) >= 16 and word16(data, 12) == ETHERTYPE_VLAN


def source_address(data: bytes) -> int:
    return int.from_bytes(data[6:12], "big")


def hash_address(address: int) -> tuple[int, int]:
    bucket = 0
    for shift in range(0, 48, 8):
        bucket ^= (address >> shift) & 0xFF
    return bucket, address >> 8


def unhash_address(bucket: int, remainder: int) -> int:
    low = bucket
    for shift in range(0, 40, 8):
        low ^= (remainder >> shift) & 0xFF
    return (remainder << 8) | low


def traffic_class(data: bytes, class_map: int) -> int:
    priority = data[14] >> 5 if has_vlan(data) else 0
    return (class_map >> (2 * priority)) & 0x3


def hsr_tag_offset(data: bytes) -> int | None:
    """Offset of the HSR EtherType, when the frame reaches the tag's sequence number."""
    if len(data) >= 18 and word16(data, 12) == ETHERTYPE_HSR:
        return 12
    if len(data) >= 22 and word16(data, 12) == ETHERTYPE_VLAN and word16(data, 16) == ETHERTYPE_HSR:
        return 16
    return None


def hsr_sequence(data: bytes) -> int:
    return word16(data, hsr_tag_offset(data) + 4)


def prp_trailer_sequence(data: bytes, port: str) -> int | None:
    """Sequence number of a good frame's trailer, or None for a plain frame."""
    body = data[:-4]
    if len(body) < 18:
        return None
    trailer = body[-6:]
    lan = trailer[2] >> 4
    size = word16(trailer, 2) & 0xFFF
    expected_size = len(body) - 14 - (4 if has_vlan(data) else 0)
    if word16(trailer, 4) != PRP_SUFFIX or size != expected_size or lan != LAN_ID[port]:
        return None
    return word16(trailer, 0)


def insert_hsr_tag(data: bytes, sequence: int) -> bytes:
    body = data[:-4]
    offset = 16 if has_vlan(data) else 12
    size = len(body) + 6 - (offset + 2)
    tag = ETHERTYPE_HSR.to_bytes(2, "big") + (size & 0xFFF).to_bytes(2, "big") + sequence.to_bytes(2, "big")
    return with_fcs(body[:offset] + tag + body[offset:])


def remove_hsr_tag(data: bytes) -> bytes:
    offset = hsr_tag_offset(data)
    return with_fcs(data[:offset] + data[offset + 6:-4])


def append_prp_trailer(data: bytes, sequence: int, port: str) -> bytes:
    body = data[:-4]
    size = len(body) + 6 - 14 - (4 if has_vlan(data) else 0)
    trailer = (sequence.to_bytes(2, "big") + ((LAN_ID[port] << 12) | (size & 0xFFF)).to_bytes(2, "big")
               + PRP_SUFFIX.to_bytes(2, "big"))
    return with_fcs(body + trailer)


def remove_prp_trailer(data: bytes) -> bytes:
    return with_fcs(data[:-10])


# Duplicate-discard table

@dataclass
class Way:
    valid: bool = False
    remainder: int = 0
    newest: int = 0
    rank: int = 0
    age: int = 0
    window: int = 0


class Table:
    def __init__(self, ways: int = 4):
        if not 2 <= ways <= 4:
            raise ValueError("WAYS must be 2 to 4")
        self.ways = ways
        self.buckets: list[list[Way]] = []
        self.clear()

    def clear(self) -> None:
        self.buckets = [[Way(rank=way) for way in range(self.ways)] for _ in range(BUCKETS)]

    def snapshot(self) -> list[list[tuple]]:
        return [[(w.valid, w.remainder, w.newest, w.rank, w.age, w.window) for w in bucket] for bucket in self.buckets]

    def match(self, bucket: int, remainder: int) -> int | None:
        for index, way in enumerate(self.buckets[bucket]):
            if way.valid and way.remainder == remainder:
                return index
        return None

    def lookup(self, bucket: int, remainder: int, sequence: int) -> str:
        index = self.match(bucket, remainder)
        if index is None:
            return NEW
        way = self.buckets[bucket][index]
        distance = (sequence - way.newest) % SEQ_MODULO
        if distance == 0:
            return DUPLICATE
        if distance >= SEQ_MODULO - (WINDOW_BITS - 1):
            position = SEQ_MODULO - distance
            return DUPLICATE if (way.window >> position) & 1 else NEW
        return NEW

    def _promote(self, bucket: int, index: int) -> None:
        ways = self.buckets[bucket]
        old_rank = ways[index].rank
        for way in ways:
            if way.rank < old_rank:
                way.rank += 1
        ways[index].rank = 0
        ways[index].age = 0

    def commit(self, bucket: int, remainder: int, sequence: int) -> str:
        """Commit (also used for an insert). A duplicate writes nothing."""
        verdict = self.lookup(bucket, remainder, sequence)
        if verdict == DUPLICATE:
            return verdict
        ways = self.buckets[bucket]
        index = self.match(bucket, remainder)
        if index is None:
            invalid = [i for i, way in enumerate(ways) if not way.valid]
            candidates = invalid if invalid else range(self.ways)
            index = max(candidates, key=lambda i: ways[i].rank)
            way = ways[index]
            way.valid = True
            way.remainder = remainder
            way.newest = sequence
            way.window = 1
        else:
            way = ways[index]
            distance = (sequence - way.newest) % SEQ_MODULO
            if 1 <= distance < SEQ_MODULO // 2:
                way.window = 1 if distance >= WINDOW_BITS else ((way.window << distance) | 1) & WINDOW_MASK
                way.newest = sequence
            elif distance >= SEQ_MODULO - (WINDOW_BITS - 1):
                way.window |= 1 << (SEQ_MODULO - distance)
            else:
                way.window = 1
                way.newest = sequence
        self._promote(bucket, index)
        return verdict

    def sweep_visit(self, bucket: int, forget_age: int) -> None:
        for way in self.buckets[bucket]:
            if way.valid:
                way.age = min(way.age + 1, MAX_AGE)
                if forget_age and way.age >= forget_age:
                    way.valid = False

    def age_tick(self, forget_age: int) -> None:
        for bucket in range(BUCKETS):
            self.sweep_visit(bucket, forget_age)


def ticks_in(cycles: int, age_period: int) -> int:
    """Age ticks in a span of cycles that starts just after a tick."""
    return 0 if age_period == 0 else cycles // (age_period * 1024)


def forget_span(age_period: int, forget_age: int) -> tuple[int, int]:
    """Earliest and latest cycle, after the last commit, at which the tick that forgets a source comes."""
    period = age_period * 1024
    return (forget_age - 1) * period, forget_age * period


# Duplicate-discard engine: lookups, ends, commits and in-flight records

@dataclass
class LookedUpFrame:
    port: str
    key: tuple[int, int, int]
    verdict: str
    ended: bool = False
    good: bool = False
    waiting_on: LookedUpFrame | None = None
    dropped: bool = False
    deliver: bool | None = None
    reason: str = ""


class Engine:
    """The rule as seen at the engine's ports, with every commit written at once."""

    def __init__(self, ways: int = 4):
        self.table = Table(ways)
        self.records: dict[str, LookedUpFrame | None] = {"a": None, "b": None}
        self.frames: dict[str, list[LookedUpFrame]] = {"a": [], "b": []}
        self.decisions: list[tuple[str, bool, str]] = []

    def clear(self) -> None:
        self.table.clear()
        self.records = {"a": None, "b": None}
        self.frames = {"a": [], "b": []}
        self.decisions = []

    def lookup(self, port: str, key: tuple[int, int, int], commit: bool = False) -> str:
        other = "b" if port == "a" else "a"
        table_verdict = self.table.lookup(*key)
        if commit:
            if table_verdict == NEW:
                self.table.commit(*key)
            frame = LookedUpFrame(port, key, table_verdict, ended=True, good=True)
            frame.deliver = table_verdict == NEW
            frame.reason = "" if frame.deliver else DUPLICATE
            self.frames[port].append(frame)
            self._drain(port)
            return table_verdict

        record = self.records[other]
        if table_verdict == DUPLICATE:
            verdict = DUPLICATE
        elif record is not None and record.key == key:
            verdict = PENDING
        else:
            verdict = NEW
        frame = LookedUpFrame(port, key, verdict)
        if verdict == PENDING:
            frame.waiting_on = record
        if verdict != DUPLICATE:
            self.records[port] = frame
        self.frames[port].append(frame)
        return verdict

    def end(self, port: str, good: bool) -> None:
        open_frames = [frame for frame in self.frames[port] if not frame.ended]
        if not open_frames:
            raise ValueError(f"end on port {port} without a looked-up frame")
        frame = open_frames[-1]
        frame.ended = True
        frame.good = good
        if frame.verdict == DUPLICATE:
            self._decide(frame, False, DUPLICATE if good else "bad")
        elif not good:
            self._decide(frame, False, "bad")
        elif frame.verdict == NEW:
            self.table.commit(*frame.key)
            self._decide(frame, True, "")
        elif frame.dropped:
            self._decide(frame, False, DUPLICATE)
        self._drain(port)

    def insert(self, key: tuple[int, int, int]) -> None:
        self.table.commit(*key)

    def _decide(self, frame: LookedUpFrame, deliver: bool, reason: str) -> None:
        """Closes the frame's record and settles every copy that waits on it."""
        frame.deliver = deliver
        frame.reason = reason
        if self.records[frame.port] is frame:
            self.records[frame.port] = None
        if frame.verdict == DUPLICATE:
            return
        other = "b" if frame.port == "a" else "a"
        for waiting in [f for f in self.frames[other] if f.waiting_on is frame]:
            waiting.waiting_on = None
            if frame.good:
                waiting.dropped = True
                if waiting.ended and waiting.deliver is None:
                    self._decide(waiting, False, DUPLICATE)
            else:
                waiting.verdict = NEW
                if waiting.ended and waiting.deliver is None:
                    self.table.commit(*waiting.key)
                    self._decide(waiting, True, "")
        self._drain(other)

    def _drain(self, port: str) -> None:
        queue = self.frames[port]
        while queue and queue[0].deliver is not None:
            frame = queue.pop(0)
            self.decisions.append((port, frame.deliver, frame.reason))


# Pair slice

@dataclass
class Config:
    hsr: bool = True
    node: int = 0
    class_map: int = 0xFA50
    age_period: int = 2441
    forget_age: int = 20
    reboot_time: int = 15259


@dataclass
class OutFrame:
    data: bytes
    tclass: int
    source: str
    aborted: bool = False


@dataclass
class ReceivedFrame:
    port: str
    data: bytes
    mac_error: bool
    config: Config
    kind: str
    forwarded: OutFrame | None = None


class Slice:
    """One pair at frame level. Drops for lack of queue space depend on timing and are not modelled."""

    def __init__(self, ways: int = 4):
        self.engine = Engine(ways)
        self.config = Config()
        self.sequence = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.outputs: dict[str, list[OutFrame]] = {"tx_a": [], "tx_b": [], "il_up": []}
        self.receiving: dict[str, ReceivedFrame | None] = {"a": None, "b": None}
        self.waiting: dict[str, list[ReceivedFrame]] = {"a": [], "b": []}

    def reset(self) -> None:
        self.engine.clear()
        self.sequence = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.receiving = {"a": None, "b": None}
        self.waiting = {"a": [], "b": []}

    # receive

    def receive(self, port: str, data: bytes, mac_error: bool = False) -> None:
        if self.receiving[port] is not None:
            raise ValueError(f"frame on port {port} starts before the last one ended")
        config = Config(**vars(self.config))
        if not config.hsr:
            kind = "prp"
        elif hsr_tag_offset(data) is None:
            kind = "plain"
        elif source_address(data) == config.node:
            kind = "own"
        else:
            kind = "hsr"
        frame = ReceivedFrame(port, data, mac_error, config, kind)
        self.receiving[port] = frame

        if kind == "hsr":
            key = (*hash_address(source_address(data)), hsr_sequence(data))
            verdict = self.engine.lookup(port, key)
            if verdict != DUPLICATE:
                other = "b" if port == "a" else "a"
                frame.forwarded = OutFrame(data, traffic_class(data, config.class_map), port)
                self.outputs["tx_" + other].append(frame.forwarded)
            self.waiting[port].append(frame)

    def end(self, port: str) -> None:
        frame = self.receiving[port]
        if frame is None:
            raise ValueError(f"end on port {port} without a frame")
        self.receiving[port] = None
        good = frame_good(frame.data, frame.mac_error)
        self.counters[("rx_" if good else "err_") + port] += 1

        if frame.kind == "hsr":
            if frame.forwarded is not None and not good:
                frame.forwarded.aborted = True
            self.engine.end(port, good)
        elif frame.kind == "plain" and good:
            self._deliver(frame, frame.data)
        elif frame.kind == "prp" and good:
            sequence = prp_trailer_sequence(frame.data, port)
            if sequence is None:
                self._deliver(frame, frame.data)
            else:
                key = (*hash_address(source_address(frame.data)), sequence)
                self.waiting[port].append(frame)
                self.engine.lookup(port, key, commit=True)
        self._collect_decisions()

    def _collect_decisions(self) -> None:
        for port, deliver, reason in self.engine.decisions:
            frame = self.waiting[port].pop(0)
            if deliver:
                stripped = remove_hsr_tag(frame.data) if frame.kind == "hsr" else remove_prp_trailer(frame.data)
                self._deliver(frame, stripped)
            elif reason == DUPLICATE:
                self.counters["dup"] += 1
        self.engine.decisions.clear()

    def _deliver(self, frame: ReceivedFrame, data: bytes) -> None:
        self.outputs["il_up"].append(OutFrame(data, traffic_class(frame.data, frame.config.class_map), frame.port))
        self.counters["up"] += 1

    # interlink in

    def interlink(self, data: bytes, tclass: int) -> int:
        """An uplink frame, picked at once, so frames take their sequence numbers in event order."""
        self.counters["dn"] += 1
        sequence = self.sequence
        self.sequence = (self.sequence + 1) % SEQ_MODULO
        aborted = not fcs_ok(data)
        if self.config.hsr:
            self.engine.insert((*hash_address(source_address(data)), sequence))
            sent = {port: insert_hsr_tag(data, sequence) for port in PORTS}
        else:
            sent = {port: append_prp_trailer(data, sequence, port) for port in PORTS}
        for port in PORTS:
            self.outputs["tx_" + port].append(OutFrame(sent[port], tclass, "dn", aborted))
        return sequence

    def age_tick(self) -> None:
        if self.config.age_period:
            self.engine.table.age_tick(self.config.forget_age)


# Top: register file, transfers and snapshots

class Core:
    def __init__(self, ways: int = 4, pairs: int = PAIRS):
        self.slices = [Slice(ways) for _ in range(pairs)]
        self.up_tx: list[tuple[int, OutFrame]] = []
        self.uplinked = [0 for _ in self.slices]
        self.reads: list[tuple[int, int]] = []
        self.registers: list[dict[str, int]] = []
        self.armed: list[int | None] = []
        self.snapshots: list[dict[str, int]] = []
        self.fabric_reset()
        self.core_reset()

    def fabric_reset(self) -> None:
        self.registers = [{name: reset for _, name, _, reset in CONFIG_REGISTERS} for _ in self.slices]
        self.armed = [None for _ in self.slices]
        self.snapshots = [dict.fromkeys((*COUNTER_NAMES, "seq"), 0) for _ in self.slices]

    def core_reset(self) -> None:
        for pair, pair_slice in enumerate(self.slices):
            pair_slice.reset()
            self._transfer(pair)

    def _transfer(self, pair: int) -> None:
        registers = self.registers[pair]
        pair_slice = self.slices[pair]
        pair_slice.config = Config(
            hsr=bool(registers["mode"] & 1),
            node=(registers["node_hi"] << 32) | registers["node_lo"],
            class_map=registers["class_map"],
            age_period=registers["age_period"],
            forget_age=registers["forget_age"],
            reboot_time=registers["reboot_time"],
        )
        if self.armed[pair] is not None:
            pair_slice.sequence = self.armed[pair]
            self.armed[pair] = None

    def _snapshot(self, pair: int) -> None:
        pair_slice = self.slices[pair]
        self.snapshots[pair] = dict(pair_slice.counters, seq=pair_slice.sequence)

    def write(self, address: int, value: int) -> None:
        address &= 0xFFC
        value &= 0xFFFFFFFF
        if address == 0x004:
            for pair in range(len(self.slices)):
                if value >> pair & 1:
                    self._transfer(pair)
            return
        if address == 0x008:
            for pair in range(len(self.slices)):
                if value >> pair & 1:
                    self._snapshot(pair)
            return
        pair, offset = self._pair_offset(address)
        if pair is None:
            return
        for register_offset, name, mask, _ in CONFIG_REGISTERS:
            if offset == register_offset:
                self.registers[pair][name] = value & mask
        if offset == SEQ_OFFSET:
            self.armed[pair] = value & 0xFFFF

    def read(self, address: int) -> int:
        address &= 0xFFC
        value = 0
        if address == 0x000:
            value = ID_VALUE
        elif address == 0x00C:
            value = 1
        else:
            pair, offset = self._pair_offset(address)
            if pair is not None:
                value = self._pair_read(pair, offset)
        self.reads.append((address, value))
        return value

    def _pair_read(self, pair: int, offset: int) -> int:
        for register_offset, name, _, _ in CONFIG_REGISTERS:
            if offset == register_offset:
                return self.registers[pair][name]
        if offset == SEQ_OFFSET:
            return self.snapshots[pair]["seq"]
        if COUNTER_OFFSET <= offset < COUNTER_OFFSET + 4 * len(COUNTER_NAMES):
            return self.snapshots[pair][COUNTER_NAMES[(offset - COUNTER_OFFSET) // 4]]
        return 0

    def _pair_offset(self, address: int) -> tuple[int | None, int]:
        pair = (address - PAIR_BASE) // PAIR_STRIDE
        if address < PAIR_BASE or pair >= len(self.slices):
            return None, 0
        return pair, address - PAIR_BASE - pair * PAIR_STRIDE

    def uplink(self, pair: int, data: bytes, tclass: int) -> int:
        return self.slices[pair].interlink(data, tclass)

    def collect_uplink(self) -> None:
        for pair, pair_slice in enumerate(self.slices):
            delivered = pair_slice.outputs["il_up"]
            for frame in delivered[self.uplinked[pair]:]:
                self.up_tx.append((pair, frame))
            self.uplinked[pair] = len(delivered)


# Events

@dataclass
class Receive:
    pair: int
    port: str
    data: bytes
    mac_error: bool = False


@dataclass
class End:
    pair: int
    port: str


@dataclass
class Uplink:
    pair: int
    data: bytes
    tclass: int = 0


@dataclass
class AgeTick:
    pair: int
    count: int = 1


@dataclass
class RegWrite:
    address: int
    value: int


@dataclass
class RegRead:
    address: int


@dataclass
class CoreReset:
    pass


@dataclass
class FabricReset:
    pass


def frame_events(pair: int, port: str, data: bytes, mac_error: bool = False) -> list:
    return [Receive(pair, port, data, mac_error), End(pair, port)]


@dataclass
class Result:
    outputs: list[dict[str, list[OutFrame]]]
    up_tx: list[tuple[int, OutFrame]]
    counters: list[dict[str, int]]
    sequences: list[int]
    reads: list[tuple[int, int]]
    core: Core = field(repr=False)


def run(events: list, ways: int = 4, core: Core | None = None) -> Result:
    core = core if core is not None else Core(ways)
    for event in events:
        if isinstance(event, Receive):
            core.slices[event.pair].receive(event.port, event.data, event.mac_error)
        elif isinstance(event, End):
            core.slices[event.pair].end(event.port)
        elif isinstance(event, Uplink):
            core.uplink(event.pair, event.data, event.tclass)
        elif isinstance(event, AgeTick):
            for _ in range(event.count):
                core.slices[event.pair].age_tick()
        elif isinstance(event, RegWrite):
            core.write(event.address, event.value)
        elif isinstance(event, RegRead):
            core.read(event.address)
        elif isinstance(event, CoreReset):
            core.core_reset()
        elif isinstance(event, FabricReset):
            core.fabric_reset()
        else:
            raise TypeError(f"unknown event {event!r}")
        core.collect_uplink()
    return Result(
        outputs=[s.outputs for s in core.slices],
        up_tx=list(core.up_tx),
        counters=[dict(s.counters) for s in core.slices],
        sequences=[s.sequence for s in core.slices],
        reads=list(core.reads),
        core=core,
    )


# Checking

def frames_match(expected: OutFrame, actual: OutFrame) -> bool:
    """An aborted frame may end early, and its FCS is not compared."""
    if expected.aborted != actual.aborted or expected.tclass != actual.tclass:
        return False
    if not expected.aborted:
        return expected.data == actual.data
    length = min(len(actual.data), len(expected.data) - 4)
    return actual.data[:length] == expected.data[:length]


def compare_output(expected: list[OutFrame], actual: list[OutFrame], name: str = "output") -> list[str]:
    """Order is compared within each class and source, which the queues keep in order."""
    problems = []
    groups = sorted({(f.tclass, f.source) for f in expected} | {(f.tclass, f.source) for f in actual})
    for tclass, source in groups:
        want = [f for f in expected if (f.tclass, f.source) == (tclass, source)]
        got = [f for f in actual if (f.tclass, f.source) == (tclass, source)]
        if len(want) != len(got):
            problems.append(f"{name} class {tclass} from {source}: {len(got)} frames, expected {len(want)}")
        for index, (w, g) in enumerate(zip(want, got)):
            if not frames_match(w, g):
                problems.append(f"{name} class {tclass} from {source}, frame {index}: differs from expected")
    return problems


def check_outputs(expected: dict[str, list[OutFrame]], actual: dict[str, list[OutFrame]]) -> None:
    problems = []
    for name in sorted(set(expected) | set(actual)):
        problems += compare_output(expected.get(name, []), actual.get(name, []), name)
    if problems:
        raise AssertionError("\n".join(problems))


def check_counters(expected: dict[str, int], actual: dict[str, int]) -> None:
    problems = [f"{name}: {actual.get(name)} expected {value}" for name, value in expected.items()
                if actual.get(name) != value]
    if problems:
        raise AssertionError("\n".join(problems))


# Command line: JSON events in, JSON outputs out

def event_from_json(item: dict):
    kind = item["event"]
    data = bytes.fromhex(item.get("data", ""))
    if kind == "receive":
        return Receive(item["pair"], item["port"], data, item.get("mac_error", False))
    if kind == "end":
        return End(item["pair"], item["port"])
    if kind == "frame":
        return frame_events(item["pair"], item["port"], data, item.get("mac_error", False))
    if kind == "uplink":
        return Uplink(item["pair"], data, item.get("class", 0))
    if kind == "age_tick":
        return AgeTick(item["pair"], item.get("count", 1))
    if kind == "write":
        return RegWrite(item["address"], item["value"])
    if kind == "read":
        return RegRead(item["address"])
    if kind == "core_reset":
        return CoreReset()
    if kind == "fabric_reset":
        return FabricReset()
    raise ValueError(f"unknown event {kind}")


def frame_to_json(frame: OutFrame) -> dict:
    return {"data": frame.data.hex(), "class": frame.tclass, "source": frame.source, "aborted": frame.aborted}


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description="Kilnor-LRE frame-level reference model")
    parser.add_argument("events", help="JSON file with a list of events")
    parser.add_argument("--ways", type=int, default=4)
    arguments = parser.parse_args(argv)
    with open(arguments.events, encoding="utf-8") as handle:
        items = json.load(handle)
    events = []
    for item in items:
        converted = event_from_json(item)
        events += converted if isinstance(converted, list) else [converted]
    result = run(events, arguments.ways)
    report = {
        "pairs": [
            {
                "outputs": {name: [frame_to_json(f) for f in frames] for name, frames in outputs.items()},
                "counters": counters,
                "sequence": sequence,
            }
            for outputs, counters, sequence in zip(result.outputs, result.counters, result.sequences)
        ],
        "up_tx": [dict(frame_to_json(frame), pair=pair) for pair, frame in result.up_tx],
        "reads": [{"address": address, "value": value} for address, value in result.reads],
    }
    json.dump(report, sys.stdout, indent=1)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
