################################################################################
# rfu_model.py : reference model of the fetch and resampling unit
################################################################################

MASK32 = 0xFFFFFFFF
MEMORY_BYTES = 1 << 20

OKAY = 0
SLVERR = 2
DECERR = 3

RATIO_CLAMPED = 1 << 0
SIZE_RAISED = 1 << 1
HDR_BAD = 1 << 2
HDR_RESP_ERR = 1 << 3
TILE_RESP_ERR = 1 << 4
WIDTH_OVERFLOW = 1 << 5
HDR_EMPTY = 1 << 6

ID_VALUE = 0x52460101

KIND_HEADER = 0
KIND_TILE = 1

# ==============================================================================
# Luma coefficients, ITU-T H.266 clause 8.5.6.3.2
# ==============================================================================

# Regular 16-phase luma table (hpelIfIdx 0 at phase 8)
REGULAR = [
    [0, 0, 0, 64, 0, 0, 0, 0],
    [0, 1, -3, 63, 4, -2, 1, 0],
    [-1, 2, -5, 62, 8, -3, 1, 0],
    [-1, 3, -8, 60, 13, -4, 1, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 52, 26, -8, 3, -1],
    [-1, 3, -9, 47, 31, -10, 4, -1],
    [-1, 4, -11, 45, 34, -10, 4, -1],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [-1, 4, -10, 34, 45, -11, 4, -1],
    [-1, 4, -10, 31, 47, -9, 3, -1],
    [-1, 3, -8, 26, 52, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
    [0, 1, -4, 13, 60, -8, 3, -1],
    [0, 1, -3, 8, 62, -5, 2, -1],
    [0, 1, -2, 4, 63, -3, 1, 0],
]

# Phase 8 with hpelIfIdx 1, in a direction whose ratio is 16,384
HALF_SAMPLE = [0, 3, 9, 20, 20, 9, 3, 0]
UNSCALED = 16384

# Reference picture resampling, 1.5x downsampling
DOWN_1P5 = [
    [-1, -5, 17, 42, 17, -5, -1, 0],
    [0, -5, 15, 41, 19, -5, -1, 0],
    [0, -5, 13, 40, 21, -4, -1, 0],
    [0, -5, 11, 39, 24, -4, -2, 1],
    [0, -5, 9, 38, 26, -3, -2, 1],
    [0, -5, 7, 38, 28, -2, -3, 1],
    [1, -5, 5, 36, 30, -1, -3, 1],
    [1, -4, 3, 35, 32, 0, -4, 1],
    [1, -4, 2, 33, 33, 2, -4, 1],
    [1, -4, 0, 32, 35, 3, -4, 1],
    [1, -3, -1, 30, 36, 5, -5, 1],
    [1, -3, -2, 28, 38, 7, -5, 0],
    [1, -2, -3, 26, 38, 9, -5, 0],
    [1, -2, -4, 24, 39, 11, -5, 0],
    [0, -1, -4, 21, 40, 13, -5, 0],
    [0, -1, -5, 19, 41, 15, -5, 0],
]

# Reference picture resampling, 2x downsampling
DOWN_2 = [
    [-4, 2, 20, 28, 20, 2, -4, 0],
    [-4, 0, 19, 29, 21, 5, -4, -2],
    [-4, -1, 18, 29, 22, 6, -4, -2],
    [-4, -1, 16, 29, 23, 7, -4, -2],
    [-4, -1, 16, 28, 24, 7, -4, -2],
    [-4, -1, 14, 28, 25, 8, -4, -2],
    [-3, -3, 14, 27, 26, 9, -3, -3],
    [-3, -1, 12, 28, 25, 10, -4, -3],
    [-3, -3, 11, 27, 27, 11, -3, -3],
    [-3, -4, 10, 25, 28, 12, -1, -3],
    [-3, -3, 9, 26, 27, 14, -3, -3],
    [-2, -4, 8, 25, 28, 14, -1, -4],
    [-2, -4, 7, 24, 28, 16, -1, -4],
    [-2, -4, 7, 23, 29, 16, -1, -4],
    [-2, -4, 6, 22, 29, 18, -1, -4],
    [-2, -4, 5, 21, 29, 19, 0, -4],
]


def coefficients(ratio, phase, hpel):
    if ratio > 28672:
        return DOWN_2[phase]
    if ratio > 20480:
        return DOWN_1P5[phase]
    if phase == 8 and hpel and ratio == UNSCALED:
        return HALF_SAMPLE
    return REGULAR[phase]


# ==============================================================================
# Configuration registers
# ==============================================================================

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_CUR_WIN = 0x00C
REF_BASE = 0x100
REF_STRIDE = 0x20
REF_TILE = 0x0
REF_HDR = 0x4
REF_SIZE = 0x8
REF_RATIO = 0xC
REF_WIN = 0x10


def ref_reg(ref, offset):
    return REF_BASE + REF_STRIDE * ref + offset


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Registers:
    def __init__(self):
        self.ctrl = 0
        self.status = 0
        self.cur_win = 0
        self.tile = [0] * 16
        self.hdr = [0] * 16
        self.size = [0x00080008] * 16
        self.ratio = [0x40004000] * 16
        self.win = [0] * 16

    def read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return self.status
        if address == REG_CUR_WIN:
            return self.cur_win
        if REF_BASE <= address < REF_BASE + 16 * REF_STRIDE:
            ref = (address - REF_BASE) // REF_STRIDE
            table = {REF_TILE: self.tile, REF_HDR: self.hdr, REF_SIZE: self.size,
                     REF_RATIO: self.ratio, REF_WIN: self.win}
            field = table.get((address - REF_BASE) % REF_STRIDE)
            if field is not None:
                return field[ref]
        return 0

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                mask |= 0xFF << (8 * byte)
        value = (self.read(address) & ~mask | data & mask) & MASK32

        if address == REG_CTRL:
            self.ctrl = value & 1
        elif address == REG_STATUS:
            self.status &= ~value
        elif address == REG_CUR_WIN:
            self.cur_win = value
        elif REF_BASE <= address < REF_BASE + 16 * REF_STRIDE:
            ref = (address - REF_BASE) // REF_STRIDE
            offset = (address - REF_BASE) % REF_STRIDE
            if offset == REF_TILE:
                self.tile[ref] = value & ~0xF
            elif offset == REF_HDR:
                self.hdr[ref] = value
            elif offset == REF_SIZE:
                self.size[ref] = self._raise_size(value)
            elif offset == REF_RATIO:
                self.ratio[ref] = self._clamp_ratio(value)
            elif offset == REF_WIN:
                self.win[ref] = value

    def _clamp_ratio(self, value):
        fields = []
        for shift in (0, 16):
            field = value >> shift & 0xFFFF
            if field < 2048 or field > 32768:
                field = min(max(field, 2048), 32768)
                self.status |= RATIO_CLAMPED
            fields.append(field)
        return fields[0] | fields[1] << 16

    def _raise_size(self, value):
        fields = []
        for shift in (0, 16):
            field = value >> shift & 0xFFFF
            if field < 8:
                field = 8
                self.status |= SIZE_RAISED
            fields.append(field)
        return fields[0] | fields[1] << 16

    def snapshot(self, ref):
        return Reference(
            tile_base=self.tile[ref],
            hdr_base=self.hdr[ref],
            width=self.size[ref] & 0xFFFF,
            height=self.size[ref] >> 16,
            ratio_x=self.ratio[ref] & 0xFFFF,
            ratio_y=self.ratio[ref] >> 16,
            ref_left=signed(self.win[ref], 16),
            ref_top=signed(self.win[ref] >> 16, 16),
            cur_left=signed(self.cur_win, 16),
            cur_top=signed(self.cur_win >> 16, 16))


class Reference:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    @property
    def tiles_across(self):
        return (self.width + 7) >> 3


# ==============================================================================
# Command word
# ==============================================================================

class Command:
    """An 8x8 block at 8 (blk_x, blk_y) inside a prediction block at 4 (org_x, org_y)."""

    def __init__(self, org_x, org_y, blk_x, blk_y, mv_x, mv_y, ref, hpel=0, tag=0):
        assert 0 <= org_x < 1 << 11 and 0 <= org_y < 1 << 11
        assert 0 <= blk_x < 1 << 4 and 0 <= blk_y < 1 << 4
        assert -(1 << 17) <= mv_x < 1 << 17 and -(1 << 17) <= mv_y < 1 << 17
        assert 0 <= ref < 16 and hpel in (0, 1) and tag in (0, 1)
        self.org_x = org_x
        self.org_y = org_y
        self.blk_x = blk_x
        self.blk_y = blk_y
        self.mv_x = mv_x
        self.mv_y = mv_y
        self.ref = ref
        self.hpel = hpel
        self.tag = tag

    def encode(self):
        return (self.org_x
                | self.org_y << 11
                | self.blk_x << 22
                | self.blk_y << 26
                | (self.mv_x & 0x3FFFF) << 30
                | (self.mv_y & 0x3FFFF) << 48
                | self.ref << 66
                | self.hpel << 70
                | self.tag << 71)


# ==============================================================================
# Positions
# ==============================================================================

def positions(origin, first, cur_offset, mv, ratio, ref_offset):
    """Integer sample and phase of the eight output columns (or rows).

    origin is the prediction block's xSb and first the xL of the block's
    column 0, so column i is scaled at xL = first + i from that origin.
    """
    ref_block = (((origin - cur_offset) << 4) + mv) * ratio
    magnitude = (abs(ref_block) + 128) >> 8
    start = (-magnitude if ref_block < 0 else magnitude) + (ref_offset << 10) + 32
    step = (ratio + 8) >> 4
    result = []
    for index in range(8):
        position = (start + (first + index) * step) >> 6
        result.append((position >> 4, position & 15))
    return result


def command_positions(ref, command):
    """Columns and rows of a command, each a list of (integer, phase)."""
    columns = positions(4 * command.org_x, 8 * command.blk_x, ref.cur_left, command.mv_x,
                        ref.ratio_x, ref.ref_left)
    rows = positions(4 * command.org_y, 8 * command.blk_y, ref.cur_top, command.mv_y,
                     ref.ratio_y, ref.ref_top)
    return columns, rows


def clip(value, low, high):
    return low if value < low else high if value > high else value


def footprint(ref, columns, rows):
    """Tile columns tx0..tx1 and tile rows ty0..ty1 of a block."""
    tx0 = clip(columns[0][0] - 3, 0, ref.width - 1) >> 3
    tx1 = clip(columns[7][0] + 4, 0, ref.width - 1) >> 3
    ty0 = clip(rows[0][0] - 3, 0, ref.height - 1) >> 2
    ty1 = clip(rows[7][0] + 4, 0, ref.height - 1) >> 2
    return tx0, tx1, ty0, ty1


# ==============================================================================
# Memory with per-beat responses
# ==============================================================================

class Memory:
    def __init__(self):
        self.data = bytearray(MEMORY_BYTES)
        self.written = bytearray(MEMORY_BYTES >> 4)
        self.responses = {}

    def write(self, address, payload):
        for offset, byte in enumerate(payload):
            location = (address + offset) % MEMORY_BYTES
            self.data[location] = byte
            self.written[location >> 4] = 1

    def byte(self, address):
        return self.data[address % MEMORY_BYTES]

    def beat(self, address):
        location = (address & ~0xF) % MEMORY_BYTES
        return bytes(self.data[location:location + 16])

    def response(self, address):
        return self.responses.get((address & MASK32) >> 4, OKAY)


def split_bursts(kind, address, beats):
    """One burst, split at 4 KB boundaries into (kind, arlen, araddr)."""
    bursts = []
    while beats:
        room = (4096 - (address & 0xFFF)) >> 4
        count = min(room, beats)
        bursts.append((kind, count - 1, address))
        address = (address + 16 * count) & MASK32
        beats -= count
    return bursts


# ==============================================================================
# Tile decoding
# ==============================================================================

def stream_bits(payload, start, count, limit):
    value = 0
    for index in range(count):
        bit = start + index
        if bit < limit:
            value |= (payload[bit >> 3] >> (bit & 7) & 1) << index
    return value


def decode_raw(payload):
    return [[stream_bits(payload, 10 * (8 * y + x), 10, 384) for x in range(8)]
            for y in range(4)]


def decode_compressed(payload, units):
    """Returns the 4x8 samples and whether the widths overflow the units."""
    limit = 128 * units
    widths = [stream_bits(payload, 4 * group, 4, limit) for group in range(8)]
    overflow = 32 + 4 * sum(widths) > limit

    residuals = [[0] * 8 for _ in range(4)]
    bit = 32
    for group, width in enumerate(widths):
        row = group // 2
        for index in range(4):
            column = 4 * (group % 2) + index
            if width:
                residuals[row][column] = signed(stream_bits(payload, bit, width, limit), width) & 1023
            bit += width

    samples = [[0] * 8 for _ in range(4)]
    for y in range(4):
        for x in range(8):
            if x:
                base = samples[y][x - 1]
            elif y:
                base = samples[y - 1][0]
            else:
                base = 512
            samples[y][x] = (base + residuals[y][x]) & 1023
    return samples, overflow


FILL_TILE = [[512] * 8 for _ in range(4)]


# ==============================================================================
# Tile encoding
# ==============================================================================

def residual_width(values):
    width = 0
    for value in values:
        value = signed(value, 10)
        needed = 0 if value == 0 else (value.bit_length() + 1 if value > 0 else (-value - 1).bit_length() + 1)
        width = max(width, needed)
    return width


def tile_residuals(samples):
    residuals = [[0] * 8 for _ in range(4)]
    for y in range(4):
        for x in range(8):
            if x:
                base = samples[y][x - 1]
            elif y:
                base = samples[y - 1][0]
            else:
                base = 512
            residuals[y][x] = (samples[y][x] - base) & 1023
    return residuals


class BitWriter:
    def __init__(self, size):
        self.payload = bytearray(size)
        self.position = 0

    def put(self, value, count):
        for index in range(count):
            bit = self.position + index
            if bit < 8 * len(self.payload) and value >> index & 1:
                self.payload[bit >> 3] |= 1 << (bit & 7)
        self.position += count


def compressed_bits(samples):
    residuals = tile_residuals(samples)
    widths = [residual_width(residuals[g // 2][4 * (g % 2):4 * (g % 2) + 4]) for g in range(8)]
    return 32 + 4 * sum(widths), widths, residuals


def encode_compressed(samples, widths=None):
    """Packs a compressed tile into 48 bytes, with natural or forced widths."""
    _, natural, residuals = compressed_bits(samples)
    widths = widths or natural
    writer = BitWriter(48)
    for width in widths:
        writer.put(width, 4)
    for group, width in enumerate(widths):
        for index in range(4):
            writer.put(residuals[group // 2][4 * (group % 2) + index], width)
    return bytes(writer.payload), 32 + 4 * sum(widths)


def encode_raw(samples):
    writer = BitWriter(48)
    for y in range(4):
        for x in range(8):
            writer.put(samples[y][x], 10)
    return bytes(writer.payload)


def encode_tile(samples, raw=False):
    """Smallest legal encoding: (header, 48-byte slot)."""
    need, _, _ = compressed_bits(samples)
    if raw or need > 256:
        return 3, encode_raw(samples)
    payload, _ = encode_compressed(samples)
    return (1 if need <= 128 else 2), payload


# ==============================================================================
# Block model
# ==============================================================================

class Result:
    def __init__(self):
        self.beats = []
        self.bursts = []
        self.status = 0
        self.samples = []


def run_command(registers, memory, command):
    ref = registers.snapshot(command.ref)
    result = Result()

    columns, rows = command_positions(ref, command)
    tx0, tx1, ty0, ty1 = footprint(ref, columns, rows)
    assert tx1 - tx0 < 4 and ty1 - ty0 < 7
    across = ref.tiles_across

    # Header reads and header bytes
    headers = {}
    for ty in range(ty0, ty1 + 1):
        first = (ref.hdr_base + ty * across + tx0) & MASK32
        last = (ref.hdr_base + ty * across + tx1) & MASK32
        beats = (((last >> 4) - (first >> 4)) & 0x0FFFFFFF) + 1
        result.bursts += split_bursts(KIND_HEADER, first & ~0xF, beats)
        for beat in range(beats):
            if memory.response((first & ~0xF) + 16 * beat) != OKAY:
                result.status |= HDR_RESP_ERR
        for tx in range(tx0, tx1 + 1):
            address = (ref.hdr_base + ty * across + tx) & MASK32
            headers[tx, ty] = (memory.byte(address), memory.response(address) == OKAY)

    # Tile reads and decoding
    tiles = {}
    for ty in range(ty0, ty1 + 1):
        for tx in range(tx0, tx1 + 1):
            header, good = headers[tx, ty]
            if not good:
                tiles[tx, ty] = FILL_TILE
                continue
            if header == 0:
                result.status |= HDR_EMPTY
                tiles[tx, ty] = FILL_TILE
                continue
            if header not in (1, 2, 3):
                result.status |= HDR_BAD
                tiles[tx, ty] = FILL_TILE
                continue
            slot = (ref.tile_base + 48 * (ty * across + tx)) & MASK32
            result.bursts += split_bursts(KIND_TILE, slot, header)
            payload = b"".join(memory.beat(slot + 16 * beat) for beat in range(header))
            if any(memory.response(slot + 16 * beat) != OKAY for beat in range(header)):
                result.status |= TILE_RESP_ERR
                tiles[tx, ty] = FILL_TILE
                continue
            if header == 3:
                tiles[tx, ty] = decode_raw(payload)
            else:
                tiles[tx, ty], overflow = decode_compressed(payload, header)
                if overflow:
                    result.status |= WIDTH_OVERFLOW

    def sample(y, x):
        return tiles[x >> 3, y >> 2][y & 3][x & 7]

    # Horizontal then vertical pass
    for j in range(8):
        y_int, y_frac = rows[j]
        vertical = coefficients(ref.ratio_y, y_frac, command.hpel)
        row_samples = []
        for l in range(8):
            x_int, x_frac = columns[l]
            horizontal = coefficients(ref.ratio_x, x_frac, command.hpel)
            taps_x = [clip(x_int - 3 + i, 0, ref.width - 1) for i in range(8)]
            total = 0
            for k in range(8):
                y = clip(y_int - 3 + k, 0, ref.height - 1)
                h = sum(horizontal[i] * sample(y, taps_x[i]) for i in range(8)) >> 2
                assert -32768 <= h < 32768
                total += vertical[k] * h
            v = total >> 6
            assert -16880 <= v <= 33247
            row_samples.append(v)
        result.samples.append(row_samples)

    # Output beats
    for j in range(8):
        for group in range(2):
            beat = 0
            for k in range(4):
                beat |= ((result.samples[j][4 * group + k] - 8192) & 0xFFFF) << (16 * k)
            result.beats.append(beat)
    return result


def filter_window(window, x_phase, y_phase, ratio_x=16384, ratio_y=16384, hpel=0):
    """One output sample from an 8x8 window (rows, then columns)."""
    horizontal = coefficients(ratio_x, x_phase, hpel)
    vertical = coefficients(ratio_y, y_phase, hpel)
    h = [sum(horizontal[i] * window[k][i] for i in range(8)) >> 2 for k in range(8)]
    return sum(vertical[k] * h[k] for k in range(8)) >> 6
