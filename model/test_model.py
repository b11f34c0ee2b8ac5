import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import mre_model as model
from mre_model import INTRA, Collocated, Motion, Params, SourceField


def params(**changes):
    values = dict(width=64, height=64, ratio_x=16384, ratio_y=16384, b_slice=0, tmvp=0,
                  col_from_l0=1, no_backward=0, num_ref_l0=2, num_ref_l1=1, lambda_=10,
                  poc_l0=(1, 2, 3, 4), poc_l1=(-1, -2, -3, -4))
    values.update(changes)
    return Params(**values)


def field_of(setup, columns=16, rows=16):
    field = [[INTRA] * columns for _ in range(rows)]
    for (bx, by), record in setup.items():
        field[by][bx] = record
    return field


def l0(ref, mvx, mvy):
    return Motion.from_lists((ref, mvx, mvy))


# ROUNDING

def test_rhaz_halves():
    assert model.rhaz(2, 4) == 1
    assert model.rhaz(-2, 4) == -1
    assert model.rhaz(-6, 4) == -2
    assert model.rhaz(-10, 4) == -3
    assert model.rhaz(-1, 4) == 0
    assert model.rhaz(-3, 4) == -1
    assert model.rhaz(-5, 4) == -1


def test_integer_vector_clip():
    assert model.integer_vector(8191) == 2047
    assert model.integer_vector(-8192) == -2048
    assert model.integer_vector(-8190) == -2048
    assert model.integer_vector(-8185) == -2046


# SCALER

def test_two_to_one_block_with_three_intra_sources():
    half = params(ratio_x=32768, ratio_y=32768)
    assert model.block_weights(half, 1, 1) == [(2, 2, 4096), (3, 2, 4096), (2, 3, 4096), (3, 3, 4096)]
    source = SourceField(8, 8)
    source.set(3, 3, l0(1, 7, -7))
    assert model.scale_block(half, source, 1, 1) == l0(1, 4, -4)
    source.set(3, 3, l0(1, -6, 10))
    assert model.scale_block(half, source, 1, 1) == l0(1, -3, 5)


def test_one_and_a_half_weights():
    # Sx(t) = 24 t, so block 1 spans [96, 192) in both axes
    scale = params(ratio_x=24576, ratio_y=24576)
    assert model.block_weights(scale, 1, 1) == [(1, 1, 32 * 32), (2, 1, 64 * 32),
                                                (1, 2, 32 * 64), (2, 2, 64 * 64)]


def test_reference_tie_takes_lower_index():
    half = params(ratio_x=32768, ratio_y=32768, num_ref_l0=4)
    source = SourceField(8, 8)
    source.set(0, 0, l0(2, 8, 0))
    source.set(1, 0, l0(2, 8, 0))
    source.set(0, 1, l0(1, -8, 4))
    source.set(1, 1, l0(1, -16, 4))
    # A[1] = A[2] = 8192, ref 1 wins; N = 4096 * (-24), D = 8192, so -12 source, -6 target
    assert model.scale_block(half, source, 0, 0) == l0(1, -6, 2)


def test_list1_ignored_in_p_picture():
    source = SourceField(4, 4)
    source.set(0, 0, Motion(pf1=1, ref1=0, mvx1=40, mvy1=40))
    assert model.scale_block(params(), source, 0, 0) == INTRA
    assert model.scale_block(params(b_slice=1), source, 0, 0) == Motion.from_lists(None, (0, 40, 40))


# TEMPORAL SCALING

def test_hevc_tx_values():
    assert model.temporal_tx(1) == 16384
    assert model.temporal_tx(2) == 8192
    assert model.temporal_tx(-3) == -5461
    assert model.temporal_scale_factor(2, 1) == 128
    assert model.temporal_scale_factor(-3, 1) == -85
    assert model.temporal_scale(100, 2, 1) == 50
    assert model.temporal_scale(-3, -3, 1) == 1


def test_temporal_bottom_right_and_centre():
    picture = params(width=192, tmvp=1, b_slice=1, no_backward=0, col_from_l0=1,
                     poc_l0=(1, 2, 0, 0), poc_l1=(-1, -2, 0, 0))
    records = [Collocated() for _ in range(20)]
    records[7] = Collocated(used0=1, td0=1, mvx0=5, mvy0=6)
    records[18] = Collocated(used0=1, td0=2, mvx0=100, mvy0=-100, used1=1, td1=-1, mvx1=40, mvy1=8)
    # middle CTU: (64, 32) is read, list 1 (col_from_l0) for both target lists
    middle = model.temporal_candidate(picture, records, 1, 0, 32, 0, 32)
    assert middle == Motion.from_lists((0, -40, -8), (0, 40, 8))
    # last CTU: (64, 32) lies outside the picture, the centre (48, 16) gives list 0 as it is
    last = model.temporal_candidate(picture, records, 2, 0, 32, 0, 32)
    assert last == Motion.from_lists((0, 5, 6), (0, -5, -6))


def test_temporal_td_zero_and_width():
    picture = params(tmvp=1, poc_l0=(1, 2, 0, 0))
    records = [Collocated() for _ in range(20)]
    records[5] = Collocated(used0=1, td0=0, mvx0=9, mvy0=9)
    assert model.temporal_candidate(picture, records, 0, 0, 16, 16, 8) is None
    # td = tb keeps the 16-bit vector, scaling clips to 16 bits
    records[5] = Collocated(used0=1, td0=1, mvx0=30000, mvy0=-30000)
    assert model.temporal_candidate(picture, records, 0, 0, 16, 16, 8) == l0(0, 30000, -30000)
    records[5] = Collocated(used0=1, td0=2, mvx0=30000, mvy0=-9000)
    assert model.temporal_candidate(params(tmvp=1, poc_l0=(4, 2, 0, 0)), records, 0, 0, 16, 16, 8) \
        == l0(0, 32767, -18000)


def test_collocated_list1_in_p_picture():
    picture = params(tmvp=1, col_from_l0=0, poc_l0=(2, 2, 3, 4))
    records = [Collocated() for _ in range(20)]
    records[10] = Collocated(used1=1, td1=4, mvx1=40, mvy1=-24)
    # a list 1 record at the bottom-right (32, 32) is not intra, so the centre is not read
    records[5] = Collocated(used0=1, td0=2, mvx0=8, mvy0=8)
    assert model.temporal_candidate(picture, records, 0, 0, 0, 0, 32) == l0(0, 20, -12)


def test_collocated_both_lists_in_p_picture():
    records = [Collocated() for _ in range(20)]
    records[5] = Collocated(used0=1, td0=1, mvx0=5, mvy0=6, used1=1, td1=1, mvx1=-7, mvy1=3)
    for register in (0, 1):
        picture = params(tmvp=1, col_from_l0=register, poc_l0=(1, 2, 0, 0))
        assert model.temporal_candidate(picture, records, 0, 0, 16, 16, 8) == l0(0, -7, 3)
    backward = params(tmvp=1, col_from_l0=0, no_backward=1, poc_l0=(1, 2, 0, 0))
    assert model.temporal_candidate(backward, records, 0, 0, 16, 16, 8) == l0(0, 5, 6)
    # the B picture still follows the register
    b_picture = params(tmvp=1, b_slice=1, col_from_l0=0, poc_l0=(1, 2, 0, 0), poc_l1=(1, 2, 0, 0))
    assert model.temporal_candidate(b_picture, records, 0, 0, 16, 16, 8) == \
        Motion.from_lists((0, 5, 6), (0, 5, 6))


# SPATIAL CANDIDATES

def test_b2_taken_when_a1_intra():
    m1, m2 = l0(0, 4, 4), l0(1, -8, 12)
    field = field_of({(3, 1): m1, (1, 1): m2, (4, 1): l0(0, 1, 1), (1, 4): l0(0, 2, 2)})
    # B0 (16, 7) and A0 (7, 16) follow (8, 8) in z-scan order
    got = model.merge_candidates(params(), field, None, 0, 0, 8, 8, 8)
    assert got == [("B1", m1), ("B2", m2), ("Zero", l0(0, 0, 0)), ("Zero", l0(1, 0, 0)),
                   ("Zero", l0(0, 0, 0))]


def test_b2_pruned_against_b1():
    m1 = l0(0, 4, 4)
    field = field_of({(3, 1): m1, (1, 1): m1})
    names = [name for name, _ in model.merge_candidates(params(), field, None, 0, 0, 8, 8, 8)]
    assert names == ["B1", "Zero", "Zero", "Zero", "Zero"]


def test_b2_taken_when_b1_pruned():
    m1, m2 = l0(0, 4, 4), l0(1, -8, 12)
    field = field_of({(1, 3): m1, (3, 1): m1, (1, 1): m2})
    names = [name for name, _ in model.merge_candidates(params(), field, None, 0, 0, 8, 8, 8)]
    assert names == ["A1", "B2", "Zero", "Zero", "Zero"]


def test_b2_dropped_after_four():
    picture = params(width=128, height=128)
    field = field_of({(15, 17): l0(0, 1, 0), (17, 15): l0(0, 2, 0), (18, 15): l0(0, 3, 0),
                      (15, 18): l0(0, 4, 0), (15, 15): l0(0, 5, 0)}, 32, 32)
    names = [name for name, _ in model.merge_candidates(picture, field, None, 1, 1, 0, 0, 8)]
    assert names == ["A1", "B1", "B0", "A0", "Zero"]


# COMBINED CANDIDATES

def test_combined_pairs():
    picture = params(b_slice=1, num_ref_l1=2)
    c0 = Motion.from_lists((0, 1, 1), (1, 2, 2))
    c1 = l0(1, 3, 3)
    c2 = Motion.from_lists(None, (0, 4, 4))
    assert model.combined_candidates(picture, [c0, c1, c2]) == [
        Motion.from_lists((1, 3, 3), (1, 2, 2)), Motion.from_lists((0, 1, 1), (0, 4, 4))]


def test_combined_same_poc_and_vector_skipped():
    c0 = l0(0, 5, 5)
    c1 = Motion.from_lists(None, (0, 5, 5))
    low_delay = params(b_slice=1, poc_l1=(1, 2, 3, 4))
    assert model.combined_candidates(low_delay, [c0, c1]) == []
    assert model.combined_candidates(params(b_slice=1), [c0, c1]) == [
        Motion.from_lists((0, 5, 5), (0, 5, 5))]


def test_combined_compares_full_temporal_vectors():
    picture = params(b_slice=1, num_ref_l1=1, poc_l0=(4, 2, 3, 4), poc_l1=(4, -2, -3, -4))
    spatial = Motion.from_lists(None, (0, 8191, 0))
    temporal = Motion.from_lists((0, 9000, 0), (0, 9000, 0))
    assert model.combined_candidates(picture, [spatial, temporal]) == [
        Motion.from_lists((0, 9000, 0), (0, 8191, 0))]


# CASES OF THE TEMPORAL RUN

def test_collocated_list1_case():
    requests = model.run_picture(gen_cases.collocated_list1())["req"]
    assert requests[1] == 0x0080005FFD000000


def test_long_temporal_case():
    requests = model.run_picture(gen_cases.long_temporal())["req"]
    assert requests[28] == 0x03807FF0007FF000


# REQUESTS, CACHE AND DECISION

def test_reference_pixel():
    assert model.reference_pixel(1, 2, -5, 3) == 103
    assert model.reference_pixel(0, 0, 100, 40) == 247
    assert model.reference_pixel(0, 0, -9, -9) == 52


def test_request_and_result_words():
    assert model.header_request(3, 2, 1) == 0x8000000000010203
    request = model.candidate_request(5, 6, Motion.from_lists((1, -6, 9), (2, 8191, -8192)))
    assert request == (6 << 60) | (5 << 57) | (3 << 55) | (2 << 53) | (1 << 51) \
        | (0xFFE << 36) | (2 << 24) | (0x7FF << 12) | 0x800
    assert model.result_word(1, 83, 4, 300, 260, 7, 9) == \
        (1 << 63) | (83 << 56) | (4 << 53) | (300 << 34) | (260 << 16) | (9 << 8) | 7


def test_decision_tie_and_bins():
    assert model.decide([10, 9, 8, 7, 7], 1) == (0, 11, 10)
    assert model.decide([10, 9, 8, 7, 7], 0) == (3, 7, 7)


def test_positions_and_output_order():
    assert model.position_block(5) == (3, 0)
    assert model.position_block(63) == (7, 7)
    assert model.finished_pus(15) == [32, 16, 8]
    assert model.finished_pus(7) == [16, 8]
    assert sum(len(model.finished_pus(p)) for p in range(64)) == model.PUS_PER_CTU


def run():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run())
