"""Self-test of the reference model, with cases typed from the specification."""

import json
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import lre_model as m  # noqa: E402

HOST = 0x02_00_5E_10_20_30
PEER = 0x02_00_5E_44_55_66
NODE = 0x02_00_5E_00_00_01
MULTICAST = 0x01_0C_CD_01_00_01


# Frames built by hand from the field tables

def crc(body):
    return zlib.crc32(body).to_bytes(4, "little")


def plain(source, length=64, pcp=None, fill=0, destination=MULTICAST):
    header = destination.to_bytes(6, "big") + source.to_bytes(6, "big")
    if pcp is not None:
        header += b"\x81\x00" + bytes([pcp << 5, 0x05])
    header += b"\x08\x00"
    body = header + bytes((fill + i) & 0xFF for i in range(length - 4 - len(header)))
    return body + crc(body)


def hsr(source, sequence, length=64, pcp=None, fill=0, path=1):
    header = MULTICAST.to_bytes(6, "big") + source.to_bytes(6, "big")
    if pcp is not None:
        header += b"\x81\x00" + bytes([pcp << 5, 0x05])
    size = length - 4 - len(header) - 2
    header += b"\x89\x2f" + ((path << 12) | size).to_bytes(2, "big") + sequence.to_bytes(2, "big") + b"\x08\x00"
    body = header + bytes((fill + i) & 0xFF for i in range(length - 4 - len(header)))
    return body + crc(body)


def prp(source, sequence, lan, length=64, fill=0):
    header = MULTICAST.to_bytes(6, "big") + source.to_bytes(6, "big") + b"\x08\x00"
    payload = bytes((fill + i) & 0xFF for i in range(length - 4 - 6 - len(header)))
    size = length - 4 - 14
    trailer = sequence.to_bytes(2, "big") + ((lan << 12) | size).to_bytes(2, "big") + b"\x88\xfb"
    body = header + payload + trailer
    return body + crc(body)


def corrupt(frame, offset):
    return frame[:offset] + bytes([frame[offset] ^ 0x40]) + frame[offset + 1:]


def key(source, sequence):
    bucket, remainder = m.hash_address(source)
    return bucket, remainder, sequence


def set_prp(pair=0):
    return [m.RegWrite(0x100 + 0x100 * pair, 0), m.RegWrite(0x004, 1 << pair)]


def set_node(node, pair=0):
    base = 0x100 + 0x100 * pair
    return [m.RegWrite(base + 0x04, node & 0xFFFFFFFF), m.RegWrite(base + 0x08, node >> 32),
            m.RegWrite(0x004, 1 << pair)]


# Frame format

def test_crc_of_ieee_8023():
    assert m.fcs(b"123456789") == bytes([0x26, 0x39, 0xF4, 0xCB])
    frame = plain(HOST)
    assert zlib.crc32(frame) == 0x2144DF1C
    assert m.frame_good(frame)


def test_frame_good_bounds():
    assert not m.frame_good(plain(HOST, length=63))
    assert m.frame_good(plain(HOST, length=1528))
    assert not m.frame_good(plain(HOST, length=1529))
    assert not m.frame_good(plain(HOST), mac_error=True)
    assert not m.frame_good(corrupt(plain(HOST), 30))


def test_hash_is_invertible():
    assert m.hash_address(0x00_11_22_33_44_55) == (0x11, 0x00_11_22_33_44)
    for address in (HOST, PEER, NODE, 0, (1 << 48) - 1, 0x80_00_00_00_00_01):
        assert m.unhash_address(*m.hash_address(address)) == address


def test_class_map_default_and_custom():
    assert [m.traffic_class(plain(HOST, pcp=p), 0xFA50) for p in range(8)] == [0, 0, 1, 1, 2, 2, 3, 3]
    assert m.traffic_class(plain(HOST), 0xFA53) == 3
    assert m.traffic_class(plain(HOST, pcp=7), 0x3FFF) == 0


def test_hsr_tag_position():
    assert m.hsr_tag_offset(hsr(HOST, 5)) == 12
    assert m.hsr_tag_offset(hsr(HOST, 5, pcp=3)) == 16
    assert m.hsr_tag_offset(plain(HOST)) is None
    assert m.hsr_sequence(hsr(HOST, 0xBEEF, pcp=3)) == 0xBEEF


def test_tag_insertion_and_removal():
    frame = plain(HOST, length=100)
    tagged = m.insert_hsr_tag(frame, 0x1234)
    assert len(tagged) == 106
    assert tagged[12:18] == bytes([0x89, 0x2F, 0x00, 100 - 12, 0x12, 0x34])
    assert zlib.crc32(tagged) == 0x2144DF1C
    assert m.remove_hsr_tag(tagged) == frame

    vlan_frame = plain(HOST, length=100, pcp=5)
    tagged = m.insert_hsr_tag(vlan_frame, 7)
    assert tagged[12:16] == vlan_frame[12:16]
    assert tagged[16:22] == bytes([0x89, 0x2F, 0x00, 100 - 16, 0x00, 0x07])
    assert m.remove_hsr_tag(tagged) == vlan_frame


def test_trailer_insertion_and_removal():
    frame = plain(HOST, length=100)
    for port, lan in (("a", 0xA), ("b", 0xB)):
        trailed = m.append_prp_trailer(frame, 0x0102, port)
        assert len(trailed) == 106
        size = 106 - 4 - 14
        assert trailed[-10:-4] == bytes([0x01, 0x02, (lan << 4) | (size >> 8), size & 0xFF, 0x88, 0xFB])
        assert m.prp_trailer_sequence(trailed, port) == 0x0102
        assert m.remove_prp_trailer(trailed) == frame
    vlan_trailed = m.append_prp_trailer(plain(HOST, length=100, pcp=1), 3, "a")
    assert (m.word16(vlan_trailed, 98) & 0xFFF) == 106 - 4 - 14 - 4
    assert m.prp_trailer_sequence(prp(HOST, 9, 0xA), "b") is None


# Duplicate-discard rule

def test_window_rule():
    table = m.Table(4)
    bucket, remainder, _ = key(HOST, 0)
    assert table.commit(bucket, remainder, 100) == m.NEW
    assert table.lookup(bucket, remainder, 100) == m.DUPLICATE
    assert table.commit(bucket, remainder, 101) == m.NEW
    way = table.buckets[bucket][table.match(bucket, remainder)]
    assert (way.newest, way.window) == (101, 0b11)

    assert table.lookup(bucket, remainder, 100) == m.DUPLICATE
    assert table.lookup(bucket, remainder, 99) == m.NEW
    table.commit(bucket, remainder, 99)
    assert (way.newest, way.window) == (101, 0b111)
    assert table.lookup(bucket, remainder, 99) == m.DUPLICATE

    # window edge at 31 behind, restart range below it
    assert table.lookup(bucket, remainder, 101 - 31) == m.NEW
    table.commit(bucket, remainder, 101 - 31)
    assert way.newest == 101 and way.window >> 31 == 1
    assert table.lookup(bucket, remainder, 101 - 31) == m.DUPLICATE
    assert table.lookup(bucket, remainder, 101 - 32) == m.NEW
    table.commit(bucket, remainder, 101 - 32)
    assert (way.newest, way.window) == (69, 1)

    table.commit(bucket, remainder, 69 + 40)
    assert (way.newest, way.window) == (109, 1)
    table.commit(bucket, remainder, 109 + 31)
    assert way.window == (1 << 31) | 1


def test_sequence_wraps():
    table = m.Table(2)
    bucket, remainder, _ = key(PEER, 0)
    table.commit(bucket, remainder, 65535)
    assert table.lookup(bucket, remainder, 0) == m.NEW
    table.commit(bucket, remainder, 0)
    assert table.lookup(bucket, remainder, 65535) == m.DUPLICATE
    assert table.lookup(bucket, remainder, 32768) == m.NEW


def test_rank_and_replacement():
    table = m.Table(4)
    bucket = 0x5A
    assert [w.rank for w in table.buckets[bucket]] == [0, 1, 2, 3]
    table.commit(bucket, 1, 10)
    assert table.buckets[bucket][3].valid
    assert [w.rank for w in table.buckets[bucket]] == [1, 2, 3, 0]
    for remainder in (2, 3, 4):
        table.commit(bucket, remainder, 10)
    assert sorted(w.remainder for w in table.buckets[bucket]) == [1, 2, 3, 4]
    assert sorted(w.rank for w in table.buckets[bucket]) == [0, 1, 2, 3]

    # a commit of source 1 makes source 2 the least recent, which is then replaced
    table.commit(bucket, 1, 11)
    table.commit(bucket, 5, 10)
    assert sorted(w.remainder for w in table.buckets[bucket]) == [1, 3, 4, 5]
    table.commit(bucket, 6, 10)
    assert sorted(w.remainder for w in table.buckets[bucket]) == [1, 4, 5, 6]
    assert sorted(w.rank for w in table.buckets[bucket]) == [0, 1, 2, 3]


def test_duplicate_commit_writes_nothing():
    table = m.Table(2)
    table.commit(7, 1, 10)
    table.commit(7, 2, 10)
    before = table.snapshot()
    assert table.commit(7, 1, 10) == m.DUPLICATE
    assert table.snapshot() == before


def test_two_ways():
    table = m.Table(2)
    for remainder in (1, 2, 3):
        table.commit(9, remainder, 0)
    assert sorted(w.remainder for w in table.buckets[9]) == [2, 3]


def test_aging_by_ticks():
    table = m.Table(4)
    table.commit(3, 1, 50)
    table.age_tick(3)
    table.age_tick(3)
    assert table.lookup(3, 1, 50) == m.DUPLICATE
    table.age_tick(3)
    assert table.lookup(3, 1, 50) == m.NEW

    keeper = m.Table(4)
    keeper.commit(3, 1, 50)
    for _ in range(40):
        keeper.age_tick(0)
    way = keeper.buckets[3][keeper.match(3, 1)]
    assert way.age == 31 and way.valid


def test_commit_renews_age():
    table = m.Table(4)
    table.commit(3, 1, 50)
    table.age_tick(2)
    table.commit(3, 1, 51)
    table.age_tick(2)
    assert table.lookup(3, 1, 51) == m.DUPLICATE


def test_forget_span_of_defaults():
    early, late = m.forget_span(2441, 20)
    assert 379 <= early * 8e-6 <= 381
    assert 399 <= late * 8e-6 <= 401
    assert m.ticks_in(10 * 1024, 0) == 0
    assert m.ticks_in(2441 * 1024 * 3, 2441) == 3


# HSR slice

def test_hsr_first_copy_forwarded_and_delivered():
    frame = hsr(HOST, 40)
    result = m.run(m.frame_events(0, "a", frame) + m.frame_events(0, "b", frame))
    outputs = result.outputs[0]
    assert [f.data for f in outputs["tx_b"]] == [frame]
    assert outputs["tx_a"] == []
    untagged = frame[:12] + frame[18:-4]
    assert [f.data for f in outputs["il_up"]] == [untagged + crc(untagged)]
    m.check_counters({"rx_a": 1, "rx_b": 1, "up": 1, "dup": 1, "err_a": 0}, result.counters[0])
    assert [p for p, _ in result.up_tx] == [0]


def test_hsr_pending_copy_dropped_when_first_is_good():
    frame = hsr(HOST, 41)
    events = [m.Receive(0, "a", frame), m.Receive(0, "b", frame), m.End(0, "a"), m.End(0, "b")]
    result = m.run(events)
    outputs = result.outputs[0]
    assert len(outputs["tx_a"]) == 1 and len(outputs["tx_b"]) == 1
    assert [f.source for f in outputs["il_up"]] == ["a"]
    m.check_counters({"up": 1, "dup": 1}, result.counters[0])


def test_hsr_pending_copy_delivered_when_first_fails():
    frame = hsr(HOST, 42)
    events = [m.Receive(0, "a", frame, mac_error=True), m.Receive(0, "b", frame), m.End(0, "a"), m.End(0, "b")]
    result = m.run(events)
    outputs = result.outputs[0]
    assert outputs["tx_b"][0].aborted and not outputs["tx_a"][0].aborted
    assert [f.source for f in outputs["il_up"]] == ["b"]
    m.check_counters({"err_a": 1, "rx_b": 1, "up": 1, "dup": 0}, result.counters[0])
    assert result.core.slices[0].engine.table.lookup(*key(HOST, 42)) == m.DUPLICATE


def test_hsr_pending_copy_ending_first_waits_for_the_first():
    frame = hsr(HOST, 43)
    for first_error, delivered_from in ((False, "a"), (True, "b")):
        events = [m.Receive(0, "a", frame, first_error), m.Receive(0, "b", frame), m.End(0, "b"), m.End(0, "a")]
        result = m.run(events)
        assert [f.source for f in result.outputs[0]["il_up"]] == [delivered_from]


def test_hsr_waiting_copy_keeps_port_order():
    frame = hsr(HOST, 44)
    other = hsr(PEER, 7)
    events = [m.Receive(0, "a", frame), m.Receive(0, "b", frame), m.End(0, "b"),
              *m.frame_events(0, "b", other), m.End(0, "a")]
    result = m.run(events)
    assert [(f.source, f.data[6:12]) for f in result.outputs[0]["il_up"]] == [
        ("a", HOST.to_bytes(6, "big")), ("b", PEER.to_bytes(6, "big"))]


def test_r7_abort_on_the_tag_word():
    """Design review R7: the bad copy ends on its tag word, the good copy must still be accepted."""
    frame = hsr(HOST, 77)
    cut = frame[:20]
    events = [m.Receive(0, "a", cut, mac_error=True), m.End(0, "a"), *m.frame_events(0, "b", frame)]
    result = m.run(events)
    outputs = result.outputs[0]
    assert outputs["tx_b"][0].aborted
    assert [f.source for f in outputs["il_up"]] == ["b"]
    assert [f.data for f in outputs["tx_a"]] == [frame]
    m.check_counters({"err_a": 1, "rx_b": 1, "up": 1, "dup": 0}, result.counters[0])


def test_bad_frame_with_corrupted_sequence_leaves_table_unchanged():
    """A bad frame whose sequence number was corrupted must not enter the table."""
    good = hsr(HOST, 0x0100)
    damaged = corrupt(good, 17)
    assert m.hsr_sequence(damaged) != 0x0100
    core = m.Core()
    table = core.slices[0].engine.table
    before = table.snapshot()
    m.run(m.frame_events(0, "a", damaged), core=core)
    assert table.snapshot() == before
    result = m.run(m.frame_events(0, "b", good) + m.frame_events(0, "a", hsr(HOST, m.hsr_sequence(damaged))),
                   core=core)
    assert [f.source for f in result.outputs[0]["il_up"]] == ["b", "a"]

    core = m.Core()
    m.run(set_prp(), core=core)
    table = core.slices[0].engine.table
    before = table.snapshot()
    trailed = prp(HOST, 0x0200, 0xA)
    m.run(m.frame_events(0, "a", corrupt(trailed, len(trailed) - 10)), core=core)
    assert table.snapshot() == before


def test_r2_returning_interlink_copies_are_discarded():
    """Design review R2: both copies of an interlink frame come back round the ring."""
    core = m.Core()
    sent = plain(HOST, length=80, pcp=6)
    m.run([m.Uplink(0, sent, 3)], core=core)
    outputs = core.slices[0].outputs
    tagged = [f.data for f in outputs["tx_a"]]
    assert tagged == [f.data for f in outputs["tx_b"]]
    assert tagged[0][16:22] == bytes([0x89, 0x2F, 0x00, 80 - 16, 0x00, 0x00])
    assert outputs["tx_a"][0].tclass == 3
    result = m.run(m.frame_events(0, "a", tagged[0]) + m.frame_events(0, "b", tagged[0]), core=core)
    outputs = result.outputs[0]
    assert outputs["il_up"] == []
    assert len(outputs["tx_a"]) == 1 and len(outputs["tx_b"]) == 1
    m.check_counters({"dn": 1, "dup": 2, "up": 0, "rx_a": 1, "rx_b": 1}, result.counters[0])
    assert result.sequences[0] == 1


def test_own_frames_are_removed():
    core = m.Core()
    m.run(set_node(NODE), core=core)
    table = core.slices[0].engine.table
    before = table.snapshot()
    result = m.run(m.frame_events(0, "a", hsr(NODE, 3)), core=core)
    assert result.outputs[0] == {"tx_a": [], "tx_b": [], "il_up": []}
    assert result.counters[0]["rx_a"] == 1
    assert table.snapshot() == before


def test_untagged_frames_in_hsr():
    frame = plain(PEER, pcp=4)
    result = m.run(m.frame_events(0, "a", frame) + m.frame_events(0, "b", corrupt(frame, 40)))
    outputs = result.outputs[0]
    assert [(f.data, f.tclass) for f in outputs["il_up"]] == [(frame, 2)]
    assert outputs["tx_a"] == [] and outputs["tx_b"] == []
    m.check_counters({"rx_a": 1, "err_b": 1, "up": 1}, result.counters[0])


def test_hsr_bad_copy_aborts_on_the_ring():
    frame = hsr(HOST, 9, length=200)
    result = m.run(m.frame_events(0, "a", corrupt(frame, 150)))
    outputs = result.outputs[0]
    assert outputs["tx_b"][0].aborted
    assert outputs["il_up"] == []


# PRP slice

def test_prp_delivery_and_discard():
    core = m.Core()
    m.run(set_prp(), core=core)
    on_a = prp(HOST, 300, 0xA)
    on_b = prp(HOST, 300, 0xB)
    result = m.run(m.frame_events(0, "a", on_a) + m.frame_events(0, "b", on_b), core=core)
    outputs = result.outputs[0]
    assert outputs["tx_a"] == [] and outputs["tx_b"] == []
    assert [f.data for f in outputs["il_up"]] == [on_a[:-10] + crc(on_a[:-10])]
    m.check_counters({"rx_a": 1, "rx_b": 1, "up": 1, "dup": 1}, result.counters[0])


def test_prp_plain_and_foreign_lan_frames_pass_unchanged():
    core = m.Core()
    m.run(set_prp(), core=core)
    wrong_lan = prp(HOST, 301, 0xB)
    frames = [plain(PEER), wrong_lan]
    events = []
    for frame in frames:
        events += m.frame_events(0, "a", frame)
    result = m.run(events, core=core)
    assert [f.data for f in result.outputs[0]["il_up"]] == frames


def test_prp_bad_frame_is_dropped():
    core = m.Core()
    m.run(set_prp(), core=core)
    result = m.run(m.frame_events(0, "a", prp(HOST, 302, 0xA), mac_error=True), core=core)
    assert result.outputs[0]["il_up"] == []
    assert result.counters[0]["err_a"] == 1


def test_prp_interlink_sends_trailers():
    core = m.Core()
    m.run(set_prp(), core=core)
    frame = plain(HOST, length=70)
    m.run([m.Uplink(0, frame, 1), m.Uplink(0, frame, 1)], core=core)
    outputs = core.slices[0].outputs
    size = 76 - 4 - 14
    expected = []
    for sequence in (0, 1):
        body = frame[:-4] + sequence.to_bytes(2, "big") + bytes([0xA0 | size >> 8, size & 0xFF, 0x88, 0xFB])
        expected.append(body + crc(body))
    assert [f.data for f in outputs["tx_a"]] == expected
    assert outputs["tx_b"][1].data[-10:-4] == bytes([0, 1, 0xB0, 76 - 18, 0x88, 0xFB])
    assert core.slices[0].engine.table.snapshot() == m.Table(4).snapshot()


def test_interlink_frame_with_bad_fcs_is_aborted():
    result = m.run([m.Uplink(0, corrupt(plain(HOST), 30), 0)])
    assert all(f.aborted for f in result.outputs[0]["tx_a"] + result.outputs[0]["tx_b"])
    assert result.counters[0]["dn"] == 1


# Registers and resets

def test_register_map():
    core = m.Core()
    assert core.read(0x000) == 0x4C524501
    assert [core.read(0x200 + offset) for offset in range(0, 0x20, 4)] == [1, 0, 0, 0xFA50, 2441, 20, 15259, 0]
    core.write(0x100, 0xFFFFFFFE)
    core.write(0x108, 0xFFFFFFFF)
    core.write(0x114, 0xFF)
    core.write(0x120, 55)
    core.write(0x000, 1)
    assert [core.read(a) for a in (0x100, 0x108, 0x114, 0x120, 0x000, 0x600, 0x140)] == [
        0, 0xFFFF, 0x1F, 0, 0x4C524501, 0, 0]
    assert core.read(0x00C) == 1


def test_sequence_set_and_snapshot():
    core = m.Core()
    m.run([m.RegWrite(0x31C, 0xFFFE), m.RegWrite(0x004, 0b0100)], core=core)
    for _ in range(3):
        core.uplink(2, plain(HOST), 0)
    assert core.slices[2].sequence == 1
    assert core.read(0x31C) == 0
    core.write(0x008, 0b0100)
    assert core.read(0x31C) == 1
    assert core.read(0x33C) == 3
    assert core.read(0x338) == 0


def test_configuration_waits_for_commit_and_survives_fabric_reset():
    core = m.Core()
    core.write(0x100, 0)
    assert core.slices[0].config.hsr
    core.write(0x004, 1)
    assert not core.slices[0].config.hsr
    core.fabric_reset()
    assert core.read(0x100) == 1
    assert not core.slices[0].config.hsr
    core.core_reset()
    assert core.slices[0].config.hsr


def test_core_reset_clears_table_and_counters():
    core = m.Core()
    m.run(m.frame_events(1, "a", hsr(HOST, 1)), core=core)
    core.write(0x008, 0b0010)
    core.core_reset()
    assert core.slices[1].engine.table.snapshot() == m.Table(4).snapshot()
    assert core.slices[1].counters["rx_a"] == 0
    assert core.read(0x220) == 1


def test_mode_sampled_at_frame_start():
    core = m.Core()
    frame = hsr(HOST, 5)
    m.run([m.Receive(0, "a", frame), *set_prp(), m.End(0, "a")], core=core)
    assert len(core.slices[0].outputs["tx_b"]) == 1
    assert len(core.slices[0].outputs["il_up"]) == 1


def test_age_period_zero_stops_aging():
    core = m.Core()
    m.run([m.RegWrite(0x110, 0), m.RegWrite(0x004, 1), *m.frame_events(0, "a", hsr(HOST, 8)),
           m.AgeTick(0, 50)], core=core)
    assert core.slices[0].engine.table.lookup(*key(HOST, 8)) == m.DUPLICATE


def test_command_line(tmp_path, capsys):
    events = [
        {"event": "frame", "pair": 1, "port": "a", "data": hsr(HOST, 21).hex()},
        {"event": "frame", "pair": 1, "port": "b", "data": hsr(HOST, 21).hex()},
        {"event": "write", "address": 0x008, "value": 2},
        {"event": "read", "address": 0x230},
    ]
    path = tmp_path / "events.json"
    path.write_text(json.dumps(events))
    assert m.main([str(path)]) == 0
    report = json.loads(capsys.readouterr().out)
    assert report["pairs"][1]["counters"]["dup"] == 1
    assert [frame["pair"] for frame in report["up_tx"]] == [1]
    assert report["reads"] == [{"address": 0x230, "value": 1}]


# Checker

def test_checker_accepts_reordering_across_classes():
    low = m.OutFrame(b"\x01" * 64, 0, "a")
    high = m.OutFrame(b"\x02" * 64, 3, "b")
    m.check_outputs({"il_up": [low, high]}, {"il_up": [high, low]})


def test_checker_aborted_frame_may_end_early():
    frame = hsr(HOST, 1, length=128)
    m.check_outputs({"tx_b": [m.OutFrame(frame, 0, "a", True)]}, {"tx_b": [m.OutFrame(frame[:40], 0, "a", True)]})


@pytest.mark.xfail(strict=True, reason="deliberately wrong expectation: the checker must reject it")
def test_checker_rejects_wrong_expectation():
    frame = hsr(HOST, 12)
    result = m.run(m.frame_events(0, "a", frame) + m.frame_events(0, "b", frame))
    wrong = {"tx_a": [], "tx_b": [m.OutFrame(frame, 0, "a")],
             "il_up": [m.OutFrame(m.remove_hsr_tag(frame), 0, "a"), m.OutFrame(m.remove_hsr_tag(frame), 0, "b")]}
    m.check_outputs(wrong, result.outputs[0])
