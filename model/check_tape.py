#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lexer import TYPE_ERROR, ERR_OVERFLOW, FLAG_LAST
from beats import read_beats, read_tapes, kept_bytes, keep_ok

CONTEXT = 3


def record_text(beats):
    data = b"".join(kept_bytes(beat) if keep_ok(beat) else beat.data for beat in beats)
    return data.decode("latin-1").encode("unicode_escape").decode("ascii")


def is_overflow(token):
    return token.kind == TYPE_ERROR and token.flags == FLAG_LAST | ERR_OVERFLOW and token.offset == 0 \
        and token.value == 0


def cut_prefix(expected, received):
    # a cut tape holds the model's tokens before the cut, none with LAST, then the overflow token
    if len(received) > len(expected) or not is_overflow(received[-1][1]):
        return False
    for (tag, token, _), (got_tag, got, _) in zip(expected, received[:-1]):
        if got_tag != tag or got != token._replace(flags=token.flags & ~FLAG_LAST):
            return False
    return True


def show_tape(label, tape, around=None):
    lines = []
    for index, (tag, token, last) in enumerate(tape):
        if around is not None and abs(index - around) > CONTEXT:
            continue
        mark = ">" if index == around else " "
        lines.append("  %s %s %4d  tag %04x  %016x  %s" % (mark, label, index, tag, token.encode(), token))
    return lines


def compare(expected, received, records, allow_cut):
    failures = 0
    cuts = 0
    for number, want in enumerate(expected):
        if number >= len(received):
            print("tape %d (tag %04x): missing, %d tapes received" % (number, want[0][0], len(received)))
            failures += 1
            break
        got = received[number]
        if got == want:
            continue
        if allow_cut and cut_prefix(want, got):
            cuts += 1
            continue

        failures += 1
        first = next((index for index, (one, other) in enumerate(zip(want, got)) if one != other),
                     min(len(want), len(got)))
        print("tape %d (tag %04x): %d tokens expected, %d received, first difference at token %d"
              % (number, want[0][0], len(want), len(got), first))
        if records is not None and number < len(records):
            print("  record: %s" % record_text(records[number])[:400])
        for line in show_tape("want", want, first) + show_tape("got ", got, first):
            print(line)

    extra = len(received) - len(expected)
    if extra > 0:
        print("%d tapes received beyond the %d expected, first tag %04x" % (extra, len(expected),
                                                                          received[len(expected)][0][0]))
        failures += 1
    return failures, cuts


def main():
    parser = argparse.ArgumentParser(description="compare received tapes with the expected ones")
    parser.add_argument("expected", help="NAME.tokens.hex")
    parser.add_argument("received", nargs="?",
                        help="received tokens, one {flags, tag, token} word of 21 hex digits as the last field of a line")
    parser.add_argument("--beats", help="NAME.beats.hex, to print the record of a failing tape")
    parser.add_argument("--cut", action="store_true", help="accept a prefix of a tape followed by ERROR OVERFLOW")
    parser.add_argument("--dump", action="store_true", help="print the expected tapes decoded")
    options = parser.parse_args()

    expected = read_tapes(options.expected)
    records = read_beats(options.beats) if options.beats else None
    if options.dump or options.received is None:
        for number, tape in enumerate(expected):
            print("tape %d" % number + ("  %s" % record_text(records[number])[:200] if records else ""))
            print("\n".join(show_tape("", tape)))
        return 0

    received = read_tapes(options.received)
    failures, cuts = compare(expected, received, records, options.cut)
    print("%d tapes expected, %d received, %d cut, %d failing" % (len(expected), len(received), cuts, failures))
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
