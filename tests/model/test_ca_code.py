# ---------------------------------------------------------------------------
# test_ca_code.py : C/A code chips and generator states
# ---------------------------------------------------------------------------

import pytest

from model.ca_code import CODE_LENGTH, code, code_state, g_state

# First 10 chips in octal (IS-GPS-200, Table 3-Ia)
FIRST_CHIPS = {
    1:  0o1440, 2:  0o1620, 3:  0o1710, 4:  0o1744, 5:  0o1133, 6:  0o1455, 7:  0o1131, 8:  0o1454,
    9:  0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750, 13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}


@pytest.mark.parametrize("prn", sorted(FIRST_CHIPS))
def test_first_chips(prn):
    chips = code(prn)
    assert len(chips) == CODE_LENGTH
    assert int("".join(map(str, chips[:10])), 2) == FIRST_CHIPS[prn]
    assert sum(chips) == 512


# Generator as the channel runs it
def step(g1, g2):
    g1 = ((g1 << 1) & 0x3FF) | (((g1 >> 2) ^ (g1 >> 9)) & 1)
    feedback = (g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)
    g2 = ((g2 << 1) & 0x3FF) | (feedback & 1)
    return g1, g2


@pytest.mark.parametrize("prn", [1, 7, 19, 32])
@pytest.mark.parametrize("chip", [0, 1, 2, 511, 1022])
def test_state_replays_code(prn, chip):
    chips = code(prn)
    g1, g2 = g_state(prn, chip)

    # Window at the loaded chip
    combined = g1 ^ g2
    for offset, bit in zip(range(-2, 3), range(9, 4, -1)):
        assert (combined >> bit) & 1 == chips[(chip + offset) % CODE_LENGTH]

    for count in range(CODE_LENGTH + 40):
        assert ((g1 ^ g2) >> 9) & 1 == chips[(chip - 2 + count) % CODE_LENGTH]
        g1, g2 = step(g1, g2)


# G2 delay in chips (IS-GPS-200, Table 3-Ia)
G2_DELAY = {
    1:  5,   2:  6,   3:  7,   4:  8,   5:  17,  6:  18,  7:  139, 8:  140,
    9:  141, 10: 251, 11: 252, 12: 254, 13: 255, 14: 256, 15: 257, 16: 258,
    17: 469, 18: 470, 19: 471, 20: 472, 21: 473, 22: 474, 23: 509, 24: 512,
    25: 513, 26: 514, 27: 515, 28: 516, 29: 859, 30: 860, 31: 861, 32: 862,
}


@pytest.mark.parametrize("prn", sorted(G2_DELAY))
def test_start_state_matches_delay(prn):
    g1, g2 = 0x3FF, 0x3FF
    for _ in range(CODE_LENGTH - G2_DELAY[prn]):
        g1, g2 = step(g1, g2)
    assert g_state(prn, 2) == (0x3FF, g2)


def test_code_state_packing():
    g1, g2 = g_state(5, 300)
    assert code_state(5, 300) == (300 << 20) | (g2 << 10) | g1
