import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mre_model as model
from mre_model import Collocated, Motion, Params, Picture, SourceField

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CYCLES_PER_CTU = 2048

STREAM_FILES = (("vec", 128), ("luma", 128), ("col", 64), ("req", 64), ("dec", 64), ("fld", 64))


def ratio(value):
    return round(value * 16384)


# SOURCE FIELDS

def random_vector(rng, extreme):
    if extreme:
        return rng.choice((8191, -8192, 8190, -8191, 8000, -8100))
    if rng.random() < 0.7:
        return rng.randint(-64, 64)
    return rng.randint(-900, 900)


def random_part(rng, num_ref, extreme=False):
    return (rng.randrange(num_ref), random_vector(rng, extreme), random_vector(rng, extreme))


def random_motion(rng, params, extreme=False, kinds=None):
    """A source record; unused list fields sometimes carry junk, which must be ignored."""
    if kinds is None:
        kinds = ("intra", "l0", "l0", "l1", "bi", "bi") if params.b_slice else ("intra", "l0", "l0", "l0")
    kind = rng.choice(kinds)
    part0 = random_part(rng, params.num_ref_l0, extreme) if kind in ("l0", "bi") else None
    part1 = random_part(rng, params.num_ref_l1, extreme) if kind in ("l1", "bi") else None
    record = Motion.from_lists(part0, part1)
    return add_junk(rng, params, record)


def add_junk(rng, params, record):
    fields = {}
    if not params.b_slice:
        # list 1 of a P picture is ignored as a whole, its flag included
        fields.update(pf1=rng.randrange(2), ref1=rng.randrange(4),
                      mvx1=rng.randint(-8192, 8191), mvy1=rng.randint(-8192, 8191))
    for lst in (0, 1):
        if not record.uses(lst) and lst not in fields and rng.random() < 0.25:
            if lst:
                fields.update(ref1=rng.randrange(4), mvx1=rng.randint(-999, 999), mvy1=rng.randint(-999, 999))
            else:
                fields.update(ref0=rng.randrange(4), mvx0=rng.randint(-999, 999), mvy0=rng.randint(-999, 999))
    return Motion(**{**record.__dict__, **fields}) if fields else record


def with_reference(record, lst, ref):
    if not record.uses(lst):
        return record
    return Motion(**{**record.__dict__, ("ref1" if lst else "ref0"): ref})


def segments(rng, total, low, high):
    edges = [0]
    while edges[-1] < total:
        edges.append(min(total, edges[-1] + rng.randint(low, high)))
    return list(zip(edges[:-1], edges[1:]))


def source_size(params):
    columns = -(-model.source_position(params.width, params.ratio_x) // 64)
    rows = -(-model.source_position(params.height, params.ratio_y) // 64)
    return columns, rows


def structured_source(rng, params, region=(1, 8), single=0.15, intra=0.05, extreme=0.04):
    """Rectangles of equal motion, single blocks of their own motion, intra blocks and
    regions that keep the vector and change the reference."""
    columns, rows = source_size(params)
    source = SourceField(columns, rows)
    for row_low, row_high in segments(rng, rows, *region):
        for column_low, column_high in segments(rng, columns, *region):
            shared = random_motion(rng, params, extreme=rng.random() < extreme)
            mixed = rng.random() < 0.2
            for row in range(row_low, row_high):
                for column in range(column_low, column_high):
                    draw = rng.random()
                    if draw < intra:
                        record = add_junk(rng, params, model.INTRA)
                    elif draw < intra + single:
                        record = random_motion(rng, params)
                    elif mixed:
                        record = shared
                        for lst in params.lists:
                            num_ref = params.num_ref_l1 if lst else params.num_ref_l0
                            record = with_reference(record, lst, rng.randrange(num_ref))
                    else:
                        record = shared
                    source.set(column, row, record)
    return source


def shift_per_ctu(params, source):
    """Add a vector offset of its own to every target CTU's source blocks, so that records
    on both sides of a CTU boundary differ unless both are intra."""
    for row in range(source.rows):
        cy = ((64 * row + 32) << 10) // params.ratio_y // model.CTU_SIZE
        for column in range(source.columns):
            cx = ((64 * column + 32) << 10) // params.ratio_x // model.CTU_SIZE
            offset = 8 * (1 + cx + params.ctu_columns * cy)
            record = source.record(column, row)
            fields = {}
            for lst in params.lists:
                if record.uses(lst):
                    suffix = str(lst)
                    for axis in ("mvx", "mvy"):
                        value = getattr(record, axis + suffix)
                        fields[axis + suffix] = model.clip3(-8192, 8191, value + offset)
            source.set(column, row, Motion(**{**record.__dict__, **fields}))


def vector_pad(rng, params):
    return random_motion(rng, params, kinds=("bi",) if params.b_slice else ("l0",))


# COLLOCATED RECORDS

def random_collocated(rng, params, kinds=("intra", "l0", "l1", "bi", "bi")):
    kind = rng.choice(kinds)
    fields = {}
    for lst, used in ((0, kind in ("l0", "bi")), (1, kind in ("l1", "bi"))):
        if not used and rng.random() < 0.7:
            continue
        draw = rng.random()
        tb = params.poc(lst)[0]
        if draw < 0.08:
            td = 0
        elif draw < 0.25:
            td = tb
        elif draw < 0.3:
            td = -tb if tb else 1
        else:
            td = rng.choice((1, 2, 3, 4, 6, 8, 16, -1, -2, -3, -4, -8, 127, -128))
        if rng.random() < 0.06:
            vector = (rng.choice((32767, -32768, 20000, -20000)), rng.choice((32767, -32768, 9000, -9000)))
        else:
            vector = (rng.randint(-400, 400), rng.randint(-400, 400))
        suffix = str(lst)
        fields.update({"used" + suffix: int(used), "td" + suffix: td,
                       "mvx" + suffix: vector[0], "mvy" + suffix: vector[1]})
    return Collocated(**fields)


def collocated_grid(rng, params):
    """One record per 16x16 block over the CTU grid, indexed [row][column]."""
    return [[random_collocated(rng, params) for _ in range(4 * params.ctu_columns)]
            for _ in range(4 * params.ctu_rows)]


def collocated_streams(rng, params, grid):
    """Each CTU's 20 records: its own 16, then column 0 of the CTU to its right."""
    per_ctu = []
    for cy in range(params.ctu_rows):
        for cx in range(params.ctu_columns):
            records = [grid[4 * cy + j][4 * cx + i] for j in range(4) for i in range(4)]
            if cx + 1 < params.ctu_columns:
                records += [grid[4 * cy + j][4 * cx + 4] for j in range(4)]
            else:
                records += [random_collocated(rng, params, kinds=("bi",)) for _ in range(4)]
            per_ctu.append(records)
    return per_ctu


def collocated_fillers(rng, params):
    count = params.ctu_columns * params.ctu_rows
    return [[rng.getrandbits(128) if rng.random() < 0.3 else 0
             for _ in range(model.COLLOCATED_PER_CTU)] for _ in range(count)]


# LUMA

def luma_ctus(rng, params, field, predicted_share=0.4):
    """Random luma, with some 8x8 blocks close to the prediction of their own field record,
    so that candidates differ clearly in SAD."""
    ctus = []
    for cy in range(params.ctu_rows):
        for cx in range(params.ctu_columns):
            luma = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
            for position in range(model.POSITIONS):
                if rng.random() >= predicted_share:
                    continue
                x8, y8 = model.position_block(position)
                record = field[16 * cy + 2 * y8 + 1][16 * cx + 2 * x8 + 1]
                if record.is_intra():
                    continue
                pixels = model.predicted_block(cx, cy, x8, y8, record)
                for j in range(8):
                    for i in range(8):
                        noise = rng.randint(-3, 3)
                        luma[8 * y8 + j][8 * x8 + i] = model.clip3(0, 255, pixels[8 * j + i] + noise)
            ctus.append(luma)
    return ctus


def make_picture(rng, params, distinct_ctus=False, **source_options):
    source = structured_source(rng, params, **source_options)
    if distinct_ctus:
        shift_per_ctu(params, source)
    field = model.picture_field(params, source)
    grid = collocated_grid(rng, params)
    return Picture(params=params, source=source, luma=luma_ctus(rng, params, field),
                   collocated=collocated_streams(rng, params, grid),
                   vector_pad=vector_pad(rng, params),
                   collocated_filler=collocated_fillers(rng, params))


# CASES

def smoke():
    rng = random.Random(101)
    params = Params(width=64, height=64, ratio_x=16384, ratio_y=16384, b_slice=0, tmvp=1,
                    col_from_l0=1, no_backward=0, num_ref_l0=2, num_ref_l1=1, lambda_=16,
                    poc_l0=(1, 2, 4, 8), poc_l1=(0, 0, 0, 0))
    return [make_picture(rng, params, extreme=0.15)]


def single():
    """One CTU, so that a CTU that stops before its end is the last of the stream."""
    rng = random.Random(151)
    params = Params(width=64, height=64, ratio_x=16384, ratio_y=16384, b_slice=0, tmvp=0,
                    col_from_l0=0, no_backward=0, num_ref_l0=1, num_ref_l1=1, lambda_=0,
                    poc_l0=(1, 2, 3, 4), poc_l1=(-1, -2, -3, -4))
    return [make_picture(rng, params)]


def workload():
    rng = random.Random(202)
    params = Params(width=256, height=128, ratio_x=ratio(1.5), ratio_y=ratio(1.5), b_slice=1,
                    tmvp=1, col_from_l0=0, no_backward=0, num_ref_l0=3, num_ref_l1=2,
                    lambda_=40, poc_l0=(1, 3, 5, 9), poc_l1=(-1, -3, 2, -7))
    return [make_picture(rng, params)]


def ratios():
    rng = random.Random(303)
    first = Params(width=128, height=128, ratio_x=32768, ratio_y=32768, b_slice=0, tmvp=1,
                   col_from_l0=1, no_backward=0, num_ref_l0=1, num_ref_l1=1, lambda_=20,
                   poc_l0=(2, 0, 0, 0), poc_l1=(0, 0, 0, 0))
    # low-delay B: both lists hold the same pictures, so combined pairs can match in POC
    second = Params(width=128, height=64, ratio_x=16384, ratio_y=16384, b_slice=1, tmvp=1,
                    col_from_l0=1, no_backward=1, num_ref_l0=4, num_ref_l1=4, lambda_=300,
                    poc_l0=(1, 2, 3, 4), poc_l1=(1, 2, 3, 4))
    return [make_picture(rng, first), make_picture(rng, second)]


def edges():
    rng = random.Random(404)
    params = Params(width=200, height=120, ratio_x=ratio(1.37), ratio_y=ratio(1.81), b_slice=1,
                    tmvp=1, col_from_l0=1, no_backward=0, num_ref_l0=2, num_ref_l1=3,
                    lambda_=120, poc_l0=(2, 4, -2, 6), poc_l1=(-2, -4, 2, 4))
    return [make_picture(rng, params, extreme=0.08)]


def neighbours():
    rng = random.Random(505)
    pictures = []
    settings = (
        (192, 128, 16384, dict(b_slice=0, tmvp=0, num_ref_l0=3, num_ref_l1=1, lambda_=8,
                               col_from_l0=1, no_backward=0, poc_l0=(1, 2, 3, 4), poc_l1=(0, 0, 0, 0))),
        (128, 128, ratio(1.5), dict(b_slice=1, tmvp=1, num_ref_l0=2, num_ref_l1=2, lambda_=64,
                                    col_from_l0=0, no_backward=0, poc_l0=(2, 6, 0, 0),
                                    poc_l1=(-2, -6, 0, 0))),
        (128, 128, 32768, dict(b_slice=0, tmvp=1, num_ref_l0=4, num_ref_l1=1, lambda_=4095,
                               col_from_l0=1, no_backward=0, poc_l0=(1, 3, 5, 7), poc_l1=(0, 0, 0, 0))),
    )
    for width, height, scale, options in settings:
        params = Params(width=width, height=height, ratio_x=scale, ratio_y=scale, **options)
        pictures.append(make_picture(rng, params, distinct_ctus=True, region=(1, 3), single=0.3,
                                     intra=0.2))
    return pictures


def temporal():
    rng = random.Random(606)
    params = Params(width=192, height=64, ratio_x=ratio(1.25), ratio_y=ratio(1.25), b_slice=1,
                    tmvp=1, col_from_l0=1, no_backward=0, num_ref_l0=2, num_ref_l1=2,
                    lambda_=24, poc_l0=(1, 2, 0, 0), poc_l1=(-1, -2, 0, 0))
    picture = make_picture(rng, params)

    # bi-predictive record at (64, 32) of every CTU, unlike the centre record 7 that the
    # same PUs fall back to; for the last CTU it is outside the picture and never read
    for records in picture.collocated:
        records[7] = Collocated(used0=1, td0=1, mvx0=37, mvy0=-21, used1=1, td1=-1, mvx1=-45, mvy1=13)
        records[16 + 2] = Collocated(used0=1, td0=2, mvx0=-230, mvy0=151, used1=1, td1=-2,
                                     mvx1=311, mvy1=-97)
    for index in range(len(picture.collocated) - 1):
        picture.collocated[index + 1][8] = picture.collocated[index][16 + 2]
    return [picture, collocated_list1(), long_temporal(), collocated_p()]


def collocated_list1():
    """P picture whose only inter collocated record, at (32, 32), uses list 1 alone."""
    rng = random.Random(611)
    params = Params(width=64, height=64, ratio_x=16384, ratio_y=16384, b_slice=0, tmvp=1,
                    col_from_l0=0, no_backward=0, num_ref_l0=1, num_ref_l1=1, lambda_=0,
                    poc_l0=(2, 2, 3, 4), poc_l1=(-1, -2, -3, -4))
    source = SourceField(*source_size(params))
    records = [Collocated() for _ in range(model.COLLOCATED_PER_CTU)]
    records[10] = Collocated(used1=1, td1=4, mvx1=40, mvy1=-24)
    field = model.picture_field(params, source)
    return Picture(params=params, source=source, luma=luma_ctus(rng, params, field),
                   collocated=[records])


def long_temporal():
    """B picture with one picture on both lists: list 1 sources at (8191, 0) and list 0
    collocated records at (9000, 0), so the combined pair differs only beyond 14 bits."""
    rng = random.Random(612)
    params = Params(width=64, height=64, ratio_x=16384, ratio_y=16384, b_slice=1, tmvp=1,
                    col_from_l0=0, no_backward=0, num_ref_l0=1, num_ref_l1=1, lambda_=0,
                    poc_l0=(4, 2, 3, 4), poc_l1=(4, -2, -3, -4))
    source = SourceField(*source_size(params))
    for row in range(source.rows):
        for column in range(source.columns):
            source.set(column, row, Motion.from_lists(None, (0, 8191, 0)))
    records = [Collocated(used0=1, td0=4, mvx0=9000, mvy0=0)
               for _ in range(model.COLLOCATED_PER_CTU)]
    field = model.picture_field(params, source)
    return Picture(params=params, source=source, luma=luma_ctus(rng, params, field),
                   collocated=[records])


def collocated_p():
    """P picture with col_from_l0 clear in the register and mostly bi-predictive collocated
    records, which must still give their list 1."""
    rng = random.Random(613)
    params = Params(width=128, height=64, ratio_x=ratio(1.25), ratio_y=ratio(1.25), b_slice=0,
                    tmvp=1, col_from_l0=0, no_backward=0, num_ref_l0=2, num_ref_l1=1,
                    lambda_=12, poc_l0=(2, 5, 0, 0), poc_l1=(-1, -3, 0, 0))
    picture = make_picture(rng, params)
    kinds = ("intra", "l0", "l1", "l1", "bi", "bi")
    grid = [[random_collocated(rng, params, kinds) for _ in range(4 * params.ctu_columns)]
            for _ in range(4 * params.ctu_rows)]
    picture.collocated = collocated_streams(rng, params, grid)
    return picture


def wide():
    rng = random.Random(707)
    params = Params(width=1984, height=64, ratio_x=ratio(1.03), ratio_y=ratio(1.25), b_slice=1,
                    tmvp=1, col_from_l0=0, no_backward=1, num_ref_l0=1, num_ref_l1=2,
                    lambda_=0, poc_l0=(3, 0, 0, 0), poc_l1=(-3, 3, 0, 0))
    return [make_picture(rng, params)]


def read_collocated(params, records, cx, cy):
    """Indices of the CTU's records that some PU takes its temporal candidate from."""
    indices = set()
    for size in model.PU_SIZES:
        for y in range(0, 64, size):
            for x in range(0, 64, size):
                position = model.temporal_position(params, records, cx, cy, x, y, size)
                if position is not None:
                    record = model.collocated_record(records, *position)
                    indices.add(next(i for i, other in enumerate(records) if other is record))
    return indices


def tall():
    """Seventeen CTU rows, and every td from -128 to 127 on a list that a PU reads. The large
    tb of both lists drives the scale factor into its clip at both ends."""
    rng = random.Random(808)
    params = Params(width=64, height=1088, ratio_x=ratio(1.6), ratio_y=ratio(1.37), b_slice=1,
                    tmvp=1, col_from_l0=0, no_backward=1, num_ref_l0=2, num_ref_l1=2,
                    lambda_=50, poc_l0=(100, 12, 0, 0), poc_l1=(-90, 12, 0, 0))
    picture = make_picture(rng, params)

    sweep = list(range(-128, 128))
    rng.shuffle(sweep)
    for cy, records in enumerate(picture.collocated):
        for index in range(16):
            records[index] = random_collocated(rng, params, kinds=("intra", "l0", "l1", "bi", "bi", "bi"))
        for index in sorted(read_collocated(params, records, 0, cy)):
            fields = dict(records[index].__dict__)
            for lst in (0, 1):
                if fields[f"used{lst}"] and sweep:
                    fields[f"td{lst}"] = sweep.pop()
            records[index] = Collocated(**fields)
    assert not sweep, f"{len(sweep)} td values left over"
    return [picture]


CASES = {
    "smoke": smoke,
    "single": single,
    "workload": workload,
    "ratios": ratios,
    "edges": edges,
    "neighbours": neighbours,
    "temporal": temporal,
    "wide": wide,
    "tall": tall,
}


# COVERAGE OF THE CASES

def list_statistics(picture):
    """Counts of candidate origins, and of B2 taken from a neighbouring CTU."""
    params = picture.params
    field = model.picture_field(params, picture.source)
    counts = {}
    ctu = 0
    for cy in range(params.ctu_rows):
        for cx in range(params.ctu_columns):
            records = picture.collocated[ctu]
            for size in model.PU_SIZES:
                for y in range(0, 64, size):
                    for x in range(0, 64, size):
                        listed = model.merge_candidates(params, field, records, cx, cy, x, y, size)
                        for origin, _ in listed:
                            counts[origin] = counts.get(origin, 0) + 1
                        if not any(origin == "B2" for origin, _ in listed):
                            continue
                        names = [origin for origin, _ in listed]
                        reason = "B2 with A1" if "A1" in names else "B2 without A1"
                        counts[reason] = counts.get(reason, 0) + 1
                        if (x == 0 or y == 0) and (cx > 0 or x > 0) and (cy > 0 or y > 0):
                            counts["B2 across CTU"] = counts.get("B2 across CTU", 0) + 1
            ctu += 1
    return counts


def boundary_differences(picture):
    """Of the records that a store keeps for a neighbouring CTU, how many differ from the
    record that would replace it too early."""
    params = picture.params
    field = model.picture_field(params, picture.source)
    pairs = []
    for cy in range(params.ctu_rows):
        for cx in range(params.ctu_columns):
            for k in range(16):
                if cy > 0:
                    pairs.append((field[16 * cy - 1][16 * cx + k], field[16 * cy + 15][16 * cx + k]))
                if cx > 0:
                    pairs.append((field[16 * cy + k][16 * cx - 1], field[16 * cy + k][16 * cx + 15]))
    equal = [kept for kept, early in pairs if kept == early]
    return len(pairs) - len(equal), len(pairs), sum(record.is_intra() for record in equal)


# FILES

def write_hex(path, case, values, bits):
    digits = bits // 4
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_cases.py, case {case}; do not edit\n")
        for value in values:
            assert 0 <= value < 1 << bits
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, pictures, root):
    streams = {name: [] for name, _ in STREAM_FILES}
    parameters = []
    ctus = 0
    for picture in pictures:
        for name, values in model.run_picture(picture).items():
            streams[name] += values
        parameters += picture.params.registers()
        ctus += picture.params.ctu_columns * picture.params.ctu_rows

    folder = os.path.join(root, case)
    os.makedirs(folder, exist_ok=True)
    meta = [len(pictures), ctus] + [len(streams[name]) for name in ("vec", "luma", "col", "dec", "fld", "req")]
    write_hex(os.path.join(folder, "meta.hex"), case, meta, 32)
    write_hex(os.path.join(folder, "params.hex"), case, parameters, 32)
    for name, bits in STREAM_FILES:
        write_hex(os.path.join(folder, f"{name}.hex"), case, streams[name], bits)
    return meta


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--stats", action="store_true", help="print candidate origin counts")
    arguments = parser.parse_args()

    print(f"{'case':12} {'pics':>4} {'CTUs':>4} {'vec':>6} {'luma':>6} {'col':>5} "
          f"{'dec':>5} {'fld':>6} {'req':>6} {'cycles':>7}")
    total_ctus = 0
    for case in arguments.cases:
        pictures = CASES[case]()
        meta = write_case(case, pictures, arguments.out)
        total_ctus += meta[1]
        print(f"{case:12} {meta[0]:4} {meta[1]:4} {meta[2]:6} {meta[3]:6} {meta[4]:5} "
              f"{meta[5]:5} {meta[6]:6} {meta[7]:6} {meta[1] * CYCLES_PER_CTU:7}")
        if arguments.stats:
            for picture in pictures:
                differ, total, intra = boundary_differences(picture)
                counts = list_statistics(picture)
                print(f"    {picture.params.width}x{picture.params.height}: boundary records "
                      f"differing {differ}/{total} (equal and intra {intra}), origins "
                      + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    print(f"{'total':12} {'':4} {total_ctus:4} {'':6} {'':6} {'':5} {'':5} {'':6} {'':6} "
          f"{total_ctus * CYCLES_PER_CTU:7}")


if __name__ == "__main__":
    main()
