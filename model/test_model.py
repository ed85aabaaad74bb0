#!/usr/bin/env python3
import contextlib
import io
import json
import os
import random
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lexer import *
from beats import record_beats, record_tape, beat_line, token_line, read_beats, pad_to_beats, keep_ok
from check_tape import compare


def token(kind, flags, offset, value):
    return Token(kind, flags, offset, value)


def oo(offset):
    return token(TYPE_OBJ_OPEN, 0, offset, 1)


def oc(offset, opened):
    return token(TYPE_OBJ_CLOSE, 0, offset, opened)


def ao(offset):
    return token(TYPE_ARR_OPEN, 0, offset, 1)


def ac(offset, opened):
    return token(TYPE_ARR_CLOSE, 0, offset, opened)


def st(offset, length, key=False):
    return token(TYPE_STRING, FLAG_KEY if key else 0, offset, length)


def nu(offset, length, flags=0):
    return token(TYPE_NUMBER, flags, offset, length)


def err(error_class, offset):
    return token(TYPE_ERROR, error_class, offset, 0)


def last(tape):
    return tape[:-1] + [tape[-1]._replace(flags=tape[-1].flags | FLAG_LAST)]


HAND_CHECKED = [
    # closing runs
    (b"[[[]]]", [ao(0), ao(1), ao(2), ac(3, 2), ac(4, 1), ac(5, 0)]),
    (b"[[],[]]", [ao(0), ao(1), ac(2, 1), ao(4), ac(5, 3), ac(6, 0)]),
    (b'{"a":[1,2]}', [oo(0), st(1, 3, key=True), ao(5), nu(6, 1), nu(8, 1), ac(9, 2), oc(10, 0)]),
    (b'[{"a":[]},{}]', [ao(0), oo(1), st(2, 3, key=True), ao(6), ac(7, 3), oc(8, 1), oo(10), oc(11, 6), ac(12, 0)]),

    # scalars and literals
    (b"5", [nu(0, 1)]),
    (b"-12.5e+3 ", [nu(0, 8, FLAG_MINUS | FLAG_FRACTION | FLAG_EXPONENT)]),
    (b"[1.5]", [ao(0), nu(1, 3, FLAG_FRACTION), ac(4, 0)]),
    (b'{"k":true,"n":null,"f":false}',
     [oo(0), st(1, 3, key=True), token(TYPE_TRUE, 0, 5, 4), st(10, 3, key=True), token(TYPE_NULL, 0, 14, 4),
      st(19, 3, key=True), token(TYPE_FALSE, 0, 23, 5), oc(28, 0)]),
    (b'"\xc3\xa9\xe4\xb8\xad\xf0\x9f\x99\x82"', [st(0, 11)]),
    (b'"\\u00e9\\n"', [st(0, 10)]),

    # record end
    (b"[[1]", [ao(0), ao(1), nu(2, 1), err(ERR_TRUNCATED, 4)]),
    (b"[[1] ", [ao(0), ao(1), nu(2, 1), ac(3, 1), err(ERR_TRUNCATED, 5)]),
    (b"[[]", [ao(0), ao(1), err(ERR_TRUNCATED, 3)]),
    (b"[1", [ao(0), nu(1, 1), err(ERR_TRUNCATED, 2)]),
    (b"[true", [ao(0), token(TYPE_TRUE, 0, 1, 4), err(ERR_TRUNCATED, 5)]),
    (b"[tr", [ao(0), err(ERR_TRUNCATED, 3)]),
    (b'["ab', [ao(0), err(ERR_TRUNCATED, 4)]),
    (b"    ", [err(ERR_TRUNCATED, 4)]),
    (b"-", [err(ERR_NUMBER, 1)]),

    # syntax
    (b"[1,]", [ao(0), nu(1, 1), err(ERR_SYNTAX, 3)]),
    (b'{"a":1,}', [oo(0), st(1, 3, key=True), nu(5, 1), err(ERR_SYNTAX, 7)]),
    (b'{"a" 1}', [oo(0), st(1, 3, key=True), err(ERR_SYNTAX, 5)]),
    (b"[tru]", [ao(0), err(ERR_SYNTAX, 4)]),
    (b"[1}", [ao(0), nu(1, 1), err(ERR_SYNTAX, 2)]),
    (b"[1 2]", [ao(0), nu(1, 1), err(ERR_SYNTAX, 3)]),
    (b"[1] x", [ao(0), nu(1, 1), ac(2, 0), err(ERR_SYNTAX, 4)]),
    (b"{} {}", [oo(0), oc(1, 0), err(ERR_SYNTAX, 3)]),
    (b"\xef\xbb\xbf[]", [err(ERR_SYNTAX, 0)]),

    # numbers
    (b"[1x", [ao(0), err(ERR_NUMBER, 2)]),
    (b"[01]", [ao(0), err(ERR_NUMBER, 2)]),
    (b"[1:2]", [ao(0), err(ERR_NUMBER, 2)]),
    (b"[true:]", [ao(0), err(ERR_SYNTAX, 5)]),
    (b"[-]", [ao(0), err(ERR_NUMBER, 2)]),

    # strings
    (b'["a\x01"]', [ao(0), err(ERR_STRING, 3)]),
    (b'["\\x"]', [ao(0), err(ERR_STRING, 3)]),
    (b'["\\u12G4"]', [ao(0), err(ERR_STRING, 6)]),

    # utf-8
    (b'["\xc0\x80"]', [ao(0), err(ERR_UTF8, 2)]),
    (b'["\xe0\x80\x80"]', [ao(0), err(ERR_UTF8, 3)]),
    (b'["\xed\xa0\x80"]', [ao(0), err(ERR_UTF8, 3)]),
    (b'["\xf4\x90\x80\x80"]', [ao(0), err(ERR_UTF8, 3)]),
    (b'["\xf5"]', [ao(0), err(ERR_UTF8, 2)]),
    (b'["\x80"]', [ao(0), err(ERR_UTF8, 2)]),
    (b'["\xc3"]', [ao(0), err(ERR_UTF8, 3)]),
    (b'["\xc3\x0a"]', [ao(0), err(ERR_UTF8, 3)]),
]


def check_hand_tapes():
    for record, expected in HAND_CHECKED:
        tape = lex(record)
        assert tape == last(expected), "%r\n%s" % (record, describe(tape))
    return len(HAND_CHECKED)


def check_depth():
    assert lex(b"[[[]]]", depth_limit=2) == last([ao(0), ao(1), err(ERR_DEPTH, 2)])
    assert lex(b'{"a":{"b":[[]]}}', depth_limit=4)[-1] == token(TYPE_OBJ_CLOSE, FLAG_LAST, 15, 0)
    assert lex(b'{"a":{"b":[[{}]]}}', depth_limit=4)[-1] == token(TYPE_ERROR, FLAG_LAST | ERR_DEPTH, 12, 0)

    deepest = b"[" * 256 + b"]" * 256
    tape = lex(deepest)
    assert len(tape) == 512 and tape[-1] == ac(511, 0)._replace(flags=FLAG_LAST)
    assert tape[256] == ac(256, 255)

    too_deep = b"[" * 257 + b"]" * 257
    tape = lex(too_deep)
    assert len(tape) == 257 and tape[-1] == token(TYPE_ERROR, FLAG_LAST | ERR_DEPTH, 256, 0)


def check_encoding():
    word = token(TYPE_NUMBER, FLAG_LAST | FLAG_MINUS, 0x123456, 7).encode()
    assert word == 0x5912345600000007
    assert Token.decode(word) == token(TYPE_NUMBER, FLAG_LAST | FLAG_MINUS, 0x123456, 7)
    assert token(TYPE_ERROR, FLAG_LAST | ERR_TRUNCATED, 4, 0).encode() == 0xFE00000400000000
    assert token_line(0xBEEF, Token.decode(0xFE00000400000000)) == "1beeffe00000400000000"


def check_beats():
    beats = record_beats(b"[1]", 0x12)
    assert len(beats) == 1 and beats[0].keep == 0x0007 and beats[0].last
    assert beat_line(beats[0]) == "10012" + "0007" + "00000000000000000000000000" + "5d315b"

    padded = record_beats(b"x" * 17, 1, pad=True)
    assert [beat.keep for beat in padded] == [0xFFFF, 0xFFFF] and padded[1].data == b"x" + b" " * 15
    assert record_tape(record_beats(b"[1]", 1, keeps={0: 0x000F})) == last([ao(0), nu(1, 1), ac(2, 0), err(ERR_SYNTAX, 3)])
    unpadded = record_beats(b"x" * 17, 1)
    assert [beat.keep for beat in unpadded] == [0xFFFF, 0x0001]
    assert pad_to_beats(b"x" * 16) == b"x" * 16

    assert keep_ok(record_beats(b"1", 0)[0])
    assert not keep_ok(record_beats(b"1" * 20, 0, keeps={0: 0x7FFF})[0])
    assert not keep_ok(record_beats(b"1", 0, keeps={0: 0})[0])
    assert not keep_ok(record_beats(b"1", 0, keeps={0: 0x0F0F})[0])

    # framing error in the first beat, then after a complete top value
    assert record_tape(record_beats(b"[1]" + b" " * 20, 3, keeps={0: 0x7FFF})) == last([err(ERR_FRAMING, 0)])
    tape = record_tape(record_beats(b"[1]", 3, pad=True) + record_beats(b" " * 16, 3, keeps={0: 0x0F0F}))
    assert tape == last([ao(0), nu(1, 1), ac(2, 0), err(ERR_FRAMING, 16)])
    tape = record_tape(record_beats(b'["abc' + b"d" * 20 + b'"]', 3, keeps={0: 0xFFFE}))
    assert tape == last([err(ERR_FRAMING, 0)])


def check_file_round_trip(path):
    with open(path, "w") as handle:
        handle.write("// test\n")
        for beat in record_beats(b'{"a":[1,2]}' + b" " * 30, 0x77, pad=True):
            handle.write(beat_line(beat) + "\n")
        handle.write("f" + "0" * 40 + "\n")
    records = read_beats(path)
    assert len(records) == 1 and len(records[0]) == 3
    assert record_tape(records[0]) == lex(b'{"a":[1,2]}')


def check_compare():
    def tagged(tape, tag):
        return [(tag, token, token.last) for token in tape]

    first = tagged(lex(b'{"a":[1,2]}'), 1)
    second = tagged(lex(b"[[1]"), 2)
    assert compare([first, second], [first, second], None, False) == (0, 0)
    assert compare([first, second], [first], None, False)[0] == 1
    assert compare([first], [first, second], None, False)[0] == 1
    assert compare([first, second], [second, first], None, False)[0] == 2

    wrong = list(first)
    wrong[3] = (1, wrong[3][1]._replace(value=2), False)
    assert compare([first], [wrong], None, False)[0] == 1

    overflow = (1, token(TYPE_ERROR, FLAG_LAST | ERR_OVERFLOW, 0, 0), True)
    cut = [(tag, one._replace(flags=one.flags & ~FLAG_LAST), False) for tag, one, _ in first[:3]] + [overflow]
    assert compare([first], [cut], None, False)[0] == 1
    assert compare([first], [cut], None, True) == (0, 1)
    assert compare([first], [[overflow]], None, True) == (0, 1)
    assert compare([first], [[first[1], overflow]], None, True)[0] == 1
    marked = (1, first[2][1]._replace(flags=FLAG_LAST), True)
    assert compare([first], [first[:2] + [marked, overflow]], None, True)[0] == 1


# agreement with the json module on which records are valid

def json_accepts(record):
    def refuse(name):
        raise ValueError(name)

    try:
        json.loads(record.decode("utf-8"), parse_constant=refuse)
    except (ValueError, UnicodeDecodeError, RecursionError):
        return False
    return True


# a second tokenizer for valid records, built on regular expressions instead of a byte state machine

PIECE = re.compile(rb'[ \t\n\r]*(?:(?P<string>"(?:[^"\\]|\\.)*")|(?P<number>-?[0-9]+(?:\.[0-9]+)?(?:[eE][+-]?[0-9]+)?)'
                   rb'|(?P<literal>true|false|null)|(?P<bracket>[][{}])|[,:]|$)')
KEY_AFTER = re.compile(rb'[ \t\n\r]*:')
LITERAL_TYPES = {b"true": TYPE_TRUE, b"false": TYPE_FALSE, b"null": TYPE_NULL}


def reference_tape(record):
    tape = []
    opened = []
    position = 0
    while position < len(record):
        piece = PIECE.match(record, position)
        position = piece.end()
        if piece.group("string"):
            start, end = piece.span("string")
            key = KEY_AFTER.match(record, end) is not None
            tape.append(token(TYPE_STRING, FLAG_KEY if key else 0, start, end - start))
        elif piece.group("number"):
            text = piece.group("number")
            flags = (FLAG_MINUS if text.startswith(b"-") else 0) | (FLAG_FRACTION if b"." in text else 0) \
                | (FLAG_EXPONENT if re.search(rb"[eE]", text) else 0)
            tape.append(token(TYPE_NUMBER, flags, piece.start("number"), len(text)))
        elif piece.group("literal"):
            tape.append(token(LITERAL_TYPES[piece.group("literal")], 0, piece.start("literal"),
                              len(piece.group("literal"))))
        elif piece.group("bracket"):
            bracket = piece.group("bracket")
            offset = piece.start("bracket")
            if bracket in (b"[", b"{"):
                opened.append(len(tape))
                tape.append(token(TYPE_ARR_OPEN if bracket == b"[" else TYPE_OBJ_OPEN, 0, offset, 1))
            else:
                tape.append(token(TYPE_ARR_CLOSE if bracket == b"]" else TYPE_OBJ_CLOSE, 0, offset, opened.pop()))
    return last(tape)


SEEDS = [
    b'{"id":17,"name":"caf\xc3\xa9","tags":["a\\"b","\\u00e9"],"pos":{"x":-1.5e3,"y":0},"ok":true,"v":null}',
    b'[0,-0.0,1E+2,2e-7,[],{},[[false]],"\\/\\b\\f\\r\\t\\\\","\xf0\x9f\x99\x82\xe4\xb8\xad\xdf\xbf\x7f"]',
    b' {"k" : [ 1 , 2 , { "z" : "" } ] }\r\n',
]
ALPHABET = b'{}[]:,"\\ 0123456789-+.eEtrufalsn\x01\x1f\x7f\x80\xbf\xc2\xdf\xe0\xed\xf0\xf4\xf5\xff'


def mutate(record, generator):
    data = bytearray(record)
    for _ in range(generator.randint(1, 3)):
        choice = generator.randrange(3)
        position = generator.randrange(len(data) + 1)
        if choice == 0 and data:
            del data[min(position, len(data) - 1)]
        elif choice == 1:
            data.insert(position, generator.choice(ALPHABET))
        elif data:
            data[min(position, len(data) - 1)] = generator.choice(ALPHABET)
    return bytes(data) or b" "


def check_against_json(trials=20000):
    generator = random.Random(8259)
    valid = 0
    for trial in range(trials):
        record = mutate(generator.choice(SEEDS), generator)
        tape = lex(record)
        accepted = tape[-1].kind != TYPE_ERROR
        assert accepted == json_accepts(record), "%r\n%s" % (record, describe(tape))
        assert sum(token.last for token in tape) == 1
        if accepted:
            valid += 1
            assert tape == reference_tape(record), "%r\n%s" % (record, describe(tape))
    for record in SEEDS:
        assert lex(record)[-1].kind != TYPE_ERROR
    return valid


def nesting(value):
    if isinstance(value, dict):
        return 1 + max(map(nesting, value.values()), default=0)
    if isinstance(value, list):
        return 1 + max(map(nesting, value), default=0)
    return 0


def check_generated_sets():
    import make_cases

    count = 0
    for name, build, _, depth_limit in make_cases.SETS:
        for record in build():
            if json_accepts(record.data) and nesting(json.loads(record.data)) <= depth_limit and not record.keeps:
                assert lex(record.data, depth_limit) == reference_tape(record.data), (name, record.data)
                count += 1
    return count


def check_case_files():
    import make_cases
    from beats import read_tapes

    cases = os.path.join(make_cases.ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as directory:
        with contextlib.redirect_stdout(io.StringIO()):
            make_cases.main(["--out", directory])
        for name, _, _, depth_limit in make_cases.SETS:
            for suffix in (".beats.hex", ".tokens.hex"):
                with open(os.path.join(directory, name + suffix)) as fresh, \
                        open(os.path.join(cases, name + suffix)) as kept:
                    assert fresh.read() == kept.read(), "tests/cases/%s%s is stale" % (name, suffix)
            records = read_beats(os.path.join(cases, name + ".beats.hex"))
            tapes = read_tapes(os.path.join(cases, name + ".tokens.hex"))
            assert len(records) == len(tapes)
            for beats, tape in zip(records, tapes):
                tag = beats[0].tag
                assert [(tag, one, one.last) for one in record_tape(beats, depth_limit)] == tape, (name, tag)
    return len(make_cases.SETS)


def main():
    count = check_hand_tapes()
    check_depth()
    check_encoding()
    check_beats()
    with contextlib.redirect_stdout(io.StringIO()):
        check_compare()
    with tempfile.TemporaryDirectory() as directory:
        check_file_round_trip(os.path.join(directory, "round_trip.hex"))
    valid = check_against_json()
    generated = check_generated_sets()
    sets = check_case_files()
    print("%d hand-checked tapes, depth, encoding, beats, checker" % count)
    print("json agreement on 20000 mutants, %d valid ones and %d valid generated records match a second tokenizer"
          % (valid, generated))
    print("%d case sets in tests/cases match the generator and read back to the same tapes" % sets)
    print("PASS")


if __name__ == "__main__":
    main()
