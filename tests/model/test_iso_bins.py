# ---------------------------------------------------------------------------
# test_iso_bins.py : chip shape of a clean replica in all bins
# ---------------------------------------------------------------------------

from conftest import program, replica

from model import sqm_regs as regs
from model.ca_code import CODE_LENGTH
from model.gen_bin_counts import bin_counts
from model.sqm_model import FALL, ISO, NUM_BINS, RISE, Engine, block_sums

CHANNEL         = 2
SAMPLES_PER_BIN = 4
CODE_STEP       = (1 << 28) // SAMPLES_PER_BIN
AMPLITUDE       = 100
PERIOD          = CODE_LENGTH * 16 * SAMPLES_PER_BIN

# Sign per half-chip segment (bins 0-7 lie before the transition)
EXPECTED_SIGNS = {
    RISE: (-1, 1, 1, 1, 1),
    FALL: (1, -1, -1, -1, -1),
    ISO:  (-1, 1, 1, -1, -1),
}


def test_one_period_fills_every_bin():
    engine = Engine(num_lanes=1)
    program(engine, CHANNEL, prn=1, code_step=CODE_STEP)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << CHANNEL)
    engine.write_reg(regs.ADDR_INT_LEN, PERIOD)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)

    for index, (i, q) in enumerate(replica(1, CODE_STEP, PERIOD, AMPLITUDE)):
        engine.sample(i, q, mark=index == 0)
    assert len(engine.frames) == 1

    sums = block_sums(engine.frames[0][CHANNEL])
    counts = bin_counts(1)
    for type, signs in EXPECTED_SIGNS.items():
        for bin in range(NUM_BINS):
            segment = bin // 8
            sum_i, sum_q = sums[type * NUM_BINS + bin]
            expected = signs[segment] * 8 * AMPLITUDE * SAMPLES_PER_BIN * counts[type][segment]
            assert expected != 0
            assert (sum_i, sum_q) == (expected, 0), (type, bin)
