"""The sustained workload: every port receiving and sending 64-byte frames back to back."""

import pytest

from model import Switch
from model import constants as c
from model.frames import entry_record, entry_value, register_record, time_load_value

from .helpers import configure, send

SPACING = 780
ROUNDS = 64
RECORDS_PER_FRAME = (c.MAX_CONFIG_FRAME - 20) // 12


def workload_mbps(desc_per_port, frames_per_port=200):
    # 64 rounds of 8 slots, 780 cycles apart; in each round port p sends to p + 1.
    switch = Switch(desc_per_port=desc_per_port)
    records = []
    for round_number in range(ROUNDS):
        for source in range(c.PORTS):
            index = round_number * c.PORTS + source
            value = entry_value(1000 + SPACING * round_number, SPACING, source,
                                [(source + 1) % c.PORTS], 0, last=index == c.TABLE_ENTRIES - 1)
            records.append(entry_record(index, value))
    for first in range(0, len(records), RECORDS_PER_FRAME):
        configure(switch, records[first:first + RECORDS_PER_FRAME], length=c.MAX_CONFIG_FRAME)
    configure(switch, [register_record(c.CYCLE_LENGTH, ROUNDS * SPACING),
                       register_record(c.TIME_LOAD, time_load_value(0, 2000)),
                       register_record(c.CONTROL, 1)])

    start = switch.now + 10
    back_to_back = c.byte_cycles(8 + 64 + 12)
    for port in range(c.PORTS):
        at = start + 3 * port
        for number in range(frames_per_port):
            send(switch, port, at, 64, 0, seed=1000 * port + number)
            at += back_to_back
    switch.run(at + 2000)

    window_start = start + 20000
    window_end = window_start + 100000
    bits = sum(8 * len(record.frame) for record in switch.transmitted()
               if record.outcome == "sent" and window_start <= record.start < window_end)
    microseconds = (window_end - window_start) * c.CORE_PERIOD_NS / 1000
    return bits / microseconds, switch


@pytest.mark.parametrize("desc_per_port", [2, 3, 4])
def test_workload_reaches_600_mbps(desc_per_port):
    mbps, switch = workload_mbps(desc_per_port)
    assert 600 <= mbps <= 609.5
    assert all(switch.counters.ports[port]["tx_aborts"] == 0 for port in range(c.PORTS))


def test_every_workload_frame_is_sent_or_counted():
    # A data frame of port p is refused (RX_DROPS), sent to p + 1 (TX_FRAMES)
    # or still stored when the run ends.
    _, switch = workload_mbps(2)
    for port in range(c.PORTS):
        received = [frame for frame in switch.received if frame.port == port and not frame.config]
        sent = switch.counters.ports[(port + 1) % c.PORTS]["tx_frames"]
        dropped = switch.counters.ports[port]["rx_drops"]
        stored = len(switch.descriptors(port))
        assert len(received) == dropped + sent + stored
