#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lexer import lex, TYPE_ERROR, DEPTH_LIMIT
from beats import (record_beats, record_tape, beat_line, token_line, beat_end_line, token_end_line,
                   pad_to_beats, GENERATED)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class Record:

    def __init__(self, data, label, pad=False, keeps=None):
        self.data = data
        self.label = label
        self.pad = pad
        self.keeps = keeps


# json text

KEYS = ["id", "name", "user", "email", "city", "tags", "score", "price", "count", "active", "created", "items",
        "note", "title", "lang", "region", "owner", "status", "ratio", "level", "kind", "path", "code", "label",
        "updated", "parent", "weight", "comment", "source", "version"]
WORDS = [b"alpha", b"beta", b"gateway", b"sensor", b"north", b"harbor", b"ledger", b"invoice", b"pending",
         b"shipped", b"kernel", b"orange", b"delta", b"record", b"station", b"archive", b"summary", b"vector",
         b"default", b"primary", b"mirror", b"signal", b"parser", b"window"]
UTF8_WORDS = ["caf\u00e9", "Z\u00fcrich", "na\u00efve", "\u6771\u4eac", "\u82b1\u84ee", "\u03a9mega",
              "\u00bd cup", "ok \U0001f642", "\u0441\u0435\u0442\u044c", "\u20ac12"]
ESCAPES = [b'\\"', b"\\\\", b"\\/", b"\\n", b"\\t", b"\\r", b"\\b", b"\\f", b"\\u00e9", b"\\u4E2D", b"\\u0041",
           b"\\uD83D\\uDE42"]


def string_value(generator, words=4):
    parts = []
    for _ in range(generator.randint(1, words)):
        roll = generator.random()
        if roll < 0.15:
            parts.append(UTF8_WORDS[generator.randrange(len(UTF8_WORDS))].encode("utf-8"))
        elif roll < 0.27:
            parts.append(generator.choice(ESCAPES))
        else:
            parts.append(generator.choice(WORDS))
    return b'"' + generator.choice([b" ", b"-", b"_", b"."]).join(parts) + b'"'


def number_value(generator):
    shape = generator.randrange(8)
    if shape < 3:
        return str(generator.randint(0, 99999)).encode()
    if shape == 3:
        return str(-generator.randint(1, 5000)).encode()
    if shape == 4:
        return ("%d.%02d" % (generator.randint(0, 999), generator.randint(0, 99))).encode()
    if shape == 5:
        return ("%d.%de%d" % (generator.randint(1, 9), generator.randint(0, 999), generator.randint(-12, 12))).encode()
    if shape == 6:
        return ("-0.%03d" % generator.randint(0, 999)).encode()
    return ("%dE+%d" % (generator.randint(1, 9), generator.randint(0, 30))).encode()


def value(generator, depth):
    roll = generator.random()
    if roll < 0.56:
        return string_value(generator)
    if roll < 0.76:
        return number_value(generator)
    if roll < 0.83:
        return generator.choice([b"true", b"false", b"null"])
    if depth >= 3:
        return string_value(generator)
    if roll < 0.91:
        used = set()
        members = [member(generator, depth + 1, used) for _ in range(generator.randint(1, 3))]
        return b"{" + b",".join(members) + b"}"
    items = [value(generator, depth + 1) for _ in range(generator.randint(1, 4))]
    return b"[" + b",".join(items) + b"]"


def member(generator, depth, used):
    key = generator.choice([key for key in KEYS if key not in used])
    used.add(key)
    return b'"' + key.encode() + b'":' + value(generator, depth)


def sparse_record(generator, low=96, high=160):
    while True:
        target = generator.randint(low, high)
        if generator.random() < 0.2:
            parts = []
            while len(b"[" + b",".join(parts) + b"]") < target - 12:
                used = set()
                parts.append(b"{" + member(generator, 2, used) + b"," + member(generator, 2, used) + b"}")
            text = b"[" + b",".join(parts) + b"]"
        else:
            parts = []
            used = set()
            while len(b"{" + b",".join(parts) + b"}") < target - 12:
                parts.append(member(generator, 1, used))
            text = b"{" + b",".join(parts) + b"}"
        if low <= len(text) <= high:
            return text


def dense_shape(generator, target):
    shape = generator.randrange(4)
    if shape == 0:
        count = (target - 1) // 2
        return b"[" + b",".join(str(generator.randrange(10)).encode() for _ in range(count)) + b"]"
    if shape == 1:
        text = b"["
        while len(text) < target - 4:
            text += b"[" + b",".join(str(generator.randrange(10)).encode()
                                     for _ in range(generator.randint(1, 3))) + b"],"
        return text[:-1] + b"]"
    if shape == 2:
        text = b"["
        while len(text) < target - 3:
            text += str(generator.randrange(100)).encode() + b","
        return text[:-1] + b"]"
    text = b"["
    while len(text) < target - 2:
        text += generator.choice([b"0", b"17", b"[2]", b"true", b"null", b"{}", b"-3"]) + b","
    return text[:-1] + b"]"


def dense_record(generator, low=96, high=160):
    while True:
        text = dense_shape(generator, generator.randint(low, high))
        if low <= len(text) <= high and len(text) < 3 * len(lex(text)):
            return text


# case sets

def workload_set(seed, pad, count=160):
    generator = random.Random(seed)
    records = []
    for index in range(count):
        dense = index % 10 == 7
        text = dense_record(generator) if dense else sparse_record(generator)
        label = "%s record, %d bytes" % ("dense" if dense else "sparse", len(text))
        records.append(Record(text, label, pad=pad))
    return records


def latency_set():
    return [Record(b'{"key":"value1"}', "one beat, 16 bytes")]


def errors_set():
    cases = [
        # rfc 8259
        (b"[1,2,]", "trailing comma in array"),
        (b'{"a":1,}', "trailing comma in object"),
        (b'{"a" 1}', "missing colon"),
        (b'{"a":1 "b":2}', "missing comma"),
        (b"[tru]", "bad literal"),
        (b"[nulL]", "bad literal, wrong case"),
        (b"[falsey]", "literal followed by a letter"),
        (b"[01]", "leading zero"),
        (b"[-]", "lone minus"),
        (b"[-a]", "minus then letter"),
        (b"[1.]", "dot without digit"),
        (b"[1.e5]", "dot then exponent"),
        (b"[1e]", "exponent without digit"),
        (b"[1e+]", "exponent sign without digit"),
        (b"[1x]", "number then letter"),
        (b"[0.5.1]", "second dot"),
        (b'["a\x01b"]', "control byte in string"),
        (b'["a\nb"]', "raw line feed in string"),
        (b'["\\x"]', "bad escape"),
        (b'["\\U0041"]', "upper case u escape"),
        (b'["\\u12G4"]', "bad hex in u escape"),
        (b'["\\u12"]', "short u escape"),
        (b"[;]", "unexpected byte"),
        (b"[1;2]", "number ended by a semicolon"),
        (b"{1:2}", "number as key"),
        (b"[1}", "mismatched close"),
        (b"]", "close at top level"),
        (b"[\xc3\xa9]", "utf-8 outside a string"),
        (b"\xef\xbb\xbf[]", "byte order mark"),
        (b"[1] x", "trailing garbage after a value"),
        (b"{} {}", "second top value"),

        # rfc 3629
        (b'["\xc0\x80"]', "overlong c0 80"),
        (b'["\xc1\xbf"]', "overlong c1 bf"),
        (b'["\xe0\x80\x80"]', "overlong e0 80 80"),
        (b'["\xf0\x80\x80\x80"]', "overlong f0 80 80 80"),
        (b'["\xed\xa0\x80"]', "surrogate ed a0 80"),
        (b'["\xed\xbf\xbf"]', "surrogate ed bf bf"),
        (b'["\xf4\x90\x80\x80"]', "above 10ffff f4 90 80 80"),
        (b'["\xf5\x80\x80\x80"]', "lead byte f5"),
        (b'["\xff"]', "byte ff"),
        (b'["\x80"]', "stray continuation"),
        (b'["a\xbfb"]', "stray continuation after ascii"),
        (b'["\xc3"]', "truncated two-byte sequence at quote"),
        (b'["\xe2\x82"]', "truncated three-byte sequence at quote"),
        (b'["\xf0\x9f\x99 "]', "truncated four-byte sequence at space"),
        (b'["\xc3\n"]', "truncated sequence at control byte"),

        # record end
        (b"[[1]", "closing bracket as last byte with a container open"),
        (b"[[]", "empty inner array, outer open"),
        (b"[{}", "empty object, array open"),
        (b"[1", "number at record end, array open"),
        (b"[[1", "two arrays open"),
        (b'{"a":', "object open after colon"),
        (b'["abc', "string open at record end"),
        (b"[tr", "literal open at record end"),
        (b"[true", "complete literal at record end, array open"),
        (b"tru", "top-level literal open"),
        (b"-", "lone minus at record end"),
        (b"1.", "dot at record end"),
        (b"2e-", "exponent sign at record end"),
    ]
    records = [Record(text, label) for text, label in cases]

    # padded records end in whitespace, unlike the unpadded ones above
    records += [
        Record(b" " * 16, "empty record, one beat of spaces"),
        Record(b"\t\r\n ", "empty record, four whitespace bytes"),
        Record(b"[[1]", "closing bracket then padding", pad=True),
        Record(b'["abc', "string open, padded", pad=True),
        Record(b"[1,", "comma then padding", pad=True),
    ]

    # framing
    records += [
        Record(b'{"k":[1,2,3],"s":"framing"}' + b" " * 5, "tkeep 7fff on the first of two beats", keeps={0: 0x7FFF}),
        Record(b"[1]" + b" " * 29, "tkeep 00ff on the last beat is legal", keeps={1: 0x00FF}),
        Record(b"[1]" + b" " * 29, "top value complete, tkeep 0f0f on the last beat", keeps={1: 0x0F0F}),
        Record(b'["' + b"s" * 40 + b'"]', "tkeep 0 on the last beat", keeps={2: 0x0000}),
        Record(b'["' + b"s" * 40 + b'"]', "tkeep fffe on a middle beat", keeps={1: 0xFFFE}),
        Record(b"[1,2,3]", "tkeep 0005 on a single beat", keeps={0: 0x0005}),
        Record(b'{"after":"framing"}', "valid record behind the framing errors", pad=True),
    ]

    # valid edge cases
    edges = [
        (b"5", "single digit"),
        (b"0", "zero"),
        (b"-0", "minus zero"),
        (b"-0.0e-0", "every number part"),
        (b"1E+2", "upper case exponent"),
        (b"123456789012345678901234567890", "long integer"),
        (b"true", "top-level true"),
        (b"false", "top-level false"),
        (b"null", "top-level null"),
        (b'""', "empty string"),
        (b"[]", "empty array"),
        (b"{}", "empty object"),
        (b"[[[]]]", "closing run"),
        (b"[[],[]]", "sibling arrays"),
        (b'{"a":[1,2]}', "array in object"),
        (b'[{"a":[]},{}]', "mixed containers"),
        (b'["\\"\\\\\\/\\b\\f\\n\\r\\t"]', "every short escape"),
        (b'["\\u00e9\\uD83D\\uDE42\\uffff\\u0000"]', "u escapes, pair unchecked"),
        (b'["\xc2\x80\xdf\xbf\xe0\xa0\x80\xed\x9f\xbf\xee\x80\x80\xef\xbf\xbf"]', "utf-8 boundaries to ffff"),
        (b'["\xf0\x90\x80\x80\xf4\x8f\xbf\xbf\x7f"]', "utf-8 boundaries above ffff, del"),
        (b'["\xf1\x80\x80\x80\xf3\xbf\xbf\xbf\xf2\xa5\x95\x8a"]', "utf-8 leads f1 to f3"),
        (b' \t\n\r[ 1 , { "a" : null } , true ]\r\n', "whitespace everywhere"),
        (b'{"key":"value1"}', "exactly one beat"),
        (b'{"key":"value12"}', "one byte into the second beat"),
        (b"[1,2,3,4,5,6,7,8]", "last byte ends a number and closes"),
        (b'["' + b"x" * 28 + b'",1234567890123.25e-7]', "string and number across beat boundaries"),
        (b"[true,false,null]", "literals ended by comma and close"),
    ]
    records += [Record(text, label) for text, label in edges]
    records.append(Record(b'{"padded":[1,2]}   ', "valid padded record", pad=True))
    return records


def depth_set():
    return [
        Record(b"[" * 256 + b"]" * 256, "256 arrays"),
        Record(b"[" * 257 + b"]" * 257, "257 arrays"),
        Record(b'{"k":[' * 128 + b"]}" * 128, "256 containers, objects and arrays"),
        Record(b'{"k":[' * 128 + b"{}" + b"]}" * 128, "257 containers, objects and arrays"),
        Record(b"[" * 255 + b'{"a":1}' + b"]" * 255, "256 containers, last open is an object"),
        Record(b'[{"after":"depth"}]', "shallow record behind", pad=True),
    ]


def depth4_set():
    return [
        Record(b"[[[[1]]]]", "depth 4"),
        Record(b"[[[[[1]]]]]", "depth 5"),
        Record(b'{"a":{"b":[[]]}}', "depth 4, objects and arrays"),
        Record(b'{"a":{"b":[[{}]]}}', "depth 5, objects and arrays"),
        Record(b"[[[[]]],[[[]]]]", "depth 4 twice"),
        Record(b'[1,[2,[3,[4,[5]]]]]', "depth 5 after values"),
        Record(b'{"x":[1,2]}', "shallow record", pad=True),
    ]


def dense_set(seed):
    generator = random.Random(seed)
    records = []
    for _ in range(3):
        sparse = sparse_record(generator, 148, 160)
        records.append(Record(sparse + b" " * (160 - len(sparse)), "sparse record, 160 bytes"))
        records.append(Record(b"[" + b",".join([b"0"] * 79) + b"]", "79 zeros, 159 bytes"))
    records.append(Record(b"[" + b",".join([b"[]"] * 53) + b"]", "53 empty arrays, 160 bytes"))
    return records


def short_set(seed, count=100):
    generator = random.Random(seed)
    long_record = sparse_record(generator, 72, 80)
    records = [Record(long_record + b" " * (80 - len(long_record)), "80-byte record")]
    for _ in range(count):
        text = b'{"id":%d}' % generator.randint(10000000, 99999999)
        records.append(Record(text, "short record", pad=True))
    return records


def cut_set(seed, count=40):
    generator = random.Random(seed)
    parts = []
    while len(b",".join(parts)) < 1580:
        parts.append(sparse_record(generator, 96, 128))
    long_record = b"[" + b",".join(parts) + b"]"
    records = [Record(long_record, "long oldest record, %d bytes" % len(long_record), pad=True)]
    for _ in range(count):
        digits = b",".join(str(generator.randrange(10)).encode() for _ in range(79))
        records.append(Record(b"[" + digits + b"]", "79 digits, 159 bytes", pad=True))
    return records


def drop_set(long_count=15, short_count=200):
    records = []
    for index in range(long_count):
        records.append(Record(b"[1]" + b" " * (2400 - 3), "long record %d, 150 beats" % index))
    for index in range(short_count):
        records.append(Record(b"[2]", "one-beat record %d" % index, pad=True))
    return records


def sweep_set():
    return [
        Record(b'"ab\\', "record ends right after a backslash"),
        Record(b'"x\\"y"', "string with an escaped quote, first value of its record", pad=True),
        Record(b'{"k\\"":"v"}', "escaped quote in a key", pad=True),
        Record(b'["\xe0\x80\x80"]', "overlong e0 80 80", pad=True),
        Record(b'["\xed\xa0\x80"]', "surrogate ed a0 80", pad=True),
        Record(b'["\xf0\x8f\xbf\xbf"]', "overlong f0 8f bf bf", pad=True),
        Record(b'["\xf4\x90\x80\x80"]', "above 10ffff f4 90 80 80", pad=True),
        Record(b'"\xe0', "record ends after an e0 lead"),
        Record(b'["\xc2\x80\xdf\xbf"]', "two-byte sequences after a cut-short one", pad=True),
        Record(b'["\xe0\xa0\x80\xed\x9f\xbf\xf0\x90\x80\x80\xf4\x8f\xbf\xbf"]', "edges of every lead", pad=True),
    ]


def bulk_set(each=1025):
    shapes = [
        (b"[1,2]", "framing", {0: 0x0F0F}),
        (b"]", "syntax", None),
        (b'"\x01"', "string", None),
        (b'"\xc0\x80"', "utf8", None),
        (b"01", "number", None),
        (b"[[[[[", "depth", None),
        (b"[", "truncated", None),
    ]
    # three beats a record, because the east port takes about two cycles for each short tape
    records = []
    for index in range(each):
        for text, label, keeps in shapes:
            records.append(Record(text + b" " * 32, "%s error %d" % (label, index), pad=True, keeps=keeps))
    return records


def wide_set(nests=129):
    nest = b"[" * 255 + b"]" * 255
    text = b"[" + b",".join([nest] * nests) + b',{"k":[1,[2]]},[3]]'
    return [Record(text, "%d nests of 255 arrays, containers opened past tape index 65535" % nests, pad=True)]


def pool_set(first_tokens=496, fillers=16):
    generator = random.Random(1606)
    strings = []
    while len(b"[" + b",".join(strings) + b"]") < 1900:
        words = b""
        while len(words) < 56:
            words += generator.choice(WORDS) + b" "
        strings.append(b'"' + words[:56] + b'"')
    records = [Record(b"[" + b",".join(strings) + b"]", "sparse oldest record, one token in 59 bytes", pad=True)]

    units = []
    while len(b"".join(units)) < 1880:
        units.append(b'"' + generator.choice(WORDS).ljust(39, b"x") + b'",1,2,3,')
    text = b"[" + b"".join(units) + b"4]"
    records.append(Record(text, "oldest record with four tokens in every 48 bytes", pad=True))

    records.append(Record(b"[" + b"1," * 46 + b"1]", "dense record of 6 beats", pad=True))
    records.append(Record(b'["' + b"y" * (16 * 12 - 5) + b'"]', "one string over 12 beats", pad=True))

    # each filler holds one token more than the one before, so the pool runs out at a different place in its tape
    for tokens in range(first_tokens, first_tokens + fillers):
        text = b"[" + b",".join(str(generator.randrange(10)).encode() for _ in range(tokens - 2)) + b"]"
        records.append(Record(text, "array of %d digits, %d tokens" % (tokens - 2, tokens), pad=True))
    return records


def burst_set(count=64, opens=5, spaces=24, length=160):
    # records of one length keep every lane in step, so the opening brackets of all lanes meet at the same banks
    generator = random.Random(1607)
    records = []
    for _ in range(count):
        room = length - 2 * opens - spaces - 2
        words = b""
        while len(words) < room:
            words += generator.choice(WORDS) + b" "
        text = b"[" * opens + b" " * spaces + b'"' + words[:room] + b'"' + b"]" * opens
        records.append(Record(text, "%d arrays opened together, whitespace and a string" % opens, pad=True))
    return records


def mirror_set(count=128, characters=133, nests=12):
    # the two shapes alternate in groups of 16, so every lane takes them in turn and the closing run at the end of
    # one record meets the opening run at the start of the next on all lanes at once
    generator = random.Random(1608)
    records = []
    for index in range(count):
        words = b""
        while len(words) < characters:
            words += generator.choice(WORDS) + b" "
        text = b'"' + words[:characters] + b'"'
        if index // 16 % 2 == 0:
            text = b"[" + text + b"," + b"[" * (nests - 1) + b"]" * nests
            label = "string then %d arrays" % nests
        else:
            text = b"[" * nests + b"]" * (nests - 1) + b"," + text + b"]"
            label = "%d arrays then a string" % nests
        records.append(Record(text, label, pad=True))
    return records


def rounds_set(rounds=3, zeros=79, strings=48, length=160):
    # each round cuts 15 dense records, and three rounds stay under the bench's 50 failures, so the run ends with its
    # rate
    records = []
    for _ in range(rounds):
        for _ in range(16):
            records.append(Record(b"[" + b",".join([b"0"] * zeros) + b"]", "%d zeros in an array" % zeros, pad=True))
        for index in range(strings):
            text = b'"' + (WORDS[index % len(WORDS)] + b" ") * length
            records.append(Record(text[:length - 1] + b'"', "one string of %d bytes" % length, pad=True))
    return records


SETS = [
    ("workload", lambda: workload_set(1601, pad=True), 0x1000, DEPTH_LIMIT),
    ("unpadded", lambda: workload_set(1602, pad=False), 0x2000, DEPTH_LIMIT),
    ("latency", latency_set, 0x3000, DEPTH_LIMIT),
    ("errors", errors_set, 0x4000, DEPTH_LIMIT),
    ("depth", depth_set, 0x5000, DEPTH_LIMIT),
    ("depth4", depth4_set, 0x5800, 4),
    ("dense", lambda: dense_set(1603), 0x6000, DEPTH_LIMIT),
    ("short", lambda: short_set(1604), 0x7000, DEPTH_LIMIT),
    ("cut", lambda: cut_set(1605), 0x8000, DEPTH_LIMIT),
    ("drop", drop_set, 0x9000, DEPTH_LIMIT),
    ("sweep", sweep_set, 0x9800, DEPTH_LIMIT),
    ("bulk", bulk_set, 0xA000, 4),
    ("wide", wide_set, 0xC000, DEPTH_LIMIT),
    ("pool", pool_set, 0xD000, DEPTH_LIMIT),
    ("burst", burst_set, 0xB000, DEPTH_LIMIT),
]

# rated traffic with more arrays opened in step, one bench run per set
BURST_SETS = [
    ("burst6", 6, 160, 0xE000),
    ("burst8", 8, 160, 0xE800),
    ("burst8_128", 8, 128, 0xF000),
    ("burst10", 10, 160, 0xF800),
]
SETS += [(name, lambda opens=opens, length=length: burst_set(opens=opens, length=length), tag_base, DEPTH_LIMIT)
         for name, opens, length, tag_base in BURST_SETS]

# token runs in step across record boundaries, and dense rounds that meet the 6-byte average only over the traffic
SETS += [
    ("burst_mirror", mirror_set, 0x0400, DEPTH_LIMIT),
    ("burst_rounds", rounds_set, 0x0800, DEPTH_LIMIT),
]
RATED = ["workload", "burst", "burst_mirror", "burst_rounds"] + [name for name, _, _, _ in BURST_SETS]


# output

def comment(text):
    return "// " + re.sub(r"[^A-Za-z0-9 ,.:=()'-]", "", text)


def write_set(name, records, tag_base, depth_limit, directory):
    beat_lines = [GENERATED]
    token_lines = [GENERATED]
    if depth_limit != DEPTH_LIMIT:
        beat_lines.append(comment("depth limit %d" % depth_limit))
        token_lines.append(comment("depth limit %d" % depth_limit))
    summary = {"records": 0, "beats": 0, "tokens": 0, "rows": 0, "bytes": 0, "json_bytes": 0, "errors": 0}

    for index, record in enumerate(records):
        tag = (tag_base + index) & 0xFFFF
        beats = record_beats(record.data, tag, pad=record.pad, keeps=record.keeps)
        tape = record_tape(beats, depth_limit)
        header = comment("record %d tag %04x, %s, %d beats, %d tokens" % (index, tag, record.label, len(beats),
                                                                       len(tape)))
        beat_lines.append(header)
        beat_lines += [beat_line(beat) for beat in beats]
        token_lines.append(header)
        token_lines += [token_line(tag, token) for token in tape]

        summary["records"] += 1
        summary["beats"] += len(beats)
        summary["tokens"] += len(tape)
        summary["rows"] += (len(tape) + 3) // 4
        summary["bytes"] += len(pad_to_beats(record.data) if record.pad else record.data)
        summary["json_bytes"] += len(record.data)
        summary["errors"] += tape[-1].kind == TYPE_ERROR

    beat_lines.append(beat_end_line())
    token_lines.append(token_end_line())
    with open(os.path.join(directory, name + ".beats.hex"), "w") as handle:
        handle.write("\n".join(beat_lines) + "\n")
    with open(os.path.join(directory, name + ".tokens.hex"), "w") as handle:
        handle.write("\n".join(token_lines) + "\n")
    return summary


def check_workload(name, records):
    for record in records:
        tape = lex(record.data)
        if tape[-1].kind == TYPE_ERROR or not 96 <= len(record.data) <= 160:
            raise SystemExit("%s: bad workload record %r" % (name, record.data))
    dense = [record for record in records if len(record.data) / len(lex(record.data)) < 3]
    return len(dense)


def check_rated(name, records, summary):
    for record in records:
        if not record.pad or record.keeps:
            raise SystemExit("%s: record not padded to whole beats %r" % (name, record.data))
    if summary["json_bytes"] < 6 * summary["tokens"]:
        raise SystemExit("%s: %.2f bytes per token, the rated workload needs at least 6"
                         % (name, summary["json_bytes"] / summary["tokens"]))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write test inputs and expected tapes")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("sets", nargs="*", help="case sets, default all")
    options = parser.parse_args(arguments)
    os.makedirs(options.out, exist_ok=True)

    print("%-10s %7s %6s %7s %6s %8s %6s" % ("set", "records", "beats", "tokens", "rows", "bytes", "errors"))
    for name, build, tag_base, depth_limit in SETS:
        if options.sets and name not in options.sets:
            continue
        records = build()
        summary = write_set(name, records, tag_base, depth_limit, options.out)
        print("%-10s %7d %6d %7d %6d %8d %6d" % (name, summary["records"], summary["beats"], summary["tokens"],
                                               summary["rows"], summary["bytes"], summary["errors"]))
        if name in RATED:
            check_rated(name, records, summary)
        if name in RATED or name == "unpadded":
            dense = check_workload(name, records)
            print("           %d dense records, %.2f bytes per token (%.2f on the json text alone)"
                  % (dense, summary["bytes"] / summary["tokens"], summary["json_bytes"] / summary["tokens"]))


if __name__ == "__main__":
    main()
