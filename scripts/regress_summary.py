#!/usr/bin/env python3
# Regression log summary

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

RESULTS = ["corrected", "iteration limit", "stalled", "framing"]
CLASSES = ["flip", "restore", "iteration_limit", "trial_limit", "framing", "settings"]
WEIGHT_BANDS = [(0, 0), (1, 10), (11, 20), (21, 30), (31, 40), (41, 50), (51, 60),
                (61, 80), (81, 100), (101, 120), (121, 150)]
ITERATION_BANDS = [(0, 0), (1, 1), (2, 5), (6, 10), (11, 20), (21, 40), (41, 80),
                   (81, 135), (136, 255)]
RESTORES = 9

FRAME = re.compile(r"^REGRESS frame (\d+) class (\w+) (.*) (match|MISMATCH)$")
SUMMARY = re.compile(r"^REGRESS SUMMARY seed (\d+): (\d+) frames, .*; (\d+) mismatched frames, (\d+) errors$")
START = re.compile(r"^bfd_tb: regression of (\d+) codewords")
EXIT = re.compile(r"^REGRESS EXIT (\d+) after (\d+) s$")


def band_name(low, high):
    return str(low) if low == high else f"{low} to {high}"


def band_of(value, bands):
    for low, high in bands:
        if low <= value <= high:
            return band_name(low, high)
    return None


def outcome(fields):
    result = int(fields["result"])
    if result == 0 and int(fields.get("restores", 0)) > 0:
        return "corrected after a restore"
    if result == 0:
        return "corrected by flipping"
    return RESULTS[result]


OUTCOMES = ["corrected by flipping", "corrected after a restore", "iteration limit", "stalled", "framing"]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


# Read one seed's log, return its frames and the problems found
def read_log(path):
    frames = []
    problems = []
    errors = []
    requested = None
    summary = None
    exit_status = None
    seconds = None
    verdict = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("REGRESS frame"):
            match = FRAME.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            words = match.group(3).split()
            if len(words) % 2:
                problems.append(f"unparsed line: {line}")
                continue
            fields = dict(zip(words[0::2], words[1::2]))
            fields["class"] = match.group(2)
            fields["mismatch"] = match.group(4) == "MISMATCH"
            frames.append(fields)
        elif line.startswith("REGRESS SUMMARY"):
            summary = SUMMARY.match(line)
            if not summary:
                problems.append(f"unparsed line: {line}")
        elif line.startswith("REGRESS EXIT"):
            match = EXIT.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
            else:
                exit_status = int(match.group(1))
                seconds = int(match.group(2))
        elif line.startswith("ERROR"):
            errors.append(line)
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
        elif START.match(line):
            requested = int(START.match(line).group(1))
    if requested is None:
        problems.append("no regression start line")
    elif len(frames) != requested:
        problems.append(f"{len(frames)} frames reported, {requested} sent")
    if summary is None:
        problems.append("no summary line")
    elif int(summary.group(3)) or int(summary.group(4)):
        problems.append(f"summary gives {summary.group(3)} mismatched frames and {summary.group(4)} errors")
    if verdict != "BENCH PASS":
        problems.append(f"verdict {verdict or 'missing'}")
    if exit_status is None:
        problems.append("no exit status")
    elif exit_status != 0:
        problems.append(f"exit status {exit_status}")
    mismatched = sum(1 for fields in frames if fields["mismatch"])
    if mismatched:
        problems.append(f"{mismatched} mismatched frames")
    if errors:
        problems.append(f"{len(errors)} error lines, the first ones:")
        problems.extend(errors[:4])
    return frames, problems, seconds


def main():
    parser = argparse.ArgumentParser(description="Summarize the logs of a testbench regression")
    parser.add_argument("logs", nargs="+", type=Path, help="one log a seed")
    parser.add_argument("--seconds", type=int, help="wall time of the whole run")
    parser.add_argument("--out", type=Path, help="tables in reStructuredText")
    arguments = parser.parse_args()

    # Read every seed
    frames = []
    failed = 0
    seed_seconds = []
    seeds = []
    for path in sorted(arguments.logs, key=lambda p: int(re.sub(r"\D", "", p.stem) or 0)):
        seed_frames, problems, seconds = read_log(path)
        seeds.append(path.stem)
        frames.extend(seed_frames)
        if seconds is not None:
            seed_seconds.append(seconds)
        if problems:
            failed += 1
            print(f"regress_summary: {path}: FAIL")
            for problem in problems:
                print(f"  {problem}")

    # Tally outcomes by class, error weight, iterations and restores
    by_class = Counter()
    by_weight = Counter()
    iterations = Counter()
    restores = Counter()
    most_iterations = 0
    most_restores = 0
    codewords = 0
    for fields in frames:
        kind = outcome(fields)
        by_class[fields["class"], kind] += 1
        if fields["class"] == "framing":
            continue
        codewords += 1
        by_weight[band_of(int(fields["errors"]), WEIGHT_BANDS), kind] += 1
        count = int(fields["iterations"])
        iterations[band_of(count, ITERATION_BANDS), kind] += 1
        restores[int(fields["restores"])] += 1
        most_iterations = max(most_iterations, count)
        most_restores = max(most_restores, int(fields["restores"]))
    mismatched = sum(1 for fields in frames if fields["mismatch"])

    header = ["Class"] + OUTCOMES + ["Frames"]
    rows = []
    for name in CLASSES:
        counts = [by_class[name, kind] for kind in OUTCOMES]
        rows.append([name] + [str(count) for count in counts] + [str(sum(counts))])
    totals = [sum(by_class[name, kind] for name in CLASSES) for kind in OUTCOMES]
    rows.append(["all"] + [str(count) for count in totals] + [str(sum(totals))])
    class_table = table(header, rows)

    header = ["Errors"] + OUTCOMES[:4] + ["Codewords"]
    rows = []
    for low, high in WEIGHT_BANDS:
        counts = [by_weight[band_name(low, high), kind] for kind in OUTCOMES[:4]]
        rows.append([band_name(low, high)] + [str(count) for count in counts] + [str(sum(counts))])
    weight_table = table(header, rows)

    header = ["Iterations"] + OUTCOMES[:4] + ["Codewords"]
    rows = []
    for low, high in ITERATION_BANDS:
        counts = [iterations[band_name(low, high), kind] for kind in OUTCOMES[:4]]
        rows.append([band_name(low, high)] + [str(count) for count in counts] + [str(sum(counts))])
    iteration_table = table(header, rows)

    header = ["Restores"] + [str(count) for count in range(RESTORES)]
    restore_table = table(header, [["Codewords"] + [str(restores[count]) for count in range(RESTORES)]])

    # Write the tables and the figures
    lines = [
        f"Seeds: {len(seeds)}, failed: {failed}",
        f"Frames: {len(frames)}, codewords decoded: {codewords}, framing frames: {by_class['framing', 'framing']}",
        f"Mismatched frames: {mismatched}",
        f"Iterations up to {most_iterations}, restores up to {most_restores}",
    ]
    if seed_seconds:
        lines.append(f"Seed run time: {min(seed_seconds)} to {max(seed_seconds)} s, {sum(seed_seconds)} s in all")
    if arguments.seconds is not None:
        lines.append(f"Wall time: {arguments.seconds} s")
    if arguments.out:
        header = ".. Generated by make regress (scripts/regress_summary.py) from the seeds' logs\n\n"
        arguments.out.write_text(header + "\n".join(f"* {line}" for line in lines) + "\n\n" + class_table + "\n" + weight_table + "\n"
                                 + iteration_table + "\n" + restore_table)
    for line in lines:
        print(f"regress_summary: {line}")
    if failed or not frames:
        print("REGRESSION FAIL")
        return 1
    print("REGRESSION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
