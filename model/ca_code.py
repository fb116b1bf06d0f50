# ---------------------------------------------------------------------------
# ca_code.py : GPS L1 C/A code and generator states
# ---------------------------------------------------------------------------

CODE_LENGTH = 1023
NUM_PRNS    = 32

# G2 phase-selector taps (IS-GPS-200, Table 3-Ia)
G2_TAPS = {
    1:  (2, 6),   2:  (3, 7),   3:  (4, 8),   4:  (5, 9),
    5:  (1, 9),   6:  (2, 10),  7:  (1, 8),   8:  (2, 9),
    9:  (3, 10),  10: (2, 3),   11: (3, 4),   12: (5, 6),
    13: (6, 7),   14: (7, 8),   15: (8, 9),   16: (9, 10),
    17: (1, 4),   18: (2, 5),   19: (3, 6),   20: (4, 7),
    21: (5, 8),   22: (6, 9),   23: (1, 3),   24: (4, 6),
    25: (5, 7),   26: (6, 8),   27: (7, 9),   28: (8, 10),
    29: (1, 6),   30: (2, 7),   31: (3, 8),   32: (4, 9),
}


def shift_g1(g1):
    return ((g1 << 1) & 0x3FF) | (((g1 >> 2) ^ (g1 >> 9)) & 1)


def shift_g2(g2):
    feedback = (g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)
    return ((g2 << 1) & 0x3FF) | (feedback & 1)


def _stage(register, stage):
    return (register >> (stage - 1)) & 1


def _sequences(prn):
    tap_a, tap_b = G2_TAPS[prn]
    g1 = 0x3FF
    g2 = 0x3FF
    g1_out = []
    g2_out = []
    for _ in range(CODE_LENGTH):
        g1_out.append(_stage(g1, 10))
        g2_out.append(_stage(g2, tap_a) ^ _stage(g2, tap_b))
        g1 = shift_g1(g1)
        g2 = shift_g2(g2)
    return g1_out, g2_out


_CACHE = {}


def _cached(prn):
    if prn not in _CACHE:
        if prn not in G2_TAPS:
            raise ValueError(f"PRN {prn} outside 1..{NUM_PRNS}")
        g1_out, g2_out = _sequences(prn)
        chips = tuple(a ^ b for a, b in zip(g1_out, g2_out))
        _CACHE[prn] = (chips, g1_out, g2_out)
    return _CACHE[prn]


def code(prn):
    return list(_cached(prn)[0])


# Register state from ten coming outputs
#
# Both registers shift stage k into stage k+1 and put out stage 10, so stage j
# holds the output that appears 10-j chips later. The delayed G2 sequence obeys
# the same recurrence as G2, which lets the G2 register run as a plain LFSR.
def _register_at(sequence, start):
    value = 0
    for stage in range(1, 11):
        value |= sequence[(start + 10 - stage) % CODE_LENGTH] << (stage - 1)
    return value


def g_state(prn, chip):
    _, g1_out, g2_out = _cached(prn)
    start = (chip - 2) % CODE_LENGTH
    return _register_at(g1_out, start), _register_at(g2_out, start)


def code_state(prn, chip):
    g1, g2 = g_state(prn, chip)
    return (chip << 20) | (g2 << 10) | g1
