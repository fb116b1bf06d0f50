# ---------------------------------------------------------------------------
# test_drops.py : drop tags keep the NCOs on time
# ---------------------------------------------------------------------------

import random

from conftest import now_state, program

from model import sqm_regs as regs
from model.sqm_model import Engine

SAMPLES = 3000
INT_LEN = 2000


def start(engine):
    for channel in range(4):
        program(engine, channel, prn=channel + 11, chip=1000 + channel,
                code_step=0x40000000 - 977 * channel, carr_step=0x1234567 * (channel + 1))
    engine.write_reg(regs.ADDR_LOAD_NOW, 0xF)
    engine.write_reg(regs.ADDR_INT_LEN, INT_LEN)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)


def test_tags_match_no_drop_case():
    reference = Engine(num_lanes=1)
    start(reference)
    expected = []
    for index in range(SAMPLES):
        reference.sample(3, -2, mark=index == 0)
        expected.append([now_state(reference, channel) for channel in range(4)])

    # Runs of up to three dropped samples become the next sample's tag
    engine = Engine(num_lanes=1)
    start(engine)
    generator = random.Random(5)
    tag = 0
    dropped = 0
    issued = 0
    previous = 0
    for index in range(SAMPLES):
        if index > 0 and tag < 3 and generator.random() < 0.3:
            tag += 1
            dropped += 1
            continue

        frames_before = len(engine.frames)
        engine.sample(3, -2, tag=tag, mark=index == 0)
        assert [now_state(engine, channel) for channel in range(4)] == expected[index]

        # Integration ends at the first sample that reaches INT_LEN periods
        if len(engine.frames) > frames_before:
            assert previous < INT_LEN - 1 <= index
        issued += 1
        previous = index
        tag = 0

    assert len(engine.frames) == 1
    assert engine.read_reg(regs.ADDR_DROP_COUNT) == dropped > 0
    assert engine.read_reg(regs.ADDR_SAMPLE_COUNT) == issued
    assert len(engine.all_dumps) == len(reference.all_dumps) > 0
