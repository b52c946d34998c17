# Reference model of the mode decision unit

from collections import Counter
from dataclasses import dataclass, field

import mdu_tables as tables

INTRA = 0
FRAME = 1
FIELD = 2
DUAL_PRIME = 3
MODE_NAMES = ("intra", "frame", "field", "dual-prime")

D_MIN = -(1 << 23)
D_MAX = (1 << 23) - 1
SUM_MAX = (1 << 32) - 1

# Window range in half-pels, frame vectors and field vectors
FRAME_RANGE = (-96, 95, -48, 47)
FIELD_RANGE = (-96, 95, -24, 23)

# The window word count is held to two words a cycle per memory at the plan's four lanes
WINDOW_CHECK_LANES = 4

# Releases, named by the revision that ID bits 7:0 read. Revision 0x03 is the Release 1.1 change
# made in the RTL rather than in metal, with the same register map.
RELEASE_1_0 = 0x01
RELEASE_1_1 = 0x02
RELEASE_1_1_RTL = 0x03
RELEASES = (RELEASE_1_0, RELEASE_1_1, RELEASE_1_1_RTL)


class ModelError(Exception):
    pass


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def clip(value, low, high):
    return low if value < low else high if value > high else value


def half_toward_zero(value):
    magnitude = abs(value) >> 1
    return -magnitude if value < 0 else magnitude


def saturate_fullness(value):
    return clip(value, D_MIN, D_MAX)


# Pictures and records

class Frame:
    def __init__(self, width_mb, height_mb, fill=0):
        self.width_mb = width_mb
        self.height_mb = height_mb
        self.luma = [bytearray([fill]) * (16 * width_mb) for _ in range(16 * height_mb)]
        self.cb = [bytearray([fill]) * (8 * width_mb) for _ in range(8 * height_mb)]
        self.cr = [bytearray([fill]) * (8 * width_mb) for _ in range(8 * height_mb)]

    def chroma(self, component):
        return self.cr if component else self.cb

    def luma_mb(self, mb_x, mb_y):
        return [list(self.luma[16 * mb_y + r][16 * mb_x:16 * mb_x + 16]) for r in range(16)]

    def chroma_mb(self, mb_x, mb_y, component):
        plane = self.chroma(component)
        return [list(plane[8 * mb_y + r][8 * mb_x:8 * mb_x + 8]) for r in range(8)]


@dataclass
class MotionRecord:
    frame: tuple = (0, 0)
    field0: tuple = (0, 0, 0)
    field1: tuple = (0, 0, 1)
    dual: tuple = (0, 0)
    dm: tuple = (0, 0)

    def pack(self):
        dm_x, dm_y = self.dm
        word = self.frame[0] & 0xFF
        word |= (self.frame[1] & 0x7F) << 8
        word |= (self.field0[0] & 0xFF) << 15
        word |= (self.field0[1] & 0x3F) << 23
        word |= (self.field0[2] & 1) << 29
        word |= (self.field1[0] & 0xFF) << 30
        word |= (self.field1[1] & 0x3F) << 38
        word |= (self.field1[2] & 1) << 44
        word |= (self.dual[0] & 0xFF) << 45
        word |= (self.dual[1] & 0x3F) << 53
        word |= (dm_x & 3) << 59
        word |= (dm_y & 3) << 61
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            frame=(sign_extend(word, 8), sign_extend(word >> 8, 7)),
            field0=(sign_extend(word >> 15, 8), sign_extend(word >> 23, 6), (word >> 29) & 1),
            field1=(sign_extend(word >> 30, 8), sign_extend(word >> 38, 6), (word >> 44) & 1),
            dual=(sign_extend(word >> 45, 8), sign_extend(word >> 53, 6)),
            dm=(sign_extend(word >> 59, 2), sign_extend(word >> 61, 2)),
        )


@dataclass
class PictureSettings:
    p_picture: int
    width_mb: int
    height_mb: int
    first_row: int = 0
    row_count: int = 1
    alternate_scan: int = 0
    q_scale_type: int = 0
    intra_vlc_format: int = 0
    f_code_h: int = 1
    f_code_v: int = 1
    rc_target: int = 0
    r_inv: int = 0
    avg_act: int = 0
    fixed_enable: int = 0
    fixed_code: int = 0

    def pic_config(self):
        return (self.p_picture | self.alternate_scan << 1 | self.q_scale_type << 2
                | self.intra_vlc_format << 3 | self.f_code_h << 4 | self.f_code_v << 8)

    def pic_size(self):
        return self.width_mb | self.height_mb << 8

    def stripe(self):
        return self.first_row | self.row_count << 8

    def rc_fixed(self):
        return self.fixed_code | self.fixed_enable << 5

    def working_fixed_code(self):
        # START loads a code of 0 as 1, since scale code 0 has no reciprocal
        return self.fixed_code or 1

    def macroblocks(self):
        for row in range(self.row_count):
            for mb_x in range(self.width_mb):
                yield mb_x, self.first_row + row


# Vector checks

def derived_vectors(vx, vy, dm_x, dm_y):
    vectors = []
    for parity in (0, 1):
        m = 1 if parity == 0 else 3
        e = -1 if parity == 0 else 1
        dvx = ((vx * m + (1 if vx > 0 else 0)) >> 1) + dm_x
        dvy = ((vy * m + (1 if vy > 0 else 0)) >> 1) + e + dm_y
        vectors.append((dvx, dvy))
    return vectors


def frame_vector_ok(vx, vy, mb_x, mb_y, width_mb, height_mb):
    x_low, x_high, y_low, y_high = FRAME_RANGE
    if not (x_low <= vx <= x_high and y_low <= vy <= y_high):
        return False
    x0 = 16 * mb_x
    y0 = 16 * mb_y
    return (x0 + (vx >> 1) >= 0 and x0 + 15 + ((vx + 1) >> 1) <= 16 * width_mb - 1
            and y0 + (vy >> 1) >= 0 and y0 + 15 + ((vy + 1) >> 1) <= 16 * height_mb - 1)


def field_vector_ok(vx, vy, mb_x, mb_y, width_mb, height_mb):
    x_low, x_high, y_low, y_high = FIELD_RANGE
    if not (x_low <= vx <= x_high and y_low <= vy <= y_high):
        return False
    x0 = 16 * mb_x
    y0 = 8 * mb_y
    return (x0 + (vx >> 1) >= 0 and x0 + 15 + ((vx + 1) >> 1) <= 16 * width_mb - 1
            and y0 + (vy >> 1) >= 0 and y0 + 7 + ((vy + 1) >> 1) <= 8 * height_mb - 1)


def check_vectors(record, mb_x, mb_y, width_mb, height_mb):
    """Return the modes that a record removes, and whether a vector check removed any."""
    failed = set()
    place = (mb_x, mb_y, width_mb, height_mb)
    if not frame_vector_ok(*record.frame, *place):
        failed.add(FRAME)
    if not (field_vector_ok(*record.field0[:2], *place) and field_vector_ok(*record.field1[:2], *place)):
        failed.add(FIELD)

    # A differential of -2 withdraws dual-prime without a vector error
    dm_x, dm_y = record.dm
    if dm_x == -2 or dm_y == -2:
        return failed | {DUAL_PRIME}, bool(failed)
    vectors = [record.dual] + derived_vectors(*record.dual, dm_x, dm_y)
    if not all(field_vector_ok(vx, vy, *place) for vx, vy in vectors):
        failed.add(DUAL_PRIME)
    return failed, bool(failed)


# Prediction

def sample(plane, x, y, vx, vy, parity, reads):
    ix = x + (vx >> 1)
    iy = y + (vy >> 1)
    points = [(ix, iy)]
    if vx & 1:
        points.append((ix + 1, iy))
    if vy & 1:
        points.append((ix, iy + 1))
        if vx & 1:
            points.append((ix + 1, iy + 1))
    total = 0
    for px, py in points:
        line = py if parity is None else 2 * py + parity
        if line < 0 or line >= len(plane) or px < 0 or px >= len(plane[0]):
            raise ModelError("prediction reads outside the reference (line %d, pel %d)" % (line, px))
        if reads is not None:
            reads.append((line, px))
        total += plane[line][px]
    if len(points) == 1:
        return total
    if len(points) == 2:
        return (total + 1) >> 1
    return (total + 2) >> 2


def predict_plane(mode, record, plane, size, mb_x, mb_y, chroma, track):
    vectors = {
        FRAME: [record.frame],
        FIELD: [record.field0[:2], record.field1[:2]],
        DUAL_PRIME: [record.dual] + derived_vectors(*record.dual, *record.dm),
    }[mode]
    if chroma:
        vectors = [(half_toward_zero(vx), half_toward_zero(vy)) for vx, vy in vectors]
    x0 = size * mb_x
    field_y0 = size // 2 * mb_y
    block = [[0] * size for _ in range(size)]
    reads_grid = [[None] * size for _ in range(size)] if track else None
    for r in range(size):
        parity = r & 1
        field_line = field_y0 + (r >> 1)
        for c in range(size):
            reads = [] if track else None
            x = x0 + c
            if mode == FRAME:
                vx, vy = vectors[0]
                value = sample(plane, x, size * mb_y + r, vx, vy, None, reads)
            elif mode == FIELD:
                vx, vy = vectors[parity]
                select = (record.field0, record.field1)[parity][2]
                value = sample(plane, x, field_line, vx, vy, select, reads)
            else:
                vx, vy = vectors[0]
                dvx, dvy = vectors[1 + parity]
                same = sample(plane, x, field_line, vx, vy, parity, reads)
                other = sample(plane, x, field_line, dvx, dvy, 1 - parity, reads)
                value = (same + other + 1) >> 1
            block[r][c] = value
            if track:
                reads_grid[r][c] = reads
    return block, reads_grid


# Blocks, transform and scan

def luma_block(grid, block):
    if block < 4:
        r0 = (block >> 1) * 8
        c0 = (block & 1) * 8
        return [[grid[r0 + r][c0 + c] for c in range(8)] for r in range(8)]
    parity = (block - 4) >> 1
    c0 = ((block - 4) & 1) * 8
    return [[grid[2 * r + parity][c0 + c] for c in range(8)] for r in range(8)]


def forward_dct(block):
    matrix = tables.DCT_MATRIX
    rows = [[(sum(matrix[u][x] * block[r][x] for x in range(8)) + 512) >> 10 for u in range(8)]
            for r in range(8)]
    return [[clip((sum(matrix[v][r] * rows[r][u] for r in range(8)) + 8192) >> 14, -2048, 2047)
             for u in range(8)] for v in range(8)]


def scan_order(alternate):
    table = tables.ALTERNATE if alternate else tables.ZIGZAG
    order = [None] * 64
    for v in range(8):
        for u in range(8):
            order[table[v][u]] = (v, u)
    return order


# Quantizer

def quantiser_scale(code, q_scale_type):
    return tables.NONLINEAR_SCALE[code] if q_scale_type else 2 * code


def scale_reciprocal(scale):
    return (65536 + (scale >> 1)) // scale


def quantize(coefficients, intra, weights, scale, order):
    reciprocal = scale_reciprocal(scale)
    bias = 1 << 17 if intra else 0
    levels = []
    for position, (v, u) in enumerate(order):
        value = coefficients[v][u]
        if intra and position == 0:
            levels.append(clip((value + 4) >> 3, 0, 255))
            continue
        magnitude = ((((abs(value) * weights[position]) >> 12) * reciprocal) + bias) >> 18
        magnitude = min(magnitude, 2047)
        levels.append(-magnitude if value < 0 else magnitude)
    return levels


def reciprocal_tables(qtable_words):
    result = []
    for table in range(4):
        weights = []
        for j in range(32):
            word = qtable_words[32 * table + j]
            weights.append(word & 0xFFFF)
            weights.append(word >> 16 & 0xFFFF)
        result.append(weights)
    return result


# Bit counter

def run_level_length(run, level, table):
    magnitude = abs(level)
    if run < len(table) and magnitude <= len(table[run]):
        return table[run][magnitude - 1]
    return tables.ESCAPE_LENGTH


def coefficient_bits(levels, intra, intra_vlc_format):
    table = tables.B15_LENGTHS if intra and intra_vlc_format else tables.B14_LENGTHS
    bits = 0
    run = 0
    for position in range(1 if intra else 0, 64):
        level = levels[position]
        if level == 0:
            run += 1
            continue
        if not intra and position == 0 and abs(level) == 1:
            bits += tables.FIRST_COEFFICIENT_LENGTH
        else:
            bits += run_level_length(run, level, table)
        run = 0
    eob = tables.EOB_LENGTH_B15 if intra and intra_vlc_format else tables.EOB_LENGTH_B14
    return bits + eob


def dc_bits(difference, chroma):
    size = abs(difference).bit_length()
    lengths = tables.DC_SIZE_CHROMA if chroma else tables.DC_SIZE_LUMA
    return lengths[size] + size


def motion_component_bits(value, predictor, f_code):
    r = f_code - 1
    f = 1 << r
    difference = ((value - predictor + 16 * f) % (32 * f)) - 16 * f
    if difference == 0:
        return 1
    return tables.MOTION_CODE_LENGTHS[((abs(difference) - 1) >> r) + 1] + r


def dm_bits(value):
    return 1 if value == 0 else 2


def motion_bits(mode, record, pmv, f_code_h, f_code_v):
    if mode == FRAME:
        return (motion_component_bits(record.frame[0], pmv[0][0], f_code_h)
                + motion_component_bits(record.frame[1], pmv[0][1], f_code_v))
    if mode == FIELD:
        bits = 0
        for s, vector in enumerate((record.field0, record.field1)):
            bits += 1
            bits += motion_component_bits(vector[0], pmv[s][0], f_code_h)
            bits += motion_component_bits(vector[1], pmv[s][1] >> 1, f_code_v)
        return bits
    return (motion_component_bits(record.dual[0], pmv[0][0], f_code_h)
            + motion_component_bits(record.dual[1], pmv[0][1] >> 1, f_code_v)
            + dm_bits(record.dm[0]) + dm_bits(record.dm[1]))


def header_bits(p_picture, intra, quant, coded, mv_bits, cbp):
    if intra:
        type_bits = (6 if quant else 5) if p_picture else (2 if quant else 1)
        return 1 + type_bits + (5 if quant else 0) + 1
    if not coded:
        return 1 + 3 + 2 + mv_bits
    return 1 + (5 if quant else 1) + (5 if quant else 0) + 2 + 1 + mv_bits + tables.CBP_LENGTHS[cbp]


# Rate control

def activity(luma):
    variances = []
    for block in range(8):
        pels = [p for row in luma_block(luma, block) for p in row]
        s1 = sum(pels)
        s2 = sum(p * p for p in pels)
        variances.append((64 * s2 - s1 * s1) >> 12)
    return 1 + min(variances)


def activity_factor(act, avg_act, r_inv):
    nact = (256 * (2 * act + avg_act)) // (act + 2 * avg_act)
    return (31 * nact * r_inv) >> 16


def scale_code(fullness, k, q_scale_type):
    scale = (fullness * k) >> 24 if fullness >= 0 else 0
    clipped = min(max(scale, 1), 31)
    if not q_scale_type:
        return clipped
    return min(code for code in range(1, 32) if tables.NONLINEAR_SCALE[code] >= 2 * clipped)


# Window memories

def window_word_counts(mode, luma_reads, chroma_reads, mb_x, mb_y, slot_base, width_mb):
    counts = []
    columns = range(max(mb_x - 3, 0), min(mb_x + 3, width_mb - 1) + 1)
    for block in range(10):
        words = set()
        if block < 8:
            if luma_reads is None:
                continue
            for row in luma_block(luma_reads, block):
                for reads in row:
                    for line, pel in reads:
                        window_line = line - (16 * mb_y - 24)
                        column = pel >> 4
                        if not 0 <= window_line < 64 or column not in columns:
                            raise ModelError("luma read outside the window")
                        slot = (column + slot_base) % 8
                        memory = 2 * ((window_line >> 1) & 1) + (window_line & 1)
                        words.add(("luma", memory, 64 * slot + 4 * (window_line >> 2) + ((pel & 15) >> 2)))
        else:
            if chroma_reads is None:
                continue
            component = block - 8
            for row in chroma_reads[component]:
                for reads in row:
                    for line, pel in reads:
                        window_line = line - (8 * mb_y - 12)
                        column = pel >> 3
                        if not 0 <= window_line < 32 or column not in columns:
                            raise ModelError("chroma read outside the window")
                        slot = (column + slot_base) % 8
                        memory = window_line & 1
                        words.add(("chroma", memory,
                                   64 * slot + 4 * (window_line >> 1) + 2 * component + ((pel & 7) >> 2)))
        per_memory = Counter((kind, memory) for kind, memory, _ in words)
        for (kind, memory), count in sorted(per_memory.items()):
            counts.append((MODE_NAMES[mode], block, kind, memory, count))
    return counts


# Decision record

def pack_decision(mb_x, mb_y, candidate, code, cbp, bits, removed, quant, p_picture, last):
    return (mb_x | mb_y << 7 | candidate << 14 | code << 17 | cbp << 22 | (bits & 0xFFFF) << 28
            | removed << 44 | quant << 52 | p_picture << 53 | last << 54)


@dataclass
class PictureResult:
    records: list = field(default_factory=list)
    macroblocks: list = field(default_factory=list)
    vector_error: bool = False
    window_counts: list = field(default_factory=list)


class Model:
    """Register state and picture processing of one unit."""

    def __init__(self, lanes=4, release=RELEASE_1_0):
        if release not in RELEASES:
            raise ModelError("unknown release revision %r" % release)
        self.lanes = lanes
        self.release = release
        self.qtable = [0] * 128
        self.rc_full = [0, 0]
        self.frame_cost = 0
        self.field_cost = 0
        self.act_sum = 0
        self.mb_count = 0

    def load_fullness(self, p_picture, value):
        self.rc_full[p_picture] = sign_extend(value, 24)

    def run_picture(self, settings, current, reference, records, detail_first=False):
        if settings.fixed_enable and self.release < RELEASE_1_1:
            raise ModelError("fixed-quantizer mode needs Release 1.1")
        result = PictureResult()
        self.frame_cost = 0
        self.field_cost = 0
        self.act_sum = 0
        self.mb_count = 0
        weights = reciprocal_tables(self.qtable)
        order = scan_order(settings.alternate_scan)
        p_picture = settings.p_picture
        fullness = self.rc_full[p_picture]
        word_limit = 2 * 64 // WINDOW_CHECK_LANES
        slot_base = 0
        sent_code = None
        macroblocks = list(settings.macroblocks())
        if p_picture and len(records) != len(macroblocks):
            raise ModelError("one motion-vector record per macroblock is needed")

        for index, (mb_x, mb_y) in enumerate(macroblocks):
            row_first = mb_x == 0
            if row_first:
                dc_predictors = [128, 128, 128]
                pmv = [[0, 0], [0, 0]]
                sent_code = None
                if index:
                    slot_base = (slot_base + settings.width_mb) % 8

            # Scale code from fullness and activity
            luma = current.luma_mb(mb_x, mb_y)
            chroma = [current.chroma_mb(mb_x, mb_y, component) for component in (0, 1)]
            act = activity(luma)
            k = activity_factor(act, settings.avg_act, settings.r_inv)
            code = scale_code(fullness, k, settings.q_scale_type)

            # Replace the selected code in fixed mode, past the non-linear map
            if settings.fixed_enable:
                code = settings.working_fixed_code()

            # The slice header sends the row's first code, and a macroblock sends its own only when its
            # header has macroblock_quant, so an uncoded macroblock leaves the decoder's code as it was
            quant = 0 if sent_code is None else int(code != sent_code)
            scale = quantiser_scale(code, settings.q_scale_type)

            # Modes to run
            if p_picture:
                record = records[index]
                removed_modes, error = check_vectors(record, mb_x, mb_y, settings.width_mb, settings.height_mb)
                result.vector_error |= error
                modes = [mode for mode in range(4) if mode not in removed_modes]
            else:
                record = None
                modes = [INTRA]
            removed = 0
            for mode in range(4):
                if mode not in modes:
                    removed |= 3 << (2 * mode)

            costs = [None] * 8
            patterns = [None] * 8
            chain_ends = [None] * 8
            details = {}
            for mode in modes:
                intra = mode == INTRA
                if intra:
                    prediction = [[0] * 16 for _ in range(16)]
                    chroma_prediction = [[[0] * 8 for _ in range(8)] for _ in (0, 1)]
                else:
                    prediction, luma_reads = predict_plane(mode, record, reference.luma, 16, mb_x, mb_y,
                                                           False, True)
                    chroma_prediction = []
                    chroma_reads = []
                    for component in (0, 1):
                        block, reads = predict_plane(mode, record, reference.chroma(component), 8, mb_x, mb_y,
                                                     True, True)
                        chroma_prediction.append(block)
                        chroma_reads.append(reads)
                    counts = window_word_counts(mode, luma_reads, chroma_reads, mb_x, mb_y, slot_base,
                                                settings.width_mb)
                    for entry in counts:
                        if entry[4] > word_limit:
                            raise ModelError("window memory read %d words in a block at (%d, %d), limit %d"
                                             % (entry[4], mb_x, mb_y, word_limit))
                        result.window_counts.append(((mb_x, mb_y), record) + entry)

                # Residual, transform and quantizer per block
                residual = [[luma[r][c] - prediction[r][c] for c in range(16)] for r in range(16)]
                blocks = [luma_block(residual, block) for block in range(8)]
                for component in (0, 1):
                    blocks.append([[chroma[component][r][c] - chroma_prediction[component][r][c]
                                    for c in range(8)] for r in range(8)])
                table = (0 if intra else 2) + settings.alternate_scan
                block_levels = []
                block_bits = []
                for block in range(10):
                    coefficients = forward_dct(blocks[block])
                    levels = quantize(coefficients, intra, weights[table], scale, order)
                    block_levels.append(levels)
                    if intra or any(levels):
                        block_bits.append(coefficient_bits(levels, intra, settings.intra_vlc_format))
                    else:
                        block_bits.append(0)
                    if detail_first and index == 0:
                        details[(mode, block)] = (blocks[block], coefficients, levels)

                # Candidate costs of both DCT types
                mv_bits = 0 if intra else motion_bits(mode, record, pmv, settings.f_code_h, settings.f_code_v)
                for dct in (0, 1):
                    candidate = 2 * mode + dct
                    members = [4 * dct + n for n in range(4)] + [8, 9]
                    bits = sum(block_bits[block] for block in members)
                    if intra:
                        predictor = dc_predictors[0]
                        for block in members[:4]:
                            dc = block_levels[block][0]
                            bits += dc_bits(dc - predictor, False)
                            predictor = dc
                        bits += dc_bits(block_levels[8][0] - dc_predictors[1], True)
                        bits += dc_bits(block_levels[9][0] - dc_predictors[2], True)
                        chain_ends[candidate] = (predictor, block_levels[8][0], block_levels[9][0])
                        cbp = 63
                        bits += header_bits(p_picture, True, quant, True, 0, cbp)
                    else:
                        cbp = 0
                        for bit, block in enumerate(members):
                            if any(block_levels[block]):
                                cbp |= 32 >> bit
                        bits += header_bits(p_picture, False, quant, cbp != 0, mv_bits, cbp)
                    costs[candidate] = bits
                    patterns[candidate] = cbp

            # Decision
            chosen = None
            for candidate in range(8):
                if costs[candidate] is not None and (chosen is None or costs[candidate] < costs[chosen]):
                    chosen = candidate
            bits = costs[chosen]
            self.frame_cost = min(self.frame_cost + min(c for c in costs[0:4] if c is not None), SUM_MAX)
            self.field_cost = min(self.field_cost + min(c for c in (costs[1], costs[5]) if c is not None),
                                  SUM_MAX)
            self.act_sum += act
            self.mb_count += 1

            # Predictors of the chosen candidate
            chosen_mode = chosen >> 1
            if chosen_mode == INTRA:
                dc_predictors = list(chain_ends[chosen])
                pmv = [[0, 0], [0, 0]]
            else:
                dc_predictors = [128, 128, 128]
                if chosen_mode == FRAME:
                    pmv = [list(record.frame), list(record.frame)]
                elif chosen_mode == FIELD:
                    pmv = [[record.field0[0], 2 * record.field0[1]], [record.field1[0], 2 * record.field1[1]]]
                else:
                    pmv = [[record.dual[0], 2 * record.dual[1]], [record.dual[0], 2 * record.dual[1]]]

            # Virtual buffer
            fullness = saturate_fullness(fullness + bits - settings.rc_target)

            # Record, with quant as the chosen header codes it
            last = int(index == len(macroblocks) - 1)
            coded_quant = quant if chosen_mode == INTRA or patterns[chosen] else 0
            result.records.append(pack_decision(mb_x, mb_y, chosen, code, patterns[chosen], bits, removed,
                                                coded_quant, p_picture, last))
            result.macroblocks.append({
                "position": (mb_x, mb_y), "act": act, "k": k, "code": code, "quant": quant,
                "coded_quant": coded_quant,
                "costs": costs, "patterns": patterns, "removed": removed, "chosen": chosen,
                "fullness": fullness, "record": record, "details": details,
            })
            if sent_code is None or coded_quant:
                sent_code = code

        self.rc_full[p_picture] = fullness
        return result


# Input streams in port order

def pack_pels(pels):
    word = 0
    for k, pel in enumerate(pels):
        word |= pel << (8 * k)
    return word


def current_words(frame, settings):
    words = []
    for mb_x, mb_y in settings.macroblocks():
        for r in range(16):
            line = frame.luma[16 * mb_y + r]
            for w in range(4):
                words.append(pack_pels(line[16 * mb_x + 4 * w:16 * mb_x + 4 * w + 4]))
        for component in (0, 1):
            plane = frame.chroma(component)
            for r in range(8):
                line = plane[8 * mb_y + r]
                for w in range(2):
                    words.append(pack_pels(line[8 * mb_x + 4 * w:8 * mb_x + 4 * w + 4]))
    return words


def refill_beats(frame, settings):
    beats = []
    for row in range(settings.row_count):
        mb_y = settings.first_row + row
        for column in range(settings.width_mb):
            for line in range(16 * mb_y - 24, 16 * mb_y + 40):
                for half in (0, 1):
                    if 0 <= line < len(frame.luma):
                        start = 16 * column + 8 * half
                        beats.append(pack_pels(frame.luma[line][start:start + 8]))
                    else:
                        beats.append(0)
            for component in (0, 1):
                plane = frame.chroma(component)
                for line in range(8 * mb_y - 12, 8 * mb_y + 20):
                    if 0 <= line < len(plane):
                        beats.append(pack_pels(plane[line][8 * column:8 * column + 8]))
                    else:
                        beats.append(0)
    return beats


# Registers

ID = 0x000
CONTROL = 0x004
STATUS = 0x008
PIC_CONFIG = 0x00C
PIC_SIZE = 0x010
STRIPE = 0x014
RC_TARGET = 0x018
RC_R_INV = 0x01C
RC_AVG_ACT = 0x020
RC_FULL_I = 0x024
RC_FULL_P = 0x028
FRAME_COST = 0x02C
FIELD_COST = 0x030
ACT_SUM = 0x034
MB_COUNT = 0x038
RC_FIXED = 0x03C
IRQ_STATUS = 0x040
IRQ_ENABLE = 0x044
QTABLE = 0x400
QTABLE_LAST = 0x5FC

REGISTER_NAMES = {
    ID: "ID", CONTROL: "CONTROL", STATUS: "STATUS", PIC_CONFIG: "PIC_CONFIG", PIC_SIZE: "PIC_SIZE",
    STRIPE: "STRIPE", RC_TARGET: "RC_TARGET", RC_R_INV: "RC_R_INV", RC_AVG_ACT: "RC_AVG_ACT",
    RC_FULL_I: "RC_FULL_I", RC_FULL_P: "RC_FULL_P", FRAME_COST: "FRAME_COST", FIELD_COST: "FIELD_COST",
    ACT_SUM: "ACT_SUM", MB_COUNT: "MB_COUNT", IRQ_STATUS: "IRQ_STATUS", IRQ_ENABLE: "IRQ_ENABLE",
}
READ_ONLY = (ID, STATUS, FRAME_COST, FIELD_COST, ACT_SUM, MB_COUNT)
SETTING_MASKS = {PIC_CONFIG: 0xFFF, PIC_SIZE: 0x7F7F, STRIPE: 0x7F7F,
                 RC_TARGET: 0xFFFF, RC_R_INV: 0xFFFF, RC_AVG_ACT: 0xFFFF}
SETTING_RESETS = {PIC_CONFIG: 0x110, PIC_SIZE: 0x4478, STRIPE: 0x100,
                  RC_TARGET: 0, RC_R_INV: 0, RC_AVG_ACT: 0, RC_FIXED: 0}

# Bits 7:0 of ID carry the release revision
BLOCK_ID = 0x4D445500


def register_names(release):
    names = dict(REGISTER_NAMES)
    if release >= RELEASE_1_1:
        names[RC_FIXED] = "RC_FIXED"
    return names


def setting_masks(release):
    masks = dict(SETTING_MASKS)
    if release >= RELEASE_1_1:
        masks[RC_FIXED] = 0x3F
    return masks


class RegisterFile:
    """Outcome of every APB access, as firmware sees it."""

    def __init__(self, unit):
        self.unit = unit
        self.masks = setting_masks(unit.release)
        self.settings = {address: SETTING_RESETS[address] for address in self.masks}
        self.busy = False
        self.irq_status = 0
        self.irq_enable = 0

    def picture_settings(self):
        config = self.settings[PIC_CONFIG]
        size = self.settings[PIC_SIZE]
        stripe = self.settings[STRIPE]
        fixed = self.settings.get(RC_FIXED, 0)
        return PictureSettings(
            p_picture=config & 1, alternate_scan=config >> 1 & 1, q_scale_type=config >> 2 & 1,
            intra_vlc_format=config >> 3 & 1, f_code_h=config >> 4 & 15, f_code_v=config >> 8 & 15,
            width_mb=size & 0x7F, height_mb=size >> 8 & 0x7F,
            first_row=stripe & 0x7F, row_count=stripe >> 8 & 0x7F,
            rc_target=self.settings[RC_TARGET], r_inv=self.settings[RC_R_INV],
            avg_act=self.settings[RC_AVG_ACT], fixed_enable=fixed >> 5 & 1, fixed_code=fixed & 31)

    def start_allowed(self):
        s = self.picture_settings()
        return (not self.busy and 0 < s.width_mb <= 120 and 0 < s.height_mb <= 68 and s.row_count > 0
                and s.first_row + s.row_count <= s.height_mb)

    def read(self, address):
        """Return the read data, or None for an error response."""
        if address & 3:
            return None
        if QTABLE <= address <= QTABLE_LAST:
            return None if self.busy else self.unit.qtable[(address - QTABLE) >> 2]
        if address in self.masks:
            return self.settings[address]
        values = {
            ID: BLOCK_ID | self.unit.release, CONTROL: 0, STATUS: int(self.busy) | self.unit.lanes << 4,
            RC_FULL_I: self.unit.rc_full[0] & 0xFFFFFFFF, RC_FULL_P: self.unit.rc_full[1] & 0xFFFFFFFF,
            FRAME_COST: self.unit.frame_cost, FIELD_COST: self.unit.field_cost,
            ACT_SUM: self.unit.act_sum, MB_COUNT: self.unit.mb_count,
            IRQ_STATUS: self.irq_status, IRQ_ENABLE: self.irq_enable,
        }
        return values.get(address)

    def write(self, address, data):
        """Return "error", "start" or "done"."""
        if address & 3 or address in READ_ONLY:
            return "error"
        if QTABLE <= address <= QTABLE_LAST:
            if self.busy:
                return "error"
            self.unit.qtable[(address - QTABLE) >> 2] = data & 0xFFFFFFFF
            return "done"
        if address == CONTROL:
            if not data & 1:
                return "done"
            return "start" if self.start_allowed() else "error"
        if address == PIC_CONFIG:
            if not (1 <= (data >> 4 & 15) <= 9 and 1 <= (data >> 8 & 15) <= 9):
                return "error"
        if address in self.masks:
            self.settings[address] = data & self.masks[address]
            return "done"
        if address in (RC_FULL_I, RC_FULL_P):
            if self.busy:
                return "error"
            self.unit.load_fullness(int(address == RC_FULL_P), data)
            return "done"
        if address == IRQ_STATUS:
            self.irq_status &= ~data & 3
            return "done"
        if address == IRQ_ENABLE:
            self.irq_enable = data & 3
            return "done"
        return "error"
