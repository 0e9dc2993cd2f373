"""Rules of the reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cases import CASES, render  # noqa: E402
from timer_model import (  # noqa: E402
    ADDRESSES, ARM, BIN_FULL, CANCEL, KEEPALIVE, LATE, OKAY, ON_TIME, RETRANSMISSION, SLOT_FULL, SLVERR,
    MASK32, MASK40, Command, End, Entry, Hold, Host, ModelError, Read, Record, Reset, Slice, Write, classify,
    command, expected, slot_waits, window,
)

START = [Write(0, ADDRESSES["TICK_DIV"], 100), Host(0, 40), Write(0, ADDRESSES["CTRL"], 1)]
SMALL_BINS = [Write(0, ADDRESSES["BIN_SHIFT"], 6)]


def arm(time, handle, deadline, kind=RETRANSMISSION):
    return Command(time, command(ARM, kind, handle, deadline - time))


def cancel(time, handle):
    return Command(time, command(CANCEL, RETRANSMISSION, handle))


def run(items, setup=()):
    model = Slice()
    start = START[:-1] + list(setup) + START[-1:]
    results = model.run(start + items)
    return model, [(microsecond, record) for _, microsecond, record in model.records], results[len(start):]


def on_time(handle, deadline, kind=RETRANSMISSION):
    return (deadline + 1, Record(handle, kind, ON_TIME, deadline))


# Formats and classification

def test_formats():
    assert command(ARM, KEEPALIVE, 0x123, 40) == 0x5123_0000_0000_0028
    assert Record(0x123, KEEPALIVE, LATE, 0x12_3456_789A).word == 0x1235_0012_3456_789A
    assert Record.from_word(0x1235_0012_3456_789A) == Record(0x123, KEEPALIVE, LATE, 0x12_3456_789A)
    assert Entry("near", slot=0x1FF, way=1).word == 0x47FD
    assert Entry("far", bin=23, offset=112, kind=KEEPALIVE).word == 0xD770
    assert Entry("farx", bin=1).word == 0x2001


def test_classification():
    assert classify(99, 100, 2) == ("late", 0)
    assert classify(100, 100, 2) == ("near", 100)
    assert classify(256 + 511, 256, 3) == ("near", 255)
    assert classify(512, 255, 2) == ("far", 2)
    assert classify(6000, 5, 2) == ("far", 23)
    assert classify(65 * 256, 5, 2) == ("far", 1)
    assert classify(66 * 256, 5, 2) == ("farx", 1)
    assert classify(2_004_848, 5, 2) == ("farx", 1)


# Near tier

def test_expiry_cancel_and_rearm():
    _, records, _ = run([
        arm(5, 0x10, 20), cancel(5, 0x10), arm(5, 0x14, 20, KEEPALIVE), arm(6, 0x14, 30),
        arm(7, 0x18, 25), arm(7, 0x1C, 25), cancel(25, 0x18), cancel(26, 0x1C), End(60)])
    assert sorted(records) == [on_time(0x1C, 25), on_time(0x14, 30)]


def test_slot_full_and_freed_way():
    model, records, _ = run([arm(5, handle, 40) for handle in range(0x20, 0x23)]
                            + [cancel(6, 0x20), arm(6, 0x25, 40, KEEPALIVE), arm(7, 0x26, 40), End(60)])
    assert (5, Record(0x22, RETRANSMISSION, SLOT_FULL, 40)) in records
    assert (7, Record(0x26, RETRANSMISSION, SLOT_FULL, 40)) in records
    assert {record.handle for _, record in records if record.status == ON_TIME} == {0x21, 0x25}
    assert model.counters["SLOT_FULL"] == 2


def test_ways_follow_the_wheel_banks():
    assert Slice().ways == 2
    arms = [arm(5, handle, 40) for handle in range(0x20, 0x25)] + [End(60)]
    for ways, full in ((2, [0x22, 0x23, 0x24]), (4, [0x24])):
        outcome = expected(START + arms, ways=ways)
        assert [record.handle for _, _, record in outcome.records if record.status == SLOT_FULL] == full
    with pytest.raises(ValueError):
        Slice(ways=3)


def test_held_record_is_dropped_by_a_later_command():
    model, records, results = run([arm(5, 0x30, 20), arm(5, 0x31, 20), Hold(20, 475), cancel(22, 0x30),
                                   Read(30, ADDRESSES["DROPPED"]), End(40)])
    assert records == [(25, Record(0x31, RETRANSMISSION, ON_TIME, 20))]
    assert results[-2][0] == 1


def test_insert_behind_a_lagging_scanner_commits_late():
    lagging = [arm(300, 0x300 + 0x10 * index, 496 + index // 2) for index in range(16)]
    _, records, _ = run(lagging + [Hold(495, 2265), arm(512, 0x402, 1023), arm(512, 0x413, 514, KEEPALIVE),
                                   End(1030)])
    assert (518, Record(0x413, KEEPALIVE, LATE, 514)) in records
    assert on_time(0x402, 1023) in records
    assert sum(microsecond == 518 for microsecond, _ in records) == 17


def test_held_insert_over_its_own_old_record():
    lagging = [arm(300, 0x300 + 0x10 * index, 496 + index // 2) for index in range(16)]
    own = [arm(300, 0x402, 511), arm(300, 0x406, 511, KEEPALIVE)]
    model, records, _ = run(lagging + own + [Hold(495, 2265), arm(512, 0x402, 1023), End(1030)])
    assert (518, Record(0x406, KEEPALIVE, ON_TIME, 511)) in records
    assert on_time(0x402, 1023) in records
    assert all(record.deadline != 511 for _, record in records if record.handle == 0x402)
    assert model.counters["DROPPED"] == 1


def test_slot_wait_at_the_counter_wrap():
    wrap = MASK40 + 1
    assert not slot_waits(100, 0)
    assert slot_waits(511, wrap - 1)
    assert not slot_waits(510, wrap - 1)
    assert slot_waits(510, wrap - 5)

    # The counter cannot be written, so the model is started 300 us before the wrap. Sixteen
    # records due just before it fill the queue while exp_ready is low, and an arm 505 us ahead
    # of microsecond 1 lands in slot 506, which still holds two unscanned records of wrap - 6.
    # A far arm across the wrap comes back through bin 0.
    model = Slice()
    model.run(START)
    model.now = model.cursor = wrap - 300
    model.pf_w = (window(model.now) + 2) & MASK32
    model.ticks.clear()
    due = [Command(wrap - 290, command(ARM, RETRANSMISSION, 0x100 + 0x10 * index, 278 + index // 2))
           for index in range(16)]
    far = Command(wrap - 290, command(ARM, KEEPALIVE, 0x21, 295))
    late_insert = Command(1, command(ARM, RETRANSMISSION, 0x32, 505))
    model.run(due + [far, Hold(wrap - 14, 3000), late_insert, End(520)])
    records = [(microsecond, record) for _, microsecond, record in model.records]
    assert Record(0x21, KEEPALIVE, ON_TIME, 5) in [record for _, record in records]
    assert (507, Record(0x32, RETRANSMISSION, ON_TIME, 506)) in records
    assert sum(record.deadline == wrap - 6 and record.status == ON_TIME for _, record in records) == 2
    assert model.counters["SLOT_FULL"] == 0 and model.counters["EXPIRED"] == 18


# Far tier

def test_refill_newest_first_and_far_skip():
    _, records, _ = run([
        arm(10, 0x200, 800), arm(10, 0x200, 1050), arm(10, 0x200, 850, KEEPALIVE),
        arm(11, 0x220, 790), arm(12, 0x220, 900, KEEPALIVE), End(1100)])
    assert sorted(records) == [on_time(0x200, 850, KEEPALIVE), on_time(0x220, 900, KEEPALIVE)]


def test_aliasing_deadlines_of_one_handle():
    model, records, _ = run([arm(4, 0x123, 6000), arm(5, 0x123, 2_004_848, KEEPALIVE), End(6010)])
    assert records == []
    assert model.table[0x123] == Entry("farx", bin=1)


def test_shorter_aliasing_pair():
    # Bits 13:0 agree, and the keepalive lies beyond the ring
    assert 520 & 0x3FFF == 16_904 & 0x3FFF
    assert classify(520, 15, 2) == ("far", 2) and classify(16_904, 15, 2) == ("farx", 1)
    model, records, _ = run([arm(15, 0x123, 520), arm(16, 0x456, 520), arm(17, 0x123, 16_904, KEEPALIVE),
                             End(530)])
    assert records == [on_time(0x456, 520)]
    assert model.table[0x123] == Entry("farx", bin=1)


def test_long_timer_is_rebinned_and_expires_on_time():
    deadline = 40_000
    model, records, _ = run([arm(5, 0x77, deadline, KEEPALIVE), End(deadline + 20)])
    assert records == [on_time(0x77, deadline, KEEPALIVE)]
    assert model.counters["REFILLS"] == 3


def test_bin_full_and_far_skip_into_a_full_bin():
    _, records, _ = run([arm(5, 0x600 + index, 800 + index) for index in range(9)]
                        + [arm(6, 0x600, 830, KEEPALIVE), End(840)], setup=SMALL_BINS)
    assert (5, Record(0x608, RETRANSMISSION, BIN_FULL, 808)) in records
    assert on_time(0x600, 830, KEEPALIVE) in records
    assert len(records) == 9


def test_slow_host_returns_late_records():
    batch = [arm(10, 0x40 + index, 520 + index) for index in range(8)]
    model, records, _ = run(batch + [arm(10, 0x50, 700), Host(100, 30020), End(720)])
    late = [record for _, record in records if record.status == LATE]
    assert len(late) == 8 and all(556 <= microsecond <= 557 for microsecond, record in records if record in late)
    assert on_time(0x50, 700) in records


# Registers, enable and resets

def test_register_rules():
    address = ADDRESSES
    _, _, results = run([
        Read(5, address["TICK_DIV"]), Write(6, address["TICK_DIV"], 15), Write(7, address["HOST_BASE_LO"], 0x40),
        Write(8, address["BIN_SHIFT"], 10), Read(9, 0x048), Read(10, address["CTRL"]), End(20)])
    assert results[0][0] == 100
    assert results[1:4] == [SLVERR, SLVERR, SLVERR]
    assert results[4][1] == SLVERR
    assert results[5][0] == 1
    model = Slice()
    assert model.write_register(address["ARMS"], 5, 0xF) == OKAY
    assert model.read_register(0x049) == (0, SLVERR, 0xFFFFFFFF)
    assert model.write_register(address["BIN_SHIFT"], 17, 0xF) == SLVERR
    assert model.write_register(address["HOST_BASE_LO"], 0xFFFFFFFF, 0xF) == OKAY
    assert model.read_register(address["HOST_BASE_LO"])[0] == 0xFFFFFFC0


def test_prescaler_holds_and_divider_applies_at_once():
    model = Slice()
    model.run(START + [End(5)])
    model.run_until(model.cycle + 30)
    model.write_register(ADDRESSES["CTRL"], 0, 0xF)
    model.run_until(model.cycle + 500)
    model.write_register(ADDRESSES["CTRL"], 1, 0xF)
    assert model.next_tick == model.cycle + 70
    model.run_until(model.cycle + 10)
    model.write_register(ADDRESSES["TICK_DIV"], 16, 0xF)
    assert model.next_tick == model.cycle + 1


def test_commands_wait_for_enable():
    model = Slice()
    model.run([Command(0, command(ARM, RETRANSMISSION, 0x10, 30)), Write(0, ADDRESSES["TICK_DIV"], 100),
               Write(0, ADDRESSES["CTRL"], 1), End(40)])
    # The arm waits for the table clear too, so its deadline counts from 0, 1 or 2 us.
    (_, _, record), = model.records
    assert record.handle == 0x10 and 30 <= record.deadline <= 32


def test_core_reset_drops_timers():
    model, records, _ = run([arm(5, 0x10, 30), Reset(10, False, 20), Write(0, ADDRESSES["TICK_DIV"], 100),
                             Write(0, ADDRESSES["CTRL"], 1), arm(5, 0x11, 10), End(40)])
    assert records == [on_time(0x11, 10)]


# Bench timing

def divider(value):
    return [Write(0, ADDRESSES["TICK_DIV"], value)]


def at_divider(value, items):
    return expected(START[:-1] + divider(value) + START[-1:] + items)


def test_one_command_a_microsecond_needs_a_divider_of_19():
    at_divider(19, [arm(20, 0x10, 30), arm(21, 0x11, 31), End(40)])
    with pytest.raises(ModelError, match="differs|its microsecond|its end"):
        at_divider(19, [arm(20, 0x10, 30), arm(20, 0x11, 31), End(40)])
    with pytest.raises(ModelError, match="differs|its microsecond|its end"):
        at_divider(16, [arm(20, 0x10, 30), End(40)])


def test_records_keep_their_microsecond_above_64_cycles():
    items = [arm(20, 0x10, 30), End(40)]
    assert at_divider(65, items).loose == []
    assert at_divider(19, items).loose != []


def test_lower_divider_waits_for_the_bench_to_resync():
    lower = Write(10, ADDRESSES["TICK_DIV"], 20)
    expected(START + [lower, arm(20, 0x10, 30), End(40)])
    with pytest.raises(ModelError, match="into its middle"):
        expected(START + [lower, arm(11, 0x10, 30), End(40)])


def test_higher_divider_takes_effect_with_the_counter_held():
    with pytest.raises(ModelError, match="its end"):
        at_divider(19, [Write(20, ADDRESSES["TICK_DIV"], 100), End(40)])
    held = [Write(20, ADDRESSES["CTRL"], 0), Write(20, ADDRESSES["TICK_DIV"], 100), Write(20, ADDRESSES["CTRL"], 1)]
    outcome = at_divider(19, held + [arm(30, 0x10, 35), End(40)])
    assert [(time, record) for _, time, record in outcome.records] == [on_time(0x10, 35)]


def test_reads_with_the_counter_held():
    # With a short divider the disable lands in one of a few microseconds, and the items that
    # follow carry the microsecond of the disabling write
    outcome = at_divider(19, [arm(20, 0x10, 25), Write(40, ADDRESSES["CTRL"], 0), Read(40, ADDRESSES["EXPIRED"]),
                              End(40)])
    assert outcome.results[-2][0] == 1
    with pytest.raises(ModelError, match="while the counter is held|falls due"):
        at_divider(19, [arm(20, 0x10, 40), Write(40, ADDRESSES["CTRL"], 0), Read(40, ADDRESSES["EXPIRED"]),
                        End(45)])


def test_catch_up_of_a_lagging_scanner_is_left_open():
    lagging = [arm(300 + index // 2, 0x300 + 0x10 * index, 496 + index // 2) for index in range(16)]
    short = at_divider(65, lagging + [Hold(495, 1472), End(530)])
    assert {record.handle for record, _ in short.loose} == {0x3C0, 0x3D0, 0x3E0, 0x3F0}
    long = at_divider(200, lagging + [Hold(495, 4540), End(530)])
    assert long.loose == [] and {microsecond for _, microsecond, _ in long.records} == {518}


def test_committed_hex_files_match_their_cases():
    for path in sorted(CASES.glob("*.case")):
        assert render(path)[2] == path.with_suffix(".hex").read_text(), path.name


def test_variants_reject_a_read_that_races_a_commit():
    with pytest.raises(ModelError, match="values"):
        expected(START + [arm(5, 0x10, 20), Read(5, ADDRESSES["ARMS"]), End(40)])
