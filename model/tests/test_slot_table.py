"""Vote, rewrite and configuration writes to the slot table."""

from model import Switch
from model import constants as c
from model.frames import entry_record, entry_value, register_record

from .helpers import configure


def test_single_copy_disagreement_is_voted_and_rewritten():
    switch = Switch()
    good = entry_value(2000, 1000, 1, [2], 0, last=True)
    bad = entry_value(2000, 1000, 5, [7], 0, last=True)
    configure(switch, [entry_record(0, good), entry_record(0, bad, copy_mask=0b001),
                       register_record(c.CYCLE_LENGTH, 20000), register_record(c.CONTROL, 1)])
    assert switch.table[0][0] == bad
    switch.run(switch.now + c.REWRITE_DELAY)
    assert [switch.table[copy][0] for copy in range(3)] == [good, good, good]
    assert switch.counters.vote_repairs == 1
    assert switch.alarm == 1 << 8
    assert switch.alarm_pad
    switch.run(switch.cycle_of_local(3000))
    assert switch.loads[0][3]["source"] == 1


def test_configuration_write_meeting_a_rewrite_wins():
    # Copy C is made to disagree, RUN makes the engine read the entry in the
    # next cycle, and a write to copy C lands one cycle after that read,
    # before the rewrite. The write must survive.
    switch = Switch()
    old = entry_value(2000, 1000, 1, [2], 0, last=True)
    injected = entry_value(2000, 1000, 6, [3], 0, last=True)
    written = entry_value(4000, 1000, 4, [5], 0, last=True)
    configure(switch, [entry_record(0, old), register_record(c.CYCLE_LENGTH, 20000)])
    configure(switch, [entry_record(0, injected, copy_mask=0b100),
                       register_record(c.CONTROL, 1),
                       entry_record(0, written, copy_mask=0b100)])
    read_at, index, wrong = switch.reads[0]
    assert (index, wrong) == (0, 0b100)
    switch.run(switch.now + 50)
    assert [switch.table[copy][0] for copy in range(3)] == [old, old, written]
    assert switch.counters.vote_repairs == 1


def test_write_to_all_copies_meeting_a_rewrite_wins():
    switch = Switch()
    old = entry_value(2000, 1000, 1, [2], 0, last=True)
    injected = entry_value(2000, 1000, 6, [3], 0, last=True)
    written = entry_value(4000, 1000, 4, [5], 0, last=True)
    configure(switch, [entry_record(0, old), register_record(c.CYCLE_LENGTH, 20000),
                       entry_record(0, injected, copy_mask=0b010),
                       register_record(c.CONTROL, 1), entry_record(0, written)])
    switch.run(switch.now + 50)
    assert [switch.table[copy][0] for copy in range(3)] == [written] * 3


def test_rewrite_lands_when_no_write_meets_it():
    switch = Switch()
    old = entry_value(2000, 1000, 1, [2], 0, last=True)
    injected = entry_value(2000, 1000, 6, [3], 0, last=True)
    configure(switch, [entry_record(0, old), register_record(c.CYCLE_LENGTH, 20000),
                       entry_record(0, injected, copy_mask=0b010), register_record(c.CONTROL, 1)])
    read_at = switch.reads[0][0]
    switch.run(read_at + c.REWRITE_DELAY - 1)
    assert switch.table[1][0] == injected
    switch.run(read_at + c.REWRITE_DELAY)
    assert switch.table[1][0] == old


def test_entry_index_above_511_is_ignored():
    switch = Switch(table_fill=5)
    configure(switch, [entry_record(512, 99), entry_record(0xFFFF, 98)])
    assert all(value == 5 for copy in switch.table for value in copy)
