"""Rings, descriptors, storage rules and ageing."""

from model import Switch
from model import constants as c
from model.frames import (config_frame, data_frame, entry_record, entry_value, register_record,
                          station_address, with_bad_fcs)
from model.ring import Ring

from .helpers import configure, frame_end, send, sent, start_schedule


def counts(switch, port):
    return switch.counters.ports[port]


def test_data_frames_dropped_while_stopped_and_configuration_kept():
    # After power-up the schedule is stopped: data frames are refused, the
    # configuration frame that starts the schedule is not.
    switch = Switch()
    at = 200
    for number in range(4):
        send(switch, 1, at, length=256, frame_id=1, seed=number)
        at = frame_end(at, 256) + 100
    switch.run(at)
    assert counts(switch, 1)["rx_drops"] == 4
    assert counts(switch, 1)["rx_frames"] == 0
    assert switch.descriptors(1) == []

    start_schedule(switch, [(3000, 2000, 1, [2], 1)], 20000, port=1)
    assert switch.applied and switch.applied[-1][1] == 1
    assert switch.running
    assert counts(switch, 1)["rx_frames"] == 1

    frame = send(switch, 1, switch.now + 10, length=64, frame_id=1)
    switch.run(switch.now + 25000)
    leaving = sent(switch, 2)
    assert [record.frame for record in leaving] == [frame]


def test_full_port_still_takes_a_configuration_frame():
    # Port 1 is named by no slot. Two 768-byte frames fill both descriptors
    # and exactly 384 words, a third frame is refused, and a 512-byte
    # configuration frame still fits in the reserved 128 words.
    switch = Switch()
    start_schedule(switch, [(1000, 2000, 2, [3], 0)], 60000)
    at = switch.now + 10
    send(switch, 1, at, length=768, frame_id=1, seed=1)
    at = frame_end(at, 768) + 20
    send(switch, 1, at, length=768, frame_id=2, seed=2)
    at = frame_end(at, 768) + 20
    send(switch, 1, at, length=64, frame_id=3, seed=3)
    at = frame_end(at, 64) + 20
    switch.run(at)
    ring = switch.rings[1]
    assert len(switch.descriptors(1)) == 2
    assert ring.span() == c.DATA_SPAN_LIMIT
    assert counts(switch, 1)["rx_drops"] == 1

    records = [entry_record(0, entry_value(1000, 2000, 2, [3], 0)),
               entry_record(1, entry_value(30000, 20000, 1, [4], 1, last=True)),
               register_record(c.PORT_TEST, 0x80)]
    frame = config_frame(records, sa=station_address(0x30), length=512)
    switch.receive(1, frame, at)
    stored = at + c.byte_cycles(8 + 512) + c.RX_WORD_LATENCY + 1
    switch.run(stored)
    assert ring.config.valid
    assert ring.span() == c.RING_WORDS
    switch.run(stored + 300)
    assert switch.applied[-1][1] == 1
    assert switch.port_test == 0x80
    assert not ring.config.valid
    assert ring.span() == c.DATA_SPAN_LIMIT
    assert counts(switch, 1)["rx_frames"] == 3


def test_configuration_after_core_reset_in_mid_traffic():
    switch = Switch()
    start_schedule(switch, [(2000, 3000, 1, [2], 1), (6000, 3000, 3, [4], 2)], 10000)
    at = switch.now + 10
    for number in range(6):
        send(switch, 1, at, length=128, frame_id=1, seed=number)
        send(switch, 3, at + 37, length=128, frame_id=2, seed=100 + number)
        at = frame_end(at + 37, 128) + 50
    reset_at = switch.now + 9000
    switch.core_reset(reset_at)
    switch.run(reset_at + c.MIN_RESET_CYCLES + 5)
    assert not switch.running
    assert all(not switch.descriptors(port) for port in range(c.PORTS))
    assert all(ring.span() == 0 for ring in switch.rings)
    assert all(value == 0 for port in range(c.PORTS) for value in counts(switch, port).values())
    assert switch.local_time() == 5

    # Frames after the reset: data refused while stopped, then configured
    switch.run(max(at, switch.now) + 200)
    at = switch.now
    send(switch, 1, at, length=128, frame_id=1, seed=50)
    switch.run(frame_end(at, 128))
    assert counts(switch, 1)["rx_drops"] == 1
    start_schedule(switch, [(2000, 3000, 1, [2], 1)], 10000, port=1)
    assert switch.running
    frame = send(switch, 1, switch.now + 10, length=128, frame_id=1, seed=51)
    switch.run(switch.now + 12000)
    after_reset = [record for record in sent(switch, 2) if record.start > reset_at]
    assert [record.frame for record in after_reset] == [frame]


def test_stranded_configuration_frame_case():
    # D1 at words 0-299 and a configuration frame at 300-427. Once the
    # configuration frame is applied the head returns to 300, so D2 of 100
    # words is refused by the 384-word span, and the next configuration frame
    # fits at 300-427.
    switch = Switch()
    start_schedule(switch, [(1000, 2000, 2, [3], 0)], 200000)
    ring = switch.rings[1]
    at = switch.now + 10
    send(switch, 1, at, length=1200, frame_id=7)
    switch.run(frame_end(at, 1200))
    assert (ring.tail, ring.head, ring.span()) == (0, 300, 300)

    configure(switch, [register_record(c.PORT_TEST, 0)], port=1, length=512)
    assert switch.applied[-1][1] == 1
    assert ring.head == 300 and ring.span() == 300

    at = switch.now + 10
    send(switch, 1, at, length=400, frame_id=7)
    switch.run(frame_end(at, 400))
    assert counts(switch, 1)["rx_drops"] == 1
    assert ring.head == 300

    frame = config_frame([register_record(c.PORT_TEST, 2)], length=512)
    at = switch.now + 10
    switch.receive(1, frame, at)
    switch.run(at + c.byte_cycles(8 + 512) + c.RX_WORD_LATENCY + 1)
    assert ring.config.valid and ring.config.start == 300
    assert ring.span() == 428
    switch.run(switch.now + 300)
    assert switch.port_test == 2
    assert counts(switch, 1)["rx_frames"] == 3


def test_span_fills_exactly_384_words():
    switch = Switch()
    start_schedule(switch, [(1000, 2000, 2, [3], 0)], 200000)
    at = switch.now + 10
    send(switch, 1, at, length=1200, frame_id=7)
    at = frame_end(at, 1200)
    send(switch, 1, at, length=336, frame_id=7)
    at = frame_end(at, 336)
    send(switch, 1, at, length=340, frame_id=7)
    switch.run(frame_end(at, 340))
    # 300 + 84 words fit exactly, a third frame has no descriptor anyway
    assert switch.rings[1].span() == 384
    assert counts(switch, 1) == {"rx_frames": 2, "rx_errors": 0, "rx_drops": 1,
                                 "tx_frames": 0, "tx_aborts": 0}


def test_span_counts_holes_left_by_frames_sent_out_of_order():
    # A (300 words, never sent) then B (64 words, sent by its slot). B's words
    # stay a hole until A leaves, so C of 25 words would make the span 389.
    switch = Switch(desc_per_port=4)
    start_schedule(switch, [(20000, 3000, 1, [2], 1)], 200000)
    ring = switch.rings[1]
    at = switch.now + 10
    send(switch, 1, at, length=1200, frame_id=7)
    at = frame_end(at, 1200)
    send(switch, 1, at, length=256, frame_id=1)
    switch.run(frame_end(at, 256))
    assert ring.span() == 364
    switch.run(30000)
    assert len(sent(switch, 2)) == 1
    assert len(switch.descriptors(1)) == 1
    assert ring.span() == 364
    at = switch.now + 10
    send(switch, 1, at, length=100, frame_id=7)
    switch.run(frame_end(at, 100))
    assert counts(switch, 1)["rx_drops"] == 1
    assert ring.span() == 364


def test_span_over_384_words_refused_with_free_descriptor():
    switch = Switch(desc_per_port=4)
    start_schedule(switch, [(1000, 2000, 2, [3], 0)], 200000)
    at = switch.now + 10
    send(switch, 1, at, length=1200, frame_id=7)
    at = frame_end(at, 1200)
    send(switch, 1, at, length=340, frame_id=7)
    switch.run(frame_end(at, 340))
    assert switch.rings[1].span() == 300
    assert len(switch.descriptors(1)) == 1
    assert counts(switch, 1)["rx_drops"] == 1


def test_descriptor_count_is_the_parameter():
    for per_port in (1, 2, 3, 4):
        switch = Switch(desc_per_port=per_port)
        start_schedule(switch, [(1000, 2000, 2, [3], 0)], 200000)
        at = switch.now + 10
        for number in range(5):
            send(switch, 1, at, length=64, frame_id=1, seed=number)
            at = frame_end(at, 64) + 20
        switch.run(at)
        assert len(switch.descriptors(1)) == per_port
        assert counts(switch, 1)["rx_drops"] == 5 - per_port


def test_receive_errors_are_counted_not_stored():
    switch = Switch()
    start_schedule(switch, [(1000, 2000, 2, [3], 0)], 200000)
    at = switch.now + 10
    send(switch, 1, at, length=64, bad_fcs=True)
    at = frame_end(at, 64) + 20
    send(switch, 1, at, length=64, rx_error=True)
    at = frame_end(at, 64) + 20
    send(switch, 1, at, length=1519)
    at = frame_end(at, 1519) + 20
    short = data_frame(64)[:60]
    switch.receive(1, short, at)
    at = frame_end(at, 60) + 20
    switch.receive(1, data_frame(64), at, odd_dibits=True)
    switch.run(frame_end(at, 64))
    assert counts(switch, 1)["rx_errors"] == 5
    assert counts(switch, 1)["rx_frames"] == 0
    assert switch.rings[1].span() == 0


def test_test_bit_keeps_bad_fcs_data_frame_only():
    switch = Switch()
    start_schedule(switch, [(1000, 2000, 2, [3], 0)], 200000)
    configure(switch, [register_record(c.PORT_TEST, 0x02)])
    at = switch.now + 10
    send(switch, 1, at, length=64, bad_fcs=True)
    at = frame_end(at, 64)
    switch.receive(1, with_bad_fcs(config_frame([register_record(c.PORT_TEST, 0)])), at)
    switch.run(frame_end(at, 64) + 100)
    assert counts(switch, 1)["rx_frames"] == 1
    assert counts(switch, 1)["rx_errors"] == 2
    assert switch.port_test == 0x02
    assert len(switch.descriptors(1)) == 1


def test_ageing_drops_unclaimed_frame_at_second_cycle_start():
    switch = Switch()
    start_schedule(switch, [(1000, 2000, 2, [3], 0)], 10000)
    at = switch.now + 2000
    send(switch, 1, at, length=64, frame_id=5)
    switch.run(frame_end(at, 64))
    stored_cycle = len(switch.cycle_starts)
    switch.run(switch.now + 10000)
    assert len(switch.descriptors(1)) == 1
    assert switch.descriptors(1)[0].aged
    switch.run(switch.now + 10000)
    assert switch.descriptors(1) == []
    assert counts(switch, 1)["rx_drops"] == 1
    assert len(switch.cycle_starts) == stored_cycle + 2


def test_claim_sees_only_frames_stored_before_its_cycle():
    ring = Ring(2)
    ring.commit(ring.data[0], "data", data_frame(64, 3), now=100)
    assert ring.oldest_claimable(3, 100) is None
    assert ring.oldest_claimable(3, 101) is ring.data[0]


def test_commit_does_not_take_a_descriptor_freed_in_the_same_cycle():
    ring = Ring(1)
    ring.commit(ring.data[0], "data", data_frame(64, 3), now=100)
    ring.free(ring.data[0], 200)
    assert ring.free_data_descriptor(200) is None
    assert ring.free_data_descriptor(201) is ring.data[0]


def test_descriptor_is_checked_at_the_end_of_a_data_frame():
    # One descriptor. B's first words arrive while A's transfer still holds
    # it, and A's descriptor is freed before B ends, so B is kept.
    switch = Switch(desc_per_port=1)
    start_schedule(switch, [(20000, 3000, 1, [2], 1)], 40000)
    first = send(switch, 1, switch.now + 10, length=64, frame_id=1, seed=1)
    load_at = switch.cycle_of_local(20000)
    second = send(switch, 1, load_at + 60, length=256, frame_id=1, seed=2)
    switch.run(switch.received[-1].word_time(1))
    assert switch.received[-1].state == "writing"
    assert len(switch.descriptors(1)) == 1 and switch.descriptors(1)[0].claimed
    switch.run(70000)
    assert [record.frame for record in sent(switch, 2)] == [first, second]
    assert counts(switch, 1)["rx_drops"] == 0


def test_data_frame_without_descriptor_at_its_end_is_dropped():
    switch = Switch(desc_per_port=1)
    start_schedule(switch, [(20000, 3000, 2, [3], 1)], 40000)
    at = switch.now + 10
    send(switch, 1, at, length=64, frame_id=1, seed=1)
    at = frame_end(at, 64)
    send(switch, 1, at, length=64, frame_id=1, seed=2)
    switch.run(frame_end(at, 64))
    assert counts(switch, 1)["rx_frames"] == 1
    assert counts(switch, 1)["rx_drops"] == 1
    assert switch.rings[1].span() == 16


def test_configuration_frame_meeting_a_busy_descriptor_at_its_kind_is_dropped():
    # Eight ports deliver 512-byte configuration frames together, so port 7
    # waits for seven others. Its second frame learns its kind while the
    # first still holds the configuration descriptor.
    switch = Switch()
    at = 100
    for port in range(c.PORTS):
        frame = config_frame([register_record(c.ALARM_ENABLE, 0x100 + port)], length=512)
        switch.receive(port, frame, at)
    second = config_frame([register_record(c.ALARM_ENABLE, 0x0AA)], length=512)
    switch.receive(7, second, frame_end(at, 512) + 120)
    switch.run(frame_end(at, 512) + 20000)
    assert counts(switch, 7)["rx_frames"] == 1
    assert counts(switch, 7)["rx_drops"] == 1
    assert [port for _, port in switch.applied] == list(range(c.PORTS))
    assert switch.alarm_enable == 0x107


def test_oversized_configuration_frame_is_an_error_not_a_drop():
    # The receive MAC delivers no word past byte 512 of a configuration
    # frame, so the 128-word limit is never reached from the line.
    switch = Switch()
    frame = config_frame([register_record(c.PORT_TEST, 0x01)], length=600)
    switch.receive(2, frame, 100)
    switch.run(frame_end(100, 600) + 500)
    assert counts(switch, 2)["rx_errors"] == 1
    assert counts(switch, 2)["rx_drops"] == 0
    assert switch.port_test == 0
    assert switch.rings[2].span() == 0


def test_frame_without_a_whole_byte_counts_nowhere():
    switch = Switch()
    start_schedule(switch, [(20000, 3000, 2, [3], 1)], 40000)
    switch.receive(1, b"", switch.now + 10)
    switch.run(switch.now + 1000)
    assert counts(switch, 1) == {"rx_frames": 0, "rx_errors": 0, "rx_drops": 0,
                                 "tx_frames": 0, "tx_aborts": 0}
