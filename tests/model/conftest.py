# ---------------------------------------------------------------------------
# conftest.py : stimulus and register access for model tests
# ---------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import sqm_regs as regs
from model.ca_code import CODE_LENGTH, code, code_state


def program(engine, channel, prn, chip=0, code_step=0, code_phase=0, carr_step=0, carr_phase=0):
    base = regs.channel_address(channel, 0)
    engine.write_reg(base + regs.CH_CARR_STEP, carr_step)
    engine.write_reg(base + regs.CH_CARR_PHASE, carr_phase)
    engine.write_reg(base + regs.CH_CODE_STEP, code_step)
    engine.write_reg(base + regs.CH_CODE_PHASE, code_phase)
    engine.write_reg(base + regs.CH_CODE_STATE, code_state(prn, chip))


def now_state(engine, channel):
    base = regs.channel_address(channel, 0)
    return (engine.read_reg(base + regs.CH_CARR_PHASE_NOW),
            engine.read_reg(base + regs.CH_CODE_PHASE_NOW),
            engine.read_reg(base + regs.CH_CODE_STATE_NOW))


# Signal equal to the replica of a channel loaded at chip 0, phase 0
#
# Sample k sits k code steps after the load sample. data(period) gives the
# navigation data sign (+1 or -1) of each code period.
def replica(prn, code_step, count, amplitude, data=lambda period: 1):
    chips = code(prn)
    for index in range(count):
        position = (index * code_step) >> 32
        period, chip = divmod(position, CODE_LENGTH)
        value = amplitude * (1 - 2 * chips[chip]) * data(period)
        yield value, 0


# Sample port in front of the engine
#
# A dropped sample adds to the tag of the next stored one. A dropped mark
# moves on with an offset that counts the drops from the marked sample on,
# and a later mark merges with it. Indices count from first, and the result
# holds (index, tag, mark, offset) of every stored sample.
def issue(engine, samples, marks=(), dropped=(), first=0):
    stored = []
    tag = 0
    offset = None
    for index, (i, q) in enumerate(samples, first):
        if offset is None and index in marks:
            offset = 0
        if index in dropped:
            tag = min(3, tag + 1)
            if offset is not None:
                offset = min(3, offset + 1)
            continue
        mark = offset is not None
        engine.sample(i, q, tag=tag, mark=mark, offset=offset or 0)
        stored.append((index, tag, mark, offset or 0))
        tag = 0
        offset = None
    return stored
