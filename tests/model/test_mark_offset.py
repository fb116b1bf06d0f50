# ---------------------------------------------------------------------------
# test_mark_offset.py : loads and integrations at a moved epoch mark
# ---------------------------------------------------------------------------

import random

import pytest
from conftest import issue, now_state, program

from model import sqm_regs as regs
from model.ca_code import code_state
from model.sqm_model import Engine

MASK32 = 0xFFFFFFFF
EPOCH  = 120
LOADED = 2

CARR_STEP  = 0x1000
CARR_PHASE = 0x100
CODE_STEP  = 0x30000000
CODE_PHASE = 0xE0000000


def running_engine():
    engine = Engine(num_lanes=1)
    for channel in range(4):
        program(engine, channel, prn=channel + 1, chip=100 * channel + 40,
                code_step=0x2345678 + 0x10000 * channel, carr_step=0x01234567 * (channel + 1))
    engine.write_reg(regs.ADDR_LOAD_NOW, 0xF)
    return engine


def armed_engine():
    engine = running_engine()
    program(engine, LOADED, prn=9, chip=300, code_step=CODE_STEP, code_phase=CODE_PHASE,
            carr_step=CARR_STEP, carr_phase=CARR_PHASE)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << LOADED)
    return engine


# Dropped samples are zero, so that they add nothing to any sum of the
# engine that sees every sample
def samples(dropped, count=200, seed=11):
    generator = random.Random(seed)
    return [(0, 0) if index in dropped else (generator.randint(-90, 90), generator.randint(-90, 90))
            for index in range(count)]


def states(engine):
    return [now_state(engine, channel) + engine.prompt(channel) for channel in range(4)]


def advanced(steps):
    code_sum = CODE_PHASE + steps * CODE_STEP
    chip = 300 + (code_sum >> 32)
    return ((CARR_PHASE + steps * CARR_STEP) & MASK32, code_sum & MASK32, chip)


# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

# The marked sample is the (before + 1)-th drop of a run, so the mark moves
# to the next stored sample with offset drops - before
@pytest.mark.parametrize("drops, before", [(3, 0), (3, 1), (3, 2), (2, 1)])
def test_load_at_moved_mark(drops, before):
    dropped = set(range(EPOCH - before, EPOCH - before + drops))
    stored_at = EPOCH - before + drops
    offset = drops - before
    stream = samples(dropped)[:stored_at + 1]

    reference = armed_engine()
    issue(reference, stream, marks={EPOCH})
    engine = armed_engine()
    stored = issue(engine, stream, marks={EPOCH}, dropped=dropped)

    assert stored[-1] == (stored_at, drops, True, offset)
    carr_phase, code_phase, state = now_state(engine, LOADED)
    assert (carr_phase, code_phase, (state >> regs.CODE_STATE_NOW_CHIP_LSB) & 0x3FF) == advanced(offset)
    assert engine.read_reg(regs.ADDR_LOAD_AT_EPOCH) == 0
    assert states(engine) == states(reference)


# The drops came before the epoch, so the load takes the shadows as they are
# while the other channels bridge the drops
@pytest.mark.parametrize("drops", [1, 3])
def test_load_at_marked_sample_with_tag(drops):
    dropped = set(range(EPOCH - drops, EPOCH))
    stream = samples(dropped)[:EPOCH + 1]

    reference = armed_engine()
    issue(reference, stream, marks={EPOCH})
    engine = armed_engine()
    issue(engine, stream[:EPOCH - drops])
    neighbour = now_state(engine, 1)[0]
    stored = issue(engine, stream[EPOCH - drops:], marks={EPOCH}, dropped=dropped, first=EPOCH - drops)

    assert stored[-1] == (EPOCH, drops, True, 0)
    assert now_state(engine, LOADED) == (CARR_PHASE, CODE_PHASE, code_state(9, 300))
    assert now_state(engine, 1)[0] == (neighbour + (1 + drops) * 2 * 0x01234567) & MASK32
    assert states(engine) == states(reference)


# An unmarked load refers to the first sample after the previous issued one
@pytest.mark.parametrize("drops", [1, 2, 3])
def test_load_now_at_tagged_sample(drops):
    first_drop = 80
    dropped = set(range(first_drop, first_drop + drops))
    stream = samples(dropped)

    engines = []
    for drop_set in (set(), dropped):
        engine = running_engine()
        issue(engine, stream[:first_drop])
        program(engine, LOADED, prn=9, chip=300, code_step=CODE_STEP, code_phase=CODE_PHASE,
                carr_step=CARR_STEP, carr_phase=CARR_PHASE)
        engine.write_reg(regs.ADDR_LOAD_NOW, 1 << LOADED)
        stored = issue(engine, stream[first_drop:first_drop + drops + 1], dropped=drop_set, first=first_drop)
        engines.append(engine)

    reference, engine = engines
    assert stored == [(first_drop + drops, drops, False, 0)]
    carr_phase, code_phase, state = now_state(engine, LOADED)
    assert (carr_phase, code_phase, (state >> regs.CODE_STATE_NOW_CHIP_LSB) & 0x3FF) == advanced(drops)
    assert states(engine) == states(reference)


# A second epoch before the first mark is stored merges with it
@pytest.mark.parametrize("second", [EPOCH + 1, EPOCH + 2])
def test_merged_marks_count_from_first(second):
    dropped = {EPOCH - 1, EPOCH, EPOCH + 1}
    stream = samples(dropped)[:EPOCH + 3]

    reference = armed_engine()
    issue(reference, stream, marks={EPOCH})
    engine = armed_engine()
    stored = issue(engine, stream, marks={EPOCH, second}, dropped=dropped)

    assert stored[-1] == (EPOCH + 2, 3, True, 2)
    assert states(engine) == states(reference)


# ---------------------------------------------------------------------------
# Integration
# ---------------------------------------------------------------------------

INT_LEN = 50


def integrating_engine():
    engine = running_engine()
    engine.write_reg(regs.ADDR_INT_LEN, INT_LEN)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)
    return engine


# The first sample counts 1 + offset, so the integration ends at the same
# stream entry as without drops, offset issued samples sooner
@pytest.mark.parametrize("drops, before", [(3, 1), (3, 2), (2, 0)])
def test_integration_at_moved_mark(drops, before):
    dropped = set(range(EPOCH - before, EPOCH - before + drops))
    stored_at = EPOCH - before + drops
    offset = drops - before
    last = EPOCH + INT_LEN - 1
    stream = samples(dropped)

    engine = integrating_engine()
    stored = issue(engine, stream[:last], marks={EPOCH}, dropped=dropped)
    assert engine.frames == []
    stored += issue(engine, stream[last:last + 1], first=last)
    assert len(engine.frames) == 1

    first = [index for index, _, mark, _ in stored if mark]
    assert first == [stored_at]
    assert sum(1 for index, *_ in stored if stored_at <= index <= last) == INT_LEN - offset

    reference = integrating_engine()
    issue(reference, stream[:last + 1], marks={EPOCH})
    assert any(any(block[1:]) for block in reference.frames[0])
    assert engine.frames == reference.frames
