"""Stimulus helpers shared by the model's tests."""

from model import constants as c
from model.frames import (config_frame, data_frame, entry_record, entry_value, register_record,
                          station_address, time_load_value)


def config_done_time(frame, at, records):
    words = c.words_of(len(frame))
    return (at + c.byte_cycles(8 + len(frame)) + c.RX_WORD_LATENCY + 1
            + words + c.CONFIG_READ_OVERHEAD + records)


def configure(switch, records, port=0, at=None, reply=False, reply_id=0, length=None):
    """Send one configuration frame and run until it has been applied."""
    at = switch.now + 1 if at is None else at
    frame = config_frame(records, sa=station_address(0x30, reply_id), reply=reply, length=length)
    switch.receive(port, frame, at)
    done = config_done_time(frame, at, len(records))
    switch.run(done)
    return done


def schedule_records(entries, cycle_length, time_load=None, run=True):
    """Records for a whole schedule: entries as (offset, length, source, destinations, id)."""
    records = []
    for index, (offset, length, source, destinations, frame_id) in enumerate(entries):
        last = index == len(entries) - 1
        value = entry_value(offset, length, source, destinations, frame_id, last)
        records.append(entry_record(index, value))
    records.append(register_record(c.CYCLE_LENGTH, cycle_length))
    if time_load is not None:
        records.append(register_record(c.TIME_LOAD, time_load_value(*time_load)))
    if run:
        records.append(register_record(c.CONTROL, 1))
    return records


def start_schedule(switch, entries, cycle_length, time_load=(0, 0), port=0, at=None):
    """Configure and start a schedule; cycle 0 starts at local time time_load[1]."""
    return configure(switch, schedule_records(entries, cycle_length, time_load), port=port, at=at)


def send(switch, port, at, length=64, frame_id=0, seed=0, bad_fcs=False, rx_error=False):
    frame = data_frame(length, frame_id, seed=seed)
    if bad_fcs:
        frame = bytearray(frame)
        frame[-1] ^= 0x5A
        frame = bytes(frame)
    switch.receive(port, frame, at, rx_error=rx_error)
    return frame


def frame_end(at, length):
    """Cycle after which a frame received from `at` has been stored."""
    return at + c.byte_cycles(8 + length) + c.RX_WORD_LATENCY + 2


def sent(switch, port):
    return [record for record in switch.transmitted(port) if record.outcome == "sent"]
