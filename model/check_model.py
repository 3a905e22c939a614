#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py  Floating-point cross-checks of the bit-exact model
# ----------------------------------------------------------------------------

import argparse
import math
import random
import sys

import numpy

from gen_cases import coupling, measure, random_tone
from precoder import precode
from rls import RlsState
from settings import Settings
from solver import solve

ROWS = 4
COLUMNS = 32

RESIDUAL_LIMIT_DB = -60.0
CONVERGED_LIMIT_DB = -35.0
FLOAT_GAP_DB = 1.5
SOLVER_TOLERANCE = 1e-3
NULLING_FACTOR = 2.0
NULLING_FLOOR = 2.0 ** -13
NULLING_TONES = 100
NULLING_AMPLITUDE = 6000


def to_array(values, scale=1.0):
    return numpy.array([[complex(*value) for value in row] for row in values]) * scale


def to_vector(values, scale=1.0):
    return numpy.array([complex(*value) for value in values]) * scale


def quantize(matrix):
    return [[(int(round(value.real * 32768)), int(round(value.imag * 32768))) for value in row]
            for row in matrix]


def lane_q(coef_q, qexp):
    return to_array(coef_q, 2.0 ** (qexp - 15))


def float_q(coef_c, epsilon):
    matrix = to_array(coef_c, 2.0 ** -15)
    gram = matrix @ matrix.conj().T + epsilon * 2.0 ** -30 * numpy.eye(ROWS)
    return matrix.conj().T @ numpy.linalg.inv(gram)


def report(name, passed, text):
    print(f"{name:12s} {'PASS' if passed else 'FAIL'}  {text}")
    return passed


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_residual(settings, fault, generator):
    worst = -numpy.inf
    clipped = 0
    total = 0
    everything_before = 0.0
    everything_after = 0.0
    for subband in range(6):
        true = numpy.array(coupling(subband))
        coef_c = quantize(true)
        coef_q, qexp, _ = solve(coef_c, settings.epsilon)
        if fault == "q-sign":
            coef_q = [[(-value[0], -value[1]) for value in row] for row in coef_q]
        before = 0.0
        after = 0.0
        for _ in range(200):
            tone = random_tone(generator)
            output = precode(tone, coef_c, coef_q, qexp)
            power_before = numpy.sum(numpy.abs(true @ to_vector(tone)) ** 2)
            power_after = numpy.sum(numpy.abs(true @ to_vector(output)) ** 2)
            everything_before += power_before
            everything_after += power_after
            total += 1

            # An output sample clipped by S16 leaves coupling that no Q can cancel.
            if any(part in (-32768, 32767) for value in output for part in value):
                clipped += 1
                continue
            before += power_before
            after += power_after
        worst = max(worst, 10 * numpy.log10(after / before))
    overall = 10 * numpy.log10(everything_after / everything_before)
    return report("residual", worst < RESIDUAL_LIMIT_DB,
                  f"coupling after precancellation {worst:.1f} dB relative to before (worst of 6 "
                  f"subbands, tones without clipped outputs, limit {RESIDUAL_LIMIT_DB:.0f} dB); "
                  f"{clipped} of {total} tones at -6 dBFS clip an output, {overall:.1f} dB over all")


def float_rls(probes, observations, settings):
    forgetting = settings.lambda_q15 / 32768
    inverse = settings.p_init / 32768 * numpy.eye(COLUMNS, dtype=complex)
    estimate = numpy.zeros((ROWS, COLUMNS), dtype=complex)
    for probe, observation in zip(probes, observations):
        gain_vector = inverse @ probe
        gain = gain_vector / (forgetting + numpy.real(probe.conj() @ gain_vector))
        error = observation - estimate @ probe
        estimate = estimate + numpy.outer(error, gain.conj())
        inverse = (inverse - numpy.outer(gain, gain_vector.conj())) / forgetting
    return estimate


def check_convergence(settings, fault, generator, updates=300):
    true = numpy.array(coupling(9))
    state = RlsState(settings)
    probes = []
    observations = []
    history = []
    for update in range(updates):
        tone = random_tone(generator)
        observation = measure(true, tone, generator)
        if fault == "observation-sign":
            observation = [(-value[0], -value[1]) for value in observation]
        state.update(tone, observation)
        probes.append(to_vector(tone, 2.0 ** -15))
        observations.append(to_vector(observation, 2.0 ** -15))
        if (update + 1) % 100 == 0:
            error = to_array(state.lane_c(), 2.0 ** -15) - true
            history.append(20 * numpy.log10(numpy.linalg.norm(error) / numpy.linalg.norm(true)))
    reference = float_rls(probes, observations, settings)
    reference_db = 20 * numpy.log10(numpy.linalg.norm(reference - true) / numpy.linalg.norm(true))
    final = history[-1]
    passed = final < CONVERGED_LIMIT_DB and abs(final - reference_db) < FLOAT_GAP_DB
    steps = ", ".join(f"{value:.1f}" for value in history)
    return report("convergence", passed,
                  f"C error after 100/200/300 updates {steps} dB, float RLS {reference_db:.1f} dB "
                  f"(limits {CONVERGED_LIMIT_DB:.0f} dB and {FLOAT_GAP_DB} dB from float)")


def run_p(settings, generator, precancelled, updates=500):
    true = numpy.array(coupling(10))
    coef_c = quantize(true)
    coef_q, qexp, _ = solve(coef_c, settings.epsilon)
    state = RlsState(settings)
    largest = 0.0
    smallest = numpy.inf
    for _ in range(updates):
        tone = random_tone(generator)
        if precancelled:
            tone = precode(tone, coef_c, coef_q, qexp)
        state.update(tone, measure(true, tone, generator))
        inverse = to_array(state.p_mantissa, 2.0 ** -(15 + state.p_exponent))
        eigenvalues = numpy.linalg.eigvalsh(inverse)
        largest = max(largest, eigenvalues[-1])
        smallest = min(smallest, eigenvalues[0])
    return largest, smallest, state


def check_p_bound(settings, fault, generator):
    largest, smallest, state = run_p(settings, generator, precancelled=(fault == "precancel-probes"))
    ceiling = settings.p_ceiling / 32768
    passed = largest <= ceiling and smallest > 0 and state.saturations == 0
    return report("p-bound", passed,
                  f"500 updates: P eigenvalues in [{smallest:.4f}, {largest:.4f}], ceiling {ceiling:.4f}, "
                  f"pexp {state.p_exponent}, saturated updates {state.saturations}")


def check_dr5_contrast(settings, generator):
    largest, _, state = run_p(settings, generator, precancelled=True)
    diagonal = max(state.p_mantissa[i][i][0] for i in range(COLUMNS)) * 2.0 ** -(15 + state.p_exponent)
    ceiling = settings.p_ceiling / 32768
    passed = state.saturations > 0 and diagonal <= ceiling
    return report("p-dr5", passed,
                  f"precancelled probes instead: P diagonal {diagonal:.4f} within the ceiling, largest "
                  f"eigenvalue {largest:.4f}, pexp {state.p_exponent}, saturated updates "
                  f"{state.saturations} of 500 (the ceiling must act and be counted)")


def check_solver(settings, fault, generator):
    epsilon = settings.epsilon + (4096 if fault == "epsilon" else 0)
    cases = []
    for subband in range(18):
        cases.append(quantize(numpy.array(coupling(subband))))
    state = RlsState(settings)
    true = numpy.array(coupling(11))
    for update in range(40):
        tone = random_tone(generator)
        state.update(tone, measure(true, tone, generator))
        if update in (0, 1, 2, 3, 5, 9, 19, 39):
            cases.append(state.lane_c())
    for _ in range(20):
        scale = 10 ** generator.uniform(-2.5, -0.5)
        matrix = (numpy.array([[complex(generator.gauss(0, 1), generator.gauss(0, 1))
                                for _ in range(COLUMNS)] for _ in range(ROWS)]) * scale)
        cases.append(quantize(matrix))
    worst = 0.0
    for coef_c in cases:
        coef_q, qexp, _ = solve(coef_c, settings.epsilon)
        reference = float_q(coef_c, epsilon)
        error = numpy.max(numpy.abs(lane_q(coef_q, qexp) - reference)) / numpy.max(numpy.abs(reference))
        worst = max(worst, error)
    return report("solver", worst < SOLVER_TOLERANCE,
                  f"{len(cases)} matrices, worst |Q - Q_float| / max|Q_float| = {worst:.2e} "
                  f"(limit {SOLVER_TOLERANCE:.0e})")


def exact_lane_q(coef_c, epsilon):
    reference = float_q(coef_c, epsilon)
    largest = max(numpy.max(numpy.abs(reference.real)), numpy.max(numpy.abs(reference.imag)))
    qexp = 0
    while qexp < 14 and largest >= 2.0 ** qexp:
        qexp += 1
    scaled = reference * 2.0 ** (15 - qexp)
    coef_q = [[(max(-32768, min(32767, int(numpy.floor(value.real + 0.5)))),
                max(-32768, min(32767, int(numpy.floor(value.imag + 0.5))))) for value in row]
              for row in scaled]
    return coef_q, qexp


def coupling_left(coef_c, coef_q, qexp, tones):
    matrix = to_array(coef_c)
    total = 0.0
    for tone in tones:
        output = precode(tone, coef_c, coef_q, qexp)
        total += (numpy.linalg.norm(matrix @ to_vector(output))
                  / numpy.linalg.norm(matrix @ to_vector(tone)))
    return total / len(tones)


def nulling_cases(settings, generator):
    cases = [("rank 1", [[((a + 1) * (1000 + 100 * j), 0) for j in range(COLUMNS)] for a in range(ROWS)]),
             ("rank 2", [[(3000 + 50 * j + 200 * a * (j % 5), 1000 - 60 * j + 150 * a * (j % 3))
                          for j in range(COLUMNS)] for a in range(ROWS)])]

    # Three probes from a fresh state, the lane C after each update
    for draw in range(4):
        true = numpy.array([[complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3))
                             for _ in range(COLUMNS)] for _ in range(ROWS)])
        state = RlsState(settings)
        for update in range(3):
            probe = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000))
                     for _ in range(COLUMNS)]
            response = true @ to_vector(probe)
            state.update(probe, [(int(round(value.real)), int(round(value.imag))) for value in response])
            cases.append((f"probes {draw}.{update + 1}", state.lane_c()))

    # Four receive chains that see the array alike
    shape = numpy.array([complex(generator.uniform(-0.1, 0.1), generator.uniform(-0.1, 0.1))
                         for _ in range(COLUMNS)])
    true = numpy.array([generator.uniform(0.5, 1.5) * shape for _ in range(ROWS)])
    state = RlsState(settings)
    for update in range(12):
        probe = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000))
                 for _ in range(COLUMNS)]
        response = true @ to_vector(probe)
        noisy = [(int(round(value.real + generator.choice((-1, 0, 1)))),
                  int(round(value.imag + generator.choice((-1, 0, 1))))) for value in response]
        state.update(probe, noisy)
        if update in (2, 5, 11):
            cases.append((f"alike {update + 1}", state.lane_c()))

    # The same with stronger coupling, shape entries up to 0.3 and probes up
    # to 15,000
    shape = numpy.array([complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3))
                         for _ in range(COLUMNS)])
    true = numpy.array([generator.uniform(0.5, 1.5) * shape for _ in range(ROWS)])
    state = RlsState(settings)
    for update in range(12):
        probe = [(generator.randint(-15000, 15000), generator.randint(-15000, 15000))
                 for _ in range(COLUMNS)]
        response = true @ to_vector(probe)
        noisy = [(int(round(value.real + generator.choice((-1, 0, 1)))),
                  int(round(value.imag + generator.choice((-1, 0, 1))))) for value in response]
        state.update(probe, noisy)
        cases.append((f"alike 0.3 {update + 1}", state.lane_c()))

    # Proportional rows at 8,000 with a small pattern added, given directly
    gains = (1.0, 0.75, 1.25, 0.5)
    cases.append(("rows 8000", [[(int(math.floor(gains[a] * 8000 * math.cos(0.3 * j) + 0.5))
                                  + (3 * a + 5 * j) % 5 - 2,
                                  int(math.floor(gains[a] * 8000 * math.sin(1.3 * j) + 0.5))
                                  + (7 * a + 2 * j) % 5 - 2)
                                 for j in range(COLUMNS)] for a in range(ROWS)]))
    return cases


def check_nulling(settings, fault, generator):
    tones = [[(generator.randint(-NULLING_AMPLITUDE, NULLING_AMPLITUDE),
               generator.randint(-NULLING_AMPLITUDE, NULLING_AMPLITUDE)) for _ in range(COLUMNS)]
             for _ in range(NULLING_TONES)]
    failed = []
    worst = ("", 0.0, 0.0)
    for name, coef_c in nulling_cases(settings, generator):
        coef_q, qexp, _ = solve(coef_c, settings.epsilon)
        if fault == "q-sign":
            coef_q = [[(-value[0], -value[1]) for value in row] for row in coef_q]
        exact_q, exact_qexp = exact_lane_q(coef_c, settings.epsilon)
        left = coupling_left(coef_c, coef_q, qexp, tones)
        reference = coupling_left(coef_c, exact_q, exact_qexp, tones)
        if left > NULLING_FACTOR * reference + NULLING_FLOOR:
            failed.append(f"{name} {left:.1e} against {reference:.1e}")
        if left / reference > worst[1] / max(worst[2], 1e-30):
            worst = (name, left, reference)
    return report("nulling", not failed,
                  f"mean |C y| / |C x| of the lane C left by the solver against the exact regularized "
                  f"Q in lane format, limit {NULLING_FACTOR:g} times it plus 2^-13; worst {worst[0]} "
                  f"{worst[1]:.1e} against {worst[2]:.1e}"
                  + (f"; failing: {', '.join(failed)}" if failed else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cross-check the model against floating point.")
    parser.add_argument("--fault", default="none",
                        choices=["none", "q-sign", "observation-sign", "precancel-probes", "epsilon"],
                        help="inject a deliberate error to see the checks fail")
    arguments = parser.parse_args()
    settings = Settings()
    generator = random.Random(4242)

    results = [
        check_residual(settings, arguments.fault, generator),
        check_convergence(settings, arguments.fault, generator),
        check_p_bound(settings, arguments.fault, generator),
        check_dr5_contrast(settings, generator),
        check_solver(settings, arguments.fault, generator),
        check_nulling(settings, arguments.fault, generator),
    ]
    print("MODEL CHECK PASS" if all(results) else "MODEL CHECK FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
