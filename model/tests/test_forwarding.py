"""Claims, the fit check, transfers, cuts and the transmitters."""

from model import Switch
from model import constants as c
from model.frames import config_frame, register_record

from .helpers import config_done_time, configure, frame_end, send, sent, start_schedule


def counts(switch, port):
    return switch.counters.ports[port]


def inside_window(switch, record):
    """The frame ends before its window's transmitter enable falls."""
    for at, index, open_time, fields in switch.loads:
        if index == record.entry and at <= record.start:
            last = (at, open_time, fields)
    at, open_time, fields = last
    elapsed = record.start - at + ((switch.local_time(at) - open_time) & c.TIME_MASK)
    return elapsed + (record.end - record.start) <= fields["length"] - c.TX_CLOSE_MARGIN


def test_frame_leaves_in_its_window_with_estimated_start():
    switch = Switch()
    start_schedule(switch, [(3000, 1000, 1, [2], 4)], 20000)
    frame = send(switch, 1, switch.now + 10, length=64, frame_id=4)
    switch.run(10000)
    (record,) = sent(switch, 2)
    load_at = switch.loads[0][0]
    assert record.frame == frame
    assert record.local_start == 3000 + 1 + c.START_LATENCY
    assert record.start == load_at + 1 + c.START_LATENCY
    assert inside_window(switch, record)
    assert counts(switch, 2)["tx_frames"] == 1
    assert switch.descriptors(1) == []


def test_frame_longer_than_its_window_is_dropped_and_counted():
    switch = Switch()
    start_schedule(switch, [(20000, 1000, 1, [2], 1)], 40000)
    send(switch, 1, switch.now + 10, length=1518, frame_id=1)
    switch.run(30000)
    assert switch.transmitted(2) == []
    assert counts(switch, 1)["rx_drops"] == 1
    assert switch.descriptors(1) == []

    # The next frame of the source leaves whole in the next window
    frame = send(switch, 1, switch.now + 10, length=64, frame_id=1)
    switch.run(70000)
    assert [record.frame for record in switch.transmitted(2)] == [frame]
    assert switch.transmitted(2)[0].outcome == "sent"


def test_cut_by_stop_retires_transfer_and_next_window_is_clean():
    switch = Switch()
    start_schedule(switch, [(20000, 16000, 1, [2], 1)], 40000)
    long_frame = send(switch, 1, switch.now + 10, length=1518, frame_id=1)
    switch.run(21000)
    (record,) = switch.transmitted(2)
    assert record.outcome == "sending"

    # Stop in mid-frame: the guardian closes under TX_EN
    stop_at = configure(switch, [register_record(c.CONTROL, 0)], port=3)
    assert record.outcome == "cut"
    assert record.frame == long_frame
    assert record.sent_bytes < len(long_frame)
    assert counts(switch, 2)["tx_aborts"] == 1
    assert counts(switch, 2)["tx_frames"] == 0
    assert counts(switch, 1)["rx_drops"] == 1
    assert switch.alarm == 1 << 2
    assert switch.alarm_pad
    assert switch.descriptors(1) == []

    # Restart; only the new frame appears in the next window
    start_schedule(switch, [(2000, 3000, 1, [2], 1)], 40000, port=3)
    frame = send(switch, 1, switch.now + 10, length=64, frame_id=1)
    switch.run(switch.now + 10000)
    later = [entry for entry in switch.transmitted(2) if entry.start > stop_at]
    assert [(entry.frame, entry.outcome) for entry in later] == [(frame, "sent")]
    assert counts(switch, 2)["tx_frames"] == 1


def test_reload_of_destination_cuts_transfer_in_flight():
    switch = Switch()
    entries = [(20000, 16000, 1, [2], 1), (22000, 18000, 3, [2], 1)]
    start_schedule(switch, entries, 60000)
    send(switch, 1, switch.now + 10, length=1518, frame_id=1)
    frame = send(switch, 3, switch.now + 10, length=64, frame_id=1)
    switch.run(60000)
    first, second = switch.transmitted(2)
    assert first.source == 1 and first.outcome == "cut"
    assert first.end == switch.loads[1][0]
    assert second.frame == frame and second.outcome == "sent"
    assert counts(switch, 1)["rx_drops"] == 1
    assert counts(switch, 2)["tx_aborts"] == 1
    # A reload ends the transmission as the window's end would
    assert switch.alarm == 1 << 2


def test_reload_ends_a_transmission_whose_transfer_is_done():
    # The transfer of the long frame is done once its last word is read, well
    # before the frame's end on the wire. A reload of port 2 after that still
    # ends the transmission, because a frame never runs on into another window.
    switch = Switch()
    entries = [(20000, 16000, 1, [2], 1), (33900, 2000, 3, [2], 1)]
    start_schedule(switch, entries, 60000)
    send(switch, 1, switch.now + 10, length=1518, frame_id=1)
    switch.run(60000)
    (first,) = switch.transmitted(2)
    reload_at = switch.loads[1][0]
    assert first.outcome == "cut"
    assert first.end == reload_at
    assert counts(switch, 2)["tx_frames"] == 1
    assert counts(switch, 2)["tx_aborts"] == 1
    assert counts(switch, 1)["rx_drops"] == 0
    assert switch.alarm == 1 << 2


def test_two_overlapping_slots_of_one_source_take_different_frames():
    switch = Switch()
    entries = [(4000, 3000, 1, [2], 1), (4100, 3000, 1, [3], 1)]
    start_schedule(switch, entries, 10000)
    first = send(switch, 1, switch.now + 10, length=64, frame_id=1, seed=1)
    second = send(switch, 1, frame_end(switch.now + 10, 64), length=64, frame_id=1, seed=2)
    switch.run(9000)
    assert [record.frame for record in sent(switch, 2)] == [first]
    assert [record.frame for record in sent(switch, 3)] == [second]
    switch.run(30000)
    # Each frame left once, and nothing is left to send
    assert len(switch.transmitted()) == 2
    assert switch.descriptors(1) == []


def test_late_frame_does_not_shift_later_frames():
    switch = Switch(desc_per_port=3)
    entries = [(3000, 1500, 1, [4], 1), (6000, 1500, 1, [4], 2), (9000, 1500, 1, [4], 3)]
    start_schedule(switch, entries, 12000)
    two = send(switch, 1, switch.now + 10, length=64, frame_id=2)
    three = send(switch, 1, frame_end(switch.now + 10, 64), length=64, frame_id=3)
    one = send(switch, 1, switch.cycle_of_local(3200), length=64, frame_id=1)
    switch.run(24000)
    leaving = sent(switch, 4)
    assert [record.frame for record in leaving] == [two, three, one]
    for record in leaving:
        entry = record.entry
        assert record.frame_id == entry + 1
    assert leaving[2].start > 12000 + 3000


def test_adjacent_windows_second_frame_waits_for_the_gap():
    # Windows 3000-3720 and 3720-4440 into port 5. The first frame ends its
    # interframe gap at 3818, so the second cannot fit what is left of its
    # window and waits for the next cycle instead of being cut.
    switch = Switch()
    entries = [(3000, 720, 1, [5], 1), (3720, 720, 2, [5], 1)]
    start_schedule(switch, entries, 10000)
    first = send(switch, 1, switch.now + 10, length=64, frame_id=1, seed=1)
    second = send(switch, 2, switch.now + 10, length=64, frame_id=1, seed=2)
    switch.run(9000)
    assert [record.frame for record in switch.transmitted(5)] == [first]
    assert len(switch.descriptors(2)) == 1
    assert not switch.descriptors(2)[0].claimed
    switch.run(19000)
    leaving = switch.transmitted(5)
    assert [record.frame for record in leaving] == [first, second]
    assert all(record.outcome == "sent" for record in leaving)
    assert all(inside_window(switch, record) for record in leaving)
    assert counts(switch, 2)["rx_drops"] == 0
    assert counts(switch, 5)["tx_aborts"] == 0


def test_seven_hundred_cycle_window_never_takes_a_64_byte_frame():
    switch = Switch()
    start_schedule(switch, [(3000, 700, 1, [5], 1)], 10000)
    send(switch, 1, switch.now + 10, length=64, frame_id=1)
    switch.run(9000)
    assert switch.transmitted(5) == []
    assert counts(switch, 1)["rx_drops"] == 1
    assert c.wire_cycles(64) == 666


def test_multicast_frame_leaves_every_destination():
    switch = Switch()
    start_schedule(switch, [(3000, 1200, 6, [0, 3, 7], 2)], 20000)
    frame = send(switch, 6, switch.now + 10, length=100, frame_id=2)
    switch.run(9000)
    starts = set()
    for port in (0, 3, 7):
        (record,) = sent(switch, port)
        assert record.frame == frame
        starts.add(record.start)
        assert counts(switch, port)["tx_frames"] == 1
    assert len(starts) == 1
    assert switch.descriptors(6) == []


def test_bad_fcs_frame_kept_by_test_bit_is_aborted_before_its_fcs():
    switch = Switch()
    start_schedule(switch, [(6000, 1000, 1, [2], 0), (8000, 1000, 1, [3], 0)], 20000)
    configure(switch, [register_record(c.PORT_TEST, 0x02)])
    bad = send(switch, 1, switch.now + 10, length=64, bad_fcs=True)
    good = send(switch, 1, frame_end(switch.now + 10, 64), length=64, seed=9)
    switch.run(12000)
    (aborted,) = switch.transmitted(2)
    assert aborted.frame == bad
    assert aborted.outcome == "fcs abort"
    assert aborted.sent_bytes == 60
    assert counts(switch, 2)["tx_aborts"] == 1
    assert counts(switch, 2)["tx_frames"] == 1
    assert counts(switch, 1)["rx_errors"] == 1
    assert [record.frame for record in sent(switch, 3)] == [good]
    assert switch.alarm == 0


def test_bad_fcs_without_test_bit_never_leaves():
    switch = Switch()
    start_schedule(switch, [(6000, 1000, 1, [2], 0)], 20000)
    send(switch, 1, switch.now + 10, length=64, bad_fcs=True)
    switch.run(12000)
    assert switch.transmitted() == []
    assert counts(switch, 1)["rx_errors"] == 1


def test_frame_claimed_in_the_window_after_a_late_commit():
    # The frame is stored after its window opened, so it waits a whole cycle.
    switch = Switch()
    start_schedule(switch, [(3000, 4000, 1, [2], 0)], 10000)
    frame = send(switch, 1, switch.cycle_of_local(2800), length=64)
    switch.run(9000)
    assert switch.transmitted(2) == []
    switch.run(19000)
    assert [record.frame for record in sent(switch, 2)] == [frame]
    assert sent(switch, 2)[0].start > 13000


def test_reload_before_start_never_lets_the_frame_leave():
    # The transfer of entry 0 has its first words in the transmit FIFO of
    # port 2 when entry 1 reloads that guardian, 35 cycles after the open
    # (two loads of one port stay 32 cycles apart) and 6 cycles before the
    # frame would start. The frame carries the closed window's tag, so it
    # never starts in the new window.
    switch = Switch()
    entries = [(20000, 3000, 1, [2], 1), (20035, 3000, 3, [2], 1)]
    start_schedule(switch, entries, 40000)
    send(switch, 1, switch.now + 10, length=64, frame_id=1)
    switch.run(30000)
    (stale,) = [record for record in switch.records if record.port == 2]
    load_at = switch.loads[0][0]
    assert load_at + c.FIFO_WRITE_LATENCY < switch.loads[1][0] < stale.start
    assert stale.outcome == "discarded"
    assert switch.transmitted(2) == []
    assert counts(switch, 1)["rx_drops"] == 1
    assert counts(switch, 2)["tx_frames"] == 0
    assert counts(switch, 2)["tx_aborts"] == 0
    assert switch.alarm == 0

    # Next cycle: only the new frame leaves port 2
    frame = send(switch, 3, switch.now + 10, length=64, frame_id=1)
    switch.run(70000)
    assert [(record.frame, record.outcome) for record in switch.transmitted(2)] == [(frame, "sent")]
    assert counts(switch, 2)["tx_aborts"] == 0


def test_stop_before_start_never_lets_the_frame_leave():
    switch = Switch()
    start_schedule(switch, [(20000, 3000, 1, [2], 1)], 40000)
    send(switch, 1, switch.now + 10, length=64, frame_id=1)
    stop_at = switch.cycle_of_local(20000) + 20
    stop = config_frame([register_record(c.CONTROL, 0)])
    switch.receive(3, stop, stop_at - (config_done_time(stop, 0, 1) - 1))
    switch.run(stop_at)
    assert not switch.running
    (stale,) = [record for record in switch.records if record.port == 2]
    assert switch.loads[0][0] + c.FIFO_WRITE_LATENCY < stop_at < stale.start
    switch.run(30000)
    assert stale.outcome == "discarded"
    assert switch.transmitted(2) == []
    assert counts(switch, 1)["rx_drops"] == 1
    assert counts(switch, 2)["tx_aborts"] == 0
    assert switch.alarm == 0

    # Restart: the frame of the next window leaves whole and alone
    start_schedule(switch, [(2000, 3000, 1, [2], 1)], 40000, port=3)
    frame = send(switch, 1, switch.now + 10, length=64, frame_id=1)
    switch.run(switch.now + 10000)
    assert [(record.frame, record.outcome) for record in switch.transmitted(2)] == [(frame, "sent")]
