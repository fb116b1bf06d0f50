# ---------------------------------------------------------------------------
# test_registers.py : register file and ring command responses
# ---------------------------------------------------------------------------

from conftest import now_state, program

from model import sqm_regs as regs
from model.sqm_model import Engine


def command(op, address, data=0):
    return (op << 44) | (address << 32) | data


def test_reset_values_and_access():
    engine = Engine()
    assert engine.read_reg(regs.ADDR_ID) == regs.ID_RESET
    assert Engine(num_lanes=5).read_reg(regs.ADDR_ID) == 0x534D0214
    assert engine.read_reg(regs.ADDR_INT_LEN) == 30_000_000

    code_step = regs.channel_address(4, regs.CH_CODE_STEP)
    engine.write_reg(code_step, 0xFFFFFFFF)
    assert engine.read_reg(code_step) == 0x3FFFFFFF
    engine.write_reg(regs.ADDR_SCRATCH, 0xA5A5F00F)
    assert engine.read_reg(regs.ADDR_SCRATCH) == 0xA5A5F00F
    engine.write_reg(regs.ADDR_FRAME_COUNT, 7)
    assert engine.read_reg(regs.ADDR_FRAME_COUNT) == 0
    engine.write_reg(regs.ADDR_LOAD_NOW, 0xFFFFFFFF)
    assert engine.read_reg(regs.ADDR_LOAD_NOW) == 0
    assert engine.load_now == 0xFFFF


def test_ring_status():
    engine = Engine(num_lanes=1)
    scratch = command(regs.OP_WRITE, regs.ADDR_SCRATCH, 0x1234)
    assert engine.command(scratch) == (0x9 << 44) | (regs.ADDR_SCRATCH << 32)
    assert engine.read_reg(regs.ADDR_SCRATCH) == 0
    assert engine.command(scratch) == (0x8 << 44) | (regs.ADDR_SCRATCH << 32)
    assert engine.command(command(regs.OP_READ, regs.ADDR_SCRATCH)) == command(0x8, regs.ADDR_SCRATCH, 0x1234)
    assert engine.command(command(0x5, 0x123, 0x77)) == 0xC << 44
    assert engine.command(command(regs.OP_READ, 0x00D)) == command(0xA, 0x00D)
    assert engine.command(command(regs.OP_READ, 0x140)) == command(0xA, 0x140)
    assert engine.command(command(regs.OP_READ, 0x107)) == command(0xA, 0x107)


def test_engine_reset_keeps_configuration():
    engine = Engine(num_lanes=1)
    program(engine, 0, prn=3, chip=100, code_step=0x1000000, carr_step=99)
    engine.write_reg(regs.ADDR_LOAD_NOW, 1)
    engine.write_reg(regs.ADDR_CTRL, 3)
    engine.write_reg(regs.ADDR_INT_LEN, 50)
    for index in range(20):
        engine.sample(5, 5, tag=1, mark=index == 3)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 0x6)
    assert engine.read_reg(regs.ADDR_SAMPLE_COUNT) == 20
    assert engine.read_reg(regs.ADDR_STATUS) & regs.STATUS_INTEGRATING_MASK

    engine.write_reg(regs.ADDR_SOFT_RESET, regs.SOFT_RESET_ENGINE_MASK)
    for address in (regs.ADDR_SAMPLE_COUNT, regs.ADDR_DROP_COUNT, regs.ADDR_FRAME_COUNT,
                    regs.ADDR_LOAD_AT_EPOCH, regs.ADDR_DUMP_PENDING):
        assert engine.read_reg(address) == 0
    assert engine.read_reg(regs.ADDR_STATUS) == regs.STATUS_CLEAR_DONE_MASK | regs.STATUS_STATE_IDLE << 8
    assert now_state(engine, 0) == (0, 0, 0)
    assert engine.read_reg(regs.ADDR_CTRL) == 3
    assert engine.read_reg(regs.ADDR_INT_LEN) == 50
    assert engine.read_reg(regs.channel_address(0, regs.CH_CARR_STEP)) == 99
