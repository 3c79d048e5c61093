#!/usr/bin/env python3
import argparse
import random
import sys

LATENCY = 704
PORTS = 8
STATES = 8
SUBSETS = 8
WINDOW = 32
ACQUISITION = 24
SPAN = WINDOW + ACQUISITION
WRITE_DELAY = 5
DEADLINE = 406
FULL_GAP = DEADLINE - WRITE_DELAY

# trellis table, the next state and subset of each state and branch b
TRELLIS = [
    [(0, 0), (1, 2), (2, 4), (3, 6)],
    [(4, 1), (5, 3), (6, 5), (7, 7)],
    [(1, 0), (0, 2), (3, 4), (2, 6)],
    [(5, 1), (4, 3), (7, 5), (6, 7)],
    [(2, 0), (3, 2), (0, 4), (1, 6)],
    [(6, 1), (7, 3), (4, 5), (5, 7)],
    [(3, 0), (2, 2), (1, 4), (0, 6)],
    [(7, 1), (6, 3), (5, 5), (4, 7)],
]

# tuple 0 of each subset for pairs A to D, whose complement is tuple 1
SUBSET_TUPLE0 = ["XXXX", "XXXY", "XXYY", "XXYX", "XYYX", "XYYY", "XYXY", "XYXX"]


def tuple_pattern(subset, choice):
    pattern = SUBSET_TUPLE0[subset]
    if choice:
        pattern = pattern.translate(str.maketrans("XY", "YX"))
    return pattern


def encoder_transition(state, branch):
    cs0 = state & 1
    cs1 = (state >> 1) & 1
    cs2 = (state >> 2) & 1
    sd7 = branch >> 1
    sd6 = branch & 1
    next_state = 4 * cs0 + 2 * (cs2 ^ sd7) + (cs1 ^ sd6)
    subset = 4 * sd7 + 2 * sd6 + cs0
    return next_state, subset


# sample scale and 1D metrics

def pair_metrics(sample):
    magnitude = abs(sample)
    distance_x = abs(magnitude - 32)
    distance_y = min(magnitude, abs(magnitude - 64))
    metric_x = min(distance_x // 4, 15)
    metric_y = min(distance_y // 4, 15)
    sign = 1 if sample < 0 else 0
    y_bit = 1 if magnitude >= 32 else 0
    return metric_x, metric_y, sign, y_bit


def nearest_level(pair_kind, sign, y_bit):
    if pair_kind == "X":
        return -1 if sign else 1
    if not y_bit:
        return 0
    return -2 if sign else 2


# subset metrics and bank entry

def subset_metrics(samples):
    pairs = [pair_metrics(sample) for sample in samples]
    metrics = []
    choices = []
    for subset in range(SUBSETS):
        tuple_metrics = []
        for choice in (0, 1):
            pattern = tuple_pattern(subset, choice)
            total = 0
            for pair, kind in zip(pairs, pattern):
                total += pair[0] if kind == "X" else pair[1]
            tuple_metrics.append(total)
        metrics.append(min(tuple_metrics))
        choices.append(1 if tuple_metrics[1] < tuple_metrics[0] else 0)
    best = metrics.index(min(metrics))
    relative = [min(metric - metrics[best], 31) for metric in metrics]
    return relative, best, choices, pairs


def symbol_entry(samples, arrival_time):
    relative, best, choices, pairs = subset_metrics(samples)
    entry = (arrival_time % 1024) << 54
    for pair_index, pair in enumerate(pairs):
        entry |= pair[2] << (46 + 2 * pair_index)
        entry |= pair[3] << (47 + 2 * pair_index)
    for subset in range(SUBSETS):
        entry |= choices[subset] << (38 + subset)
    entry |= best << 35
    for field in range(7):
        entry |= relative[best ^ (field + 1)] << (5 * field)
    return entry


def entry_relative_metrics(entry):
    best = (entry >> 35) & 7
    relative = [0] * SUBSETS
    for subset in range(SUBSETS):
        offset = best ^ subset
        if offset:
            relative[subset] = (entry >> (5 * (offset - 1))) & 31
    return relative


def entry_choices(entry):
    return [(entry >> (38 + subset)) & 1 for subset in range(SUBSETS)]


def entry_nearest(entry):
    return [((entry >> (46 + 2 * pair)) & 1, (entry >> (47 + 2 * pair)) & 1) for pair in range(4)]


# modulo-256 recursions

def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def modulo_less(left, right):
    return signed8(left - right) < 0


def modulo_min(values):
    best = values[0]
    for value in values[1:]:
        if modulo_less(value, best):
            best = value
    return best


def forward_step(alpha, relative):
    incoming = [[] for _ in range(STATES)]
    for state in range(STATES):
        for branch in range(4):
            next_state, subset = TRELLIS[state][branch]
            incoming[next_state].append((alpha[state] + relative[subset]) & 0xFF)
    return [modulo_min(candidates) for candidates in incoming]


def backward_step(beta_next, relative):
    beta = []
    for state in range(STATES):
        candidates = []
        for branch in range(4):
            next_state, subset = TRELLIS[state][branch]
            candidates.append((beta_next[next_state] + relative[subset]) & 0xFF)
        beta.append(modulo_min(candidates))
    return beta


def check_spread(metrics):
    for state in range(STATES):
        if abs(signed8(metrics[state] - metrics[0])) > 62:
            raise AssertionError("state metric spread above 62: %r" % (metrics,))


def merge(alpha, relative, beta_next, entry):
    alpha_relative = [signed8(alpha[state] - alpha[0]) for state in range(STATES)]
    beta_relative = [signed8(beta_next[state] - beta_next[0]) for state in range(STATES)]
    best_sum = None
    best_branch = None
    for state in range(STATES):
        for branch in range(4):
            next_state, subset = TRELLIS[state][branch]
            total = alpha_relative[state] + relative[subset] + beta_relative[next_state]
            if best_sum is None or total < best_sum:
                best_sum = total
                best_branch = (state, branch)
    subset = TRELLIS[best_branch[0]][best_branch[1]][1]
    pattern = tuple_pattern(subset, entry_choices(entry)[subset])
    decision = 0
    for pair, (sign, y_bit) in enumerate(entry_nearest(entry)):
        level = nearest_level(pattern[pair], sign, y_bit)
        decision |= (level & 7) << (3 * pair)
    return decision


def decision_levels(decision):
    levels = []
    for pair in range(4):
        field = (decision >> (3 * pair)) & 7
        levels.append(field - 8 if field >= 4 else field)
    return levels


def levels_decision(levels):
    decision = 0
    for pair, level in enumerate(levels):
        decision |= (level & 7) << (3 * pair)
    return decision


# windows of one port

def split_windows(arrivals, close_cycle, full_gap=FULL_GAP):
    """Cut one segment of a port's accepted symbols into windows.

    Returns (first, held, written, full) per window, where held symbols are
    decided and written symbols feed the backward recursion.
    """
    windows = []
    count = len(arrivals)
    first = 0
    while first < count:
        deadline_arrival = arrivals[first] + full_gap
        last = first + SPAN - 1
        if last < count and arrivals[last] <= deadline_arrival:
            windows.append((first, WINDOW, SPAN, True))
            first += WINDOW
            continue
        if close_cycle is not None and close_cycle < arrivals[first] + full_gap + WRITE_DELAY:
            written = count - first
        else:
            written = 0
            while first + written < count and arrivals[first + written] <= deadline_arrival:
                written += 1
        held = min(written, WINDOW)
        windows.append((first, held, written, False))
        first += held
    return windows


def decode_segment(entries, arrivals, close_cycle, full_gap=FULL_GAP):
    decisions = [None] * len(entries)
    relatives = [entry_relative_metrics(entry) for entry in entries]
    zero = [0] * SUBSETS
    alpha_chain = None
    for first, held, written, full in split_windows(arrivals, close_cycle, full_gap):
        beta = [0] * STATES
        stored = {}
        for symbol in range(first + SPAN - 1, first, -1):
            relative = relatives[symbol] if symbol < first + written else zero
            beta = backward_step(beta, relative)
            check_spread(beta)
            if symbol <= first + WINDOW:
                stored[symbol] = beta
        alpha = alpha_chain if alpha_chain is not None else [0] * STATES
        for symbol in range(first, first + held):
            check_spread(alpha)
            decisions[symbol] = merge(alpha, relatives[symbol], stored[symbol + 1], entries[symbol])
            alpha = forward_step(alpha, relatives[symbol])
        alpha_chain = alpha if full else None
    return decisions


def decode_port(events, full_gap=FULL_GAP):
    """Decode one port.

    events is a time-ordered list of ("symbol", arrival, samples, origin),
    ("close", cycle) for a falling port enable, and ("reset", n, delay) for a
    core reset whose rst_n is first sampled low at edge n and reaches the core
    delay edges later (4, or 0 with test_mode high). origin is the edge at
    which the core cycle count was 0. A close's cycle is the one in which the
    first symbol that the enable drops would have been written, WRITE_DELAY
    cycles after that symbol's arrival edge, and a window whose deadline
    falls in that cycle or earlier is closed by its deadline. Returns
    (arrival, due, decision) for every delivered symbol. full_gap changes the
    deadline rule, so that a test can show which rule its traffic depends on.
    """
    delivered = []
    segment = []

    def finish(close_cycle, due_limit):
        if not segment:
            return
        arrivals = [symbol[0] for symbol in segment]
        entries = [symbol_entry(symbol[1], symbol[0] - symbol[2]) for symbol in segment]
        for (arrival, _, _), decision in zip(segment, decode_segment(entries, arrivals, close_cycle, full_gap)):
            due = arrival + LATENCY
            if due_limit is None or due <= due_limit:
                delivered.append((arrival, due, decision))
        segment.clear()

    for position, event in enumerate(events):
        if event[0] == "symbol":
            segment.append((event[1], event[2], event[3]))
        elif event[0] == "close":
            # a core reset after the close still stops the decisions due after it
            resets = [later[1] + later[2] for later in events[position + 1:] if later[0] == "reset"]
            finish(event[1], resets[0] if resets else None)
        elif event[0] == "reset":
            finish(None, event[1] + event[2])
        else:
            raise ValueError("unknown event %r" % (event,))
    finish(None, None)
    return delivered


def output_stream(port_events):
    """Merge the ports' decisions into (edge, lane, port, decision) by the lane rule."""
    due = {}
    for port, events in enumerate(port_events):
        for arrival, edge, decision in decode_port(events):
            due.setdefault(edge, []).append((port, decision))
    stream = []
    for edge in sorted(due):
        group = sorted(due[edge])
        if len(group) > 2:
            raise AssertionError("%d decisions due at edge %d" % (len(group), edge))
        for lane, (port, decision) in enumerate(group):
            stream.append((edge, lane, port, decision))
    return stream


# clause 40 style encoder

class Encoder:
    """Random code sequences with Gaussian noise of the given deviation in
    sample units, and outliers (a sample drawn uniformly over its range) with
    the given probability."""

    def __init__(self, rng, noise=0.0, outliers=0.0):
        self.rng = rng
        self.noise = noise
        self.outliers = outliers
        self.state = rng.randrange(STATES)

    def symbol(self):
        branch = self.rng.randrange(4)
        self.state, subset = TRELLIS[self.state][branch]
        pattern = tuple_pattern(subset, self.rng.randrange(2))
        levels = []
        for kind in pattern:
            if kind == "X":
                levels.append(self.rng.choice((-1, 1)))
            else:
                levels.append(self.rng.choice((-2, 0, 2)))
        samples = []
        for level in levels:
            value = 32 * level
            if self.noise:
                value += self.rng.gauss(0.0, self.noise)
            if self.outliers and self.rng.random() < self.outliers:
                value = self.rng.randrange(-128, 128)
            samples.append(max(-128, min(127, int(round(value)))))
        return levels, samples


def pack_samples(samples):
    word = 0
    for pair, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * pair)
    return word


# self-test

def self_test():
    failures = []

    for state in range(STATES):
        for branch in range(4):
            if TRELLIS[state][branch] != encoder_transition(state, branch):
                failures.append("trellis row %d branch %d disagrees with the encoder equations" % (state, branch))

    for sample in range(-128, 128):
        metric_x, metric_y, sign, y_bit = pair_metrics(sample)
        best_x = min(abs(sample - 32 * level) for level in (-1, 1))
        best_y = min(abs(sample - 32 * level) for level in (-2, 0, 2))
        if metric_x != min(best_x // 4, 15) or metric_y != min(best_y // 4, 15):
            failures.append("1D metric of sample %d" % sample)
        if abs(sample - 32 * nearest_level("Y", sign, y_bit)) != best_y:
            failures.append("nearest Y point of sample %d" % sample)
        if abs(sample - 32 * nearest_level("X", sign, y_bit)) != best_x:
            failures.append("nearest X point of sample %d" % sample)

    rng = random.Random(1)
    for _ in range(2000):
        samples = [rng.randrange(-128, 128) for _ in range(4)]
        relative, best, _, _ = subset_metrics(samples)
        if entry_relative_metrics(symbol_entry(samples, 0)) != relative:
            failures.append("bank entry round trip of %r" % (samples,))

    # clean traffic decodes exactly, windows full and closed early
    def run(count, noise, seed, spacing, close_at=None):
        encoder = Encoder(random.Random(seed), noise)
        events = []
        sent = []
        arrival = 100
        for index in range(count):
            levels, samples = encoder.symbol()
            events.append(("symbol", arrival, samples, 0))
            sent.append((arrival, levels_decision(levels)))
            arrival += spacing(index)
            if close_at is not None and index == close_at:
                events.append(("close", arrival))
                arrival += 50
        return events, sent

    for name, spacing, close_at in (("full windows", lambda index: 7 + (index % 5 == 0), None),
                                    ("deadline closes", lambda index: 7 if index % 40 else 600, None),
                                    ("enable close", lambda index: 7, 70)):
        events, sent = run(400, 0.0, 7, spacing, close_at)
        decoded = decode_port(events)
        if [decision for _, _, decision in decoded] != [decision for _, decision in sent]:
            failures.append("clean traffic with %s does not decode exactly" % name)
        if any(due != arrival + LATENCY for arrival, due, _ in decoded):
            failures.append("latency of %s" % name)

    # a planted wrong decision must be caught
    events, sent = run(200, 0.0, 9, lambda index: 7)
    decoded = decode_port(events)
    expected = [decision for _, decision in sent]
    expected[57] ^= 0x4
    if [decision for _, _, decision in decoded] == expected:
        failures.append("a planted wrong decision was not detected")

    # noisy traffic keeps the spread bound and decodes better than slicing
    events, sent = run(600, 8.0, 11, lambda index: 7)
    decoded = decode_port(events)
    decoded_errors = sum(decision != truth for (_, _, decision), (_, truth) in zip(decoded, sent))
    sliced_errors = 0
    for event, (_, truth) in zip([event for event in events if event[0] == "symbol"], sent):
        sliced = [max(-2, min(2, int(round(sample / 32.0)))) for sample in event[2]]
        sliced_errors += levels_decision(sliced) != truth
    if decoded_errors >= sliced_errors:
        failures.append("noisy decoding (%d errors) is not better than slicing (%d)" % (decoded_errors, sliced_errors))

    # a core reset keeps decisions due up to n + 4, or up to n with test_mode high
    events = [("symbol", 100, [32, 32, 32, 32], 0), ("symbol", 105, [32, 32, 32, 32], 0), ("reset", 100 + LATENCY - 4, 4)]
    if [due for _, due, _ in decode_port(events)] != [100 + LATENCY]:
        failures.append("core reset boundary")
    events[-1] = ("reset", 100 + LATENCY, 0)
    if [due for _, due, _ in decode_port(events)] != [100 + LATENCY]:
        failures.append("core reset boundary with test_mode high")

    for failure in failures:
        print("FAIL " + failure)
    print("self-test %s: %d failures" % ("passed" if not failures else "failed", len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Racer-TCD reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against clean and planted cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
