"""Hand-worked checks of the lane model; runs under pytest or as a plain script."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from re_model import (  # noqa: E402
    B_DIRECT,
    B_SKIP,
    INTRA,
    NO_CHOICE,
    P_SKIP,
    SHAPE_16X16,
    Candidate,
    Contexts,
    Environment,
    Header,
    Lane,
    MbInput,
    MbRecord,
    Motion,
    UNUSED,
    direct_prediction,
    intra_suffix_bins,
    min_positive,
    mvd_bins,
    pack_beat,
    pack_final,
    p_skip_vector,
    predict,
    ref_idx_bins,
    staging_words,
    unpack_decision,
)
from re_tables import COST_LPS, COST_MPS  # noqa: E402

BYPASS = None


def header(**fields):
    base = dict(lane=0, partition=0, lst=0, x=0, y=0, b_slice=0, num_ref_l0=1, num_ref_l1=1,
                qp=26, idc=0, first_mb=1, slice_num=3, width=4)
    base.update(fields)
    return Header(**base)


def record(x, y, ref, mv, lst=0, outcome=SHAPE_16X16, slice_num=3):
    motion = Motion(ref, mv[0], mv[1], 0, 0) if ref >= 0 else UNUSED
    pair = (motion, UNUSED) if lst == 0 else (UNUSED, motion)
    return MbRecord(x, y, slice_num, outcome, (pair,) * 16)


def uniform_mb(head, mv, sad, valid=1):
    lists = (0, 1) if head.b_slice else (0,)
    candidates = {(p, lst): [Candidate(mv[0], mv[1], sad, valid)] * 4 for p in range(41) for lst in lists}
    return MbInput(head, candidates)


# Initialisation, hand-worked for cabac_init_idc 0


def test_init_states():
    states = Contexts.initial(0, 26)
    assert states.state(40) == (0, 1)    # m -3, n 69: (-78 >> 4) + 69 = 64
    assert states.state(14) == (53, 0)   # m 1, n 9: 1 + 9 = 10
    assert states.state(16) == (6, 0)    # m -37, n 118: (-962 >> 4) + 118 = 57
    assert Contexts.initial(0, 60).state(40) == (4, 0)   # QP clipped to 51: -10 + 69 = 59
    assert Contexts.initial(0, 51).state(30) == (62, 0)  # m -46, n 127: -147 + 127 clipped to 1


def test_update_at_state_zero():
    states = Contexts.initial(0, 26)
    assert states.state(40) == (0, 1)
    states.apply([(40, 0)])
    assert states.state(40) == (0, 0)
    states.apply([(40, 0)])
    assert states.state(40) == (1, 0)
    states.apply([(40, 1)])
    assert states.state(40) == (0, 0)
    assert COST_MPS[0] == 32 and COST_LPS[0] == 32 and COST_LPS[63] == 184


# mvd binarisation: UEG3, cutoff 9, bin-0 increment from the neighbour sum


def test_ueg3_strings():
    assert mvd_bins(0, 0, 0) == [(40, 0)]
    assert mvd_bins(0, 1, 3) == [(48, 0)]
    assert mvd_bins(-1, 0, 33) == [(42, 1), (43, 0), (BYPASS, 1)]
    prefix = [(40, 1), (43, 1), (44, 1), (45, 1), (46, 1), (46, 1), (46, 1), (46, 1)]
    assert mvd_bins(8, 0, 0) == prefix + [(46, 0), (BYPASS, 0)]
    assert mvd_bins(9, 0, 0) == prefix + [(46, 1)] + [(BYPASS, 0)] * 4 + [(BYPASS, 0)]
    assert mvd_bins(17, 0, 0) == prefix + [(46, 1), (BYPASS, 1), (BYPASS, 0)] + [(BYPASS, 0)] * 4 + [(BYPASS, 0)]
    # 100: suffix value 91 = 8 + 16 + 32 + 35, so 1110 then 35 in six bits
    suffix = [(BYPASS, 1), (BYPASS, 1), (BYPASS, 1), (BYPASS, 0)] + [(BYPASS, b) for b in (1, 0, 0, 0, 1, 1)]
    assert mvd_bins(-100, 0, 0) == prefix + [(46, 1)] + suffix + [(BYPASS, 1)]


def test_ref_idx_and_intra_strings():
    assert ref_idx_bins(0, 3) == [(57, 0)]
    assert ref_idx_bins(3, 1) == [(55, 1), (58, 1), (59, 1), (59, 0)]
    assert intra_suffix_bins(0, 17) == [(17, 0)]
    assert intra_suffix_bins(25, 32) == [(32, 1)]
    # type 1: I_16x16_0_0_0; type 24: pred 3, chroma 2, luma 15
    assert intra_suffix_bins(1, 17) == [(17, 1), (18, 0), (19, 0), (20, 0), (20, 0)]
    assert intra_suffix_bins(24, 32) == [(32, 1), (33, 1), (34, 1), (34, 1), (35, 1), (35, 1)]
    assert intra_suffix_bins(6, 17) == [(17, 1), (18, 0), (19, 1), (19, 0), (20, 0), (20, 1)]


# Predictor rules


def test_median_and_directional():
    env = Environment(
        left=record(0, 1, 0, (4, 0)),
        above=record(1, 0, 1, (-2, 8)),
        above_right=record(2, 0, 0, (6, 2)),
        above_left=record(0, 0, 0, (100, 100)),
    )
    assert predict(env, {}, 0, 0, 0, 0, 4) == (4, 2)           # two match: median
    assert predict(env, {}, 0, 1, 0, 0, 4) == (-2, 8)          # only B matches
    assert predict(env, {}, 0, 2, 0, 0, 4) == (4, 2)           # none match: median
    assert predict(env, {}, 0, 1, 0, 0, 4, "B") == (-2, 8)     # 16x8 upper
    assert predict(env, {}, 0, 0, 0, 0, 4, "B") == (4, 2)      # 16x8 upper, B differs
    assert predict(env, {}, 0, 0, 0, 0, 2, "A") == (4, 0)      # 8x16 left
    # 8x16 right: C is the above-right MB
    walk = {(1, y): (Motion(0, 9, 9, 0, 0), UNUSED) for y in range(4)}
    assert predict(env, walk, 0, 0, 2, 0, 2, "C") == (6, 2)

    # C outside: D takes its place
    edge = Environment(left=env.left, above=env.above, above_right=None, above_left=env.above_left)
    assert predict(edge, {}, 0, 0, 0, 0, 4) == (4, 8)

    # Only A available: B and C take A's data
    lonely = Environment(left=record(0, 1, 2, (7, -5)))
    assert predict(lonely, {}, 0, 0, 0, 0, 4) == (7, -5)


def test_p_skip_rules():
    assert p_skip_vector(Environment(above=record(1, 0, 1, (3, 3)))) == (0, 0)
    assert p_skip_vector(Environment(left=record(0, 1, 0, (0, 0)), above=record(1, 0, 1, (3, 3)))) == (0, 0)
    env = Environment(left=record(0, 1, 0, (5, 1)), above=record(1, 0, 1, (3, 3)), above_right=record(2, 0, 0, (7, 9)))
    assert p_skip_vector(env) == (5, 3)
    intra_left = Environment(left=record(0, 1, -1, (0, 0), outcome=INTRA), above=record(1, 0, 0, (2, 2)))
    assert p_skip_vector(intra_left) == (2, 2)


def test_min_positive_and_direct():
    assert min_positive(-1, 2) == 2
    assert min_positive(1, 2) == 1
    assert min_positive(0, 3) == 0
    assert min_positive(-1, -1) == -1
    assert direct_prediction(Environment()) == ((0, 0), (None, None))
    env = Environment(left=record(0, 1, 2, (4, 4), lst=1), above=record(1, 0, 1, (6, 6), lst=1))
    refs, predictors = direct_prediction(env)
    assert refs == (-1, 1)
    assert predictors == (None, (6, 6))


# Worked example of doc/function.rst, then one P MB through the lane


def test_worked_example():
    x_bins = mvd_bins(5, 0, 0)
    assert x_bins == [(40, 1), (43, 1), (44, 1), (45, 1), (46, 1), (46, 0), (BYPASS, 0)]
    y_bins = mvd_bins(-3, 1, 0)
    assert y_bins == [(47, 1), (50, 1), (51, 1), (52, 0), (BYPASS, 1)]
    assert (1024 * 600) >> 13 == 75

    # QP 26, idc 0: x costs 32+32+13+14+6+97+32, y 44+34+15+61+32, mb_type 000 costs 1+13+21
    lane = Lane(0)
    result = lane.price(uniform_mb(header(), (5, -3), 1000), 1024)
    beat = unpack_decision(result.beats[0])
    assert beat["rate"] == 226 + 186 + 35
    assert beat["sad"] == 1000
    assert beat["j"] == 1000 + ((1024 * 447) >> 13) == 1055
    assert beat["choices"][0] == (0, 0) and beat["shape"] == 0 and beat["tag"] == 0


def test_final_decision_rules():
    lane = Lane(2)
    result = lane.price(uniform_mb(header(lane=2, b_slice=1), (1, 1), 50), 300)
    assert not lane.final(pack_final(2, result.tag + 1, 0))
    assert not lane.final(pack_final(2, result.tag, P_SKIP))
    assert lane.final(pack_final(2, result.tag, B_DIRECT, 0, 5))
    assert not lane.final(pack_final(2, result.tag, B_SKIP))
    assert lane.dropped_count == 3 and lane.committed_count == 1
    assert lane.left.outcome == B_DIRECT
    p_lane = Lane(1)
    p_result = p_lane.price(uniform_mb(header(lane=1), (1, 1), 50), 300)
    assert not p_lane.final(pack_final(1, p_result.tag, B_SKIP))
    assert p_lane.final(pack_final(1, p_result.tag, INTRA, 25))


def test_no_valid_choice():
    lane = Lane(0)
    result = lane.price(uniform_mb(header(), (2, 2), 10, valid=0), 256)
    assert all(unpack_decision(word)["j"] == NO_CHOICE for word in result.beats)


def test_staging_addresses():
    head = header(b_slice=1)
    beats = [pack_beat(head._replace(partition=p, lst=lst), [Candidate(p, lst, 7, 1)] * 4)
             for lst in (0, 1) for p in range(41)]
    words = staging_words(beats, 0x1234)
    assert words[3 * (41 * 1 + 40)] & 0x3FFF == 40
    assert (words[3 * (41 * 1 + 2)] >> 14) & 0xFFF == 1
    assert words[247] == 0x1234 and words[246] == beats[0] >> 192
    p_words = staging_words(beats[:41], 1)
    assert all(word is None for word in p_words[123:246])


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s %s" % (name, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
