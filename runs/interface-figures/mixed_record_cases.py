import os
import random
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import make_cases as mc
from lexer import lex

def rated(generator):
    while True:
        text = mc.sparse_record(generator, 96, 160)
        padded = mc.pad_to_beats(text)
        if len(padded) >= 6 * len(lex(text)):
            return text

def build(long_bytes, count, seed):
    generator = random.Random(seed)
    parts = []
    while len(b"[" + b",".join(parts) + b"]") < long_bytes:
        parts.append(rated(generator))
    long_record = b"[" + b",".join(parts) + b"]"
    records = [mc.Record(long_record, "long oldest record, %d bytes" % len(long_record), pad=True)]
    for _ in range(count):
        records.append(mc.Record(rated(generator), "rated record", pad=True))
    return records, len(long_record), len(lex(long_record))

out = sys.argv[1]
long_bytes = int(sys.argv[2])
count = int(sys.argv[3])
records, length, tokens = build(long_bytes, count, 7)
summary = mc.write_set("cut", records, 0x3000, mc.DEPTH_LIMIT, out)
print("long record %d bytes, %d tokens; %s" % (length, tokens, summary))
