#!/usr/bin/env python3
"""Runs of the timing loop over data seeds and stream starts, and their table.

  timing_spread.py runs            print the bench runs, one per line
  timing_spread.py table DIR OUT   read the runs' logs under DIR, write one
                                   row per run to OUT and print a summary
                                   per case; exit 1 when a log is missing,
                                   failed or lacks a figure

Every run is test=timing_figures at the reset gains on a clean signal at the
bench source's level (48 LSB per unit level), with its own data seed and its
own symbol of a segment at which the stream begins, so that the figures hold
over the data and the position of the start and not for one stream only.
The cases follow the figures that the specification gives for the timing
loop:

  quarter   phase-0 samples start 0.25 symbol early or late, nominal rate
  wide      phase-0 samples start 0.45 symbol early or late, nominal rate
  rate      symbol rate 25 ppm high or low, start on the symbol centres
  rate_near symbol rate 25 ppm high or low, start within 0.02 symbol of them
  centred   start on the centres, nominal rate

Every run lasts 420 segments, so that the figures from segment 120 on cover
300 segments.

The seeds, start symbols and near starts are fixed by the run's index, so the
list is the same on every machine.
"""

import glob
import os
import sys

SEGMENT_SYMBOLS = 832
SETTLE = 120

# Case, runs per direction, directions, segments, first seed
CASES = [
    ("quarter", 32, ("-0.25", "0.25"), None, 420, 1001),
    ("wide", 128, ("-0.45", "0.45"), None, 420, 2001),
    ("rate", 40, ("25", "-25"), "centre", 420, 3001),
    ("rate_near", 40, ("25", "-25"), "near", 420, 4001),
    ("centred", 32, ("0",), None, 420, 5001),
]

FIGURES = ("timing_gain", "timing_start_offset", "timing_rate_ppm", "timing_start_symbol", "timing_pull_in",
           "timing_peak", "timing_slip", "timing_lock_losses", "timing_settle_worst", "timing_settle_empty")


def start_symbol(seed):
    return (seed * 409 + 113) % SEGMENT_SYMBOLS


def near_offset(seed):
    # -0.020 to 0.020 symbol in steps of 0.001
    return ((seed * 37) % 41 - 20) / 1000.0


def runs():
    """(case, run name) for every run"""
    listed = []
    for case, count, directions, start, segments, first_seed in CASES:
        seed = first_seed
        for direction in directions:
            for _ in range(count):
                fields = ["test=timing_figures", "segments=%d" % segments, "seed=%d" % seed,
                          "start_symbol=%d" % start_symbol(seed)]
                if start is None:
                    fields.append("start_offset=%s" % direction)
                else:
                    offset = 0.0 if start == "centre" else near_offset(seed)
                    fields.append("start_offset=%.3f" % offset)
                    fields.append("rate_ppm=%s" % direction)
                listed.append((case, ",".join(fields)))
                seed += 1
    return listed


def read_log(path):
    """FIGURE values of one log, or a reason why it has none"""
    if not os.path.exists(path):
        return None, "no log"
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "BENCH PASS":
        return None, "the run did not end in BENCH PASS"
    values = {}
    for line in lines:
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) < 3:
                return None, "unparsed line: %s" % line
            values[parts[1]] = parts[2:]
    missing = [name for name in FIGURES if name not in values]
    if missing:
        return None, "no %s line" % ", ".join(missing)
    return values, None


def table(folder, out):
    status = 0
    rows = []
    for case, run in runs():
        logs = glob.glob(os.path.join(folder, "**", run + ".log"), recursive=True)
        values, reason = read_log(logs[0]) if logs else (None, "no log")
        if values is None:
            print("timing spread: FAIL, %s: %s" % (run, reason))
            status = 1
            continue
        if values["timing_settle_worst"][0] == "none" or values["timing_settle_empty"][0] != "0":
            print("timing spread: FAIL, %s: segments from %d on without a phase-0 sample" % (run, SETTLE))
            status = 1
            continue
        pull_in = values["timing_pull_in"][0]
        rows.append({
            "case": case,
            "seed": int(run.split("seed=")[1].split(",")[0]),
            "start_offset": float(values["timing_start_offset"][0]),
            "rate_ppm": float(values["timing_rate_ppm"][0]),
            "start_symbol": int(values["timing_start_symbol"][0]),
            "pull_in": None if pull_in == "none" else int(pull_in),
            "settle_worst": float(values["timing_settle_worst"][0]),
            "settle_worst_segment": int(values["timing_settle_worst"][1]),
            "peak": float(values["timing_peak"][0]),
            "slip": values["timing_slip"][0],
            "lock_losses": int(values["timing_lock_losses"][0]),
        })

    with open(out, "w") as handle:
        handle.write("# Generated by scripts/timing_spread.py from the runs' FIGURE lines\n")
        handle.write("case\tseed\tstart_offset\trate_ppm\tstart_symbol\tpull_in\tworst_from_%d\tat_segment\t"
                     "peak\tslip\tlock_losses\n" % SETTLE)
        for row in rows:
            handle.write("%s\t%d\t%.3f\t%.1f\t%d\t%s\t%.3f\t%d\t%.3f\t%s\t%d\n" % (
                row["case"], row["seed"], row["start_offset"], row["rate_ppm"], row["start_symbol"],
                "none" if row["pull_in"] is None else row["pull_in"], row["settle_worst"],
                row["settle_worst_segment"], row["peak"], row["slip"], row["lock_losses"]))

    print("%-10s %5s %12s %14s %12s %14s %6s %12s" % (
        "case", "runs", "pull_in", "worst_from_%d" % SETTLE, "over_0.05", "peak", "slips", "lock_losses"))
    for case, count, directions, _, _, _ in CASES:
        chosen = [row for row in rows if row["case"] == case]
        if len(chosen) != count * len(directions):
            print("timing spread: FAIL, case %s has %d of %d runs" % (case, len(chosen), count * len(directions)))
            status = 1
        if not chosen:
            continue
        pulls = [row["pull_in"] for row in chosen]
        pull_text = "none in %d" % pulls.count(None) if None in pulls else "%d-%d" % (min(pulls), max(pulls))
        worsts = [row["settle_worst"] for row in chosen]
        peaks = [row["peak"] for row in chosen]
        print("%-10s %5d %12s %14.3f %12d %14s %6d %12d" % (
            case, len(chosen), pull_text, max(worsts), sum(1 for value in worsts if value > 0.05),
            "%.3f-%.3f" % (min(peaks), max(peaks)), sum(1 for row in chosen if row["slip"] != "no"),
            sum(row["lock_losses"] for row in chosen)))
    return status


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "runs":
        for _, run in runs():
            print(run)
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "table":
        return table(sys.argv[2], sys.argv[3])
    print(__doc__.strip().splitlines()[0], file=sys.stderr)
    print("usage: timing_spread.py runs | table DIR OUT", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
