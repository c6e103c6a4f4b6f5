#!/usr/bin/env python3
"""Usage: make_bad_case.py OUT RUN

Writes OUT/tests/cases/RUN, a copy of a regression case whose expected file
is wrong in one event: the amplitude of its first checked event is one step
off, so the bench must fail there with an unexpected event.
"""
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.dirname(HERE)
MODE_ANY = 2

out, run = sys.argv[1], sys.argv[2]
target = os.path.join(out, "tests", "cases")
os.makedirs(target, exist_ok=True)
for suffix in (".cmd", ".smp"):
    shutil.copy(os.path.join(CASES, run + suffix), os.path.join(target, run + suffix))

with open(os.path.join(CASES, run + ".evt")) as source:
    lines = source.readlines()
for number, line in enumerate(lines):
    if line.startswith("//"):
        continue
    entry = int(line, 16)
    if (entry >> 48) & 7 != MODE_ANY:
        lines[number] = "%016x\n" % (entry ^ 1)
        break
else:
    sys.exit("make_bad_case: %s has no checked event" % run)
with open(os.path.join(target, run + ".evt"), "w") as bad:
    bad.writelines(lines)
print("make_bad_case: %s with the amplitude of entry %d one step off" % (os.path.join(target, run), number - 1))
