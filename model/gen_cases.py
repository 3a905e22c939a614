#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Bench vector files for tests/cases
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import struct

import numpy

from arith import pack16
from pairing import Pairing
from precoder import precode
from rls import RlsState
from settings import Settings
from solver import solve

SUBBANDS = 18
ROWS = 4
COLUMNS = 32
SEED = 7301
NONE = 0xFFFFFFFF

COUPLING_DB = -30.0
ROW_SPREAD_DB = 3.0
COLUMN_SPREAD_DB = 2.0
TONE_RMS = 11585
NOISE_RMS = 2.0

TONE_WORDS = 100
STEP_WORDS = 8
VERSION_WORDS = 260
PROBE_WORDS = 40
PRECODE_WORDS = 68

OP_END = 0
OP_TONE = 1
OP_OBSERVATION = 2
OP_DRAIN = 3
OP_DELAY = 4
OP_WAIT_SOLVES = 5
OP_RESET = 6
OP_EXPECT = 7
OP_WRITE = 8

REGISTER = {
    "CTRL": 0x004, "AGE_WINDOW": 0x014, "TONES_IN": 0x040, "TONES_OUT": 0x044,
    "BEATS_DROPPED": 0x048, "OBS_DROPPED": 0x04C, "PROBES_EXPIRED": 0x050,
    "UPDATES": 0x054, "SOLVES": 0x058, "P_SATURATIONS": 0x05C, "OBS_MATCHED": 0x060,
}

# Nominal timeline for predicting the pairing. The scenarios keep wide margins around it.
TONE_SPACING = 16
TONE_TRANSIT = 100
OBSERVATION_TRANSIT = 10
UPDATE_DURATION = 2500


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def clip16(value):
    return min(max(value, -32768), 32767)


def random_sample(generator, rms=TONE_RMS):
    return (clip16(round(generator.gauss(0.0, rms))), clip16(round(generator.gauss(0.0, rms))))


def random_tone(generator, full_scale=False):
    if full_scale:
        return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                for _ in range(COLUMNS)]
    return [random_sample(generator) for _ in range(COLUMNS)]


def coupling(subband):
    generator = random.Random(SEED * 1000 + subband)
    scale = 10 ** (COUPLING_DB / 20) / math.sqrt(2)
    row_gain = [10 ** (generator.uniform(-ROW_SPREAD_DB, ROW_SPREAD_DB) / 20) for _ in range(ROWS)]
    column_gain = [10 ** (generator.uniform(-COLUMN_SPREAD_DB, COLUMN_SPREAD_DB) / 20)
                   for _ in range(COLUMNS)]
    return [[complex(generator.gauss(0, 1), generator.gauss(0, 1)) * scale * row_gain[i]
             * column_gain[j] for j in range(COLUMNS)] for i in range(ROWS)]


def measure(coupling_matrix, tone, generator):
    observation = []
    for i in range(ROWS):
        total = sum(coupling_matrix[i][j] * complex(*tone[j]) for j in range(COLUMNS))
        observation.append((clip16(round(total.real + generator.gauss(0, NOISE_RMS))),
                            clip16(round(total.imag + generator.gauss(0, NOISE_RMS)))))
    return observation


# ----------------------------------------------------------------------------
# Coefficient chain: version v of a subband after v updates
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, settings):
        self.settings = settings
        self.couplings = [coupling(subband) for subband in range(SUBBANDS)]
        self.states = [RlsState(settings) for _ in range(SUBBANDS)]
        zero = ([[(0, 0)] * COLUMNS for _ in range(ROWS)], [[(0, 0)] * ROWS for _ in range(COLUMNS)], 0)
        self.versions = [[zero] for _ in range(SUBBANDS)]
        self.records = [[] for _ in range(SUBBANDS)]
        self.saturated = [[] for _ in range(SUBBANDS)]

    def record(self, subband, update):
        while len(self.records[subband]) <= update:
            index = len(self.records[subband])
            generator = random.Random(SEED * 7 + 100003 * subband + index)
            tone = random_tone(generator)
            self.records[subband].append((tone, measure(self.couplings[subband], tone, generator)))
        return self.records[subband][update]

    def version(self, subband, number):
        while len(self.versions[subband]) <= number:
            update = len(self.versions[subband]) - 1
            tone, observation = self.record(subband, update)
            trace = self.states[subband].update(tone, observation)
            self.saturated[subband].append(trace["saturated"])
            coef_c = self.states[subband].lane_c()
            coef_q, qexp, _ = solve(coef_c, self.settings.epsilon)
            self.versions[subband].append((coef_c, coef_q, qexp))
        return self.versions[subband][number]

    def saturated_after(self, subband, update):
        self.version(subband, update + 1)
        return self.saturated[subband][update]

    def output(self, subband, number, tone, probe=False):
        coef_c, coef_q, qexp = self.version(subband, number)
        return precode(tone, coef_c, coef_q, qexp, probe=probe,
                       enable=self.settings.precancel_en)


# ----------------------------------------------------------------------------
# File writing
# ----------------------------------------------------------------------------

def write_hex(path, title, words):
    with open(path, "w") as handle:
        handle.write(f"// {os.path.basename(path)}  {title}, generated by model/gen_cases.py, do not edit\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def write_chain(folder, chain, counts):
    index = []
    versions = []
    probes = []
    base = 0
    for subband in range(SUBBANDS):
        index += [counts[subband], base]
        base += counts[subband] + 1
        for number in range(counts[subband] + 1):
            coef_c, coef_q, qexp = chain.version(subband, number)
            record = [pack16(coef_c[i][j]) for i in range(ROWS) for j in range(COLUMNS)]
            record += [pack16(coef_q[k][i]) for k in range(COLUMNS) for i in range(ROWS)]
            record += [qexp, 0, 0, 0]
            assert len(record) == VERSION_WORDS
            versions += record
        for update in range(counts[subband]):
            tone, observation = chain.record(subband, update)
            record = [subband] + [pack16(value) for value in tone]
            record += [pack16(value) for value in observation] + [0, 0, 0]
            assert len(record) == PROBE_WORDS
            probes += record
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "index.hex"), "chain index", index)
    write_hex(os.path.join(folder, "versions.hex"), "coefficient versions", versions)
    write_hex(os.path.join(folder, "probes.hex"), "probe tones and observations", probes)
    saturations = [sum(chain.saturated_after(subband, update) for update in range(counts[subband]))
                   for subband in range(SUBBANDS)]
    write_hex(os.path.join(folder, "saturations.hex"), "saturated updates by subband", saturations)
    settings = chain.settings
    write_hex(os.path.join(folder, "settings.hex"), "LAMBDA and P_INIT register values",
              [settings.lambda_inv_q14 << 16 | settings.lambda_q15,
               settings.p_ceiling << 16 | settings.p_init])


def write_precode(folder, chain, counts):
    generator = random.Random(SEED + 11)
    candidates = [(subband, number) for subband in range(SUBBANDS)
                  for number in range(1, counts[subband] + 1)]
    candidates.sort(key=lambda item: -chain.version(*item)[2])
    chosen = candidates[:16] + generator.sample(candidates[16:], 16)
    words = []
    saturating = 0
    for index in range(64):
        subband, number = chosen[index % 32]
        tone = random_tone(generator, full_scale=(index % 2 == 1))
        output = chain.output(subband, number, tone)
        saturating += sum(1 for value in output for part in value if part in (-32768, 32767))
        record = [subband, number] + [pack16(value) for value in tone]
        record += [pack16(value) for value in output] + [0, 0]
        assert len(record) == PRECODE_WORDS
        words += record
    write_hex(os.path.join(folder, "precode.hex"), "precoder vectors", words)
    return saturating


# ----------------------------------------------------------------------------
# Scenario: bench steps, tone records and their expected outputs
# ----------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, chain):
        self.name = name
        self.chain = chain
        self.settings = Settings()
        self.steps = []
        self.tones = []
        self.issue_time = []
        self.time = 0
        self.last_issue = -TONE_SPACING
        self.events = []
        self.start_epoch()

    def start_epoch(self):
        self.pairing = Pairing(age_min=self.settings.age_min, age_max=self.settings.age_max,
                               rls_enable=self.settings.rls_en)
        self.next_update = [0] * SUBBANDS
        self.matched = [0] * SUBBANDS
        self.version = [0] * SUBBANDS
        self.possible = [0] * SUBBANDS
        self.saturations = 0
        self.tones_in = 0
        self.in_flight_until = {}

    def step(self, opcode, *arguments):
        words = [opcode] + list(arguments)
        self.steps.append(words + [0] * (STEP_WORDS - len(words)))

    # tones
    def tone(self, subband, tone, probe, label=None, update=NONE):
        low = self.version[subband]
        high = low + self.possible[subband]
        record = len(self.tones)
        first = self.chain.output(subband, low, tone, probe=probe)
        second = self.chain.output(subband, high, tone, probe=probe)
        words = [subband | (int(probe) << 8), low | (high << 16)]
        words += [pack16(value) for value in tone]
        words += [pack16(value) for value in first] + [pack16(value) for value in second]
        words += [update, 0]
        assert len(words) == TONE_WORDS
        self.tones.append(words)

        issue = max(self.time, self.last_issue + TONE_SPACING)
        self.last_issue = issue
        self.issue_time.append(issue)
        self.tones_in += 1
        if probe:
            self.events.append((issue + TONE_TRANSIT, 0, "departure", subband,
                                label if label is not None else ("other", record)))
        return record

    def data_tone(self, subband, generator):
        return self.tone(subband, random_tone(generator), probe=False)

    def chain_probe(self, subband):
        update = self.next_update[subband]
        self.next_update[subband] += 1
        tone = self.chain.record(subband, update)[0]
        self.possible[subband] = 1
        return self.tone(subband, tone, probe=True, label=(subband, update), update=update), update

    def other_probe(self, subband, generator):
        return self.tone(subband, random_tone(generator), probe=True)

    def send(self, first):
        self.step(OP_TONE, first, len(self.tones) - first)

    # observations
    def observation(self, subband, value, after_record=NONE, delay=0, label=None):
        words = [pack16(item) for item in value]
        self.step(OP_OBSERVATION, subband, *words, after_record, delay)
        self.possible[subband] = 1
        self.events.append(("pending", subband, after_record, delay, label, self.time))

    def chain_observation(self, subband, update, after_record=NONE, delay=0):
        self.observation(subband, self.chain.record(subband, update)[1], after_record, delay,
                         label=(subband, update))

    # timeline resolution
    def resolve(self):
        timeline = []
        for event in self.events:
            if event[0] == "pending":
                _, subband, after_record, delay, label, issued = event
                start = issued if after_record == NONE else self.issue_time[after_record] + TONE_TRANSIT
                timeline.append((max(start, issued) + delay + OBSERVATION_TRANSIT, 1,
                                 "observation", subband, label))
            else:
                timeline.append(event)
        self.events = []
        timeline.sort(key=lambda item: (item[0], item[1]))
        for cycle, _, kind, subband, label in timeline:
            self.time = max(self.time, cycle + 10)
            for done_subband, done in sorted(self.in_flight_until.items()):
                if done <= cycle:
                    self.pairing.solve_done(done, done_subband)
                    del self.in_flight_until[done_subband]
            if kind == "departure":
                self.pairing.depart(cycle, subband, None, label)
                continue
            probe = self.pairing.observe(cycle, subband)
            if probe is None:
                continue
            if probe.label != label or label[1] != self.matched[subband]:
                raise ValueError(f"{self.name}: observation {label} pairs with {probe.label}")
            self.matched[subband] += 1
            self.in_flight_until[subband] = cycle + UPDATE_DURATION
            self.saturations += int(self.chain.saturated_after(subband, label[1]))

    def drain(self):
        self.step(OP_DRAIN)
        self.time = max(self.time, self.last_issue + TONE_TRANSIT + 10)
        self.resolve()

    def delay(self, cycles):
        self.step(OP_DELAY, cycles)
        self.time = max(self.time, self.last_issue + TONE_TRANSIT) + cycles
        self.resolve()

    def wait_solves(self):
        self.resolve()
        self.step(OP_WAIT_SOLVES, sum(self.matched))
        finish = max(self.in_flight_until.values(), default=self.time)
        for subband, done in sorted(self.in_flight_until.items()):
            self.pairing.solve_done(done, subband)
        self.in_flight_until = {}
        self.time = max(self.time, finish) + 100
        self.version = list(self.matched)
        self.possible = [0] * SUBBANDS

    def reset(self, cycles=20):
        self.resolve()
        self.step(OP_RESET, cycles)
        self.time += cycles + 300
        self.settings = Settings()
        self.start_epoch()

    def write(self, name, value):
        self.step(OP_WRITE, REGISTER[name], value)
        if name == "AGE_WINDOW":
            self.settings.age_min = value & 0xFFFF
            self.settings.age_max = value >> 16
        if name == "CTRL":
            self.settings.precancel_en = value & 1
            self.settings.rls_en = (value >> 1) & 1
        self.pairing.age_min = self.settings.age_min
        self.pairing.age_max = self.settings.age_max
        self.pairing.rls_enable = self.settings.rls_en

    def expect_counters(self):
        self.drain()
        if self.next_update != self.matched:
            raise ValueError(f"{self.name}: planned {self.next_update}, matched {self.matched}")
        counters = self.pairing.counters
        updates = sum(self.matched)
        expected = {
            "TONES_IN": self.tones_in, "TONES_OUT": self.tones_in, "BEATS_DROPPED": 0,
            "OBS_DROPPED": counters.dropped, "PROBES_EXPIRED": counters.expired,
            "UPDATES": updates, "SOLVES": updates,
            "P_SATURATIONS": self.saturations, "OBS_MATCHED": counters.matched,
        }
        for name, value in expected.items():
            self.step(OP_EXPECT, REGISTER[name], value)
        return expected

    def finish(self, folder):
        self.step(OP_END)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "steps.hex"), f"{self.name} bench steps",
                  [word for step in self.steps for word in step])
        write_hex(os.path.join(folder, "tones.hex"), f"{self.name} tones and expected outputs",
                  [word for tone in self.tones for word in tone])


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def interleaved_data(scenario, subbands, per_subband, generator):
    first = len(scenario.tones)
    for _ in range(per_subband):
        for subband in subbands:
            scenario.data_tone(subband, generator)
    scenario.send(first)


def probe_with_observation(scenario, subband, delay=100):
    first = len(scenario.tones)
    record, update = scenario.chain_probe(subband)
    scenario.send(first)
    scenario.chain_observation(subband, update, after_record=record, delay=delay)


def precode_basic(chain, folder):
    scenario = Scenario("precode_basic", chain)
    generator = random.Random(SEED + 1)
    everyone = list(range(SUBBANDS))
    interleaved_data(scenario, everyone, 1, generator)
    for subband in everyone:
        probe_with_observation(scenario, subband)
    scenario.wait_solves()
    interleaved_data(scenario, everyone, 8, generator)
    result = scenario.expect_counters()
    scenario.finish(folder)
    return result


def rls_swap(chain, folder, rounds=12):
    scenario = Scenario("rls_swap", chain)
    generator = random.Random(SEED + 2)
    pair = [0, 7]
    for _ in range(rounds):
        interleaved_data(scenario, pair, 2, generator)
        for subband in pair:
            probe_with_observation(scenario, subband, delay=50)
        interleaved_data(scenario, pair, 20, generator)
        scenario.wait_solves()
    interleaved_data(scenario, pair, 4, generator)
    result = scenario.expect_counters()
    scenario.finish(folder)
    return result


def rls_long(chain, folder, updates=400):
    scenario = Scenario("rls_long", chain)
    generator = random.Random(SEED + 3)
    for update in range(updates):
        if update % 50 == 0:
            interleaved_data(scenario, [5], 2, generator)
        probe_with_observation(scenario, 5)
        scenario.wait_solves()
    interleaved_data(scenario, [5], 2, generator)
    result = scenario.expect_counters()
    scenario.finish(folder)
    return result


def pairing_case(chain, folder):
    scenario = Scenario("pairing", chain)
    generator = random.Random(SEED + 4)
    subband = 3

    # core reset between a probe and its observation
    first = len(scenario.tones)
    scenario.chain_probe(subband)
    scenario.send(first)
    scenario.drain()
    scenario.reset()
    scenario.chain_observation(subband, 0, delay=100)
    scenario.drain()
    scenario.write("AGE_WINDOW", 200 | (10000 << 16))

    # too young, then matched
    first = len(scenario.tones)
    record, update = scenario.chain_probe(subband)
    scenario.send(first)
    scenario.chain_observation(subband, update, after_record=record, delay=0)
    scenario.chain_observation(subband, update, after_record=record, delay=500)
    scenario.wait_solves()
    interleaved_data(scenario, [subband], 2, generator)

    # observation with no probe
    scenario.observation(subband, [random_sample(generator) for _ in range(ROWS)], delay=10)
    scenario.drain()

    # probe ages out of the window before its observation
    first = len(scenario.tones)
    scenario.other_probe(subband, generator)
    scenario.send(first)
    scenario.drain()
    scenario.delay(12000)
    scenario.observation(subband, [random_sample(generator) for _ in range(ROWS)], delay=0)
    scenario.drain()

    # second observation while the update is in flight
    first = len(scenario.tones)
    older, older_update = scenario.chain_probe(subband)
    newer, newer_update = scenario.chain_probe(subband)
    scenario.send(first)
    scenario.chain_observation(subband, older_update, after_record=newer, delay=500)
    scenario.chain_observation(subband, newer_update, after_record=newer, delay=520)
    scenario.wait_solves()
    scenario.chain_observation(subband, newer_update, delay=100)
    scenario.wait_solves()
    interleaved_data(scenario, [subband], 2, generator)

    # a third probe replaces the oldest kept one
    first = len(scenario.tones)
    scenario.other_probe(subband, generator)
    record, update = scenario.chain_probe(subband)
    last = scenario.other_probe(subband, generator)
    scenario.send(first)
    scenario.chain_observation(subband, update, after_record=last, delay=500)
    scenario.wait_solves()
    scenario.delay(12000)

    # observation dropped while RLS is disabled, then matched
    scenario.write("CTRL", 0x1)
    first = len(scenario.tones)
    record, update = scenario.chain_probe(subband)
    scenario.send(first)
    scenario.chain_observation(subband, update, after_record=record, delay=500)
    scenario.drain()
    scenario.write("CTRL", 0x3)
    scenario.chain_observation(subband, update, delay=100)
    scenario.wait_solves()
    interleaved_data(scenario, [subband], 2, generator)

    result = scenario.expect_counters()
    scenario.finish(folder)
    return result


def workload(chain, folder, symbols=2):
    scenario = Scenario("workload", chain)
    generator = random.Random(SEED + 5)
    tones_per_subband = 182
    probe_position = 4
    for _ in range(symbols):
        first = len(scenario.tones)
        probes = {}
        for index in range(tones_per_subband):
            for subband in range(SUBBANDS):
                if index == probe_position:
                    probes[subband] = scenario.chain_probe(subband)
                else:
                    scenario.data_tone(subband, generator)
        for subband in range(SUBBANDS):
            record, update = probes[subband]
            scenario.chain_observation(subband, update, after_record=record, delay=100)
        scenario.send(first)
        scenario.wait_solves()
    result = scenario.expect_counters()
    scenario.finish(folder)
    return result


# ----------------------------------------------------------------------------
# Nulling cases: the block's own Cl against an exact regularized Q
# ----------------------------------------------------------------------------

NULLING_SEED = 5519
NULLING_TONES = 3
NULLING_PROBE_WORDS = 40
NULLING_TONE_WORDS = 40
NULLING_PROBE_RANGE = 20000


def to_matrix(values, scale=1.0):
    return numpy.array([[complex(*value) for value in row] for row in values]) * scale


# The exponent is the least that holds every I and Q part of Q, which can lie
# below the column-energy exponent of the solver.
def exact_lane_q(coef_c, epsilon):
    lane = to_matrix(coef_c, 2.0 ** -15)
    gram_matrix = lane @ lane.conj().T + epsilon * 2.0 ** -30 * numpy.eye(ROWS)
    exact = lane.conj().T @ numpy.linalg.inv(gram_matrix)
    largest = max(numpy.max(numpy.abs(exact.real)), numpy.max(numpy.abs(exact.imag)))
    qexp = min([exponent for exponent in range(15) if largest < 2.0 ** exponent] + [14])
    scale = 2.0 ** (15 - qexp)
    coef_q = [[(clip16(math.floor(value.real * scale + 0.5)), clip16(math.floor(value.imag * scale + 0.5)))
               for value in row] for row in exact]
    return coef_q, qexp


def coupling_ratio(coef_c, tone, output):
    lane = to_matrix(coef_c)
    before = lane @ numpy.array([complex(*value) for value in tone])
    after = lane @ numpy.array([complex(*value) for value in output])
    return float(numpy.linalg.norm(after) / numpy.linalg.norm(before))


def uniform_values(generator, limit):
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit)) for _ in range(COLUMNS)]


def observe(coupling_matrix, probe, generator, noise_rms, dither):
    observation = []
    for i in range(ROWS):
        total = sum(coupling_matrix[i][j] * complex(*probe[j]) for j in range(COLUMNS))
        if noise_rms > 0:
            total += complex(generator.gauss(0, noise_rms), generator.gauss(0, noise_rms))
        value = (round(total.real), round(total.imag))
        if dither:
            value = (value[0] + generator.choice((-1, 0, 1)), value[1] + generator.choice((-1, 0, 1)))
        observation.append(value)
    return observation


# The count returned last is of observation parts that the 16-bit port clips.
def nulling_sequence(generator, subband, coupling_matrix, updates, noise_rms=0.0, dither=False,
                     probe_range=NULLING_PROBE_RANGE, tone_count=NULLING_TONES, tone_range=None):
    rounds = []
    clipped = 0
    for _ in range(updates):
        probe = uniform_values(generator, probe_range)
        observation = []
        for value in observe(coupling_matrix, probe, generator, noise_rms, dither):
            observation.append((clip16(value[0]), clip16(value[1])))
            clipped += (observation[-1][0] != value[0]) + (observation[-1][1] != value[1])
        if tone_range is None:
            tones = [random_tone(generator) for _ in range(tone_count)]
        else:
            tones = [uniform_values(generator, tone_range) for _ in range(tone_count)]
        rounds.append((probe, observation, tones))
    return subband, rounds, clipped


def write_nulling(folder, sequences):
    settings = Settings()
    probes = []
    coefficients = []
    tones = []
    rounds = max(len(steps) for _, steps, _ in sequences)
    states = [RlsState(settings) for _ in sequences]
    ratios = []
    predicted = []
    for number in range(rounds):
        for (subband, steps, _), state in zip(sequences, states):
            if number >= len(steps):
                continue
            probe, observation, measured = steps[number]
            probes += [subband | number << 8] + [pack16(value) for value in probe]
            probes += [pack16(value) for value in observation] + [0] * 3
            state.update(probe, observation)
            coef_c = state.lane_c()
            coef_q, qexp = exact_lane_q(coef_c, settings.epsilon)
            solver_q, solver_qexp, _ = solve(coef_c, settings.epsilon)
            record = len(coefficients) // (ROWS * COLUMNS)
            coefficients += [pack16(value) for row in coef_c for value in row]
            for tone in measured:
                ratio = coupling_ratio(coef_c, tone, precode(tone, coef_c, coef_q, qexp))
                ratios.append(ratio)
                high, low = struct.unpack(">II", struct.pack(">d", ratio))
                tones += [subband | number << 8, record, high, low, qexp]
                tones += [pack16(value) for value in tone] + [0] * 3
                predicted.append(coupling_ratio(coef_c, tone, precode(tone, coef_c, solver_q, solver_qexp)))
    updates = len(coefficients) // (ROWS * COLUMNS)
    assert len(probes) == updates * NULLING_PROBE_WORDS
    assert len(tones) == len(ratios) * NULLING_TONE_WORDS
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "index.hex"), "rounds, updates and measured tones",
              [rounds, updates, len(ratios)])
    write_hex(os.path.join(folder, "probes.hex"), "probe tones and observations", probes)
    write_hex(os.path.join(folder, "coefficients.hex"), "lane C after each update", coefficients)
    write_hex(os.path.join(folder, "tones.hex"), "measured tones and reference ratios", tones)
    return {"updates": updates, "tones": len(ratios),
            "clipped r parts": sum(clipped for _, _, clipped in sequences),
            "reference": f"median {numpy.median(ratios):.2e} max {max(ratios):.2e}",
            "solver model": f"median {numpy.median(predicted):.2e} max {max(predicted):.2e}",
            "solver model over the limit": sum(value > 2.0 * ratio + 2.0 ** -13
                                               for value, ratio in zip(predicted, ratios))}


def nulling_probes(folder, draws=12, updates=3):
    generator = random.Random(NULLING_SEED)
    sequences = []
    for draw in range(draws):
        coupling_matrix = [[complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3))
                            for _ in range(COLUMNS)] for _ in range(ROWS)]
        sequences.append(nulling_sequence(generator, draw % SUBBANDS, coupling_matrix, updates))
    return write_nulling(folder, sequences)


def nulling_rows(folder, subband=13, updates=12):
    generator = random.Random(NULLING_SEED + 1)
    gains = [generator.uniform(0.5, 1.5) for _ in range(ROWS)]
    row = [complex(generator.uniform(-0.1, 0.1), generator.uniform(-0.1, 0.1)) for _ in range(COLUMNS)]
    coupling_matrix = [[gain * value for value in row] for gain in gains]
    return write_nulling(folder, [nulling_sequence(generator, subband, coupling_matrix, updates, noise_rms=1.0)])


# Proportional rows at three times the coupling of nulling_rows, with probes
# up to 15,000 and words dithered by one LSB
def nulling_strong_rows(folder, subband=8, updates=12):
    generator = random.Random(NULLING_SEED + 2)
    row = [complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3)) for _ in range(COLUMNS)]
    gains = [generator.uniform(0.5, 1.5) for _ in range(ROWS)]
    coupling_matrix = [[gain * value for value in row] for gain in gains]
    sequence = nulling_sequence(generator, subband, coupling_matrix, updates, dither=True, probe_range=15000,
                                tone_count=2, tone_range=8000)
    return write_nulling(folder, [sequence])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the bench vector files.")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()

    chain = Chain(Settings())
    counts = [2] * SUBBANDS
    counts[0] = 12
    counts[7] = 12
    counts[5] = 64
    counts[3] = 5
    long_counts = [0] * SUBBANDS
    long_counts[5] = 400

    # Forgetting at 0.5 with the ceiling above 15 bits lets P outgrow its
    # mantissa, and from the fifth update its off-diagonal entries clip.
    clip_chain = Chain(Settings(lambda_q15=16384, lambda_inv_q14=32767, p_ceiling=65535))
    clip_counts = [0] * SUBBANDS
    clip_counts[7] = 6

    jobs = {
        "chain": lambda folder: (write_chain(folder, chain, counts),
                                 write_precode(folder, chain, counts))[1],
        "chain_long": lambda folder: write_chain(folder, chain, long_counts),
        "chain_clip": lambda folder: write_chain(folder, clip_chain, clip_counts),
        "precode_basic": lambda folder: precode_basic(chain, folder),
        "rls_swap": lambda folder: rls_swap(chain, folder),
        "rls_long": lambda folder: rls_long(chain, folder),
        "pairing": lambda folder: pairing_case(chain, folder),
        "workload": lambda folder: workload(chain, folder),
        "nulling_probes": nulling_probes,
        "nulling_rows": nulling_rows,
        "nulling_strong_rows": nulling_strong_rows,
    }
    for name, job in jobs.items():
        if arguments.only and name not in arguments.only:
            continue
        result = job(os.path.join(arguments.output, name))
        print(f"{name:14s} {result}")


if __name__ == "__main__":
    main()
