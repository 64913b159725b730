"""Schedule cycles, local time, the due rule and guardians."""

from model import Switch
from model import constants as c
from model.frames import entry_record, entry_value, register_record, time_load_value

from .helpers import configure, send, sent, start_schedule

TOP = 1 << 32


def local_of(switch, at):
    return switch.local_time(at)


def test_first_cycle_starts_at_the_loaded_cycle_start():
    switch = Switch()
    start_schedule(switch, [(500, 1000, 1, [2], 0)], 20000, time_load=(0, 1000))
    switch.run(switch.now + 5000)
    (start_at, start_value), = switch.cycle_starts
    assert start_value == 1000
    assert local_of(switch, start_at) == 1000
    load_at, index, open_time, _ = switch.loads[0]
    assert (index, open_time, local_of(switch, load_at)) == (0, 1500, 1500)


def test_cycle_starts_follow_cycle_length_and_run_again_changes_nothing():
    switch = Switch()
    start_schedule(switch, [(500, 1000, 1, [2], 0)], 20000)
    configure(switch, [register_record(c.CONTROL, 1)], port=2)
    switch.run(switch.cycle_of_local(65000))
    assert [value for _, value in switch.cycle_starts] == [0, 20000, 40000, 60000]
    # RUN is applied one cycle after the time load, when cycle start 0 is already due
    assert [local_of(switch, at) for at, _ in switch.cycle_starts] == [1, 20000, 40000, 60000]


def test_cycle_length_written_while_running_changes_the_cycle_in_progress():
    switch = Switch()
    start_schedule(switch, [(500, 1000, 1, [2], 0)], 20000)
    configure(switch, [register_record(c.CYCLE_LENGTH, 30000)], port=2, at=switch.cycle_of_local(5000))
    switch.run(switch.cycle_of_local(65000))
    assert [value for _, value in switch.cycle_starts] == [0, 30000, 60000]


def test_window_across_the_wrap_opens_and_closes():
    # Open at 2^32 - 256 for 700 cycles, so the window closes at local time 444.
    switch = Switch()
    entries = [(744, 700, 1, [2], 1), (2000, 500, 1, [3], 1)]
    start_schedule(switch, entries, 100000, time_load=(TOP - 3000, TOP - 1000))
    switch.run(switch.cycle_of_local(TOP - 257))
    assert not switch.guardian_open(2)
    for value, expected in ((TOP - 256, True), (TOP - 1, True), (0, True), (443, True), (444, False)):
        switch.run(switch.cycle_of_local(value))
        assert switch.guardian_open(2) == expected, value
    assert switch.tx_allowed(2, switch.cycle_of_local(435)) is False

    # The second entry is due at local time 1000, not before the wrap
    switch.run(switch.cycle_of_local(1500))
    load_at, index, open_time, _ = switch.loads[1]
    assert (index, open_time, local_of(switch, load_at)) == (1, 1000, 1000)


def test_frame_sent_in_a_window_across_the_wrap():
    switch = Switch()
    start_schedule(switch, [(744, 1000, 1, [2], 1)], 100000, time_load=(TOP - 3000, TOP - 1000))
    frame = send(switch, 1, switch.now + 10, length=64, frame_id=1)
    switch.run(switch.cycle_of_local(2000))
    (record,) = sent(switch, 2)
    assert record.frame == frame
    assert record.local_start == TOP - 256 + 1 + c.START_LATENCY


def test_old_window_does_not_reopen_after_a_time_load():
    switch = Switch()
    entries = [(744, 700, 1, [2], 1)]
    start_schedule(switch, entries, 100000, time_load=(TOP - 3000, TOP - 1000))
    switch.run(switch.cycle_of_local(1000))
    guardian = switch.guardians[2]
    assert not switch.guardian_open(2)

    # Load local time back to the middle of the old window at the cycle start
    value = time_load_value(TOP - 200, TOP - 100)
    configure(switch, [register_record(c.TIME_LOAD, value)], port=3)
    switch.run(switch.cycle_of_local(99000) + 2)
    assert local_of(switch, switch.now) == TOP - 198
    assert ((switch.local_time() - guardian.open) & c.TIME_MASK) < guardian.length
    assert not switch.guardian_open(2)
    assert not switch.tx_allowed(2)


def test_old_window_does_not_reopen_when_local_time_wraps():
    # Port 2 is loaded once, in the first cycle. 2^32 cycles later the modular
    # compare alone would match again, the cleared valid bit keeps it shut.
    switch = Switch()
    entries = [(1000, 700, 1, [2], 1), (5000, 700, 1, [4], 1)]
    start_schedule(switch, entries, (1 << 31) - 1)
    switch.run(switch.cycle_of_local(1200))
    assert switch.guardian_open(2)
    guardian = switch.guardians[2]
    configure(switch, [entry_record(0, entry_value(1000, 700, 1, [3], 1))], port=3,
              at=switch.cycle_of_local(2000))
    switch.run(switch.cycle_of_local(1100))
    assert switch.guardians[2] is guardian
    assert ((switch.local_time() - guardian.open) & c.TIME_MASK) < guardian.length
    assert not switch.guardian_open(2)
    assert not switch.tx_allowed(2)
    assert len(switch.cycle_starts) >= 3


def test_time_load_while_running_takes_effect_at_the_cycle_start():
    # Local time is near 1.3e9. Applying the load at once would leave the
    # engine waiting 1.3e9 cycles (11 s) for its cycle end. Held for the cycle
    # start, the next cycle starts 1000 cycles after the load.
    switch = Switch()
    base = 1_300_000_000
    start_schedule(switch, [(1000, 2000, 1, [2], 0)], 20000, time_load=(base - 500, base))
    configure(switch, [register_record(c.TIME_LOAD, time_load_value(0, 1000))], port=3,
              at=switch.cycle_of_local(base + 5000))
    assert switch.engine.pending_load == (0, 1000)
    cycle_end = switch.cycle_of_local(base + 20000)
    switch.run(cycle_end + 2)
    assert switch.local_time() == 2
    switch.run(switch.now + 40000)
    starts = switch.cycle_starts
    assert [value for _, value in starts] == [base, 1000, 21000]
    assert starts[1][0] - cycle_end == 1000
    assert starts[2][0] - starts[1][0] == 20000
    loads_after = [local_of(switch, at) for at, _, _, _ in switch.loads if at > cycle_end]
    assert loads_after[:2] == [2000, 22000]


def test_a_second_time_load_replaces_the_held_one():
    switch = Switch()
    start_schedule(switch, [(1000, 2000, 1, [2], 0)], 20000)
    configure(switch, [register_record(c.TIME_LOAD, time_load_value(10, 100)),
                       register_record(c.TIME_LOAD, time_load_value(50, 700))], port=3)
    cycle_end = switch.cycle_of_local(20000)
    switch.run(cycle_end + 1000)
    assert switch.cycle_starts[-1][1] == 700
    assert switch.cycle_starts[-1][0] == cycle_end + 650


def test_entries_already_due_load_one_per_cycle_at_most():
    switch = Switch()
    entries = [(0, 100, 1, [2], 0), (0, 100, 1, [3], 0), (0, 100, 1, [4], 0)]
    start_schedule(switch, entries, 20000)
    switch.run(switch.now + 100)
    times = [at for at, _, _, _ in switch.loads]
    assert len(times) == 3
    assert all(later > earlier for earlier, later in zip(times, times[1:]))


def test_stop_closes_every_guardian_and_loads_nothing_more():
    switch = Switch()
    start_schedule(switch, [(1000, 5000, 1, [2], 0)], 20000)
    switch.run(switch.cycle_of_local(2000))
    assert switch.guardian_open(2)
    configure(switch, [register_record(c.CONTROL, 0)], port=3)
    assert not switch.guardian_open(2)
    loads = len(switch.loads)
    switch.run(switch.now + 100000)
    assert len(switch.loads) == loads
