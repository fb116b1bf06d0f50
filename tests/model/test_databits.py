# ---------------------------------------------------------------------------
# test_databits.py : data sign removes navigation data bits
# ---------------------------------------------------------------------------

from conftest import now_state, program, replica

from model import sqm_regs as regs
from model.ca_code import CODE_LENGTH
from model.sqm_model import Engine, block_sums, dump_sums

CHANNEL   = 0
CODE_STEP = 1 << 28
AMPLITUDE = 50
PERIOD    = CODE_LENGTH * 16


def integrate(periods, data):
    engine = Engine(num_lanes=1)
    program(engine, CHANNEL, prn=9, code_step=CODE_STEP)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << CHANNEL)
    engine.write_reg(regs.ADDR_INT_LEN, periods * PERIOD)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)
    for index, (i, q) in enumerate(replica(9, CODE_STEP, periods * PERIOD, AMPLITUDE, data)):
        engine.sample(i, q, mark=index == 0)
    return engine


def test_data_sign_follows_bits():
    # Bits change on code period boundaries and sum to zero, so
    # without the data sign the four periods would cancel.
    bits = (1, 1, -1, -1)
    engine = integrate(4, lambda period: bits[period])
    single = integrate(1, lambda period: 1)

    # Period 2 is added with the old sign, the others coherently
    frame = block_sums(engine.frames[0][CHANNEL])
    reference = block_sums(single.frames[0][CHANNEL])
    assert any(sum_i for sum_i, _ in reference)
    assert frame == [(2 * sum_i, 2 * sum_q) for sum_i, sum_q in reference]

    dumps = [dump_sums(packet)[0] for packet in engine.dumps[CHANNEL]]
    assert [value > 0 for value in dumps] == [True, True, False]
    assert (now_state(engine, CHANNEL)[2] >> regs.CODE_STATE_NOW_DATA_SIGN_LSB) & 1 == 1
