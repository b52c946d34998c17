#!/usr/bin/env python3
# Random record-interval cases

import argparse
import multiprocessing
import os
import sys

import mdu_model as model
from gen_cases import Case, Scene, field_box, frame_box, pass_counts
from mdu_model import MotionRecord, PictureSettings

# Vector fields of a record in bits, as packed on mv_data
FIELD_BITS = {"frame": (8, 7), "field0": (8, 6), "field1": (8, 6), "dual": (8, 6)}

REMOVABLE_MODES = (model.FRAME, model.FIELD, model.DUAL_PRIME)


def half_pel(rng, low, high):
    """An odd value in low..high where there is one, so that every prediction reads its right-hand neighbours."""
    odd = [value for value in (low + (low + 1) % 2, high - (high + 1) % 2) if low <= value <= high]
    if not odd:
        return rng.randint(low, high)
    return rng.randrange(odd[0], odd[-1] + 1, 2)


def outside(rng, low, high):
    """A value of an 8-bit component outside low..high."""
    choices = list(range(-128, low)) + list(range(high + 1, 128))
    return rng.choice(choices)


def in_box(rng, box):
    return half_pel(rng, box[0], box[1]), rng.randint(box[2], box[3])


def out_of_box(rng, box, height_bits):
    """A vector that fails the window or picture check in one component, and fits its field."""
    vx, vy = in_box(rng, box)
    limit = 1 << (height_bits - 1)
    if rng.random() < 0.5:
        return outside(rng, box[0], box[1]), vy
    return vx, rng.choice(list(range(-limit, box[2])) + list(range(box[3] + 1, limit)))


def dual_prime(rng, place):
    """A dual-prime vector and differential whose derived vectors pass the checks too."""
    box = field_box(*place)
    for _ in range(200):
        record = MotionRecord(dual=in_box(rng, box), dm=(rng.randint(-1, 1), rng.randint(-1, 1)))
        if model.DUAL_PRIME not in model.check_vectors(record, *place)[0]:
            return record.dual, record.dm

    # Pick among every legal choice where random tries keep failing, as at a small picture's edge
    legal = []
    for vx in range(box[0], box[1] + 1):
        for vy in range(box[2], box[3] + 1):
            for dm in ((x, y) for x in (-1, 0, 1) for y in (-1, 0, 1)):
                record = MotionRecord(dual=(vx, vy), dm=dm)
                if model.DUAL_PRIME not in model.check_vectors(record, *place)[0]:
                    legal.append((record.dual, record.dm))
    if not legal:
        raise AssertionError("no legal dual-prime vector at %s" % (place,))
    return rng.choice(legal)


def random_record(rng, place, kept):
    """Vectors anywhere in the window for the kept modes, and out-of-range vectors for the others."""
    frame = frame_box(*place)
    field = field_box(*place)
    record = MotionRecord()

    # Frame
    record.frame = in_box(rng, frame) if model.FRAME in kept else out_of_box(rng, frame, 7)

    # Field, both selects on one parity
    select = rng.randint(0, 1)
    vectors = [in_box(rng, field), in_box(rng, field)]
    if model.FIELD not in kept:
        vectors[rng.randint(0, 1)] = out_of_box(rng, field, 6)
    record.field0 = vectors[0] + (select,)
    record.field1 = vectors[1] + (select,)

    # Dual-prime, withdrawn by a differential of -2 or removed by an out-of-range vector
    if model.DUAL_PRIME in kept:
        record.dual, record.dm = dual_prime(rng, place)
    elif rng.random() < 0.3:
        record.dual = in_box(rng, field)
        record.dm = rng.choice(((-2, rng.randint(-1, 1)), (rng.randint(-1, 1), -2)))
    else:
        record.dual = out_of_box(rng, field, 6)
        record.dm = (rng.randint(-1, 1), rng.randint(-1, 1))
    return record


def check_f_code(record, settings):
    """Every vector must lie within the range of the picture's f_code for its component."""
    for name, (width_bits, height_bits) in FIELD_BITS.items():
        vector = getattr(record, name)
        for value, f_code, bits in ((vector[0], settings.f_code_h, width_bits),
                                    (vector[1], settings.f_code_v, height_bits)):
            f = 1 << (f_code - 1)
            if not -16 * f <= value < 16 * f or not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
                raise AssertionError("%s %s outside f_code %d or its field" % (name, vector, f_code))


def random_picture(case, rng, macroblock_lines):
    width_mb = rng.randint(1, 16)
    row_count = rng.choice((2, 3))
    first_row = rng.randint(0, 3)
    height_mb = first_row + row_count + rng.randint(0, 2)
    settings = PictureSettings(p_picture=1, width_mb=width_mb, height_mb=height_mb, first_row=first_row,
                               row_count=row_count, alternate_scan=rng.randint(0, 1),
                               q_scale_type=rng.randint(0, 1), intra_vlc_format=rng.randint(0, 1),
                               f_code_h=rng.randint(4, 9), f_code_v=rng.randint(3, 9),
                               rc_target=rng.randint(200, 800), r_inv=rng.randint(3000, 12000),
                               avg_act=rng.randint(100, 600))

    # Passes and vectors of each macroblock
    records = []
    wanted = []
    for mb_x, mb_y in settings.macroblocks():
        passes = rng.randint(1, 4)
        kept = {model.INTRA} | set(rng.sample(REMOVABLE_MODES, passes - 1))
        record = random_record(rng, (mb_x, mb_y, width_mb, height_mb), kept)
        check_f_code(record, settings)
        records.append(record)
        wanted.append(kept)

    # Pels from a panning scene, so that the candidates' costs differ
    scene = Scene(rng, velocity=(rng.uniform(-2, 2), rng.uniform(-1, 1)), noise=2.0)
    result = case.picture(settings, scene.frame(width_mb, height_mb, 1), scene.frame(width_mb, height_mb, 0),
                          records, full_p=rng.randint(0, 200000) if case.pictures == 0 else None,
                          title="random passes and vectors")

    # Check that the model runs the passes aimed at
    for mb, kept in zip(result.macroblocks, wanted):
        run = {mode for mode in range(4) if not mb["removed"] >> (2 * mode) & 1}
        if run != kept:
            raise AssertionError("%s: macroblock %s runs %s, aimed at %s" % (case.name, mb["position"],
                                                                            sorted(run), sorted(kept)))
    for mb, passes in zip(result.macroblocks, pass_counts(result)):
        names = ",".join(model.MODE_NAMES[mode] for mode in range(4) if not mb["removed"] >> (2 * mode) & 1)
        macroblock_lines.append("%s %d %dx%d rows %d-%d (%d,%d) passes %d %s" % (
            case.name, case.pictures, width_mb, height_mb, first_row, first_row + row_count - 1,
            mb["position"][0], mb["position"][1], passes, names))


def write_case(job):
    """Write one case and return its macroblock lines."""
    folder, seed, index, pictures = job
    name = "random_%04d" % index
    case = Case(name, seed * 1000003 + index)
    macroblock_lines = []
    for _ in range(pictures):
        random_picture(case, case.rng, macroblock_lines)
    destination = os.path.join(folder, name)
    os.makedirs(destination, exist_ok=True)
    for file_name, text in case.files().items():
        with open(os.path.join(destination, file_name), "w") as handle:
            handle.write(text)
    return "%s: %d macroblocks in %d pictures" % (name, case.macroblocks, case.pictures), macroblock_lines


def main():
    parser = argparse.ArgumentParser(description="Write random P pictures for the record-interval sweep.")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100, help="number of cases")
    parser.add_argument("--pictures", type=int, default=4, help="pictures in each case")
    parser.add_argument("--jobs", type=int, default=1, help="cases generated side by side")
    options = parser.parse_args()

    # Seed each case by its index alone, so that a smaller count gives the first cases of a larger one
    os.makedirs(options.out, exist_ok=True)
    jobs = [(options.out, options.seed, index, options.pictures) for index in range(options.count)]
    lines = []
    with multiprocessing.Pool(max(1, options.jobs)) as pool:
        for summary, macroblock_lines in pool.imap(write_case, jobs):
            print(summary, flush=True)
            lines += macroblock_lines

    # List every macroblock with its passes, for the runner to name the worst intervals
    with open(os.path.join(options.out, "macroblocks.txt"), "w") as handle:
        handle.write("# case picture size stripe-rows position passes modes (seed %d, %d cases)\n"
                     % (options.seed, options.count))
        handle.write("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
