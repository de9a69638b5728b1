#!/usr/bin/env python3
# Odds that a build of uniform keys passes the sub-banks' capacity: draws the eight sub-banks' counts of
# a build, as a uniform hash gives them, and counts the keys past each sub-bank's 2,048 dense slots.
# Prints the mean of those keys and the share of builds in which they exceed the overflow table's 256
# entries. Window spills (a full window below capacity) are not counted. Needs numpy, which CI does
# not run. Usage: capacity_odds.py [DRAWS] [SEED]

import sys

import numpy

KEYS = 16384
SUB_BANKS = 8
CAPACITY = 2048
OVERFLOW = 256

draws = int(sys.argv[1]) if len(sys.argv) > 1 else 1000000
generator = numpy.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
counts = generator.multinomial(KEYS, [1 / SUB_BANKS] * SUB_BANKS, size=draws)
past = numpy.clip(counts - CAPACITY, 0, None).sum(axis=1)
print(f"{draws} builds of {KEYS} uniform keys: {past.mean():.1f} keys past their sub-bank's {CAPACITY} "
      f"on average, more than {OVERFLOW} in {100 * (past > OVERFLOW).mean():.2f}% of builds")
