#!/usr/bin/env python3
"""Tables and verdicts of the sustained workload's runs, one log a seed."""

import argparse
import re
import statistics
import sys
import traceback
from pathlib import Path

FIGURE_LINE = re.compile(r"FIGURE (\S+) (-?\d+(?:\.\d+)?)")
SLOT_LINES = {
    "cycles": re.compile(r"SLOTS cycles (\d+)"),
    "host transfers": re.compile(
        r"SLOTS host transfers (\d+) ready_low (\d+) no_offer (\d+) done (\d+) first_pass (\d+) idle (\d+) lost (\d+)"),
    "host lost": re.compile(r"SLOTS host lost((?: \w+ \d+)+)"),
    "host waiting": re.compile(r"SLOTS host waiting start (-?\d+) end (-?\d+) check (-?\d+)"),
    "dev transfers": re.compile(
        r"SLOTS dev transfers (\d+) ready_low (\d+) no_offer (\d+) done (\d+) first_pass (\d+) idle (\d+) lost (\d+)"),
    "dev lost": re.compile(r"SLOTS dev lost((?: \w+ \d+)+)"),
    "dev waiting": re.compile(r"SLOTS dev waiting start (-?\d+) end (-?\d+) check (-?\d+)"),
    "host stalls": re.compile(r"SLOTS host stalls (\d+) reserved (\d+) behind (\d+)"),
    "dev stalls": re.compile(r"SLOTS dev stalls (\d+) reserved (\d+) behind (\d+)"),
}
PATHS = {"host": "host_rate_pct", "dev": "dev_rate_pct"}
PATH_NAMES = {"host": "host", "dev": "device"}

# Column labels of the causes that slot_count prints; any other cause keeps its own name
CAUSE_LABELS = {
    "replay_recall": "recall",
    "replay_line": "line",
    "replay_free": "free",
    "bank_full": "full",
    "bank_full_reserved": "resv",
    "bank_pair": "pair",
    "rob": "rob",
}


class Unreadable(Exception):
    pass


def read_run(folder, seed):
    status_file = folder / f"seed_{seed}.status"
    log_file = folder / f"seed_{seed}.log"
    if not status_file.is_file() or not log_file.is_file():
        raise Unreadable(f"seed {seed}: no log or exit status in {folder}")
    status_text = status_file.read_text().strip()
    if not status_text.isdigit():
        raise Unreadable(f"seed {seed}: exit status '{status_text}' is not a number")
    status = int(status_text)
    lines = log_file.read_text(errors="replace").splitlines()
    if status == 124:
        raise Unreadable(f"seed {seed}: the run timed out")
    if status != 0:
        raise Unreadable(f"seed {seed}: the run exited {status}")
    if "BENCH PASS" not in lines:
        found = "BENCH FAIL" if "BENCH FAIL" in lines else "no BENCH PASS"
        raise Unreadable(f"seed {seed}: {found} in {log_file}")

    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"seed {seed}: unparsed line '{line}'")
        if match[1] in figures:
            raise Unreadable(f"seed {seed}: FIGURE {match[1]} printed twice")
        figures[match[1]] = float(match[2])
    for figure in PATHS.values():
        if figure not in figures:
            raise Unreadable(f"seed {seed}: no FIGURE {figure}")
    return lines, figures


def read_slots(lines, seed):
    found = {}
    for line in lines:
        if not line.startswith("SLOTS"):
            continue
        for name, pattern in SLOT_LINES.items():
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise Unreadable(f"seed {seed}: unparsed line '{line}'")
        if name in found:
            raise Unreadable(f"seed {seed}: SLOTS {name} printed twice")
        found[name] = match
    for name in SLOT_LINES:
        if name not in found:
            raise Unreadable(f"seed {seed}: no SLOTS {name} line")

    slots = {"cycles": int(found["cycles"][1])}
    for path in PATHS:
        counts = [int(value) for value in found[f"{path} transfers"].groups()]
        words = found[f"{path} lost"][1].split()
        causes = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
        lost = counts[6]
        if sum(causes.values()) != lost:
            raise Unreadable(f"seed {seed}: the {PATH_NAMES[path]} causes add up to "
                             f"{sum(causes.values())}, not to the {lost} lost slots")
        slots[path] = {
            "transfers": counts[0],
            "ready_low": counts[1],
            "idle": counts[5],
            "lost": lost,
            "causes": causes,
            "check": int(found[f"{path} waiting"][3]),
            "stalls": [int(value) for value in found[f"{path} stalls"].groups()],
        }
    return slots


def read_all(folder, seeds, with_slots):
    runs = {}
    errors = []
    for seed in seeds:
        try:
            lines, figures = read_run(folder, seed)
            runs[seed] = {"figures": figures}
            if with_slots:
                runs[seed]["slots"] = read_slots(lines, seed)
        except Unreadable as error:
            errors.append(str(error))
    return runs, errors


def seed_span(seeds):
    if seeds == list(range(seeds[0], seeds[-1] + 1)) and len(seeds) > 1:
        return f"seeds {seeds[0]} to {seeds[-1]}"
    return "seeds " + ", ".join(str(seed) for seed in seeds)


def add_header(args, out):
    for line in args.title:
        out.append(line)
    out.append(f"Sustained workload (+test=workload +seed=N +period_ns={args.period}), {seed_span(args.seeds)}")
    out.append(f"RTL {args.rtl}, bench {args.bench}")
    out.append(f"Bench binary {args.binary}")
    out.append("")


def give_up(errors, name, out):
    for error in errors:
        out.append(f"ERROR: {error}")
    out.append(f"{name}: ERROR, the check could not run")
    return 2


def check(args, out):
    runs, errors = read_all(Path(args.runs), args.seeds, False)
    add_header(args, out)
    if errors:
        return give_up(errors, "throughput", out)

    out.append(f"Goal: each path's mean at least {args.mean_min}% and every window at least {args.window_min}%")
    out.append("")
    out.append("seed   host %  device %")
    for seed in args.seeds:
        figures = runs[seed]["figures"]
        out.append(f"{seed:>4}  {figures['host_rate_pct']:>7.2f}  {figures['dev_rate_pct']:>8.2f}")

    missed = []
    summary = {}
    for path, figure in PATHS.items():
        values = {seed: runs[seed]["figures"][figure] for seed in args.seeds}
        mean = statistics.mean(values.values())
        lowest_seed = min(values, key=lambda seed: (values[seed], seed))
        summary[path] = (mean, values[lowest_seed], lowest_seed)
        if mean < args.mean_min:
            missed.append(f"{PATH_NAMES[path]} mean {mean:.3f}% is below {args.mean_min}%")
        for seed, value in values.items():
            if value < args.window_min:
                missed.append(f"{PATH_NAMES[path]} window of seed {seed} is {value:.2f}%, below {args.window_min}%")
    out.append(f"mean  {summary['host'][0]:>7.3f}  {summary['dev'][0]:>8.3f}")
    out.append(f"lowest host {summary['host'][1]:.2f}% (seed {summary['host'][2]}), "
               f"device {summary['dev'][1]:.2f}% (seed {summary['dev'][2]})")
    out.append("")

    for line in missed:
        out.append(f"FAIL: {line}")
    if missed:
        out.append("throughput: FAIL")
        return 1
    out.append("throughput: PASS")
    return 0


def cause_columns(runs, path):
    first_seed, first = next(iter(runs.items()))
    names = list(first["slots"][path]["causes"])
    for seed, run in runs.items():
        if list(run["slots"][path]["causes"]) != names:
            raise Unreadable(f"seed {seed}: the {PATH_NAMES[path]} causes differ from those of seed {first_seed}")
    return names


def slots(args, out):
    runs, errors = read_all(Path(args.runs), args.seeds, True)
    add_header(args, out)
    if errors:
        return give_up(errors, "slot count", out)

    try:
        causes = {path: cause_columns(runs, path) for path in PATHS}
    except Unreadable as error:
        return give_up([str(error)], "slot count", out)
    labels = {path: [CAUSE_LABELS.get(name, name) for name in causes[path]] for path in PATHS}
    widths = {path: [max(len(label), 4) for label in labels[path]] for path in PATHS}

    def row(seed, figures, counts):
        cells = [f"{seed:>6}"]
        for path in PATHS:
            cells.append(f"{figures[path]:>6}")
            cells.extend(f"{counts[path][key]:>{width}}" for key, width in
                         (("transfers", 6), ("ready_low", 5), ("idle", 4), ("lost", 4)))
            cells.extend(f"{counts[path]['causes'].get(name, 0):>{width}}"
                         for name, width in zip(causes[path], widths[path]))
            cells.append(f"{counts[path]['check']:>5}")
            cells.append("|")
        return "  ".join(cells[:-1])

    heading = ["  seed"]
    for path in PATHS:
        heading.append(f"{PATH_NAMES[path] + ' %':>6}")
        heading.extend(f"{label:>{width}}" for label, width in
                       (("xfer", 6), ("low", 5), ("idle", 4), ("lost", 4)))
        heading.extend(f"{label:>{width}}" for label, width in zip(labels[path], widths[path]))
        heading.append(f"{'check':>5}")
        heading.append("|")
    out.append("  ".join(heading[:-1]))

    totals = {path: {"transfers": 0, "ready_low": 0, "idle": 0, "lost": 0, "check": 0,
                     "causes": dict.fromkeys(causes[path], 0)} for path in PATHS}
    bad_checks = []
    for seed in args.seeds:
        run = runs[seed]
        figures = {path: f"{run['figures'][figure]:.2f}" for path, figure in PATHS.items()}
        out.append(row(seed, figures, run["slots"]))
        for path in PATHS:
            counts = run["slots"][path]
            for key in ("transfers", "ready_low", "idle", "lost"):
                totals[path][key] += counts[key]
            for name, value in counts["causes"].items():
                totals[path]["causes"][name] += value
            totals[path]["check"] += abs(counts["check"])
            if counts["check"] != 0:
                bad_checks.append(f"seed {seed}: {PATH_NAMES[path]} check is {counts['check']}, not 0")
    means = {path: f"{statistics.mean(runs[seed]['figures'][figure] for seed in args.seeds):.2f}"
             for path, figure in PATHS.items()}
    out.append(row("total", means, totals))
    out.append("")

    for path, figure in PATHS.items():
        values = {seed: runs[seed]["figures"][figure] for seed in args.seeds}
        lowest_seed = min(values, key=lambda seed: (values[seed], seed))
        lost = ", ".join(f"{name} {value}" for name, value in totals[path]["causes"].items())
        out.append(f"{PATH_NAMES[path].capitalize()} path: mean {statistics.mean(values.values()):.3f}%, "
                   f"lowest {values[lowest_seed]:.2f}% (seed {lowest_seed}), "
                   f"{totals[path]['lost']} slots lost ({lost})")
    for path in PATHS:
        stalls = [sum(runs[seed]["slots"][path]["stalls"][i] for seed in args.seeds) for i in range(3)]
        out.append(f"{PATH_NAMES[path].capitalize()} path at stage 2: {stalls[0]} cycles with an access for the "
                   f"banks and no issue ({stalls[1]} with a head on a reserved bank, {stalls[2]} more behind "
                   f"the other path's head)")
    out.append("Columns: xfer counts the port transfers of the window, low the cycles with an offer and the ready")
    out.append("low, idle the stage-1 slots with nothing waiting and lost the slots lost, then by cause: replays")
    out.append("of a recall, a line wait or a free entry (recall, line, free), a full bank queue (full), a")
    out.append("reserved bank (resv), the same-bank pair rule (pair) and the reorder buffer (rob). The total row")
    out.append("gives the mean figures, the sums of the counts and the sum of the checks' sizes.")
    out.append("")

    for line in bad_checks:
        out.append(f"FAIL: {line}")
    if bad_checks:
        out.append("slot count: FAIL")
        return 1
    out.append("slot count: PASS, every check is 0")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("check", "slots"))
    parser.add_argument("runs", help="folder of seed_N.log and seed_N.status")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--period", required=True, help="clock period of the runs in ns")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--mean-min", type=float, required=True, help="lowest mean of a path, in %%")
    parser.add_argument("--window-min", type=float, required=True, help="lowest window of a path, in %%")
    parser.add_argument("--title", action="append", default=[], help="a first line of the report")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()

    report = []
    try:
        status = (check if args.mode == "check" else slots)(args, report)
    except Exception:
        # a crash is never a verdict
        traceback.print_exc()
        report.append("ERROR: the script stopped on an exception")
        status = 2
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
