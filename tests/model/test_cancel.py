# ---------------------------------------------------------------------------
# test_cancel.py : LOAD_CANCEL against armed and pending loads
# ---------------------------------------------------------------------------

import pytest
from conftest import now_state, program

from model import sqm_regs as regs
from model.ca_code import code_state
from model.sqm_model import Engine

MASK32    = 0xFFFFFFFF
CARR_STEP = 1000
CODE_STEP = 0x2345678


def command(op, address, data=0):
    return (op << 44) | (address << 32) | data


def status(response):
    return response >> 44


def ring_write(engine, address, data):
    return status(engine.command(command(regs.OP_WRITE, address, data)))


def running_engine():
    engine = Engine(num_lanes=1)
    assert status(engine.command(command(regs.OP_READ, regs.ADDR_ID))) == regs.STATUS_NOT_EXECUTED
    for channel in range(4):
        program(engine, channel, prn=channel + 1, chip=40, code_step=CODE_STEP, carr_step=CARR_STEP)
    engine.write_reg(regs.ADDR_LOAD_NOW, 0xF)
    for _ in range(50):
        engine.sample(10, 0)
    return engine


# Shadows of an epoch load, and the running state they give at the mark
def arm(engine, channel, prn=4, chip=77):
    program(engine, channel, prn=prn, chip=chip, code_step=0x1000000, code_phase=0x50000000,
            carr_step=5, carr_phase=0x70000000)
    assert ring_write(engine, regs.ADDR_LOAD_AT_EPOCH, 1 << channel) == regs.STATUS_DONE
    return 0x70000000, 0x50000000, code_state(prn, chip)


def advanced(state):
    carr_phase, code_phase = state[:2]
    return (carr_phase + CARR_STEP) & MASK32, (code_phase + CODE_STEP) & MASK32


def armed(engine):
    return engine.read_reg(regs.ADDR_LOAD_AT_EPOCH)


# ---------------------------------------------------------------------------
# Register
# ---------------------------------------------------------------------------

def test_register_reads_zero():
    engine = running_engine()
    arm(engine, 1)
    response = engine.command(command(regs.OP_READ, regs.ADDR_LOAD_CANCEL))
    assert response == command(regs.STATUS_DONE, regs.ADDR_LOAD_CANCEL)
    assert armed(engine) == 1 << 1
    assert Engine().read_reg(regs.ADDR_ID) == 0x534D0210


# ---------------------------------------------------------------------------
# Arm and cancel
# ---------------------------------------------------------------------------

def test_arm_then_cancel_disarms():
    channel = 2
    engine = running_engine()
    shadow = arm(engine, channel)
    assert armed(engine) == 1 << channel

    assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 1 << channel) == regs.STATUS_DONE
    assert armed(engine) == 0

    before = now_state(engine, channel)
    engine.sample(1, 1, mark=True)
    after = now_state(engine, channel)
    assert after != shadow
    assert after[:2] == advanced(before)


def test_cancel_then_arm_loads():
    channel = 2
    engine = running_engine()
    assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 1 << channel) == regs.STATUS_DONE
    shadow = arm(engine, channel)
    assert armed(engine) == 1 << channel

    engine.sample(1, 1)
    assert armed(engine) == 1 << channel
    engine.sample(1, 1, mark=True)
    assert now_state(engine, channel) == shadow
    assert armed(engine) == 0


def test_mask_leaves_other_channels_armed():
    engine = running_engine()
    shadow_one = arm(engine, 1, prn=9, chip=300)
    arm(engine, 2)
    before = now_state(engine, 2)

    # Bit 3 is not armed and bit 1 is written 0
    assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 0xFFFF0000 | (1 << 2) | (1 << 3)) == regs.STATUS_DONE
    assert armed(engine) == 1 << 1

    engine.sample(1, 1, mark=True)
    assert now_state(engine, 1) == shadow_one
    assert now_state(engine, 2)[:2] == advanced(before)
    assert armed(engine) == 0


def test_cancel_of_unarmed_channels_has_no_effect():
    engines = [running_engine(), running_engine()]
    assert ring_write(engines[1], regs.ADDR_LOAD_CANCEL, 0xFFFF) == regs.STATUS_DONE

    for engine in engines:
        for index in range(20):
            engine.sample(index, -index, mark=index == 7)
    for channel in range(4):
        assert now_state(engines[0], channel) == now_state(engines[1], channel)
        assert engines[0].prompt(channel) == engines[1].prompt(channel)
    assert armed(engines[1]) == 0


# Writes fall between samples in the model, so a cancel in the cycle of the
# marked sample can only be checked here as one that follows the sample
def test_cancel_after_marked_sample_is_too_late():
    channel = 0
    engine = running_engine()
    shadow = arm(engine, channel)
    engine.sample(1, 1, mark=True)
    assert now_state(engine, channel) == shadow

    assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 1 << channel) == regs.STATUS_DONE
    assert now_state(engine, channel) == shadow
    assert armed(engine) == 0


# ---------------------------------------------------------------------------
# Other load requests
# ---------------------------------------------------------------------------

def test_now_and_step_requests_survive_cancel():
    engine = running_engine()
    program(engine, 0, prn=12, chip=500, code_step=0x800000, carr_step=77, carr_phase=0x123)
    program(engine, 1, prn=13, chip=600, code_step=0x900000, carr_step=88)
    engine.write_reg(regs.ADDR_LOAD_NOW, 1 << 0)
    engine.write_reg(regs.ADDR_LOAD_STEPS, 1 << 1)
    before = now_state(engine, 1)

    assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 0xF) == regs.STATUS_DONE
    engine.sample(1, 1)
    assert now_state(engine, 0) == (0x123, 0, code_state(12, 500))
    assert now_state(engine, 1)[:2] == ((before[0] + 88) & MASK32, (before[1] + 0x900000) & MASK32)


@pytest.mark.parametrize("cancel", [True, False])
def test_cancel_keeps_load_now_state(cancel):
    channel = 3
    engine = running_engine()
    shadow = arm(engine, channel)
    engine.write_reg(regs.ADDR_LOAD_NOW, 1 << channel)
    engine.sample(1, 1)
    assert now_state(engine, channel) == shadow
    assert armed(engine) == 1 << channel

    # New shadows that only the marked sample would copy
    later = arm(engine, channel, prn=20, chip=900)
    if cancel:
        assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 1 << channel) == regs.STATUS_DONE
    for _ in range(9):
        engine.sample(1, 1)
    engine.sample(1, 1, mark=True)

    if cancel:
        assert now_state(engine, channel) == (0x70000000 + 10 * 5, 0x50000000 + 10 * 0x1000000, shadow[2])
    else:
        assert now_state(engine, channel) == later
    assert armed(engine) == 0


# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

def test_cancel_after_sample_reset_disarms():
    engine = running_engine()
    shadow_one = arm(engine, 1, prn=9, chip=300)
    arm(engine, 2)
    engine.sample_reset()
    assert armed(engine) == (1 << 1) | (1 << 2)

    before = now_state(engine, 2)
    assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 1 << 2) == regs.STATUS_DONE
    engine.sample(1, 1, mark=True)
    assert now_state(engine, 1) == shadow_one
    assert now_state(engine, 2)[:2] == advanced(before)


def test_engine_reset_clears_armed_loads():
    engine = running_engine()
    arm(engine, 1)
    engine.write_reg(regs.ADDR_SOFT_RESET, regs.SOFT_RESET_ENGINE_MASK)
    assert armed(engine) == 0
    assert ring_write(engine, regs.ADDR_LOAD_CANCEL, 1 << 1) == regs.STATUS_DONE
    assert armed(engine) == 0


def test_first_command_after_reset_is_not_executed():
    engine = Engine(num_lanes=1)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 0x5)
    response = engine.command(command(regs.OP_WRITE, regs.ADDR_LOAD_CANCEL, 0xF))
    assert response == command(regs.STATUS_NOT_EXECUTED, regs.ADDR_LOAD_CANCEL)
    assert armed(engine) == 0x5
