"""Writes the test cases of tests/cases from fixed seeds."""

import argparse
from pathlib import Path

import numpy as np

from . import signals
from .casefiles import Case, write_case
from .sheki_eq import PORTS, SIDE_BEATS, Header, block_bins, equalize_slot, pack_pair
from .signals import (build_table, filter_words, header_beat, pulse_compensation,
                      pulse_response, ripple_compensation, simulate_allocation, to_beats)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Filters of the common table
PULSE3 = (0.28, 1.0, 0.28)
PULSE5 = (0.05, 0.2, 1.0, 0.2, 0.05)
BASE_PULSE3 = 0
BASE_PULSE5 = 65
BASE_RIPPLE = 130

AMPLITUDE = 0.08
ESTIMATE_ERROR_DB = 25.0


def common_table():
    return build_table({
        BASE_PULSE3: filter_words(pulse_compensation(PULSE3)),
        BASE_PULSE5: filter_words(pulse_compensation(PULSE5)),
        BASE_RIPPLE: filter_words(ripple_compensation),
    })


def shaping_for(base):
    if base == BASE_PULSE3:
        return lambda frequency: pulse_response(PULSE3, frequency)
    if base == BASE_PULSE5:
        return lambda frequency: pulse_response(PULSE5, frequency)
    return None


def exact_gain(base, frequency):
    if base == BASE_PULSE3:
        return pulse_compensation(PULSE3)(frequency)
    if base == BASE_PULSE5:
        return pulse_compensation(PULSE5)(frequency)
    return ripple_compensation(frequency)


class Streams:
    def __init__(self, table):
        self.bins = [[] for _ in range(PORTS)]
        self.estimates = [[] for _ in range(PORTS)]
        self.table = table
        self.allocations = []

    def add_set(self, allocation, blocks, base, nvar=None):
        for port in range(PORTS):
            self.estimates[port] += allocation.set_stream(port, blocks, base, nvar)

    def add_blocks(self, allocation):
        for block in range(len(allocation.symbols)):
            for port in range(PORTS):
                self.bins[port] += to_beats(allocation.bins[port][block])

    def add_allocation(self, allocation, base, nvar=None):
        self.allocations.append((allocation, base))
        self.add_set(allocation, len(allocation.symbols), base, nvar)
        self.add_blocks(allocation)

    def case(self):
        return Case(self.bins, self.estimates, self.table)


def check_headroom(name, allocation):
    if allocation.clipped:
        raise ValueError(f"{name}: {allocation.clipped} components clipped in quantization")


def evm(measured, reference):
    measured = np.asarray(measured)
    reference = np.asarray(reference)
    return float(np.sqrt(np.sum(np.abs(measured - reference) ** 2) / np.sum(np.abs(reference) ** 2)))


def floating_equalizer(allocation, base, block):
    """Widely linear MMSE of the plan in floating point, on the quantized inputs."""
    bins = 12 * allocation.prb
    y = np.array([[complex(*v) for v in allocation.bins[port][block]] for port in range(PORTS)])
    h = np.array([[complex(*v) for v in allocation.estimates[port]] for port in range(PORTS)])
    m = np.sum(np.conj(h) * y, axis=0)
    g = np.sum(np.abs(h) ** 2, axis=0)
    k = np.arange(bins)
    mirror = (bins // 2 - k) % bins
    regular = m + 1j * np.conj(m[mirror])
    estimate = regular / (g + g[mirror] + allocation.nvar)
    for k_self in (bins // 4, 3 * bins // 4):
        estimate[k_self] = (m[k_self] + 1j * np.conj(m[k_self])) / (2 * g[k_self] + allocation.nvar)
    return estimate * exact_gain(base, k / bins)


def allocation_figures(result, streams):
    """EVM of the model output and of the floating-point equalizer.

    The reference is the transmitted block times the exact gain of its filter, which is the
    unshaped pi/2-BPSK block wherever the filter compensates the shaping.
    """
    model_out, float_out, symbols = [], [], []
    position = 0
    for allocation, base in streams.allocations:
        for block in range(len(allocation.symbols)):
            issued = result.issued[position]
            half = issued.bins // 2
            start = sum(b.bins // 2 for b in result.issued[:position])
            values = block_bins(issued, result.pairs[start:start + half])
            model_out.append(np.array([complex(*v) for v in values]) / 4096)
            float_out.append(floating_equalizer(allocation, base, block))
            frequency = np.arange(issued.bins) / issued.bins
            symbols.append(exact_gain(base, frequency) * allocation.shaped[block])
            position += 1
    model_out = np.concatenate(model_out)
    float_out = np.concatenate(float_out)
    symbols = np.concatenate(symbols)
    difference = (model_out - float_out) * 4096
    return {
        "evm_model": evm(model_out, symbols),
        "evm_float": evm(float_out, symbols),
        "model_minus_float_rms_lsb": float(np.sqrt(np.mean(np.abs(difference) ** 2))),
        "model_minus_float_max_lsb": float(np.max(np.abs(np.concatenate(
            [difference.real, difference.imag])))),
    }


# Cases

def workload():
    rng = np.random.default_rng(20261222)
    streams = Streams(common_table())
    allocation = simulate_allocation(rng, 80, 17, snr_db=8.0, amplitude=AMPLITUDE,
                                     estimate_error_db=ESTIMATE_ERROR_DB,
                                     shaping=shaping_for(BASE_PULSE3))
    check_headroom("workload", allocation)
    streams.add_allocation(allocation, BASE_PULSE3)
    return streams, {}


def allocation_sizes():
    return [prb for prb in range(1, 81)
            if all(factor in (2, 3, 5) for factor in prime_factors(prb))]


def prime_factors(value):
    factors = []
    divisor = 2
    while value > 1:
        while value % divisor == 0:
            factors.append(divisor)
            value //= divisor
        divisor += 1
    return factors


def sizes():
    rng = np.random.default_rng(1)
    streams = Streams(common_table())
    order = list(rng.permutation(allocation_sizes()))
    bases = (BASE_PULSE3, BASE_PULSE5, BASE_RIPPLE)
    for position, prb in enumerate(order):
        base = bases[position % 3]
        allocation = simulate_allocation(rng, int(prb), int(rng.integers(1, 3)),
                                         snr_db=float(rng.uniform(5.0, 25.0)),
                                         amplitude=AMPLITUDE,
                                         estimate_error_db=ESTIMATE_ERROR_DB,
                                         shaping=shaping_for(base))
        check_headroom("sizes", allocation)
        streams.add_allocation(allocation, base)
    return streams, {}


def planned_sets(name, seed, plan):
    """Streams of one set for each (PRB, blocks, SNR in dB, amplitude, BASE) of the plan."""
    rng = np.random.default_rng(seed)
    streams = Streams(common_table())
    for prb, blocks, snr_db, amplitude, base in plan:
        allocation = simulate_allocation(rng, prb, blocks, snr_db, amplitude,
                                         ESTIMATE_ERROR_DB, shaping_for(base))
        check_headroom(name, allocation)
        streams.add_allocation(allocation, base)
    return streams, {}


def sets():
    return planned_sets("sets", 2, ((80, 2, 5.0, 0.08, BASE_PULSE3),
                                    (15, 3, 15.0, 0.05, BASE_PULSE5),
                                    (1, 4, 25.0, 0.1, BASE_RIPPLE),
                                    (80, 1, 20.0, 0.07, BASE_PULSE5)))


def small():
    return planned_sets("small", 7, ((1, 64, 15.0, 0.1, BASE_PULSE3),
                                     (2, 12, 20.0, 0.08, BASE_PULSE5),
                                     (2, 12, 10.0, 0.08, BASE_RIPPLE)))


def tails():
    rng = np.random.default_rng(5)
    streams = Streams(common_table())
    allocation = simulate_allocation(rng, 10, 32, snr_db=12.0, amplitude=AMPLITUDE,
                                     estimate_error_db=ESTIMATE_ERROR_DB,
                                     shaping=shaping_for(BASE_PULSE5))
    check_headroom("tails", allocation)
    streams.add_allocation(allocation, BASE_PULSE5)
    return streams, {}


def errors():
    rng = np.random.default_rng(3)
    streams = Streams(common_table())

    def allocation(prb, blocks):
        result = simulate_allocation(rng, prb, blocks, 15.0, AMPLITUDE, ESTIMATE_ERROR_DB,
                                     shaping_for(BASE_PULSE3))
        check_headroom("errors", result)
        return result

    def random_beats(count, last=True):
        beats = []
        for beat in range(count):
            values = [int(v) for v in rng.integers(-3000, 3000, 4)]
            beats.append((int(last and beat == count - 1),
                          pack_pair(values[:2], values[2:])))
        return beats

    def block_beats(source, port, block, length=None, tail=None):
        beats = to_beats(source.bins[port][block])
        if length is not None and length < len(beats):
            beats = to_beats(source.bins[port][block][:2 * length])
        elif length is not None:
            beats = [(0, data) for _, data in beats] + random_beats(length - len(beats))
        return beats

    # Bin blocks ending early, late and without tlast
    first = allocation(8, 3)
    streams.add_set(first, 3, BASE_PULSE3)
    for block in range(3):
        for port in range(PORTS):
            if block == 0 and port == 1:
                beats = block_beats(first, port, block, length=30)
            elif block == 1 and port == 2:
                beats = block_beats(first, port, block, length=60)
            elif block == 2 and port == 3:
                beats = [(0, data) for _, data in to_beats(first.bins[port][block])]
                beats += [(0, data) for _, data in random_beats(SIDE_BEATS - len(beats))]
                beats += random_beats(6)
            else:
                beats = block_beats(first, port, block)
            streams.bins[port] += beats

    # Estimate sets ending early and late
    second = allocation(5, 1)
    for port in range(PORTS):
        stream = second.set_stream(port, 1, BASE_PULSE3)
        if port == 0:
            stream = stream[:21]
            stream[-1] = (1, stream[-1][1])
        elif port == 2:
            stream = [(0, data) for _, data in stream] + random_beats(6)
        streams.estimates[port] += stream
        streams.bins[port] += block_beats(second, port, 0)

    # Invalid headers, then a set whose port 0 part is a lone header
    invalid = {
        1: [header_beat(Header(0, 1, 1000, 0))] + random_beats(30),
        2: [header_beat(Header(81, 1, 1000, 0), last=True)],
        3: [header_beat(Header(6, 0, 1000, 0))] + random_beats(36),
    }
    third = allocation(6, 2)
    for port in range(PORTS):
        streams.estimates[port] += invalid.get(port, [])
        if port == 0:
            streams.estimates[port].append(header_beat(Header(6, 2, third.nvar, BASE_PULSE3),
                                                       last=True))
        else:
            streams.estimates[port] += third.set_stream(port, 2, BASE_PULSE3)
    for block in range(2):
        for port in range(PORTS):
            length = 1 if block == 1 and port == 0 else None
            streams.bins[port] += block_beats(third, port, block, length=length)

    # Ports disagreeing on PRB, larger then smaller than port 0
    for own_prb, prb, port_off in ((5, 4, 1), (4, 5, 3)):
        shared = allocation(prb, 1)
        other = allocation(own_prb, 1)
        for port in range(PORTS):
            if port == port_off:
                streams.estimates[port] += other.set_stream(port, 1, BASE_PULSE3)
            else:
                streams.estimates[port] += shared.set_stream(port, 1, BASE_PULSE3)
            streams.bins[port] += block_beats(shared, port, 0)

    # Ports disagreeing on BLOCKS
    fourth = allocation(6, 2)
    split = allocation(6, 1)
    for port in range(PORTS):
        if port == 2:
            streams.estimates[port] += fourth.set_stream(port, 1, BASE_PULSE3)
            streams.estimates[port] += split.set_stream(port, 1, BASE_PULSE3)
        else:
            streams.estimates[port] += fourth.set_stream(port, 2, BASE_PULSE3)
    for block in range(2):
        for port in range(PORTS):
            streams.bins[port] += block_beats(fourth, port, block)

    # Ports disagreeing on BASE, then on NVAR alone
    fifth = allocation(3, 1)
    for port in range(PORTS):
        base = BASE_PULSE5 if port == 3 else BASE_PULSE3
        streams.estimates[port] += fifth.set_stream(port, 1, base)
        streams.bins[port] += block_beats(fifth, port, 0)
    sixth = allocation(3, 1)
    for port in range(PORTS):
        nvar = 7 * sixth.nvar + 12345 if port == 1 else None
        streams.estimates[port] += sixth.set_stream(port, 1, BASE_PULSE3, nvar)
        streams.bins[port] += block_beats(sixth, port, 0)

    # Clean set after the errors
    last = allocation(10, 1)
    streams.add_allocation(last, BASE_PULSE3)

    expected = {"COUNT_BLOCKS": 13, "COUNT_MISMATCH": 5, "COUNT_BIN_LENGTH": 4,
                "COUNT_EST_LENGTH": 3, "COUNT_HEADER": 3}
    return streams, expected


def edges():
    rng = np.random.default_rng(4)
    unity_words = filter_words(signals.unity)
    largest_words = [0xFFFF_FFFF_FFFF_FFFF] * 65
    alternating = []
    for w in range(65):
        fields = [0xFFFF * ((w + position) % 2) for position in range(4)]
        if w == 32:
            fields = [0xFFFF, 0x0000, 0, 0]
        alternating.append(sum(value << (16 * position) for position, value in enumerate(fields)))
    table = build_table({0: unity_words, 65: largest_words, 130: alternating})
    for word in range(195, 256):
        table[word] = int(rng.integers(0, 1 << 63)) * 2 + int(rng.integers(0, 2))
    streams = Streams(table)

    def stream_set(prb, blocks, nvar, base, estimates):
        header = Header(prb, blocks, nvar, base)
        return [header_beat(header)] + to_beats(estimates)

    def add(prb, block_values, estimate_values, nvar, base):
        for port in range(PORTS):
            streams.estimates[port] += stream_set(prb, len(block_values), nvar, base,
                                                  estimate_values[port])
        for values in block_values:
            for port in range(PORTS):
                streams.bins[port] += to_beats(values[port])

    def draw(choices, bins):
        picks = rng.choice(np.asarray(choices), size=(PORTS, bins, 2))
        return [[(int(re), int(im)) for re, im in port] for port in picks]

    corners = (-32768, 32767)
    extremes = (-32768, -32767, -1, 0, 1, 32766, 32767)

    # Full-scale components, NVAR 0
    add(2, [draw(corners, 24) for _ in range(2)], draw(corners, 24), 0, 0)
    all_same = [[(-32768, -32768)] * 12 for _ in range(PORTS)]
    add(1, [all_same], all_same, 0, 0)

    # Zero estimates, with NVAR 0 and with a nonzero NVAR
    zeros = [[(0, 0)] * 12 for _ in range(PORTS)]
    add(1, [draw(extremes, 12)], zeros, 0, 0)
    add(1, [draw(extremes, 12)], zeros, 123456, 0)

    # Tiny denominators
    add(3, [draw(corners, 36)], draw((-1, 0, 1), 36), 0, 0)

    # Large gains
    gained = simulate_allocation(rng, 4, 1, 30.0, AMPLITUDE, 40.0)
    small_estimates = [[(re // 3, im // 3) for re, im in port] for port in gained.estimates]
    add(4, [[gained.bins[port][0] for port in range(PORTS)]], small_estimates, 0, 65)

    # NVAR near 2^32 - 1
    add(2, [draw(corners, 24)], draw(corners, 24), 0xFFFFFFFF, 130)
    add(2, [draw(extremes, 24)], draw((-1, 0, 1), 24), 0xFFFFFFFE, 130)

    # Largest numerators of either sign
    quarter = 3
    lo_bins = [k for k in range(12) if k <= quarter or 6 < k < 9]
    estimates = [[(-32768, -32768)] * 12 for _ in range(PORTS)]
    for lo_value, hi_value in (((-32768, -32768), (32767, -32768)),
                               ((32767, 32767), (-32768, 32767))):
        values = [lo_value if k in lo_bins else hi_value for k in range(12)]
        add(1, [[values] * PORTS], estimates, 0, 0)

    # Extreme values with extreme NVAR, last filter slot at word 255
    for nvar in (1, 0x7FFFFFFF, 0xFFFFFFFF):
        add(5, [draw(extremes, 60)], draw(extremes, 60), nvar, 191)

    # Gains of a few LSB, where the low bits of n * r reach an unclamped output
    tiny = tuple(range(-8, 9))
    for nvar in (0, 1, 2, 3):
        add(5, [draw(tiny, 60) for _ in range(2)], draw((-1, 0, 1), 60), nvar, 0)

    return streams, {}


CASES = {
    "workload": workload,
    "sizes": sizes,
    "sets": sets,
    "tails": tails,
    "small": small,
    "errors": errors,
    "edges": edges,
}


def edge_figures(result, table):
    figures = {"zero_denominator_lanes": 0, "quotient_clamps_high": 0, "quotient_clamps_low": 0,
               "output_saturations_high": 0, "output_saturations_low": 0,
               "largest_denominator_bits": 0, "largest_numerator_bits": 0}
    for block in result.issued:
        for slot in range(block.bins // 2):
            trace = equalize_slot(block, table, slot)
            for recip in (trace.recip_lo, trace.recip_hi):
                figures["zero_denominator_lanes"] += recip is None
            for value in trace.q_lo + trace.q_hi:
                figures["quotient_clamps_high"] += value == (1 << 23) - 1
                figures["quotient_clamps_low"] += value == -(1 << 23)
            for value in trace.out_lo + trace.out_hi:
                figures["output_saturations_high"] += value == 32767
                figures["output_saturations_low"] += value == -32768
            figures["largest_denominator_bits"] = max(figures["largest_denominator_bits"],
                                                      trace.d_lo.bit_length(),
                                                      trace.d_hi.bit_length())
            figures["largest_numerator_bits"] = max(figures["largest_numerator_bits"],
                                                    *(abs(value).bit_length()
                                                      for value in trace.n_lo + trace.n_hi))
    return figures


def check_edges(figures):
    if not all(figures.values()) or figures["largest_denominator_bits"] != 35:
        raise ValueError(f"edges: an extreme is not reached: {figures}")


def write_readme(directory):
    width = max(len(name) for name in DESCRIPTIONS) + 4
    rule = "=" * width + " " + "=" * max(len(text) for text in DESCRIPTIONS.values())
    rows = [f"{'``' + name + '``':<{width}} {text}" for name, text in DESCRIPTIONS.items()]
    table = "\n".join([rule, f"{'Case':<{width}} Content", rule] + rows + [rule])
    (directory / "README.rst").write_text(README.format(cases=table))


DESCRIPTIONS = {
    "workload": "17 blocks of 80 PRBs in one set on all four ports, 8 dB per port",
    "sizes": "one set per allocation size of the form 2^a 3^b 5^c, in a fixed random order",
    "sets": "back-to-back sets of 80, 15, 1 and 80 PRBs with their own NVAR and BASE",
    "tails": "32 blocks of 10 PRBs in one set on all four ports",
    "small": "64 blocks of 1 PRB in one set, then two sets of 12 blocks of 2 PRBs, on all four ports",
    "errors": "length errors, invalid headers and port mismatches, each with its counter",
    "edges": "full-scale inputs and numerators, zero and tiny denominators, saturation, "
             "NVAR near 2^32 - 1, gains of a few LSB",
}

README = """Test cases
==========

The folders here are generated by the reference model. They are written from fixed seeds by
running ``python3 -m model.generate`` from the repository root, which rewrites the same files
each time. They must not be edited by hand.

Every case folder holds plain hex files that ``$readmemh`` reads.

================= ============================================================================
File              Content
================= ============================================================================
``table.hex``     The 256 filter-table words, 16 hex digits each
``bin<p>.hex``    Bin stream of port p, one beat a line: tlast digit, then 16 digits of tdata
``est<p>.hex``    Estimate stream of port p, header beats included, same layout
``out.hex``       Expected output pairs in output order: tlast digit, then ``idft_tdata``
``counts.hex``    16 words of 8 hex digits, listed below
================= ============================================================================

========= ======================================================================
Word      Content of ``counts.hex``
========= ======================================================================
0 to 3    Bin beats of ports 0 to 3
4 to 7    Estimate beats of ports 0 to 3
8         Expected output pairs
9         Expected ``COUNT_BLOCKS``
10        Expected ``COUNT_MISMATCH``
11        Expected ``COUNT_BIN_LENGTH``
12        Expected ``COUNT_EST_LENGTH``
13        Expected ``COUNT_HEADER``
14        Number of 960-bin blocks at the start of the output
15        Zero
========= ======================================================================

Blocks bind to sets by count, so the expected output does not depend on timing. A testbench
may space the beats of each stream as it likes, as long as each stream keeps its order.

All cases but ``edges`` share one filter table. It holds the compensation of a three-tap
pulse (0.28, 1, 0.28) at ``BASE`` 0, of a five-tap pulse (0.05, 0.2, 1, 0.2, 0.05) at
``BASE`` 65 and of an amplitude ripple that is not symmetric about f = 1/4 at ``BASE`` 130.
The pulses act on the real sequence of the pi/2-BPSK symbols, so the shaped bins keep the
mirror relation of the pair order. The data use the matching pulse at the transmitter, and
the ripple filter leaves its gain on the output.

``python3 -m model.trace tests/cases/NAME`` checks a case against the model. With
``--actual FILE`` it compares output pairs in the format of ``out.hex`` and prints every
intermediate value of the first pair that differs, and ``--block B --slot P`` prints those
of one slot.

{cases}
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Sheki-EQ test cases.")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args(argv)

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        streams, expected = build()
        result = write_case(arguments.output / name, streams.case())
        counters = result.counters()
        for counter, value in expected.items():
            if counters[counter] != value:
                raise ValueError(f"{name}: {counter} is {counters[counter]}, expected {value}")
        line = " ".join(f"{key}={value}" for key, value in counters.items())
        print(f"{name}: {len(result.pairs)} pairs {line}")
        if name in ("workload", "sizes", "sets", "tails", "small"):
            figures = allocation_figures(result, streams)
            print("  " + " ".join(f"{key}={value:.4g}" for key, value in figures.items()))
        if name == "edges":
            figures = edge_figures(result, streams.table)
            print("  " + " ".join(f"{key}={value}" for key, value in figures.items()))
            check_edges(figures)
    write_readme(arguments.output)


if __name__ == "__main__":
    main()
