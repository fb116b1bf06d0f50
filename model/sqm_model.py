# ---------------------------------------------------------------------------
# sqm_model.py : bit-exact transaction model of the engine
# ---------------------------------------------------------------------------

from . import sqm_regs as regs
from .ca_code import shift_g1, shift_g2

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

MASK32     = 0xFFFFFFFF
SUM_MAX    = 0x7FFFFFFF
SUM_MIN    = -0x80000000
LAST_CHIP  = 1022

RISE       = 0
FALL       = 1
ISO        = 2
NUM_TYPES  = 3
NUM_BINS   = 40
SLOT_WORDS = NUM_TYPES * NUM_BINS

KIND_DUMP      = 0b01
KIND_HISTOGRAM = 0b10
DUMP_WORDS     = 5
BLOCK_WORDS    = 1 + 4 * SLOT_WORDS
FLAG_BIT       = 1 << 13

COS_TABLE = (8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7)
SIN_TABLE = (0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3)

STATE_IDLE       = regs.STATUS_STATE_IDLE
STATE_INTEGRATE  = regs.STATUS_STATE_INTEGRATE
STATE_READOUT    = regs.STATUS_STATE_READOUT
STATE_WAIT_EPOCH = regs.STATUS_STATE_WAIT_EPOCH


def next_chip(chip):
    return 0 if chip >= LAST_CHIP else chip + 1


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def to_signed8(value):
    return ((value & 0xFF) ^ 0x80) - 0x80


# ---------------------------------------------------------------------------
# Binning rule
# ---------------------------------------------------------------------------

# The window holds c[n-2] in bit 4 down to c[n+2] in bit 0, and f is
# code_phase[31:28]. The result is (type, bin, flip) or None, where flip is
# c[m] for ISO and 0 otherwise.
def classify(window, f):
    before2 = (window >> 4) & 1
    before  = (window >> 3) & 1
    current = (window >> 2) & 1
    after   = (window >> 1) & 1
    after2  = window & 1
    late    = f >= 8

    if current != before and current != after:
        return ISO, 8 + f, current
    if before != before2 and before != current:
        return ISO, 24 + f, before
    if late and after != current and after != after2:
        return ISO, f - 8, after
    if late and after != current:
        return (FALL if after else RISE), f - 8, 0
    if current != before:
        return (FALL if current else RISE), 8 + f, 0
    if before != before2:
        return (FALL if before else RISE), 24 + f, 0
    return None


# Indexed by (window << 4) | f, holding (word offset in the slot, flip)
BIN_TABLE = tuple(
    None if entry is None else (entry[0] * NUM_BINS + entry[1], entry[2])
    for entry in (classify(index >> 4, index & 0xF) for index in range(512))
)


# ---------------------------------------------------------------------------
# Channel state
# ---------------------------------------------------------------------------

class Channel:
    __slots__ = ("index", "bit", "carr_phase", "carr_step", "code_phase", "code_step",
                 "g1", "g2", "chip", "prompt_i", "prompt_q", "data_sign",
                 "dump_count", "sticky", "hist_i", "hist_q", "shadow")

    def __init__(self, index):
        self.index = index
        self.bit = 1 << index
        self.shadow = [0] * 5
        self.clear()

    def clear(self):
        self.carr_phase = 0
        self.carr_step  = 0
        self.code_phase = 0
        self.code_step  = 0
        self.g1         = 0
        self.g2         = 0
        self.chip       = 0
        self.prompt_i   = 0
        self.prompt_q   = 0
        self.data_sign  = 0
        self.dump_count = 0
        self.sticky     = False
        self.hist_i     = [0] * SLOT_WORDS
        self.hist_q     = [0] * SLOT_WORDS

    # The shadows hold the state at the sample that the load refers to, which
    # comes steps sample periods before the issued one. A carry here never
    # dumps, since the sums restart anyway.
    def full_load(self, steps):
        carr_step, carr_phase, code_step, code_phase, code_state = self.shadow
        self.carr_step  = carr_step
        self.code_step  = code_step
        self.carr_phase = (carr_phase + steps * carr_step) & MASK32
        code_sum        = code_phase + steps * code_step
        self.code_phase = code_sum & MASK32
        self.g1         = code_state & 0x3FF
        self.g2         = (code_state >> 10) & 0x3FF
        self.chip       = (code_state >> 20) & 0x3FF
        if code_sum >> 32:
            self.g1   = shift_g1(self.g1)
            self.g2   = shift_g2(self.g2)
            self.chip = next_chip(self.chip)
        self.data_sign  = (code_state >> 30) & 1
        self.prompt_i   = 0
        self.prompt_q   = 0

    def code_state_now(self):
        return (self.data_sign << 30) | (self.chip << 20) | (self.g2 << 10) | self.g1


# Shadow index of each channel register
SHADOW_INDEX = {
    "CARR_STEP":  0,
    "CARR_PHASE": 1,
    "CODE_STEP":  2,
    "CODE_PHASE": 3,
    "CODE_STATE": 4,
}


def _field_mask(register):
    mask = 0
    for field in register.fields:
        mask |= field.mask
    return mask


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

class Engine:

    def __init__(self, num_lanes=4):
        self.num_lanes    = num_lanes
        self.num_channels = 4 * num_lanes
        self.channel_mask = (1 << self.num_channels) - 1
        self.channels     = [Channel(index) for index in range(self.num_channels)]

        self.global_registers  = {register.address: register for register in regs.GLOBAL_REGISTERS}
        self.channel_registers = {register.address: register for register in regs.CHANNEL_BLOCK}

        self.dumps      = [[] for _ in range(self.num_channels)]
        self.all_dumps  = []
        self.dump_log   = []
        self.frames     = []
        self.sample_index = 0
        self.reset()

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def reset(self):
        for channel in self.channels:
            channel.shadow = [0] * 5
        self.ctrl          = regs.CTRL_RESET
        self.int_len       = regs.INT_LEN_RESET
        self.scratch       = regs.SCRATCH_RESET
        self.first_command = True
        self.engine_reset()

    def engine_reset(self):
        for channel in self.channels:
            channel.clear()
        self.load_now      = 0
        self.load_steps    = 0
        self.armed         = 0
        self.pending       = 0
        self.drop_count    = 0
        self.sample_count  = 0
        self.frame_count   = 0
        self.count         = 0
        self.length        = 1
        self.state         = STATE_IDLE
        self.sample_reset()

    def sample_reset(self):
        """The FIFO and the capture logic lie outside the model, so the engine
        state is unchanged. Samples lost in the FIFO are simply never passed to
        sample()."""

    # -----------------------------------------------------------------------
    # Integration control
    # -----------------------------------------------------------------------

    def _integration_step(self, tag, mark, offset):
        if self.state == STATE_INTEGRATE:
            self.count += 1 + tag
        elif mark and self.ctrl & regs.CTRL_RUN_MASK and self.state in (STATE_IDLE, STATE_WAIT_EPOCH):
            self.state = STATE_INTEGRATE
            self.count = 1 + offset
            self.length = max(self.int_len, 1)
        else:
            return False, False
        return True, self.count >= self.length

    def frame_done(self):
        if self.state != STATE_READOUT:
            raise RuntimeError("frame_done() outside READOUT")
        self.state = STATE_WAIT_EPOCH if self.ctrl & regs.CTRL_RUN_MASK else STATE_IDLE

    def _read_frame(self):
        sequence = self.frame_count & 0xFF
        frame = []
        for channel in self.channels:
            header = (KIND_HISTOGRAM << 14) | (channel.sticky << 13) | (channel.index << 8) | sequence
            block = [header]
            for word_i, word_q in zip(channel.hist_i, channel.hist_q):
                word_i &= MASK32
                word_q &= MASK32
                block += [word_i >> 16, word_i & 0xFFFF, word_q >> 16, word_q & 0xFFFF]
            frame.append(block)
            channel.hist_i = [0] * SLOT_WORDS
            channel.hist_q = [0] * SLOT_WORDS
            channel.sticky = False
        self.frames.append(frame)
        self.frame_count = (self.frame_count + 1) & MASK32
        self.state = STATE_READOUT

    # -----------------------------------------------------------------------
    # Samples
    # -----------------------------------------------------------------------

    def sample(self, i, q, tag=0, mark=False, offset=0):
        if not 0 <= tag <= 3:
            raise ValueError(f"tag {tag} outside 0..3")
        if not 0 <= offset <= tag or (offset and not mark):
            raise ValueError(f"mark offset {offset} with tag {tag} and mark {mark}")
        i = to_signed8(i)
        q = to_signed8(q)
        steps = 1 + tag
        accumulate, last = self._integration_step(tag, mark, offset)

        # A load at a marked sample refers to the epoch's own sample, offset
        # samples back, and one at an unmarked sample to the first sample
        # after the previous issued one, tag samples back.
        load_advance = offset if mark else tag

        for channel in self.channels:
            bit = channel.bit

            # Load or advance
            if self.load_now & bit or (mark and self.armed & bit):
                channel.full_load(load_advance)
                self.load_now   &= ~bit
                self.load_steps &= ~bit
                if mark:
                    self.armed &= ~bit
            else:
                if self.load_steps & bit:
                    channel.carr_step = channel.shadow[0]
                    channel.code_step = channel.shadow[2]
                    self.load_steps &= ~bit
                channel.carr_phase = (channel.carr_phase + steps * channel.carr_step) & MASK32
                code_sum = channel.code_phase + steps * channel.code_step
                channel.code_phase = code_sum & MASK32
                if code_sum >> 32:
                    channel.g1 = shift_g1(channel.g1)
                    channel.g2 = shift_g2(channel.g2)
                    if channel.chip >= LAST_CHIP:
                        self._dump(channel)
                    channel.chip = next_chip(channel.chip)

            # Wipe-off
            phase = channel.carr_phase >> 28
            cos = COS_TABLE[phase]
            sin = SIN_TABLE[phase]
            wiped_i = i * cos + q * sin
            wiped_q = q * cos - i * sin

            # Prompt sums
            chips = channel.g1 ^ channel.g2
            if chips & 0x80:
                channel.prompt_i = (channel.prompt_i - wiped_i) & MASK32
                channel.prompt_q = (channel.prompt_q - wiped_q) & MASK32
            else:
                channel.prompt_i = (channel.prompt_i + wiped_i) & MASK32
                channel.prompt_q = (channel.prompt_q + wiped_q) & MASK32

            # Histogram update
            if not accumulate:
                continue
            entry = BIN_TABLE[((chips >> 1) & 0x1F0) | (channel.code_phase >> 28)]
            if entry is None:
                continue
            address, flip = entry
            if channel.data_sign ^ flip:
                wiped_i = -wiped_i
                wiped_q = -wiped_q
            channel.hist_i[address] = self._saturate(channel, channel.hist_i[address] + wiped_i)
            channel.hist_q[address] = self._saturate(channel, channel.hist_q[address] + wiped_q)

        self.sample_count = (self.sample_count + 1) & MASK32
        self.drop_count = min(self.drop_count + tag, MASK32)
        self.sample_index += 1
        if last:
            self._read_frame()

    @staticmethod
    def _saturate(channel, value):
        if value > SUM_MAX:
            channel.sticky = True
            return SUM_MAX
        if value < SUM_MIN:
            channel.sticky = True
            return SUM_MIN
        return value

    def _dump(self, channel):
        prompt_i = channel.prompt_i
        prompt_q = channel.prompt_q
        header = (KIND_DUMP << 14) | (channel.index << 8) | (channel.dump_count & 0xFF)
        packet = [header, prompt_i >> 16, prompt_i & 0xFFFF, prompt_q >> 16, prompt_q & 0xFFFF]
        overwrite = bool(self.pending & channel.bit)

        self.dumps[channel.index].append(packet)
        self.all_dumps.append(packet)
        self.dump_log.append((self.sample_index, channel.index, overwrite))

        channel.data_sign  = prompt_i >> 31
        channel.dump_count += 1
        channel.prompt_i   = 0
        channel.prompt_q   = 0
        if self.ctrl & regs.CTRL_DUMP_EN_MASK:
            self.pending |= channel.bit

    def dump_sent(self, channel):
        self.pending &= ~(1 << channel)

    # -----------------------------------------------------------------------
    # Register file
    # -----------------------------------------------------------------------

    def _decode(self, address):
        if address < regs.ADDR_CH_BASE:
            return self.global_registers.get(address), None
        channel, offset = divmod(address - regs.ADDR_CH_BASE, regs.CH_STRIDE)
        if channel >= self.num_channels:
            return None, None
        return self.channel_registers.get(offset), self.channels[channel]

    def is_mapped(self, address):
        return self._decode(address)[0] is not None

    def read_reg(self, address):
        register, channel = self._decode(address)
        if register is None or register.access == "wo":
            return 0
        name = register.name

        if channel is not None:
            if name in SHADOW_INDEX:
                return channel.shadow[SHADOW_INDEX[name]]
            if name == "CARR_PHASE_NOW":
                return channel.carr_phase
            if name == "CODE_PHASE_NOW":
                return channel.code_phase
            return channel.code_state_now()

        if name == "ID":
            return (regs.ID_RESET & ~regs.ID_CHANNELS_MASK) | self.num_channels
        if name == "STATUS":
            return self.status()
        return {
            "CTRL":          self.ctrl,
            "SOFT_RESET":    0,
            "INT_LEN":       self.int_len,
            "DROP_COUNT":    self.drop_count,
            "SAMPLE_COUNT":  self.sample_count,
            "FRAME_COUNT":   self.frame_count,
            "LOAD_AT_EPOCH": self.armed,
            "DUMP_PENDING":  self.pending,
            "SCRATCH":       self.scratch,
        }[name]

    def write_reg(self, address, data):
        register, channel = self._decode(address)
        if register is None or register.access == "ro":
            return
        name = register.name
        data &= MASK32

        if channel is not None:
            channel.shadow[SHADOW_INDEX[name]] = data & _field_mask(register)
            return

        if name == "CTRL":
            self.ctrl = data & _field_mask(register)
            if self.state == STATE_WAIT_EPOCH and not self.ctrl & regs.CTRL_RUN_MASK:
                self.state = STATE_IDLE
        elif name == "SOFT_RESET":
            if data & regs.SOFT_RESET_ENGINE_MASK:
                self.engine_reset()
            if data & regs.SOFT_RESET_SAMPLE_MASK:
                self.sample_reset()
        elif name == "INT_LEN":
            self.int_len = data
        elif name == "LOAD_NOW":
            self.load_now |= data & self.channel_mask
        elif name == "LOAD_AT_EPOCH":
            self.armed |= data & self.channel_mask
        elif name == "LOAD_STEPS":
            self.load_steps |= data & self.channel_mask
        elif name == "LOAD_CANCEL":
            self.armed &= ~data
        elif name == "SCRATCH":
            self.scratch = data

    def status(self):
        return ((1 << regs.STATUS_CLEAR_DONE_LSB)
                | ((self.state == STATE_INTEGRATE) << regs.STATUS_INTEGRATING_LSB)
                | ((self.state == STATE_READOUT) << regs.STATUS_READOUT_LSB)
                | ((self.drop_count != 0) << regs.STATUS_DROPPED_LSB)
                | (self.state << regs.STATUS_STATE_LSB))

    def command(self, word):
        op      = (word >> regs.RING_OP_LSB) & 0xF
        address = (word >> regs.RING_ADDR_LSB) & 0xFFF
        data    = word & MASK32
        if op & 0x8:
            raise ValueError("bit 47 set: a response, not a command")

        if self.first_command:
            self.first_command = False
            return (regs.STATUS_NOT_EXECUTED << regs.RING_STATUS_LSB) | (address << regs.RING_ADDR_LSB)
        if op not in (regs.OP_READ, regs.OP_WRITE):
            return regs.STATUS_NOOP << regs.RING_STATUS_LSB

        status = regs.STATUS_DONE if self.is_mapped(address) else regs.STATUS_UNMAPPED
        if op == regs.OP_READ:
            result = self.read_reg(address)
        else:
            self.write_reg(address, data)
            result = 0
        return (status << regs.RING_STATUS_LSB) | (address << regs.RING_ADDR_LSB) | result

    # -----------------------------------------------------------------------
    # Expected data access
    # -----------------------------------------------------------------------

    def hist_word(self, channel, type, bin):
        address = type * NUM_BINS + bin
        state = self.channels[channel]
        return state.hist_i[address], state.hist_q[address]

    @staticmethod
    def hist_address(channel, type, bin):
        return channel // 4, (channel % 4) * SLOT_WORDS + type * NUM_BINS + bin

    def prompt(self, channel):
        state = self.channels[channel]
        return to_signed32(state.prompt_i), to_signed32(state.prompt_q)

    def window(self, channel):
        state = self.channels[channel]
        return ((state.g1 ^ state.g2) >> 5) & 0x1F

    def frame_words(self):
        return self.num_channels * BLOCK_WORDS


# ---------------------------------------------------------------------------
# Packet decoding
# ---------------------------------------------------------------------------

def header_fields(header):
    return {
        "kind":     header >> 14,
        "flag":     (header >> 13) & 1,
        "channel":  (header >> 8) & 0x1F,
        "sequence": header & 0xFF,
    }


def block_sums(block):
    sums = []
    for address in range(SLOT_WORDS):
        high_i, low_i, high_q, low_q = block[1 + 4 * address: 5 + 4 * address]
        sums.append((to_signed32((high_i << 16) | low_i), to_signed32((high_q << 16) | low_q)))
    return sums


def dump_sums(packet):
    return to_signed32((packet[1] << 16) | packet[2]), to_signed32((packet[3] << 16) | packet[4])
