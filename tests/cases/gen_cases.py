import filecmp
import itertools
import os
import random
import shutil
import sys
import tempfile
from collections import deque

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.dont_write_bytecode = True

import btag_model as model

FILES = ["config.hex", "cal.hex", "stim.hex", "expect.hex", "counts.hex"]
SPREAD = 0.5 / 0.15024   # 0.5 ns in time units
UNIT = 64                 # time units a cycle
LATENESS_LIMIT = 7        # cycles from a hit's own arrival
TRAIL_LIMIT = 128         # no hit earlier than one that arrived 128 to 255 cycles before
WAITING_LIMIT = 13        # waiting hits of one octant in one cycle


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def random_cal(rng, offset=2000, slew=300):
    cal = []
    for _ in range(2048):
        cal.append((rng.randint(-slew, slew) & 0xFFFF) << 16 | (rng.randint(-offset, offset) & 0xFFFF))
    return cal


# STIMULUS

class Stimulus:
    def __init__(self, rng, cal):
        self.rng = rng
        self.cal = cal
        self.hits = {}
        self.tracks = {}
        self.octant_log = [[] for _ in range(model.OCTANTS)]
        self.track_log = []
        self.last_track_cycle = -1
        self.lateness = []
        self.channels = 256

    def add_hit(self, cycle, octant, time):
        require((cycle, octant) not in self.hits, "two hits in octant %d cycle %d" % (octant, cycle))
        channel = self.rng.randrange(self.channels)
        tot = self.rng.randrange(256)
        word = self.cal[256 * octant + channel]
        lead = (time + model.signed16(word) + ((model.signed16(word >> 16) * tot) >> 8)) & 0xFFFF
        require(model.corrected_time(word, lead, tot) == time & 0xFFFF, "calibration inverse")
        self.hits[(cycle, octant)] = channel << 24 | lead << 8 | tot
        self.octant_log[octant].append((cycle, time))
        self.octant_log[octant].sort(key=lambda entry: entry[0])

    def add_track(self, cycle, time, ident):
        require(cycle not in self.tracks, "two tracks in cycle %d" % cycle)
        unused = self.rng.getrandbits(35) << 29
        self.tracks[cycle] = unused | (ident & 0x1FFF) << 16 | (time & 0xFFFF)
        self.track_log.append((cycle, time))
        self.last_track_cycle = max(self.last_track_cycle, cycle)

    def last_activity(self):
        cycles = [cycle for cycle, _ in self.hits] + list(self.tracks)
        return max(cycles) if cycles else 0

    def words(self, cycles):
        require(self.last_activity() < cycles, "stimulus longer than %d cycles" % cycles)
        words = []
        for cycle in range(cycles):
            valid = 0
            data = 0
            for octant in range(model.OCTANTS):
                if (cycle, octant) in self.hits:
                    valid |= 1 << octant
                    data |= self.hits[(cycle, octant)] << (32 * octant)
                else:
                    data |= self.rng.getrandbits(32) << (32 * octant)
            if cycle in self.tracks:
                track = 1 << 64 | self.tracks[cycle]
            else:
                track = self.rng.getrandbits(64)
            words.append(valid << 324 | data << 68 | track)
        return words


class Kaon:
    def __init__(self, time, hits):
        self.time = time
        self.hits = hits
        self.first = None
        self.arrivals = []

    def seed(self):
        return min(time for _, time in self.hits)

    def mean(self):
        seed = self.seed()
        return seed + sum(time - seed for _, time in self.hits) // len(self.hits)


def kaon_hits(rng, time, hit_count, octant_count, heavy=0, companions=2, spread=SPREAD, width=None):
    octants = rng.sample(range(model.OCTANTS), octant_count)
    counts = dict.fromkeys(octants, 1)
    if heavy:
        counts[octants[0]] = heavy
    cap = companions if heavy else 3
    sharing = octants[1:] if heavy else octants
    while sum(counts.values()) < hit_count:
        open_octants = [octant for octant in sharing if counts[octant] < cap]
        if not open_octants:
            cap += 1
            continue
        counts[rng.choice(open_octants)] += 1
    hits = []
    for octant, count in counts.items():
        for _ in range(count):
            if width is None:
                hits.append((octant, time + round(rng.gauss(0, spread))))
            else:
                hits.append((octant, time + rng.randint(0, width)))
    if width is not None:
        octant, _ = hits[0]
        hits[0] = (octant, time)
    return hits


def place_hits(stimulus, kaons, background, origin_time, origin_cycle, jitter=1, max_lag=None, quiet=()):
    """Give every hit an arrival cycle from its time, one hit an octant a cycle.

    A hit that finds its octant busy moves to the next free cycle, so an
    octant with several hits of one kaon delivers them one a cycle. A hit
    that would lag more than max_lag cycles, or that falls in a quiet
    (octant, first, last) range, is left out.
    """
    by_octant = [[] for _ in range(model.OCTANTS)]
    for kaon in kaons:
        for octant, time in kaon.hits:
            by_octant[octant].append((time, kaon))
    for octant, time in background:
        by_octant[octant].append((time, None))
    for octant, items in enumerate(by_octant):
        items.sort(key=lambda item: item[0])
        previous = -1
        for time, kaon in items:
            nominal = origin_cycle + (time - origin_time) // UNIT + stimulus.rng.randint(0, jitter)
            if any(octant == other and low <= nominal <= high for other, low, high in quiet):
                continue
            cycle = max(nominal, previous + 1)
            while (cycle, octant) in stimulus.hits:
                cycle += 1
            if max_lag is not None and cycle - nominal > max_lag:
                continue
            stimulus.add_hit(cycle, octant, time)
            previous = cycle
            if kaon is not None:
                kaon.first = cycle if kaon.first is None else min(kaon.first, cycle)
                kaon.arrivals.append((time, cycle))


def place_tracks(stimulus, requests):
    """Place (time, nominal cycle, latest cycle, ident, kaon) requests in time order.

    A track pushed past its latest cycle is left out and its request returned.
    """
    skipped = []
    previous = stimulus.last_track_cycle
    for request in sorted(requests, key=lambda request: request[0]):
        time, nominal, latest, ident, kaon = request
        cycle = max(nominal, previous + 1)
        while cycle in stimulus.tracks:
            cycle += 1
        if cycle > latest:
            skipped.append(request)
            continue
        stimulus.add_track(cycle, time, ident)
        if kaon is not None:
            stimulus.lateness.append(cycle - kaon.first)
        previous = cycle
    return skipped


def quiet_ranges(rng, start, end, count):
    ranges = []
    while len(ranges) < count:
        cycle = rng.randint(start, end)
        if all(abs(cycle - other) > 80 for _, _, other in ranges):
            ranges.append((rng.randrange(model.OCTANTS), cycle - 50, cycle))
    return ranges


def add_late_hits(stimulus, rng, start, end, count, quiet, time_of):
    """Add hits that break the input contract by far.

    An octant-late hit is earlier than the last hit of its own octant. A
    globally late hit ends a quiet range of its octant with the time of
    hits that arrived 35 cycles before it.
    """
    added = []
    while len(added) < count:
        octant = rng.randrange(model.OCTANTS)
        cycle = rng.randint(start, end)
        if (cycle, octant) in stimulus.hits:
            continue
        if any(abs(cycle - other) < 40 for other in added + [high for _, _, high in quiet]):
            continue
        before = [time for arrival, time in stimulus.octant_log[octant] if arrival < cycle]
        if not before:
            continue
        stimulus.add_hit(cycle, octant, before[-1] - rng.randint(1, 300))
        added.append(cycle)
    for octant, _, cycle in quiet:
        time = time_of(cycle - 35)
        before = [entry for entry in stimulus.octant_log[octant] if entry[0] < cycle]
        require(before and time > before[-1][1] + 2, "quiet range of octant %d ends busy" % octant)
        require((cycle, octant) not in stimulus.hits, "quiet range of octant %d has a hit" % octant)
        stimulus.add_hit(cycle, octant, time)


def add_late_tracks(stimulus, rng, start, end, count):
    added = 0
    while added < count:
        cycle = rng.randint(start, end)
        if cycle in stimulus.tracks:
            continue
        before = [entry for entry in sorted(stimulus.track_log) if entry[0] < cycle]
        if not before or cycle - before[-1][0] > 100:
            continue
        stimulus.add_track(cycle, before[-1][1] - rng.randint(200, 3000), rng.getrandbits(13))
        added += 1


# RANDOM TRAFFIC

def random_spill(stimulus, rng, first_cycle, last_cycle, origin_time, kaon_rate, background_rate,
                 latencies, extra=(), trackless=(), kaons_from=None, quiet=()):
    kaons = list(extra)
    position = float(first_cycle + 2 if kaons_from is None else kaons_from)
    dead_time = 0
    while True:
        position += max(rng.expovariate(kaon_rate), dead_time)
        if position > last_cycle:
            break
        time = origin_time + round((position - first_cycle) * UNIT)
        hit_count = rng.randint(8, 18)
        octant_count = rng.randint(5, 8)
        heavy = 0
        if rng.random() < 0.25:
            heavy = rng.randint(5, 7)
            hit_count = heavy + octant_count - 1
        kaon = Kaon(time, kaon_hits(rng, time, hit_count, octant_count, heavy, companions=1))
        kaons.append(kaon)

        # an octant delivers one hit a cycle, so the next kaon waits for the longest train
        trains = {}
        for octant, _ in kaon.hits:
            trains[octant] = trains.get(octant, 0) + 1
        dead_time = max(trains.values()) + 1
    kaons.sort(key=lambda kaon: kaon.time)
    background = []
    position = float(first_cycle)
    while True:
        position += rng.expovariate(background_rate)
        if position > last_cycle:
            break
        background.append((rng.randrange(model.OCTANTS),
                           origin_time + round((position - first_cycle) * UNIT)))
    place_hits(stimulus, kaons, background, origin_time, first_cycle, max_lag=6, quiet=quiet)

    requests = []
    for kaon in kaons:
        if kaon.first is None or kaon in trackless or rng.random() > 0.85:
            continue
        requests.append((kaon.time + round(rng.gauss(0, 3)), kaon.first + latencies(kaon.first),
                         kaon.first + 64, rng.getrandbits(13), kaon))
        if rng.random() < 0.15:
            requests.append((kaon.time + rng.randint(-30, 30), kaon.first + rng.randint(0, 40),
                             kaon.first + 64, rng.getrandbits(13), kaon))
    skipped = place_tracks(stimulus, requests)
    return kaons, skipped


def segment_latencies(rng, segment, fixed=()):
    table = {}

    def latency(cycle):
        index = cycle // segment
        if index not in table:
            table[index] = fixed[index] if index < len(fixed) else rng.randint(0, 61)
        base = table[index]
        return base if base in (0, 64) else base + rng.randint(0, 3)

    return latency


def straddling(candidates):
    count = 0
    for candidate in candidates:
        times = [hit.time for hit in candidate.members]
        if max(times) >= 0xFF00 and min(times) < 0x0100:
            count += 1
    return count


def build_random1(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    cycles = 2800
    origin_time = rng.randrange(65536)
    latencies = segment_latencies(rng, 150, fixed=(0, 20, 64))
    quiet = quiet_ranges(rng, 100, cycles - 100, 6)
    kaons, skipped = random_spill(stimulus, rng, 4, cycles - 80, origin_time, 0.2, 0.5, latencies, quiet=quiet)
    add_late_hits(stimulus, rng, 100, cycles - 100, 6, quiet, lambda cycle: origin_time + (cycle - 4) * UNIT)
    add_late_tracks(stimulus, rng, 100, cycles - 100, 4)
    config = [13, 64, 16, cycles]
    notes = {"kaons": len(kaons), "tracks left out": len(skipped)}

    def check(expected, counts, nominal):
        notes["track lateness"] = "%d to %d" % (min(stimulus.lateness), max(stimulus.lateness))
        require(0 in stimulus.lateness and 64 in stimulus.lateness, "no track at 0 or 64 cycles")
        require(counts[0] == 12, "LATE_COUNT %s, not 12" % counts[0])
        require(counts[3] == 4, "TRACK_DROP_COUNT %s, not 4" % counts[3])

    return config, cal, stimulus, check, notes


def build_random2(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    cycles = 2950
    latencies = segment_latencies(rng, 200)
    kaons = []
    spills = 0
    start = 4
    while start + 150 + 100 < cycles:
        origin_time = 65536 * (spills + 1) - 75 * UNIT
        wrap_time = 65536 * (spills + 1) - 1
        straddler = Kaon(wrap_time, kaon_hits(rng, wrap_time, rng.randint(8, 14), rng.randint(5, 8)))
        quiet = quiet_ranges(rng, start + 60, start + 140, 1)
        spill_kaons, _ = random_spill(stimulus, rng, start, start + 150, origin_time, 0.2, 0.5, latencies,
                                      extra=[straddler], quiet=quiet)
        add_late_hits(stimulus, rng, start + 60, start + 140, 1, quiet,
                      lambda cycle, start=start, origin_time=origin_time: origin_time + (cycle - start) * UNIT)
        kaons += spill_kaons
        start = stimulus.last_activity() + 300
        spills += 1
    config = [20, 96, 24, cycles]
    notes = {"kaons": len(kaons), "spills": spills}

    def check(expected, counts, nominal):
        crossing = straddling(nominal["candidates"])
        notes["straddling the wrap"] = crossing
        require(crossing >= spills, "only %d candidates straddle the wrap" % crossing)
        require(counts[0] == 2 * spills, "LATE_COUNT %s, not %d" % (counts[0], 2 * spills))

    return config, cal, stimulus, check, notes


# WORKLOAD

def build_workload(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    window = 13
    kaon_total = 2000
    start = 4
    origin_time = rng.randrange(65536)
    for index in range(kaon_total):
        base = origin_time + UNIT * index + rng.randint(0, 16)
        times = [base + rng.randint(0, window) for _ in range(model.OCTANTS)]
        times[rng.randrange(model.OCTANTS)] = base
        for octant, time in enumerate(times):
            stimulus.add_hit(start + index, octant, time)
        stimulus.add_track(start + index, base + 6 + rng.randint(-3, 3), rng.getrandbits(13))
    cycles = start + kaon_total + 20
    config = [window, 64, 16, cycles]
    notes = {"kaons": kaon_total}

    def check(expected, counts, nominal):
        require(len(expected) == kaon_total, "%d candidates for %d kaons" % (len(expected), kaon_total))
        for index, (first, cycle, word) in enumerate(expected):
            require(first == start + index and cycle == first + model.OUTPUT_LATENCY,
                    "candidate %d leaves in cycle %d" % (index, cycle))
            require((word >> 16) & 0x3F == 8 and (word >> 22) & 0xFF == 0xFF and (word >> 30) & 3 == 1,
                    "candidate %d is not an 8-octant kaon on one track" % index)
        require(counts == [0, 0, 0, 0], "counters %s" % counts)

    return config, cal, stimulus, check, notes


# SPLIT

def build_split(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    window = 15
    match_dist = 64
    margin = 12
    spacing = 7
    kaon_total = 250
    start = 4
    origin_time = rng.randrange(65536)
    kaons = []
    for index in range(kaon_total):
        time = origin_time + UNIT * spacing * index + rng.randint(0, 20)
        hits = kaon_hits(rng, time, rng.randint(8, 12), rng.randint(6, 8), width=window)
        kaons.append(Kaon(time, hits))
    place_hits(stimulus, kaons, [], origin_time, start, jitter=0)

    requests = []
    layouts = {}
    for index, kaon in enumerate(kaons):
        seed = kaon.seed()
        mean = kaon.mean()
        layout = ["pair", "pair", "pair", "tie", "far", "one", "none"][index % 7]
        if layout == "pair":
            times = [seed + rng.randint(-12, window + 12), seed + rng.randint(-12, window + 12)]
        elif layout == "tie":
            distance = rng.randint(1, 20)
            times = [mean - distance, mean + distance]
        elif layout == "far":
            near = mean + rng.randint(-4, 4)
            times = [near, near + rng.choice([-1, 1]) * rng.randint(margin + 10, match_dist + 20)]
        elif layout == "one":
            times = [mean + rng.randint(-20, 20)]
        else:
            times = []
        idents = [rng.getrandbits(13) for _ in times]
        layouts[index] = (layout, dict(zip(idents, times)))
        for time, ident in zip(times, idents):
            requests.append((time, kaon.first + rng.randint(0, 40), kaon.first + 64, ident, kaon))
    skipped = place_tracks(stimulus, requests)
    require(not skipped, "%d split tracks left out" % len(skipped))
    cycles = stimulus.last_activity() + 20
    config = [window, match_dist, margin, cycles]
    notes = {"kaons": kaon_total}

    def check(expected, counts, nominal):
        require(len(expected) == kaon_total, "%d candidates for %d kaons" % (len(expected), kaon_total))
        tally = {"split, B early": 0, "split, B late": 0, "inside margin, one side": 0,
                 "outside margin": 0, "distance tie": 0, "no track": 0}
        for index, (_, _, word) in enumerate(expected):
            layout, placed = layouts[index]
            code = (word >> 30) & 3
            mean = word & 0xFFFF
            ident_a = (word >> 32) & 0x1FFF
            ident_b = (word >> 45) & 0x1FFF
            distances = sorted(abs(model.difference(time, mean)) for time in placed.values())
            if code == 2:
                early = model.difference(placed[ident_b], placed[ident_a]) < 0
                tally["split, B early" if early else "split, B late"] += 1
            elif code == 1 and len(distances) == 2 and distances[1] <= match_dist:
                inside = distances[1] - distances[0] <= margin
                tally["inside margin, one side" if inside else "outside margin"] += 1
            elif code == 0:
                tally["no track"] += 1
            if layout == "tie" and code:
                earlier = min(placed, key=lambda ident: model.difference(placed[ident], mean))
                require(ident_a == earlier, "distance tie goes to the later track")
                tally["distance tie"] += 1
        notes.update(tally)
        for key, value in tally.items():
            require(value > 0, "no candidate of kind '%s'" % key)

    return config, cal, stimulus, check, notes


# ORDER

def build_order(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    window = 7
    origin_time = rng.randrange(65536)

    def base(cycle):
        return origin_time + UNIT * cycle

    # arrival across cycles, no candidate
    for octant, time in enumerate([100, 101, 113, 114]):
        stimulus.add_hit(4, octant, base(4) + time)
    stimulus.add_hit(5, 4, base(4) + 107)

    # seed arrives after the rest of its window
    for octant, time in enumerate([103, 104, 105, 106]):
        stimulus.add_hit(40, octant, base(40) + time)
    stimulus.add_hit(41, 4, base(40) + 100)
    for octant, time in enumerate([103, 104, 105, 106]):
        stimulus.add_hit(70, octant + 3, base(70) + time)
    stimulus.add_hit(72, 2, base(70) + 100)
    stimulus.add_track(80, base(70) + 101, 0x1ABC)

    # same kaons in time order and permuted in arrival
    pattern = []
    for index in range(30):
        time = UNIT * 6 * index + rng.randint(0, 20)
        pattern.append((time, kaon_hits(rng, 0, rng.randint(8, 12), rng.randint(5, 8), width=window),
                        rng.randint(0, 60), rng.getrandbits(13)))
    groups = []
    for group_start, jitter in ((120, 0), (400, 2)):
        group_time = base(group_start)
        kaons = [Kaon(group_time + time, [(octant, group_time + time + offset) for octant, offset in hits])
                 for time, hits, _, _ in pattern]
        place_hits(stimulus, kaons, [], group_time, group_start, jitter=jitter)
        requests = [(kaon.time + 3, group_start + time // UNIT + latency, kaon.first + 64, ident, kaon)
                    for kaon, (time, _, latency, ident) in zip(kaons, pattern)]
        require(not place_tracks(stimulus, requests), "permutation tracks left out")
        groups.append((group_start, group_time, kaons))

    # 18-hit kaons with 5 to 7 hits in one octant
    heavy_start = 700
    heavy_kaons = []
    for index in range(20):
        cycle = heavy_start + 12 * index
        time = base(cycle) + rng.randint(0, 30)
        kaon = Kaon(time, kaon_hits(rng, time, 18, 8, heavy=5 + index % 3, width=window))
        heavy_kaons.append(kaon)
    place_hits(stimulus, heavy_kaons, [], origin_time, 0, jitter=0)
    requests = [(kaon.time + 4, kaon.first + 10, kaon.first + 64, rng.getrandbits(13), kaon)
                for kaon in heavy_kaons]
    require(not place_tracks(stimulus, requests), "heavy kaon tracks left out")

    cycles = stimulus.last_activity() + 20
    config = [window, 64, 16, cycles]
    notes = {}

    def check(expected, counts, nominal):
        def between(low, high):
            return [entry for entry in expected if low <= entry[0] < high]

        require(not between(0, 30), "a candidate from the first review case")
        single = between(30, 60)
        require(len(single) == 1 and single[0][0] == 40, "second review case gives %s" % single)
        word = single[0][2]
        require(word & 0xFFFF == (base(40) + 103) & 0xFFFF and (word >> 16) & 0x3F == 5,
                "second review case candidate %x" % word)
        require(len(between(60, 100)) == 1, "second review case, two cycles apart")

        ordered = between(120, 390)
        permuted = between(400, heavy_start)
        require(len(ordered) == len(pattern) and len(permuted) == len(pattern),
                "%d and %d candidates for %d kaons" % (len(ordered), len(permuted), len(pattern)))
        shift = (groups[1][1] - groups[0][1]) & 0xFFFF
        for left, right in zip(ordered, permuted):
            require(right[2] == (left[2] & ~0xFFFF) | ((left[2] + shift) & 0xFFFF),
                    "permuted arrival changes candidate %x to %x" % (left[2], right[2]))
        notes["kaons arriving out of time order"] = sum(
            1 for kaon in groups[1][2]
            if any(time < other_time and cycle > other_cycle
                   for time, cycle in kaon.arrivals for other_time, other_cycle in kaon.arrivals))

        heavy = between(heavy_start, cycles)
        require(len(heavy) == len(heavy_kaons), "%d candidates for %d heavy kaons" % (len(heavy), len(heavy_kaons)))
        for entry in heavy:
            require((entry[2] >> 16) & 0x3F == 18, "heavy kaon counts %d hits" % ((entry[2] >> 16) & 0x3F))
        require(counts == [0, 0, 0, 0], "counters %s" % counts)

    return config, cal, stimulus, check, notes


# BURST

def build_burst(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    origin_time = rng.randrange(65536)
    kaons = []

    # The second burst outruns the judge until the history fills and the
    # release is held.
    bursts = [(20, 40, 14), (200, 40, 22), (380, 49, 14)]
    for start, spacing, length in bursts:
        group_time = origin_time + UNIT * start
        count = length * UNIT // spacing
        group = []
        for index in range(count):
            time = group_time + spacing * index
            octants = [(5 * index + step) % model.OCTANTS for step in range(5)]
            group.append(Kaon(time, [(octant, time + rng.randint(0, 5)) for octant in octants]))
        place_hits(stimulus, group, [], group_time, start, jitter=0)
        for octant in range(model.OCTANTS):
            arrivals = [cycle for cycle, _ in stimulus.octant_log[octant] if start <= cycle < start + 60]
            require(len(arrivals) <= length, "octant %d takes %d hits in one burst" % (octant, len(arrivals)))
        requests = [(kaon.time + rng.randint(-3, 3), kaon.first + rng.randint(0, 50), kaon.first + 64,
                     rng.getrandbits(13), kaon) for kaon in group if rng.random() < 0.6]
        place_tracks(stimulus, requests)
        kaons += group
    cycles = stimulus.last_activity() + 20
    config = [13, 64, 16, cycles]
    notes = {"kaons": len(kaons)}

    def check(expected, counts, nominal):
        spares = [entry[1] - entry[0] - model.OUTPUT_LATENCY for entry in expected]
        for spare in range(4):
            notes["k=%d" % spare] = spares.count(spare)
            require(spares.count(spare) > 0, "no candidate takes spare slot %d" % spare)
        notes["dropped"] = counts[2]
        require(counts[2] and len(expected) + counts[2] == len(kaons),
                "%d candidates and %s drops for %d kaons" % (len(expected), counts[2], len(kaons)))
        require(counts[0] == 0 and counts[1] == 0 and counts[3] == 0, "counters %s" % counts)
        check_contract(stimulus, notes, nominal)
        notes["held"] = nominal["held_cycles"]
        require(notes["held"] > 0, "the release is never held")

    return config, cal, stimulus, check, notes


# GAPS

def build_gaps(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    cycles = 2950
    latencies = segment_latencies(rng, 100)
    origin_time = rng.randrange(65536)
    start = 4
    kaons = []
    aliased = []
    previous = []
    for silence in (600, 1100, None):

        # first kaons of a spill on the times of the last spill's tracks
        leading = []
        kaons_from = None
        if previous:
            times = sorted(kaon.time + rng.randint(-10, 10) for kaon in previous[-3:])
            for index in range(1, len(times)):
                times[index] = max(times[index], times[index - 1] + 4 * UNIT)
            leading = [Kaon(time, kaon_hits(rng, time, rng.randint(8, 12), rng.randint(6, 8), spread=2))
                       for time in times]
            origin_time = times[0] - 2 * UNIT
            kaons_from = start + (times[-1] - origin_time) // UNIT + 3

        spill_kaons, _ = random_spill(stimulus, rng, start, start + 300, origin_time, 0.2, 0.4, latencies,
                                      extra=leading, trackless=leading, kaons_from=kaons_from)
        kaons += spill_kaons
        aliased += leading
        previous = [kaon for kaon in spill_kaons if kaon not in leading]
        if silence is None:
            break
        start = stimulus.last_activity() + silence
    config = [13, 64, 16, cycles]
    notes = {"kaons": len(kaons)}

    def check(expected, counts, nominal):
        require(counts == [0, 0, 0, 0], "counters %s" % counts)
        firsts = {entry[0]: entry for entry in expected}
        for kaon in aliased:
            entry = firsts.get(kaon.first)
            require(entry is not None and (entry[2] >> 30) & 3 == 0,
                    "kaon after a gap in cycle %d: %s" % (kaon.first, entry))
        notes["untracked kaons after a gap"] = len(aliased)
        stale = 0
        for kaon in aliased:
            mean = firsts[kaon.first][2] & 0xFFFF
            if any(abs(model.difference(time, mean)) <= config[1] and kaon.first - arrival > 500
                   for arrival, time in stimulus.track_log):
                stale += 1
        notes["with a stale track inside MATCH_DIST"] = stale
        require(stale >= 4, "only %d kaons after a gap have a stale track nearby" % stale)
        for first_cycle in [kaon.first for kaon in aliased[::3]]:
            last_time = max((entry for log in stimulus.octant_log for entry in log if entry[0] < first_cycle - 500),
                            key=lambda entry: entry[0])[1]
            first_time = min(time for log in stimulus.octant_log for arrival, time in log if arrival == first_cycle)
            require(model.difference(first_time, last_time) < 0, "spill after cycle %d does not read as earlier"
                    % first_cycle)

    return config, cal, stimulus, check, notes


# SUSTAINED TRAFFIC
# Few channels an octant keep the table load short in the long runs.
SUSTAINED_CHANNELS = 8


def contract_lateness(logs):
    """Worst lateness against a later-timed hit, from each hit's own arrival
    and from the arrival of the first hit of its train."""
    hits = []
    for log in logs:
        train_first = None
        previous = None
        for cycle, time in log:
            if previous is None or cycle != previous + 1:
                train_first = cycle
            hits.append((time, cycle, train_first))
            previous = cycle
    hits.sort()
    own = 0
    train = 0
    earliest_later = None
    position = len(hits)
    while position > 0:
        group_end = position
        time = hits[position - 1][0]
        while position > 0 and hits[position - 1][0] == time:
            position -= 1
        group = hits[position:group_end]
        if earliest_later is not None:
            for _, cycle, train_first in group:
                own = max(own, cycle - earliest_later)
                train = max(train, train_first - earliest_later)
        group_first = min(cycle for _, cycle, _ in group)
        earliest_later = group_first if earliest_later is None else min(earliest_later, group_first)
    return own, train


def kept_logs(stimulus, nominal):
    """Octant logs without the hits that the late checks drop."""
    late = {(hit.arrival, hit.octant) for hit in nominal["hits"] if hit.fate == "late"}
    return [[entry for entry in log if (entry[0], octant) not in late]
            for octant, log in enumerate(stimulus.octant_log)]


def trailing(logs):
    """Most cycles by which a hit arrives after a later-timed hit that arrived
    fewer than REFERENCE_AGE cycles before it."""
    own, _ = contract_lateness(logs)
    if own < model.REFERENCE_AGE:
        return own
    latest = {}
    for log in logs:
        for cycle, time in log:
            latest[cycle] = max(latest.get(cycle, time), time)
    worst = 0
    for log in logs:
        for cycle, time in log:
            for gap in range(model.REFERENCE_AGE - 1, worst, -1):
                if latest.get(cycle - gap, time) > time:
                    worst = gap
                    break
    return worst


def check_trailing(logs, notes):
    notes["trail"] = trailing(logs)
    require(notes["trail"] < TRAIL_LIMIT, "a hit is earlier than a hit that arrived %d cycles before it"
            % notes["trail"])


def waiting_peak(nominal):
    """Most hits of one octant that wait in one cycle, as the contract counts
    them, with K formed from the accepted hits as the model forms it."""
    entry = model.TIMING["entry"]
    wait = model.TIMING["release_wait"]
    checked = {}
    for hit in nominal["hits"]:
        checked.setdefault(hit.arrival + entry, []).append(hit)
    if not checked:
        return 0
    order = model.OrderState(model.TIMING["bound_lag"])
    waiting = [[] for _ in range(model.OCTANTS)]
    recent = deque()
    peak = 0
    cycle = 0
    while cycle <= max(checked) or any(waiting):
        order.step(cycle)
        bound = order.bound_by_cycle.get(cycle - 1)
        arrived = checked.get(cycle, [])
        accepted = [hit for hit in arrived if hit.fate not in ("late", "full")]
        for hit in accepted:
            waiting[hit.octant].append((hit, cycle))
            recent.append((cycle, hit.time))
        while recent and recent[0][0] <= cycle - wait:
            recent.popleft()
        earliest = model.earliest_of([time for _, time in recent]) if recent else None
        for octant in range(model.OCTANTS):
            waiting[octant] = [
                (hit, check) for hit, check in waiting[octant]
                if cycle - check < wait or bound is None or model.difference(bound, hit.time) < 0
                or (earliest is not None and model.difference(earliest, hit.time) < 0)]
            peak = max(peak, len(waiting[octant]))
        order.finish(cycle, [hit.octant for hit in arrived], accepted)
        cycle += 1
    return peak


def check_contract(stimulus, notes, nominal):
    own, train = contract_lateness(stimulus.octant_log)
    notes["lateness"] = "%d, %d from the train" % (own, train)
    require(octant_order_kept(stimulus), "an octant's times go backwards")
    require(train <= model.CONTRACT_LATENESS and own <= LATENESS_LIMIT,
            "a hit arrives %d cycles late, %d from its train" % (own, train))
    check_trailing(stimulus.octant_log, notes)
    notes["waiting"] = waiting_peak(nominal)
    require(notes["waiting"] <= WAITING_LIMIT, "%d hits of one octant wait" % notes["waiting"])


def octant_order_kept(stimulus):
    for log in stimulus.octant_log:
        times = [time for _, time in log]
        if any(later < earlier for earlier, later in zip(times, times[1:])):
            return False
    return True


def steady_tracks(stimulus, rng, first_cycle, last_cycle, origin_time, rate):
    """Tracks in time order, each 2 to 60 cycles behind the hits of its time."""
    previous = None
    lag = rng.randint(2, 60)
    for cycle in range(first_cycle, last_cycle):
        if cycle % 400 == 0:
            lag = min(60, max(2, lag + rng.randint(-20, 20)))
        if rng.random() >= rate:
            continue
        time = origin_time + UNIT * (cycle - first_cycle - lag) + rng.randrange(UNIT)
        if previous is not None and time < previous:
            time = previous
        stimulus.add_track(cycle, time, rng.getrandbits(13))
        previous = time


def build_dense(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    stimulus.channels = SUSTAINED_CHANNELS
    window = 13
    length = 20000
    spread = 4 * UNIT - 1
    start = 4
    origin_time = rng.randrange(65536)
    previous = [None] * model.OCTANTS
    for cycle in range(start, start + length):
        for octant in range(model.OCTANTS):
            if rng.random() >= 7 / 8:
                continue
            time = origin_time + UNIT * (cycle - start) - rng.randint(0, spread)
            if previous[octant] is not None and time < previous[octant]:
                time = previous[octant]
            stimulus.add_hit(cycle, octant, time)
            previous[octant] = time
    steady_tracks(stimulus, rng, start, start + length, origin_time, 0.5)
    cycles = start + length + 20
    config = [window, 64, 16, cycles]
    notes = {}

    def check(expected, counts, nominal):
        notes["hits a cycle"] = "%.2f" % (len(nominal["hits"]) / length)
        check_contract(stimulus, notes, nominal)
        require(counts == [0, 0, 0, 0], "counters %s" % counts)
        require(len(expected) > 100, "only %d candidates" % len(expected))

    return config, cal, stimulus, check, notes


def build_kaons(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    stimulus.channels = SUSTAINED_CHANNELS
    window = 13
    length = 20000
    start = 4
    most_hits = 24
    max_lag = 3
    most_lag = 5
    rate = 1.0
    origin_time = rng.randrange(65536)
    busy = [start - 2] * model.OCTANTS
    train_first = [start - 2] * model.OCTANTS
    kaons = []
    shifted = 0
    time = origin_time
    while True:
        time += max(round(rng.expovariate(rate) * UNIT), window + 1)
        if (time - origin_time) // UNIT + max_lag + 4 >= length:
            break
        octants = rng.sample(range(model.OCTANTS), rng.randint(5, 8))
        counts = {octant: rng.randint(1, 4) for octant in octants}
        while sum(counts.values()) > most_hits:
            octant = rng.choice([octant for octant in octants if counts[octant] > 1])
            counts[octant] -= 1
        offsets = {octant: sorted(rng.randint(0, window) for _ in range(count)) for octant, count in counts.items()}
        offsets[octants[0]][0] = 0

        # An octant delivers one hit a cycle. The kaon moves later until every
        # hit's train started within the lag bound of its nominal cycle.
        while True:
            placed = []
            fits = True
            for octant, times in offsets.items():
                cycle = busy[octant]
                first = train_first[octant]
                for offset in times:
                    nominal = start + (time + offset - origin_time) // UNIT
                    if nominal > cycle + 1:
                        first = nominal
                    cycle = max(nominal, cycle + 1)
                    if first - nominal > max_lag or cycle - nominal > most_lag:
                        fits = False
                    placed.append((cycle, octant, time + offset, first))
            if fits:
                break
            time += UNIT
            shifted += 1
        kaon = Kaon(time, [(octant, hit_time) for _, octant, hit_time, _ in placed])
        for cycle, octant, hit_time, first in placed:
            stimulus.add_hit(cycle, octant, hit_time)
            busy[octant] = max(busy[octant], cycle)
            train_first[octant] = first
            kaon.first = cycle if kaon.first is None else min(kaon.first, cycle)
        kaons.append(kaon)

    requests = []
    for kaon in kaons:
        if rng.random() < 0.85:
            requests.append((kaon.time + round(rng.gauss(0, 3)), kaon.first + rng.randint(0, 60),
                             kaon.first + 64, rng.getrandbits(13), kaon))
    skipped = place_tracks(stimulus, requests)
    cycles = stimulus.last_activity() + 20
    config = [window, 64, 16, cycles]
    notes = {"kaons": len(kaons), "moved a cycle": shifted, "tracks left out": len(skipped)}

    def check(expected, counts, nominal):
        rate = len(nominal["hits"]) / length
        notes["hits a cycle"] = "%.2f" % rate
        check_contract(stimulus, notes, nominal)
        require(rate >= 6.0, "%.2f hits a cycle, not 6" % rate)
        require(counts == [0, 0, 0, 0], "counters %s" % counts)
        require(len(expected) > 0.9 * len(kaons), "%d candidates for %d kaons" % (len(expected), len(kaons)))

    return config, cal, stimulus, check, notes


# OUT OF STEP
# Every octant delivers a hit in every cycle, four hits of each kaon one a
# cycle, with times drawn anywhere in the window. Time order then takes more
# hits of one octant than another in many cycles, and a tree that releases
# no more than its inputs bring never makes up the difference.

STEP_KAONS = 100
STEP_CYCLES = 4


def build_out_of_step(rng):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    stimulus.channels = SUSTAINED_CHANNELS
    window = rng.randint(10, 20)
    start = 4
    origin_time = rng.randrange(65536)
    for kaon in range(STEP_KAONS):
        first = start + STEP_CYCLES * kaon
        time = origin_time + UNIT * STEP_CYCLES * kaon + rng.randint(0, 20)
        for octant in range(model.OCTANTS):
            times = sorted(time + rng.randint(0, window) for _ in range(STEP_CYCLES))
            if octant == 0:
                times[0] = time
            for step, hit_time in enumerate(times):
                stimulus.add_hit(first + step, octant, hit_time)
        stimulus.add_track(first + 10, time + window // 2, rng.getrandbits(13))
    cycles = stimulus.last_activity() + 20
    config = [window, 64, 16, cycles]
    notes = {"window": window}

    def check(expected, counts, nominal):
        check_contract(stimulus, notes, nominal)
        require(counts == [0, 0, 0, 0], "counters %s" % counts)
        sizes = [(entry[2] >> 16) & 0x3F for entry in expected]
        require(sizes == [model.CANDIDATE_LIMIT] * STEP_KAONS,
                "%d candidates, sizes %s" % (len(sizes), sorted(set(sizes))))
        notes["queue"] = nominal["deepest_queue"]

    return config, cal, stimulus, check, notes


# KAONS OF W HITS IN PAIR ORDER
# Every octant delivers a hit in every cycle, and each kaon takes W / 8
# cycles with W / 8 hits of every octant. All hits of octants 2m and 2m + 1
# in one kaon share one time, and the four pairs take the kaon's times in an
# order that changes from kaon to kaon. The pair that goes last in time then
# holds its upper node's earliest hits behind the other side of the last
# node, which 24-bank last-node stores turned into a backlog that never
# drained at W = 48.

PAIR_ORDERS = list(itertools.permutations(range(4)))    # lexicographic
PAIR_KAONS = {"lex24_w48": 240, "pair_order_w48": 500}
PAIR_ORDER_KAONS = 80


def pair_order_case(rng, width, kaons, orders, jitter):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    stimulus.channels = SUSTAINED_CHANNELS
    window = 13
    start = 4
    steps = width // model.OCTANTS
    origin_time = rng.randrange(65536)
    for kaon in range(kaons):
        time = origin_time + UNIT * steps * kaon + jitter(kaon)
        for pair, rank in enumerate(orders(kaon)):
            for octant in (2 * pair, 2 * pair + 1):
                for step in range(steps):
                    stimulus.add_hit(start + steps * kaon + step, octant, time + rank)
        stimulus.add_track(start + steps * kaon + 10, time + 2, rng.getrandbits(13))
    cycles = stimulus.last_activity() + 20
    config = [window, 64, 16, cycles]
    notes = {"kaons": kaons}

    def check(expected, counts, nominal):
        check_contract(stimulus, notes, nominal)
        require(counts == [0, 0, 0, 0], "counters %s" % counts)
        sizes = [(entry[2] >> 16) & 0x3F for entry in expected]
        require(sizes == [width] * kaons, "%d candidates, sizes %s" % (len(sizes), sorted(set(sizes))))
        notes["queue"] = nominal["deepest_queue"]

    return config, cal, stimulus, check, notes


def pair_order_kaons(count, width, seed):
    """Kaons of width hits in a random pair order, as (cycle, octant, time)."""
    rng = random.Random(seed)
    steps = width // model.OCTANTS
    hits = []
    for kaon in range(count):
        time = UNIT * steps * kaon + rng.randint(0, 16)
        for pair, rank in enumerate(rng.choice(PAIR_ORDERS)):
            hits += [(steps * kaon + step, octant, time + rank)
                     for octant in (2 * pair, 2 * pair + 1) for step in range(steps)]
    return hits


def build_lex24_w48(rng):
    """The 24 orders of the four pairs in turn, kaon j taking order j mod 24."""
    return pair_order_case(rng, 48, PAIR_KAONS["lex24_w48"], lambda kaon: PAIR_ORDERS[kaon % 24],
                           lambda kaon: 0)


def build_pair_order_w48(rng):
    """A random order of the pairs for every kaon, and a random start of its
    times within 20 units."""
    return pair_order_case(rng, 48, PAIR_KAONS["pair_order_w48"], lambda kaon: rng.choice(PAIR_ORDERS),
                           lambda kaon: rng.randint(0, 20))


# REVIEW OF THE EARLIER JUDGE
# Each scenario lists (cycle, octant, time) at the pins, relative to its own
# first cycle and time. The requirement is what the statement of work asks
# of the scenario: the number of candidates and, where it is fixed, their
# hit count.

def kaon_behind_train(train):
    hits = [(0, octant, 0) for octant in (0, 1, 2, 7)] + [(0, 3, 1)]
    return hits + [(cycle, 7, 0) for cycle in range(1, train)]


def kaon_behind_rising_train():
    hits = [(0, octant, 0) for octant in (0, 1, 2)] + [(0, 3, 12)]
    return hits + [(cycle, 7, cycle) for cycle in range(12)]


def kaon_behind_later_train(train):
    hits = [(0, octant, 0) for octant in (0, 1, 2)] + [(0, 3, 2)]
    return hits + [(cycle, 7, 1) for cycle in range(train)]


def kaon_split_by_train():
    hits = [(0, octant, 0) for octant in (0, 1, 2, 3, 7)]
    hits += [(cycle, 7, 0) for cycle in range(1, 12)]
    return hits + [(1, octant, 1) for octant in (0, 1, 4, 5, 6)]


def window_over_three_batches():
    hits = [(cycle, octant, 4 * cycle) for cycle in range(3) for octant in range(model.OCTANTS)]
    hits += [(3, 0, 12), (3, 1, 12)]
    return hits + [(4, octant, 16) for octant in range(2, 8)]


def equal_times_across_batches():
    hits = [(0, 0, 0), (0, 2, 5), (0, 3, 10), (0, 4, 15)]
    return hits + [(cycle, 1, 0) for cycle in range(12)]


def noise_before_kaon():
    hits = [(0, 7, -10)] + [(0, octant, time) for octant, time in enumerate([0, 2, 4, 6, 8, 10, 13])]
    return hits + [(1, 7, 15), (3, 5, 100)]


# Every octant sends a hit in every cycle. The period of twelve cycles holds
# twelve candidates, one a cycle on average.
FULL_RATE_PATTERNS = {
    "A": [0, 1, 2, 3, 4, 50, 52, 54],
    "B": [0, 1, 30, 31, 32, 33, 34, 35],
    "N": [0, 1, 2, 3, 4, 25, 35, 42],
    "Q": [0, 7, 14, 21, 28, 35, 42, 49],
}
FULL_RATE_PERIOD = "ABABNNNNNNQQ"
FULL_RATE_PERIODS = 12
# At least 40 periods, so that a hold that is never made up fills the
# octant queues and shows as hits dropped as full.
SUSTAINED_PERIODS = 40


def full_rate(periods=FULL_RATE_PERIODS):
    hits = []
    for period in range(periods):
        for step, pattern in enumerate(FULL_RATE_PERIOD):
            cycle = len(FULL_RATE_PERIOD) * period + step
            hits += [(cycle, octant, UNIT * cycle + time)
                     for octant, time in enumerate(FULL_RATE_PATTERNS[pattern])]
    return hits


def big_kaons(count, width=model.W):
    """Kaons of W hits, W / 8 on every octant, one every W / 8 cycles."""
    steps = width // model.OCTANTS
    hits = []
    for kaon in range(count):
        hits += [(steps * kaon + step, octant, steps * UNIT * kaon + 2 * octant + step)
                 for octant in range(model.OCTANTS) for step in range(steps)]
    return hits


def kaons_after_silence(silence, count):
    """A kaon of W hits, a silence, then kaons of W hits at eight hits a
    cycle. Every octant's train takes as its base the first kaon's latest
    time, which its own times pass by 512 cycles after about 360 cycles."""
    start = model.W // model.OCTANTS + silence
    return big_kaons(1) + [(start + cycle, octant, UNIT * start + time)
                           for cycle, octant, time in big_kaons(count)]


def isolated_kaons(count, gap):
    """Kaons of five hits, each alone, so that every one completes by age.
    Five and the history's 56 entries have no common factor, so the seeds
    of 56 kaons fall in every entry once. With a gap of 100 cycles a seed
    that fails to age is completed only by the next kaon, too late for its
    output slot."""
    hits = []
    for kaon in range(count):
        hits += [(gap * kaon, octant, UNIT * gap * kaon + octant) for octant in range(5)]
    return hits


def window_edge(spread):
    hits = [(0, octant, time) for octant, time in enumerate([0, 2, 4, 6, spread])]
    return hits + [(2, 5, 100)]


def window_before_later_hit():
    """The first three hits of octant 3 wait behind an earlier lone hit of
    octant 2 and leave with it, while a fourth hit of octant 3 still waits.
    That hit has the time of a window of W hits that all arrived before it,
    so it leaves behind them and the window is cut without it."""
    hits = [(1, 3, 70), (2, 3, 71), (3, 3, 72), (5, 2, 69)]
    window = [(cycle, octant, 100) for cycle in range(6, 11) for octant in (0, 1, 2, 4, 5, 6, 7)]
    return hits + window[:model.W] + [(11, 3, 100)]


# The window register is written out of range and stores 20.
REVIEW_WINDOW_WRITE = 31
REVIEW_WINDOW = 20

REVIEW_SILENCE = 150
LONG_TRAIN_KAONS = 110

# name, hits, candidates and hit count that the requirement asks for, and
# the bench case that holds the scenario.
REVIEW_SCENARIOS = [
    ("J1 kaon behind a train of 8", kaon_behind_train(8), (1, 12), "review"),
    ("J1 kaon behind a train of 12", kaon_behind_train(12), (1, 16), "review"),
    ("J1 kaon behind a rising train", kaon_behind_rising_train(), (1, 16), "review"),
    ("J1 kaon behind a train of 10", kaon_behind_train(10), (1, 14), "judge"),
    ("J1 kaon behind a train of 14", kaon_behind_train(14), (1, 18), "judge"),
    ("J1 kaon split by a train", kaon_split_by_train(), (1, 21), "judge"),
    ("J2 window of 32 hits over three batches", window_over_three_batches(), (1, 32), "judge"),
    ("J3 equal times across batches", equal_times_across_batches(), (1, 16), "review"),
    ("J4 noise hit before a kaon", noise_before_kaon(), (1, None), "review"),
    ("J5 eight hits a cycle", full_rate(), None, "review"),
    ("J5 eight hits a cycle, sustained", full_rate(SUSTAINED_PERIODS), None, "full_rate"),
    ("J7 kaons of 32 hits at eight hits a cycle", big_kaons(SUSTAINED_PERIODS), (SUSTAINED_PERIODS, 32),
     "full_rate"),
    ("J8 kaon whose fifth octant follows 32 hits", kaon_behind_later_train(29), (0, None), "judge"),
    ("J8 kaon whose fifth octant is the 32nd hit", kaon_behind_later_train(28), (1, 32), "judge"),
    ("isolated kaons, a seed in every entry", isolated_kaons(model.history_depth(model.W), 100),
     (model.history_depth(model.W), 5), "judge"),
    ("J6 spread of exactly w", window_edge(REVIEW_WINDOW), (1, 5), "review"),
    ("J6 spread of w + 1", window_edge(REVIEW_WINDOW + 1), (0, None), "review"),
    ("J7 kaons of 32 hits in random pair order", pair_order_kaons(PAIR_ORDER_KAONS, 32, 7),
     (PAIR_ORDER_KAONS, 32), "full_rate"),
    ("J7 a kaon, a silence and trains of 440 cycles", kaons_after_silence(REVIEW_SILENCE, LONG_TRAIN_KAONS),
     (LONG_TRAIN_KAONS + 1, 32), "full_rate"),
    ("J5 eight hits a cycle, sustained, W = 16", full_rate(SUSTAINED_PERIODS), None, "full_rate_w16"),
    ("J7 kaons of 16 hits at eight hits a cycle, W = 16", big_kaons(SUSTAINED_PERIODS, 16),
     (SUSTAINED_PERIODS, 16), "full_rate_w16"),
    ("window of W hits before a later hit of its time", window_before_later_hit(), (1, model.W), "review"),
]


def place_scenario(stimulus, hits, start, origin_time):
    for cycle, octant, time in hits:
        stimulus.add_hit(start + cycle, octant, origin_time + UNIT * (start - 4) + time)
    return stimulus.last_activity()


def review_stimulus(rng, scenarios):
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    stimulus.channels = SUSTAINED_CHANNELS
    origin_time = rng.randrange(65536)
    spans = []
    start = 4
    for name, hits, _, _ in scenarios:
        last = place_scenario(stimulus, hits, start, origin_time)
        spans.append((name, start, last))
        start = last + REVIEW_SILENCE
    return cal, stimulus, spans, start


def scenario_candidates(nominal, first, last):
    return [candidate for candidate in nominal["candidates"] if first <= candidate.first <= last]


def scenario_case(case, rng):
    scenarios = [scenario for scenario in REVIEW_SCENARIOS if scenario[3] == case]
    cal, stimulus, spans, cycles = review_stimulus(rng, scenarios)
    config = [REVIEW_WINDOW_WRITE, 64, 16, cycles]
    notes = {}

    def check(expected, counts, nominal):
        require(counts == [0, 0, 0, 0], "counters %s" % counts)
        for name, first, last in spans:
            alone = scenario_outcome(name)
            together = scenario_candidates(nominal, first, last)
            require([candidate.count for candidate in together] == [candidate.count for candidate in alone],
                    "%s: %d candidates in the case, %d alone" % (name, len(together), len(alone)))
            notes[name] = "%d candidates" % len(together)

    return config, cal, stimulus, check, notes


def build_review(rng):
    return scenario_case("review", rng)


def build_judge(rng):
    return scenario_case("judge", rng)


def build_full_rate(rng):
    return scenario_case("full_rate", rng)


# CASES AT W = 16
# The design is built at the width of these cases by make bench_w16 and
# make bench_w48.
CASE_WIDTH = {"full_rate_w16": 16, "twelve_w16": 16, "lex24_w48": 48, "pair_order_w48": 48}
TWELVE_SIZES = [6, 5, 5, 9, 5, 10, 11, 6, 10, 9, 11, 9]
TWELVE_CYCLES = 600


def build_full_rate_w16(rng):
    return scenario_case("full_rate_w16", rng)


def build_twelve_w16(rng):
    """Twelve kaons in every twelve cycles at eight hits a cycle.

    The hits fill the lanes in order, so a kaon may start in any lane and
    run into the next cycle, and every hit is later than every hit of the
    cycle before. A kaon of 9 to 11 hits repeats an octant in the next
    cycle. Every third kaon gets a track 12 cycles after its first hit.
    """
    cal = random_cal(rng)
    stimulus = Stimulus(rng, cal)
    stimulus.channels = SUSTAINED_CHANNELS
    window = 13
    start = 4
    origin_time = rng.randrange(65536)
    slot = 0
    number = 0
    while True:
        size = TWELVE_SIZES[number % len(TWELVE_SIZES)]
        if slot + size > model.OCTANTS * TWELVE_CYCLES:
            break
        time = origin_time + slot * UNIT // model.OCTANTS
        offsets = sorted(rng.sample(range(window), size))
        offsets[0] = 0
        for position, offset in enumerate(offsets):
            cycle, octant = divmod(slot + position, model.OCTANTS)
            stimulus.add_hit(start + cycle, octant, time + offset)
        if number % 3 == 0:
            mean = time + sum(offsets) // size
            stimulus.add_track(start + slot // model.OCTANTS + 12, mean + rng.randint(-8, 8), rng.getrandbits(13))
        slot += size
        number += 1
    cycles = stimulus.last_activity() + 20
    config = [window, 64, 16, cycles]
    notes = {"kaons": number}

    def check(expected, counts, nominal):
        check_contract(stimulus, notes, nominal)
        require(len(nominal["hits"]) == model.OCTANTS * TWELVE_CYCLES, "%d hits" % len(nominal["hits"]))
        require(counts == [0, 0, 0, 0], "counters %s" % counts)
        require(len(expected) == number, "%d candidates for %d kaons" % (len(expected), number))
        require(all(len(candidate.members) == TWELVE_SIZES[position % len(TWELVE_SIZES)]
                    for position, candidate in enumerate(nominal["candidates"])), "a kaon is split")

    return config, cal, stimulus, check, notes


def run_alone(name):
    """Nominal model run of one scenario on its own, without timing variants."""
    scenario = [entry for entry in REVIEW_SCENARIOS if entry[0] == name]
    require(len(scenario) == 1, "no review scenario named %s" % name)
    cal, stimulus, _, cycles = review_stimulus(random.Random(1), scenario)
    return model.simulate([REVIEW_WINDOW_WRITE, 64, 16, cycles], cal, stimulus.words(cycles),
                          width=CASE_WIDTH.get(scenario[0][3], model.W))


def scenario_outcome(name):
    return run_alone(name)["candidates"]


def release_delays(name):
    delays = {}
    for hit in run_alone(name)["hits"]:
        require(hit.release is not None, "%s: a hit never reaches the clusterer" % name)
        delays.setdefault(hit.arrival, []).append(hit.release - hit.arrival)
    return [max(delays[cycle]) for cycle in sorted(delays)]


def check_requirements():
    """Judge every review scenario by the statement of work, and list the misses."""
    misses = []
    for name, _, wanted, case in REVIEW_SCENARIOS:
        place = " (case %s)" % case
        try:
            if wanted is None:
                # At eight hits a cycle a hold is never made up, so the delay
                # from the pins to the history must not grow.
                delays = release_delays(name)
                period = len(FULL_RATE_PERIOD)
                first, last = max(delays[:period]), max(delays[-period:])
                result = "delay to the history %d cycles in the first period, %d in the last" % (first, last)
                met = last <= first
            else:
                candidates = scenario_outcome(name)
                counts = [candidate.count for candidate in candidates]
                if len(counts) > 3 and len(set(counts)) == 1:
                    sizes = "%d each" % counts[0]
                else:
                    sizes = ", ".join(str(count) for count in counts)
                result = "%d candidate%s%s" % (len(candidates), "" if len(candidates) == 1 else "s",
                                               " of %s hits" % sizes if sizes else "")
                met = len(candidates) == wanted[0] and (
                    wanted[1] is None or all(candidate.count == wanted[1] for candidate in candidates))
                if not met:
                    result += "; the requirement gives %d candidate%s" % (wanted[0], "" if wanted[0] == 1 else "s")
                    if wanted[1] is not None:
                        result += " of %d hits" % wanted[1]
        except (CaseError, model.ModelError) as error:
            result = "cannot run: %s" % error
            met = False
        print("%-45s %s  %s%s" % (name, "PASS" if met else "MISS", result, place))
        if not met:
            misses.append(name)
    print("requirements: %d of %d scenarios missed%s" % (
        len(misses), len(REVIEW_SCENARIOS), (": " + "; ".join(misses)) if misses else ""))
    return 1 if misses else 0


CASES = {
    "workload": (build_workload, 11),
    "random1": (build_random1, 21),
    "random2": (build_random2, 22),
    "split": (build_split, 31),
    "order": (build_order, 41),
    "burst": (build_burst, 51),
    "gaps": (build_gaps, 61),
    "dense": (build_dense, 71),
    "kaons": (build_kaons, 81),
    "review": (build_review, 91),
    "judge": (build_judge, 101),
    "full_rate": (build_full_rate, 111),
    "out_of_step": (build_out_of_step, 124),
    "full_rate_w16": (build_full_rate_w16, 121),
    "twelve_w16": (build_twelve_w16, 131),
    "lex24_w48": (build_lex24_w48, 141),
    "pair_order_w48": (build_pair_order_w48, 151),
}


def generate(name, directory, quiet=False):
    builder, seed = CASES[name]
    rng = random.Random(seed)
    config, cal, stimulus, check, notes = builder(rng)
    stim = stimulus.words(config[3])
    expected, counts, nominal = model.write_case(directory, config, cal, stim, CASE_WIDTH.get(name, model.W))
    require(None not in counts, "%s: counters %s not predicted exactly" % (name, counts))
    check(expected, counts, nominal)
    check_trailing(kept_logs(stimulus, nominal), notes)
    if not quiet:
        hits = len(nominal["hits"])
        spares = [entry[1] - entry[0] - model.OUTPUT_LATENCY for entry in expected]
        print("%-9s %5d cycles %6d hits %5d tracks %5d candidates  k1-3 %3d  counts %s  queue %d  "
              "write margin %d  %s" % (
                  name, config[3], hits, len(nominal["tracks"]), len(expected), sum(1 for k in spares if k),
                  counts, nominal["deepest_queue"], nominal["write_margin"],
                  ", ".join("%s %s" % item for item in notes.items())))


def main(arguments):
    names = [argument for argument in arguments if not argument.startswith("--")]
    for name in names:
        if name not in CASES:
            print("unknown case %s" % name, file=sys.stderr)
            return 2
    names = names or list(CASES)

    if "--requirements" in arguments:
        return check_requirements()

    if "--check" in arguments:
        status = 0
        scratch = tempfile.mkdtemp(prefix="btag-cases-")
        try:
            for name in names:
                directory = os.path.join(scratch, name)
                try:
                    generate(name, directory, quiet=True)
                except (CaseError, model.ModelError) as error:
                    print("%s: FAIL %s" % (name, error))
                    status = 1
                    continue
                differing = []
                for file_name in FILES:
                    committed = os.path.join(HERE, name, file_name)
                    if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(directory, file_name),
                                                                        shallow=False):
                        differing.append(file_name)
                if differing:
                    print("%s: FAIL %s differ from the generator" % (name, " ".join(differing)))
                    status = 1
                else:
                    print("%s: PASS" % name)
        finally:
            shutil.rmtree(scratch)
        return status

    for name in names:
        try:
            generate(name, os.path.join(HERE, name))
        except (CaseError, model.ModelError) as error:
            print("%s: %s" % (name, error), file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
