import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import omm_ref as ref


# level 1 by hand: u + v = 0x8000 at u = v = 0x4000 carries into bit 15
@pytest.mark.parametrize("u, v, index", [
    (0x0000, 0x0000, 0),
    (0x3FFF, 0x3FFF, 0),
    (0x8000, 0x0000, 1),
    (0xC000, 0x1000, 1),
    (0x0000, 0x8000, 2),
    (0x2000, 0x9000, 2),
    (0x4000, 0x4000, 3),
    (0x7000, 0x2000, 3),
])
def test_level_1_by_hand(u, v, index):
    assert ref.micro_index(u, v, 1) == index


# level 2 by hand, bits 15 and 14 of u and v with carries c(15) and c(14):
#   u=0x4000 v=0x2000: c15=0 c14=0, d1=0; u14=1, d0=1
#   u=0x4ccc v=0x4ccc: c15=1, d1=3, p=1; u14=v14=1 so x=y=0, c14=0, m=1, d0=3
#   u=0x6000 v=0x1000: c15=0 so d1=0; u14=1 so d0=1
#   u=0x6000 v=0x6000: c15=1, d1=3, p=1; x=~v14=0 y=~u14=0 c14=1 m=0, d0=0
#   u=0x7000 v=0x1800: c15=1, d1=3, p=1; x=~v14=1, d0=1
#   u=0x1800 v=0x7000: c15=1, d1=3, p=1; x=~v14=0, y=~u14=1, d0=2
#   u=0x9000 v=0x5000: u15=1, d1=1; u14=0 v14=1, d0=2
#   u=0x1000 v=0xc800: v15=1, d1=2; v14=1, d0=2
@pytest.mark.parametrize("u, v, index", [
    (0x4000, 0x2000, 1),
    (0x4CCC, 0x4CCC, 15),
    (0x6000, 0x1000, 1),
    (0x6000, 0x6000, 12),
    (0x7000, 0x1800, 13),
    (0x1800, 0x7000, 14),
    (0x9000, 0x5000, 6),
    (0x1000, 0xC800, 10),
])
def test_level_2_by_hand(u, v, index):
    assert ref.micro_index(u, v, 2) == index


def test_level_0_is_zero():
    assert ref.micro_index(0xFFFF, 0x1234, 0) == 0


# reference by geometry: split each triangle into its three corners and the
# inverted middle, whose origin is the midpoint opposite the first corner
def centroids(level):
    half = Fraction(1, 2)

    def midpoint(a, b):
        return ((a[0] + b[0]) * half, (a[1] + b[1]) * half)

    def split(corners, depth, index):
        if depth == level:
            yield index, tuple(sum(c[axis] for c in corners) / 3 for axis in (0, 1))
            return
        origin, u_corner, v_corner = corners
        m_u = midpoint(origin, u_corner)
        m_v = midpoint(origin, v_corner)
        m_uv = midpoint(u_corner, v_corner)
        children = [(origin, m_u, m_v), (m_u, u_corner, m_uv), (m_v, m_uv, v_corner), (m_uv, m_u, m_v)]
        for digit, child in enumerate(children):
            yield from split(child, depth + 1, index * 4 + digit)

    yield from split(((Fraction(0), Fraction(0)), (Fraction(1), Fraction(0)), (Fraction(0), Fraction(1))), 0, 0)


@pytest.mark.parametrize("level", [1, 2, 3, 4, 5])
def test_index_matches_geometry(level):
    seen = set()
    for index, (u, v) in centroids(level):
        fixed_u = int(u * 65536)
        fixed_v = int(v * 65536)
        assert ref.micro_index(fixed_u, fixed_v, level) == index
        seen.add(index)
    assert seen == set(range(4 ** level))


def test_index_prefix_property():
    rng = random.Random(5)
    for _ in range(2000):
        u = rng.randrange(1 << 16)
        v = rng.randrange((1 << 16) - u)
        level = rng.randint(2, 12)
        assert ref.micro_index(u, v, level) >> 2 == ref.micro_index(u, v, level - 1)


def test_block_address_and_offset():
    index = ref.micro_index(0x4CCC, 0x4CCC, 12)
    assert ref.block_address(0x100, index, ref.FOUR_STATE) == 0x100 + (index >> 8)
    assert ref.block_address(0x100, index, ref.TWO_STATE) == 0x100 + (index >> 9)
    assert ref.state_offset(0x2345, ref.FOUR_STATE) == 0x45
    assert ref.state_offset(0x2345, ref.TWO_STATE) == 0x145
    assert ref.block_address(0x1FFFF, 0xFFFFFF, ref.FOUR_STATE) == 0x1FFFF + 0xFFFF
    assert ref.block_address(0x1FFFF, 0xFFFFFF, ref.FOUR_STATE) < 1 << 18


@pytest.mark.parametrize("interleave, address, slice_number, local", [
    (0, 0b10_1100_1010_1101_0110, 0b110, 0b10_1100_1010_1101_0),
    (1, 0b10_1100_1010_1101_0110, 0b011, 0b10_1100_1010_1101_0),
    (2, 0b10_1100_1010_1101_0110, 0b101, 0b101_1001_0101_1010),
    (3, 0b10_1100_1010_1101_0110, 0b010, 0b101_1001_0101_1110),
])
def test_slice_and_local_address(interleave, address, slice_number, local):
    assert ref.slice_of(address, interleave) == slice_number
    assert ref.local_address(address, interleave) == local
    assert ref.set_of(address, interleave) == local & 0x7F


def test_local_address_is_unique_within_a_slice():
    for interleave in range(4):
        seen = {}
        for address in range(0, 1 << 18, 7):
            key = (ref.slice_of(address, interleave), ref.local_address(address, interleave))
            assert key not in seen
            seen[key] = address
            assert ref.local_address(address, interleave) < 1 << 15


def test_state_lookup():
    data = 0b10_01 << 20 | 1 << 511
    assert ref.block_state(data, 10, ref.FOUR_STATE) == 1
    assert ref.block_state(data, 11, ref.FOUR_STATE) == 2
    assert ref.block_state(data, 255, ref.FOUR_STATE) == 2
    assert ref.block_state(data, 511, ref.TWO_STATE) == 1
    assert ref.block_state(data, 21, ref.TWO_STATE) == 0
    assert ref.block_state(data, 23, ref.TWO_STATE) == 1


def test_block_data_known_word():
    x = (0x12345 << 4 | 3) * 0x9E3779B1 & 0xFFFFFFFF
    x ^= x >> 15
    x = x * 0x85EBCA77 & 0xFFFFFFFF
    x ^= x >> 13
    x = x * 0xC2B2AE3D & 0xFFFFFFFF
    x ^= x >> 16
    assert (ref.block_data(0x12345) >> 96) & 0xFFFFFFFF == x
    assert ref.block_data(0x12345) != ref.block_data(0x12346)


def test_result_fields():
    config = ref.Config()
    hit = ref.Hit(valid=1, warp_slot=21, lane=9, level=3, base=0x40, v=0x1000, u=0x2000)
    index = ref.micro_index(0x2000, 0x1000, 3)
    state = ref.block_state(ref.block_data(0x40 + (index >> 8)), index & 0xFF, ref.FOUR_STATE)
    assert ref.result_field(hit, config) == 1 << 15 | 21 << 10 | 9 << 5 | state
    assert ref.result_field(ref.Hit(valid=0, warp_slot=3, lane=4, level=2), config) == 0
    high = ref.Hit(valid=1, warp_slot=1, lane=2, level=13, base=5)
    assert ref.result_field(high, config) == 1 << 15 | 1 << 10 | 2 << 5 | 3


def test_two_state_result_is_zero_extended():
    config = ref.Config()
    config.format = ref.TWO_STATE
    for address in range(32):
        hit = ref.Hit(valid=1, level=0, base=address)
        assert ref.hit_state(hit, config) == ref.block_data(address) & 1


def test_configuration_commands():
    config = ref.Config()
    assert (config.format, config.level_limit, config.interleave) == (1, 12, 0)
    assert config.apply(ref.config_beat(1, fmt=0)) and config.format == 0
    assert not config.apply(ref.config_beat(2, level_limit=15)) and config.level_limit == 12
    assert not config.apply(ref.config_beat(2, level_limit=0)) and config.level_limit == 0
    assert config.apply(ref.config_beat(3, interleave=2)) and config.interleave == 2
    assert config.apply(ref.config_beat(4))
    for command in (0, 5, 6, 7):
        assert not config.apply(ref.config_beat(command, fmt=1, level_limit=5, interleave=1))
    assert (config.format, config.level_limit, config.interleave) == (0, 0, 2)
    config.reset()
    assert (config.format, config.level_limit, config.interleave) == (1, 12, 0)


def test_level_limit_zero_looks_up_level_zero_only():
    config = ref.Config()
    config.level_limit = 0
    assert ref.hit_state(ref.Hit(level=1, base=9, u=0x8000), config) == 3
    assert ref.hit_state(ref.Hit(level=0, base=9), config) == ref.block_data(9) & 3


def test_ray_slots():
    assert [ref.ray_slot(p, 0) for p in range(8)] == list(range(8))
    assert [ref.ray_slot(p, 3) for p in range(8)] == [6, 7, 0, 1, 2, 3, 4, 5]
    assert ref.ray_slot(4, 0, 4) == 0


def test_reads_for_one_shared_block():
    config = ref.Config()
    beats = [sum(ref.Hit(level=0, base=77, lane=8 * b + p).pack() << (64 * p) for p in range(8)) for b in range(4)]
    assert max(ref.reads_needed(beats, config)) == 4
    assert max(ref.reads_needed(beats, config, 4)) == 8


def test_cli_index(capsys):
    assert ref.main(["index", "0x4ccc", "0x4ccc", "2"]) == 0
    assert capsys.readouterr().out.strip() == "index 15"
