"""Reference model of the opacity micromap evaluator, as seen at its ports."""

import argparse
import sys

FOUR_STATE = 1
TWO_STATE = 0

RESET_FORMAT = FOUR_STATE
RESET_LEVEL_LIMIT = 12
RESET_INTERLEAVE = 0

MASK18 = (1 << 18) - 1
MASK32 = (1 << 32) - 1


def carry_into(u, v, i):
    low = (1 << i) - 1
    return (((u & low) + (v & low)) >> i) & 1


def micro_index(u, v, level):
    if level == 0:
        return 0
    if not 1 <= level <= 12:
        raise ValueError("index is defined for levels 0 to 12")
    parity = 0
    index = 0
    for k in range(level - 1, -1, -1):
        i = 16 - level + k
        a = (u >> i) & 1
        b = (v >> i) & 1
        t = carry_into(u, v, i)
        x = b ^ 1 if parity else a
        y = a ^ 1 if parity else b
        m = t ^ parity
        if x:
            digit = 1
        elif y:
            digit = 2
        elif m:
            digit = 3
        else:
            digit = 0
        if digit == 3:
            parity ^= 1
        index |= digit << (2 * k)
    return index


def offset_bits(fmt):
    return 8 if fmt == FOUR_STATE else 9


def block_address(base, index, fmt):
    return (base + (index >> offset_bits(fmt))) & MASK18


def state_offset(index, fmt):
    return index & ((1 << offset_bits(fmt)) - 1)


def slice_of(address, interleave):
    return (address >> interleave) & 7


def local_address(address, interleave):
    low = address & ((1 << interleave) - 1)
    high = address >> (interleave + 3)
    return (high << interleave) | low


def set_of(address, interleave):
    return local_address(address, interleave) & 0x7F


# block contents: a fixed function of the block address, shared with the
# testbench's L1 model (sixteen 32-bit words, word w in bits 32w+31:32w)
def block_word(address, w):
    x = (((address & MASK18) << 4) | w) * 0x9E3779B1 & MASK32
    x ^= x >> 15
    x = x * 0x85EBCA77 & MASK32
    x ^= x >> 13
    x = x * 0xC2B2AE3D & MASK32
    x ^= x >> 16
    return x


def block_data(address):
    data = 0
    for w in range(16):
        data |= block_word(address, w) << (32 * w)
    return data


def block_state(data, offset, fmt):
    if fmt == FOUR_STATE:
        return (data >> (2 * offset)) & 3
    return (data >> offset) & 1


class Hit:
    __slots__ = ("valid", "warp_slot", "lane", "level", "base", "v", "u")

    def __init__(self, valid=1, warp_slot=0, lane=0, level=0, base=0, v=0, u=0):
        self.valid = valid
        self.warp_slot = warp_slot
        self.lane = lane
        self.level = level
        self.base = base
        self.v = v
        self.u = u

    def pack(self):
        return ((self.valid & 1) << 63 | (self.warp_slot & 31) << 58 | (self.lane & 31) << 53
                | (self.level & 15) << 49 | (self.base & 0x1FFFF) << 32
                | (self.v & 0xFFFF) << 16 | (self.u & 0xFFFF))

    @classmethod
    def unpack(cls, bits):
        return cls((bits >> 63) & 1, (bits >> 58) & 31, (bits >> 53) & 31, (bits >> 49) & 15,
                   (bits >> 32) & 0x1FFFF, (bits >> 16) & 0xFFFF, bits & 0xFFFF)


class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.format = RESET_FORMAT
        self.level_limit = RESET_LEVEL_LIMIT
        self.interleave = RESET_INTERLEAVE

    def apply(self, beat):
        """Apply a configuration beat; return True when it invalidates the cache."""
        command = beat & 7
        if command == 1:
            self.format = (beat >> 8) & 1
        elif command == 2:
            self.level_limit = min((beat >> 16) & 15, 12)
        elif command == 3:
            self.interleave = (beat >> 24) & 3
        return command in (1, 3, 4)

    def copy(self):
        other = Config()
        other.format = self.format
        other.level_limit = self.level_limit
        other.interleave = self.interleave
        return other


def config_beat(command, fmt=0, level_limit=0, interleave=0, other=0):
    return (other & ~0x30F0107) | (command & 7) | (fmt & 1) << 8 | (level_limit & 15) << 16 | (interleave & 3) << 24


def needs_lookup(hit, config):
    return bool(hit.valid) and hit.level <= config.level_limit


def hit_block(hit, config):
    index = micro_index(hit.u, hit.v, hit.level)
    return block_address(hit.base, index, config.format), state_offset(index, config.format)


def hit_state(hit, config):
    if hit.level > config.level_limit:
        return 3
    address, offset = hit_block(hit, config)
    return block_state(block_data(address), offset, config.format)


def result_field(hit, config):
    if not hit.valid:
        return 0
    return 1 << 15 | hit.warp_slot << 10 | hit.lane << 5 | hit_state(hit, config)


def result_beat(beat, config):
    data = 0
    for p in range(8):
        data |= result_field(Hit.unpack(beat >> (64 * p)), config) << (16 * p)
    return data


def warp_results(beats, config):
    return [result_beat(beat, config) for beat in beats]


def ray_slot(position, beat, rays_per_read=8):
    slot = (position + 2 * beat) % 8
    return slot % rays_per_read


def reads_needed(beats, config, rays_per_read=8):
    """Fewest reads per slice for one warp: hits on one block in one ray slot need separate reads."""
    per_block = {}
    for b, beat in enumerate(beats):
        for p in range(8):
            hit = Hit.unpack(beat >> (64 * p))
            if not needs_lookup(hit, config):
                continue
            address, _ = hit_block(hit, config)
            slots = per_block.setdefault(address, [0] * rays_per_read)
            slots[ray_slot(p, b, rays_per_read)] += 1
    reads = [0] * 8
    for address, slots in per_block.items():
        reads[slice_of(address, config.interleave)] += max(slots)
    return reads


def parse_int(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="opacity micromap reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    index_parser = commands.add_parser("index", help="micro-triangle index of one hit")
    index_parser.add_argument("u", type=parse_int)
    index_parser.add_argument("v", type=parse_int)
    index_parser.add_argument("level", type=parse_int)

    hit_parser = commands.add_parser("hit", help="block, slice and result field of a 64-bit hit")
    hit_parser.add_argument("hit", type=parse_int)
    hit_parser.add_argument("--format", type=parse_int, default=RESET_FORMAT)
    hit_parser.add_argument("--level-limit", type=parse_int, default=RESET_LEVEL_LIMIT)
    hit_parser.add_argument("--interleave", type=parse_int, default=RESET_INTERLEAVE)

    block_parser = commands.add_parser("block", help="contents of a block")
    block_parser.add_argument("address", type=parse_int)

    args = parser.parse_args(argv)
    if args.command == "index":
        print(f"index {micro_index(args.u, args.v, args.level)}")
    elif args.command == "hit":
        config = Config()
        config.format = args.format
        config.level_limit = min(args.level_limit, 12)
        config.interleave = args.interleave
        hit = Hit.unpack(args.hit)
        if needs_lookup(hit, config):
            address, offset = hit_block(hit, config)
            print(f"index {micro_index(hit.u, hit.v, hit.level)}")
            print(f"block 0x{address:05x} offset {offset}")
            print(f"slice {slice_of(address, config.interleave)} local 0x{local_address(address, config.interleave):04x}"
                  f" set {set_of(address, config.interleave)}")
        print(f"result 0x{result_field(hit, config):04x}")
    else:
        print(f"0x{block_data(args.address):0128x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
