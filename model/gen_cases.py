#!/usr/bin/env python3
################################################################################
# gen_cases.py : writes the test cases and runs the self-check
################################################################################

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rfu_model as model
from rfu_model import Command, Memory, Registers, ref_reg

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Signs of the regular half-sample taps, which give the extremes of the filter
TAP_SIGNS = [-1, 1, -1, 1, 1, -1, 1, -1]


# ==============================================================================
# Pictures
# ==============================================================================

def smooth_picture(width, height, rng, level=200, texture=20, noise=0):
    """Slow variation of the mean plus a finer texture, all in 0 to 1023."""
    waves = [(rng.uniform(150, 400), rng.uniform(0, 6.3)) for _ in range(2)]
    ripples = [(rng.uniform(24, 60), rng.uniform(0, 6.3)) for _ in range(3)]
    center = rng.randint(400, 620)
    picture = []
    for y in range(height):
        row = []
        for x in range(width):
            value = center
            value += level * math.sin(2 * math.pi * x / waves[0][0] + waves[0][1])
            value += level * math.cos(2 * math.pi * y / waves[1][0] + waves[1][1])
            value += texture * math.sin(2 * math.pi * x / ripples[0][0] + ripples[0][1])
            value += texture * math.cos(2 * math.pi * y / ripples[1][0] + ripples[1][1])
            value += texture * math.sin(2 * math.pi * (x - y) / ripples[2][0] + ripples[2][1])
            if noise:
                value += rng.randint(-noise, noise)
            row.append(model.clip(int(value), 0, 1023))
        picture.append(row)
    return picture


def mixed_picture(width, height, rng):
    """Smooth areas, textured areas and noise, so that every tile kind occurs."""
    picture = smooth_picture(width, height, rng, level=100, texture=5)
    for y in range(height):
        for x in range(width):
            zone = (x // 24 + y // 12) % 4
            if zone == 1:
                picture[y][x] = model.clip(picture[y][x] + rng.randint(-6, 6), 0, 1023)
            elif zone == 2:
                picture[y][x] = model.clip(picture[y][x] + rng.randint(-40, 40), 0, 1023)
            elif zone == 3:
                picture[y][x] = rng.randint(0, 1023)
    return picture


def flat_picture(width, height, value=0):
    return [[value] * width for _ in range(height)]


def tile_samples(picture, tx, ty):
    """A tile of the picture, replicating the last column and row."""
    height = len(picture)
    width = len(picture[0])
    return [[picture[min(4 * ty + y, height - 1)][min(8 * tx + x, width - 1)] for x in range(8)]
            for y in range(4)]


# ==============================================================================
# Case builder
# ==============================================================================

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.registers = Registers()
        self.memory = Memory()
        self.writes = []
        self.commands = []
        self.tiles = {}

    def write(self, address, data):
        self.writes.append((address, data & model.MASK32))
        self.registers.write(address, data)

    def set_cur_win(self, left, top):
        self.write(model.REG_CUR_WIN, (left & 0xFFFF) | (top & 0xFFFF) << 16)

    def add_reference(self, ref, picture, tile_base, hdr_base, ratio=(16384, 16384), window=(0, 0),
                      size=None, raw=None, padding=True):
        """Registers, header bytes and tile slots of one reference picture."""
        height = len(picture)
        width = len(picture[0])
        size = size if size is not None else width | height << 16
        self.write(ref_reg(ref, model.REF_TILE), tile_base)
        self.write(ref_reg(ref, model.REF_HDR), hdr_base)
        self.write(ref_reg(ref, model.REF_SIZE), size)
        self.write(ref_reg(ref, model.REF_RATIO), ratio[0] | ratio[1] << 16)
        self.write(ref_reg(ref, model.REF_WIN), (window[0] & 0xFFFF) | (window[1] & 0xFFFF) << 16)

        # Layout follows the stored, range-checked registers
        snapshot = self.registers.snapshot(ref)
        across = snapshot.tiles_across
        rows = (snapshot.height + 3) >> 2
        headers = bytearray(across * rows)
        for ty in range(rows):
            for tx in range(across):
                samples = tile_samples(picture, tx, ty)
                index = ty * across + tx
                header, payload = model.encode_tile(samples, raw=bool(raw and raw(tx, ty)))
                if padding:
                    payload = bytearray(payload)
                    for offset in range(16 * header, 48):
                        payload[offset] = self.rng.randint(0, 255)
                headers[index] = header
                self.memory.write(snapshot.tile_base + 48 * index, payload)
                self.tiles[ref, tx, ty] = (header, samples)

        # Header region padded to whole beats
        first = hdr_base & ~0xF
        last = (hdr_base + len(headers) + 15) & ~0xF
        self.memory.write(first, bytes(self.rng.randint(0, 255) for _ in range(last - first)))
        self.memory.write(hdr_base, headers)
        end = max(snapshot.tile_base + 48 * len(headers), last)
        assert end <= model.MEMORY_BYTES, (self.name, ref, hex(end))
        return snapshot

    def header_address(self, ref, tx, ty):
        snapshot = self.registers.snapshot(ref)
        return snapshot.hdr_base + ty * snapshot.tiles_across + tx

    def slot_address(self, ref, tx, ty):
        snapshot = self.registers.snapshot(ref)
        return snapshot.tile_base + 48 * (ty * snapshot.tiles_across + tx)

    def set_header(self, ref, tx, ty, value):
        self.memory.write(self.header_address(ref, tx, ty), bytes([value]))

    def command(self, org_x, org_y, blk_x, blk_y, mv_x, mv_y, ref, hpel=0):
        tag = len(self.commands) & 1
        self.commands.append(Command(org_x, org_y, blk_x, blk_y, mv_x, mv_y, ref, hpel, tag))

    def block(self, pos_x, pos_y, mv_x, mv_y, ref, hpel=0):
        """An 8x8 block at a 4-aligned position, split into origin and offset."""
        org_x, blk_x = split_position(pos_x)
        org_y, blk_y = split_position(pos_y)
        self.command(org_x, org_y, blk_x, blk_y, mv_x, mv_y, ref, hpel)

    def prediction_block(self, pos_x, pos_y, width, height, mv_x, mv_y, ref, hpel=0, offsets=None):
        """The 8x8 commands of a prediction block, in raster order or as listed."""
        assert pos_x % 4 == 0 and pos_y % 4 == 0
        if offsets is None:
            offsets = [(blk_x, blk_y) for blk_y in range(height // 8) for blk_x in range(width // 8)]
        for blk_x, blk_y in offsets:
            assert blk_x < width // 8 and blk_y < height // 8
            self.command(pos_x // 4, pos_y // 4, blk_x, blk_y, mv_x, mv_y, ref, hpel)

    def run(self):
        self.write(model.REG_CTRL, 1)
        status = self.registers.status
        results = []
        for command in self.commands:
            result = model.run_command(self.registers, self.memory, command)
            status |= result.status
            results.append(result)
        return results, status

    def save(self):
        results, status = self.run()
        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)

        def save_list(name, entries, digits):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("%0*x\n" % (digits, len(entries)))
                for entry in entries:
                    handle.write("%0*x\n" % (digits, entry))

        save_list("regs.hex", [address << 32 | data for address, data in self.writes], 11)
        save_list("cmds.hex", [command.encode() for command in self.commands], 18)
        save_list("expect.hex", [beat for result in results for beat in result.beats], 16)
        save_list("status.hex", [status], 8)
        save_list("flags.hex", [result.status for result in results], 8)
        save_list("resp.hex", [code << 30 | index for index, code in sorted(self.memory.responses.items())], 8)
        save_list("reads.hex", [kind << 40 | arlen << 32 | address
                                for result in results for kind, arlen, address in result.bursts], 11)

        with open(os.path.join(folder, "mem.hex"), "w") as handle:
            previous = -2
            for word in range(len(self.memory.written)):
                if not self.memory.written[word]:
                    continue
                if word != previous + 1:
                    handle.write("@%05x\n" % word)
                chunk = self.memory.data[16 * word:16 * word + 16]
                handle.write(bytes(reversed(chunk)).hex() + "\n")
                previous = word

        headers = {}
        for (ref, tx, ty), (header, _) in self.tiles.items():
            headers[header] = headers.get(header, 0) + 1
        return {"blocks": len(self.commands), "bursts": sum(len(r.bursts) for r in results),
                "status": status, "headers": headers}


# ==============================================================================
# Helpers for placing blocks
# ==============================================================================

def split_position(position):
    """Origin in units of 4 and offset in units of 8 of a 4-aligned position.

    The offset cycles through 0 to 3 with the position, so that scaled
    blocks take their phases from an origin other than their own corner.
    """
    assert position % 4 == 0 and 0 <= position <= 8188
    offset = (position >> 3) & 3
    return (position - 8 * offset) >> 2, offset


def footprint_tiles(snapshot, command):
    """Set of (tx, ty) of a command's footprint."""
    tx0, tx1, ty0, ty1 = model.footprint(snapshot, *model.command_positions(snapshot, command))
    return {(tx, ty) for tx in range(tx0, tx1 + 1) for ty in range(ty0, ty1 + 1)}


def find_block(case, ref, flags, accept, x_range, y_range, spread=16):
    """A block at a 4-aligned position in the ranges (in samples) whose footprint
    passes accept and whose command alone raises exactly the given STATUS flags."""
    snapshot = case.registers.snapshot(ref)
    for _ in range(20000):
        org_x, blk_x = split_position(4 * case.rng.randint(x_range[0] // 4, x_range[1] // 4))
        org_y, blk_y = split_position(4 * case.rng.randint(y_range[0] // 4, y_range[1] // 4))
        command = Command(org_x, org_y, blk_x, blk_y, case.rng.randint(-spread, spread),
                          case.rng.randint(-spread, spread), ref, case.rng.randint(0, 1))
        if not accept(footprint_tiles(snapshot, command)):
            continue
        if model.run_command(case.registers, case.memory, command).status != flags:
            continue
        case.command(org_x, org_y, blk_x, blk_y, command.mv_x, command.mv_y, ref, command.hpel)
        return
    raise RuntimeError("%s: no block found" % case.name)


def current_size(snapshot):
    """Current picture size that maps onto the reference at its ratios."""
    width = (snapshot.width + snapshot.ref_left) * 16384 // snapshot.ratio_x + snapshot.cur_left
    height = (snapshot.height + snapshot.ref_top) * 16384 // snapshot.ratio_y + snapshot.cur_top
    return max(width, 8), max(height, 8)


def random_block(case, ref, spread=64, outside=0.0, hpel=None, aligned=0.7):
    rng = case.rng
    snapshot = case.registers.snapshot(ref)
    width, height = current_size(snapshot)
    if rng.random() < aligned:
        pos_x = 8 * rng.randint(0, max(width // 8 - 1, 0))
        pos_y = 8 * rng.randint(0, max(height // 8 - 1, 0))
    else:
        pos_x = 4 * rng.randint(0, (width - 1) // 4)
        pos_y = 4 * rng.randint(0, (height - 1) // 4)
    pos_x = model.clip(pos_x, 0, 8188)
    pos_y = model.clip(pos_y, 0, 8188)
    if rng.random() < outside:
        mv_x = rng.randint(-(1 << 17), (1 << 17) - 1)
        mv_y = rng.randint(-(1 << 17), (1 << 17) - 1)
    else:
        mv_x = rng.randint(-spread * 16, spread * 16)
        mv_y = rng.randint(-spread * 16, spread * 16)
    if hpel is None:
        hpel = rng.randint(0, 1)
    case.block(pos_x, pos_y, mv_x, mv_y, ref, hpel)


# ==============================================================================
# Cases
# ==============================================================================

def case_basic():
    case = Case("basic", 101)
    picture = mixed_picture(64, 48, case.rng)
    case.add_reference(0, picture, 0x01000, 0x00200, raw=lambda tx, ty: (tx + ty) % 5 == 0)
    for pos_x, pos_y, mv_x, mv_y, hpel in [
            (16, 16, 0, 0, 0), (8, 8, 16, -16, 0), (24, 16, 4, 0, 0), (32, 8, 0, 12, 0),
            (16, 24, 8, 8, 0), (16, 24, 8, 8, 1), (40, 16, 5, 11, 0), (8, 24, -3, -7, 1),
            (48, 32, -9, 2, 0), (24, 8, 24, 40, 0)]:
        case.block(pos_x, pos_y, mv_x, mv_y, 0, hpel)
    return case


def case_random():
    case = Case("random", 202)
    case.set_cur_win(8, 4)
    references = [
        ((96, 64), (16384, 16384), (8, 4), 0x01000, 0x00100),
        ((150, 90), (20480, 24576), (4, -2), 0x08000, 0x00400),
        ((200, 136), (32768, 28673), (-6, 10), 0x20000, 0x00a00),
        ((72, 100), (12000, 2048), (0, 0), 0x40000, 0x00e00),
        ((120, 72), (28672, 20481), (-8, -4), 0x50000, 0x00f40),
    ]
    for ref, ((width, height), ratio, window, tile_base, hdr_base) in enumerate(references):
        picture = mixed_picture(width, height, case.rng)
        case.add_reference(ref, picture, tile_base, hdr_base, ratio, window,
                           raw=lambda tx, ty: case.rng.random() < 0.1)
    for _ in range(104):
        random_block(case, case.rng.randrange(len(references)), outside=0.05)
    return case


def lone_sample_search(case, ref, row, column, x_phase, y_phase):
    """A block with the lone sample under the given phase in each direction.

    At phase 8 the sample may sit under tap 3 or tap 4, at phase 0 it must sit
    under tap 3, the unit tap. Blocks at offset 1 in their prediction block
    are tried first. Upscaled references move too little over the small
    motion vectors, so longer vectors from origin 0 are tried after them.
    """
    snapshot = case.registers.snapshot(ref)

    def search(offset, ratio, ref_offset, target, phase):
        wanted = (target, target - 1) if phase == 8 else (target,)
        trials = [(blk, origin, range(0, 64)) for blk in (1, 0) for origin in range(0, 64, 4)]
        trials += [(blk, 0, range(64, 8192)) for blk in (1, 0)]
        for blk, origin, vectors in trials:
            for mv in vectors:
                for integer, frac in model.positions(origin, 8 * blk, offset, mv, ratio, ref_offset):
                    if frac == phase and integer in wanted:
                        return origin >> 2, blk, mv
        raise RuntimeError("no position found")

    org_x, blk_x, mv_x = search(snapshot.cur_left, snapshot.ratio_x, snapshot.ref_left, column, x_phase)
    org_y, blk_y, mv_y = search(snapshot.cur_top, snapshot.ratio_y, snapshot.ref_top, row, y_phase)
    return org_x, org_y, blk_x, blk_y, mv_x, mv_y


def case_ratios():
    case = Case("ratios", 303)
    case.set_cur_win(8, -6)
    pairs = [
        (2048, 2048), (16384, 16384), (20480, 20481), (20481, 20480),
        (28672, 28673), (28673, 28672), (32768, 32768), (32768, 2048),
    ]
    windows = [(0, 0), (8, -6), (3, 5), (-4, 2), (16, 0), (0, -12), (-8, 8), (5, -3)]
    tile_base = 0x10000
    hdr_base = 0x00100
    for ref, (ratio, window) in enumerate(zip(pairs, windows)):
        width = 48 + 16 * ref
        height = 40 + 8 * ref
        picture = smooth_picture(width, height, case.rng, level=180, texture=60, noise=8)
        case.add_reference(ref, picture, tile_base, hdr_base, ratio, window)
        tile_base += 48 * ((width + 7) // 8) * ((height + 3) // 4) + 0x100
        hdr_base += ((width + 7) // 8) * ((height + 3) // 4) + 0x40
        for _ in range(6):
            random_block(case, ref, spread=16)

    # Lone bright sample, unscaled and scaled
    lone = flat_picture(64, 40)
    lone[13][27] = 1023
    lone_refs = [
        (8, (16384, 16384), None), (9, (20480, 16384), (8, 0)), (10, (16384, 20480), (0, 8)),
        (11, (20481, 16384), (8, 0)), (12, (20480, 20480), (8, 8)),
    ]
    for ref, ratio, _ in lone_refs:
        case.add_reference(ref, lone, tile_base, hdr_base, ratio, (8, -6))
        tile_base += 48 * 8 * 10 + 0x100
        hdr_base += 8 * 10 + 0x40
    for hpel in (0, 1):
        case.block(24, 8, 8, 0, 8, hpel)
        case.block(24, 8, 0, 8, 8, hpel)
        case.block(24, 8, 8, 8, 8, hpel)
    for ref, _, phases in lone_refs[1:]:
        fields = lone_sample_search(case, ref, 13, 27, *phases)
        for hpel in (0, 1):
            case.command(*fields, ref, hpel)

    # Half-sample phase in both directions, where hpel_if takes the
    # alternative row only in a direction at 16,384
    upscaled_refs = [(13, (8192, 2048)), (14, (16384, 8192))]
    for ref, ratio in upscaled_refs:
        case.add_reference(ref, lone, tile_base, hdr_base, ratio, (8, -6))
        tile_base += 48 * 8 * 10 + 0x100
        hdr_base += 8 * 10 + 0x40
    for ref in (9, 10, 13, 14):
        fields = lone_sample_search(case, ref, 13, 27, 8, 8)
        for hpel in (1, 0):
            case.command(*fields, ref, hpel)

    # Lone sample at (20, 10) of a 64x64 picture, horizontal ratio 20,480.
    # The reference window cancels the current window, so that the block at
    # 0 with motion vector (262, 160) lands on xInt 20, xFrac 8 and yInt 10,
    # yFrac 0, where beat 0 is 0x07F6 whatever hpel_if.
    single = flat_picture(64, 64)
    single[10][20] = 1023
    snapshot = case.add_reference(15, single, tile_base, hdr_base, (20480, 16384), (10, -6))
    assert model.command_positions(snapshot, Command(0, 0, 0, 0, 262, 160, 15))[0][0] == (20, 8)
    for mv_y, hpel in [(160, 1), (160, 0), (168, 1)]:
        case.command(0, 0, 0, 0, 262, mv_y, 15, hpel)
    return case


def case_edges():
    case = Case("edges", 404)
    case.set_cur_win(-3, 5)
    references = [
        ((37, 22), (16384, 16384), (0, 0)),
        ((8, 8), (16384, 16384), (0, 0)),
        ((45, 30), (32768, 32768), (2, -1)),
        ((100, 50), (2048, 3000), (0, 0)),
        ((61, 27), (32768, 32768), (-32768, 32767)),
        ((29, 43), (24000, 16384), (32767, -32768)),
    ]
    tile_base = 0x02000
    hdr_base = 0x00040
    for ref, ((width, height), ratio, window) in enumerate(references):
        picture = mixed_picture(width, height, case.rng)
        case.add_reference(ref, picture, tile_base, hdr_base, ratio, window)
        tiles = ((width + 7) // 8) * ((height + 3) // 4)
        tile_base += 48 * tiles + 0x30
        hdr_base += tiles + 0x13

    extremes = [-(1 << 17), (1 << 17) - 1]
    for ref in range(len(references)):
        snapshot = case.registers.snapshot(ref)
        width, height = current_size(snapshot)
        right = max(width - 8, 0) & ~3
        bottom = max(height - 8, 0) & ~3
        beyond_x = (max(width - 3, 0) + 3) & ~3
        beyond_y = (max(height - 5, 0) + 3) & ~3
        corners = [(0, 0), (right, 0), (0, bottom), (right, bottom), (beyond_x, beyond_y)]
        for pos_x, pos_y in corners:
            case.block(min(pos_x, 8188), min(pos_y, 8188), case.rng.randint(-40, 40),
                       case.rng.randint(-40, 40), ref, case.rng.randint(0, 1))
        for mv_x in extremes:
            for mv_y in extremes:
                case.command(case.rng.randint(0, 2047), case.rng.randint(0, 2047), case.rng.randint(0, 15),
                             case.rng.randint(0, 15), mv_x, mv_y, ref)
        case.command(2047, 2047, 15, 15, extremes[1], extremes[1], ref, 1)
        case.command(0, 0, 0, 0, extremes[0], extremes[0], ref, 1)
        case.command(0, 2047, 0, 15, -1000, 1000, ref)
        case.command(2047, 0, 15, 0, 1000, -1000, ref)
    return case


def case_malformed():
    case = Case("malformed", 505)
    picture = smooth_picture(64, 48, case.rng, level=120, texture=40, noise=2)
    case.add_reference(0, picture, 0x04000, 0x00300, raw=lambda tx, ty: tx == 2 and ty == 1)

    # Malformed headers
    case.set_header(0, 1, 2, 0)
    case.set_header(0, 5, 3, 4)
    case.set_header(0, 6, 10, 255)

    # Header beat errors, each beat holding tile rows 4 and 5, or 8 and 9
    case.memory.responses[case.header_address(0, 0, 4) >> 4] = model.SLVERR
    case.memory.responses[case.header_address(0, 0, 8) >> 4] = model.DECERR
    for ty in (4, 5, 8, 9):
        for tx in range(8):
            assert case.tiles[0, tx, ty][0] in (1, 2, 3)

    # Tile beat errors, on a raw tile's second beat and on a compressed tile
    assert case.tiles[0, 2, 1][0] == 3
    case.memory.responses[(case.slot_address(0, 2, 1) >> 4) + 1] = model.SLVERR
    case.memory.responses[case.slot_address(0, 5, 1) >> 4] = model.DECERR

    # Width overflow, one unit needing 352 bits and two units needing 300
    samples = case.tiles[0, 3, 6][1]
    payload, bits = model.encode_compressed(samples, [10] * 8)
    assert bits == 352
    case.memory.write(case.slot_address(0, 3, 6), payload)
    case.set_header(0, 3, 6, 1)
    samples = case.tiles[0, 6, 7][1]
    widths = [8, 8, 8, 9, 8, 8, 8, 10]
    payload, bits = model.encode_compressed(samples, widths)
    assert bits == 300
    case.memory.write(case.slot_address(0, 6, 7), payload)
    case.set_header(0, 6, 7, 2)

    # Legal but unusual, widths above 10 and a spare second unit
    flat = [[700] * 8 for _ in range(4)]
    payload, bits = model.encode_compressed(flat, [15, 0, 0, 12, 0, 0, 0, 0])
    assert bits == 140
    case.memory.write(case.slot_address(0, 0, 11), payload[:32])
    case.set_header(0, 0, 11, 2)
    payload, bits = model.encode_compressed(flat)
    assert bits <= 128
    case.memory.write(case.slot_address(0, 1, 11), payload[:16])
    case.memory.write(case.slot_address(0, 1, 11) + 16, bytes(case.rng.randint(0, 255) for _ in range(16)))
    case.set_header(0, 1, 11, 2)

    # Slots and header rows crossing 4 KB boundaries
    picture = smooth_picture(96, 32, case.rng, level=200, texture=80, noise=30)
    crossing_tile = lambda tx, ty: (tx, ty) == (4, 1)
    case.add_reference(1, picture, 0x10000 - 48 * 16 - 16, 0x1FFF8 - 12 * 3, raw=crossing_tile)
    case.add_reference(2, picture, 0x30000 - 48 * 16 - 32, 0x00800, raw=crossing_tile)
    assert case.slot_address(1, 4, 1) == 0x0FFF0 and case.slot_address(2, 4, 1) == 0x2FFE0
    crossing = case.header_address(1, 0, 3)
    assert crossing >> 12 != (crossing + 11) >> 12

    for pos_x, pos_y in [(8, 8), (8, 4), (40, 12), (40, 4), (16, 16), (48, 28), (24, 24), (48, 24),
                         (8, 36), (56, 40), (48, 40), (8, 40), (24, 32)]:
        case.block(pos_x, pos_y, case.rng.randint(-8, 8), case.rng.randint(-8, 8), 0)
    for pos_x, pos_y in [(0, 0), (8, 0), (16, 8), (40, 8), (32, 4), (80, 8), (88, 24), (0, 24)]:
        case.block(pos_x, pos_y, case.rng.randint(-8, 8), case.rng.randint(-8, 8), 1)
    for pos_x, pos_y in [(32, 4), (40, 0)]:
        case.block(pos_x, pos_y, case.rng.randint(-8, 8), case.rng.randint(-8, 8), 2)
    return case


def case_clamp():
    case = Case("clamp", 606)
    specs = [
        (0, (64, 48), None, 0x00000000),
        (1, (64, 48), None, 2047 | 2047 << 16),
        (2, (96, 64), None, 32769 | 32769 << 16),
        (3, (96, 64), None, 0xFFFFFFFF),
        (4, (8, 8), 0x00000000, 0x40004000),
        (5, (8, 8), 0x00010001, 0x40004000),
        (6, (8, 40), 0x00280001, 0x40004000),
        (7, (64, 48), None, 0x00004000),
    ]
    tile_base = 0x03007
    hdr_base = 0x00100
    for ref, size, size_word, ratio_word in specs:
        picture = smooth_picture(size[0], size[1], case.rng, level=150, texture=50, noise=10)
        snapshot = case.add_reference(ref, picture, tile_base, hdr_base, (ratio_word & 0xFFFF, ratio_word >> 16),
                                      size=size_word)
        assert (snapshot.width, snapshot.height) == size
        tiles = ((size[0] + 7) // 8) * ((size[1] + 3) // 4)
        tile_base = (tile_base & ~0xF) + 48 * tiles + 0x107
        hdr_base += tiles + 0x20
        for _ in range(4):
            random_block(case, ref, spread=24)
    return case


def case_checker():
    case = Case("checker", 707)
    picture = [[1023 * ((x + y) & 1) for x in range(64)] for y in range(64)]

    # Windows matching the tap signs give the maximum, the opposite the minimum
    for top, left, same in [(13, 13, True), (37, 37, False), (21, 45, True)]:
        for k in range(8):
            for i in range(8):
                match = TAP_SIGNS[k] == TAP_SIGNS[i]
                picture[top + k][left + i] = 1023 if match == same else 0
    raw = lambda tx, ty: (tx + ty) % 2 == 1
    case.add_reference(0, picture, 0x02000, 0x00100, raw=raw)
    case.add_reference(1, picture, 0x02000, 0x00100, (32768, 32768), raw=raw)
    case.add_reference(2, picture, 0x02000, 0x00100, (24576, 24576), raw=raw)
    for pos_x, pos_y in [(16, 16), (40, 40), (48, 24), (8, 8), (20, 12)]:
        for hpel in (0, 1):
            case.block(pos_x, pos_y, 8, 8, 0, hpel)
    for ref in (1, 2):
        for _ in range(4):
            case.block(8 * case.rng.randint(0, 3), 8 * case.rng.randint(0, 3),
                       case.rng.randint(-32, 32), case.rng.randint(-32, 32), ref)
    return case


def patchwork_picture(width, height, rng, kinds=(0, 1, 2, 2, 2, 2)):
    """Each tile smooth (0), textured (1) or 0/1023 noise (2)."""
    picture = smooth_picture(width, height, rng, level=150, texture=5)
    for ty in range((height + 3) // 4):
        kind = [rng.choice(kinds) for _ in range((width + 7) // 8)]
        for y in range(4 * ty, min(4 * ty + 4, height)):
            for x in range(width):
                if kind[x // 8] == 1:
                    picture[y][x] = model.clip(picture[y][x] + rng.randint(-12, 12), 0, 1023)
                elif kind[x // 8] == 2:
                    picture[y][x] = 1023 * rng.randint(0, 1)
    return picture


def case_store():
    case = Case("store", 1010)
    sizes = [(96, 64), (192, 128), (64, 48)]
    ratios = [16384, 32768, 16384]
    kinds = [(0, 1, 2, 2, 2, 2), (0, 1, 2, 2, 2, 2), (2,)]
    tile_base = 0x10000
    hdr_base = 0x00400
    for ref, ((width, height), ratio) in enumerate(zip(sizes, ratios)):
        picture = patchwork_picture(width, height, case.rng, kinds[ref])
        case.add_reference(ref, picture, tile_base, hdr_base, (ratio, ratio),
                           raw=lambda tx, ty: case.rng.random() < 0.25)
        tiles = ((width + 7) // 8) * ((height + 3) // 4)
        tile_base += 48 * tiles + 0x100
        hdr_base += tiles + 0x40

    # Footprints of 4, 7 and 7 tile rows in turn. Whichever three of them
    # hold the header store while the tile phase waits for a slot, the next
    # one only just fails to fit, so the store is filled to its last row.
    # Unscaled blocks take phases near the half sample, whose negative lobes
    # on the 0/1023 noise give the largest and the negative h values.
    for index in range(60):
        rows = (4, 7, 7)[index % 3]
        ref = 0 if rows == 4 else 1
        snapshot = case.registers.snapshot(ref)
        while True:
            org_x, blk_x = split_position(8 * case.rng.randint(1, 10))
            org_y, blk_y = split_position(8 * case.rng.randint(1, 6))
            command = Command(org_x, org_y, blk_x, blk_y, case.rng.randint(-64, 64), case.rng.randint(-64, 64), ref)
            columns, lines = model.command_positions(snapshot, command)
            _, _, ty0, ty1 = model.footprint(snapshot, columns, lines)
            if ty1 - ty0 + 1 == rows and (ref == 1 or 5 <= columns[0][1] <= 11):
                break
        case.command(org_x, org_y, blk_x, blk_y, command.mv_x, command.mv_y, ref, case.rng.randint(0, ref))

    # Half-sample columns on noise
    for _ in range(36):
        case.block(8 * case.rng.randint(1, 6), 8 * case.rng.randint(1, 4), 16 * case.rng.randint(-3, 3) + 8,
                   case.rng.randint(-48, 48), 2)
    return case


def case_pblock():
    case = Case("pblock", 1111)

    # Ratio, reference window, prediction block (x, y, width, height), MV, hpel_if
    # and the 8x8 blocks sent. The first is 2560 to 1920 with the block at 0.
    diagonals = [(k, k) for k in range(16)] + [(15 - k, k) for k in range(16)]
    specs = [
        ((21845, 21845), (0, 0), (0, 0, 64, 64), (0, 0), 0, None),
        ((10923, 27307), (3, -2), (16, 8, 128, 128), (-37, 23), 0, diagonals),
        ((2048, 2048), (4, -2), (12, 20, 32, 16), (37, -21), 0, None),
        ((20481, 28673), (-6, 3), (44, 8, 16, 32), (-50, 13), 1, None),
        ((28673, 20481), (2, 5), (4, 36, 64, 8), (5, 77), 0, None),
        ((32768, 32768), (-8, -4), (28, 4, 8, 64), (-3, -9), 0, None),
        ((16384, 16384), (5, -3), (20, 12, 16, 16), (8, -24), 1, None),
        ((16384, 16384), (0, 0), (40, 28, 32, 8), (21, -30), 0, None),
    ]
    tile_base = 0x10000
    hdr_base = 0x00100
    for ref, (ratio, window, (x, y, width, height), mv, hpel, offsets) in enumerate(specs):
        ref_width = ((x + width + 8) * ratio[0] >> 14) + abs(window[0]) + 16
        ref_height = ((y + height + 8) * ratio[1] >> 14) + abs(window[1]) + 16
        picture = smooth_picture(ref_width, ref_height, case.rng, level=150, texture=60, noise=12)
        case.add_reference(ref, picture, tile_base, hdr_base, ratio, window,
                           raw=lambda tx, ty: case.rng.random() < 0.1)
        tiles = ((ref_width + 7) // 8) * ((ref_height + 3) // 4)
        tile_base += 48 * tiles + 0x100
        hdr_base += tiles + 0x40
        case.prediction_block(x, y, width, height, mv[0], mv[1], ref, hpel, offsets)

    # Most blocks of the first prediction block get other phases when each is
    # taken as a prediction block of its own
    snapshot = case.registers.snapshot(0)
    differing = 0
    for command in case.commands[:64]:
        alone = Command(command.org_x + 2 * command.blk_x, command.org_y + 2 * command.blk_y, 0, 0,
                        command.mv_x, command.mv_y, 0)
        differing += model.command_positions(snapshot, command) != model.command_positions(snapshot, alone)
    assert differing > 32, differing
    return case


def case_badfoot():
    case = Case("badfoot", 1212)

    # Reference 0 valid with header 0 in two corner tiles, 1 and 2 with every
    # header beat answered with an error, 3 with every header byte malformed,
    # 4 valid and scaled
    specs = [
        ((64, 48), (16384, 16384)),
        ((96, 96), (32768, 32768)),
        ((96, 96), (32768, 32768)),
        ((96, 96), (32768, 32768)),
        ((80, 60), (20481, 24576)),
    ]
    tile_base = 0x10000
    hdr_base = 0x00100
    for ref, ((width, height), ratio) in enumerate(specs):
        picture = mixed_picture(width, height, case.rng)
        case.add_reference(ref, picture, tile_base, hdr_base, ratio)
        tiles = ((width + 7) // 8) * ((height + 3) // 4)
        tile_base += 48 * tiles + 0x100
        hdr_base += tiles + 0x40

    case.set_header(0, 0, 0, 0)
    case.set_header(0, 7, 11, 0)
    for ref, code in ((1, model.SLVERR), (2, model.DECERR)):
        first = case.header_address(ref, 0, 0)
        last = case.header_address(ref, 11, 23)
        for beat in range(first >> 4, (last >> 4) + 1):
            case.memory.responses[beat] = code
    for ty in range(24):
        for tx in range(12):
            case.set_header(3, tx, ty, 0 if case.rng.random() < 0.5 else case.rng.randint(4, 255))

    # Valid blocks of reference 0 keep clear of its corner tiles
    def valid_blocks(count):
        for _ in range(count):
            case.block(8 * case.rng.randint(1, 5), 8 * case.rng.randint(1, 3), case.rng.randint(-16, 16),
                       case.rng.randint(-16, 16), 0, case.rng.randint(0, 1))

    # Footprints clamped to one corner tile
    valid_blocks(4)
    case.block(16, 16, -(1 << 17), -(1 << 17), 0)
    valid_blocks(2)
    case.block(24, 24, (1 << 17) - 1, (1 << 17) - 1, 0)
    random_block(case, 4, spread=16)

    # Twelve footprints of seven tile rows in a row, none with a tile to read,
    # more than the window buffer slots and the header store can hold
    for index in range(12):
        ref = 1 + index % 3
        snapshot = case.registers.snapshot(ref)
        while True:
            org_x, blk_x = split_position(8 * case.rng.randint(0, 5))
            org_y, blk_y = split_position(8 * case.rng.randint(0, 5))
            command = Command(org_x, org_y, blk_x, blk_y, case.rng.randint(-64, 64), case.rng.randint(-64, 64), ref)
            tx0, tx1, ty0, ty1 = model.footprint(snapshot, *model.command_positions(snapshot, command))
            if ty1 - ty0 + 1 == 7 and tx1 - tx0 >= 2:
                break
        case.command(org_x, org_y, blk_x, blk_y, command.mv_x, command.mv_y, ref)

    # Valid blocks after them on other references
    for index in range(8):
        if index % 2:
            random_block(case, 4, spread=16)
        else:
            valid_blocks(1)
    return case


def case_empty():
    case = Case("empty", 1313)
    picture = mixed_picture(64, 48, case.rng)
    case.add_reference(0, picture, 0x02000, 0x00100, raw=lambda tx, ty: (tx + ty) % 4 == 0)
    empty = {(0, 0), (4, 5)}
    for tx, ty in empty:
        case.set_header(0, tx, ty, 0)
    snapshot = case.registers.snapshot(0)

    # Command 0 reads the empty corner tile alone, commands 1 to 4 no empty
    # tile, the rest one empty tile among tiles that are read
    case.block(16, 16, -(1 << 17), -(1 << 17), 0)
    assert footprint_tiles(snapshot, case.commands[0]) == {(0, 0)}
    for _ in range(4):
        find_block(case, 0, 0, lambda tiles: not tiles & empty, (8, 48), (8, 32))
    for _ in range(8):
        find_block(case, 0, model.HDR_EMPTY, lambda tiles: tiles & empty == {(4, 5)}, (16, 48), (4, 28))
    return case


def case_emptymix():
    case = Case("emptymix", 1414)
    picture = smooth_picture(256, 32, case.rng, level=120, texture=40, noise=4)
    case.add_reference(0, picture, 0x04000, 0x00200)

    # Area k holds header 0 at tile (4k + 1, 3) and a value of 4 or more at
    # (4k + 2, 3), in one header beat. Each bit of the header byte is the only
    # one set in one area, so that a value of 4 to 128 alone sets HDR_BAD.
    values = [4, 8, 16, 32, 64, 128, 255, 0]
    special = {}
    for area, value in enumerate(values):
        special[4 * area + 1, 3] = 0
        special[4 * area + 2, 3] = value
    for (tx, ty), value in special.items():
        case.set_header(0, tx, ty, value)
        assert case.header_address(0, tx, ty) >> 4 == case.header_address(0, 4 * (tx // 4) + 1, 3) >> 4

    for area, value in enumerate(values):
        zero = (4 * area + 1, 3)
        other = (4 * area + 2, 3)
        alone = model.HDR_BAD if value else model.HDR_EMPTY
        x_range = (max(32 * area - 16, 0), min(32 * area + 24, 248))
        for wanted, flags in [({zero, other}, model.HDR_EMPTY | alone), ({other}, alone),
                              ({zero}, model.HDR_EMPTY)]:
            find_block(case, 0, flags, lambda tiles: tiles & set(special) == wanted, x_range, (0, 24))
    return case


def case_emptyerr():
    case = Case("emptyerr", 1515)
    picture = smooth_picture(64, 48, case.rng, level=150, texture=30, noise=6)
    case.add_reference(0, picture, 0x06000, 0x00300)

    # Header 0 and values above 3 in beats answered with SLVERR (tile rows 4
    # and 5) and DECERR (rows 8 and 9), and header 0 in the OKAY beat of rows
    # 6 and 7
    error_zero = {(2, 4), (3, 5), (1, 8)}
    error_bad = {(5, 4), (6, 9)}
    okay_zero = {(2, 7)}
    for tiles, value in [(error_zero, 0), (error_bad, 200), (okay_zero, 0)]:
        for tx, ty in tiles:
            case.set_header(0, tx, ty, value)
    case.memory.responses[case.header_address(0, 0, 4) >> 4] = model.SLVERR
    case.memory.responses[case.header_address(0, 0, 8) >> 4] = model.DECERR

    both = model.HDR_RESP_ERR | model.HDR_EMPTY
    for accept, flags, count in [
            (lambda tiles: tiles & error_zero and not tiles & okay_zero, model.HDR_RESP_ERR, 3),
            (lambda tiles: tiles & error_zero and tiles & okay_zero, both, 2),
            (lambda tiles: tiles & error_bad and not tiles & okay_zero, model.HDR_RESP_ERR, 2),
            (lambda tiles: max(ty for _, ty in tiles) < 4, 0, 1)]:
        for _ in range(count):
            find_block(case, 0, flags, accept, (0, 56), (0, 40))
    return case


def case_emptyfoot():
    case = Case("emptyfoot", 1616)

    # Reference 1 has header 0 in every tile, 0 and 2 are valid
    specs = [
        ((64, 48), (16384, 16384)),
        ((96, 96), (32768, 32768)),
        ((80, 60), (20481, 24576)),
    ]
    tile_base = 0x10000
    hdr_base = 0x00100
    for ref, ((width, height), ratio) in enumerate(specs):
        picture = mixed_picture(width, height, case.rng)
        case.add_reference(ref, picture, tile_base, hdr_base, ratio)
        tiles = ((width + 7) // 8) * ((height + 3) // 4)
        tile_base += 48 * tiles + 0x100
        hdr_base += tiles + 0x40
    for ty in range(24):
        for tx in range(12):
            case.set_header(1, tx, ty, 0)

    def valid_blocks(count):
        for index in range(count):
            if index % 2:
                random_block(case, 2, spread=16)
            else:
                case.block(8 * case.rng.randint(1, 5), 8 * case.rng.randint(1, 3), case.rng.randint(-16, 16),
                           case.rng.randint(-16, 16), 0, case.rng.randint(0, 1))

    # Twelve footprints of seven tile rows of empty tiles in a row, between
    # valid blocks
    valid_blocks(4)
    snapshot = case.registers.snapshot(1)
    for _ in range(12):
        while True:
            org_x, blk_x = split_position(8 * case.rng.randint(0, 5))
            org_y, blk_y = split_position(8 * case.rng.randint(0, 5))
            command = Command(org_x, org_y, blk_x, blk_y, case.rng.randint(-64, 64), case.rng.randint(-64, 64), 1)
            tx0, tx1, ty0, ty1 = model.footprint(snapshot, *model.command_positions(snapshot, command))
            if ty1 - ty0 + 1 == 7 and tx1 - tx0 >= 2:
                break
        case.command(org_x, org_y, blk_x, blk_y, command.mv_x, command.mv_y, 1)
    valid_blocks(8)
    return case


def workload_picture(width, height, rng):
    """Picture whose tiles all compress into one or two units."""
    return smooth_picture(width, height, rng, level=100, texture=5)


def case_workload(name, seed, ratio, size):
    case = Case(name, seed)
    picture = workload_picture(size[0], size[1], case.rng)
    case.add_reference(0, picture, 0x10000, 0x01000, (ratio, ratio), padding=False)
    headers = [header for (ref, tx, ty), (header, _) in case.tiles.items()]
    assert set(headers) <= {1, 2}, name
    for _ in range(48):
        random_block(case, 0, spread=12, hpel=0, aligned=1.0)
    return case


def all_cases():
    return [
        case_basic(), case_random(), case_ratios(), case_edges(), case_malformed(),
        case_clamp(), case_checker(), case_store(), case_pblock(), case_badfoot(),
        case_workload("workload_1to1", 808, 16384, (192, 128)),
        case_workload("workload_2to1", 909, 32768, (384, 256)),
        case_empty(), case_emptymix(), case_emptyerr(), case_emptyfoot(),
    ]


# ==============================================================================
# Self-check
# ==============================================================================

def self_check():
    failures = []

    def expect(label, got, want):
        status = "ok  " if got == want else "FAIL"
        print("%s %-58s got %s, expected %s" % (status, label, got, want))
        if got != want:
            failures.append(label)

    # Every table row sums to 64
    rows = model.REGULAR + model.DOWN_1P5 + model.DOWN_2 + [model.HALF_SAMPLE]
    expect("coefficient rows summing to 64", sum(sum(row) == 64 for row in rows), len(rows))

    # Command word fields at the bits of the interface table
    layout = [
        ("org_x", 10, 0, (2047, 0, 0, 0, 0, 0, 0)), ("org_y", 21, 11, (0, 2047, 0, 0, 0, 0, 0)),
        ("blk_x", 25, 22, (0, 0, 15, 0, 0, 0, 0)), ("blk_y", 29, 26, (0, 0, 0, 15, 0, 0, 0)),
        ("mv_x", 47, 30, (0, 0, 0, 0, -1, 0, 0)), ("mv_y", 65, 48, (0, 0, 0, 0, 0, -1, 0)),
        ("ref_idx", 69, 66, (0, 0, 0, 0, 0, 0, 15)), ("hpel_if", 70, 70, (0, 0, 0, 0, 0, 0, 0, 1)),
        ("tag", 71, 71, (0, 0, 0, 0, 0, 0, 0, 0, 1)),
    ]
    for name, high, low, fields in layout:
        expect("cmd_data[%d:%d] %s all ones" % (high, low, name), "%018x" % Command(*fields).encode(),
               "%018x" % ((1 << high + 1) - (1 << low)))

    # Unscaled positions reduce to ((xSb + xL) << 4) + mv + (l << 4)
    rng = random.Random(1)
    mismatches = 0
    for _ in range(2000):
        origin = 4 * rng.randint(0, 2047)
        first = 8 * rng.randint(0, 15)
        mv = rng.randint(-(1 << 17), (1 << 17) - 1)
        offset = rng.randint(-64, 64)
        columns = model.positions(origin, first, offset, mv, 16384, offset)
        for l, (integer, frac) in enumerate(columns):
            if 16 * integer + frac != ((origin + first) << 4) + mv + (l << 4):
                mismatches += 1
    expect("unscaled positions off the plain formula", mismatches, 0)

    # Scaled positions worked by hand
    expect("ratio 2, x 16, mv 0: columns 0 and 1",
           model.positions(16, 0, 0, 0, 32768, 0)[:2], [(32, 0), (34, 0)])
    expect("ratio 2, origin 0, offset 16: columns 0 and 1",
           model.positions(0, 16, 0, 0, 32768, 0)[:2], [(32, 0), (34, 0)])
    expect("ratio 1.25, x 0, mv -1: column 0", model.positions(0, 0, 0, -1, 20480, 0)[0], (-1, 15))
    expect("ratio 1.25, x 0, mv 0: phases of columns 0 to 3",
           [frac for _, frac in model.positions(0, 0, 0, 0, 20480, 0)[:4]], [0, 4, 8, 12])

    # Prediction block origin at ratio 21,845, column 56 of a 64x64 block (DR-18)
    registers = Registers()
    registers.write(ref_reg(0, model.REF_RATIO), 21845 | 21845 << 16)
    snapshot = registers.snapshot(0)
    integer, frac = model.command_positions(snapshot, Command(0, 0, 7, 0, 0, 0, 0))[0][0]
    expect("ratio 21,845, xSb 0, xL 56: 1/16 position and phase", (16 * integer + frac, frac), (1194, 10))
    integer, frac = model.command_positions(snapshot, Command(14, 0, 0, 0, 0, 0, 0))[0][0]
    expect("ratio 21,845, xSb 56 (old reading): position and phase", (16 * integer + frac, frac), (1195, 11))

    # Lone bright sample at half-sample phase (DR-4)
    window = [[0] * 8 for _ in range(8)]
    window[3][3] = 1023
    expect("lone sample, phase (8, 0), regular table", model.filter_window(window, 8, 0), 10230)
    expect("lone sample, phase (8, 0), half-sample row", model.filter_window(window, 8, 0, hpel=1), 5115)
    for ratio, want in [(2048, 10230), (8192, 10230), (20480, 10230), (20481, 8439)]:
        expect("lone sample, phase (8, 0), ratio %d, flag set" % ratio,
               model.filter_window(window, 8, 0, ratio, 16384, hpel=1), want)
    for ratio_x, ratio_y, want in [(16384, 16384, 1598), (20480, 16384, 3196), (16384, 8192, 3196)]:
        expect("lone sample, phase (8, 8), ratios %d, %d, flag set" % (ratio_x, ratio_y),
               model.filter_window(window, 8, 8, ratio_x, ratio_y, hpel=1), want)

    # Lone sample at (20, 10) of a 64x64 reference, beat 0 of the block at 0
    # with the flag set, at horizontal ratio 20,480 and unscaled
    single = flat_picture(64, 64)
    single[10][20] = 1023
    for ratio_x, mv_x, want in [(20480, 262, 0x07F6), (16384, 328, 0xF3FB)]:
        case = Case("single", 0)
        case.add_reference(0, single, 0x1000, 0x100, (ratio_x, 16384))
        case.write(model.REG_CTRL, 1)
        result = model.run_command(case.registers, case.memory, Command(0, 0, 0, 0, mv_x, 160, 0, 1))
        expect("lone sample at (20, 10), ratio %d, mv_x %d: beat 0" % (ratio_x, mv_x),
               "%04X" % (result.beats[0] & 0xFFFF), "%04X" % want)

    # Checkerboard extremes at MV (8, 8) (DR-12)
    high = [[1023 * (TAP_SIGNS[k] == TAP_SIGNS[i]) for i in range(8)] for k in range(8)]
    low = [[1023 * (TAP_SIGNS[k] != TAP_SIGNS[i]) for i in range(8)] for k in range(8)]
    expect("checkerboard maximum", model.filter_window(high, 8, 8), 33247)
    expect("checkerboard minimum", model.filter_window(low, 8, 8), -16880)

    # Bounds over every table and phase pair
    tables = [(16384, 0), (16384, 1), (24576, 0), (32768, 0)]
    highest = lowest = 0
    for ratio_x, hpel in tables:
        for ratio_y, _ in tables:
            for x_phase in range(16):
                taps = model.coefficients(ratio_x, x_phase, hpel)
                h_high = 1023 * sum(t for t in taps if t > 0) >> 2
                h_low = 1023 * sum(t for t in taps if t < 0) >> 2
                for y_phase in range(16):
                    vertical = model.coefficients(ratio_y, y_phase, hpel)
                    up = sum(t for t in vertical if t > 0)
                    down = sum(t for t in vertical if t < 0)
                    highest = max(highest, (up * h_high + down * h_low) >> 6)
                    lowest = min(lowest, (up * h_low + down * h_high) >> 6)
    expect("largest v over all tables", highest, 33247)
    expect("smallest v over all tables", lowest, -16880)

    # Tile codec
    flat = [[512] * 8 for _ in range(4)]
    header, payload = model.encode_tile(flat)
    expect("flat tile at 512: header and first bytes", (header, payload[:5].hex()), (1, "0000000000"))
    gentle = [[512 + x + y for x in range(8)] for y in range(4)]
    header, payload = model.encode_tile(gentle)
    expect("unit ramp from 512: header and first bytes", (header, payload[:6].hex()), (1, "222222225455"))
    expect("unit ramp from 512: decodes back", model.decode_compressed(payload, header) == (gentle, False), True)
    ramp = [[(100 + 3 * x + 5 * y) & 1023 for x in range(8)] for y in range(4)]
    header, payload = model.encode_tile(ramp)
    expect("ramp 3 across, 5 down, from 100: header and bits",
           (header, model.compressed_bits(ramp)[0]), (2, 168))
    expect("ramp 3 across, 5 down, from 100: decodes back",
           model.decode_compressed(payload, header) == (ramp, False), True)
    expect("raw tile decodes back", model.decode_raw(model.encode_raw(ramp)) == ramp, True)

    # Header byte of a corner tile alone in its footprint, in an OKAY beat or
    # in a beat with an error response
    for value, response, flags in [
            (0, model.OKAY, model.HDR_EMPTY), (4, model.OKAY, model.HDR_BAD),
            (128, model.OKAY, model.HDR_BAD), (0, model.SLVERR, model.HDR_RESP_ERR),
            (200, model.DECERR, model.HDR_RESP_ERR)]:
        registers = Registers()
        registers.write(ref_reg(0, model.REF_HDR), 0x100)
        memory = Memory()
        memory.write(0x100, bytes([value]))
        if response != model.OKAY:
            memory.responses[0x10] = response
        result = model.run_command(registers, memory, Command(0, 0, 0, 0, -(1 << 17), -(1 << 17), 0))
        expect("header %d, response %d: flags, samples, bursts" % (value, response),
               (result.status, set(result.beats), len(result.bursts)), (flags, {0}, 1))
    expect("ID", "%08x" % Registers().read(model.REG_ID), "52460101")

    # Split at 4 KB
    expect("three beats at 0xFF0 split", model.split_bursts(1, 0x0FF0, 3), [(1, 0, 0x0FF0), (1, 1, 0x1000)])

    print("self-check: %d failure(s)" % len(failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Tukuche-RFU test case generator")
    parser.add_argument("--check", action="store_true", help="run the self-check only")
    parser.add_argument("--perturb", action="store_true",
                        help="change tap 3 of regular phase 8 from 40 to 41 before the self-check")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    if arguments.perturb:
        model.REGULAR[8] = list(model.REGULAR[8])
        model.REGULAR[8][3] = 41
    if arguments.check or arguments.perturb:
        return self_check()

    for case in all_cases():
        if arguments.cases and case.name not in arguments.cases:
            continue
        summary = case.save()
        print("%-14s %3d blocks %4d bursts status %02x headers %s" % (
            case.name, summary["blocks"], summary["bursts"], summary["status"],
            " ".join("%d:%d" % item for item in sorted(summary["headers"].items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
