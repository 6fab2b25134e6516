#!/usr/bin/env python3
"""Turns one lane's beats of a vector case into its staging words, 248 lines per MB."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from re_model import B_BEATS, P_BEATS, StreamError, is_counted, lambda_for, parse_header, staging_words  # noqa: E402


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def split_mbs(beats):
    """Groups a lane's beats into MBs; a discarded beat goes with the MB that it arrived in."""
    mbs = []
    current = []
    counted = 0
    for beat in beats:
        current.append(beat)
        header = parse_header(beat >> 192)
        if not is_counted(header):
            continue
        counted += 1
        if counted == (B_BEATS if header.b_slice else P_BEATS):
            mbs.append(current)
            current = []
            counted = 0
    if counted:
        raise StreamError("last MB has %d beats" % counted)
    if current and mbs:
        mbs[-1].extend(current)
    return mbs


def lane_words(case_folder, lane):
    beats = read_hex(os.path.join(case_folder, "lane%d_beats.hex" % lane))
    lambdas = read_hex(os.path.join(case_folder, "lambda.hex"))
    result = []
    for mb in split_mbs(beats):
        first = next(parse_header(beat >> 192) for beat in mb if is_counted(parse_header(beat >> 192)))
        result.append(staging_words(mb, lambda_for(lambdas, first.qp)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="vector case folder, for example tests/cases/pslice")
    parser.add_argument("lane", type=int, choices=range(4))
    parser.add_argument("output", help="file to write; unwritten words are all x")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        for words in lane_words(args.case, args.lane):
            for word in words:
                handle.write("x" * 16 + "\n" if word is None else "%016x\n" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
