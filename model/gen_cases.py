#!/usr/bin/env python3
# Test case generator

import argparse
import copy
import dataclasses
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile
import textwrap

import mdu_model as model
import mdu_tables as tables
from mdu_model import MotionRecord, PictureSettings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"

WRITE = 0x01
WRITE_ERROR = 0x02
READ = 0x03
READ_ERROR = 0x04
PICTURE = 0x05
IDLE = 0x06
PCLK_ALIGN = 0x07
RECEIVER = 0x08
HELD_PICTURE = 0x09
PCLK_STRETCH = 0x0A

LANES = 2


# Quantizer tables

def weight_reciprocal(weight):
    return (2 * (1 << 18) + weight) // (2 * weight)


def qtable_words(intra_matrix, nonintra_matrix):
    words = []
    for matrix, scan in ((intra_matrix, tables.ZIGZAG), (intra_matrix, tables.ALTERNATE),
                         (nonintra_matrix, tables.ZIGZAG), (nonintra_matrix, tables.ALTERNATE)):
        by_position = [0] * 64
        for v in range(8):
            for u in range(8):
                by_position[scan[v][u]] = weight_reciprocal(matrix[v][u])
        for j in range(32):
            words.append(by_position[2 * j] | by_position[2 * j + 1] << 16)
    return words


DEFAULT_QTABLE = qtable_words(tables.DEFAULT_INTRA_MATRIX, tables.FLAT_NONINTRA_MATRIX)

# Steeper intra and non-intra matrices, with the smallest weight that fits 16 bits
STEEP_INTRA_MATRIX = tuple(tuple(8 if u == v == 0 else 12 + 2 * u + 3 * v for u in range(8)) for v in range(8))
STEEP_NONINTRA_MATRIX = tuple(tuple(5 + 2 * u + 3 * v for u in range(8)) for v in range(8))
STEEP_QTABLE = qtable_words(STEEP_INTRA_MATRIX, STEEP_NONINTRA_MATRIX)


# Picture content

class Scene:
    """Smooth textured background that pans, a textured disk that moves across it, and sensor noise."""

    def __init__(self, rng, velocity, disk_velocity=None, noise=2.0):
        self.rng = rng
        self.velocity = velocity
        self.noise = noise
        self.base = rng.uniform(100, 150)
        self.gradient = (rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5))
        self.waves = [self.wave(rng, 6, 28) for _ in range(5)]
        self.chroma_waves = [[self.wave(rng, 4, 18) for _ in range(3)] for _ in (0, 1)]
        self.disk = None
        if disk_velocity is not None:
            self.disk = (rng.uniform(20, 60), rng.uniform(16, 40), rng.uniform(14, 22), disk_velocity,
                         [self.wave(rng, 20, 45) for _ in range(3)])

    @staticmethod
    def wave(rng, low, high):
        return (rng.uniform(low, high), rng.uniform(0.03, 0.35) * rng.choice((-1, 1)),
                rng.uniform(0.03, 0.35) * rng.choice((-1, 1)), rng.uniform(0, 2 * math.pi))

    @staticmethod
    def waves_at(waves, x, y):
        return sum(a * math.sin(fx * x + fy * y + phase) for a, fx, fy, phase in waves)

    def in_disk(self, x, y, t):
        if self.disk is None:
            return None
        cx, cy, radius, (vx, vy), waves = self.disk
        dx = x - (cx + vx * t)
        dy = y - (cy + vy * t)
        return (dx, dy, waves) if dx * dx + dy * dy < radius * radius else None

    def luma(self, x, y, t):
        inside = self.in_disk(x, y, t)
        if inside:
            dx, dy, waves = inside
            return 120 + self.waves_at(waves, dx, dy)
        bx = x - self.velocity[0] * t
        by = y - self.velocity[1] * t
        return self.base + self.gradient[0] * bx + self.gradient[1] * by + self.waves_at(self.waves, bx, by)

    def chroma(self, component, x, y, t):
        inside = self.in_disk(x, y, t)
        if inside:
            return 100 + 60 * component
        bx = x - self.velocity[0] * t
        by = y - self.velocity[1] * t
        return 128 + self.waves_at(self.chroma_waves[component], bx, by)

    def motion(self, x, y, t):
        if self.in_disk(x, y, t):
            return self.disk[3]
        return self.velocity

    def frame(self, width_mb, height_mb, t):
        frame = model.Frame(width_mb, height_mb)
        for line in range(16 * height_mb):
            time = t + 0.5 * (line & 1)
            row = frame.luma[line]
            for x in range(16 * width_mb):
                row[x] = model.clip(round(self.luma(x, line, time) + self.rng.gauss(0, self.noise)), 0, 255)
        for component in (0, 1):
            plane = frame.chroma(component)
            for line in range(8 * height_mb):
                time = t + 0.5 * (line & 1)
                for x in range(8 * width_mb):
                    value = self.chroma(component, 2 * x + 0.5, 2 * line + 0.5, time)
                    plane[line][x] = model.clip(round(value + self.rng.gauss(0, self.noise / 2)), 0, 255)
        return frame


def noise_frame(rng, width_mb, height_mb, low=40, high=215):
    frame = model.Frame(width_mb, height_mb)
    for plane in (frame.luma, frame.cb, frame.cr):
        for row in plane:
            for x in range(len(row)):
                row[x] = rng.randint(low, high)
    return frame


def patchwork_frame(rng, width_mb, height_mb):
    """Noise with one flat 8x8 luma block in each macroblock: frame blocks 0 to 3, then field blocks 4 to 7."""
    frame = noise_frame(rng, width_mb, height_mb)
    for index, (mb_x, mb_y) in enumerate((x, y) for y in range(height_mb) for x in range(width_mb)):
        block = index % 8
        if block < 4:
            lines = [8 * (block // 2) + j for j in range(8)]
        else:
            lines = [2 * j + (block - 4) // 2 for j in range(8)]
        left = 8 * (block % 2)
        for line in lines:
            for x in range(8):
                frame.luma[16 * mb_y + line][16 * mb_x + left + x] = 100
    return frame


# Motion-vector records

def frame_box(mb_x, mb_y, width_mb, height_mb):
    x0 = 16 * mb_x
    y0 = 16 * mb_y
    return (max(-96, -2 * x0), min(95, 2 * (16 * width_mb - 16 - x0)),
            max(-48, -2 * y0), min(47, 2 * (16 * height_mb - 16 - y0)))


def field_box(mb_x, mb_y, width_mb, height_mb):
    x0 = 16 * mb_x
    y0 = 8 * mb_y
    return (max(-96, -2 * x0), min(95, 2 * (16 * width_mb - 16 - x0)),
            max(-24, -2 * y0), min(23, 2 * (8 * height_mb - 8 - y0)))


def clamp_vector(vector, box):
    return (model.clip(vector[0], box[0], box[1]), model.clip(vector[1], box[2], box[3])) + tuple(vector[2:])


def legalize(record, mb_x, mb_y, width_mb, height_mb):
    """Bring every vector of a record inside the window's range and the picture."""
    place = (mb_x, mb_y, width_mb, height_mb)
    record.frame = clamp_vector(record.frame, frame_box(*place))
    record.field0 = clamp_vector(record.field0, field_box(*place))
    record.field1 = clamp_vector(record.field1, field_box(*place))
    record.dual = clamp_vector(record.dual, field_box(*place))
    vx, vy = record.dual
    trials = [(vx, vy)] + [(vx * n // 8, vy * n // 8) for n in range(7, -1, -1)]
    for vector in trials:
        for dm in [record.dm] + [(x, y) for x in (0, 1, -1) for y in (0, 1, -1)]:
            record.dual = vector
            record.dm = dm
            if model.DUAL_PRIME not in model.check_vectors(record, *place)[0]:
                return record
    return record


def estimated_record(scene, rng, mb_x, mb_y, t, width_mb, height_mb, wild=0.1):
    """Vectors near the true motion, as a motion estimator would give them."""
    vx, vy = scene.motion(16 * mb_x + 8, 16 * mb_y + 8, t)

    def jitter():
        return rng.choice((0, 0, 0, 0, 1, -1, 2, -2))

    record = MotionRecord()
    record.frame = (round(-2 * vx) + jitter(), round(-2 * vy) + jitter())
    if rng.random() < 0.7:
        record.field0 = (round(-2 * vx) + jitter(), round(-vy) + jitter(), 0)
    else:
        record.field0 = (round(-vx) + jitter(), round(-0.5 * vy - 1) + jitter(), 1)
    if rng.random() < 0.7:
        record.field1 = (round(-2 * vx) + jitter(), round(-vy) + jitter(), 1)
    else:
        record.field1 = (round(-3 * vx) + jitter(), round(1 - 1.5 * vy) + jitter(), 0)
    record.dual = (round(-2 * vx) + jitter(), round(-vy) + jitter())
    record.dm = (rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1)))
    if rng.random() < wild:
        box = frame_box(mb_x, mb_y, width_mb, height_mb)
        record.frame = (rng.randint(box[0], box[1]), rng.randint(box[2], box[3]))
    if rng.random() < wild:
        box = field_box(mb_x, mb_y, width_mb, height_mb)
        record.field1 = (rng.randint(box[0], box[1]), rng.randint(box[2], box[3]), rng.randint(0, 1))
    return legalize(record, mb_x, mb_y, width_mb, height_mb)


def scene_records(scene, rng, settings, t, wild=0.1):
    return [estimated_record(scene, rng, mb_x, mb_y, t, settings.width_mb, settings.height_mb, wild)
            for mb_x, mb_y in settings.macroblocks()]


# Window read counts

def block_words(mode, record, mb_x, mb_y, width_mb, height_mb, luma=True, chroma=True):
    blank = model.Frame(width_mb, height_mb)
    luma_reads = None
    chroma_reads = None
    if luma:
        luma_reads = model.predict_plane(mode, record, blank.luma, 16, mb_x, mb_y, False, True)[1]
    if chroma:
        chroma_reads = [model.predict_plane(mode, record, blank.chroma(c), 8, mb_x, mb_y, True, True)[1]
                        for c in (0, 1)]
    return model.window_word_counts(mode, luma_reads, chroma_reads, mb_x, mb_y, 0, width_mb)


def field_words(vx, vy, rows, columns):
    """Field lines and words, relative to the macroblock, that a field prediction reads."""
    lines = {(vy >> 1) + j + d for j in rows for d in range(1 + (vy & 1))}
    words = {((vx >> 1) + c + d) >> 2 for c in columns for d in range(1 + (vx & 1))}
    return {(line, word) for line in lines for word in words}


def estimate_words(mode, record, kind, block):
    """Busiest memory's words in one block, from the vectors alone, to rank records in a search."""
    if mode == model.FIELD:
        uses = [(record.field0[:2], record.field0[2], 0), (record.field1[:2], record.field1[2], 1)]
    else:
        derived = model.derived_vectors(*record.dual, *record.dm)
        uses = [(record.dual, 0, 0), (derived[0], 1, 0), (record.dual, 1, 1), (derived[1], 0, 1)]
    reads = {}
    for (vx, vy), select, parity in uses:
        if kind == "chroma":
            found = field_words(model.half_toward_zero(vx), model.half_toward_zero(vy), range(4), range(8))
            reads.setdefault(select, set()).update(found)
        else:
            rows = range(4 * (block >> 1), 4 * (block >> 1) + 4)
            columns = range(8 * (block & 1), 8 * (block & 1) + 8)
            for line, word in field_words(vx, vy, rows, columns):
                reads.setdefault((select, line & 1), set()).add((line, word))
    return max(len(words) for words in reads.values())


def worst_record(mode, records, place, kind, blocks):
    best = None
    for record in records:
        if mode in model.check_vectors(record, *place)[0]:
            continue
        count = max(estimate_words(mode, record, kind, block) for block in blocks)
        if best is None or count > best[0]:
            best = (count, record)

    # Confirm the estimate with the model's own count
    counts = block_words(mode, best[1], *place, luma=kind == "luma", chroma=kind == "chroma")
    exact = max(entry[4] for entry in counts if entry[1] in blocks)
    if exact != best[0]:
        raise AssertionError("window estimate %d differs from the model's count %d" % (best[0], exact))
    return best


def plan_worst_cases(place):
    """Search the three worst cases of the plan at one macroblock."""
    field_pairs = (MotionRecord(field0=(vx, vy0, select), field1=(vx, vy1, select))
                   for select in (0, 1) for vx in (1, 2, 3)
                   for vy0 in range(-24, 24) for vy1 in range(-24, 24))
    field_chroma = worst_record(model.FIELD, field_pairs, place, "chroma", (8,))
    duals = (MotionRecord(dual=(vx, vy), dm=(dm_x, dm_y))
             for vx in range(-96, 96) for vy in range(-24, 24) for dm_x in (-1, 0, 1) for dm_y in (-1, 0, 1))
    dual_chroma = worst_record(model.DUAL_PRIME, duals, place, "chroma", (8,))
    field_pairs = (MotionRecord(field0=(1, vy0, select), field1=(1, vy1, select))
                   for select in (0, 1) for vy0 in range(-24, 24) for vy1 in range(-24, 24))
    field_luma = worst_record(model.FIELD, field_pairs, place, "luma", (0, 1, 2, 3))
    return {"field pass, chroma, both selects on one parity": field_chroma,
            "dual-prime pass, chroma, at the range's edge": dual_chroma,
            "field pass, luma, frame-order blocks": field_luma}


def merge_record(base, extra, mode):
    if mode == model.FIELD:
        base.field0 = extra.field0
        base.field1 = extra.field1
    else:
        base.dual = extra.dual
        base.dm = extra.dm
    return base


# Case files and program

def describe_record(record):
    if record is None:
        return "none"
    return "frame %s field0 %s field1 %s dual %s dm %s" % (record.frame, record.field0, record.field1,
                                                           record.dual, record.dm)


def format_grid(grid):
    return ["      " + " ".join("%5d" % value for value in row) for row in grid]


class Case:
    def __init__(self, name, seed, qtable=DEFAULT_QTABLE, enable_irq=True, release=model.RELEASE_1_0):
        self.name = name
        self.release = release
        self.rng = random.Random(seed)
        self.unit = model.Model(LANES, release)
        self.registers = model.RegisterFile(self.unit)
        self.program = []
        self.current = []
        self.vectors = []
        self.refill = []
        self.decisions = []
        self.trace = []
        self.window_counts = []
        self.pictures = 0
        self.macroblocks = 0
        self.p_macroblocks = 0
        self.pending = None
        self.load_qtable(qtable)
        if enable_irq:
            self.write(model.IRQ_ENABLE, 1)

    def operation(self, code, address, data):
        self.program.append(code << 56 | address << 32 | data & 0xFFFFFFFF)

    def write(self, address, data, expect="done"):
        outcome = self.registers.write(address, data)
        if outcome != expect:
            raise AssertionError("%s: write 0x%03x = 0x%x gives %s, not %s" % (self.name, address, data, outcome,
                                                                               expect))
        self.operation(WRITE_ERROR if outcome == "error" else WRITE, address, data)

    def read(self, address, error=False):
        value = self.registers.read(address)
        if (value is None) != error:
            raise AssertionError("%s: read 0x%03x gives %r" % (self.name, address, value))
        if value is None:
            self.operation(READ_ERROR, address, 0)
        else:
            self.operation(READ, address, value)
        return value

    def idle(self, cycles):
        self.operation(IDLE, 0, cycles)

    def load_qtable(self, words):
        for j, word in enumerate(words):
            self.write(model.QTABLE + 4 * j, word)

    def configure(self, settings, full_i=None, full_p=None, write_fixed=True):
        self.write(model.PIC_CONFIG, settings.pic_config())
        self.write(model.PIC_SIZE, settings.pic_size())
        self.write(model.STRIPE, settings.stripe())
        self.write(model.RC_TARGET, settings.rc_target)
        self.write(model.RC_R_INV, settings.r_inv)
        self.write(model.RC_AVG_ACT, settings.avg_act)
        if self.release >= model.RELEASE_1_1 and write_fixed:
            self.write(model.RC_FIXED, settings.rc_fixed())
        if full_i is not None:
            self.write(model.RC_FULL_I, full_i & 0xFFFFFFFF)
        if full_p is not None:
            self.write(model.RC_FULL_P, full_p & 0xFFFFFFFF)

    def picture(self, settings, current, reference=None, records=(), full_i=None, full_p=None, wait=True,
                title="", write_fixed=True, held=False, align=None, stretch=None):
        self.configure(settings, full_i, full_p, write_fixed)
        if self.registers.picture_settings() != settings:
            raise AssertionError("%s: picture settings do not survive the registers" % self.name)
        fullness = list(self.unit.rc_full)

        # A held START waits in the crossing until the picture before it is done
        if held:
            if self.pending is None:
                raise AssertionError("%s: a held START needs a picture in progress" % self.name)
            self.complete_pending()
        outcome = self.registers.write(model.CONTROL, 1)
        if outcome != "start":
            raise AssertionError("%s: START refused" % self.name)
        if align is not None:
            self.operation(PCLK_ALIGN, 0, align)
        if stretch is not None:
            self.operation(PCLK_STRETCH, 0, stretch)
        self.operation(HELD_PICTURE if held else PICTURE if wait else WRITE, model.CONTROL, 1)
        records = list(records)
        result = self.unit.run_picture(settings, current, reference, records, detail_first=True)

        # Streams in port order
        self.current += model.current_words(current, settings)
        if settings.p_picture:
            self.vectors += [record.pack() for record in records]
            self.refill += model.refill_beats(reference, settings)
        self.decisions += result.records
        self.pictures += 1
        self.macroblocks += len(result.records)
        if settings.p_picture:
            self.p_macroblocks += len(result.records)
        self.window_counts += [(self.pictures,) + entry for entry in result.window_counts]
        self.trace_picture(settings, result, fullness, title)

        self.pending = result
        if wait:
            self.finish_picture()
        else:
            self.registers.busy = True
        return result

    def complete_pending(self):
        self.registers.busy = False
        self.registers.irq_status |= 1 | (2 if self.pending.vector_error else 0)
        self.pending = None

    def finish_picture(self, idle=0, clear=True, status_first=False):
        if idle:
            self.idle(idle)
        self.complete_pending()
        addresses = [model.FRAME_COST, model.FIELD_COST, model.ACT_SUM, model.MB_COUNT, model.RC_FULL_I,
                     model.RC_FULL_P]
        for address in [model.IRQ_STATUS] + addresses if status_first else addresses + [model.IRQ_STATUS]:
            self.read(address)
        if clear:
            self.write(model.IRQ_STATUS, 3)

    def trace_picture(self, settings, result, fullness, title):
        lines = self.trace
        lines.append("picture %d%s: %s, %d x %d macroblocks, rows %d to %d" % (
            self.pictures, " (%s)" % title if title else "", "P" if settings.p_picture else "I",
            settings.width_mb, settings.height_mb, settings.first_row,
            settings.first_row + settings.row_count - 1))
        lines.append("  alternate_scan %d, q_scale_type %d, intra_vlc_format %d, f_code %d/%d, "
                     "target %d, r_inv %d, avg_act %d, d_I %d, d_P %d at start" % (
                         settings.alternate_scan, settings.q_scale_type, settings.intra_vlc_format,
                         settings.f_code_h, settings.f_code_v, settings.rc_target, settings.r_inv,
                         settings.avg_act, fullness[0], fullness[1]))
        if settings.fixed_enable:
            lines.append("  fixed code %d" % settings.working_fixed_code())
        for word, mb in zip(result.records, result.macroblocks):
            costs = " ".join("-" if c is None else str(c) for c in mb["costs"])
            patterns = " ".join("-" if c is None else str(c) for c in mb["patterns"])
            lines.append("mb (%d, %d): act %d k %d code %d quant %d coded %d removed 0x%02x chosen %d bits %d d %d"
                         % (mb["position"] + (mb["act"], mb["k"], mb["code"], mb["quant"], mb["coded_quant"],
                                              mb["removed"], mb["chosen"], mb["costs"][mb["chosen"]],
                                              mb["fullness"])))
            lines.append("  costs %s" % costs)
            lines.append("  cbp %s" % patterns)
            lines.append("  record %s" % describe_record(mb["record"]))
            lines.append("  decision %016x" % word)
            for (mode, block), (residual, coefficients, levels) in sorted(mb["details"].items()):
                lines.append("  pass %s, block %d" % (model.MODE_NAMES[mode], block))
                lines.append("    residual")
                lines += format_grid(residual)
                lines.append("    coefficients")
                lines += format_grid(coefficients)
                lines.append("    levels in scan order")
                lines += format_grid([levels[n:n + 16] for n in range(0, 64, 16)])
        lines.append("sums: frame %d field %d act %d count %d, d_I %d, d_P %d, vector error %d" % (
            self.unit.frame_cost, self.unit.field_cost, self.unit.act_sum, self.unit.mb_count,
            self.unit.rc_full[0], self.unit.rc_full[1], int(result.vector_error)))
        lines.append("")

    def files(self):
        def hex_file(words, digits):
            return "".join("%0*x\n" % (digits, word) for word in [len(words)] + list(words))

        return {
            "prog.hex": hex_file(self.program, 16),
            "cur.hex": hex_file(self.current, 8),
            "mv.hex": hex_file(self.vectors, 16),
            "ref.hex": hex_file(self.refill, 16),
            "dec.hex": hex_file(self.decisions, 16),
        }


# Cases

def workload_case():
    case = Case("workload", 1)
    rng = case.rng
    scene = Scene(rng, velocity=(1.5, 0.5), disk_velocity=(-2.5, 1.0), noise=2.0)
    base = dict(width_mb=8, height_mb=5, first_row=1, row_count=3, f_code_h=3, f_code_v=2, r_inv=9544,
                avg_act=150)
    frames = [scene.frame(8, 5, t) for t in range(3)]

    # Plan's worst cases at macroblocks with the whole range around them
    worst = {position: plan_worst_cases(position + (8, 5)) for position in ((2, 2), (5, 2))}
    placements = {1: ("field pass, chroma, both selects on one parity", "dual-prime pass, chroma, at the range's edge"),
                  2: ("field pass, luma, frame-order blocks", "dual-prime pass, chroma, at the range's edge")}

    case.picture(PictureSettings(p_picture=0, rc_target=300, **base), frames[0], full_i=180000,
                 title="intra")
    case.plan_worst = []
    for t in (1, 2):
        settings = PictureSettings(p_picture=1, rc_target=150, q_scale_type=t - 1, **base)
        records = scene_records(scene, rng, settings, t)
        positions = list(settings.macroblocks())
        for position, found in worst.items():
            index = positions.index(position)
            for label in placements[t]:
                mode = model.FIELD if label.startswith("field") else model.DUAL_PRIME
                records[index] = merge_record(records[index], found[label][1], mode)
        result = case.picture(settings, frames[t], frames[t - 1], records, full_p=120000 if t == 1 else None,
                              title="motion, plan's worst window reads")
        if result.vector_error:
            raise AssertionError("workload: a record was refused")

        # Counts of the model at the placed macroblocks
        for position, found in worst.items():
            record = records[positions.index(position)]
            for label in placements[t]:
                mode_name = "field" if label.startswith("field") else "dual-prime"
                kind = "luma" if "luma" in label else "chroma"
                count = max(entry[-1] for entry in result.window_counts
                            if entry[0] == position and entry[2] == mode_name and entry[4] == kind
                            and (kind == "chroma" or entry[3] < 4))
                if count != found[label][0]:
                    raise AssertionError("workload: %s counts %d, search found %d" % (label, count,
                                                                                      found[label][0]))
                vectors = ("field0 %s field1 %s" % (record.field0, record.field1) if mode_name == "field"
                           else "dual %s dm %s" % (record.dual, record.dm))
                case.plan_worst.append("%s: %d words (picture %d, macroblock %s, %s)" % (
                    label, count, case.pictures, position, vectors))
    return case


def modes_case():
    case = Case("modes", 2)
    rng = case.rng
    settings = PictureSettings(p_picture=1, width_mb=8, height_mb=4, first_row=1, row_count=2,
                               rc_target=150, r_inv=4096, avg_act=1000)
    reference = noise_frame(rng, 8, 4)
    current = noise_frame(rng, 8, 4)
    records = []
    targets = []
    for index, (mb_x, mb_y) in enumerate(settings.macroblocks()):
        target = index % 8
        mode = target >> 1
        targets.append(target)
        place = (mb_x, mb_y, settings.width_mb, settings.height_mb)
        while True:
            record = MotionRecord(
                frame=(rng.randint(-20, 20), rng.randint(-20, 20)),
                field0=(rng.randint(-20, 20), rng.randint(-10, 10), rng.randint(0, 1)),
                field1=(rng.randint(-20, 20), rng.randint(-10, 10), rng.randint(0, 1)),
                dual=(rng.randint(-12, 12), rng.randint(-8, 8)), dm=(rng.randint(-1, 1), rng.randint(-1, 1)))
            legalize(record, *place)
            if not model.check_vectors(record, *place)[0]:
                break
        records.append(record)

        # Build pels that favour the target
        if mode == model.INTRA:
            level = rng.randint(70, 180)
            step = rng.choice((-45, 45)) if target & 1 else 0
            luma = [[level + (step if r & 1 else 0)] * 16 for r in range(16)]
            chroma = [[[rng.randint(90, 160)] * 8 for _ in range(8)] for _ in (0, 1)]
        else:
            luma = model.predict_plane(mode, record, reference.luma, 16, mb_x, mb_y, False, False)[0]
            chroma = [model.predict_plane(mode, record, reference.chroma(c), 8, mb_x, mb_y, True, False)[0]
                      for c in (0, 1)]
            if target & 1:
                luma = [[value + (-12 if r & 1 else 12) for value in row] for r, row in enumerate(luma)]
        for r in range(16):
            current.luma[16 * mb_y + r][16 * mb_x:16 * mb_x + 16] = bytes(luma[r])
        for c in (0, 1):
            for r in range(8):
                current.chroma(c)[8 * mb_y + r][8 * mb_x:8 * mb_x + 8] = bytes(chroma[c][r])

    result = case.picture(settings, current, reference, records, full_p=150000, title="one target per candidate")
    chosen = [mb["chosen"] for mb in result.macroblocks]
    for candidate in range(8):
        if candidate not in chosen:
            raise AssertionError("modes: candidate %d never wins (chosen %s)" % (candidate, chosen))
    if chosen != targets:
        raise AssertionError("modes: chosen %s, aimed at %s" % (chosen, targets))
    case.summary = "chosen candidates %s" % " ".join(str(c) for c in chosen)
    return case


# Intra weights of 20 and flat non-intra weights of 16
QUANT_QTABLE = qtable_words(tuple(tuple(20 for _ in range(8)) for _ in range(8)), tables.FLAT_NONINTRA_MATRIX)
QUANT_SEED = 781
QUANT_TEXTURED = (1, 6)


def quant_frames(seed=QUANT_SEED):
    """Reference pels of 100 to 102, and current pels equal to them but for two macroblocks of random luma."""
    rng = random.Random(seed)
    reference = noise_frame(rng, 7, 1, 100, 102)
    current = copy.deepcopy(reference)
    for mb_x in QUANT_TEXTURED:
        for line in range(16):
            for x in range(16):
                current.luma[line][16 * mb_x + x] = rng.randint(0, 255)
    return current, reference


QUANT_SETTINGS = PictureSettings(p_picture=1, width_mb=7, height_mb=1, row_count=1, q_scale_type=1,
                                 intra_vlc_format=1, f_code_h=5, f_code_v=4, rc_target=12, r_inv=50222,
                                 avg_act=0)


def quant_picture(case):
    """Uncoded macroblocks change the scale code without sending it, and a coded one then must."""
    case.load_qtable(QUANT_QTABLE)
    current, reference = quant_frames()
    result = case.picture(QUANT_SETTINGS, current, reference, [MotionRecord() for _ in range(7)], full_p=0,
                          title="quant after uncoded macroblocks")
    seen = [(mb["chosen"], mb["code"], mb["patterns"][mb["chosen"]], mb["coded_quant"])
            for mb in result.macroblocks]
    wanted = [(2, 2, 0, 0), (0, 2, 63, 0)] + [(2, 4, 0, 0)] * 4 + [(0, 4, 63, 1)]
    if seen != wanted:
        raise AssertionError("ratecontrol: quant picture gives %s, aimed at %s" % (seen, wanted))
    return result


def ratecontrol_case():
    case = Case("ratecontrol", 3, qtable=STEEP_QTABLE)
    rng = case.rng
    scene = Scene(rng, velocity=(-1.0, 1.5), disk_velocity=(3.0, -0.5), noise=3.0)
    frames = [scene.frame(4, 2, t) for t in range(4)]
    codes = {}

    # Fullness at the top saturates, linear scale goes to 31
    settings = PictureSettings(p_picture=0, width_mb=4, height_mb=2, row_count=2, alternate_scan=1,
                               intra_vlc_format=1, rc_target=0, r_inv=4096, avg_act=300)
    result = case.picture(settings, frames[0], full_i=(1 << 23) - 200, title="d_I saturates high")
    codes["I, linear, saturated high"] = result

    # Fullness at the bottom saturates, linear scale goes to 1
    settings = PictureSettings(p_picture=1, width_mb=4, height_mb=2, row_count=1, intra_vlc_format=1,
                               f_code_h=4, f_code_v=3, rc_target=65535, r_inv=4096, avg_act=300)
    records = scene_records(scene, rng, settings, 1, wild=0.4)
    result = case.picture(settings, frames[1], frames[0], records, full_p=-(1 << 23) + 200,
                          title="d_P saturates low")
    codes["P, linear, saturated low"] = result

    # Fullness falls through the range, non-linear scale steps down
    settings = PictureSettings(p_picture=1, width_mb=4, height_mb=2, row_count=2, alternate_scan=1,
                               q_scale_type=1, f_code_h=2, f_code_v=5, rc_target=60000, r_inv=20000,
                               avg_act=300)
    records = scene_records(scene, rng, settings, 2, wild=0.4)
    result = case.picture(settings, frames[2], frames[1], records, full_p=420000, title="d_P sweeps down")
    codes["P, non-linear, sweep"] = result

    # Non-linear scale at its top, largest factor and f_code 9
    settings = PictureSettings(p_picture=1, width_mb=4, height_mb=2, first_row=1, row_count=1,
                               q_scale_type=1, intra_vlc_format=1, f_code_h=9, f_code_v=9, rc_target=0,
                               r_inv=65535, avg_act=0)
    records = scene_records(scene, rng, settings, 3, wild=0.4)
    result = case.picture(settings, frames[3], frames[2], records, full_p=(1 << 23) - 300,
                          title="d_P saturates high")
    codes["P, non-linear, saturated high"] = result

    # Non-linear intra with a large average activity
    settings = PictureSettings(p_picture=0, width_mb=4, height_mb=2, row_count=2, q_scale_type=1,
                               rc_target=900, r_inv=12000, avg_act=5000)
    result = case.picture(settings, frames[3], full_i=300000, title="non-linear intra")
    codes["I, non-linear"] = result

    # One flat luma block in each macroblock, so that act depends on each block's own sums
    settings = PictureSettings(p_picture=0, width_mb=8, height_mb=1, row_count=1, rc_target=2000, r_inv=12000,
                               avg_act=2000)
    result = case.picture(settings, patchwork_frame(rng, 8, 1), full_i=200000, title="one flat block each")
    acts = [mb["act"] for mb in result.macroblocks]
    if acts != [1] * 8:
        raise AssertionError("ratecontrol: flat blocks give act %s" % acts)

    seen = {mb["code"] for result in codes.values() for mb in result.macroblocks}
    for needed in (1, 25, 31):
        if needed not in seen:
            raise AssertionError("ratecontrol: scale code %d never used (%s)" % (needed, sorted(seen)))
    if case.unit.rc_full[1] != (1 << 23) - 1 or not any(mb["fullness"] == -(1 << 23)
                                                        for mb in codes["P, linear, saturated low"].macroblocks):
        raise AssertionError("ratecontrol: fullness does not saturate")

    # The last code sent, not the previous macroblock's, decides quant
    quant_picture(case)
    case.summary = "scale codes used %s" % " ".join(str(c) for c in sorted(seen))
    return case


# Edge records: (mb_x, mb_y), changes to the default record, modes expected removed
EDGE_PICTURE = [
    ((0, 0), dict(field1=(-1, 0, 1)), {model.FIELD}),
    ((1, 0), dict(frame=(0, -1), dual=(0, 0), dm=(0, 0)), {model.FRAME, model.DUAL_PRIME}),
    ((2, 0), dict(field0=(0, -1, 1), dual=(0, 0), dm=(0, 1)), {model.FIELD}),
    ((3, 0), dict(frame=(1, 0), dual=(0, 1), dm=(1, 0)), {model.FRAME, model.DUAL_PRIME}),
    ((0, 1), dict(frame=(-1, 0)), {model.FRAME}),
    ((1, 1), dict(frame=(0, -32), field0=(0, -16, 0), field1=(0, -17, 1)), {model.FIELD}),
    ((2, 1), dict(frame=(0, 33), field0=(0, 15, 0), field1=(0, 15, 1), dual=(0, 10)), {model.FRAME}),
    ((3, 1), dict(frame=(0, 32), field0=(1, 0, 0), dual=(-2, 0), dm=(-1, 0)), {model.FIELD}),
    ((0, 2), dict(frame=(0, 1), dual=(0, -1), dm=(0, 0)), {model.FRAME}),
    ((1, 2), dict(field1=(0, 1, 1), dual=(0, 0), dm=(0, 0)), {model.FIELD, model.DUAL_PRIME}),
    ((2, 2), dict(dual=(0, 0), dm=(0, -1)), set()),
    ((3, 2), dict(dual=(0, -1), dm=(0, 0)), set()),
]

EDGE_RANGE = [
    ((3, 2), dict(frame=(-96, -48), field0=(95, 23, 0), field1=(-96, -24, 1)), set()),
    ((4, 2), dict(frame=(95, 47), dual=(63, 14), dm=(0, 1)), set()),
    ((5, 2), dict(frame=(0, 48), field0=(0, 24, 0)), {model.FRAME, model.FIELD}),
    ((2, 2), dict(dual=(64, 0), dm=(0, 0)), {model.DUAL_PRIME}),
    ((3, 3), dict(frame=(96, 0), field1=(0, -25, 1), dual=(-64, -17), dm=(0, 1)), {model.FRAME, model.FIELD}),
    ((4, 3), dict(frame=(-97, 0), field0=(96, 0, 0), dual=(-64, -17), dm=(-1, 1)),
     {model.FRAME, model.FIELD, model.DUAL_PRIME}),
    ((2, 3), dict(frame=(0, -49), dual=(0, 15), dm=(0, 0)), {model.FRAME, model.DUAL_PRIME}),
    ((6, 3), dict(field0=(-97, 0, 1), dual=(-16, -16), dm=(0, -1)), {model.FIELD}),
    ((5, 3), dict(dual=(-16, -17), dm=(0, 0)), {model.DUAL_PRIME}),
]


def edge_records(settings, table):
    changes = {position: (fields, removed) for position, fields, removed in table}
    records = []
    expected = []
    for mb_x, mb_y in settings.macroblocks():
        record = MotionRecord(dm=(0, 1) if mb_y == 0 else (0, -1) if mb_y == settings.height_mb - 1 else (0, 0))
        fields, removed = changes.get((mb_x, mb_y), ({}, set()))
        for name, value in fields.items():
            setattr(record, name, value)
        records.append(record)
        expected.append(removed)
    return records, expected


def check_removed(name, result, expected, vector_error):
    if result.vector_error != vector_error:
        raise AssertionError("%s: vector error %s, expected %s" % (name, result.vector_error, vector_error))
    for mb, modes in zip(result.macroblocks, expected):
        removed = {mode for mode in range(4) if mb["removed"] >> (2 * mode) & 1}
        if removed != modes:
            raise AssertionError("%s: macroblock %s removes %s, expected %s" % (name, mb["position"],
                                                                                 sorted(removed), sorted(modes)))


# pclk's rising edge before START, in ps after a clk edge, and the lengthened low phases of pclk after
# START's access phase, in ps, over one pclk period
PCLK_ALIGNMENT = 3300
PCLK_STRETCHES = tuple(range(0, 20000, 2500))

# pclk cycles in which a 1 x 1 I picture reaches its record at 2 lanes or more
HELD_WAIT = 3000


def crossing_pictures(case, scene):
    """Interrupt events close together: two vector errors a cycle apart, two pictures done with pclk held."""

    # Two failing records in a row, at pclk phases over one clk period
    settings = PictureSettings(p_picture=1, width_mb=3, height_mb=2, first_row=1, row_count=1, rc_target=300,
                               r_inv=6000, avg_act=400)
    for stretch in PCLK_STRETCHES:
        records = [MotionRecord(frame=(127, 0), dm=(-2, 0)), MotionRecord(frame=(127, 0), dm=(-2, 0)),
                   MotionRecord(dm=(0, -1))]
        result = case.picture(settings, scene.frame(3, 2, 6), scene.frame(3, 2, 5), records,
                              align=PCLK_ALIGNMENT, stretch=stretch,
                              title="two vector errors a cycle apart, pclk low %d ps longer at START" % stretch)
        check_removed("edges", result, [{model.FRAME, model.DUAL_PRIME}] * 2 + [set()], vector_error=True)

    # Picture A waits on dec_* while START of picture B waits in the crossing with pclk held
    settings = PictureSettings(p_picture=0, width_mb=1, height_mb=1, row_count=1, rc_target=300, r_inv=6000,
                               avg_act=400)
    case.operation(RECEIVER, 0, 1)
    case.picture(settings, scene.frame(1, 1, 7), wait=False, title="record held on dec_*")
    case.idle(HELD_WAIT)
    case.picture(settings, scene.frame(1, 1, 8), wait=False, held=True, align=PCLK_ALIGNMENT,
                 title="START taken with pclk held")
    case.finish_picture(idle=10, status_first=True)


def edges_case():
    case = Case("edges", 4)
    rng = case.rng
    scene = Scene(rng, velocity=(0.5, -0.5), noise=2.5)

    # I picture first after reset
    settings = PictureSettings(p_picture=0, width_mb=4, height_mb=2, row_count=2, rc_target=1000, r_inv=6000,
                               avg_act=400)
    case.picture(settings, scene.frame(4, 2, 0), full_i=200000, title="first picture after reset")

    # Vectors just inside and just outside the picture
    settings = PictureSettings(p_picture=1, width_mb=4, height_mb=3, row_count=3, rc_target=300, r_inv=6000,
                               avg_act=400)
    records, expected = edge_records(settings, EDGE_PICTURE)
    result = case.picture(settings, scene.frame(4, 3, 1), scene.frame(4, 3, 0), records, full_p=100000,
                          title="picture edges")
    check_removed("edges", result, expected, vector_error=True)

    # Vectors at the window's range and one beyond
    settings = PictureSettings(p_picture=1, width_mb=8, height_mb=6, first_row=2, row_count=2, f_code_h=5,
                               f_code_v=4, rc_target=300, r_inv=6000, avg_act=400)
    records, expected = edge_records(settings, EDGE_RANGE)
    result = case.picture(settings, scene.frame(8, 6, 2), scene.frame(8, 6, 1), records,
                          title="window range")
    check_removed("edges", result, expected, vector_error=True)

    # Dual-prime differential of -2
    settings = PictureSettings(p_picture=1, width_mb=2, height_mb=2, row_count=1, rc_target=300, r_inv=6000,
                               avg_act=400)
    records = [MotionRecord(frame=(4, 2), field0=(2, 1, 0), field1=(2, 1, 1), dual=(2, 1), dm=(0, -2)),
               MotionRecord(frame=(-4, 2), field0=(-2, 1, 1), field1=(-2, 1, 0), dual=(-2, 1), dm=(-2, 0))]
    result = case.picture(settings, scene.frame(2, 2, 3), scene.frame(2, 2, 2), records,
                          title="dual-prime differential of -2")
    check_removed("edges", result, [{model.DUAL_PRIME}, {model.DUAL_PRIME}], vector_error=False)

    # Narrow stripe of five rows, so the window's slots turn over at every row end
    settings = PictureSettings(p_picture=1, width_mb=4, height_mb=5, row_count=5, rc_target=300, r_inv=6000,
                               avg_act=400)
    records = scene_records(scene, rng, settings, 5)
    case.picture(settings, scene.frame(4, 5, 5), scene.frame(4, 5, 4), records, title="narrow stripe")

    crossing_pictures(case, scene)
    return case


def small_case():
    case = Case("small", 5)
    rng = case.rng
    scene = Scene(rng, velocity=(1.0, 0.5), noise=2.0)
    settings = PictureSettings(p_picture=1, width_mb=2, height_mb=2, row_count=1, rc_target=400, r_inv=6000,
                               avg_act=300)
    records = scene_records(scene, rng, settings, 1)
    result = case.picture(settings, scene.frame(2, 2, 1), scene.frame(2, 2, 0), records, full_p=120000)
    if result.vector_error:
        raise AssertionError("small: a record was refused")
    settings = PictureSettings(p_picture=0, width_mb=2, height_mb=1, row_count=1, rc_target=900, r_inv=6000,
                               avg_act=300)
    case.picture(settings, scene.frame(2, 1, 2), full_i=200000)
    return case


# Addresses next to RC_FIXED that stay refused in 1.1: misaligned, and 0x03C with one upper bit set
# (0x43C is a QTABLE word)
RC_FIXED_NEIGHBOURS = (0x03D, 0x03E, 0x03F, 0x07C, 0x0BC, 0x13C, 0x23C, 0x83C, 0xC3C)


def registers_case(release=model.RELEASE_1_0):
    changed = release >= model.RELEASE_1_1
    case = Case("registers_1_1" if changed else "registers", 6, enable_irq=False, release=release)
    rng = case.rng

    # Reset values
    for address in sorted(model.register_names(release)):
        case.read(address)

    # Error responses
    refused = (0x001, 0x002, 0x003, 0x00E, 0x405, 0x03C, 0x048, 0x04C, 0x100, 0x3FC, 0x600, 0xFFC)
    if changed:
        refused = tuple(address for address in refused if address != model.RC_FIXED) + RC_FIXED_NEIGHBOURS
    for address in refused:
        case.read(address, error=True)
        case.write(address, 0xFFFFFFFF, expect="error")
    for address in model.READ_ONLY:
        case.write(address, 0x5A5A5A5A, expect="error")
        case.read(address)

    # Check that no refused write reached RC_FIXED
    if changed:
        case.read(model.RC_FIXED)

    # Refused configurations and starts
    for config in (0x100, 0x010, 0xA10, 0x1A0, 0xF90):
        case.write(model.PIC_CONFIG, config, expect="error")
    case.read(model.PIC_CONFIG)
    for size, stripe in ((0x0100, 0x100), (0x0001, 0x100), (0x0101, 0x000), (0x0179, 0x100),
                         (0x4501, 0x100), (0x0301, 0x202), (0x0301, 0x301)):
        case.write(model.PIC_SIZE, size)
        case.write(model.STRIPE, stripe)
        case.write(model.CONTROL, 1, expect="error")
        case.read(model.STATUS)

    # Unused bits and sign extension
    for address, data in ((model.PIC_CONFIG, 0xFFFFF99F), (model.PIC_SIZE, 0xFFFFFFFF), (model.STRIPE, 0x80FF80FF),
                          (model.RC_TARGET, 0xFFFFFFFF), (model.RC_R_INV, 0x12345678),
                          (model.RC_AVG_ACT, 0xFFFF8001), (model.RC_FULL_I, 0x00800000),
                          (model.RC_FULL_P, 0xAB123456), (model.IRQ_ENABLE, 0xFFFFFFFF)):
        case.write(address, data)
        case.read(address)
    if changed:
        for data in (0xFFFFFFFF, 0xFFFFFFC0, 0x2A, 0x15, 0x20):
            case.write(model.RC_FIXED, data)
            case.read(model.RC_FIXED)
    case.write(model.CONTROL, 0)
    case.read(model.STATUS)

    # Quantizer table read back, every bit high and low once
    for j in (0, 1, 31, 32, 64, 95, 96, 127):
        case.read(model.QTABLE + 4 * j)
    saved = DEFAULT_QTABLE[7]
    for data in (0xFFFFFFFF, 0x00000000, 0xAAAA5555, 0x5555AAAA, saved):
        case.write(model.QTABLE + 4 * 7, data)
        case.read(model.QTABLE + 4 * 7)

    # Accesses while a picture runs, in 1.1 with the fixed code of 0 written above
    case.write(model.IRQ_ENABLE, 1)
    settings = PictureSettings(p_picture=0, width_mb=4, height_mb=1, row_count=1, rc_target=800, r_inv=6000,
                               avg_act=300, fixed_enable=int(changed))
    scene = Scene(rng, velocity=(0, 0), noise=2.0)
    case.picture(settings, scene.frame(4, 1, 0), full_i=250000, wait=False, title="accesses while busy",
                 write_fixed=False)
    case.read(model.STATUS)
    case.read(model.QTABLE + 8, error=True)
    case.write(model.QTABLE + 8, 0x12345678, expect="error")
    case.write(model.CONTROL, 1, expect="error")
    case.write(model.RC_FULL_I, 0x111111, expect="error")
    case.write(model.RC_FULL_P, 0x222222, expect="error")
    case.write(model.PIC_SIZE, 0x0105)
    case.read(model.PIC_SIZE)
    if changed:
        case.write(model.RC_FIXED, 0x3F)
        case.read(model.RC_FIXED)
    case.finish_picture(idle=4000, clear=False)
    case.read(model.STATUS)
    case.read(model.QTABLE + 8)
    if changed:
        case.read(model.RC_FIXED)

    # Interrupt status, write one to clear
    for data in (0, 2, 1):
        case.write(model.IRQ_STATUS, data)
        case.read(model.IRQ_STATUS)
    return case


# Fixed quantizer of Release 1.1

FIXED_CODES = (1, 8, 20, 31, 0)


def mapped_code(code):
    """Code that the non-linear map would make of a fixed code taken as qc."""
    return model.scale_code(1 << 24, max(code, 1), 1)


def records_with(case, settings, current, reference, records, **changes):
    """Records of one picture from the case's present state, with some settings changed."""
    unit = copy.deepcopy(case.unit)
    return unit.run_picture(dataclasses.replace(settings, **changes), current, reference, list(records)).records


class FixedPictures:
    """Pictures of the fixed case, each checked against the faults it must expose."""

    def __init__(self, case, scene, width_mb, height_mb):
        self.case = case
        self.scene = scene
        self.width_mb = width_mb
        self.height_mb = height_mb
        self.time = 0
        self.frame = scene.frame(width_mb, height_mb, 0)

    def next_picture(self, p_picture, fixed_enable, fixed_code, q_scale_type, title, full=None, wait=True,
                     write_fixed=True, **rates):
        case = self.case
        self.time += 1
        reference = self.frame
        self.frame = self.scene.frame(self.width_mb, self.height_mb, self.time)
        settings = PictureSettings(p_picture=p_picture, width_mb=self.width_mb, height_mb=self.height_mb,
                                   row_count=self.height_mb, q_scale_type=q_scale_type,
                                   alternate_scan=q_scale_type, fixed_enable=fixed_enable,
                                   fixed_code=fixed_code, **rates)
        records = scene_records(self.scene, case.rng, settings, self.time) if p_picture else []
        reference = reference if p_picture else None

        # The mode must show in the records, and a fixed code must not go through the non-linear map
        if fixed_enable:
            plain = records_with(case, settings, self.frame, reference, records, fixed_enable=0)
            working = settings.working_fixed_code()
            mapped = mapped_code(working) if q_scale_type else working
            wrong = records_with(case, settings, self.frame, reference, records, fixed_code=mapped)
        fullness = case.unit.rc_full[p_picture]
        result = case.picture(settings, self.frame, reference, records,
                              full_i=None if p_picture else full, full_p=full if p_picture else None,
                              wait=wait, title=title, write_fixed=write_fixed)
        if result.vector_error:
            raise AssertionError("fixed: a record was refused")
        codes = [mb["code"] for mb in result.macroblocks]
        if fixed_enable:
            if codes != [working] * len(codes) or any(mb["quant"] for mb in result.macroblocks):
                raise AssertionError("fixed: picture %d codes %s" % (case.pictures, codes))
            if plain == result.records:
                raise AssertionError("fixed: picture %d looks the same without the mode" % case.pictures)
            if mapped != working and wrong == result.records:
                raise AssertionError("fixed: picture %d looks the same with code %d mapped to %d"
                                     % (case.pictures, working, mapped))
        elif len(set(codes)) < 2:
            raise AssertionError("fixed: picture %d without the mode keeps one code %s" % (case.pictures, codes))
        return result, fullness


def fixed_case():
    case = Case("fixed", 7, release=model.RELEASE_1_1)
    rng = case.rng
    scene = Scene(rng, velocity=(1.0, -0.5), disk_velocity=(-1.5, 1.0), noise=2.5)
    pictures = FixedPictures(case, scene, 2, 2)
    rates = dict(rc_target=300, r_inv=30000, avg_act=200)

    # Reset value and read-back
    case.read(model.RC_FIXED)
    for data in (0x3F, 0x00, 0xFFFFFFE0, 0x1F):
        case.write(model.RC_FIXED, data)
        case.read(model.RC_FIXED)

    # Rate control without the mode
    pictures.next_picture(0, 0, 8, 0, "rate control before the mode", full=60000, **rates)
    pictures.next_picture(1, 0, 8, 0, "rate control before the mode", full=60000, **rates)

    # Every fixed code in both scale types, in I and P pictures, with d going on from picture to picture
    start = list(case.unit.rc_full)
    for q_scale_type in (0, 1):
        for code in FIXED_CODES:
            for p_picture in (0, 1):
                pictures.next_picture(p_picture, 1, code, q_scale_type, "fixed code %d" % code, **rates)
    moved = list(case.unit.rc_full)

    # Enable cleared with a code left in place; each type starts from the fullness that the mode left
    for p_picture, code in ((0, 31), (1, 8)):
        result, fullness = pictures.next_picture(p_picture, 0, code, 1, "mode cleared", **rates)
        first = result.macroblocks[0]
        if fullness != moved[p_picture] or model.scale_code(start[p_picture], first["k"], 1) == first["code"]:
            raise AssertionError("fixed: the picture after the mode does not show the fullness that it left")

    # A write during a picture applies from the next START, in both directions
    pictures.next_picture(0, 1, 20, 0, "RC_FIXED written during the picture", wait=False, **rates)
    case.write(model.RC_FIXED, 0x1F)
    case.read(model.RC_FIXED)
    case.finish_picture(idle=3000)
    pictures.next_picture(0, 0, 31, 0, "mode cleared by the write", write_fixed=False, **rates)
    pictures.next_picture(0, 0, 31, 1, "RC_FIXED written during the picture", wait=False, write_fixed=False,
                          **rates)
    case.write(model.RC_FIXED, 0x28)
    case.read(model.RC_FIXED)
    case.finish_picture(idle=3000)
    pictures.next_picture(1, 1, 8, 1, "mode set by the write", write_fixed=False, **rates)
    case.summary = "d_I %d to %d, d_P %d to %d over the fixed pictures" % (start[0], moved[0], start[1], moved[1])
    return case


# Record intervals: pass counts that make the refill wait

INTRA_WIDTHS = range(1, 9)
ALTERNATING_PASSES = ((1, 4), (2, 4))


def with_passes(record, passes):
    """Remove modes with out-of-range vectors and a differential of -2, leaving this many passes."""
    if passes <= 2:
        record.field0 = (127,) + tuple(record.field0[1:])
        record.dm = (record.dm[0], -2)
    if passes == 1:
        record.frame = (127, record.frame[1])
    return record


def pass_counts(result):
    return [4 - bin(mb["removed"]).count("1") // 2 for mb in result.macroblocks]


def interval_settings(width_mb, height_mb, first_row=0, row_count=None, **fields):
    return PictureSettings(p_picture=1, width_mb=width_mb, height_mb=height_mb, first_row=first_row,
                           row_count=row_count or height_mb, rc_target=400, r_inv=6000, avg_act=300, **fields)


def run_interval_picture(case, scene, settings, records, passes, title):
    width_mb = settings.width_mb
    height_mb = settings.height_mb
    result = case.picture(settings, scene.frame(width_mb, height_mb, 1), scene.frame(width_mb, height_mb, 0),
                          records, full_p=120000 if case.pictures == 0 else None, title=title)
    if pass_counts(result) != passes:
        raise AssertionError("%s: passes %s, aimed at %s" % (case.name, pass_counts(result), passes))


def interval_picture(case, width_mb, height_mb, passes, title):
    scene = Scene(case.rng, velocity=(1.0, 0.5), noise=2.0)
    settings = interval_settings(width_mb, height_mb)
    records = [with_passes(record, count)
               for record, count in zip(scene_records(scene, case.rng, settings, 1, wild=0), passes)]
    run_interval_picture(case, scene, settings, records, passes, title)


def intra_pass_case(width_mb):
    case = Case("intra_pass_%d" % width_mb, 20 + width_mb)
    interval_picture(case, width_mb, 3, [1] * (3 * width_mb), "intra pass alone")
    return case


def alternating_case(short, long):
    """Both orders of the two pass counts, each in a picture of its own."""
    case = Case("passes_%d_%d" % (short, long), 30 + short)
    for first, second in ((short, long), (long, short)):
        passes = [(first, second)[index % 2] for index in range(24)]
        interval_picture(case, 12, 2, passes, "%d and %d passes alternating" % (first, second))
    return case


def reads_case():
    """A three-pass macroblock with many window reads, then four-pass ones, on an 11 x 7 P picture."""
    case = Case("reads_3_4", 40)
    scene = Scene(case.rng, velocity=(1.0, 0.5), noise=2.0)
    settings = interval_settings(11, 7, first_row=2, row_count=3, f_code_h=5, f_code_v=4)

    # Remove frame prediction from the first macroblock by its frame vector alone
    records = [MotionRecord(frame=(127, 3), field0=(61, 19, 1), field1=(61, 10, 1), dual=(39, 2), dm=(-1, 0)),
               MotionRecord(frame=(95, -11), field0=(-31, -23, 1), field1=(-31, -15, 1), dual=(1, -6), dm=(1, 0))]
    records += [MotionRecord() for _ in range(31)]
    run_interval_picture(case, scene, settings, records, [3] + [4] * 32,
                         "three passes with many window reads, then four")
    return case


CASES = {
    "workload": workload_case,
    "modes": modes_case,
    "ratecontrol": ratecontrol_case,
    "edges": edges_case,
    "small": small_case,
    "registers": registers_case,
    "registers_1_1": lambda: registers_case(model.RELEASE_1_1_RTL),
    "fixed": fixed_case,
}
CASES.update({"intra_pass_%d" % width: (lambda width=width: intra_pass_case(width)) for width in INTRA_WIDTHS})
CASES.update({"passes_%d_%d" % pair: (lambda pair=pair: alternating_case(*pair)) for pair in ALTERNATING_PASSES})
CASES["reads_3_4"] = reads_case


# Window summary

def window_summary(cases):
    lines = []
    worst = {}
    for case in cases:
        for entry in case.window_counts:
            picture, position, record, mode, block, kind, memory, count = entry
            key = kind
            if key not in worst or count > worst[key][0]:
                worst[key] = (count, case.name, picture, position, mode, block, memory, record)
    for kind in ("luma", "chroma"):
        if kind in worst:
            count, name, picture, position, mode, block, memory, record = worst[kind]
            lines.append("worst %s window memory: %d words in a %d-cycle block (%s picture %d, macroblock %s, "
                         "%s pass, block %d, memory %d)" % (kind, count, 64 // model.WINDOW_CHECK_LANES, name, picture, position,
                                                           mode, block, memory))
    return lines, worst


def bullet(text):
    return textwrap.fill(text, width=78, initial_indent="- ", subsequent_indent="  ")


def write_readme(folder, cases, window_lines, plan_lines):
    rows = [("case", "release", "pictures", "macroblocks", "P macroblocks", "program words")]
    for case in cases:
        release = "1.1" if case.release >= model.RELEASE_1_1 else "1.0" if case.name == "registers" else "both"
        rows.append((case.name, release, str(case.pictures), str(case.macroblocks), str(case.p_macroblocks),
                     str(len(case.program))))
    widths = [max(len(row[n]) for row in rows) for n in range(len(rows[0]))]
    rule = " ".join("=" * w for w in widths)
    table = [rule, " ".join(cell.ljust(w) for cell, w in zip(rows[0], widths)).rstrip(), rule]
    table += [" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    text = """.. Generated by {generator}; do not edit.

Test cases
==========

Each folder holds one case for the top-level testbench. The files are read
with ``$readmemh``. Element 0 of every file is the number N of data words
that follow, and elements 1 to N are the data, one word a line.

============ ====== ==========================================================
file         width  contents
============ ====== ==========================================================
``prog.hex`` 64     APB program: bits 63:56 operation, 43:32 ``paddr``,
                    31:0 data
``cur.hex``  32     ``cur_data`` words of every picture, in port order
``mv.hex``   64     ``mv_data`` records of every P picture
``ref.hex``  64     ``ref_data`` beats of every P picture, lines outside the
                    picture as 0
``dec.hex``  64     expected ``dec_data`` records, in order
============ ====== ==========================================================

========= ============================================================
operation meaning
========= ============================================================
01        write, expect OKAY
02        write, expect ``pslverr``
03        read, expect OKAY and exactly the data
04        read, expect ``pslverr``
05        write ``CONTROL`` = 1 (START), expect OKAY, then wait until
          the picture is done
06        idle for ``data`` ``pclk`` cycles
07        wait for a ``clk`` edge in a low phase of ``pclk``, and raise
          ``pclk`` ``data`` ps after it
08        hold ``dec_ready`` low (``data`` 1), or let the testbench's
          receiver drive it again (``data`` 0)
09        write ``CONTROL`` = 1 (START) while the picture before it holds
          its record on ``dec_*``: ``pclk`` stops low after the edge
          that first samples the access phase, ``dec_ready`` rises at
          once, and ``pclk`` runs again once both pictures have given
          every record. Expect OKAY
0A        lengthen by ``data`` ps the low phase of ``pclk`` that
          follows the first edge of the next access phase
========= ============================================================

Every case starts after both resets, writes ``QTABLE`` first and sets
``IRQ_ENABLE`` bit 0 before its first picture, so the testbench can wait for
``irq`` or poll ``STATUS``.
After each picture the program reads the cost sums, ``ACT_SUM``,
``MB_COUNT``, ``RC_FULL_I``, ``RC_FULL_P`` and ``IRQ_STATUS``, then clears
``IRQ_STATUS``. Records are checked as they arrive, whichever operation
started the picture. In ``registers`` one picture is started by a plain
write (01), accessed while it is busy and then given 4,000 idle ``pclk``
cycles, so ``cur_data`` must be offered without long gaps there. The
``STATUS`` reads of ``registers`` expect ``LANES`` = {lanes}.

The last pictures of ``edges`` bring interrupt events close together. Eight
P pictures of 3 x 1 macroblocks each have two records in a row that fail the
vector checks, so two vector-error events come one ``clk`` cycle apart. Each
picture starts with ``pclk`` at the same place against ``clk`` (07) and
lengthens the low phase at its ``START`` (0A) by 0 to 17.5 ns in steps of
2.5 ns, which moves ``pclk`` over a whole period against the events. The
program then expects ``IRQ_STATUS`` = 3. Two 1 x 1 I pictures follow, the
first with its record held on ``dec_*`` (08) and the second started by 09,
so both pictures are done while ``pclk`` is stopped. Ten ``pclk`` cycles
after that ``START``, the program expects ``IRQ_STATUS`` = 1.

The last picture of ``ratecontrol`` is a P picture of 7 x 1 macroblocks on a
nearly flat reference (pels 100 to 102) with zero vectors. Macroblocks 1 and
6 have random luma and are coded intra, the others are not coded. The rate
control moves the scale code from 2 to 4 at macroblock 2, which sends no
code, so macroblock 6 must send code 4 with ``quant``.

The release column says which revision of the unit a case is written for.
``registers`` reads ``ID`` as revision 0x01 and expects 0x03C to be refused,
and ``registers_1_1`` is its form for revision 0x03 (Release 1.1 with the
fixed-quantizer change in the RTL), which also checks ``RC_FIXED`` and the
addresses around it. ``fixed`` runs whole I and P pictures in fixed-quantizer mode with
codes 1, 8, 20, 31 and 0 in both scale types, clears the mode between
pictures, and writes ``RC_FIXED`` during two pictures that were started by a
plain write, each followed by 3,000 idle ``pclk`` cycles. The other cases
never write ``RC_FIXED`` and hold for every revision. Give the testbench
``+revision=3`` for the unit with the change in its RTL.

The interval cases set the number of passes of every macroblock through its
record. A frame vector and a first field vector with an x of 127, outside the
window's range, remove frame and field prediction, and a dual-prime
differential of -2 removes dual-prime. In ``intra_pass_W`` every macroblock of
a P picture of 3 rows and W macroblocks runs the intra pass alone. In
``passes_1_4`` and ``passes_2_4`` macroblocks of one pass (or two, intra and
frame) alternate with macroblocks of four passes, in two P pictures of 12 x 2
macroblocks, the shorter first in the first picture and second in the other.
``reads_3_4`` is one P picture of 11 x 7 macroblocks, coded on rows 2 to 4.
Its first macroblock runs three passes (intra, field and dual-prime) with
vectors that read many window words and hold off the refill of the column
that the second macroblock needs, and every macroblock after it runs four
passes. ``make lanes`` runs them at 2, 4 and 8 lanes with every input offered
without gaps and ``dec_ready`` high, and judges the longest interval between
records.

{table}

Window reads at ``LANES`` = {window_lanes}, counted per block and per memory over
every P macroblock:

{window}

The plan's worst cases, placed in ``workload``:

{plan}
""".format(generator=GENERATOR, lanes=LANES, window_lanes=model.WINDOW_CHECK_LANES, table="\n".join(table),
           window="\n".join(bullet(line[0].upper() + line[1:] + ".") for line in window_lines),
           plan="\n".join(bullet(line[0].upper() + line[1:] + ".") for line in plan_lines))
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(text)


def generate(folder, names, trace_folder):
    cases = []
    for name in names:
        print("generating %s" % name, flush=True)
        case = CASES[name]()
        cases.append(case)
        print("  %d pictures, %d macroblocks (%d P), %d program words, %d cur words, %d records, %d refill beats"
              % (case.pictures, case.macroblocks, case.p_macroblocks, len(case.program), len(case.current),
                 len(case.vectors), len(case.refill)), flush=True)
        if hasattr(case, "summary"):
            print("  " + case.summary)
        destination = os.path.join(folder, name)
        os.makedirs(destination, exist_ok=True)
        for file_name, text in case.files().items():
            with open(os.path.join(destination, file_name), "w") as handle:
                handle.write(text)
        if trace_folder:
            os.makedirs(trace_folder, exist_ok=True)
            with open(os.path.join(trace_folder, name + ".txt"), "w") as handle:
                handle.write("\n".join(case.trace) + "\n")

    window_lines, _ = window_summary(cases)
    plan_lines = [line for case in cases for line in getattr(case, "plan_worst", [])]
    for line in window_lines + plan_lines:
        print(line)
    if set(names) == set(CASES):
        write_readme(folder, cases, window_lines, plan_lines)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench's case files from the reference model.")
    parser.add_argument("--out", default=CASE_FOLDER, help="case folder (default tests/cases)")
    parser.add_argument("--trace", metavar="DIR", help="write a readable trace of each case into DIR")
    parser.add_argument("--check", action="store_true", help="regenerate and compare with the case folder")
    parser.add_argument("cases", nargs="*", help="cases to generate (default all)")
    options = parser.parse_args()
    names = options.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)

    if not options.check:
        generate(options.out, names, options.trace)
        return 0

    # Compare a fresh generation with the committed files
    scratch = tempfile.mkdtemp(prefix="mdu-cases-")
    try:
        generate(scratch, names, options.trace)
        differences = []
        for name in names:
            for file_name in ("prog.hex", "cur.hex", "mv.hex", "ref.hex", "dec.hex"):
                committed = os.path.join(options.out, name, file_name)
                fresh = os.path.join(scratch, name, file_name)
                if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    differences.append(os.path.join(name, file_name))
        if set(names) == set(CASES):
            committed = os.path.join(options.out, "README.rst")
            if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(scratch, "README.rst"),
                                                                shallow=False):
                differences.append("README.rst")
        for difference in differences:
            print("differs: %s" % difference)
        print("%d passed, %d failed" % (0 if differences else 1, 1 if differences else 0))
        return 1 if differences else 0
    finally:
        shutil.rmtree(scratch)


if __name__ == "__main__":
    sys.exit(main())
