#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# q_precision.py  Ql of the solver against the exact regularized Q
# ----------------------------------------------------------------------------
#
# The model's solver, which the solver testbench matches bit for bit, is run on
# drawn lane coefficient sets Cl, and each Ql value is compared with the exact
# regularized Q = C^H (C C^H + epsilon I)^-1 of the same Cl, in units of
# 2^(qexp - 15) of the solver's qexp. G = Cl Cl^H + EPSILON is an integer
# matrix in units of 2^-30, so Q * 2^(15 - qexp) = 2^(30 - qexp) Cl^H adj(G) /
# det(G) is formed from exact integers, and each difference is rounded once,
# from an exact ratio, for the report. The error of a value is the larger of
# its I and Q parts.
#
# Three kinds of set are drawn, each from a seed of its own:
#   rank   rank 1 to 3, up to 2 LSB of noise, amplitude from 2 LSB to about twice
#          full scale and clipped to 16 bits
#   gauss  sums of one to four Gaussian outer products with weights spread
#          over five decades
#   rows   proportional rows, a shape of cosines or Gaussian values with row
#          gains and phases, plus a pattern of up to 2 LSB
#   combo  rows that are integer combinations (weights -3 to 3) of one to
#          three bases of cosines or uniform values at 8,000 to 32,767,
#          divided by 1 to 5 with truncation toward zero and clipped to 16
#          bits, so that C lies within about an LSB of a lower rank
# Each set is solved at EPSILON 64, 256 and a value drawn from 65 to 65535
# (65535 for every fifth set), unless --epsilon names the values.
#
# A solve passes when no value is more than the bound of the specification's
# section 4.8, 2 + 1024 / EPSILON, from the exact Q (--bound-floor and
# --bound-scale change it), and the run prints Q PRECISION PASS or FAIL.
# --search then starts a local search from the worst drawn sets at each
# EPSILON: each step moves one to four parts of Cl by one or two units and
# keeps the change when the error does not fall. --case measures one set
# from a file, as written by --write-example for the named sets of this
# script or by --search for the worst sets found.

import argparse
import math
import multiprocessing
import os
import random
import sys

from solver import solve

ROWS = 4
COLUMNS = 32
KINDS = ("rank", "gauss", "rows", "combo")
FULL_SCALE = 32767
BOUND_FLOOR = 2.0
BOUND_SCALE = 1024.0
SEED = 2701
CHUNK = 500
SEARCH_EPSILONS = (64, 128, 256, 1024, 65535)


# The bound is stated for EPSILON of 64 or more; a smaller value is held to
# the bound at 64.
EPSILON_MIN = 64


def bound(arguments, epsilon):
    return arguments.bound_floor + arguments.bound_scale / max(epsilon, EPSILON_MIN)


# ----------------------------------------------------------------------------
# Exact regularized Q
# ----------------------------------------------------------------------------

def complex_det(matrix):
    """Determinant of a small matrix of Gaussian integers (I, Q)."""
    if len(matrix) == 1:
        return matrix[0][0]
    total_i = 0
    total_q = 0
    for column, value in enumerate(matrix[0]):
        minor = [row[:column] + row[column + 1:] for row in matrix[1:]]
        part = complex_det(minor)
        product_i = value[0] * part[0] - value[1] * part[1]
        product_q = value[0] * part[1] + value[1] * part[0]
        if column % 2:
            total_i -= product_i
            total_q -= product_q
        else:
            total_i += product_i
            total_q += product_q
    return (total_i, total_q)


def exact_q(coef_c, epsilon):
    """Numerators N[k][i] and the positive determinant d, with Q = 2^15 N / d."""
    gram = [[None] * ROWS for _ in range(ROWS)]
    for a in range(ROWS):
        for b in range(ROWS):
            total_i = 0
            total_q = 0
            for first, second in zip(coef_c[a], coef_c[b]):
                total_i += first[0] * second[0] + first[1] * second[1]
                total_q += first[1] * second[0] - first[0] * second[1]
            gram[a][b] = (total_i + (epsilon if a == b else 0), total_q)
    det = complex_det(gram)
    if det[1] != 0 or det[0] <= 0:
        raise ValueError(f"G is not positive definite: det {det}")
    adjugate = [[None] * ROWS for _ in range(ROWS)]
    for a in range(ROWS):
        for b in range(ROWS):
            minor = [[gram[r][c] for c in range(ROWS) if c != a] for r in range(ROWS) if r != b]
            part = complex_det(minor)
            sign = -1 if (a + b) % 2 else 1
            adjugate[a][b] = (sign * part[0], sign * part[1])
    numerators = []
    for k in range(COLUMNS):
        row = []
        for i in range(ROWS):
            total_i = 0
            total_q = 0
            for a in range(ROWS):
                c = coef_c[a][k]
                m = adjugate[a][i]
                total_i += c[0] * m[0] + c[1] * m[1]
                total_q += c[0] * m[1] - c[1] * m[0]
            row.append((total_i, total_q))
        numerators.append(row)
    return numerators, det[0]


def measure(coef_c, epsilon):
    """Worst error of Ql in units of 2^(qexp - 15), with where it lies."""
    coef_q, qexp, trace = solve(coef_c, epsilon)
    numerators, det = exact_q(coef_c, epsilon)
    shift = 30 - qexp
    worst = -1.0
    where = None
    for k in range(COLUMNS):
        for i in range(ROWS):
            for part in range(2):
                difference = coef_q[k][i][part] * det - (numerators[k][i][part] << shift)
                error = abs(difference) / det
                if error > worst:
                    worst = error
                    where = (k, i)
    k, i = where
    exact = tuple((numerators[k][i][part] << shift) / det for part in range(2))
    return worst, {"k": k, "i": i, "ql": coef_q[k][i], "exact": exact, "qexp": qexp,
                   "special": trace["special"]}


# ----------------------------------------------------------------------------
# Coefficient sets
# ----------------------------------------------------------------------------

def nearest(value):
    return int(math.floor(value + 0.5))


def to_lane(matrix, amplitude, generator, noise):
    largest = max(max(abs(v.real), abs(v.imag)) for row in matrix for v in row)
    scale = amplitude / largest if largest > 0 else 0.0

    def lane(value):
        part = int(math.floor(value * scale + 0.5))
        if noise:
            part += generator.randint(-noise, noise)
        return max(-FULL_SCALE - 1, min(FULL_SCALE, part))

    return [[(lane(v.real), lane(v.imag)) for v in row] for row in matrix]


def gaussian(generator):
    return complex(generator.gauss(0.0, 1.0), generator.gauss(0.0, 1.0))


def draw_rank(generator, index):
    rank = 1 + index % 3
    basis = [[gaussian(generator) for _ in range(COLUMNS)] for _ in range(rank)]
    weights = [[gaussian(generator) for _ in range(rank)] for _ in range(ROWS)]
    matrix = [[sum(weights[a][t] * basis[t][j] for t in range(rank)) for j in range(COLUMNS)]
              for a in range(ROWS)]
    amplitude = math.exp(generator.uniform(math.log(2.0), math.log(60000.0)))
    return to_lane(matrix, amplitude, generator, (index // 3) % 3)


def draw_gauss(generator, index):
    terms = 1 + generator.randrange(4)
    weights = [1.0] + [10.0 ** -generator.uniform(0.0, 5.0) for _ in range(terms - 1)]
    left = [[gaussian(generator) for _ in range(ROWS)] for _ in range(terms)]
    right = [[gaussian(generator) for _ in range(COLUMNS)] for _ in range(terms)]
    matrix = [[sum(weights[t] * left[t][a] * right[t][j].conjugate() for t in range(terms))
               for j in range(COLUMNS)] for a in range(ROWS)]
    amplitude = math.exp(generator.uniform(math.log(2.0), math.log(FULL_SCALE)))
    return to_lane(matrix, amplitude, generator, 0)


def draw_rows(generator, index):
    if index % 2:
        shape = [gaussian(generator) for _ in range(COLUMNS)]
    else:
        f_i, f_q = generator.uniform(0.0, math.pi), generator.uniform(0.0, math.pi)
        p_i, p_q = generator.uniform(0.0, math.pi), generator.uniform(0.0, math.pi)
        shape = [complex(math.cos(f_i * j + p_i), math.sin(f_q * j + p_q)) for j in range(COLUMNS)]
    phase = generator.uniform(0.0, 0.3) if index % 4 >= 2 else 0.0
    gains = [generator.uniform(0.25, 1.5) * complex(math.cos(x), math.sin(x))
             for x in (generator.uniform(-phase, phase) for _ in range(ROWS))]
    largest = max(max(abs(v.real), abs(v.imag)) for v in shape)
    amplitude = math.exp(generator.uniform(math.log(200.0), math.log(30000.0)))
    coef_c = []
    steps = [generator.randrange(7) for _ in range(4)]
    for a in range(ROWS):
        row = []
        for j in range(COLUMNS):
            value = gains[a] * shape[j] * amplitude / largest
            pattern_i = (steps[0] * a + steps[1] * j) % 5 - 2
            pattern_q = (steps[2] * a + steps[3] * j) % 5 - 2
            row.append((max(-FULL_SCALE - 1, min(FULL_SCALE, int(math.floor(value.real + 0.5)) + pattern_i)),
                        max(-FULL_SCALE - 1, min(FULL_SCALE, int(math.floor(value.imag + 0.5)) + pattern_q))))
        coef_c.append(row)
    return coef_c


def draw_combo(generator, index):
    rank = 1 + index % 3
    amplitude = generator.uniform(8000.0, FULL_SCALE)
    bases = []
    for _ in range(rank):
        if generator.random() < 0.5:
            f_i, f_q = generator.uniform(0.0, math.pi), generator.uniform(0.0, math.pi)
            bases.append([(nearest(amplitude * math.cos(f_i * j)), nearest(amplitude * math.sin(f_q * j)))
                          for j in range(COLUMNS)])
        else:
            bases.append([(nearest(amplitude * generator.uniform(-1.0, 1.0)),
                           nearest(amplitude * generator.uniform(-1.0, 1.0))) for _ in range(COLUMNS)])
    divisor = generator.choice((1, 2, 3, 4, 5))
    weights = [[generator.randint(-3, 3) for _ in range(rank)] for _ in range(ROWS)]

    def part(a, j, p):
        value = sum(int(weights[a][t] * bases[t][j][p] / divisor) for t in range(rank))
        return max(-FULL_SCALE - 1, min(FULL_SCALE, value))

    coef_c = [[(part(a, j, 0), part(a, j, 1)) for j in range(COLUMNS)] for a in range(ROWS)]
    if all(value == (0, 0) for row in coef_c for value in row):
        coef_c[0][0] = (1, 0)
    return coef_c


DRAW = {"rank": draw_rank, "gauss": draw_gauss, "rows": draw_rows, "combo": draw_combo}


def draw(kind, index, seed):
    generator = random.Random(f"{seed}:{kind}:{index}")
    coef_c = DRAW[kind](generator, index)
    if index % 5 == 0:
        drawn = 65535
    else:
        drawn = int(round(math.exp(generator.uniform(math.log(65.0), math.log(65535.0)))))
    return coef_c, drawn


# ----------------------------------------------------------------------------
# Named sets
# ----------------------------------------------------------------------------

def example_tie():
    """Rows of four alike receive chains: one exact value lies 0.0002 LSB from
    a rounding tie (EPSILON 256)."""
    gains = (1.0, 0.75, 1.25, 0.5)
    return [[(nearest(gains[a] * 14000 * math.cos(2.3 * j)) + (3 * a + 5 * j) % 5 - 2,
              nearest(gains[a] * 14000 * math.sin(1.9 * j)) + (7 * a + 2 * j) % 5 - 2)
             for j in range(COLUMNS)] for a in range(ROWS)], [256]


def example_weak():
    """Rank 2 at full scale with EPSILON 1, below the allowed range: the
    factorization's roundings put Ql far from the exact Q."""
    first = [(nearest(26000 * math.cos(0.3 * j)), nearest(26000 * math.sin(1.1 * j))) for j in range(COLUMNS)]
    second = [(nearest(26000 * math.cos(2.9 * j)), nearest(26000 * math.sin(2.3 * j))) for j in range(COLUMNS)]
    weights = ((2, 2), (-3, 0), (-2, -2), (1, 2))

    def part(a, j, p):
        value = int(weights[a][0] * first[j][p] / 3) + int(weights[a][1] * second[j][p] / 3)
        return max(-FULL_SCALE - 1, min(FULL_SCALE, value))

    return [[(part(a, j, 0), part(a, j, 1)) for j in range(COLUMNS)] for a in range(ROWS)], [1]


EXAMPLES = {"tie": example_tie, "weak-epsilon-1": example_weak}


# ----------------------------------------------------------------------------
# Survey
# ----------------------------------------------------------------------------

def run_chunk(job):
    kind, first, last, seed, epsilons = job
    results = []
    for index in range(first, last):
        coef_c, drawn = draw(kind, index, seed)
        for label, epsilon in (epsilons or [("64", 64), ("256", 256), ("drawn", drawn)]):
            if label == "drawn":
                epsilon = drawn
            worst, where = measure(coef_c, epsilon)
            results.append((kind, label, epsilon, index, worst, where))
    return results


def survey(arguments):
    epsilons = [(str(value), value) for value in arguments.epsilon] if arguments.epsilon else None
    jobs = [(kind, first, min(first + CHUNK, arguments.sets), arguments.seed, epsilons)
            for kind in KINDS for first in range(0, arguments.sets, CHUNK)]
    groups = {}
    overall = None
    with multiprocessing.Pool(arguments.workers) as pool:
        for results in pool.imap_unordered(run_chunk, jobs):
            for kind, label, epsilon, index, worst, where in results:
                group = groups.setdefault((kind, label), {"sets": 0, "worst": -1.0, "within": 0,
                                                          "over": 0, "where": None})
                group["sets"] += 1
                group["within"] += worst <= 1.0
                group["over"] += worst > bound(arguments, epsilon)
                if worst > group["worst"]:
                    group["worst"] = worst
                    group["where"] = (index, epsilon, where)
                if overall is None or worst > overall[0]:
                    overall = (worst, kind, index, epsilon, where)

    labels = [str(value) for value in arguments.epsilon] if arguments.epsilon else ["64", "256", "drawn"]
    print(f"Ql against the exact regularized Q, in units of 2^(qexp - 15); seed {arguments.seed}, "
          f"{arguments.sets} sets of each kind, bound {arguments.bound_floor:g} + "
          f"{arguments.bound_scale:g} / EPSILON")
    print()
    print(f"{'kind':6s} {'EPSILON':8s} {'solves':>7s} {'worst':>8s} {'<= 1':>7s} {'over':>5s}  worst set")
    failed = False
    for kind in KINDS:
        for label in labels:
            group = groups[(kind, label)]
            index, epsilon, where = group["where"]
            failed |= group["over"] > 0
            print(f"{kind:6s} {label:8s} {group['sets']:7d} {group['worst']:8.3f} "
                  f"{100.0 * group['within'] / group['sets']:6.2f}% {group['over']:5d}  "
                  f"index {index}, EPSILON {epsilon}, Ql[{where['k']}][{where['i']}] = {where['ql']} "
                  f"against ({where['exact'][0]:.3f}, {where['exact'][1]:.3f}), qexp {where['qexp']}")
    worst, kind, index, epsilon, where = overall
    print()
    print(f"worst {worst:.3f} on {kind} set {index} at EPSILON {epsilon} "
          f"(--kind {kind} --index {index} --epsilon {epsilon} repeats it)")
    return not failed


def perturb(coef_c, generator):
    trial = [row[:] for row in coef_c]
    for _ in range(generator.choice((1, 1, 2, 4))):
        a, j, part = generator.randrange(ROWS), generator.randrange(COLUMNS), generator.randrange(2)
        value = list(trial[a][j])
        value[part] = max(-FULL_SCALE - 1, min(FULL_SCALE, value[part] + generator.choice((-2, -1, 1, 2))))
        trial[a][j] = tuple(value)
    return trial


def search_job(job):
    kind, index, epsilon, seed, steps = job
    coef_c, _ = draw(kind, index, seed)
    generator = random.Random(f"{seed}:search:{kind}:{index}:{epsilon}")
    start, _ = measure(coef_c, epsilon)
    current = start
    for _ in range(steps):
        trial = perturb(coef_c, generator)
        error, _ = measure(trial, epsilon)
        if error >= current:
            current = error
            coef_c = trial
    return kind, index, epsilon, start, current, coef_c


def search(arguments):
    epsilons = arguments.epsilon or list(SEARCH_EPSILONS)
    labelled = [(str(value), value) for value in epsilons]
    jobs = [(kind, first, min(first + CHUNK, arguments.sets), arguments.seed, labelled)
            for kind in KINDS for first in range(0, arguments.sets, CHUNK)]
    scanned = {}
    with multiprocessing.Pool(arguments.workers) as pool:
        for results in pool.imap_unordered(run_chunk, jobs):
            for kind, label, epsilon, index, worst, where in results:
                scanned.setdefault((kind, epsilon), []).append((worst, index))
        starts = []
        for (kind, epsilon), errors in sorted(scanned.items()):
            for worst, index in sorted(errors, key=lambda item: (-item[0], item[1]))[:arguments.starts]:
                starts.append((kind, index, epsilon, arguments.seed, arguments.steps))
        found = pool.map(search_job, starts, chunksize=1)

    print(f"Local search for the largest error of Ql against the exact regularized Q, in units of "
          f"2^(qexp - 15); seed {arguments.seed}, the worst {arguments.starts} of {arguments.sets} sets "
          f"of each kind, {arguments.steps} steps each, bound {arguments.bound_floor:g} + "
          f"{arguments.bound_scale:g} / EPSILON")
    print()
    print(f"{'EPSILON':>7s} {'bound':>7s} {'kind':6s} {'drawn':>7s} {'found':>7s}  set")
    failed = False
    for epsilon in epsilons:
        limit = bound(arguments, epsilon)
        for kind in KINDS:
            best = max((item for item in found if item[0] == kind and item[2] == epsilon),
                       key=lambda item: (item[4], -item[1]))
            _, index, _, start, current, coef_c = best
            drawn = max(worst for worst, _ in scanned[(kind, epsilon)])
            failed |= current > limit
            name = f"{kind}_{epsilon}.txt"
            if arguments.write_dir:
                write_set(os.path.join(arguments.write_dir, name), coef_c, [epsilon],
                          f"found by model/q_precision.py --search from {kind} set {index}, "
                          f"seed {arguments.seed}, {arguments.steps} steps")
            print(f"{epsilon:7d} {limit:7.2f} {kind:6s} {drawn:7.3f} {current:7.3f}  from set {index} "
                  f"({start:.3f}), {name}")
    return not failed


def write_set(path, coef_c, epsilons, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as output:
        output.write(f"# Lane C and EPSILON, {text}\n")
        output.write(f"epsilon {' '.join(str(value) for value in epsilons)}\n")
        for row in coef_c:
            output.write(" ".join(f"{value[0]},{value[1]}" for value in row) + "\n")


def write_example(name, path):
    coef_c, epsilons = EXAMPLES[name]()
    write_set(path, coef_c, epsilons,
              f"the set \"{name}\" written by model/q_precision.py --write-example {name} FILE\n"
              f"# {' '.join(EXAMPLES[name].__doc__.split())}")


def read_case(path):
    epsilons = None
    coef_c = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "epsilon":
                epsilons = [int(word) for word in words[1:]]
            else:
                coef_c.append([tuple(int(part) for part in word.split(",")) for word in words])
    if epsilons is None or len(coef_c) != ROWS or any(len(row) != COLUMNS or any(len(v) != 2 for v in row)
                                                        for row in coef_c):
        raise ValueError(f"{path}: expected an epsilon line and {ROWS} rows of {COLUMNS} I,Q pairs")
    return coef_c, epsilons


def single(arguments):
    if arguments.case:
        coef_c, epsilons = read_case(arguments.case)
        epsilons = arguments.epsilon or epsilons
        name = arguments.case
    else:
        coef_c, drawn = draw(arguments.kind, arguments.index, arguments.seed)
        epsilons = arguments.epsilon or [64, 256, drawn]
        name = f"{arguments.kind} set {arguments.index}, seed {arguments.seed}"
    passed = True
    for epsilon in epsilons:
        worst, where = measure(coef_c, epsilon)
        passed &= worst <= bound(arguments, epsilon)
        print(f"{name}, EPSILON {epsilon}, bound {bound(arguments, epsilon):.2f}: worst {worst:.4f} at "
              f"Ql[{where['k']}][{where['i']}] = "
              f"{where['ql']} against ({where['exact'][0]:.5f}, {where['exact'][1]:.5f}), "
              f"qexp {where['qexp']}" + (f", result {where['special']}" if where["special"] else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Ql of the model's solver against the exact regularized Q.")
    parser.add_argument("--sets", type=int, default=20000, help="sets of each kind")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--bound-floor", type=float, default=BOUND_FLOOR,
                        help="largest error that passes, less the part that falls with EPSILON")
    parser.add_argument("--bound-scale", type=float, default=BOUND_SCALE,
                        help="the part of the bound that falls with EPSILON, times EPSILON")
    parser.add_argument("--search", action="store_true", help="local search from the worst drawn sets")
    parser.add_argument("--starts", type=int, default=14, help="sets that each search starts from")
    parser.add_argument("--steps", type=int, default=3000, help="steps of each search")
    parser.add_argument("--write-dir", help="folder for the worst set found at each EPSILON and kind")
    parser.add_argument("--epsilon", type=int, nargs="+", help="EPSILON values in place of 64, 256 and a drawn one")
    parser.add_argument("--case", help="one set from a file")
    parser.add_argument("--write-example", nargs=2, metavar=("NAME", "FILE"),
                        help=f"write a named set ({', '.join(sorted(EXAMPLES))}) to a file")
    parser.add_argument("--kind", choices=KINDS, help="one drawn set, with --index")
    parser.add_argument("--index", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.write_example:
        write_example(*arguments.write_example)
        return 0
    if arguments.case or arguments.kind:
        passed = single(arguments)
    elif arguments.search:
        passed = search(arguments)
    else:
        passed = survey(arguments)
    print("Q PRECISION PASS" if passed else "Q PRECISION FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
