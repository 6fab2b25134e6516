"""Bit-exact reference model of one Aktobe-RE lane (doc/function.rst, doc/interface.rst)."""

from collections import namedtuple

from re_tables import COST_LPS, COST_MPS, CTX_IDX, CTX_SLOT, INIT_MN, TRANS_LPS

# Outcome codes of the final decision
SHAPE_16X16 = 0
SHAPE_16X8 = 1
SHAPE_8X16 = 2
SHAPE_8X8 = 3
P_SKIP = 4
B_SKIP = 5
B_DIRECT = 6
INTRA = 7
SHAPES = (SHAPE_16X16, SHAPE_16X8, SHAPE_8X16, SHAPE_8X8)

NO_CHOICE = 0xFFFFFFFF
ABS_MVD_LIMIT = 33
BYPASS_COST = 32
MVD_BASE = (40, 47)
MVD_PREFIX_INC = (None, 3, 4, 5, 6, 6, 6, 6, 6)

P_BEATS = 41
B_BEATS = 82
STAGING_WORDS = 248
HEADER_ADDRESS = 246
LAMBDA_ADDRESS = 247


class StreamError(Exception):
    """The input breaks a rule that the interface puts on the search."""


# Geometry in 4x4 units: (partition index, x4, y4, w4, h4, directional neighbour)
PARTITIONS = {
    SHAPE_16X16: [(0, 0, 0, 4, 4, None)],
    SHAPE_16X8: [(1, 0, 0, 4, 2, "B"), (2, 0, 2, 4, 2, "A")],
    SHAPE_8X16: [(3, 0, 0, 2, 4, "A"), (4, 2, 0, 2, 4, "C")],
}

# Sub-partitions of an 8x8 block by sub-type: (k, dx4, dy4, w4, h4)
SUB_PARTITIONS = (
    [(0, 0, 0, 2, 2)],
    [(1, 0, 0, 2, 1), (2, 0, 1, 2, 1)],
    [(3, 0, 0, 1, 2), (4, 1, 0, 1, 2)],
    [(5, 0, 0, 1, 1), (6, 1, 0, 1, 1), (7, 0, 1, 1, 1), (8, 1, 1, 1, 1)],
)


def block_origin(block):
    return (block % 2) * 2, (block // 2) * 2


def sub_partition_index(block, k):
    return 5 + 9 * block + k


# ----------------------------------------------------------------------------
# Context states


class Contexts:
    """The 43 context states of a lane, as (pStateIdx, valMPS) by slot."""

    def __init__(self, pairs):
        self.pairs = list(pairs)

    @classmethod
    def initial(cls, idc, slice_qp):
        if idc not in INIT_MN:
            raise StreamError("cabac_init_idc %d" % idc)
        qp = min(max(slice_qp, 0), 51)
        pairs = []
        for ctx in CTX_IDX:
            m, n = INIT_MN[idc][ctx]
            pre = min(max(((m * qp) >> 4) + n, 1), 126)
            pairs.append((63 - pre, 0) if pre <= 63 else (pre - 64, 1))
        return cls(pairs)

    def copy(self):
        return Contexts(self.pairs)

    def state(self, ctx):
        return self.pairs[CTX_SLOT[ctx]]

    def cost(self, ctx, bit):
        if ctx is None:
            return BYPASS_COST
        state, mps = self.pairs[CTX_SLOT[ctx]]
        return COST_MPS[state] if bit == mps else COST_LPS[state]

    def rate(self, bins):
        return sum(self.cost(ctx, bit) for ctx, bit in bins)

    def apply(self, bins):
        for ctx, bit in bins:
            if ctx is None:
                continue
            slot = CTX_SLOT[ctx]
            state, mps = self.pairs[slot]
            if bit == mps:
                self.pairs[slot] = (min(state + 1, 62), mps)
            else:
                if state == 0:
                    mps = 1 - mps
                self.pairs[slot] = (TRANS_LPS[state], mps)


# ----------------------------------------------------------------------------
# Binarisations, as lists of (ctxIdx or None for bypass, bin)


def bits_of(text):
    return [int(c) for c in text]


def mvd_bins(value, component, abs_sum):
    base = MVD_BASE[component]
    magnitude = abs(value)
    inc0 = 0 if abs_sum < 3 else (1 if abs_sum <= 32 else 2)
    prefix = min(magnitude, 9)
    bins = []
    for i in range(prefix):
        bins.append((base + (inc0 if i == 0 else MVD_PREFIX_INC[i]), 1))
    if magnitude < 9:
        bins.append((base + (inc0 if prefix == 0 else MVD_PREFIX_INC[prefix]), 0))
    else:
        rest = magnitude - 9
        k = 3
        while rest >= (1 << k):
            bins.append((None, 1))
            rest -= 1 << k
            k += 1
        bins.append((None, 0))
        for i in reversed(range(k)):
            bins.append((None, (rest >> i) & 1))
    if magnitude > 0:
        bins.append((None, 1 if value < 0 else 0))
    return bins


def ref_idx_bins(ref, inc0):
    bins = []
    for i in range(ref + 1):
        ctx = 54 + inc0 if i == 0 else (58 if i == 1 else 59)
        bins.append((ctx, 1 if i < ref else 0))
    return bins


P_MB_TYPE = {
    SHAPE_16X16: "000",
    SHAPE_16X8: "011",
    SHAPE_8X16: "010",
    SHAPE_8X8: "001",
}

B_MB_TYPE_16X16 = {0: "100", 1: "101"}

B_MB_TYPE_PAIRS = {
    (SHAPE_16X8, 0, 0): "110001",
    (SHAPE_8X16, 0, 0): "110010",
    (SHAPE_16X8, 1, 1): "110011",
    (SHAPE_8X16, 1, 1): "110100",
    (SHAPE_16X8, 0, 1): "110101",
    (SHAPE_8X16, 0, 1): "110110",
    (SHAPE_16X8, 1, 0): "110111",
    (SHAPE_8X16, 1, 0): "111110",
}

B_MB_TYPE_8X8 = "111111"
B_MB_TYPE_INTRA = "111101"
B_MB_TYPE_DIRECT = "0"

P_SUB_MB_TYPE = {0: "1", 1: "00", 2: "011", 3: "010"}

B_SUB_MB_TYPE = {
    (0, 0): "100",
    (0, 1): "101",
    (1, 0): "11001",
    (2, 0): "11010",
    (1, 1): "11011",
    (2, 1): "111000",
    (3, 0): "111011",
    (3, 1): "11110",
}


def p_mb_type_bins(text):
    bits = bits_of(text)
    contexts = [14, 15, 16 if len(bits) > 1 and bits[1] == 0 else 17]
    return list(zip(contexts, bits))


def b_mb_type_bins(text, inc0):
    bits = bits_of(text)
    bins = []
    for i, bit in enumerate(bits):
        if i == 0:
            ctx = 27 + inc0
        elif i == 1:
            ctx = 30
        elif i == 2:
            ctx = 31 if bits[1] == 1 else 32
        else:
            ctx = 32
        bins.append((ctx, bit))
    return bins


def p_sub_mb_type_bins(sub_type):
    return [(21 + i, bit) for i, bit in enumerate(bits_of(P_SUB_MB_TYPE[sub_type]))]


def b_sub_mb_type_bins(sub_type, lst):
    bits = bits_of(B_SUB_MB_TYPE[(sub_type, lst)])
    bins = []
    for i, bit in enumerate(bits):
        if i == 0:
            ctx = 36
        elif i == 1:
            ctx = 37
        elif i == 2:
            ctx = 38 if bits[1] == 1 else 39
        else:
            ctx = 39
        bins.append((ctx, bit))
    return bins


def intra_suffix_bins(mb_type, offset):
    """I-slice mb_type string after the prefix; the terminating bin is not tracked."""
    if mb_type == 0:
        return [(offset, 0)]
    if mb_type == 25:
        return [(offset, 1)]
    if not 1 <= mb_type <= 24:
        raise StreamError("intra mb_type %d" % mb_type)
    t = mb_type - 1
    pred = t % 4
    chroma = (t // 4) % 3
    luma = t // 12
    bins = [(offset, 1), (offset + 1, int(luma != 0)), (offset + 2, int(chroma != 0))]
    if chroma != 0:
        bins.append((offset + 2, int(chroma == 2)))
    bins.append((offset + 3, pred >> 1))
    bins.append((offset + 3, pred & 1))
    return bins


# ----------------------------------------------------------------------------
# MB input: beats, header and candidates

Header = namedtuple(
    "Header",
    "lane partition lst x y b_slice num_ref_l0 num_ref_l1 qp idc first_mb slice_num width",
)
Candidate = namedtuple("Candidate", "mvx mvy sad valid")


def signed(value, width):
    return value - (1 << width) if value & (1 << (width - 1)) else value


def parse_header(word):
    return Header(
        lane=word & 0x3,
        partition=(word >> 2) & 0x3F,
        lst=(word >> 8) & 0x1,
        x=(word >> 9) & 0x7F,
        y=(word >> 16) & 0x7F,
        b_slice=(word >> 23) & 0x1,
        num_ref_l0=((word >> 24) & 0x3) + 1,
        num_ref_l1=((word >> 26) & 0x3) + 1,
        qp=(word >> 28) & 0x3F,
        idc=(word >> 34) & 0x3,
        first_mb=(word >> 36) & 0x1,
        slice_num=(word >> 37) & 0xFF,
        width=((word >> 45) & 0x7F) + 1,
    )


def pack_header(header):
    return (
        (header.lane & 0x3)
        | (header.partition & 0x3F) << 2
        | (header.lst & 0x1) << 8
        | (header.x & 0x7F) << 9
        | (header.y & 0x7F) << 16
        | (header.b_slice & 0x1) << 23
        | ((header.num_ref_l0 - 1) & 0x3) << 24
        | ((header.num_ref_l1 - 1) & 0x3) << 26
        | (header.qp & 0x3F) << 28
        | (header.idc & 0x3) << 34
        | (header.first_mb & 0x1) << 36
        | (header.slice_num & 0xFF) << 37
        | ((header.width - 1) & 0x7F) << 45
    )


def parse_candidate(bits):
    return Candidate(
        mvx=signed(bits & 0x3FFF, 14),
        mvy=signed((bits >> 14) & 0xFFF, 12),
        sad=(bits >> 26) & 0xFFFF,
        valid=(bits >> 42) & 0x1,
    )


def pack_candidate(candidate):
    return (
        (candidate.mvx & 0x3FFF)
        | (candidate.mvy & 0xFFF) << 14
        | (candidate.sad & 0xFFFF) << 26
        | (candidate.valid & 0x1) << 42
    )


def pack_beat(header, candidates):
    beat = pack_header(header) << 192
    for ref, candidate in enumerate(candidates):
        beat |= pack_candidate(candidate) << (48 * ref)
    return beat


def is_counted(header):
    return header.partition <= 40 and (header.b_slice or header.lst == 0)


class MbInput:
    """One MB as a lane sees it: the shared header and the candidates by (partition, list)."""

    def __init__(self, header, candidates):
        self.header = header
        self.candidates = candidates

    @classmethod
    def from_beats(cls, beats):
        header = None
        candidates = {}
        for beat in beats:
            beat_header = parse_header(beat >> 192)
            if not is_counted(beat_header):
                continue
            if header is None:
                header = beat_header
            elif beat_header._replace(partition=0, lst=0) != header._replace(partition=0, lst=0):
                raise StreamError("beats of one MB with different headers")
            key = (beat_header.partition, beat_header.lst)
            if key in candidates:
                raise StreamError("pair %r sent twice" % (key,))
            candidates[key] = [parse_candidate((beat >> (48 * r)) & ((1 << 48) - 1)) for r in range(4)]
        expected = B_BEATS if header.b_slice else P_BEATS
        if len(candidates) != expected:
            raise StreamError("MB with %d of %d beats" % (len(candidates), expected))
        return cls(header._replace(partition=0, lst=0), candidates)


def lambda_for(table, qp):
    return table[min(qp, 51)]


# ----------------------------------------------------------------------------
# Neighbour data

# Per 4x4 block and list: reference (-1 unused), vector, absMvdComp saturated at 33
Motion = namedtuple("Motion", "ref mvx mvy absx absy")
UNUSED = Motion(-1, 0, 0, 0, 0)
UNUSED_PAIR = (UNUSED, UNUSED)

# A committed MB as the lane keeps it (x, y are kept by the model only, to check the stream)
MbRecord = namedtuple("MbRecord", "x y slice_num outcome blocks")

# A located neighbour block: its two-list motion and the outcome of the MB that holds it
Neighbour = namedtuple("Neighbour", "pair outcome")

CURRENT = -1


class Environment:
    """Neighbour MBs of the MB being priced; None where not available."""

    def __init__(self, left=None, above=None, above_right=None, above_left=None):
        self.left = left
        self.above = above
        self.above_right = above_right
        self.above_left = above_left

    def locate(self, walk, x4, y4):
        if 0 <= x4 < 4 and 0 <= y4 < 4:
            pair = walk.get((x4, y4))
            return Neighbour(pair, CURRENT) if pair is not None else None
        if y4 >= 0 and x4 >= 4:
            return None
        if y4 < 0:
            mb = self.above_left if x4 < 0 else (self.above if x4 < 4 else self.above_right)
        else:
            mb = self.left
        if mb is None:
            return None
        return Neighbour(mb.blocks[(y4 & 3) * 4 + (x4 & 3)], mb.outcome)


def motion_of(neighbour, lst):
    if neighbour is None:
        return -1, (0, 0)
    motion = neighbour.pair[lst]
    if motion.ref < 0:
        return -1, (0, 0)
    return motion.ref, (motion.mvx, motion.mvy)


def coded_inter(neighbour):
    return neighbour is not None and (neighbour.outcome == CURRENT or neighbour.outcome in SHAPES)


def ref_cond(neighbour, lst):
    return int(coded_inter(neighbour) and neighbour.pair[lst].ref > 0)


def abs_mvd(neighbour, lst, component):
    if not coded_inter(neighbour) or neighbour.pair[lst].ref < 0:
        return 0
    motion = neighbour.pair[lst]
    return motion.absx if component == 0 else motion.absy


# ----------------------------------------------------------------------------
# Predictor


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict(env, walk, lst, ref, x4, y4, w4, directional=None):
    a = env.locate(walk, x4 - 1, y4)
    b = env.locate(walk, x4, y4 - 1)
    c = env.locate(walk, x4 + w4, y4 - 1)
    if c is None:
        c = env.locate(walk, x4 - 1, y4 - 1)

    ref_a, mv_a = motion_of(a, lst)
    ref_b, mv_b = motion_of(b, lst)
    ref_c, mv_c = motion_of(c, lst)

    if directional == "A" and ref_a == ref:
        return mv_a
    if directional == "B" and ref_b == ref:
        return mv_b
    if directional == "C" and ref_c == ref:
        return mv_c

    if b is None and c is None and a is not None:
        ref_b, mv_b = ref_a, mv_a
        ref_c, mv_c = ref_a, mv_a

    matches = [ref_a == ref, ref_b == ref, ref_c == ref]
    if matches.count(True) == 1:
        return (mv_a, mv_b, mv_c)[matches.index(True)]
    return (median(mv_a[0], mv_b[0], mv_c[0]), median(mv_a[1], mv_b[1], mv_c[1]))


def p_skip_vector(env):
    a = env.locate({}, -1, 0)
    b = env.locate({}, 0, -1)
    if a is None or b is None:
        return (0, 0)
    ref_a, mv_a = motion_of(a, 0)
    ref_b, mv_b = motion_of(b, 0)
    if (ref_a == 0 and mv_a == (0, 0)) or (ref_b == 0 and mv_b == (0, 0)):
        return (0, 0)
    return predict(env, {}, 0, 0, 0, 0, 4)


def min_positive(a, b):
    return min(a, b) if a >= 0 and b >= 0 else max(a, b)


def direct_prediction(env):
    """Spatial direct: references of both lists and their 16x16 predictors."""
    a = env.locate({}, -1, 0)
    b = env.locate({}, 0, -1)
    c = env.locate({}, 4, -1)
    if c is None:
        c = env.locate({}, -1, -1)
    refs = []
    for lst in (0, 1):
        refs.append(min_positive(motion_of(a, lst)[0], min_positive(motion_of(b, lst)[0], motion_of(c, lst)[0])))
    if refs[0] < 0 and refs[1] < 0:
        return (0, 0), (None, None)
    predictors = tuple(predict(env, {}, lst, refs[lst], 0, 0, 4) if refs[lst] >= 0 else None for lst in (0, 1))
    return tuple(refs), predictors


def direct_blocks(refs, predictors, col_zero):
    blocks = [None] * 16
    for block in range(4):
        pair = []
        for lst in (0, 1):
            ref = refs[lst]
            if ref < 0:
                pair.append(UNUSED)
                continue
            predictor = predictors[lst]
            if predictor is None or (ref == 0 and (col_zero >> block) & 1):
                mv = (0, 0)
            else:
                mv = predictor
            pair.append(Motion(ref, mv[0], mv[1], 0, 0))
        bx, by = block_origin(block)
        for dy in range(2):
            for dx in range(2):
                blocks[(by + dy) * 4 + bx + dx] = tuple(pair)
    return blocks


# ----------------------------------------------------------------------------
# Walks

Priced = namedtuple("Priced", "sub_type lst ref rate sad cost sub_bins elements blocks")
ShapeResult = namedtuple("ShapeResult", "shape j rate sad choices sub_types contexts blocks valid")


def saturate(value):
    return min(abs(value), ABS_MVD_LIMIT)


def price_partition(mb, env, walk, contexts, lam, sub_type, lst, ref, parts, ref_origin):
    """Prices one alternative whole against the step-start state."""
    header = mb.header
    num_ref = header.num_ref_l0 if lst == 0 else header.num_ref_l1
    local = dict(walk)
    elements = []
    sad = 0

    if num_ref > 1:
        x4, y4 = ref_origin
        a = env.locate(walk, x4 - 1, y4)
        b = env.locate(walk, x4, y4 - 1)
        elements.append(ref_idx_bins(ref, ref_cond(a, lst) + 2 * ref_cond(b, lst)))

    new_blocks = {}
    for partition, x4, y4, w4, h4, directional in parts:
        candidate = mb.candidates[(partition, lst)][ref]
        mvp = predict(env, local, lst, ref, x4, y4, w4, directional)
        mvd = (candidate.mvx - mvp[0], candidate.mvy - mvp[1])
        a = env.locate(local, x4 - 1, y4)
        b = env.locate(local, x4, y4 - 1)
        for component in (0, 1):
            abs_sum = abs_mvd(a, lst, component) + abs_mvd(b, lst, component)
            elements.append(mvd_bins(mvd[component], component, abs_sum))
        sad += candidate.sad
        motion = Motion(ref, candidate.mvx, candidate.mvy, saturate(mvd[0]), saturate(mvd[1]))
        pair = (motion, UNUSED) if lst == 0 else (UNUSED, motion)
        for dy in range(h4):
            for dx in range(w4):
                local[(x4 + dx, y4 + dy)] = pair
                new_blocks[(x4 + dx, y4 + dy)] = pair

    if sub_type is None:
        sub_bins = []
    elif header.b_slice:
        sub_bins = b_sub_mb_type_bins(sub_type, lst)
    else:
        sub_bins = p_sub_mb_type_bins(sub_type)

    rate = contexts.rate(sub_bins) + sum(contexts.rate(bins) for bins in elements)
    cost = sad + ((lam * rate) >> 13)
    return Priced(sub_type, lst, ref, rate, sad, cost, sub_bins, elements, new_blocks)


def step_alternatives(header, with_sub_types):
    lists = (0, 1) if header.b_slice else (0,)
    sub_types = range(4) if with_sub_types else (None,)
    for sub_type in sub_types:
        for lst in lists:
            for ref in range(header.num_ref_l0 if lst == 0 else header.num_ref_l1):
                yield sub_type, lst, ref


def step_parts(shape, step, sub_type):
    if shape != SHAPE_8X8:
        return [PARTITIONS[shape][step]], PARTITIONS[shape][step][1:3]
    bx, by = block_origin(step)
    parts = []
    for k, dx, dy, w4, h4 in SUB_PARTITIONS[sub_type]:
        parts.append((sub_partition_index(step, k), bx + dx, by + dy, w4, h4, None))
    return parts, (bx, by)


def mb_type_inc(env):
    inc = 0
    for mb in (env.left, env.above):
        if mb is not None and mb.outcome not in (B_SKIP, B_DIRECT):
            inc += 1
    return inc


def shape_mb_type_bins(header, env, shape, lists):
    if not header.b_slice:
        return p_mb_type_bins(P_MB_TYPE[shape])
    inc0 = mb_type_inc(env)
    if shape == SHAPE_16X16:
        return b_mb_type_bins(B_MB_TYPE_16X16[lists[0]], inc0)
    if shape == SHAPE_8X8:
        return b_mb_type_bins(B_MB_TYPE_8X8, inc0)
    return b_mb_type_bins(B_MB_TYPE_PAIRS[(shape, lists[0], lists[1])], inc0)


def walk_shape(mb, env, committed, lam, shape):
    header = mb.header
    contexts = committed.copy()
    walk = {}
    queue = []
    valid = True
    rate = 0
    sad = 0
    choices = []
    sub_types = []
    steps = 4 if shape == SHAPE_8X8 else len(PARTITIONS[shape])

    for step in range(steps):
        best = None
        first = None
        for sub_type, lst, ref in step_alternatives(header, shape == SHAPE_8X8):
            parts, origin = step_parts(shape, step, sub_type)
            usable = all(mb.candidates[(part[0], lst)][ref].valid for part in parts)
            if first is None:
                first = (sub_type, lst, ref, parts, origin)
            if not usable:
                continue
            priced = price_partition(mb, env, walk, contexts, lam, sub_type, lst, ref, parts, origin)
            if best is None or priced.cost < best.cost:
                best = priced

        # No valid alternative: take the first one as if valid and flag the shape.
        if best is None:
            valid = False
            sub_type, lst, ref, parts, origin = first
            best = price_partition(mb, env, walk, contexts, lam, sub_type, lst, ref, parts, origin)

        contexts.apply(best.sub_bins)
        for bins in best.elements:
            if best.lst == 0:
                contexts.apply(bins)
            else:
                queue.append(bins)
        walk.update(best.blocks)
        rate += best.rate
        sad += best.sad
        choices.append((best.lst, best.ref))
        sub_types.append(best.sub_type if best.sub_type is not None else 0)

    for bins in queue:
        contexts.apply(bins)

    type_bins = shape_mb_type_bins(header, env, shape, [lst for lst, _ in choices])
    rate += committed.rate(type_bins)
    contexts.apply(type_bins)

    j = sad + ((lam * rate) >> 13) if valid else NO_CHOICE
    blocks = [walk[(i % 4, i // 4)] for i in range(16)]
    return ShapeResult(shape, j, rate, sad, choices, sub_types, contexts, blocks, valid)


# ----------------------------------------------------------------------------
# Decision beats and final decisions


def pack_decision(lane, tag, header, result):
    if result.rate >= 1 << 20 or result.sad >= 1 << 20:
        raise StreamError("R or D beyond 20 bits")
    word = result.j & 0xFFFFFFFF
    word |= result.rate << 32
    word |= result.sad << 52
    for i, (lst, ref) in enumerate(result.choices):
        word |= ((lst << 2) | ref) << (72 + 3 * i)
    if result.shape == SHAPE_8X8:
        for i, sub_type in enumerate(result.sub_types):
            word |= sub_type << (84 + 2 * i)
    word |= header.b_slice << 92
    word |= header.x << 93
    word |= header.y << 100
    word |= tag << 107
    word |= result.shape << 111
    word |= lane << 126
    return word


def unpack_decision(word):
    return {
        "j": word & 0xFFFFFFFF,
        "rate": (word >> 32) & 0xFFFFF,
        "sad": (word >> 52) & 0xFFFFF,
        "choices": [((word >> (72 + 3 * i + 2)) & 1, (word >> (72 + 3 * i)) & 3) for i in range(4)],
        "sub_types": [(word >> (84 + 2 * i)) & 3 for i in range(4)],
        "b_slice": (word >> 92) & 1,
        "x": (word >> 93) & 0x7F,
        "y": (word >> 100) & 0x7F,
        "tag": (word >> 107) & 0xF,
        "shape": (word >> 111) & 3,
        "reserved": (word >> 113) & 0x1FFF,
        "lane": (word >> 126) & 3,
    }


def pack_final(lane, tag, outcome, intra_type=0, col_zero=0):
    return (lane & 3) | (tag & 0xF) << 2 | (outcome & 7) << 6 | (intra_type & 0x1F) << 9 | (col_zero & 0xF) << 14


def unpack_final(word):
    return {
        "lane": word & 3,
        "tag": (word >> 2) & 0xF,
        "outcome": (word >> 6) & 7,
        "intra_type": (word >> 9) & 0x1F,
        "col_zero": (word >> 14) & 0xF,
    }


Pending = namedtuple("Pending", "mb env tag shapes skip_vector direct above_word")
MbResult = namedtuple("MbResult", "beats shapes tag skip_vector direct")


class Lane:
    """Persistent state of one lane: committed contexts, neighbour line, left and D registers, tag."""

    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.contexts = None
        self.line = {}
        self.left = None
        self.above_left = None
        self.tag = 0
        self.pending = None
        self.committed_count = 0
        self.dropped_count = 0

    def environment(self, header):
        x, y, width = header.x, header.y, header.width
        if x >= width:
            raise StreamError("MB x %d outside a picture %d MBs wide" % (x, width))

        def neighbour(record, dx, dy):
            nx, ny = x + dx, y + dy
            if nx < 0 or ny < 0 or nx > width - 1:
                return None
            # The lane keeps one line word per column and one left and one D register, so the
            # neighbour must be the MB that the raster order last committed at that place.
            if record is None or (record.x, record.y) != (nx, ny):
                raise StreamError("MB (%d, %d) needs (%d, %d), which the lane does not hold" % (x, y, nx, ny))
            return record if record.slice_num == header.slice_num else None

        return Environment(
            left=neighbour(self.left, -1, 0),
            above=neighbour(self.line.get(x), 0, -1),
            above_right=neighbour(self.line.get(x + 1), 1, -1),
            above_left=neighbour(self.above_left, -1, -1),
        )

    def price(self, mb, lam):
        if self.pending is not None:
            raise StreamError("new MB while the lane waits for a final decision")
        header = mb.header
        if header.lane != self.index:
            raise StreamError("beat for lane %d in lane %d" % (header.lane, self.index))
        if header.first_mb:
            self.contexts = Contexts.initial(header.idc, header.qp)
        if self.contexts is None:
            raise StreamError("first MB after reset is not the first MB of a slice")

        env = self.environment(header)
        shapes = [walk_shape(mb, env, self.contexts, lam, shape) for shape in SHAPES]
        beats = [pack_decision(self.index, self.tag, header, result) for result in shapes]
        skip = p_skip_vector(env) if not header.b_slice else None
        direct = direct_prediction(env) if header.b_slice else None
        self.pending = Pending(mb, env, self.tag, shapes, skip, direct, self.line.get(header.x))
        result = MbResult(beats, shapes, self.tag, skip, direct)
        self.tag = (self.tag + 1) % 16
        return result

    def final(self, word):
        """Applies a final decision; returns True if it committed, False if it was dropped."""
        fin = unpack_final(word)
        pending = self.pending
        outcome = fin["outcome"]
        if pending is None or fin["tag"] != pending.tag:
            self.dropped_count += 1
            return False
        b_slice = pending.mb.header.b_slice
        if (b_slice and outcome == P_SKIP) or (not b_slice and outcome in (B_SKIP, B_DIRECT)):
            self.dropped_count += 1
            return False

        header = pending.mb.header
        env = pending.env
        contexts = self.contexts.copy()
        if outcome in SHAPES:
            contexts = pending.shapes[outcome].contexts.copy()
            blocks = pending.shapes[outcome].blocks
        elif outcome == P_SKIP:
            mvx, mvy = pending.skip_vector
            blocks = [(Motion(0, mvx, mvy, 0, 0), UNUSED)] * 16
        elif outcome in (B_SKIP, B_DIRECT):
            refs, predictors = pending.direct
            blocks = direct_blocks(refs, predictors, fin["col_zero"])
            if outcome == B_DIRECT:
                contexts.apply(b_mb_type_bins(B_MB_TYPE_DIRECT, mb_type_inc(env)))
        else:
            if header.b_slice:
                contexts.apply(b_mb_type_bins(B_MB_TYPE_INTRA, mb_type_inc(env)))
                contexts.apply(intra_suffix_bins(fin["intra_type"], 32))
            else:
                contexts.apply([(14, 1)])
                contexts.apply(intra_suffix_bins(fin["intra_type"], 17))
            blocks = [UNUSED_PAIR] * 16

        record = MbRecord(header.x, header.y, header.slice_num, outcome, tuple(blocks))
        self.contexts = contexts
        self.above_left = pending.above_word
        self.line[header.x] = record
        self.left = record
        self.pending = None
        self.committed_count += 1
        return True


# ----------------------------------------------------------------------------
# Staging words


def staging_words(beats, lam):
    """The 248 staging words of one MB as the top writes them; None where a P MB leaves a word unwritten."""
    words = [None] * STAGING_WORDS
    header_word = None
    for beat in beats:
        header = parse_header(beat >> 192)
        if not is_counted(header):
            continue
        base = 3 * (41 * header.lst + header.partition)
        for w in range(3):
            words[base + w] = (beat >> (64 * w)) & ((1 << 64) - 1)
        if header_word is None:
            header_word = beat >> 192
    words[HEADER_ADDRESS] = header_word
    words[LAMBDA_ADDRESS] = lam & 0xFFFF
    return words
