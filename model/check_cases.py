#!/usr/bin/env python3
"""Replays the vector files of tests/cases through the lane model and compares every decision beat."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane_words import read_hex, split_mbs  # noqa: E402
from re_model import Lane, MbInput, lambda_for  # noqa: E402

CASES = ("workload", "pslice", "bslice", "short", "nodecision", "rare", "direct_line", "direct_edge")


def check_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    lambdas = read_hex(os.path.join(folder, "lambda.hex"))
    if len(meta) != 8 or len(lambdas) != 52:
        return ["meta.hex or lambda.hex has the wrong length"]
    errors = []
    for k in range(4):
        beats = read_hex(os.path.join(folder, "lane%d_beats.hex" % k))
        decisions = read_hex(os.path.join(folder, "lane%d_dec.hex" % k))
        finals = read_hex(os.path.join(folder, "lane%d_fin.hex" % k))
        mbs = split_mbs(beats)
        if (len(mbs), len(beats)) != (meta[k], meta[4 + k]) or len(decisions) != 4 * len(mbs) or len(finals) != len(mbs):
            errors.append("lane %d: counts do not match meta.hex" % k)
            continue
        lane = Lane(k)
        for index, mb_beats in enumerate(mbs):
            mb = MbInput.from_beats(mb_beats)
            result = lane.price(mb, lambda_for(lambdas, mb.header.qp))
            for shape, word in enumerate(result.beats):
                if word != decisions[4 * index + shape]:
                    errors.append("lane %d MB %d shape %d: model %032x, file %032x" % (k, index, shape, word, decisions[4 * index + shape]))
            if not lane.final(finals[index]):
                errors.append("lane %d MB %d: final decision dropped" % (k, index))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    failed = 0
    for name in CASES:
        folder = os.path.join(args.cases, name)
        errors = check_case(folder) if os.path.isdir(folder) else ["missing"]
        for error in errors[:10]:
            print("%s: %s" % (name, error))
        print("%-12s %s" % (name, "FAIL" if errors else "pass"))
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
