#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
from mutate import MUTANTS

SUMMARY = re.compile(
    r"^lockstep: seed (\d+), (\d+) us, (legal|short) resets, (\d+) core cycles, (\d+) link cycles, "
    r"(\d+) reset pulses, (\d+) samples, (\d+) different, (\d+) readout words, (\d+) config words, "
    r"(\d+) stream cycles$")


def read_run(folder, mutant, seed):
    # the run's figures if it printed them, and why it did not complete
    base = folder / f"mutant{mutant}_seed{seed}"
    try:
        status = (base.with_suffix(".status")).read_text().strip()
        lines = (base.with_suffix(".log")).read_text().splitlines()
    except OSError as error:
        return None, f"missing output ({error.strerror}: {error.filename})"
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("lockstep:")]
    if len(summaries) != 1 or summaries[0] is None:
        return None, f"ended with status {status} and no readable summary line"
    figures = summaries[0].groups()
    different = int(figures[7])
    run = {
        "length_us": int(figures[1]),
        "resets": figures[2],
        "core_cycles": int(figures[3]),
        "pulses": int(figures[5]),
        "different": different,
        "readout_words": int(figures[8]),
        "first": next((line for line in lines if "DIFFERENT at" in line), ""),
    }
    last = lines[-1]
    if int(figures[0]) != seed:
        return run, f"summary is of seed {figures[0]}"
    if (last, different == 0) not in (("LOCKSTEP SAME", True), ("LOCKSTEP DIFFERENT", False)):
        return run, f"last line {last!r} does not match {different} differences"
    if status != "0":
        error = next((line.strip() for line in lines if "error" in line.lower()), "no error line")
        return run, f"ended with status {status}, first error: {error}"
    return run, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        mutants = [int(word) for word in args.mutants.split()]
        seeds = [int(word) for word in args.seeds.split()]
    except ValueError:
        print(f"FAIL survivors: mutants {args.mutants!r} or seeds {args.seeds!r} are not numbers")
        return 1
    unknown = [mutant for mutant in mutants if mutant not in MUTANTS]
    if not mutants or not seeds or unknown:
        print(f"FAIL survivors: no mutants or seeds given, or no edit for mutant {unknown}")
        return 1

    # RUNS
    rows = []
    broken = []
    differed = []
    conditions = set()
    for mutant in mutants:
        core_cycles = pulses = words = 0
        seeds_differed = []
        seeds_broken = []
        for seed in seeds:
            run, reason = read_run(args.folder, mutant, seed)
            if reason:
                seeds_broken.append(seed)
                broken.append(f"mutant {mutant} seed {seed}: {reason}")
            if run is None:
                continue
            conditions.add((run["length_us"], run["resets"]))
            core_cycles += run["core_cycles"]
            pulses += run["pulses"]
            words += run["readout_words"]
            if run["different"]:
                seeds_differed.append(seed)
                differed.append(f"mutant {mutant} seed {seed}: {run['different']} samples, first {run['first']}")
        faults = []
        if seeds_differed:
            faults.append(f"different in seeds {', '.join(str(seed) for seed in seeds_differed)}")
        if seeds_broken:
            faults.append(f"seeds {', '.join(str(seed) for seed in seeds_broken)} did not complete")
        result = "FAIL, " + ", ".join(faults) if faults else "same at every port"
        rows.append((mutant, len(seeds) - len(seeds_broken), core_cycles, pulses, words, result))

    # REPORT
    length = ", ".join(f"{us} us a seed with {resets} resets" for us, resets in sorted(conditions)) or "no run completed"
    if seeds == list(range(seeds[0], seeds[-1] + 1)):
        seed_list = f"seeds {seeds[0]} to {seeds[-1]}"
    else:
        seed_list = "seeds " + ", ".join(str(seed) for seed in seeds)
    lines = [
        f"Survivors in lockstep with the unmutated top: {seed_list}, {length}",
        "",
        f"{'mutant':>6}  {'complete':>8}  {'core cycles':>11}  {'resets':>6}  {'readout words':>13}  result",
    ]
    for mutant, completed, core_cycles, pulses, words, result in rows:
        lines.append(f"{mutant:>6}  {completed:>8}  {core_cycles:>11,}  {pulses:>6,}  {words:>13,}  {result}")
    lines.append("")
    for mutant in mutants:
        lines.append(f"{mutant:>6}  {MUTANTS[mutant]['change']}")
    if broken or differed:
        lines.append("")
        lines.extend(broken + differed)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # VERDICT
    total = sum(row[2] for row in rows)
    faults = []
    if differed:
        named = sorted({int(line.split()[1]) for line in differed})
        faults.append(f"mutant {', '.join(str(m) for m in named)} differed at a port in {len(differed)} runs")
    if broken:
        faults.append(f"{len(broken)} of {len(mutants) * len(seeds)} runs did not complete")
    if faults:
        print(f"FAIL survivors: {', '.join(faults)}, see {args.report}")
        return 1
    print(f"pass survivors: {len(mutants)} mutants, {len(seeds)} seeds each, {length}, "
          f"no port differed in {total:,} core cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
