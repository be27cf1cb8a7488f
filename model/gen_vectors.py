#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py
# Writes testbench vector cases from the model
# ----------------------------------------------------------------------------

import argparse
import random
import statistics
from pathlib import Path

import tad_model
import tad_tables
from tad_model import Descriptor, NarokTad

DEFAULT_OUTPUT = Path(__file__).resolve().parents[1] / "tests" / "cases"

# ----------------------------------------------------------------------------
# File format
# ----------------------------------------------------------------------------

def pack_descriptor(descriptor):
    return (
        descriptor.src_addr << 174
        | descriptor.dst_addr << 46
        | descriptor.src_port << 30
        | descriptor.dst_port << 14
        | descriptor.length
    )


def unpack_descriptor(value):
    return Descriptor(
        src_addr=value >> 174 & (2**128 - 1),
        dst_addr=value >> 46 & (2**128 - 1),
        src_port=value >> 30 & 0xFFFF,
        dst_port=value >> 14 & 0xFFFF,
        length=value & 0x3FFF,
    )


def write_case(directory, name, writes, descriptors, verdicts, windows_closed):
    directory.mkdir(parents=True, exist_ok=True)
    files = {
        "cfg": [f"{address:03x}{data:08x}" for address, data in writes],
        "desc": [f"{pack_descriptor(descriptor):076x}" for descriptor in descriptors],
        "verdict": [f"{verdict.encoded():04x}" for verdict in verdicts],
        "count": [f"{len(writes):08x}", f"{len(descriptors):08x}", f"{windows_closed:08x}"],
    }
    sizes = 0
    for kind, lines in files.items():
        path = directory / f"{name}.{kind}.hex"
        path.write_text("".join(line + "\n" for line in lines))
        sizes += path.stat().st_size
    return sizes


def read_case(directory, name):
    def lines(kind):
        return (directory / f"{name}.{kind}.hex").read_text().split()

    writes = [(int(line[:3], 16), int(line[3:], 16)) for line in lines("cfg")]
    descriptors = [unpack_descriptor(int(line, 16)) for line in lines("desc")]
    verdicts = [int(line, 16) for line in lines("verdict")]
    counts = [int(line, 16) for line in lines("count")]
    return writes, descriptors, verdicts, counts


def check_case(directory, name, segments):
    writes, descriptors, expected, counts = read_case(directory, name)
    model = NarokTad(segments)
    for address, data in writes:
        assert model.write(address, data), f"{name}: write {address:03x} refused"
    verdicts = [model.descriptor(descriptor).encoded() for descriptor in descriptors]
    assert counts == [len(writes), len(descriptors), model.windows_closed], f"{name}: counts differ"
    assert verdicts == expected, f"{name}: verdicts differ"


# ----------------------------------------------------------------------------
# Keys by hash value
# ----------------------------------------------------------------------------

class KeyPool:
    def __init__(self, seeds, generator, per_value=6):
        self.generator = generator
        self.groups = self.search(
            tad_model.GROUPS,
            per_value,
            lambda: (generator.getrandbits(128), generator.getrandbits(16)),
            lambda key: tad_model.mix(tad_model.fold_group(seeds[tad_model.SEED_GROUP], *key)) & 0x3F,
        )
        src_addr_keys = self.search(
            tad_model.BINS,
            per_value,
            lambda: generator.getrandbits(128),
            lambda key: tad_model.mix(tad_model.fold_src_addr(seeds[tad_model.SEED_SRC_ADDR], key)) & 0xF,
        )
        src_port_keys = self.search(
            tad_model.BINS,
            per_value,
            lambda: generator.getrandbits(16),
            lambda key: tad_model.mix(tad_model.fold_src_port(seeds[tad_model.SEED_SRC_PORT], key)) & 0xF,
        )

        # Lengths have only a few dozen classes, so take every one
        length_keys = [[] for _ in range(tad_model.BINS)]
        for length in range(2**14):
            bin_index = tad_model.mix(tad_model.fold_length(seeds[tad_model.SEED_LENGTH], length)) & 0xF
            length_keys[bin_index].append(length)

        self.bins = (src_addr_keys, src_port_keys, length_keys)
        self.lane_bins = tuple(
            tuple(index for index, keys in enumerate(lane) if keys) for lane in self.bins
        )

    def search(self, values, per_value, draw, hash_function):
        keys = [[] for _ in range(values)]
        while min(len(entry) for entry in keys) < per_value:
            key = draw()
            entry = keys[hash_function(key)]
            if len(entry) < per_value:
                entry.append(key)
        return keys

    def descriptor(self, group, bins):
        dst_addr, dst_port = self.generator.choice(self.groups[group])
        return Descriptor(
            src_addr=self.generator.choice(self.bins[0][bins[0]]),
            dst_addr=dst_addr,
            src_port=self.generator.choice(self.bins[1][bins[1]]),
            dst_port=dst_port,
            length=self.generator.choice(self.bins[2][bins[2]]),
        )

    def random_bin(self, lane):
        return self.generator.choice(self.lane_bins[lane])


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def baseline_write(lane, group, baseline, band):
    data = lane << 26 | group << 20 | baseline << 10 | band
    return (tad_model.BASELINE, data)


def entropy_levels(writes, descriptors, segments):
    # Entropy of each lane and group as each descriptor sees it, in Q4.6
    model = NarokTad(segments)
    for address, data in writes:
        model.write(address, data)

    levels = {}
    for descriptor in descriptors:
        verdict = model.descriptor(descriptor)
        for lane, result in enumerate(verdict.lanes):
            level = (result.product_log - result.sum) / (4 * result.count)
            levels.setdefault((lane, verdict.group), []).append(level)
    return levels


def calibrated_writes(levels, groups, generator, alarm_share):
    # Baseline at the median level and a band that about alarm_share of
    # the descriptors fall outside
    writes = []
    for lane in range(tad_model.LANES):
        for group in groups:
            samples = levels.get((lane, group))
            if not samples:
                continue
            baseline = min(round(statistics.median(samples)), tad_model.LEVEL_MASK)
            deviations = sorted(abs(level - baseline) for level in samples)
            share = min(max(generator.gauss(alarm_share, 0.15), 0.05), 0.95)
            band = int(deviations[int((1 - share) * (len(deviations) - 1))])
            writes.append(baseline_write(lane, group, baseline, min(band, tad_model.LEVEL_MASK)))
    return writes


def model_seeds(writes):
    seeds = dict(tad_model.SEED_RESET)
    for address, data in writes:
        if address in seeds:
            seeds[address] = data
    return seeds


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def mixed_case(segments):
    generator = random.Random(0x4D495845)
    writes = [
        (tad_model.WINDOW, 24),
        (tad_model.LANE_ENABLE, 0x7),
        (tad_model.SEED_GROUP, 0x5BD1E995),
    ]
    pool = KeyPool(model_seeds(writes), generator)

    # Hot groups, and per lane and group a few hot bins of varying weight
    hot_groups = generator.sample(range(tad_model.GROUPS), 6)
    profiles = {}
    for lane in range(tad_model.LANES):
        for group in range(tad_model.GROUPS):
            hot_count = generator.choice((1, 2, 4, 16))
            hot = generator.sample(pool.lane_bins[lane], min(hot_count, len(pool.lane_bins[lane])))
            profiles[(lane, group)] = (hot, generator.choice((0.6, 0.8, 0.95)))

    descriptors = []
    for _ in range(3000):
        if generator.random() < 0.6:
            group = generator.choice(hot_groups)
        else:
            group = generator.randrange(tad_model.GROUPS)
        bins = []
        for lane in range(tad_model.LANES):
            hot, weight = profiles[(lane, group)]
            if generator.random() < weight:
                bins.append(generator.choice(hot))
            else:
                bins.append(pool.random_bin(lane))
        descriptors.append(pool.descriptor(group, bins))

    # Groups 0 to 47 get a baseline in every lane, the rest keep zero
    levels = entropy_levels(writes, descriptors, segments)
    writes += calibrated_writes(levels, range(48), generator, 0.3)
    return writes, descriptors


def hazard_case(segments):
    generator = random.Random(0x48415A41)
    window = 16
    writes = [
        (tad_model.WINDOW, window),
        (tad_model.LANE_ENABLE, 0x7),
        (tad_model.SEED_SRC_ADDR, 0x1B873593),
        (tad_model.SEED_LENGTH, 0xCC9E2D51),
    ]
    pool = KeyPool(model_seeds(writes), generator)
    shadow = NarokTad(segments)
    for address, data in writes:
        shadow.write(address, data)

    descriptors = []

    def emit(group, bins):
        descriptor = pool.descriptor(group, bins)
        descriptors.append(descriptor)
        verdict = shadow.descriptor(descriptor)
        assert verdict.group == group and verdict.lanes[0].bin == bins[0]
        return verdict

    def random_bins():
        return [pool.random_bin(lane) for lane in range(tad_model.LANES)]

    def related_bin(lane, bin_index):
        # Same counter, same word, same macro, or the other macro
        available = pool.lane_bins[lane]
        relation = generator.randrange(4)
        if relation == 0:
            candidates = [bin_index]
        elif relation == 1:
            candidates = [other for other in available if other >> 2 == bin_index >> 2 and other != bin_index]
        elif relation == 2:
            candidates = [other for other in available if other >> 3 == bin_index >> 3 and other >> 2 != bin_index >> 2]
        else:
            candidates = [other for other in available if other >> 3 != bin_index >> 3]
        return generator.choice(candidates or [bin_index])

    def filler(excluded):
        group = generator.choice([other for other in range(tad_model.GROUPS) if other != excluded])
        emit(group, random_bins())

    def pair(group, distance):
        first = random_bins()
        emit(group, first)
        for _ in range(distance - 1):
            filler(group)
        emit(group, [related_bin(lane, first[lane]) for lane in range(tad_model.LANES)])

    def close_burst(group, distance):
        # Bring the group to one short of the window, then close it and
        # follow with younger descriptors of that group and the same bins
        while shadow.lanes[0].read_state(group)[0] < window - 1:
            if generator.random() < 0.3:
                filler(group)
            emit(group, random_bins())
        closing = random_bins()
        assert emit(group, closing).close
        second = random_bins()
        for position in range(1, 9):
            if position == distance or generator.random() < 0.4:
                choice = closing if generator.random() < 0.6 else second
                emit(group, [related_bin(lane, choice[lane]) if generator.random() < 0.3 else choice[lane]
                             for lane in range(tad_model.LANES)])
            else:
                filler(group)

    # A few groups carry the hazards, so windows close often
    hazard_groups = generator.sample(range(tad_model.GROUPS), 8)
    step = 0
    while len(descriptors) < 1500:
        group = generator.choice(hazard_groups)
        distance = step % 8 + 1
        if step % 3 == 2:
            close_burst(group, distance)
        else:
            pair(group, distance)
        step += 1

    levels = entropy_levels(writes, descriptors, segments)
    writes += calibrated_writes(levels, range(tad_model.GROUPS), generator, 0.5)
    return writes, descriptors


def saturate_case(segments):
    generator = random.Random(0x53415455)
    writes = [
        (tad_model.WINDOW, 0xFFFF),
        (tad_model.LANE_ENABLE, 0x7),
        (tad_model.SEED_SRC_PORT, 0x2545F491),
    ]
    pool = KeyPool(model_seeds(writes), generator)
    hot_group = generator.randrange(tad_model.GROUPS)
    hot_bins = [generator.choice(pool.lane_bins[lane]) for lane in range(tad_model.LANES)]
    side_bins = [generator.sample(pool.lane_bins[lane], 3) for lane in range(tad_model.LANES)]

    # The hot bins alternate between phases alone and phases shared with
    # three others, so the entropy rises and falls across the baseline
    descriptors = []
    for index in range(11000):
        if generator.random() < 0.05:
            group = generator.choice([other for other in range(tad_model.GROUPS) if other != hot_group])
            descriptors.append(pool.descriptor(group, [pool.random_bin(lane) for lane in range(tad_model.LANES)]))
            continue
        hot_share = 1.0 if index // 1500 % 2 == 0 else 0.55
        bins = []
        for lane in range(tad_model.LANES):
            if generator.random() < hot_share:
                bins.append(hot_bins[lane])
            else:
                bins.append(generator.choice(side_bins[lane]))
        descriptors.append(pool.descriptor(hot_group, bins))

    levels = entropy_levels(writes, descriptors, segments)
    writes += calibrated_writes(levels, [hot_group], generator, 0.5)
    return writes, descriptors


CASES = {
    "mixed": mixed_case,
    "hazard": hazard_case,
    "saturate": saturate_case,
}

# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------

def hazard_distances(verdicts, limit=8):
    # Distance from each descriptor back to the youngest one of the same
    # group, the same count word and the same counter, per lane
    table = {kind: [0] * (limit + 1) for kind in ("group", "word", "counter")}
    last = {}
    for index, verdict in enumerate(verdicts):
        keys = [("group", verdict.group)]
        for lane, result in enumerate(verdict.lanes):
            keys.append(("word", lane, verdict.group, result.bin >> 2))
            keys.append(("counter", lane, verdict.group, result.bin))
        for key in keys:
            if key in last and index - last[key] <= limit:
                table[key[0]][index - last[key]] += 1
            last[key] = index

    # Younger descriptors of a closed group that repeat a bin of the closing
    # descriptor or of an earlier younger one
    repeats = [0] * (limit + 1)
    for index, verdict in enumerate(verdicts):
        if not verdict.close:
            continue
        seen = [{result.bin} for result in verdict.lanes]
        for distance in range(1, limit + 1):
            if index + distance >= len(verdicts):
                break
            younger = verdicts[index + distance]
            if younger.group != verdict.group:
                continue
            if any(result.bin in seen[lane] for lane, result in enumerate(younger.lanes)):
                repeats[distance] += 1
            for lane, result in enumerate(younger.lanes):
                seen[lane].add(result.bin)
    table["close repeat"] = repeats
    return table


def summarize(name, writes, verdicts, size):
    closes = sum(verdict.close for verdict in verdicts)
    lane_alarms = [sum(verdict.alarm >> lane & 1 for verdict in verdicts) for lane in range(tad_model.LANES)]
    any_alarm = sum(verdict.alarm != 0 for verdict in verdicts)
    largest = max(result.count_old for verdict in verdicts for result in verdict.lanes)
    print(
        f"{name:<9} writes {len(writes):4}  descriptors {len(verdicts):6}  windows {closes:4}  "
        f"alarms {lane_alarms[0]:5} {lane_alarms[1]:5} {lane_alarms[2]:5}  any {any_alarm:5}  "
        f"largest count {largest:5}  {size / 1024:6.1f} KiB"
    )


def write_trace(path, verdicts):
    with open(path, "w") as trace:
        for index, verdict in enumerate(verdicts):
            fields = [f"{index:6}", f"g{verdict.group:02}", f"a{verdict.alarm}", "close" if verdict.close else "-"]
            for result in verdict.lanes:
                fields.append(
                    f"| b{result.bin:02} n{result.count_old} i{result.increment} N{result.count} "
                    f"S{result.sum} L{result.log2_count} T{result.deviation} B{result.product_band}"
                )
            trace.write(" ".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the vector cases into tests/cases")
    parser.add_argument("--segments", type=int, default=tad_tables.DEFAULT_SEGMENTS, choices=tad_tables.SEGMENT_CHOICES)
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--trace", type=Path, help="also write a per-descriptor trace of each case here")
    parser.add_argument("--check", action="store_true", help="only rerun the model on the files in --output")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    if arguments.check:
        for name in arguments.cases:
            check_case(arguments.output, name, arguments.segments)
            print(f"{name}: verdicts and counts match the model")
        return

    total = 0
    for name in arguments.cases:
        writes, descriptors = CASES[name](arguments.segments)
        model = NarokTad(arguments.segments)
        for address, data in writes:
            assert model.write(address, data)
        verdicts = [model.descriptor(descriptor) for descriptor in descriptors]

        size = write_case(arguments.output, name, writes, descriptors, verdicts, model.windows_closed)
        check_case(arguments.output, name, arguments.segments)
        summarize(name, writes, verdicts, size)
        total += size

        if name == "hazard":
            for kind, counts in hazard_distances(verdicts).items():
                print(f"          {kind:<13} at distance 1..8: {' '.join(f'{count:4}' for count in counts[1:])}")
        if arguments.trace:
            arguments.trace.mkdir(parents=True, exist_ok=True)
            write_trace(arguments.trace / f"{name}.trace", verdicts)

    print(f"total {total / 1024:.1f} KiB")


if __name__ == "__main__":
    main()
