#!/usr/bin/env python3
import argparse
import random
import sys
import time

from histogram import BANKS, FRAME_BINS, HistogramModel, QUEUE_DEPTH, WAIT_LIMIT, BINS
from lane import LANES, SEGMENT_CHOICES, WINDOW_BUCKETS, LaneConfig, bank_of, combine, place, reset_lanes

CYCLES = 1_000_000
SEED = 0x5C0A
CHARGE = 1000       # drops do not depend on the charge
LAST_FULL_BUCKET = 60   # highest phase_bucket that keeps every lane in the window at reset


# WORKLOADS

def uniform_phase(lanes, rng):
    phase_rf = rng.randrange(4096)
    phase_bucket = rng.randint(0, LAST_FULL_BUCKET)
    return [(place(config, phase_rf, phase_bucket).bin, CHARGE) for config in lanes]


def uniform_bins(lanes, rng):
    return [(rng.randrange(BINS), CHARGE) for _ in lanes]


def measure(workload, cycles, seed, drains):
    """Offer one workload for a number of cycles. With drains, a new drain
    starts whenever the last one has ended."""
    rng = random.Random(seed)
    lanes = reset_lanes()
    model = HistogramModel()
    for _ in range(cycles):
        if drains and not model.busy:
            model.start_drain(0)
        model.step(workload(lanes, rng))
    offered = sum(model.accepted) + sum(model.dropped)
    return dict(offered=offered, dropped=sum(model.dropped), ppm=1e6 * sum(model.dropped) / offered,
                peak=max(model.peak_occupancy), drains=len(model.frames) / (BINS // FRAME_BINS))


def queue_chain_drop_rate(lanes=LANES, banks=BANKS, depth=QUEUE_DEPTH, iterations=5000):
    """Exact drop rate of one bank queue under independent uniform bins, from
    the stationary distribution of its occupancy at the start of a cycle."""
    p = 1 / banks
    arrivals = [0.0] * (lanes + 1)
    for n in range(lanes + 1):
        ways = 1
        for i in range(n):
            ways = ways * (lanes - i) // (i + 1)
        arrivals[n] = ways * p ** n * (1 - p) ** (lanes - n)
    state = [1.0] + [0.0] * depth
    for _ in range(iterations):
        following = [0.0] * (depth + 1)
        for occupancy, weight in enumerate(state):
            for n, chance in enumerate(arrivals):
                taken = min(n, depth - occupancy)
                following[occupancy - (occupancy > 0) + taken] += weight * chance
        state = following
    dropped = sum(weight * chance * max(0, n - (depth - occupancy))
                  for occupancy, weight in enumerate(state) for n, chance in enumerate(arrivals))
    return dropped / (lanes * p)


# FIXED PHASE WITH ONE DRAIN

def fixed_phase_prediction(lanes, phase_rf, phase_bucket, drain_first=0):
    """Drops of a run that holds one phase from before a drain to after it.

    A bank that gets one update every cycle keeps one entry standing, so each
    drain op to it waits the full 8 cycles and leaves one more entry standing.
    From the seventh such op on, each costs one drop. Returns None where two
    lanes share a bank, which this rule does not cover."""
    banks = [bank_of(p.bin) for p in (place(c, phase_rf, phase_bucket) for c in lanes) if p.in_window]
    if len(set(banks)) != len(banks):
        return None
    frames = range(drain_first // FRAME_BINS, BINS // FRAME_BINS)
    standing = QUEUE_DEPTH - 2
    return sum(max(0, FRAME_BINS * sum(1 for f in frames if f % BANKS == bank) - standing)
               for bank in banks)


def fixed_phase_run(lanes, phase_rf, phase_bucket, drain_first=0, lead=100, **options):
    offers = [(p.bin, CHARGE) if p.in_window else None
              for p in (place(c, phase_rf, phase_bucket) for c in lanes)]
    model = HistogramModel(**options)
    for _ in range(lead):
        model.step(offers)
    model.start_drain(drain_first)
    while model.busy:
        model.step(offers)
    for _ in range(lead):
        model.step(offers)
    return sum(model.dropped), model.cycle


# REPORTS

def report_throughput(cycles, seed):
    print("Drop rate, %d cycles, seed 0x%X, reset configuration" % (cycles, seed))
    print("%-26s %-8s %10s %8s %10s %6s %7s" % ("workload", "drain", "offered", "dropped", "ppm",
                                                  "peak", "drains"))
    for name, workload in (("uniform phase", uniform_phase), ("independent uniform bins", uniform_bins)):
        for drains in (False, True):
            started = time.time()
            result = measure(workload, cycles, seed, drains)
            print("%-26s %-8s %10d %8d %10.3f %6d %7.2f   (%.0f s)"
                  % (name, "running" if drains else "none", result["offered"], result["dropped"],
                     result["ppm"], result["peak"], result["drains"], time.time() - started))
    rate = queue_chain_drop_rate()
    print("independent uniform bins, no drain, stationary queue chain: %.4f ppm" % (1e6 * rate))


def report_bank_spread():
    lanes = reset_lanes()
    distinct = sum(len({bank_of(place(c, phase_rf, 0).bin) for c in lanes}) == LANES
                   for phase_rf in range(4096))
    print("phase_rf values with the four lanes in four banks: %d of 4096" % distinct)


def report_fixed_phase():
    lanes = reset_lanes()
    print("Fixed phase, one drain from bin 0, reset configuration")
    print("%-9s %-12s %-16s %10s %10s %8s" % ("phase_rf", "phase_bucket", "lanes in window",
                                               "predicted", "model", "cycles"))
    failures = 0
    for phase_bucket in (0, 30, 60, 61, 62, 63, 64, 1023):
        for phase_rf in (0, 1500, 3000, 4095):
            inside = [str(c.lane_id) for c in lanes if place(c, phase_rf, phase_bucket).in_window]
            predicted = fixed_phase_prediction(lanes, phase_rf, phase_bucket)
            dropped, cycles = fixed_phase_run(lanes, phase_rf, phase_bucket)
            failures += predicted != dropped
            print("%-9d %-12d %-16s %10s %10d %8d" % (phase_rf, phase_bucket, ",".join(inside) or "none",
                                                      predicted, dropped, cycles))
    print("Drops with the drain starting at DRAIN_FIRST, phase_rf 0, phase_bucket 0")
    for drain_first in (0, 2048, 3584, 3968, 4032, 4088):
        predicted = fixed_phase_prediction(lanes, 0, 0, drain_first)
        dropped, _ = fixed_phase_run(lanes, 0, 0, drain_first)
        failures += predicted != dropped
        print("  DRAIN_FIRST %4d: predicted %4d, model %4d" % (drain_first, predicted, dropped))
    return failures


def report_accuracy():
    print("Charge of the reset tables against the code, high gain below the handover, low gain above the ceiling")
    print("%-8s %-5s %14s %22s" % ("segments", "unit", "error, counts", "within 0.2% from code"))
    for segments in SEGMENT_CHOICES:
        config = LaneConfig(0, segments)
        for unit, codes, expected in (("high", range(1, config.ceiling - 255), lambda x: (x, 0)),
                                      ("low", range(1, 4095), lambda x: (4095, x))):
            ratio = 1 if unit == "high" else 8
            errors = [(combine(config, *expected(x)).charge - ratio * x, x) for x in codes]
            outside = [x for error, x in errors if abs(error) > 0.002 * ratio * x]
            print("%-8d %-5s %6d to %-4d %22d" % (segments, unit, min(errors)[0], max(errors)[0],
                                                   max(outside) + 1 if outside else 1))


def main():
    parser = argparse.ArgumentParser(description="Allocator figures from the histogram model.")
    parser.add_argument("figure", choices=("accuracy", "throughput", "fixed-phase", "all"))
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=SEED)
    args = parser.parse_args()

    failures = 0
    if args.figure in ("accuracy", "all"):
        report_accuracy()
    if args.figure != "accuracy":
        print("queue depth %d, drain wait limit %d cycles, window %d buckets"
              % (QUEUE_DEPTH, WAIT_LIMIT, WINDOW_BUCKETS))
    if args.figure in ("throughput", "all"):
        report_bank_spread()
        report_throughput(args.cycles, args.seed)
    if args.figure in ("fixed-phase", "all"):
        failures += report_fixed_phase()
    if failures:
        print("%d fixed-phase runs differ from the prediction" % failures, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
