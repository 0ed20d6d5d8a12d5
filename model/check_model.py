#!/usr/bin/env python3
import argparse
import random
import sys
import time

import numpy as np

import tbims_model as tm


def sequence_matrix():
    chips = np.array(tm.gate_chips(), dtype=np.int64)
    rows = np.arange(tm.BINS)[:, None]
    columns = np.arange(tm.BINS)[None, :]
    return chips[(rows - columns) % tm.BINS]


def inverse_matrix(matrix):
    return 2 * matrix.T - np.ones_like(matrix)


def exact_hadamard(values):
    values = list(values)
    largest = max(abs(value) for value in values)
    for stage in range(tm.STAGES):
        step = 1 << stage
        for low in range(tm.POINTS):
            if low & step:
                continue
            p = values[low]
            q = values[low | step]
            values[low] = p + q
            values[low | step] = p - q
        largest = max(largest, max(abs(value) for value in values))
    return values, largest


def check_gate_sequence(context):
    states = tm.gate_states(2 * tm.BINS + 1)
    returns = [k for k in range(1, len(states)) if states[k] == tm.GATE_SEED]
    period = returns[0] if returns else None
    ones = sum(tm.gate_chips())
    ok = period == tm.BINS and ones == 256 and len(set(states[:tm.BINS])) == tm.BINS
    return ok, f"period {period}, {ones} open chips of {tm.BINS}"


def check_permutations(context):
    addresses = context["addresses"]
    indices = context["indices"]
    chips = tm.gate_chips()
    problems = []

    for name, sequence, step in (("input", tm.input_addresses(), tm.input_step),
                                 ("output", tm.output_indices(), tm.output_step)):
        if step(sequence[-1]) != sequence[0]:
            problems.append(f"{name} order does not close after {tm.BINS} steps")
        if len(set(sequence)) != tm.BINS or 0 in sequence:
            problems.append(f"{name} order is not the {tm.BINS} nonzero indices")

    mismatches = 0
    first = None
    for j, address in enumerate(addresses):
        for k, index in enumerate(indices):
            if tm.parity(address & index) != chips[(j - k) % tm.BINS]:
                mismatches += 1
                if first is None:
                    first = (j, k)
    if mismatches:
        problems.append(f"parity(a_j & b_k) differs from c_(j-k) in {mismatches} of "
                        f"{tm.BINS * tm.BINS} pairs, first at j={first[0]}, k={first[1]}")

    if problems:
        return False, "; ".join(problems)
    return True, f"both orders close after {tm.BINS} steps, parity(a_j & b_k) = c_(j-k) for all pairs"


def check_matrix(context):
    matrix = context["matrix"]
    inverse = context["inverse"]
    product = matrix @ inverse
    exact = np.array_equal(product, 256 * np.eye(tm.BINS, dtype=np.int64))
    floating = np.linalg.inv(matrix.astype(np.float64))
    deviation = float(np.max(np.abs(256.0 * floating - inverse)))
    ok = exact and deviation < 1e-6
    return ok, f"S (2 S^T - J) = 256 I exactly, float inverse within {deviation:.1e}"


def check_deconvolution(context):
    rng = context["rng"]
    matrix = context["matrix"]
    inverse = context["inverse"]
    trials = context["trials"]
    failures = 0
    first = None

    for trial in range(trials):
        spectrum = [rng.randrange(1 << 32) for _ in range(tm.BINS)]
        for bin_index in rng.sample(range(tm.BINS), 20):
            spectrum[bin_index] = 0
        measured = (matrix @ np.array(spectrum, dtype=np.int64)).tolist()
        words = tm.deconvolve(measured, context["addresses"], context["indices"])
        expected = [256 * value for value in spectrum]
        if words != expected:
            failures += 1
            if first is None:
                bad = next(k for k in range(tm.BINS) if words[k] != expected[k])
                first = f"y = S x trial {trial}, word {bad + 1}: {words[bad]} against {expected[bad]}"

    for trial in range(trials):
        sums = [rng.randrange(1 << 42) for _ in range(tm.BINS)]
        expected = (inverse @ np.array(sums, dtype=np.int64)).tolist()
        words = tm.deconvolve(sums, context["addresses"], context["indices"])
        if words != expected:
            failures += 1
            if first is None:
                bad = next(k for k in range(tm.BINS) if words[k] != expected[k])
                first = f"random z trial {trial}, word {bad + 1}: {words[bad]} against {expected[bad]}"

    if failures:
        return False, f"{failures} of {2 * trials} frames differ, {first}"
    return True, f"{trials} frames of y = S x give 256 x, {trials} random frames give (2 S^T - J) z"


def check_transform(context):
    rng = context["rng"]
    rows = np.arange(tm.POINTS)[:, None]
    columns = np.arange(tm.POINTS)[None, :]
    overlap = np.bitwise_and(rows, columns)
    bits = np.zeros_like(overlap)
    for bit in range(tm.STAGES):
        bits ^= (overlap >> bit) & 1
    hadamard = 1 - 2 * bits

    inputs = [rng.randrange(1 << 42) for _ in range(tm.BINS)]
    work = tm.WorkingSet()
    tm.load(work, inputs)
    tm.transform(work)
    result = tm.transform_result(work)

    z = [0] * tm.POINTS
    for bin_index, address in enumerate(tm.input_addresses()):
        z[address] = inputs[bin_index]
    expected = (hadamard @ np.array(z, dtype=np.int64)).tolist()
    return result == expected, "9 stages equal the 512-point Walsh-Hadamard matrix"


def check_working_set(context):
    frame = context["frame"]
    problems = []
    written = {}

    for butterfly in frame.butterflies:
        source = tm.PAIR_A if butterfly.stage % 2 == 0 else tm.PAIR_B
        target = 1 - source
        read_srams = {sram for sram, _ in butterfly.reads}
        write_srams = {sram for sram, _ in butterfly.writes}
        if len(read_srams) != 2 or read_srams != {2 * source, 2 * source + 1}:
            problems.append(f"stage {butterfly.stage} pair {butterfly.low}/{butterfly.high} reads SRAMs {sorted(read_srams)}")
        if len(write_srams) != 2 or write_srams != {2 * target, 2 * target + 1}:
            problems.append(f"stage {butterfly.stage} pair {butterfly.low}/{butterfly.high} writes SRAMs {sorted(write_srams)}")
        for sram, address in butterfly.reads + butterfly.writes:
            if address >= 256:
                problems.append(f"stage {butterfly.stage} uses address {address}")
        for location in butterfly.writes:
            written.setdefault(butterfly.stage, []).append(location)

    for stage, locations in written.items():
        if len(set(locations)) != tm.POINTS:
            problems.append(f"stage {stage} writes {len(set(locations))} distinct words")
    last = frame.butterflies[-1]
    if {sram for sram, _ in last.writes} != {2 * tm.PAIR_B, 2 * tm.PAIR_B + 1}:
        problems.append("stage 8 does not write pair B")

    if problems:
        return False, f"{len(problems)} faults, first: {problems[0]}"
    count = len(frame.butterflies)
    return True, f"{count} butterflies, operands always in different SRAMs, each stage writes 512 words once"


def check_range(context):
    sums = [4 * tm.CORRECTED_MAX] * tm.BINS
    work = tm.WorkingSet()
    tm.load(work, sums)
    tm.transform(work)
    result = tm.transform_result(work)

    z = [0] * tm.POINTS
    for bin_index, address in enumerate(tm.input_addresses()):
        z[address] = sums[bin_index]
    expected, largest = exact_hadamard(z)
    bits = largest.bit_length() + 1
    ok = result == expected and bits <= tm.VALUE_BITS
    return ok, f"full-scale sums need {bits}-bit signed values, {tm.VALUE_BITS} are kept"


def check_divider(context):
    rng = context["rng"]
    problems = []
    if tm.divide_k(0, 1) != (0, 16):
        problems.append(f"TAU_RATIO 0 gives {tm.divide_k(0, 1)}")

    cases = [(tau, periods) for tau in (1, 2, 255, 256, 1 << 23, (1 << 24) - 1)
             for periods in (1, 2, 3, 255, 256, 65535)]
    cases += [(rng.randrange(1, 1 << 24), rng.randrange(1, 1 << 16)) for _ in range(2000)]
    for tau, periods in cases:
        mant, shift = tm.divide_k(tau, periods)
        quotient = (tau << 16) // periods
        if mant >= 1 << 24 or not 0 <= shift <= 16:
            problems.append(f"TAU_RATIO {tau}, P {periods}: K_MANT {mant}, K_SHIFT {shift}")
            continue
        scaled = mant << (16 - shift)
        if scaled > quotient or quotient - scaled >= (1 << (16 - shift)):
            problems.append(f"TAU_RATIO {tau}, P {periods}: K_MANT {mant}, K_SHIFT {shift} against Q {quotient}")

    if problems:
        return False, f"{len(problems)} faults, first: {problems[0]}"
    return True, f"{len(cases) + 1} (TAU_RATIO, P) cases, K_MANT < 2^24 and K_SHIFT 0 to 16"


def check_table(context):
    worst = 0.0
    for index, entry in enumerate(tm.TABLE):
        exact = 2 ** 23 / (1 - index / 1024)
        worst = max(worst, abs(entry - exact))
    ok = max(tm.TABLE) < 1 << 24 and worst <= 0.5
    return ok, f"R[0] = {tm.TABLE[0]}, R[511] = {tm.TABLE[511]}, within {worst:.3f} LSB of 2^23 / (1 - i / 1024)"


def corrector_cases(rng, count):
    cases = []
    for _ in range(count):
        tau = int(2 ** rng.uniform(0, 24))
        periods = int(2 ** rng.uniform(0, 16))
        tau = min(max(tau, 1), (1 << 24) - 1)
        periods = min(max(periods, 1), 65535)
        mant, shift = tm.divide_k(tau, periods)
        if mant and rng.random() < 0.7:
            target = rng.uniform(0, 0.52)
            count_value = int(target * 2 ** (24 + shift) / mant)
        else:
            count_value = int(2 ** rng.uniform(0, 32))
        cases.append((tau, periods, min(count_value, tm.COUNT_MAX)))
    cases += [(0, 1, 0), (0, 1, tm.COUNT_MAX), (3, 5, tm.COUNT_MAX), ((1 << 24) - 1, 1, 1)]
    return cases


def check_corrector(context):
    rng = context["rng"]
    problems = []
    worst_ratio = 0.0
    worst_relative = 0.0
    flags = {"range": 0, "value": 0, "count": 0}
    large = 1 << 16

    for tau, periods, count in corrector_cases(rng, context["corrector_cases"]):
        mant, shift = tm.divide_k(tau, periods)
        value, flag = tm.correct(count, mant, shift)
        index = tm.table_index(count, mant, shift)
        k = mant / 2 ** (24 + shift)
        x = count * k

        if index >= tm.TABLE_SIZE:
            flags["range"] += 1
            if value != tm.CORRECTED_MAX or not flag or x < 511.5 / 1024:
                problems.append(f"n {count}, K {k:.3e}: index {index} not flagged as out of range")
            continue

        expected = 256 * count / (1 - x)
        middle = (index + 0.5) / 1024  # worst case of the rounded index
        bound = expected * 2 ** -11 / (1 - middle) + count / 2 ** 16 + 1
        if value == tm.CORRECTED_MAX and flag and expected + bound >= tm.CORRECTED_MAX:
            flags["value"] += 1
            flags["count"] += count == tm.COUNT_MAX
            continue
        if flag != (count == tm.COUNT_MAX):
            problems.append(f"n {count}, K {k:.3e}: flag {flag}")
        error = abs(value - expected)
        if error > bound:
            problems.append(f"n {count}, K {k:.3e}: {value} against {expected:.1f}, bound {bound:.1f}")
        worst_ratio = max(worst_ratio, error / bound)
        if count >= large:
            worst_relative = max(worst_relative, error / expected)

    if problems:
        return False, f"{len(problems)} faults, first: {problems[0]}"
    return True, (f"{context['corrector_cases'] + 4} counts within the table's bound (worst {worst_ratio:.4f} of it), "
                  f"worst {worst_relative * 1e6:.0f} ppm for n >= 2^16, flagged: {flags['range']} out of range, "
                  f"{flags['value']} over 2^40 ({flags['count']} of them at n = 2^32 - 1)")


def check_accumulator(context):
    lane = tm.Lane()
    lane.banks[1][7] = tm.COUNT_MAX - 1
    pulses = [lane.count(1, 7), lane.count(1, 7), lane.count(1, 7)]
    lane.count(0, 7)
    counts = lane.readout(1)
    ok = (pulses == [False, True, True] and counts[7] == tm.COUNT_MAX
          and lane.banks[1] == [0] * tm.BINS and lane.banks[0][7] == 1 and lane.saturated == 2)
    return ok, "counts stop at 2^32 - 1 with stat_sat, readout clears only its own bank"


def check_events(context):
    rng = context["rng"]
    matrix = context["matrix"]
    chips = tm.gate_chips()
    length = 1003
    periods = 2
    origin = (1 << tm.TIME_BITS) - 40 * length
    frame_chips = periods * tm.BINS

    spectrum = [0] * tm.BINS
    for bin_index in rng.sample(range(tm.BINS), 24):
        spectrum[bin_index] = rng.randrange(1, 4)
    arrivals = [(k, amount) for k, amount in enumerate(spectrum) if amount]

    def bank(chip):
        return 0 if 0 <= chip < frame_chips else 1

    def broadcast(chip):
        return tm.Broadcast(chip % tm.BINS, (origin + chip * length) & tm.TIME_MASK, length,
                            (bank(chip - 1), bank(chip), bank(chip + 1)))

    lane = tm.Lane()
    wrong = 0
    events = 0
    probes = 0
    for opening in range(-tm.BINS, frame_chips):
        if not chips[opening % tm.BINS]:
            continue
        for drift, amount in arrivals:
            chip = opening + drift
            for _ in range(amount):
                stamp = (origin + chip * length + rng.randrange(length)) & tm.TIME_MASK
                events += 1
                if lane.event(stamp, broadcast(chip + rng.choice((-1, 0, 1)))) != (chip % tm.BINS, bank(chip)):
                    wrong += 1
                if rng.random() < 0.05:
                    probes += 1
                    if tm.classify(stamp, broadcast(chip + rng.choice((-2, 2)))) is not None:
                        wrong += 1

    expected = (periods * (matrix @ np.array(spectrum, dtype=np.int64))).tolist()
    ok = wrong == 0 and lane.banks[0] == expected
    detail = f"{events} events across the 2^24 wrap, {probes} outside the window dropped"
    if not ok:
        return False, f"{wrong} misclassified, histogram {'equals' if lane.banks[0] == expected else 'differs from'} P S x"
    return True, detail + ", bank histogram = P S x"


def check_frame(context):
    rng = context["rng"]
    inverse = context["inverse"]
    lanes = [[rng.randrange(1 << 20) for _ in range(tm.BINS)] for _ in range(4)]
    lanes[1][300] = tm.COUNT_MAX
    lanes[3][17] = 1 << 30
    periods = 70000
    frame = tm.run_frame(lanes, 40000, periods, frame_number=0x10003, overrun=True,
                         addresses=context["addresses"], indices=context["indices"])
    context["frame"] = frame

    problems = []
    head = frame.words[0]
    fields = (head >> 48, (head >> 32) & 0xFFFF, (head >> 16) & 0xFFFF, (head >> 15) & 1,
              (head >> 11) & 0xF, head & 0x7FF)
    if fields != (tm.SYNC, 3, 0xFFFF, 1, 0b1010, 0):
        problems.append(f"header fields {[hex(value) for value in fields]}")
    expected = (inverse @ np.array(frame.sums, dtype=np.int64)).tolist()
    if [tm.word_value(word) for word in frame.words[1:]] != expected:
        problems.append("spectrum words differ from (2 S^T - J) z")
    if len(frame.words) != 512:
        problems.append(f"{len(frame.words)} words")
    if problems:
        return False, "; ".join(problems)
    return True, "header fields, saturating P, wrapped frame number, lane flags 1 and 3, 512 words"


CHECKS = [
    ("gate sequence", check_gate_sequence),
    ("permutations", check_permutations),
    ("matrix inverse", check_matrix),
    ("deconvolution", check_deconvolution),
    ("transform", check_transform),
    ("frame", check_frame),
    ("working set", check_working_set),
    ("value range", check_range),
    ("divider", check_divider),
    ("table", check_table),
    ("corrector", check_corrector),
    ("accumulator", check_accumulator),
    ("events", check_events),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=8)
    parser.add_argument("--mutate", action="store_true",
                        help="exchange two steps of the input permutation, which must fail")
    arguments = parser.parse_args()

    addresses = tm.input_addresses()
    if arguments.mutate:
        addresses[200], addresses[201] = addresses[201], addresses[200]
    matrix = sequence_matrix()
    context = {
        "rng": random.Random(arguments.seed),
        "trials": arguments.trials,
        "corrector_cases": 20000,
        "addresses": addresses,
        "indices": tm.output_indices(),
        "matrix": matrix,
        "inverse": inverse_matrix(matrix),
    }

    started = time.monotonic()
    passed = 0
    failed = 0
    for name, check in CHECKS:
        try:
            ok, detail = check(context)
        except Exception as error:
            ok, detail = False, f"{type(error).__name__}: {error}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    print(f"{time.monotonic() - started:.1f} s")
    print(f"model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
