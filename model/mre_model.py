import dataclasses

CTU_SIZE = 64
BLOCKS_PER_CTU = 16                     # 4x4 blocks per CTU side
POSITIONS = 64
PU_SIZES = (32, 16, 8)
PUS_PER_CTU = 84
MERGE_CANDIDATES = 5
MERGE_BINS = (1, 2, 3, 4, 4)
COMBINED_PAIRS = ((0, 1), (1, 0), (0, 2), (2, 0), (1, 2), (2, 1),
                  (0, 3), (3, 0), (1, 3), (3, 1), (2, 3), (3, 2))
COLLOCATED_PER_CTU = 20


# ARITHMETIC

def sign(value):
    return (value > 0) - (value < 0)


def rhaz(numerator, denominator):
    assert denominator > 0
    return sign(numerator) * ((2 * abs(numerator) + denominator) // (2 * denominator))


def clip3(low, high, value):
    return max(low, min(high, value))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << bits), (value, bits)
    return value & ((1 << bits) - 1)


# RECORDS

@dataclasses.dataclass(frozen=True)
class Motion:
    pf0: int = 0
    pf1: int = 0
    ref0: int = 0
    ref1: int = 0
    mvx0: int = 0
    mvy0: int = 0
    mvx1: int = 0
    mvy1: int = 0

    @classmethod
    def from_lists(cls, list0=None, list1=None):
        """Build a record from (ref, mvx, mvy) per list, None for an unused list."""
        fields = {}
        if list0 is not None:
            fields.update(pf0=1, ref0=list0[0], mvx0=list0[1], mvy0=list0[2])
        if list1 is not None:
            fields.update(pf1=1, ref1=list1[0], mvx1=list1[1], mvy1=list1[2])
        return cls(**fields)

    def uses(self, lst):
        return self.pf1 if lst else self.pf0

    def part(self, lst):
        if not self.uses(lst):
            return None
        if lst:
            return (self.ref1, self.mvx1, self.mvy1)
        return (self.ref0, self.mvx0, self.mvy0)

    def raw_part(self, lst):
        if lst:
            return (self.ref1, self.mvx1, self.mvy1)
        return (self.ref0, self.mvx0, self.mvy0)

    def is_intra(self):
        return not (self.pf0 or self.pf1)

    def pack(self):
        return ((self.pf1 << 61) | (self.pf0 << 60) | (self.ref1 << 58) | (self.ref0 << 56)
                | (to_unsigned(self.mvx0, 14) << 42) | (to_unsigned(self.mvy0, 14) << 28)
                | (to_unsigned(self.mvx1, 14) << 14) | to_unsigned(self.mvy1, 14))

    @classmethod
    def unpack(cls, word):
        return cls(pf0=(word >> 60) & 1, pf1=(word >> 61) & 1,
                   ref0=(word >> 56) & 3, ref1=(word >> 58) & 3,
                   mvx0=to_signed(word >> 42, 14), mvy0=to_signed(word >> 28, 14),
                   mvx1=to_signed(word >> 14, 14), mvy1=to_signed(word, 14))


INTRA = Motion()


@dataclasses.dataclass(frozen=True)
class Collocated:
    used0: int = 0
    td0: int = 0
    mvx0: int = 0
    mvy0: int = 0
    used1: int = 0
    td1: int = 0
    mvx1: int = 0
    mvy1: int = 0

    def uses(self, lst):
        return self.used1 if lst else self.used0

    def td(self, lst):
        return self.td1 if lst else self.td0

    def vector(self, lst):
        return (self.mvx1, self.mvy1) if lst else (self.mvx0, self.mvy0)

    def pack(self):
        return ((self.used1 << 104) | (to_unsigned(self.td1, 8) << 96)
                | (to_unsigned(self.mvx1, 16) << 80) | (to_unsigned(self.mvy1, 16) << 64)
                | (self.used0 << 40) | (to_unsigned(self.td0, 8) << 32)
                | (to_unsigned(self.mvx0, 16) << 16) | to_unsigned(self.mvy0, 16))

    @classmethod
    def unpack(cls, word):
        return cls(used0=(word >> 40) & 1, td0=to_signed(word >> 32, 8),
                   mvx0=to_signed(word >> 16, 16), mvy0=to_signed(word, 16),
                   used1=(word >> 104) & 1, td1=to_signed(word >> 96, 8),
                   mvx1=to_signed(word >> 80, 16), mvy1=to_signed(word >> 64, 16))


COLLOCATED_IGNORED_BITS = sum(1 << bit for bit in list(range(41, 64)) + list(range(105, 128)))


# PARAMETERS

@dataclasses.dataclass(frozen=True)
class Params:
    width: int
    height: int
    ratio_x: int
    ratio_y: int
    b_slice: int
    tmvp: int
    col_from_l0: int
    no_backward: int
    num_ref_l0: int
    num_ref_l1: int
    lambda_: int
    poc_l0: tuple
    poc_l1: tuple

    def __post_init__(self):
        assert 64 <= self.width <= 2048 and self.width % 8 == 0
        assert 64 <= self.height <= 2048 and self.height % 8 == 0
        assert 16384 <= self.ratio_x <= 32768 and 16384 <= self.ratio_y <= 32768
        assert 1 <= self.num_ref_l0 <= 4 and 1 <= self.num_ref_l1 <= 4
        assert 0 <= self.lambda_ < 4096
        assert len(self.poc_l0) == 4 and len(self.poc_l1) == 4

    @property
    def ctu_columns(self):
        return -(-self.width // CTU_SIZE)

    @property
    def ctu_rows(self):
        return -(-self.height // CTU_SIZE)

    @property
    def lists(self):
        return (0, 1) if self.b_slice else (0,)

    def poc(self, lst):
        return self.poc_l1 if lst else self.poc_l0

    def registers(self):
        """PIC_SIZE, RATIO, SLICE, POC_L0, POC_L1."""
        slice_word = (self.b_slice | (self.tmvp << 1) | (self.col_from_l0 << 2)
                      | (self.no_backward << 3) | (self.num_ref_l0 << 4)
                      | (self.num_ref_l1 << 8) | (self.lambda_ << 16))
        poc_l0 = sum(to_unsigned(value, 8) << (8 * i) for i, value in enumerate(self.poc_l0))
        poc_l1 = sum(to_unsigned(value, 8) << (8 * i) for i, value in enumerate(self.poc_l1))
        return [self.width | (self.height << 16), self.ratio_x | (self.ratio_y << 16),
                slice_word, poc_l0, poc_l1]

    @classmethod
    def from_registers(cls, words):
        pic_size, ratio, slice_word, poc_l0, poc_l1 = words
        return cls(width=pic_size & 0xFFF, height=(pic_size >> 16) & 0xFFF,
                   ratio_x=ratio & 0xFFFF, ratio_y=ratio >> 16,
                   b_slice=slice_word & 1, tmvp=(slice_word >> 1) & 1,
                   col_from_l0=(slice_word >> 2) & 1, no_backward=(slice_word >> 3) & 1,
                   num_ref_l0=(slice_word >> 4) & 7, num_ref_l1=(slice_word >> 8) & 7,
                   lambda_=(slice_word >> 16) & 0xFFF,
                   poc_l0=tuple(to_signed(poc_l0 >> (8 * i), 8) for i in range(4)),
                   poc_l1=tuple(to_signed(poc_l1 >> (8 * i), 8) for i in range(4)))


# SOURCE FIELD

class SourceField:
    """Source records per source 4x4 block; blocks outside the stored area are intra."""

    def __init__(self, columns, rows):
        self.columns = columns
        self.rows = rows
        self.records = [[INTRA] * columns for _ in range(rows)]

    def record(self, column, row):
        if 0 <= column < self.columns and 0 <= row < self.rows:
            return self.records[row][column]
        return INTRA

    def set(self, column, row, record):
        self.records[row][column] = record


# SOURCE REGIONS

def source_position(t, ratio):
    return (t * ratio) >> 10


def strip_origin(cx, cy, quadrant, half):
    return (64 * cx + 32 * (quadrant % 2), 64 * cy + 32 * (quadrant // 2) + 16 * half)


def strip_region(params, x0, y0):
    """Source block columns Clo..Chi and rows Rlo..Rhi of the strip at (x0, y0)."""
    column_low = source_position(x0, params.ratio_x) >> 6
    column_high = (source_position(x0 + 32, params.ratio_x) - 1) >> 6
    row_low = source_position(y0, params.ratio_y) >> 6
    row_high = (source_position(y0 + 16, params.ratio_y) - 1) >> 6
    return column_low, column_high, row_low, row_high


def strip_beats(params, source, x0, y0, pad=INTRA):
    """Vector beats of one strip: rows top to bottom, two records a beat, left to right."""
    column_low, column_high, row_low, row_high = strip_region(params, x0, y0)
    beats = []
    for row in range(row_low, row_high + 1):
        for column in range(column_low, column_high + 1, 2):
            low = source.record(column, row)
            high = source.record(column + 1, row) if column + 1 <= column_high else pad
            beats.append(low.pack() | (high.pack() << 64))
    return beats


def ctu_vector_beats(params, source, cx, cy, pad=INTRA):
    beats = []
    for quadrant in range(4):
        for half in range(2):
            x0, y0 = strip_origin(cx, cy, quadrant, half)
            beats += strip_beats(params, source, x0, y0, pad)
    return beats


# AREA-WEIGHTED SCALER

def overlap(span_low, span_high, index):
    return max(0, min(span_high, 64 * index + 64) - max(span_low, 64 * index))


def block_weights(params, bx, by):
    """Source blocks (column, row, weight) with weight above 0 for target block (bx, by)."""
    x_low = source_position(4 * bx, params.ratio_x)
    x_high = source_position(4 * bx + 4, params.ratio_x)
    y_low = source_position(4 * by, params.ratio_y)
    y_high = source_position(4 * by + 4, params.ratio_y)
    weights = []
    for row in range((y_low >> 6), (y_low >> 6) + 3):
        overlap_y = overlap(y_low, y_high, row)
        for column in range((x_low >> 6), (x_low >> 6) + 3):
            weight = overlap(x_low, x_high, column) * overlap_y
            if weight > 0:
                weights.append((column, row, weight))
    return weights


def reference_areas(weighted_records, lst):
    areas = [0, 0, 0, 0]
    for record, weight in weighted_records:
        if record.uses(lst):
            areas[record.raw_part(lst)[0]] += weight
    return areas


def choose_reference(areas):
    return areas.index(max(areas))


def scale_list(params, weighted_records, lst):
    """Scaled (ref, mvx, mvy) of list lst, or None when no source block uses it."""
    users = [(record, weight) for record, weight in weighted_records if record.uses(lst)]
    if not users:
        return None

    areas = reference_areas(users, lst)
    best = choose_reference(areas)
    area = areas[best]
    sum_x = sum(weight * record.raw_part(lst)[1] for record, weight in users
                if record.raw_part(lst)[0] == best)
    sum_y = sum(weight * record.raw_part(lst)[2] for record, weight in users
                if record.raw_part(lst)[0] == best)
    assert -(1 << 27) <= sum_x < 1 << 27 and -(1 << 27) <= sum_y < 1 << 27 and area <= 16384

    mvx = rhaz(sum_x * 16384, area * params.ratio_x)
    mvy = rhaz(sum_y * 16384, area * params.ratio_y)
    assert -8192 <= mvx < 8192 and -8192 <= mvy < 8192
    return (best, mvx, mvy)


def scale_block(params, source, bx, by):
    """Scaled record of target block (bx, by), in picture block units."""
    weighted_records = [(source.record(column, row), weight)
                        for column, row, weight in block_weights(params, bx, by)]
    parts = [scale_list(params, weighted_records, lst) if lst in params.lists else None
             for lst in (0, 1)]
    return Motion.from_lists(parts[0], parts[1])


# CTU FIELD AND PICTURE FIELD

def slot_address(lx, ly):
    quadrant = 2 * (ly // 8) + lx // 8
    return 64 * quadrant + 8 * (ly % 8) + lx % 8


def slot_block(address):
    """Inverse of slot_address: (lx, ly) of a field address within the CTU."""
    quadrant, offset = divmod(address, 64)
    return 8 * (quadrant % 2) + offset % 8, 8 * (quadrant // 2) + offset // 8


def ctu_field(params, source, cx, cy):
    """The 256 scaled records of one CTU in slot address order."""
    records = []
    for address in range(256):
        lx, ly = slot_block(address)
        records.append(scale_block(params, source, BLOCKS_PER_CTU * cx + lx,
                                   BLOCKS_PER_CTU * cy + ly))
    return records


def picture_field(params, source):
    """Scaled records over the whole CTU grid, indexed [by][bx]."""
    columns = BLOCKS_PER_CTU * params.ctu_columns
    rows = BLOCKS_PER_CTU * params.ctu_rows
    return [[scale_block(params, source, bx, by) for bx in range(columns)]
            for by in range(rows)]


def field_output(params, field):
    """Records on fld_: CTUs in raster order, slot addresses in order."""
    records = []
    for cy in range(params.ctu_rows):
        for cx in range(params.ctu_columns):
            for address in range(256):
                lx, ly = slot_block(address)
                records.append(field[BLOCKS_PER_CTU * cy + ly][BLOCKS_PER_CTU * cx + lx])
    return records


# AVAILABILITY

def zscan_index(lx, ly):
    index = 0
    for bit in range(4):
        index |= ((lx >> bit) & 1) << (2 * bit)
        index |= ((ly >> bit) & 1) << (2 * bit + 1)
    return index


def is_coded_before(x_pu, y_pu, x, y):
    """Whether the block holding pixel (x, y) precedes the PU at (x_pu, y_pu); picture pixels."""
    ctu = (y // CTU_SIZE, x // CTU_SIZE)
    ctu_pu = (y_pu // CTU_SIZE, x_pu // CTU_SIZE)
    if ctu != ctu_pu:
        return ctu < ctu_pu
    return (zscan_index((x % CTU_SIZE) // 4, (y % CTU_SIZE) // 4)
            < zscan_index((x_pu % CTU_SIZE) // 4, (y_pu % CTU_SIZE) // 4))


def neighbour(params, field, x_pu, y_pu, x, y):
    """The record at pixel (x, y) if it is available to the PU, else None."""
    if not (0 <= x < params.width and 0 <= y < params.height):
        return None
    if not is_coded_before(x_pu, y_pu, x, y):
        return None
    record = field[y // 4][x // 4]
    return None if record.is_intra() else record


# SPATIAL CANDIDATES

def spatial_positions(x, y, size):
    return {"A1": (x - 1, y + size - 1), "B1": (x + size - 1, y - 1),
            "B0": (x + size, y - 1), "A0": (x - 1, y + size), "B2": (x - 1, y - 1)}


def spatial_candidates(params, field, x, y, size):
    """(name, record) of the spatial candidates of the PU at picture pixel (x, y)."""
    found = {name: neighbour(params, field, x, y, nx, ny)
             for name, (nx, ny) in spatial_positions(x, y, size).items()}
    a1, b1, b0, a0, b2 = (found[name] for name in ("A1", "B1", "B0", "A0", "B2"))

    added = []
    if a1 is not None:
        added.append(("A1", a1))
    if b1 is not None and b1 != a1:
        added.append(("B1", b1))
    if b0 is not None and b0 != b1:
        added.append(("B0", b0))
    if a0 is not None and a0 != a1:
        added.append(("A0", a0))
    if b2 is not None and b2 != a1 and b2 != b1 and len(added) < 4:
        added.append(("B2", b2))
    return added


# TEMPORAL CANDIDATE

def collocated_record(records, x, y):
    """Collocated record of CTU pixel (x, y); x = 64 reads the right CTU's column 0."""
    if x >= CTU_SIZE:
        return records[16 + y // 16]
    return records[4 * (y // 16) + x // 16]


def collocated_is_intra(params, record):
    return not (record.uses(0) or record.uses(1))


def collocated_list(params, record, target_list):
    # The collocated picture of a P picture can be a B picture, so its records keep list 1,
    # and collocated_from_l0_flag is absent there and inferred as 1.
    use0 = record.uses(0)
    use1 = record.uses(1)
    if use0 and use1:
        if params.no_backward:
            return target_list
        return params.col_from_l0 if params.b_slice else 1
    if use0:
        return 0
    if use1:
        return 1
    return None


def temporal_tx(td):
    return divide_toward_zero(16384 + (abs(td) >> 1), td)


def temporal_scale_factor(td, tb):
    return clip3(-4096, 4095, (tb * temporal_tx(td) + 32) >> 6)


def temporal_scale(mv, td, tb):
    product = temporal_scale_factor(td, tb) * mv
    return clip3(-32768, 32767, sign(product) * ((abs(product) + 127) >> 8))


def temporal_vector(params, record, target_list):
    """(mvx, mvy) for target list X from a collocated record, or None."""
    lst = collocated_list(params, record, target_list)
    if lst is None:
        return None
    td = record.td(lst)
    if td == 0:
        return None
    tb = params.poc(target_list)[0]
    mvx, mvy = record.vector(lst)
    if td != tb:
        mvx = temporal_scale(mvx, td, tb)
        mvy = temporal_scale(mvy, td, tb)
    return mvx, mvy


def temporal_position(params, records, cx, cy, x, y, size):
    """CTU pixel whose collocated record serves the PU at CTU pixel (x, y), or None."""
    x_right, y_bottom = x + size, y + size
    inside = (CTU_SIZE * cx + x_right < params.width
              and CTU_SIZE * cy + y_bottom < params.height)
    if y // CTU_SIZE == y_bottom // CTU_SIZE and inside:
        if not collocated_is_intra(params, collocated_record(records, x_right, y_bottom)):
            return x_right, y_bottom
    x_centre, y_centre = x + size // 2, y + size // 2
    if not collocated_is_intra(params, collocated_record(records, x_centre, y_centre)):
        return x_centre, y_centre
    return None


def temporal_candidate(params, records, cx, cy, x, y, size):
    """Temporal candidate of the PU at CTU pixel (x, y) from the CTU's 20 records, or None."""
    if not params.tmvp:
        return None
    position = temporal_position(params, records, cx, cy, x, y, size)
    if position is None:
        return None
    record = collocated_record(records, *position)
    parts = [None, None]
    for lst in params.lists:
        vector = temporal_vector(params, record, lst)
        if vector is not None:
            parts[lst] = (0, vector[0], vector[1])
    candidate = Motion.from_lists(parts[0], parts[1])
    return None if candidate.is_intra() else candidate


# COMBINED AND ZERO CANDIDATES

def combined_candidates(params, candidates):
    """Combined bi-predictive candidates appended to the list so far (B picture only)."""
    count = len(candidates)
    if not params.b_slice or not 1 < count < MERGE_CANDIDATES:
        return []
    added = []
    for index, (first, second) in enumerate(COMBINED_PAIRS):
        if count + len(added) >= MERGE_CANDIDATES or index >= count * (count - 1):
            break
        part0 = candidates[first].part(0)
        part1 = candidates[second].part(1)
        if part0 is None or part1 is None:
            continue
        same_poc = params.poc_l0[part0[0]] == params.poc_l1[part1[0]]
        if same_poc and part0[1:] == part1[1:]:
            continue
        added.append(Motion.from_lists(part0, part1))
    return added


def zero_candidates(params, count):
    if params.b_slice:
        references = min(params.num_ref_l0, params.num_ref_l1)
    else:
        references = params.num_ref_l0
    added = []
    for index in range(count):
        ref = index if index < references else 0
        if params.b_slice:
            added.append(Motion.from_lists((ref, 0, 0), (ref, 0, 0)))
        else:
            added.append(Motion.from_lists((ref, 0, 0)))
    return added


# MERGE LIST

def merge_candidates(params, field, records, cx, cy, x, y, size):
    """(origin, record) of the five candidates of the PU at CTU pixel (x, y)."""
    listed = spatial_candidates(params, field, CTU_SIZE * cx + x, CTU_SIZE * cy + y, size)

    temporal = temporal_candidate(params, records, cx, cy, x, y, size)
    if temporal is not None:
        listed.append(("Col", temporal))

    combined = combined_candidates(params, [record for _, record in listed])
    listed += [("Comb", record) for record in combined]

    zeros = zero_candidates(params, MERGE_CANDIDATES - len(listed))
    listed += [("Zero", record) for record in zeros]
    return listed


def merge_list(params, field, records, cx, cy, x, y, size):
    return [record for _, record in merge_candidates(params, field, records, cx, cy, x, y, size)]


# REQUESTS

def integer_vector(mv):
    return clip3(-2048, 2047, rhaz(mv, 4))


def integer_motion(candidate):
    """(pf, ref, imvx, imvy) per list of a candidate, zeros for an unused list."""
    parts = []
    for lst in (0, 1):
        part = candidate.part(lst)
        if part is None:
            parts.append((0, 0, 0, 0))
        else:
            parts.append((1, part[0], integer_vector(part[1]), integer_vector(part[2])))
    return parts


def header_request(cx, cy, first):
    return (1 << 63) | (first << 16) | (cy << 8) | cx


def candidate_request(x8, y8, candidate):
    (pf0, ref0, imvx0, imvy0), (pf1, ref1, imvx1, imvy1) = integer_motion(candidate)
    return ((y8 << 60) | (x8 << 57) | (pf1 << 56) | (pf0 << 55) | (ref1 << 53) | (ref0 << 51)
            | (to_unsigned(imvx0, 12) << 36) | (to_unsigned(imvy0, 12) << 24)
            | (to_unsigned(imvx1, 12) << 12) | to_unsigned(imvy1, 12))


# POSITIONS AND PUS

def position_block(position):
    """(x8, y8) of position p: x8 from bits 0, 2, 4 and y8 from bits 1, 3, 5."""
    x8 = (position & 1) | ((position >> 1) & 2) | ((position >> 2) & 4)
    y8 = ((position >> 1) & 1) | ((position >> 2) & 2) | ((position >> 3) & 4)
    return x8, y8


def position_pus(position):
    """(size, x, y) of the 32x32, 16x16 and 8x8 PUs holding position p, CTU pixels."""
    x8, y8 = position_block(position)
    return [(size, (8 * x8) // size * size, (8 * y8) // size * size) for size in PU_SIZES]


def finished_pus(position):
    """Sizes of the PUs whose last position is p, in order of output."""
    sizes = []
    if position % 16 == 15:
        sizes.append(32)
    if position % 4 == 3:
        sizes.append(16)
    sizes.append(8)
    return sizes


def pu_inside(params, cx, cy, x, y, size):
    return (CTU_SIZE * cx + x + size <= params.width
            and CTU_SIZE * cy + y + size <= params.height)


# REFERENCE CACHE OF THE TESTBENCH

def reference_pixel(lst, ref, x, y):
    return ((x * 29 + y * 53 + ref * 97 + lst * 151) ^ ((x >> 2) * (y >> 3) * 7)) & 255


def predicted_block(cx, cy, x8, y8, candidate):
    """The cache's 64 pixels (row-major) for a request at (x8, y8) of CTU (cx, cy)."""
    (pf0, ref0, imvx0, imvy0), (pf1, ref1, imvx1, imvy1) = integer_motion(candidate)
    pixels = []
    for j in range(8):
        y = CTU_SIZE * cy + 8 * y8 + j
        for i in range(8):
            x = CTU_SIZE * cx + 8 * x8 + i
            if pf0 and pf1:
                pixel = (reference_pixel(0, ref0, x + imvx0, y + imvy0)
                         + reference_pixel(1, ref1, x + imvx1, y + imvy1) + 1) >> 1
            elif pf1:
                pixel = reference_pixel(1, ref1, x + imvx1, y + imvy1)
            elif pf0:
                pixel = reference_pixel(0, ref0, x + imvx0, y + imvy0)
            else:
                pixel = reference_pixel(0, 0, x, y)
            pixels.append(pixel)
    return pixels


def response_beats(pixels):
    """Two 256-bit beats of a predicted block: beat b holds rows 4b to 4b + 3."""
    return [sum(pixels[32 * beat + k] << (8 * k) for k in range(32)) for beat in range(2)]


# SAD, COST AND DECISION

def current_block(luma, x8, y8):
    return [luma[8 * y8 + j][8 * x8 + i] for j in range(8) for i in range(8)]


def block_sad(current, predicted):
    return sum(abs(a - b) for a, b in zip(current, predicted))


def candidate_cost(sad, index, lambda_):
    return sad + lambda_ * MERGE_BINS[index]


def decide(sads, lambda_):
    """(merge index, cost, sad) of the cheapest candidate, lower index on a tie."""
    costs = [candidate_cost(sad, index, lambda_) for index, sad in enumerate(sads)]
    winner = costs.index(min(costs))
    return winner, costs[winner], sads[winner]


def result_word(inside, pu, merge, cost, sad, cx, cy):
    assert cost < 1 << 19 and sad < 1 << 18
    return ((inside << 63) | (pu << 56) | (merge << 53) | (cost << 34) | (sad << 16)
            | (cy << 8) | cx)


# LUMA AND COLLOCATED STREAMS

def luma_beats(luma):
    """256 beats of a CTU's luma ([y][x]): beat 4p + r holds rows 2r and 2r + 1 of block p."""
    beats = []
    for position in range(POSITIONS):
        x8, y8 = position_block(position)
        for r in range(4):
            beats.append(sum(luma[8 * y8 + 2 * r + i // 8][8 * x8 + i % 8] << (8 * i)
                             for i in range(16)))
    return beats


def collocated_beats(words):
    """Two 64-bit beats per 128-bit collocated word, bits 63:0 first."""
    beats = []
    for word in words:
        beats += [word & ((1 << 64) - 1), word >> 64]
    return beats


# CTU AND PICTURE

def process_ctu(params, field, records, luma, cx, cy, first):
    """Requests (header first) and results of one CTU."""
    lists = {}
    sads = {}
    requests = [header_request(cx, cy, first)]
    results = []
    pu_index = 0

    for position in range(POSITIONS):
        x8, y8 = position_block(position)
        current = current_block(luma, x8, y8)
        for pu in position_pus(position):
            if pu not in lists:
                size, x, y = pu
                lists[pu] = merge_list(params, field, records, cx, cy, x, y, size)
                sads[pu] = [0] * MERGE_CANDIDATES
            for index, candidate in enumerate(lists[pu]):
                requests.append(candidate_request(x8, y8, candidate))
                sads[pu][index] += block_sad(current, predicted_block(cx, cy, x8, y8, candidate))

        pus = {size: (size, x, y) for size, x, y in position_pus(position)}
        for size in finished_pus(position):
            _, x, y = pus[size]
            merge, cost, sad = decide(sads[pus[size]], params.lambda_)
            inside = int(pu_inside(params, cx, cy, x, y, size))
            results.append(result_word(inside, pu_index, merge, cost, sad, cx, cy))
            pu_index += 1

    assert pu_index == PUS_PER_CTU
    return requests, results


@dataclasses.dataclass
class Picture:
    """Inputs of one picture: luma[ctu][y][x] and collocated[ctu] (20 records) in raster order."""
    params: Params
    source: SourceField
    luma: list
    collocated: list
    vector_pad: Motion = INTRA
    collocated_filler: list = None      # ignored bits ORed into each collocated word


def run_picture(picture):
    """Input and expected output streams of one picture."""
    params = picture.params
    field = picture_field(params, picture.source)
    streams = {"vec": [], "luma": [], "col": [], "req": [], "dec": [], "fld": []}

    ctu = 0
    for cy in range(params.ctu_rows):
        for cx in range(params.ctu_columns):
            streams["vec"] += ctu_vector_beats(params, picture.source, cx, cy, picture.vector_pad)
            streams["luma"] += luma_beats(picture.luma[ctu])
            words = [record.pack() for record in picture.collocated[ctu]]
            if picture.collocated_filler is not None:
                filler = picture.collocated_filler[ctu]
                words = [word | (extra & COLLOCATED_IGNORED_BITS)
                         for word, extra in zip(words, filler)]
            streams["col"] += collocated_beats(words)

            records = [Collocated.unpack(word) for word in words]
            requests, results = process_ctu(params, field, records, picture.luma[ctu],
                                            cx, cy, int(ctu == 0))
            streams["req"] += requests
            streams["dec"] += results
            ctu += 1

    streams["fld"] = [record.pack() for record in field_output(params, field)]
    return streams
