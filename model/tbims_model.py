from dataclasses import dataclass, field

BINS = 511
POINTS = 512
STAGES = 9

TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1
COUNT_MAX = (1 << 32) - 1
CORRECTED_MAX = (1 << 40) - 1
WORD_MASK = (1 << 64) - 1
VALUE_BITS = 53

GATE_SEED = 0x1FF
INPUT_SEED = 0x100
OUTPUT_SEED = 0x1FF

SYNC = 0xB1D5
TABLE_SIZE = 512

PAIR_A = 0
PAIR_B = 1


def parity(value):
    return bin(value).count("1") & 1


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# gate sequence

def gate_step(state):
    feedback = ((state >> 8) ^ (state >> 4)) & 1
    return ((state << 1) & 0x1FF) | feedback


def gate_states(count=BINS, seed=GATE_SEED):
    states = []
    state = seed
    for _ in range(count):
        states.append(state)
        state = gate_step(state)
    return states


def gate_chips(count=BINS):
    return [(state >> 8) & 1 for state in gate_states(count)]


# index permutations

def input_step(address):
    return (address >> 1) ^ (0x110 if address & 1 else 0)


def output_step(index):
    top = (index ^ (index >> 5)) & 1
    return (top << 8) | (index >> 1)


def input_addresses(seed=INPUT_SEED):
    addresses = [seed]
    for _ in range(BINS - 1):
        addresses.append(input_step(addresses[-1]))
    return addresses


def output_indices(seed=OUTPUT_SEED):
    indices = [seed]
    for _ in range(BINS - 1):
        indices.append(output_step(indices[-1]))
    return indices


# event classification

@dataclass
class Broadcast:
    chip: int
    start: int
    length: int
    banks: tuple


def classify(time, broadcast):
    length = broadcast.length
    offset = (time - broadcast.start + length) & TIME_MASK
    if offset < length:
        return (broadcast.chip - 1) % BINS, broadcast.banks[0]
    if offset < 2 * length:
        return broadcast.chip, broadcast.banks[1]
    if offset < 3 * length:
        return (broadcast.chip + 1) % BINS, broadcast.banks[2]
    return None


# accumulation

class Lane:
    def __init__(self):
        self.banks = [[0] * BINS, [0] * BINS]
        self.late = 0
        self.saturated = 0

    def count(self, bank, bin_index):
        value = self.banks[bank][bin_index]
        if value == COUNT_MAX:
            self.saturated += 1
            return True
        self.banks[bank][bin_index] = value + 1
        return False

    def event(self, time, broadcast):
        target = classify(time, broadcast)
        if target is None:
            self.late += 1
            return None
        bin_index, bank = target
        self.count(bank, bin_index)
        return target

    def readout(self, bank):
        counts = self.banks[bank]
        self.banks[bank] = [0] * BINS
        return counts


# dead-time corrector

def divide_k(tau_ratio, periods):
    # P reaches the divider as the header's 16-bit saturating count
    quotient = (tau_ratio << 16) // min(periods, 0xFFFF)
    width = quotient.bit_length()
    if width > 24:
        return quotient >> (width - 24), 40 - width
    return quotient, 16


def reciprocal_table():
    table = []
    for index in range(TABLE_SIZE):
        divisor = 1024 - index
        table.append(((1 << 34) + divisor) // (2 * divisor))
    return table


TABLE = reciprocal_table()


def table_index(count, k_mant, k_shift):
    return (count * k_mant + (1 << (13 + k_shift))) >> (14 + k_shift)


def correct(count, k_mant, k_shift, table=TABLE):
    index = table_index(count, k_mant, k_shift)
    if index >= TABLE_SIZE:
        return CORRECTED_MAX, True
    value = (count * table[index]) >> 15
    if value > CORRECTED_MAX:
        return CORRECTED_MAX, True
    return value, count == COUNT_MAX


def correct_lane(counts, k_mant, k_shift):
    return [correct(count, k_mant, k_shift) for count in counts]


# four-lane summer

def lane_sum(lanes):
    return [sum(values) for values in zip(*lanes)]


# working set

def sram_of(pair, index):
    return 2 * pair + parity(index)


def word_address(index):
    return (index >> 1) & 0xFF


class WorkingSet:
    def __init__(self):
        self.srams = [[0] * POINTS for _ in range(4)]

    def write(self, pair, index, value):
        sram = sram_of(pair, index)
        address = word_address(index)
        self.srams[sram][address] = wrap_signed(value, VALUE_BITS) & WORD_MASK
        return sram, address

    def read(self, pair, index):
        sram = sram_of(pair, index)
        address = word_address(index)
        return wrap_signed(self.srams[sram][address], 64), sram, address


def load(work, sums, addresses=None):
    if addresses is None:
        addresses = input_addresses()
    work.write(PAIR_A, 0, 0)
    for bin_index, value in enumerate(sums):
        work.write(PAIR_A, addresses[bin_index], value)


@dataclass
class Butterfly:
    stage: int
    low: int
    high: int
    reads: tuple
    writes: tuple


def transform(work):
    butterflies = []
    for stage in range(STAGES):
        source = PAIR_A if stage % 2 == 0 else PAIR_B
        target = PAIR_B if source == PAIR_A else PAIR_A
        step = 1 << stage
        for low in range(POINTS):
            if low & step:
                continue
            high = low | step
            p, sram_p, address_p = work.read(source, low)
            q, sram_q, address_q = work.read(source, high)
            written_low = work.write(target, low, p + q)
            written_high = work.write(target, high, p - q)
            butterflies.append(Butterfly(stage, low, high,
                                         ((sram_p, address_p), (sram_q, address_q)),
                                         (written_low, written_high)))
    return butterflies


def transform_result(work):
    return [work.read(PAIR_B, index)[0] for index in range(POINTS)]


# output framer

def header(frame_number, periods, overrun, sat_flags):
    word = SYNC << 48
    word |= (frame_number & 0xFFFF) << 32
    word |= min(periods, 0xFFFF) << 16
    word |= (1 if overrun else 0) << 15
    word |= (sat_flags & 0xF) << 11
    return word


def spectrum_words(work, indices=None):
    if indices is None:
        indices = output_indices()
    words = []
    for index in indices:
        value = work.read(PAIR_B, index)[0]
        words.append(-value & WORD_MASK)
    return words


def word_value(word):
    return wrap_signed(word, 64)


# whole frame

@dataclass
class Frame:
    k_mant: int
    k_shift: int
    corrected: list
    sat_flags: int
    sums: list
    words: list
    butterflies: list = field(repr=False)


def run_frame(lane_counts, tau_ratio, periods, frame_number=0, overrun=False,
              addresses=None, indices=None):
    k_mant, k_shift = divide_k(tau_ratio, periods)
    corrected = [correct_lane(counts, k_mant, k_shift) for counts in lane_counts]

    sat_flags = 0
    for lane, results in enumerate(corrected):
        if any(flag for _, flag in results):
            sat_flags |= 1 << lane

    sums = lane_sum([[value for value, _ in results] for results in corrected])
    work = WorkingSet()
    load(work, sums, addresses)
    butterflies = transform(work)

    words = [header(frame_number, periods, overrun, sat_flags)]
    words += spectrum_words(work, indices)
    return Frame(k_mant, k_shift, corrected, sat_flags, sums, words, butterflies)


def deconvolve(sums, addresses=None, indices=None):
    work = WorkingSet()
    load(work, sums, addresses)
    transform(work)
    return [word_value(word) for word in spectrum_words(work, indices)]
