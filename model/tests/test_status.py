"""Reply frames, counters and the alarm."""

import struct
import zlib

from model import Switch
from model import constants as c
from model.crc import fcs_ok
from model.frames import parse_reply, register_record, station_address
from model.switch import Counters

from .helpers import configure, frame_end, send, sent, start_schedule


def test_reply_frame_reports_status_and_leaves_in_its_slot():
    switch = Switch()
    start_schedule(switch, [(20000, 3000, 1, [6], 5)], 40000)
    configure(switch, [register_record(c.PORT_TEST, 0x81)])
    send(switch, 2, switch.now + 10, length=64, bad_fcs=True)
    switch.run(switch.now + 1000)
    requested_at = switch.now + 10
    configure(switch, [register_record(c.ALARM_ENABLE, 0x0F0)], port=1, at=requested_at,
              reply=True, reply_id=5)
    built_at = switch.applied[-1][0]
    switch.run(switch.cycle_of_local(30000))

    (record,) = sent(switch, 6)
    reply = record.frame
    assert len(reply) == c.REPLY_LENGTH
    assert reply[:6] == station_address(0x30, 5)
    assert record.frame_id == 5 and record.source == 1
    assert fcs_ok(reply)
    assert reply[128:] == struct.pack("<I", zlib.crc32(reply[:128]))
    status = parse_reply(reply)
    assert status["run"] == 1
    assert status["alarm"] == 0
    assert status["local_time"] == switch.local_time(built_at)
    assert status["cycle_length"] == 40000
    assert status["vote_repairs"] == 0
    assert status["port_test"] == 0x81
    assert status["ports"][0]["rx_frames"] == 2
    assert status["ports"][1]["rx_frames"] == 1
    assert status["ports"][2]["rx_errors"] == 1
    # The reply itself is not a received frame and is counted only on sending
    assert switch.counters.ports[1]["rx_frames"] == 1
    assert switch.counters.ports[6]["tx_frames"] == 1


def test_reply_requested_while_stopped_is_dropped():
    switch = Switch()
    configure(switch, [register_record(c.PORT_TEST, 1)], port=3, reply=True)
    assert switch.counters.ports[3]["rx_drops"] == 1
    assert switch.descriptors(3) == []


def test_counters_saturate_at_16_bits():
    counters = Counters()
    counters.bump(4, "rx_drops", 0xFFFE)
    counters.bump(4, "rx_drops")
    counters.bump(4, "rx_drops")
    counters.bump(4, "rx_drops", 5)
    assert counters.ports[4]["rx_drops"] == 0xFFFF
    for _ in range(0x10005):
        counters.bump_vote()
    assert counters.vote_repairs == 0xFFFF


def test_saturated_counter_stays_in_its_field_of_the_reply():
    switch = Switch()
    start_schedule(switch, [(30000, 3000, 3, [6], 0)], 40000)
    switch.counters.ports[3]["rx_drops"] = 0xFFFE
    at = switch.now + 10
    send(switch, 3, at, length=1200, frame_id=9)
    at = frame_end(at, 1200) + 10
    for number in range(2):
        send(switch, 3, at, length=400, frame_id=9, seed=number)
        at = frame_end(at, 400) + 10
    switch.run(at)
    assert switch.counters.ports[3]["rx_drops"] == 0xFFFF
    configure(switch, [], port=3, reply=True, reply_id=0)
    switch.run(switch.cycle_of_local(35000))
    (record,) = sent(switch, 6)
    word = struct.unpack("<I", record.frame[4 * (9 + 9):4 * (9 + 9) + 4])[0]
    assert word == 0x0000FFFF
    assert parse_reply(record.frame)["ports"][3]["rx_drops"] == 0xFFFF


def test_counter_clear_and_alarm_clear_and_enable():
    switch = Switch()
    start_schedule(switch, [(20000, 16000, 1, [2], 1)], 40000)
    send(switch, 1, switch.now + 10, length=1518, frame_id=1)
    switch.run(switch.cycle_of_local(21000))
    configure(switch, [register_record(c.CONTROL, 0)], port=3)
    assert switch.alarm == 1 << 2 and switch.alarm_pad

    configure(switch, [register_record(c.ALARM_ENABLE, 0x1FB)], port=3)
    assert switch.alarm == 1 << 2 and not switch.alarm_pad
    configure(switch, [register_record(c.ALARM_ENABLE, 0x1FF),
                       register_record(c.ALARM_CLEAR, 0x1FB)], port=3)
    assert switch.alarm_pad
    configure(switch, [register_record(c.ALARM_CLEAR, 0x004)], port=3)
    assert switch.alarm == 0 and not switch.alarm_pad

    assert switch.counters.ports[2]["tx_aborts"] == 1
    configure(switch, [register_record(c.COUNTER_CLEAR, 1)], port=3)
    assert all(value == 0 for port in switch.counters.ports for value in port.values())
    # The clearing frame is counted before its records are applied
    assert switch.counters.vote_repairs == 0


def test_reference_reset_loses_frames_on_the_line_only():
    switch = Switch()
    start_schedule(switch, [(20000, 3000, 1, [2], 1)], 40000)
    kept = send(switch, 1, switch.now + 10, length=64, frame_id=1, seed=1)
    on_line = switch.now + 2000
    send(switch, 1, on_line, length=256, frame_id=1, seed=2)
    switch.ref_reset(on_line + 300)
    switch.run(switch.cycle_of_local(30000))
    assert [record.frame for record in sent(switch, 2)] == [kept]
    assert switch.running
    assert switch.counters.ports[1]["rx_frames"] == 1
    assert switch.counters.ports[1]["rx_errors"] == 0


def test_configuration_frame_in_the_first_cycle_after_core_reset():
    switch = Switch()
    start_schedule(switch, [(20000, 3000, 1, [2], 1)], 40000)
    reset_at = switch.now + 100
    switch.core_reset(reset_at)
    release = reset_at + c.MIN_RESET_CYCLES
    # One frame on the line across the reset is lost, one starting at release is kept
    send(switch, 3, reset_at - 200, length=128)
    configure(switch, [register_record(c.PORT_TEST, 0x08)], port=1, at=release)
    assert switch.port_test == 0x08
    assert switch.counters.ports[1]["rx_frames"] == 1
    assert switch.counters.ports[3] == dict.fromkeys(c.COUNTER_NAMES, 0)
    assert not switch.running
