#!/usr/bin/env python3
# Self-test of the reference model

import math
import sys

import gen_cases as cases
import mdu_model as model
import mdu_tables as tables

results = []


def check(name, got, expected):
    passed = got == expected
    results.append(passed)
    print("%-44s %s" % (name, "ok" if passed else "FAILED: got %r, expected %r" % (got, expected)))


def kraft_sum(lengths):
    return sum(2.0 ** -length for length in lengths)


# Table integrity
for u in range(8):
    scale = 1 / math.sqrt(2) if u == 0 else 1
    row = tuple(round(4096 * scale / 2 * math.cos((2 * x + 1) * u * math.pi / 16)) for x in range(8))
    check("DCT matrix row %d" % u, tables.DCT_MATRIX[u], row)
check("zigzag is a permutation", sorted(sum(tables.ZIGZAG, ())), list(range(64)))
check("alternate is a permutation", sorted(sum(tables.ALTERNATE, ())), list(range(64)))
check("Table B-9 covers every pattern", None in tables.CBP_LENGTHS, False)
check("Table B-9 prefix code", kraft_sum(tables.CBP_LENGTHS) <= 1, True)
check("Table B-10 prefix code", kraft_sum(tables.MOTION_CODE_LENGTHS[:1]
                                          + tuple(n - 1 for n in tables.MOTION_CODE_LENGTHS[1:])) <= 1, True)
check("Table B-12 prefix code", kraft_sum(tables.DC_SIZE_LUMA) <= 1, True)
check("Table B-13 prefix code", kraft_sum(tables.DC_SIZE_CHROMA) <= 1, True)

# Run-level codes without their sign bits, with end of block and escape
b14 = [n - 1 for row in tables.B14_LENGTHS for n in row] + [2, 6]
b15 = [n - 1 for row in tables.B15_LENGTHS for n in row] + [4, 6]
check("Table B-14 prefix code", kraft_sum(b14) <= 1, True)
check("Table B-15 prefix code", kraft_sum(b15) <= 1, True)

# DCT of a constant block
# Row pass: (8 x 1448 x 100 + 512) >> 10 = 1131; column pass: (8 x 1448 x 1131 + 8192) >> 14 = 800
flat = model.forward_dct([[100] * 8 for _ in range(8)])
check("DCT of 100: DC", flat[0][0], 800)
check("DCT of 100: AC all zero", sum(abs(value) for row in flat for value in row) - 800, 0)
check("DCT of -100: DC", model.forward_dct([[-100] * 8 for _ in range(8)])[0][0], -800)
check("DCT of 255: DC", model.forward_dct([[255] * 8 for _ in range(8)])[0][0], 2040)

# Quantizer: F = 100, W = 16 (Rw = 16384), code 4 linear (qs = 8, Rs = 8192)
# m1 = 1638400, m1 >> 12 = 400, m2 = 3276800, non-intra 3276800 >> 18 = 12, intra 13
order = model.scan_order(0)
weights = [16384] * 64
coefficients = [[0] * 8 for _ in range(8)]
coefficients[0][0] = 800
coefficients[0][1] = 100
coefficients[1][0] = -100
check("scale reciprocal of 8", model.scale_reciprocal(8), 8192)
check("scale reciprocal of 1", model.scale_reciprocal(1), 65536)
check("scale reciprocal of 112", model.scale_reciprocal(112), 585)
levels = model.quantize(coefficients, False, weights, 8, order)
check("non-intra level of 100 at qs 8", levels[1], 12)
check("non-intra level of -100 at qs 8", levels[2], -12)
levels = model.quantize(coefficients, True, weights, 8, order)
check("intra level of 100 at qs 8", levels[1], 13)
check("intra DC of 800", levels[0], 100)
check("non-linear code 9", model.quantiser_scale(9, 1), 10)

# Run-level cost
# First coefficient 1 (2), run 2 level -2 (8), run 6 level 1 (7), end of block (2)
levels = [0] * 64
levels[0] = 1
levels[3] = -2
levels[10] = 1
check("non-intra block cost", model.coefficient_bits(levels, False, 0), 19)
levels = [0] * 64
levels[0] = 41
check("non-intra escape", model.coefficient_bits(levels, False, 0), 26)
levels = [0] * 64
levels[0] = 57
levels[1] = 3
check("intra block, Table B-14", model.coefficient_bits(levels, True, 0), 8)
check("intra block, Table B-15", model.coefficient_bits(levels, True, 1), 9)
check("DC difference -5", model.dc_bits(-5, False), 6)
check("DC difference 0, chroma", model.dc_bits(0, True), 2)

# Vector cost
# Dual-prime (2, 1) from zero, no field select: x 4, y 3, dm_x 1, dm_y 2
check("vector 3 from 0, f_code 1", model.motion_component_bits(3, 0, 1), 5)
check("vector 13 from 0, f_code 3", model.motion_component_bits(13, 0, 3), 9)
check("vector 20 from -20, f_code 1", model.motion_component_bits(20, -20, 1), 10)
check("vector 7 from 7", model.motion_component_bits(7, 7, 4), 1)
dual = model.MotionRecord(dual=(2, 1), dm=(0, 1))
check("dual-prime vectors", model.motion_bits(model.DUAL_PRIME, dual, [[0, 0], [0, 0]], 1, 1), 10)
check("dual-prime derived, positive", model.derived_vectors(5, 3, 0, 0), [(3, 1), (8, 6)])
check("dual-prime derived, negative", model.derived_vectors(-5, -3, 0, 0), [(-3, -3), (-8, -4)])

# Header: P picture, coded, no quant, 2 bits of vectors, pattern 60
check("P header, pattern 60", model.header_bits(1, False, 0, True, 2, 60), 10)
check("P header, not coded", model.header_bits(1, False, 1, False, 2, 0), 8)
check("I header with quant", model.header_bits(0, True, 1, True, 0, 63), 9)

# Rate-control step
# d = 100000 + 3000 - 2000 = 101000, nact = 256, k = 31 x 256 x 4096 >> 16 = 496, qs = 2
k = model.activity_factor(100, 100, 4096)
fullness = model.saturate_fullness(100000 + 3000 - 2000)
check("activity factor", k, 496)
check("scale code, linear", model.scale_code(fullness, k, 0), 2)
check("scale code, non-linear", model.scale_code(fullness, k, 1), 4)
check("scale code of negative fullness", model.scale_code(-5, k, 0), 1)
check("fullness saturates", model.saturate_fullness((1 << 23) - 10 + 100), (1 << 23) - 1)

# Vector checks at the window range
check("frame vector at the range", model.frame_vector_ok(-96, 47, 3, 2, 8, 6), True)
check("frame vector beyond the range", model.frame_vector_ok(96, 0, 3, 2, 8, 6), False)
check("frame vector left of the picture", model.frame_vector_ok(-1, 0, 0, 0, 4, 2), False)
check("field vector below the picture", model.field_vector_ok(0, 1, 0, 1, 4, 2), False)

# Half-pel predictions from a known reference
# Frame vector (3, 5) at pel (0, 0) averages (1, 2), (2, 2), (1, 3), (2, 3) of x + 2 y: (26 + 2) >> 2 = 7
# Field vector (0, 1) from the bottom field averages frame lines 1 and 3: (2 + 6 + 1) >> 1 = 4
# Dual-prime (0, 0) at macroblock row 1: line 16 gives 56, lines 15 and 17 give (25 + 89 + 1) >> 1 = 57
ramp = model.Frame(2, 3)
squares = model.Frame(2, 3)
for line in range(48):
    for x in range(32):
        ramp.luma[line][x] = x + 2 * line
        squares.luma[line][x] = line * line % 200
vectors = model.MotionRecord(frame=(3, 5), field0=(0, 1, 1), dual=(0, 0))
check("frame prediction", model.predict_plane(model.FRAME, vectors, ramp.luma, 16, 0, 0, False, False)[0][0][0], 7)
check("field prediction", model.predict_plane(model.FIELD, vectors, ramp.luma, 16, 0, 0, False, False)[0][0][0], 4)
check("dual-prime prediction",
      model.predict_plane(model.DUAL_PRIME, vectors, squares.luma, 16, 0, 1, False, False)[0][0][0], 57)

# Removed candidates and the vector error
check("differential of -2", model.check_vectors(model.MotionRecord(dm=(-2, 0)), 1, 1, 3, 3),
      ({model.DUAL_PRIME}, False))
check("derived vector above the picture", model.check_vectors(model.MotionRecord(), 1, 0, 3, 3),
      ({model.DUAL_PRIME}, True))

# Record fields
record = model.MotionRecord(frame=(-96, 47), field0=(95, -24, 1), field1=(-3, 23, 0), dual=(7, -5), dm=(-1, 1))
check("motion-vector record round trip", model.MotionRecord.unpack(record.pack()), record)

# A flat intra macroblock
# Luma blocks 3 + 2 bits, chroma blocks 2 + 2 bits, header 3 bits: 31
unit = model.Model()
for table in range(4):
    for j in range(32):
        unit.qtable[32 * table + j] = 16384 | 16384 << 16
picture = model.PictureSettings(p_picture=0, width_mb=1, height_mb=1, rc_target=31, r_inv=4096, avg_act=1)
result = unit.run_picture(picture, model.Frame(1, 1, fill=128), None, [])
check("flat macroblock record", hex(result.records[0]),
      hex(model.pack_decision(0, 0, 0, 1, 63, 31, 0xFC, 0, 0, 1)))
check("flat macroblock fullness", unit.rc_full[0], 0)

# Registers of each release
# ID bits 7:0 give the revision, and 0x03C is RC_FIXED from 1.1 on
for release, revision in ((model.RELEASE_1_0, 0x4D445501), (model.RELEASE_1_1, 0x4D445502),
                          (model.RELEASE_1_1_RTL, 0x4D445503)):
    registers = model.RegisterFile(model.Model(release=release))
    check("ID of revision %d" % release, hex(registers.read(model.ID)), hex(revision))
    check("0x03D refused, revision %d" % release, (registers.read(0x03D), registers.write(0x03D, 1)),
          (None, "error"))
    check("0x048 refused, revision %d" % release, (registers.read(0x048), registers.write(0x048, 1)),
          (None, "error"))
registers = model.RegisterFile(model.Model(release=model.RELEASE_1_0))
check("0x03C refused in 1.0", (registers.read(model.RC_FIXED), registers.write(model.RC_FIXED, 0x28)),
      (None, "error"))
registers = model.RegisterFile(model.Model(release=model.RELEASE_1_1))
check("RC_FIXED reset value", registers.read(model.RC_FIXED), 0)
check("RC_FIXED unused bits", (registers.write(model.RC_FIXED, 0xFFFFFFFF), registers.read(model.RC_FIXED)),
      ("done", 0x3F))
check("RC_FIXED code 0 reads back 0", (registers.write(model.RC_FIXED, 0x20), registers.read(model.RC_FIXED)),
      ("done", 0x20))
settings = registers.picture_settings()
check("RC_FIXED code 0 works as 1", (settings.fixed_enable, settings.fixed_code, settings.working_fixed_code()),
      (1, 0, 1))
registers.busy = True
check("RC_FIXED written while busy", (registers.write(model.RC_FIXED, 0x14), registers.read(model.RC_FIXED)),
      ("done", 0x14))


# Fixed quantizer
# A row of two textured intra macroblocks with the table of the flat macroblock above
def textured_frame():
    frame = model.Frame(2, 1)
    for line in range(16):
        for x in range(32):
            frame.luma[line][x] = (7 * x + 13 * line + (x * line) % 17) % 200 + 20
    for plane in (frame.cb, frame.cr):
        for line in range(8):
            for x in range(16):
                plane[line][x] = (5 * x + 3 * line) % 90 + 80
    return frame


def fixed_run(q_scale_type, enable, code, release=model.RELEASE_1_1, fullness=300000):
    unit = model.Model(release=release)
    for table in range(4):
        for j in range(32):
            unit.qtable[32 * table + j] = 16384 | 16384 << 16
    unit.load_fullness(0, fullness)
    picture = model.PictureSettings(p_picture=0, width_mb=2, height_mb=1, q_scale_type=q_scale_type,
                                    rc_target=100, r_inv=40000, avg_act=50, fixed_enable=enable,
                                    fixed_code=code)
    return unit, unit.run_picture(picture, textured_frame(), None, [])


def without_code(record):
    return record & ~(31 << 17)


# Code 8 with q_scale_type 1 quantizes with a scale of 8, like code 4 in linear mode
_, nonlinear = fixed_run(1, 1, 8)
_, linear = fixed_run(0, 1, 4)
check("fixed code 8, non-linear: record codes", [mb["code"] for mb in nonlinear.macroblocks], [8, 8])
check("fixed code 8, non-linear: quant", [mb["quant"] for mb in nonlinear.macroblocks], [0, 0])
check("fixed code 8, non-linear, as linear 4", [without_code(r) for r in nonlinear.records],
      [without_code(r) for r in linear.records])
_, mapped = fixed_run(1, 1, 12)
check("fixed code 8 differs from code 12", nonlinear.records != mapped.records, True)

# Codes 20 and 31 stay as written, although the non-linear map never gives 31
_, result = fixed_run(1, 1, 31)
check("fixed code 31, non-linear", [mb["code"] for mb in result.macroblocks], [31, 31])
_, linear = fixed_run(0, 1, 20)
_, nonlinear = fixed_run(1, 1, 20)
check("fixed code 20: scale 40 in both modes", [without_code(r) for r in nonlinear.records],
      [without_code(r) for r in linear.records])

# Code 0 works as code 1
_, zero = fixed_run(1, 1, 0)
_, one = fixed_run(1, 1, 1)
check("fixed code 0 as code 1", zero.records, one.records)
check("fixed code 0 record code", [mb["code"] for mb in zero.macroblocks], [1, 1])

# Without the mode a negative d gives qc = 1, which the non-linear map turns into code 2
unit, computed = fixed_run(1, 0, 0, fullness=-100000)
check("rate control code without the mode", [mb["code"] for mb in computed.macroblocks], [2, 2])

# In fixed mode d still moves by the chosen costs
unit, fixed = fixed_run(1, 1, 31)
bits = sum(mb["costs"][mb["chosen"]] for mb in fixed.macroblocks)
check("fullness goes on in fixed mode", unit.rc_full[0], 300000 + bits - 2 * 100)
check("activity sum goes on in fixed mode", unit.act_sum, sum(mb["act"] for mb in computed.macroblocks))

# Release 1.0 has no fixed mode
try:
    fixed_run(0, 1, 8, release=model.RELEASE_1_0)
    refused = False
except model.ModelError:
    refused = True
check("fixed mode refused in 1.0", refused, True)

# quant after uncoded macroblocks
# Macroblocks 2 to 5 take code 4 but send no code, so the decoder still holds code 2 from the slice
# header. Intra macroblock 6 at code 4 must send it: macroblock_type 6 bits instead of 5, and 5 bits of
# quantiser_scale_code, so 2421 bits without quant become 2427.
check("intra header in P, quant adds 6 bits", model.header_bits(1, True, 1, True, 0, 63)
      - model.header_bits(1, True, 0, True, 0, 63), 6)
check("uncoded header, quant adds nothing", model.header_bits(1, False, 1, False, 2, 0)
      - model.header_bits(1, False, 0, False, 2, 0), 0)
unit = model.Model(2, model.RELEASE_1_1_RTL)
unit.qtable = list(cases.QUANT_QTABLE)
current, reference = cases.quant_frames()
result = unit.run_picture(cases.QUANT_SETTINGS, current, reference, [model.MotionRecord() for _ in range(7)])
check("quant row: candidate, code, cbp, quant",
      [(mb["chosen"], mb["code"], mb["patterns"][mb["chosen"]], mb["coded_quant"]) for mb in result.macroblocks],
      [(2, 2, 0, 0), (0, 2, 63, 0)] + [(2, 4, 0, 0)] * 4 + [(0, 4, 63, 1)])
check("quant row: uncoded candidates would send", [mb["quant"] for mb in result.macroblocks[2:6]], [1] * 4)
check("quant row: record of macroblock 6", hex(result.records[6]), hex(0x007C0097BFC80006))

failed = results.count(False)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
