# ---------------------------------------------------------------------------
# test_loads.py : full, step-only and epoch-armed loads
# ---------------------------------------------------------------------------

import pytest
from conftest import now_state, program

from model import sqm_regs as regs
from model.ca_code import CODE_LENGTH, code, code_state
from model.sqm_model import NUM_BINS, Engine, block_sums, classify

MASK32 = 0xFFFFFFFF


def running_engine():
    engine = Engine(num_lanes=1)
    for channel in range(4):
        program(engine, channel, prn=channel + 1, chip=40, code_step=0x2345678, carr_step=1000)
    engine.write_reg(regs.ADDR_LOAD_NOW, 0xF)
    for _ in range(300):
        engine.sample(10, 0)
    return engine


def test_step_load_keeps_phases():
    channel = 1
    engine = running_engine()
    carr_phase, code_phase, state = now_state(engine, channel)
    prompt_before = engine.prompt(channel)[0]
    assert prompt_before != 0

    # Phase and code state shadows must be ignored
    program(engine, channel, prn=20, chip=700, code_step=0x3456789, carr_step=2000,
            code_phase=0x12345678, carr_phase=0x9ABCDEF0)
    engine.write_reg(regs.ADDR_LOAD_STEPS, 1 << channel)
    engine.sample(10, 0)

    code_sum = code_phase + 0x3456789
    assert code_sum >> 32 == 0
    assert now_state(engine, channel) == ((carr_phase + 2000) & MASK32, code_sum, state)
    chip_value = (engine.window(channel) >> 2) & 1
    assert engine.prompt(channel)[0] == prompt_before + (-80 if chip_value else 80)

    # Steps stay, chips keep counting
    for _ in range(100):
        engine.sample(10, 0)
    chip_after = (now_state(engine, channel)[2] >> regs.CODE_STATE_NOW_CHIP_LSB) & 0x3FF
    assert chip_after == ((state >> 20) & 0x3FF) + (code_sum + 100 * 0x3456789) // (1 << 32)


CASES = [(7, 0, 3), (7, 1, 12), (7, 6, 13), (7, 9, 2), (7, 11, 2), (7, 17, 13), (7, 1022, 9), (31, 500, 0)]


@pytest.mark.parametrize("prn, chip, f", CASES)
def test_full_load_window_at_first_sample(prn, chip, f):
    channel = 3
    engine = running_engine()
    program(engine, channel, prn, chip=chip, code_step=0x100000, code_phase=f << 28)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << channel)
    engine.write_reg(regs.ADDR_INT_LEN, 1)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)
    engine.sample(50, 0, mark=True)

    chips = code(prn)
    window = 0
    for offset in range(-2, 3):
        window = (window << 1) | chips[(chip + offset) % CODE_LENGTH]
    assert engine.window(channel) == window

    # Exactly the predicted bin, with data sign +1
    expected = [(0, 0)] * (3 * NUM_BINS)
    entry = classify(window, f)
    if entry is not None:
        type, bin, flip = entry
        value = -400 if flip else 400
        expected[type * NUM_BINS + bin] = (value, 0)
    assert block_sums(engine.frames[0][channel]) == expected
    assert engine.prompt(channel) == (-400 if chips[chip] else 400, 0)


def test_armed_load_waits_for_mark():
    channel = 2
    engine = running_engine()
    program(engine, channel, prn=4, chip=77, code_step=0x1000000, code_phase=0x50000000,
            carr_step=5, carr_phase=0x70000000)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << channel)
    shadow = (0x70000000, 0x50000000, code_state(4, 77))

    for _ in range(20):
        engine.sample(1, 1)
        assert now_state(engine, channel) != shadow
        assert engine.read_reg(regs.ADDR_LOAD_AT_EPOCH) == 1 << channel

    neighbour = now_state(engine, 1)[0]
    engine.sample(1, 1, mark=True)
    assert now_state(engine, channel) == shadow
    assert engine.read_reg(regs.ADDR_LOAD_AT_EPOCH) == 0
    assert now_state(engine, 1)[0] == neighbour + 1000

    engine.sample(1, 1, mark=True)
    assert now_state(engine, channel)[1] == 0x51000000


def test_full_load_consumes_step_load():
    channel = 0
    engine = running_engine()
    program(engine, channel, prn=5, chip=3, code_step=0x200000, carr_step=300)
    engine.write_reg(regs.ADDR_LOAD_STEPS, 1 << channel)
    engine.write_reg(regs.ADDR_LOAD_NOW, 1 << channel)
    engine.sample(0, 0)

    program(engine, channel, prn=5, chip=3, code_step=0x400000, carr_step=600)
    engine.sample(0, 0)
    assert now_state(engine, channel)[:2] == (300, 0x200000)


def test_load_at_moved_mark_refers_to_epoch_sample():
    channel = 2
    engine = running_engine()
    program(engine, channel, prn=9, chip=1022, code_step=0x30000000,
            code_phase=0xF0000000, carr_step=0x1000, carr_phase=0x100)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << channel)

    # The marked sample was the first of two drops, so the mark moves on
    # with offset 2 beside the tag of 2
    engine.sample(10, 0, tag=2, mark=True, offset=2)
    carr_phase, code_phase, state = now_state(engine, channel)
    assert carr_phase == 0x100 + 2 * 0x1000
    assert code_phase == (0xF0000000 + 2 * 0x30000000) & MASK32
    assert (state >> regs.CODE_STATE_NOW_CHIP_LSB) & 0x3FF == 0
    assert engine.dumps[channel] == []


def test_load_at_marked_sample_with_tag_is_unadvanced():
    channel = 2
    engine = running_engine()
    program(engine, channel, prn=9, chip=1022, code_step=0x30000000,
            code_phase=0xF0000000, carr_step=0x1000, carr_phase=0x100)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << channel)

    # The two drops came before the epoch, and the marked sample was stored
    engine.sample(10, 0, tag=2, mark=True)
    assert now_state(engine, channel) == (0x100, 0xF0000000, code_state(9, 1022))


@pytest.mark.parametrize("tag, offset, mark", [(0, 1, True), (1, 2, True), (1, 1, False), (4, 0, False)])
def test_offset_outside_rule_is_refused(tag, offset, mark):
    engine = Engine(num_lanes=1)
    with pytest.raises(ValueError):
        engine.sample(0, 0, tag=tag, mark=mark, offset=offset)


def test_load_takes_data_sign():
    channel = 0
    engine = running_engine()
    program(engine, channel, prn=4, chip=10, code_step=0x100000)
    base = regs.channel_address(channel, 0)
    state = engine.read_reg(base + regs.CH_CODE_STATE)
    engine.write_reg(base + regs.CH_CODE_STATE, state | (1 << regs.CODE_STATE_DATA_SIGN_LSB))
    engine.write_reg(regs.ADDR_LOAD_NOW, 1 << channel)
    engine.sample(10, 0)
    assert now_state(engine, channel)[2] >> 30 & 1 == 1


def test_chip_index_above_last_wraps_with_dump():
    channel = 1
    engine = running_engine()
    program(engine, channel, prn=3, chip=1023, code_step=0x3FFFFFFF, code_phase=0xC0000001)
    engine.write_reg(regs.ADDR_LOAD_NOW, 1 << channel)
    engine.sample(10, 0)
    engine.sample(10, 0)
    assert (now_state(engine, channel)[2] >> regs.CODE_STATE_NOW_CHIP_LSB) & 0x3FF == 0
    assert len(engine.dumps[channel]) == 1
