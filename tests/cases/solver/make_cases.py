#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py  Solver testbench cases from the reference model
# ----------------------------------------------------------------------------

# Writes cases.hex beside this file. Each case is 260 words: Cl (4x32, row by
# row), the model's Ql (32x4, tone column by column), qexp, EPSILON and two
# zero words. Values are packed {Q[15:0], I[15:0]}.

import glob
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))

from arith import pack16  # noqa: E402
from solver import solve  # noqa: E402
from q_precision import read_case  # noqa: E402

ROWS = 4
COLUMNS = 32
SEED = 4807


# ============================================================================
# Coefficient sets
# ============================================================================

def rank_one():
    return [[((a + 1) * (1000 + 100 * j), 0) for j in range(COLUMNS)] for a in range(ROWS)]


def rank_two():
    return [[(3000 + 50 * j + 200 * a * (j % 5), 1000 - 60 * j + 150 * a * (j % 3))
             for j in range(COLUMNS)] for a in range(ROWS)]


def uniform(generator, low, high):
    return [[(generator.randint(low, high), generator.randint(low, high)) for _ in range(COLUMNS)]
            for _ in range(ROWS)]


def outer(generator, rank, scale):
    """A sum of rank outer products, rounded to the lane format."""
    total = [[(0.0, 0.0) for _ in range(COLUMNS)] for _ in range(ROWS)]
    for _ in range(rank):
        left = [complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(ROWS)]
        right = [complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(COLUMNS)]
        for a in range(ROWS):
            for j in range(COLUMNS):
                value = left[a] * right[j] * scale
                total[a][j] = (total[a][j][0] + value.real, total[a][j][1] + value.imag)
    return [[(max(-32768, min(32767, round(re))), max(-32768, min(32767, round(im))))
             for re, im in row] for row in total]


# Lane C after one update from a probe of constant samples. Its Gram matrix
# has rank 1, and without epsilon a later pivot rounds below zero.
def rank_one_update():
    rows = ((50, 0), (-451, 25), (0, 50), (451, -50))
    return [[rows[a]] * COLUMNS for a in range(ROWS)]


def cases():
    generator = random.Random(SEED)
    zero = [[(0, 0)] * COLUMNS for _ in range(ROWS)]
    single = [row[:] for row in zero]
    single[2][17] = (-3, 1)
    unit = [row[:] for row in zero]
    unit[3][0] = (1, 0)
    extreme = [[(-32768 if (a + j) % 3 else 32767, 32767 if (a * j) % 2 else -32768)
                for j in range(COLUMNS)] for a in range(ROWS)]
    yield "rank 1", rank_one(), 256
    yield "rank 2", rank_two(), 256
    yield "zero", zero, 256
    yield "rank 1 without epsilon", rank_one(), 0
    yield "single small value", single, 256
    yield "single small value, largest epsilon", single, 65535
    yield "single small value, epsilon 1", single, 1
    yield "single unit value, epsilon 1", unit, 1
    yield "full scale", extreme, 256
    yield "full scale, largest epsilon", extreme, 65535
    for rank in range(1, 5):
        for scale in (30.0, 400.0, 6000.0):
            yield f"rank {rank} at {scale:g}", outer(generator, rank, scale), 256
    yield "uniform small", uniform(generator, -4, 4), 256
    yield "uniform full", uniform(generator, -32768, 32767), 256
    yield "uniform full, epsilon 1", uniform(generator, -32768, 32767), 1
    yield "rank 3 at 2000, epsilon 7", outer(generator, 3, 2000.0), 7
    yield "rank 1 update, epsilon 0", rank_one_update(), 0
    # The sets of the precision bound of the specification's section 4.8: the
    # worst sets of the model's local search and the set near a rounding tie,
    # each at the EPSILON its file names.
    cases_dir = os.path.join(here, "..")
    paths = sorted(glob.glob(os.path.join(cases_dir, "q_search", "*.txt")))
    paths.append(os.path.join(cases_dir, "checks", "q_tie.txt"))
    for path in paths:
        coef_c, epsilons = read_case(path)
        for epsilon in epsilons:
            yield f"{os.path.relpath(path, cases_dir)}, epsilon {epsilon}", coef_c, epsilon


# ============================================================================
# File
# ============================================================================

def main():
    words = []
    names = []
    for name, coef_c, epsilon in cases():
        coef_q, qexp, trace = solve(coef_c, epsilon)
        record = [pack16(coef_c[a][j]) for a in range(ROWS) for j in range(COLUMNS)]
        record += [pack16(coef_q[k][i]) for k in range(COLUMNS) for i in range(ROWS)]
        record += [qexp, epsilon, 0, 0]
        words += record
        names.append(f"{name} (qexp {qexp}{', ' + trace['special'] if trace['special'] else ''})")
    path = os.path.join(here, "cases.hex")
    with open(path, "w") as handle:
        handle.write("// cases.hex  Solver cases, generated by make_cases.py, do not edit\n")
        for number, name in enumerate(names):
            handle.write(f"// case {number}: {name}\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    print(f"{len(names)} cases in {path}")


if __name__ == "__main__":
    main()
