import os
import random
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import make_cases as mc
from lexer import lex

# records at the rated density: arrays of five-digit numbers, 6 bytes per token or a little more once padded
def numbers(generator, count):
    return b"[" + b",".join(str(generator.randrange(10000, 100000)).encode() for _ in range(count)) + b"]"

out, beats, count = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
generator = random.Random(11)
count_long = (16 * beats - 8) // 6
while len(numbers(generator, count_long)) > 16 * beats or 16 * beats < 6 * (count_long + 2):
    count_long -= 1
records = [mc.Record(numbers(generator, count_long), "long oldest record", pad=True)]
for _ in range(count):
    records.append(mc.Record(numbers(generator, 24), "rated record, 160 bytes", pad=True))
summary = mc.write_set("cut", records, 0x3000, mc.DEPTH_LIMIT, out)
print("long record %d beats, %d bytes, %d tokens; %s" % (beats, len(records[0].data), count_long + 2, summary))
