# ----------------------------------------------------------------------------
# tad_model.py
# Bit-exact transaction model of Narok-TAD
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from tad_tables import DEFAULT_SEGMENTS, check_segments, increment, leading_one, log2_fixed

MASK32 = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

STATUS = 0x000
WINDOW = 0x004
LANE_ENABLE = 0x008
IRQ_ENABLE = 0x00C
EVENT_STATUS = 0x010
IRQ_STATUS = 0x014
SEED_GROUP = 0x020
SEED_SRC_ADDR = 0x024
SEED_SRC_PORT = 0x028
SEED_LENGTH = 0x02C
BASELINE = 0x030
REPORT_CAPTURE = 0x040
REPORT_GROUP_N = 0x044
REPORT_S0 = 0x048
REPORT_S1 = 0x04C
REPORT_S2 = 0x050
REPORT_SEQ = 0x054

SEED_RESET = {
    SEED_GROUP: 0x9E3779B9,
    SEED_SRC_ADDR: 0x85EBCA6B,
    SEED_SRC_PORT: 0xC2B2AE35,
    SEED_LENGTH: 0x27D4EB2F,
}

WINDOW_RESET = 0xFFFF
WINDOW_MINIMUM = 16

LANES = 3
GROUPS = 64
BINS = 16

COUNT_MAX = 0xFFFF
SUM_MAX = 2**28 - 1
LEVEL_MASK = 0x3FF

# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)


def rotate_left(value, amount):
    value &= MASK32
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def substitute(value):
    result = 0
    for nibble in range(8):
        result |= SBOX[(value >> (4 * nibble)) & 0xF] << (4 * nibble)
    return result


def permute(value):
    result = (value >> 31 & 1) << 31
    for bit in range(31):
        result |= ((value >> bit) & 1) << ((8 * bit) % 31)
    return result


def hash_round(value):
    return permute(substitute(value))


def mix(value):
    for _ in range(3):
        value = hash_round(value)
    return value


def words32(value, count):
    return [(value >> (32 * index)) & MASK32 for index in range(count)]


def length_class(length):
    position = leading_one(length) if length > 1 else 0
    upper = (length >> (position - 1)) & 1 if position >= 1 else 0
    lower = (length >> (position - 2)) & 1 if position >= 2 else 0
    return (position & 0xF) << 2 | upper << 1 | lower


def fold_group(seed, dst_addr, dst_port):
    folded = seed
    for index, word in enumerate(words32(dst_addr, 4)):
        folded ^= rotate_left(word, 7 * index)
    return folded ^ rotate_left(dst_port & 0xFFFF, 28)


def fold_src_addr(seed, src_addr):
    folded = seed
    for index, word in enumerate(words32(src_addr, 4)):
        folded ^= rotate_left(word, 7 * index)
    return folded


def fold_src_port(seed, src_port):
    port = src_port & 0xFFFF
    return seed ^ (port << 16 | port)


def fold_length(seed, length):
    return seed ^ length_class(length)


@dataclass(frozen=True)
class Descriptor:
    src_addr: int
    dst_addr: int
    src_port: int
    dst_port: int
    length: int


def hash_descriptor(descriptor, seeds):
    group = mix(fold_group(seeds[SEED_GROUP], descriptor.dst_addr, descriptor.dst_port)) & 0x3F
    bins = (
        mix(fold_src_addr(seeds[SEED_SRC_ADDR], descriptor.src_addr)) & 0xF,
        mix(fold_src_port(seeds[SEED_SRC_PORT], descriptor.src_port)) & 0xF,
        mix(fold_length(seeds[SEED_LENGTH], descriptor.length)) & 0xF,
    )
    return group, bins


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class LaneResult:
    bin: int
    count_old: int
    increment: int
    count: int
    sum: int
    log2_count: int
    product_log: int
    product_baseline: int
    product_band: int
    deviation: int
    alarm: bool


@dataclass(frozen=True)
class Verdict:
    group: int
    alarm: int
    close: bool
    lanes: tuple

    def encoded(self):
        return self.group << 8 | self.alarm


@dataclass(frozen=True)
class WindowReport:
    group: int
    count: int
    sums: tuple


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

def count_location(group, bin_index):
    macro = bin_index >> 3
    address = group << 1 | (bin_index >> 2 & 1)
    counter = bin_index & 3
    return macro, address, counter


def pack_state(count, total, baseline, band):
    return count | total << 16 | baseline << 44 | band << 54


def unpack_state(word):
    return word & 0xFFFF, word >> 16 & SUM_MAX, word >> 44 & LEVEL_MASK, word >> 54 & LEVEL_MASK


class Lane:
    def __init__(self, index, segments):
        self.index = index
        self.segments = segments

        # Words absent from a memory read as zero, as after initialisation
        self.count_memory = {}
        self.state_memory = {}

    def read_counter(self, group, bin_index):
        macro, address, counter = count_location(group, bin_index)
        word = self.count_memory.get((macro, address), 0)
        return word >> (16 * counter) & 0xFFFF

    def write_counter(self, group, bin_index, value):
        macro, address, counter = count_location(group, bin_index)
        word = self.count_memory.get((macro, address), 0)
        word &= ~(0xFFFF << (16 * counter))
        word |= value << (16 * counter)
        self.count_memory[(macro, address)] = word

    def read_state(self, group):
        return unpack_state(self.state_memory.get(group, 0))

    def write_state(self, group, count, total, baseline, band):
        self.state_memory[group] = pack_state(count, total, baseline, band)

    def configure(self, group, baseline, band):
        count, total, _, _ = self.read_state(group)
        self.write_state(group, count, total, baseline, band)

    def clear(self, group):
        for macro in range(2):
            for half in range(2):
                self.count_memory[(macro, group << 1 | half)] = 0

        _, _, baseline, band = self.read_state(group)
        self.write_state(group, 0, 0, baseline, band)

    def update(self, group, bin_index, enabled):
        # Count update
        count_old = self.read_counter(group, bin_index)
        step = increment(count_old, self.segments)
        self.write_counter(group, bin_index, min(count_old + 1, COUNT_MAX))

        # N and S update
        count, total, baseline, band = self.read_state(group)
        count += 1
        assert count <= COUNT_MAX, "a window of at most 65535 keeps N in 16 bits"
        total = min(total + step, SUM_MAX)
        self.write_state(group, count, total, baseline, band)

        # Entropy check
        log2_count = log2_fixed(count, self.segments)
        product_log = (count * log2_count) >> 4
        product_baseline = (count * baseline) << 2
        product_band = (count * band) << 2
        deviation = product_log - total - product_baseline
        alarm = enabled and abs(deviation) > product_band

        return LaneResult(
            bin=bin_index,
            count_old=count_old,
            increment=step,
            count=count,
            sum=total,
            log2_count=log2_count,
            product_log=product_log,
            product_baseline=product_baseline,
            product_band=product_band,
            deviation=deviation,
            alarm=alarm,
        )


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class NarokTad:
    def __init__(self, segments=DEFAULT_SEGMENTS):
        check_segments(segments)
        self.segments = segments
        self.lanes = [Lane(index, segments) for index in range(LANES)]

        # Registers
        self.window = WINDOW_RESET
        self.lane_enable = 0
        self.irq_enable = 0
        self.event_status = 0
        self.seeds = dict(SEED_RESET)
        self.baseline_register = 0

        # Window reports
        self.windows_closed = 0
        self.reports = []
        self.live_report = WindowReport(group=0, count=0, sums=(0, 0, 0))
        self.held_report = self.live_report
        self.held_sequence = 0

    # APB writes, in stream order with the descriptors. False means PSLVERR.
    def write(self, address, data):
        offset = address & 0xFFC
        data &= MASK32

        if offset == WINDOW:
            if data & 0xFFFF < WINDOW_MINIMUM:
                return False
            self.window = data & 0xFFFF
        elif offset == LANE_ENABLE:
            self.lane_enable = data & 0x7
        elif offset == IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif offset == EVENT_STATUS:
            self.event_status &= ~data & 0xF
        elif offset in SEED_RESET:
            self.seeds[offset] = data
        elif offset == BASELINE:
            lane = data >> 26 & 0x3
            if lane == 3:
                return False
            group = data >> 20 & 0x3F
            baseline = data >> 10 & LEVEL_MASK
            band = data & LEVEL_MASK
            self.lanes[lane].configure(group, baseline, band)
            self.baseline_register = data & 0x0FFFFFFF
        elif offset == REPORT_CAPTURE:
            self.held_report = self.live_report
            self.held_sequence = self.windows_closed & 0xFFFF
        else:
            return False
        return True

    # APB reads. Returns (data, error).
    def read(self, address):
        offset = address & 0xFFC
        values = {
            STATUS: 0x3,
            WINDOW: self.window,
            LANE_ENABLE: self.lane_enable,
            IRQ_ENABLE: self.irq_enable,
            EVENT_STATUS: self.event_status,
            IRQ_STATUS: self.event_status & self.irq_enable,
            BASELINE: self.baseline_register,
            REPORT_CAPTURE: 0,
            REPORT_GROUP_N: self.held_report.count << 16 | self.held_report.group,
            REPORT_S0: self.held_report.sums[0],
            REPORT_S1: self.held_report.sums[1],
            REPORT_S2: self.held_report.sums[2],
            REPORT_SEQ: self.held_sequence,
        }
        values.update(self.seeds)
        if offset not in values:
            return 0, True
        return values[offset], False

    def irq(self):
        return self.event_status & self.irq_enable != 0

    def descriptor(self, descriptor):
        group, bins = hash_descriptor(descriptor, self.seeds)

        results = []
        for lane, bin_index in zip(self.lanes, bins):
            enabled = bool(self.lane_enable >> lane.index & 1)
            results.append(lane.update(group, bin_index, enabled))

        alarm = 0
        for index, result in enumerate(results):
            alarm |= int(result.alarm) << index
        self.event_status |= alarm

        # Every lane holds the same N, so lane 0 decides the close
        close = results[0].count >= self.window
        if close:
            report = WindowReport(
                group=group,
                count=results[0].count,
                sums=tuple(result.sum for result in results),
            )
            self.reports.append(report)
            self.live_report = report
            self.windows_closed += 1
            self.event_status |= 0x8
            for lane in self.lanes:
                lane.clear(group)

        return Verdict(group=group, alarm=alarm, close=close, lanes=tuple(results))

    def run(self, operations):
        verdicts = []
        for operation in operations:
            if isinstance(operation, Descriptor):
                verdicts.append(self.descriptor(operation))
            else:
                self.write(*operation)
        return verdicts
