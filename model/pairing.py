# ----------------------------------------------------------------------------
# pairing.py  Probe and observation pairing on event timelines
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

SUBBANDS = 18
KEPT_PROBES = 2


@dataclass
class Counters:
    matched: int = 0
    dropped: int = 0
    expired: int = 0


@dataclass
class Probe:
    departure: int
    vector: object
    label: object = None


@dataclass
class Pairing:
    age_min: int = 0
    age_max: int = 4000
    rls_enable: int = 1
    counters: Counters = field(default_factory=Counters)

    def __post_init__(self):
        self.reset()

    def reset(self):
        self.kept = [[] for _ in range(SUBBANDS)]
        self.in_flight = [False] * SUBBANDS

    def expire(self, cycle):
        for subband in range(SUBBANDS):
            alive = []
            for probe in self.kept[subband]:
                if cycle - probe.departure > self.age_max:
                    self.counters.expired += 1
                else:
                    alive.append(probe)
            self.kept[subband] = alive

    def depart(self, cycle, subband, vector, label=None, stored=True):
        self.expire(cycle)
        if not stored:
            self.counters.expired += 1
            return
        if len(self.kept[subband]) == KEPT_PROBES:
            self.kept[subband].pop(0)
            self.counters.expired += 1
        self.kept[subband].append(Probe(cycle, vector, label))

    def solve_done(self, cycle, subband):
        self.expire(cycle)
        self.in_flight[subband] = False

    def observe(self, cycle, subband):
        """Return the matched probe, or None when the word is dropped."""
        self.expire(cycle)
        if not self.rls_enable or self.in_flight[subband]:
            self.counters.dropped += 1
            return None

        for index, probe in enumerate(self.kept[subband]):
            age = cycle - probe.departure
            if self.age_min <= age <= self.age_max:
                del self.kept[subband][index]
                self.in_flight[subband] = True
                self.counters.matched += 1
                return probe

        self.counters.dropped += 1
        return None
