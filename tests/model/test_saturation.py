# ---------------------------------------------------------------------------
# test_saturation.py : saturating bin sums and the sticky flag
# ---------------------------------------------------------------------------

from conftest import program

from model import sqm_regs as regs
from model.sqm_model import NUM_BINS, SUM_MAX, SUM_MIN, Engine, block_sums, classify, header_fields


def test_sums_clamp_and_flag_once():
    engine = Engine(num_lanes=1)
    for channel in range(4):
        program(engine, channel, prn=1, chip=5)
    engine.write_reg(regs.ADDR_LOAD_NOW, 0xF)
    engine.write_reg(regs.ADDR_INT_LEN, 3)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)
    engine.sample(0, 0)

    # Code step 0 keeps every sample in one bin, I rising and Q falling
    type, bin, flip = classify(engine.window(0), 0)
    address = type * NUM_BINS + bin
    level = -100 if flip else 100
    engine.channels[1].hist_i[address] = SUM_MAX - 1000
    engine.channels[2].hist_q[address] = SUM_MIN + 1000

    for _ in range(3):
        engine.sample(level, -level, mark=True)
    frame = engine.frames[0]
    assert [header_fields(block[0])["flag"] for block in frame] == [0, 1, 1, 0]
    assert block_sums(frame[0])[address] == (2400, -2400)
    assert block_sums(frame[1])[address] == (SUM_MAX, -2400)
    assert block_sums(frame[2])[address] == (2400, SUM_MIN)

    # Next frame starts from zero with the flags cleared
    engine.frame_done()
    for _ in range(3):
        engine.sample(level, -level, mark=True)
    frame = engine.frames[1]
    assert [header_fields(block[0])["flag"] for block in frame] == [0, 0, 0, 0]
    assert block_sums(frame[1])[address] == (2400, -2400)
