# ---------------------------------------------------------------------------
# test_readout_format.py : histogram frames and dump packets
# ---------------------------------------------------------------------------

from conftest import program

from model import sqm_regs as regs
from model.sqm_model import (BLOCK_WORDS, DUMP_WORDS, FALL, FLAG_BIT, ISO, NUM_BINS, Engine,
                             dump_sums, header_fields)

STATE_SHIFT = regs.STATUS_STATE_LSB


def test_frame_layout_and_states():
    engine = Engine()
    assert engine.read_reg(regs.ADDR_STATUS) >> STATE_SHIFT == regs.STATUS_STATE_IDLE
    engine.channels[5].hist_i[FALL * NUM_BINS + 17] = -2
    engine.channels[5].hist_q[FALL * NUM_BINS + 17] = 0x12345678
    engine.channels[15].hist_q[ISO * NUM_BINS + 39] = -0x7FFF0000
    engine.write_reg(regs.ADDR_INT_LEN, 0)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)

    # Zero samples leave the poked words as they are
    engine.sample(0, 0)
    assert engine.frames == []
    engine.sample(0, 0, mark=True)
    frame = engine.frames[0]
    assert sum(len(block) for block in frame) == 16 * 481 == engine.frame_words()
    for channel, block in enumerate(frame):
        assert len(block) == BLOCK_WORDS
        assert header_fields(block[0]) == {"kind": 2, "flag": 0, "channel": channel, "sequence": 0}
        assert block[0] == 0x8000 | channel << 8

    offset = 1 + 4 * (FALL * NUM_BINS + 17)
    assert frame[5][offset:offset + 4] == [0xFFFF, 0xFFFE, 0x1234, 0x5678]
    offset = 1 + 4 * (ISO * NUM_BINS + 39)
    assert frame[15][offset:offset + 4] == [0, 0, 0x8001, 0x0000]
    assert sum(map(any, (block[1:] for block in frame))) == 2

    # Frame is cleared, READOUT holds until the frame is done
    assert engine.hist_word(5, FALL, 17) == (0, 0)
    assert engine.read_reg(regs.ADDR_FRAME_COUNT) == 1
    assert engine.read_reg(regs.ADDR_STATUS) == (regs.STATUS_CLEAR_DONE_MASK | regs.STATUS_READOUT_MASK
                                                 | regs.STATUS_STATE_READOUT << STATE_SHIFT)
    program(engine, 3, prn=2, chip=9)
    engine.write_reg(regs.ADDR_LOAD_AT_EPOCH, 1 << 3)
    engine.sample(0, 0, mark=True)
    assert len(engine.frames) == 1
    assert engine.read_reg(regs.ADDR_LOAD_AT_EPOCH) == 0

    engine.frame_done()
    assert engine.read_reg(regs.ADDR_STATUS) >> STATE_SHIFT == regs.STATUS_STATE_WAIT_EPOCH
    engine.sample(0, 0, mark=True)
    assert header_fields(engine.frames[1][7][0])["sequence"] == 1
    engine.write_reg(regs.ADDR_CTRL, 0)
    engine.frame_done()
    assert engine.read_reg(regs.ADDR_STATUS) >> STATE_SHIFT == regs.STATUS_STATE_IDLE
    engine.sample(0, 0, mark=True)
    assert len(engine.frames) == 2


def test_dump_packets():
    engine = Engine(num_lanes=1)
    channel = 3
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_DUMP_EN_MASK)
    program(engine, channel, prn=6, chip=1022, code_step=0x3FFFFFFF, code_phase=0xC0000000)
    engine.write_reg(regs.ADDR_LOAD_NOW, 1 << channel)

    # Load sample and one more stay in chip 1022, the third wraps
    engine.sample(20, -3)
    engine.sample(-7, 5)
    prompt = engine.prompt(channel)
    assert prompt != (0, 0) and engine.all_dumps == []
    engine.sample(1, 1)
    packet = engine.dumps[channel][0]
    assert engine.all_dumps == [packet] and len(packet) == DUMP_WORDS
    assert header_fields(packet[0]) == {"kind": 1, "flag": 0, "channel": channel, "sequence": 0}
    assert dump_sums(packet) == prompt
    assert engine.read_reg(regs.ADDR_DUMP_PENDING) == 1 << channel
    assert engine.dump_log == [(2, channel, False)]
    data_sign = (engine.read_reg(regs.channel_address(channel, regs.CH_CODE_STATE_NOW)) >> 30) & 1
    assert data_sign == (prompt[0] < 0)

    # A dump over a pending one is marked, one after dump_sent() is not
    for _ in range(2):
        while len(engine.dumps[channel]) < 2:
            engine.sample(1, 1)
        engine.dump_sent(channel)
        while len(engine.dumps[channel]) < 3:
            engine.sample(1, 1)
    assert [entry[2] for entry in engine.dump_log] == [False, True, False]
    assert [header_fields(packet[0])["sequence"] for packet in engine.dumps[channel]] == [0, 1, 2]
    assert all(packet[0] & FLAG_BIT == 0 for packet in engine.all_dumps)


def test_no_pending_dump_without_dump_enable():
    engine = Engine(num_lanes=1)
    program(engine, 0, prn=6, chip=1022, code_step=0x3FFFFFFF, code_phase=0xC0000000)
    engine.write_reg(regs.ADDR_LOAD_NOW, 1)
    for _ in range(3):
        engine.sample(1, 1)
    assert len(engine.dumps[0]) == 1
    assert engine.read_reg(regs.ADDR_DUMP_PENDING) == 0


def test_integration_length_taken_at_start():
    engine = Engine(num_lanes=1)
    engine.write_reg(regs.ADDR_INT_LEN, 100)
    engine.write_reg(regs.ADDR_CTRL, regs.CTRL_RUN_MASK)
    engine.sample(1, 1, mark=True)
    for _ in range(10):
        engine.sample(1, 1)
    engine.write_reg(regs.ADDR_INT_LEN, 5)
    for _ in range(88):
        engine.sample(1, 1)
    assert engine.frames == []
    engine.sample(1, 1)
    assert len(engine.frames) == 1
