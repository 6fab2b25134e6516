#!/usr/bin/env python3
"""Writes the bench's vector cases into tests/cases/ from the lane model."""

import argparse
import itertools
import math
import os
import random
import sys
from collections import Counter, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from re_model import (  # noqa: E402
    B_DIRECT,
    B_SKIP,
    INTRA,
    NO_CHOICE,
    P_SKIP,
    SHAPE_16X16,
    SHAPE_16X8,
    SHAPE_8X16,
    SHAPE_8X8,
    SHAPES,
    SUB_PARTITIONS,
    Candidate,
    Environment,
    Header,
    Lane,
    MbInput,
    MbRecord,
    Neighbour,
    block_origin,
    direct_blocks,
    lambda_for,
    min_positive,
    motion_of,
    pack_beat,
    pack_final,
    walk_shape,
)

MVX_MIN, MVX_MAX = -8192, 8191
MVY_MIN, MVY_MAX = -2048, 2047
SAD_MAX = 65535

SliceSpec = namedtuple("SliceSpec", "start slice_num qp idc num_ref_l0 num_ref_l1")
PictureSpec = namedtuple("PictureSpec", "width height slices")

# Intra mb_types in the order the cases hand them out, so that pslice and bslice together cover all 26.
INTRA_ORDER = [0, 25] + list(range(1, 25))


def default_lambdas():
    return [round(256 * math.sqrt(0.85 * 2 ** ((qp - 12) / 3))) for qp in range(52)]


# ----------------------------------------------------------------------------
# Candidate synthesis


def partition_geometry(partition):
    if partition == 0:
        return 0, 0, 4, 4
    if partition in (1, 2):
        return 0, 2 * (partition - 1), 4, 2
    if partition in (3, 4):
        return 2 * (partition - 3), 0, 2, 4
    block, k = divmod(partition - 5, 9)
    bx, by = block_origin(block)
    for sub_type in SUB_PARTITIONS:
        for index, dx, dy, w4, h4 in sub_type:
            if index == k:
                return bx + dx, by + dy, w4, h4
    raise ValueError(partition)


def clamp(value, low, high):
    return max(low, min(high, value))


class MbStyle:
    """How one MB's candidates are drawn."""

    def __init__(self, motion=40, jitter=3, invalid=0.0, extreme=0.0, sad_scale=1.0, detail=0.3, special=None):
        self.motion = motion
        self.detail = detail
        self.jitter = jitter
        self.invalid = invalid
        self.extreme = extreme
        self.sad_scale = sad_scale
        self.special = special


def synth_candidates(rng, header, style, field):
    lists = (0, 1) if header.b_slice else (0,)
    block_sad = {}
    base_mv = {}
    for lst in lists:
        centre = field[lst]
        for ref in range(4):
            quality = rng.uniform(0.6, 1.6) * style.sad_scale
            block_sad[(lst, ref)] = [int(rng.randint(6, 320) * quality) for _ in range(16)]
            spread = max(1, style.motion // 8)
            base_mv[(lst, ref)] = (
                centre[0] + rng.randint(-spread, spread) * (ref + 1),
                centre[1] + rng.randint(-spread, spread) * (ref + 1),
            )

    candidates = {}
    for lst in lists:
        num_ref = header.num_ref_l0 if lst == 0 else header.num_ref_l1
        for partition in range(41):
            x4, y4, w4, h4 = partition_geometry(partition)
            covered = [(y4 + dy) * 4 + x4 + dx for dy in range(h4) for dx in range(w4)]
            # A larger partition fits the texture less well, by the MB's level of detail.
            fit = 1.0 + style.detail * (len(covered) - 1) / 15 * rng.uniform(0.7, 1.3)
            row = []
            for ref in range(4):
                sad = clamp(int(sum(block_sad[(lst, ref)][b] for b in covered) * fit), 0, SAD_MAX)
                jitter = style.jitter * (2 if len(covered) <= 2 else 1)
                mvx = clamp(base_mv[(lst, ref)][0] + rng.randint(-jitter, jitter), MVX_MIN, MVX_MAX)
                mvy = clamp(base_mv[(lst, ref)][1] + rng.randint(-jitter, jitter), MVY_MIN, MVY_MAX)
                valid = 0 if rng.random() < style.invalid else 1
                if rng.random() < style.extreme:
                    mvx = rng.choice((MVX_MIN, MVX_MAX, mvx))
                    mvy = rng.choice((MVY_MIN, MVY_MAX, mvy))
                    sad = rng.choice((0, SAD_MAX, sad))
                if ref >= num_ref:
                    # Beyond the active references the lane must ignore the slot, so fill it with noise.
                    mvx = rng.randint(MVX_MIN, MVX_MAX)
                    mvy = rng.randint(MVY_MIN, MVY_MAX)
                    sad = rng.randint(0, SAD_MAX)
                    valid = rng.randint(0, 1)
                row.append(Candidate(mvx, mvy, sad, valid))
            candidates[(partition, lst)] = row

    if style.special is not None:
        style.special(rng, header, candidates)
    return candidates


def set_sad(candidates, partition, lst, ref, sad, valid=1):
    old = candidates[(partition, lst)][ref]
    candidates[(partition, lst)][ref] = old._replace(sad=sad, valid=valid)


def special_r1(rng, header, candidates):
    """Block 0 in 4x4 with per-sub-partition best references that differ (ref 2 and ref 0)."""
    for partition in range(41):
        for ref in range(header.num_ref_l0):
            if not 10 <= partition <= 13:
                set_sad(candidates, partition, 0, ref, 4000 + 100 * ref)
    table = {10: (600, 800, 300), 11: (250, 700, 620), 12: (280, 900, 640), 13: (700, 750, 310)}
    for partition, sads in table.items():
        for ref, sad in enumerate(sads):
            set_sad(candidates, partition, 0, ref, sad)
        for ref in range(3, 4):
            set_sad(candidates, partition, 0, ref, 5000)
    for block in range(1, 4):
        set_sad(candidates, 5 + 9 * block, 0, 0, 900)


def special_r7(rng, header, candidates, shape=SHAPE_16X8):
    """16x8 (or 8x16) whose first partition is best on list 1 and the second on list 0."""
    first, second = (1, 2) if shape == SHAPE_16X8 else (3, 4)
    for partition in range(41):
        for lst in (0, 1):
            for ref in range(4):
                set_sad(candidates, partition, lst, ref, 9000 + 10 * ref)
    for ref in range(4):
        set_sad(candidates, first, 1, ref, 300 + 40 * ref)
        set_sad(candidates, first, 0, ref, 2600)
        set_sad(candidates, second, 0, ref, 320 + 40 * ref)
        set_sad(candidates, second, 1, ref, 2600)


def special_r7_8x16(rng, header, candidates):
    special_r7(rng, header, candidates, SHAPE_8X16)


def make_sub_winner(block, sub_type, winner_list):
    """One 8x8 block where a given (sub-type, list) is clearly the cheapest combination."""

    def special(rng, header, candidates):
        lists = (0, 1) if header.b_slice else (0,)
        for k in range(9):
            partition = 5 + 9 * block + k
            for lst in lists:
                for ref in range(4):
                    set_sad(candidates, partition, lst, ref, 3000 + rng.randint(0, 500))
        for k, _, _, _, _ in SUB_PARTITIONS[sub_type]:
            for ref in range(4):
                set_sad(candidates, 5 + 9 * block + k, winner_list, ref, 20 + 10 * ref)

    return special


def special_max_sad(rng, header, candidates):
    """Only the 4x4 sub-partitions are valid and every SAD is 65535, so the 8x8 shape has D = 16 x 65535."""
    for (partition, lst), row in candidates.items():
        for ref in range(4):
            k = (partition - 5) % 9 if partition >= 5 else -1
            valid = 1 if k >= 5 else 0
            row[ref] = row[ref]._replace(sad=SAD_MAX, valid=valid)


def make_no_choice(partitions):
    def special(rng, header, candidates):
        for partition in partitions:
            for lst in (0, 1) if header.b_slice else (0,):
                for ref in range(4):
                    set_sad(candidates, partition, lst, ref, candidates[(partition, lst)][ref].sad, valid=0)

    return special


def make_list_winner(winner_list):
    """16x16 on one list: that list is cheap in partition 0, everything else is dear."""

    def special(rng, header, candidates):
        for (partition, lst), row in candidates.items():
            num_ref = header.num_ref_l0 if lst == 0 else header.num_ref_l1
            for ref in range(num_ref):
                cheap = partition == 0 and lst == winner_list
                set_sad(candidates, partition, lst, ref, 40 + 10 * ref if cheap else 6000 + rng.randint(0, 500))

    return special


def checker_step(header, partition):
    x4, y4, _, _ = partition_geometry(partition)
    return 4 * ((4 * (header.x + header.y) + x4 + y4) & 1)


def special_checker(rng, header, candidates):
    """Vectors alternate between (0, 0) and (4, 4) by 4x4 block over the picture and 4x4 sub-partitions are
    cheapest, so nearly every mvd component is exactly 4, whose fifth prefix bin is a 0 on context 46 or 53."""
    for (partition, lst), row in candidates.items():
        num_ref = header.num_ref_l0 if lst == 0 else header.num_ref_l1
        k = (partition - 5) % 9 if partition >= 5 else -1
        step = checker_step(header, partition)
        for ref in range(num_ref):
            sad = 20 + 5 * ref if k >= 5 else 3000 + rng.randint(0, 500)
            row[ref] = Candidate(step, step, sad, 1)


def special_cheap_whole(rng, header, candidates):
    """The 16x16 partition costs next to nothing and every smaller one a lot, reference 0 being the cheapest."""
    for (partition, lst), row in candidates.items():
        num_ref = header.num_ref_l0 if lst == 0 else header.num_ref_l1
        for ref in range(num_ref):
            sad = 0 if partition == 0 else 6000 + 300 * ref + rng.randint(0, 50)
            row[ref] = row[ref]._replace(sad=sad, valid=1)


def make_fixed(chosen, sad=60000):
    """Every candidate valid at (0, 0) with one SAD, except the (partition, list, ref) entries of chosen."""

    def special(rng, header, candidates):
        for key in candidates:
            candidates[key] = [Candidate(0, 0, sad, 1)] * 4
        for (partition, lst, ref), candidate in chosen.items():
            candidates[(partition, lst)][ref] = candidate

    return special


def special_split_refs(rng, header, candidates):
    """8x16 with one list on a higher reference in the left partition than in the right one, the rest dear.

    Block B of the MB below then has another reference of that list than its block (3, 3).
    """
    lst = rng.randint(0, 1)
    num_ref = header.num_ref_l0 if lst == 0 else header.num_ref_l1
    left = rng.randint(1, num_ref - 1)
    right = rng.randint(0, left - 1)
    for (partition, row_list), row in candidates.items():
        for ref in range(4):
            cheap = row_list == lst and (partition, ref) in ((3, left), (4, right))
            row[ref] = row[ref]._replace(sad=20 + rng.randint(0, 20) if cheap else 5000 + rng.randint(0, 1000), valid=1)


def direct_refs(env, with_c=True):
    """Spatial direct references of both lists, optionally as if block C (or D) were not available."""
    a = env.locate({}, -1, 0)
    b = env.locate({}, 0, -1)
    c = env.locate({}, 4, -1) or env.locate({}, -1, -1)
    if not with_c:
        c = None
    refs = []
    for lst in (0, 1):
        refs.append(min_positive(motion_of(a, lst)[0], min_positive(motion_of(b, lst)[0], motion_of(c, lst)[0])))
    return tuple(refs)


# ----------------------------------------------------------------------------
# Streams


def mb_headers(lane, pictures, b_slice):
    """Headers of a lane's MBs in raster order, one picture after another."""
    for picture in pictures:
        count = picture.width * picture.height
        starts = [spec.start for spec in picture.slices]
        for index in range(count):
            spec = [s for s in picture.slices if s.start <= index][-1]
            yield Header(
                lane=lane,
                partition=0,
                lst=0,
                x=index % picture.width,
                y=index // picture.width,
                b_slice=b_slice,
                num_ref_l0=spec.num_ref_l0,
                num_ref_l1=spec.num_ref_l1,
                qp=spec.qp,
                idc=spec.idc,
                first_mb=int(index in starts),
                slice_num=spec.slice_num,
                width=picture.width,
            )


def make_beats(rng, header, candidates, order, junk):
    lists = (0, 1) if header.b_slice else (0,)
    pairs = [(p, lst) for p in range(41) for lst in lists]
    if order == "shuffled":
        rng.shuffle(pairs)
    elif order == "reversed":
        pairs.reverse()
    beats = [pack_beat(header._replace(partition=p, lst=lst), candidates[(p, lst)]) for p, lst in pairs]

    # Discarded beats never come first, because the first beat of an MB sets its λ.
    for _ in range(junk):
        if header.b_slice or rng.random() < 0.5:
            bad = header._replace(partition=rng.randint(41, 63), lst=rng.randint(0, 1))
        else:
            bad = header._replace(partition=rng.randint(0, 40), lst=1)
        noise = [Candidate(rng.randint(MVX_MIN, MVX_MAX), rng.randint(MVY_MIN, MVY_MAX), rng.randint(0, SAD_MAX), 1)] * 4
        beats.insert(rng.randint(1, len(beats)), pack_beat(bad, noise))
    return beats


class FieldTracker:
    """A smooth motion field per picture so that neighbours are related."""

    def __init__(self, rng, magnitude):
        self.rng = rng
        self.magnitude = magnitude
        self.values = {}

    def at(self, x, y):
        if (x, y) not in self.values:
            left = self.values.get((x - 1, y))
            above = self.values.get((x, y - 1))
            vectors = []
            for lst in (0, 1):
                if left is not None and self.rng.random() < 0.6:
                    base = left[lst]
                elif above is not None and self.rng.random() < 0.6:
                    base = above[lst]
                else:
                    base = (self.rng.randint(-self.magnitude, self.magnitude), self.rng.randint(-self.magnitude, self.magnitude) // 2)
                step = max(1, self.magnitude // 10)
                vectors.append(
                    (
                        clamp(base[0] + self.rng.randint(-step, step), MVX_MIN, MVX_MAX),
                        clamp(base[1] + self.rng.randint(-step, step), MVY_MIN, MVY_MAX),
                    )
                )
            self.values[(x, y)] = vectors
        return self.values[(x, y)]


LaneRun = namedtuple("LaneRun", "beats decisions finals mbs")


class CaseBuilder:
    """Runs one lane's MBs through the model and records beats, decisions and final decisions."""

    def __init__(self, name, seed, lambdas):
        self.name = name
        self.rng = random.Random(seed)
        self.lambdas = lambdas
        self.runs = {}
        self.outcomes = Counter()
        self.intra_types = Counter()
        self.col_zero = Counter()
        self.checks = Counter()

    def run_lane(self, lane_index, headers, style_for, decide, order="natural", junk_for=None, magnitude=64, rng_for=None):
        lane = Lane(lane_index)
        run = LaneRun([], [], [], [])
        field = None
        late_lines = {}
        for count, header in enumerate(headers):
            rng = (rng_for(header) if rng_for else None) or self.rng
            if (header.x, header.y) == (0, 0):
                field = FieldTracker(rng, magnitude)
            style = style_for(count, header)
            candidates = synth_candidates(rng, header, style, field.at(header.x, header.y))
            junk = junk_for(count, header) if junk_for else 0
            beats = make_beats(rng, header, candidates, order, junk)
            mb = MbInput.from_beats(beats)
            lam = lambda_for(self.lambdas, header.qp)

            self.check_right_edge(lane, mb, lam)
            self.check_line_alias(lane, mb, lam)
            self.check_late_direct(lane, mb, lam, late_lines)
            c_decides = header.b_slice and lane.contexts is not None and not header.first_mb and (
                direct_refs(lane.environment(header)) != direct_refs(lane.environment(header), with_c=False))
            result = lane.price(mb, lam)
            self.check_specials(style, mb, result)

            outcome, intra_type, col_zero = decide(count, header, result)
            fin = pack_final(lane_index, result.tag, outcome, intra_type, col_zero)
            late = self.late_direct_record(lane, outcome, col_zero)
            if not lane.final(fin):
                raise RuntimeError("%s lane %d MB %d: final decision dropped" % (self.name, lane_index, count))
            if late is not None:
                late_lines[header.x] = (lane.line[header.x], late)
            if c_decides and outcome in (B_SKIP, B_DIRECT):
                self.checks["direct MBs whose references depend on C"] += 1
            if style.special is special_checker and any(lane.contexts.state(ctx)[1] == 0 for ctx in (46, 53)):
                self.checks["MBs leaving an mvd prefix context at MPS 0"] += 1
            self.outcomes[outcome] += 1
            if outcome == INTRA:
                self.intra_types[(fin >> 9) & 0x1F] += 1
            if outcome in (B_SKIP, B_DIRECT):
                self.col_zero[col_zero] += 1

            run.beats.extend(beats)
            run.decisions.extend(result.beats)
            run.finals.append(fin)
            run.mbs.append(header)
        self.runs[lane_index] = run

    def check_right_edge(self, lane, mb, lam):
        """Counts MBs at the right picture edge whose result changes if D is taken from the left MB."""
        header = mb.header
        if header.x != header.width - 1 or header.y == 0 or header.x == 0 or lane.contexts is None:
            return
        if header.first_mb:
            return
        env = lane.environment(header)
        if env.above_left is None:
            return
        wrong = Environment(env.left, env.above, env.above_right, lane.left)
        good = [walk_shape(mb, env, lane.contexts, lam, shape).j for shape in SHAPES]
        bad = [walk_shape(mb, wrong, lane.contexts, lam, shape).j for shape in SHAPES]
        self.checks["right edge MBs"] += 1
        if good != bad:
            self.checks["right edge MBs sensitive to D"] += 1

    def check_line_alias(self, lane, mb, lam):
        """Counts MBs whose result changes if block (2, 3) of the MB above came from the line word 64 columns on."""
        header = mb.header
        far = lane.line.get(header.x + 64)
        if header.y == 0 or far is None or header.first_mb or lane.contexts is None:
            return
        env = lane.environment(header)
        if env.above is None or (far.x, far.y) != (header.x + 64, header.y - 1):
            return
        blocks = list(env.above.blocks)
        blocks[14] = far.blocks[14]
        wrong = Environment(env.left, env.above._replace(blocks=blocks), env.above_right, env.above_left)
        good = [walk_shape(mb, env, lane.contexts, lam, shape).j for shape in SHAPES]
        bad = [walk_shape(mb, wrong, lane.contexts, lam, shape).j for shape in SHAPES]
        if good != bad:
            self.checks["MBs sensitive to the line word 64 columns on"] += 1

    def late_direct_record(self, lane, outcome, col_zero):
        """The line record of a skip or direct MB in the last column, rebuilt with its references formed from
        the neighbours that the commit leaves behind: A is the MB's own block (3, 0) and D the block (3, 3) of
        the MB above. None where the MB is elsewhere or the record would not change.
        """
        header = lane.pending.mb.header
        if outcome not in (B_SKIP, B_DIRECT) or header.x != header.width - 1 or header.y == 0:
            return None
        env = lane.pending.env
        refs, predictors = lane.pending.direct
        own = direct_blocks(refs, predictors, col_zero)
        a = Neighbour(own[3], outcome) if env.left is not None else None
        b = env.locate({}, 0, -1)
        d = Neighbour(env.above.blocks[15], env.above.outcome) if env.above_left is not None else None
        late = tuple(min_positive(motion_of(a, lst)[0], min_positive(motion_of(b, lst)[0], motion_of(d, lst)[0]))
                     for lst in (0, 1))

        # The vectors stay those of the real references, and with both lists unused both store reference 0
        vectors = tuple(predictors[lst] if refs[lst] >= 0 else None for lst in (0, 1))
        if late[0] < 0 and late[1] < 0:
            late, vectors = (0, 0), (None, None)
        self.checks["last-column direct MBs"] += 1
        if late == tuple(refs):
            return None
        self.checks["last-column direct MBs whose references change with late neighbours"] += 1
        return MbRecord(header.x, header.y, header.slice_num, outcome, tuple(direct_blocks(late, vectors, col_zero)))

    def check_late_direct(self, lane, mb, lam, late_lines):
        """Counts MBs whose result changes if the line word of a last-column skip or direct MB above them or
        above-right of them holds the late references."""
        header = mb.header
        if header.y == 0 or header.first_mb or lane.contexts is None:
            return
        env = lane.environment(header)
        above = late_lines.get(header.x)
        above_right = late_lines.get(header.x + 1)
        wrong_above = above[1] if above is not None and env.above is above[0] else env.above
        wrong_right = above_right[1] if above_right is not None and env.above_right is above_right[0] else env.above_right
        if wrong_above is env.above and wrong_right is env.above_right:
            return
        wrong = Environment(env.left, wrong_above, wrong_right, env.above_left)
        good = [walk_shape(mb, env, lane.contexts, lam, shape).j for shape in SHAPES]
        bad = [walk_shape(mb, wrong, lane.contexts, lam, shape).j for shape in SHAPES]
        if good != bad:
            self.checks["MBs sensitive to a late direct line word"] += 1

    def check_specials(self, style, mb, result):
        if style.special is special_cheap_whole:
            block0 = mb.candidates[(5, 0)][:mb.header.num_ref_l0]
            if result.shapes[SHAPE_16X16].j < min(candidate.sad for candidate in block0):
                self.checks["MBs whose 16x16 J is below every 8x8 SAD"] += 1
        if style.special is special_r1:
            block0 = result.shapes[SHAPE_8X8]
            self.checks["R1 MBs"] += 1
            if block0.sub_types[0] == 3:
                self.checks["R1 MBs choosing 4x4 in block 0"] += 1
        if style.special in (special_r7, special_r7_8x16):
            shape = SHAPE_16X8 if style.special is special_r7 else SHAPE_8X16
            lists = [lst for lst, _ in result.shapes[shape].choices]
            self.checks["R7 MBs"] += 1
            if lists == [1, 0]:
                self.checks["R7 MBs with list 1 then list 0"] += 1

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        lanes = range(4)
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            for k in lanes:
                handle.write("%08x\n" % len(self.runs[k].mbs))
            for k in lanes:
                handle.write("%08x\n" % len(self.runs[k].beats))
        for k in lanes:
            run = self.runs[k]
            write_lines(os.path.join(folder, "lane%d_beats.hex" % k), ("%064x" % beat for beat in run.beats))
            write_lines(os.path.join(folder, "lane%d_dec.hex" % k), ("%032x" % word for word in run.decisions))
            write_lines(os.path.join(folder, "lane%d_fin.hex" % k), ("%012x" % word for word in run.finals))
        write_lines(os.path.join(folder, "lambda.hex"), ("%04x" % lam for lam in self.lambdas))

    def summary(self):
        mbs = sum(len(run.mbs) for run in self.runs.values())
        lines = ["%s: %d MBs, outcomes %s" % (self.name, mbs, dict(sorted(self.outcomes.items())))]
        if self.intra_types:
            lines.append("  intra types %s" % sorted(self.intra_types))
        if self.col_zero:
            lines.append("  colZero patterns %s" % sorted(self.col_zero))
        for key, value in sorted(self.checks.items()):
            lines.append("  %s: %d" % (key, value))
        return "\n".join(lines)


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


# ----------------------------------------------------------------------------
# Final decisions


def best_shape(result):
    costs = [shape.j for shape in result.shapes]
    best = min(costs)
    return None if best == NO_CHOICE else costs.index(best)


class Decider:
    """Mostly the smallest J; a schedule of forced outcomes covers the rest."""

    def __init__(self, rng, schedule, every, intra_counter, junk=0.0):
        self.rng = rng
        self.schedule = list(schedule)
        self.every = every
        self.intra_counter = intra_counter
        self.junk = junk
        self.forced = {}
        self.forced_col_zero = {}

    def force(self, count, outcome, col_zero=None):
        self.forced[count] = outcome
        if col_zero is not None:
            self.forced_col_zero[count] = col_zero

    def __call__(self, count, header, result):
        rng = self.rng
        outcome = self.forced.get(count)
        if outcome is None and self.schedule and count % self.every == self.every - 1:
            outcome = self.schedule.pop(0)
            if (outcome == P_SKIP and header.b_slice) or (outcome in (B_SKIP, B_DIRECT) and not header.b_slice):
                self.schedule.append(outcome)
                outcome = None
        if outcome is None:
            outcome = best_shape(result)
            if outcome is None:
                outcome = B_SKIP if header.b_slice else P_SKIP

        intra_type = rng.randint(0, 31) if rng.random() < self.junk else 0
        col_zero = rng.randint(0, 15) if rng.random() < self.junk else 0
        if outcome == INTRA:
            intra_type = INTRA_ORDER[self.intra_counter[0] % len(INTRA_ORDER)]
            self.intra_counter[0] += 1
        if outcome in (B_SKIP, B_DIRECT):
            col_zero = rng.randint(0, 15)
            col_zero = self.forced_col_zero.get(count, col_zero)
        return outcome, intra_type, col_zero


# ----------------------------------------------------------------------------
# Cases


def case_short(lambdas):
    builder = CaseBuilder("short", 11, lambdas)
    for lane in range(4):
        b_slice = lane % 2
        picture = PictureSpec(2, 1, [SliceSpec(0, lane, 26 + lane, lane % 3, 2, 2 if b_slice else 1)])
        decider = Decider(builder.rng, [], 1, [0])
        builder.run_lane(lane, mb_headers(lane, [picture], b_slice), lambda c, h: MbStyle(motion=24, jitter=4), decider, order="reversed")
    return builder


def case_nodecision(lambdas):
    builder = CaseBuilder("nodecision", 12, lambdas)
    empty = {0: [0], 1: [3], 2: [5 + 9 + k for k in range(9)], 3: [2]}
    outcomes = {0: SHAPE_16X16, 1: SHAPE_8X16, 2: INTRA, 3: B_SKIP}
    for lane in range(4):
        b_slice = lane % 2
        picture = PictureSpec(1, 1, [SliceSpec(0, 7, 30, 1, 2, 2 if b_slice else 1)])
        decider = Decider(builder.rng, [], 1, [lane])
        decider.force(0, outcomes[lane])
        style = MbStyle(motion=20, jitter=4, special=make_no_choice(empty[lane]))
        builder.run_lane(lane, mb_headers(lane, [picture], b_slice), lambda c, h, s=style: s, decider, order="shuffled")
    return builder


def case_workload(lambdas):
    builder = CaseBuilder("workload", 13, lambdas)
    for lane in range(4):
        slices = [SliceSpec(0, 1, 28 + 2 * lane, lane % 3, 4, 4)]
        picture = PictureSpec(8, 5, slices)
        schedule = [B_SKIP, B_DIRECT, B_SKIP, INTRA, B_DIRECT, B_SKIP]
        decider = Decider(builder.rng, schedule, 6, [lane * 5])
        motions = (8, 40, 300, 2000)

        def style_for(count, header, lane=lane):
            return MbStyle(motion=motions[(count // 5 + lane) % 4], jitter=(2, 6, 24)[count % 3], detail=(0.0, 0.4, 1.2, 3.0)[count % 4])

        builder.run_lane(lane, mb_headers(lane, [picture], 1), style_for, decider, magnitude=120)
    return builder


def case_pslice(lambdas, intra_counter):
    builder = CaseBuilder("pslice", 14, lambdas)
    widths = (4, 5, 6, 5)
    for lane in range(4):
        width = widths[lane]
        refs = lane + 1
        pictures = [
            PictureSpec(width, 3, [SliceSpec(0, 5, 20 + lane, lane % 3, refs, 1), SliceSpec(width + 2, 6, 55, (lane + 1) % 3, refs, 1)]),
            PictureSpec(width, 3, [SliceSpec(0, 0, 0, 2, refs, 1), SliceSpec(2 * width - 1, 200, 37, lane % 3, refs, 1)]),
            PictureSpec(width, 3, [SliceSpec(0, 3, 45, (lane + 2) % 3, refs, 1)]),
        ]
        schedule = [INTRA, P_SKIP, SHAPE_8X8, INTRA, SHAPE_16X8, INTRA, SHAPE_8X16, P_SKIP, SHAPE_16X16, INTRA] * 3
        decider = Decider(builder.rng, schedule, 3, intra_counter, junk=0.3)

        def style_for(count, header, lane=lane):
            if lane >= 2 and count in (5, 17):
                decider.force(count, SHAPE_8X8)
                return MbStyle(motion=30, jitter=2, special=special_r1)
            if count == 9 and lane == 1:
                decider.force(count, SHAPE_8X8)
                return MbStyle(special=special_max_sad)
            kind = count % 4
            if kind == 0:
                return MbStyle(motion=12, jitter=2, invalid=0.1, detail=2.0)
            if kind == 1:
                return MbStyle(motion=400, jitter=60, invalid=0.05, detail=0.5)
            if kind == 2:
                return MbStyle(motion=6000, jitter=3000, extreme=0.25, invalid=0.05)
            return MbStyle(motion=40, jitter=8, extreme=0.1, sad_scale=0.05, detail=4.0)

        headers = mb_headers(lane, pictures, 0)
        decide = decider
        rng_for = None
        if lane == 0:
            headers, style_for, decide, rng_for = wide_picture(lane, pictures, style_for, decider)
        builder.run_lane(lane, headers, style_for, decide, order="shuffled",
                         junk_for=lambda c, h: 2 if c % 5 == 1 and h.width < 64 else 0, magnitude=300, rng_for=rng_for)
    return builder


def wide_picture(lane, pictures, style_for, decider):
    """Appends the first row and one MB of a picture 65 MBs wide, with its own random stream and decisions.

    MB (0, 1) must read the line word of (0, 0), not that of (64, 0). Both are 16x16 MBs, so their block
    (2, 3) differs. The other lanes' streams stay as they were.
    """
    width = 65
    first = sum(picture.width * picture.height for picture in pictures)
    wide = PictureSpec(width, 2, [SliceSpec(0, 12, 30, 1, 1, 1)])
    headers = itertools.chain(mb_headers(lane, pictures, 0), itertools.islice(mb_headers(lane, [wide], 0), width + 1))
    wide_rng = random.Random(65)
    wide_decider = Decider(wide_rng, [], 1, [0])
    wide_decider.force(first, SHAPE_16X16)
    wide_decider.force(first + 64, SHAPE_16X16)

    def wide_style(count, header):
        if header.width == width:
            return MbStyle(motion=40, jitter=4, detail=0.5)
        return style_for(count, header)

    def wide_decide(count, header, result):
        return (wide_decider if header.width == width else decider)(count, header, result)

    def wide_rng_for(header):
        return wide_rng if header.width == width else None

    return headers, wide_style, wide_decide, wide_rng_for


def case_bslice(lambdas, intra_counter):
    builder = CaseBuilder("bslice", 15, lambdas)
    refs = ((1, 1), (2, 1), (4, 4), (3, 2))
    widths = (3, 4, 5, 4)
    for lane in range(4):
        width = widths[lane]
        n0, n1 = refs[lane]
        pictures = [
            PictureSpec(width, 3, [SliceSpec(0, 1, 30, lane % 3, n0, n1), SliceSpec(width + 1, 2, 33, (lane + 2) % 3, n0, n1)]),
            PictureSpec(width, 3, [SliceSpec(0, 9, 24, (lane + 1) % 3, n0, n1), SliceSpec(2 * width - 2, 10, 41, 0, n0, n1)]),
        ]
        schedule = [B_DIRECT, INTRA, B_SKIP, SHAPE_8X8, INTRA, B_DIRECT, INTRA, SHAPE_16X8, INTRA, B_SKIP, SHAPE_8X16, SHAPE_16X16] * 3
        decider = Decider(builder.rng, schedule, 2, intra_counter, junk=0.3)

        def style_for(count, header, lane=lane):
            if count % 7 == 3:
                decider.force(count, SHAPE_16X8)
                return MbStyle(motion=60, jitter=6, special=special_r7)
            if count % 7 == 5:
                decider.force(count, SHAPE_8X16)
                return MbStyle(motion=60, jitter=6, special=special_r7_8x16)
            if count % 7 == 1:
                combination = (count // 7 + lane) % 8
                decider.force(count, SHAPE_8X8)
                special = make_sub_winner(count % 4, combination // 2, combination % 2)
                return MbStyle(motion=30, jitter=4, detail=1.0, special=special)
            kind = count % 3
            if kind == 0:
                return MbStyle(motion=10, jitter=3, detail=1.5)
            if kind == 1:
                return MbStyle(motion=250, jitter=40, invalid=0.05, detail=0.3)
            return MbStyle(motion=3000, jitter=500, extreme=0.1, detail=5.0)

        builder.run_lane(lane, mb_headers(lane, pictures, 1), style_for, decider, order="shuffled",
                         junk_for=lambda c, h: 1 if c % 6 == 2 else 0, magnitude=200)
    return builder


def case_rare(lambdas):
    """Situations that random MBs seldom reach, the same in every lane."""
    builder = CaseBuilder("rare", 16, lambdas)
    for lane in range(4):
        b_pictures = [
            PictureSpec(3, 2, [SliceSpec(0, 4, 30 + lane, lane % 3, 2, 2)]),
            PictureSpec(3, 2, [SliceSpec(0, 5, 24 + lane, (lane + 1) % 3, 2, 2)]),
        ]
        p_pictures = [
            PictureSpec(3, 2, [SliceSpec(0, 6, 20 + 4 * lane, (1, 1, 0, 2)[lane], 1, 1)]),
            PictureSpec(2, 1, [SliceSpec(0, 7, 28 + lane, lane % 3, 4, 1)]),
        ]
        decider = Decider(builder.rng, [], 1, [lane * 3])

        # Pictures 0 (list 1) and 1 (list 0): the MB above-right of (0, 1) is the only neighbour that uses the
        # list, so the direct references of (0, 1) come from C alone, and (1, 1) predicts from them.
        def style_for(count, header, lane=lane):
            if count < 12:
                position = (header.x, header.y)
                if position in ((0, 0), (2, 0)):
                    decider.force(count, INTRA)
                elif position in ((1, 0), (1, 1)):
                    decider.force(count, SHAPE_16X16)
                    return MbStyle(motion=20, jitter=2, special=make_list_winner(1 if count < 6 else 0))
                elif position == (0, 1):
                    decider.force(count, B_DIRECT if (count + lane) % 2 else B_SKIP, col_zero=0)
                return MbStyle(motion=30, jitter=4, detail=0.5)

            # Picture 2: mvds of exactly 4 take contexts 46 and 53 to MPS 0 within one MB, where no other case goes.
            if count < 18:
                decider.force(count, SHAPE_8X8)
                return MbStyle(special=special_checker)

            # Picture 3: the whole 16x16 J lies below every 8x8 alternative, so a step compare that picked up a
            # shape J in place of an alternative's j would change the 8x8 result.
            return MbStyle(special=special_cheap_whole)

        headers = itertools.chain(mb_headers(lane, b_pictures, 1), mb_headers(lane, p_pictures, 0))
        builder.run_lane(lane, headers, style_for, decider, magnitude=60)
    return builder


def case_direct_line(lambdas):
    """Five MBs of a B picture 2 MBs wide. MB (1, 1) is a skip or direct MB whose C lies outside the picture, so
    D stands in for it. Its list 1 reference is 1, from B, while D and the MB above's block (3, 3) use references
    2 and 0. MB (0, 2) predicts from its line word as C, and its 16x16 vector equals that predictor.
    """
    lambdas = list(lambdas)
    lambdas[24] = 3481
    builder = CaseBuilder("direct_line", 17, lambdas)
    picture = PictureSpec(2, 3, [SliceSpec(0, 0, 24, 2, 2, 3)])
    plan = [
        ({(0, 1, 2): Candidate(-16, -8, 10, 1)}, SHAPE_16X16),
        ({(3, 1, 1): Candidate(-9, -46, 10, 1), (4, 1, 0): Candidate(5, 69, 10, 1)}, SHAPE_8X16),
        ({(0, 1, 2): Candidate(-8, -1, 10, 1)}, SHAPE_16X16),
        ({}, None),
        ({(partition, 1, 1): Candidate(-9, -46, 5, 1) for partition in range(41)}, SHAPE_16X16),
    ]
    for lane in range(4):
        decider = Decider(builder.rng, [], 1, [0])
        for count, (_, outcome) in enumerate(plan):
            if outcome is not None:
                decider.force(count, outcome)
        decider.force(3, (B_SKIP, B_DIRECT)[lane % 2], col_zero=(0, 15, 6, 9)[lane])

        def style_for(count, header):
            return MbStyle(special=make_fixed(plan[count][0]))

        headers = itertools.islice(mb_headers(lane, [picture], 1), len(plan))
        builder.run_lane(lane, headers, style_for, decider)
    return builder


def case_direct_edge(lambdas):
    """B pictures 2 to 4 MBs wide in which every MB of the last column below the first row is a skip or direct MB.

    Only such an MB in the second row can store other references when its A and D blocks are taken after the
    commit, because further down the MB above is a direct MB with the same references in every block. The
    pictures are therefore three MBs high.
    """
    builder = CaseBuilder("direct_edge", 18, lambdas)
    widths = (2, 3, 4, 3)
    refs = ((2, 3), (3, 2), (4, 4), (2, 2))
    for lane in range(4):
        width = widths[lane]
        n0, n1 = refs[lane]
        pictures = []
        for index in range(12 // width):
            slices = [SliceSpec(0, 3 + index, 22 + 3 * index + lane, (lane + index) % 3, n0, n1)]
            if index % 3 == 2:
                slices.append(SliceSpec(width + 1, 40 + index, 30, (lane + 1) % 3, n0, n1))
            pictures.append(PictureSpec(width, 3, slices))
        schedule = [INTRA, SHAPE_8X16, SHAPE_16X8, INTRA, SHAPE_8X8, SHAPE_16X16] * 4
        decider = Decider(builder.rng, schedule, 4, [7 * lane], junk=0.3)

        def decide(count, header, result, decider=decider):
            if header.x == header.width - 1 and header.y > 0:
                decider.force(count, builder.rng.choice((B_SKIP, B_DIRECT)))
            return decider(count, header, result)

        def style_for(count, header, decider=decider):
            if header.x == header.width - 1 and header.y == 0:
                decider.force(count, SHAPE_8X16)
                return MbStyle(motion=200, jitter=20, special=special_split_refs)
            kind = count % 3
            if kind == 0:
                return MbStyle(motion=12, jitter=3, detail=1.5)
            if kind == 1:
                return MbStyle(motion=200, jitter=30, invalid=0.05, detail=0.3)
            return MbStyle(motion=1500, jitter=300, detail=3.0)

        builder.run_lane(lane, mb_headers(lane, pictures, 1), style_for, decide, order="shuffled",
                         junk_for=lambda c, h: 1 if c % 6 == 2 else 0, magnitude=150)
    return builder


def build_all():
    lambdas = default_lambdas()
    pslice_lambdas = list(lambdas)
    pslice_lambdas[0] = 0
    pslice_lambdas[51] = 0xFFFF
    intra_counter = [0]
    return [
        case_workload(lambdas),
        case_pslice(pslice_lambdas, intra_counter),
        case_bslice(lambdas, intra_counter),
        case_short(lambdas),
        case_nodecision(lambdas),
        case_rare(lambdas),
        case_direct_line(lambdas),
        case_direct_edge(lambdas),
    ]


def coverage_misses(builders):
    cases = {builder.name: builder for builder in builders}
    misses = []
    wanted = {"pslice": {0, 1, 2, 3, P_SKIP, INTRA}, "bslice": {0, 1, 2, 3, B_SKIP, B_DIRECT, INTRA}}
    for name, outcomes in wanted.items():
        missing = outcomes - set(cases[name].outcomes)
        if missing:
            misses.append("%s lacks outcomes %s" % (name, sorted(missing)))
    intra = set(cases["pslice"].intra_types) | set(cases["bslice"].intra_types)
    if intra != set(range(26)):
        misses.append("intra mb_types %s not covered" % sorted(set(range(26)) - intra))
    needs = [
        ("pslice", "R1 MBs choosing 4x4 in block 0"),
        ("pslice", "right edge MBs sensitive to D"),
        ("pslice", "MBs sensitive to the line word 64 columns on"),
        ("bslice", "right edge MBs sensitive to D"),
        ("bslice", "R7 MBs with list 1 then list 0"),
        ("rare", "direct MBs whose references depend on C"),
        ("rare", "MBs leaving an mvd prefix context at MPS 0"),
        ("rare", "MBs whose 16x16 J is below every 8x8 SAD"),
        ("direct_line", "MBs sensitive to a late direct line word"),
        ("direct_edge", "MBs sensitive to a late direct line word"),
    ]
    for name, key in needs:
        if not cases[name].checks[key]:
            misses.append("%s has no %s" % (name, key))
    if len(cases["bslice"].col_zero) < 8:
        misses.append("bslice has few colZero patterns")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    builders = build_all()
    for builder in builders:
        print(builder.summary())
    misses = coverage_misses(builders)
    for miss in misses:
        print("coverage miss: %s" % miss)
    if misses:
        return 1
    for builder in builders:
        builder.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
