#!/usr/bin/env python3
# Lock-step log check
"""Check the logs of lock-step runs of releases 2.1 and 2.2.

  python3 tests/lockstep/lockstep_logs.py LOG...
  python3 tests/lockstep/lockstep_logs.py --expect-mismatch LOG
  python3 tests/lockstep/lockstep_logs.py --duty FILE LOG

A run passes with exit status 0, BENCH PASS, a LOCKSTEP PASS line with no mismatch,
and a full duty table whose release 2.1 cycles of use equal the pulses of release
2.2's gated clocks. With --expect-mismatch every run must instead end in LOCKSTEP
FAIL with at least one mismatch and a non-zero exit status, and its first mismatch
is printed after CAUGHT. A missing log, exit line or verdict, a time-out or an
unparsed line fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

MACRO_PINS = 16
TIMEOUT_STATUS = 124
# The bench may end the run between core_clk's edge and the gated edge that follows it
END_SLACK = 1

EXIT = re.compile(r"^(?:RUN|REGRESS) EXIT (\d+) after (\d+) s$")
BENCH = re.compile(r"^BENCH (PASS|FAIL)$")
RESULT = re.compile(r"^LOCKSTEP (PASS|FAIL): (\d+) core_clk cycles and (\d+) fab_clk cycles compared, "
                    r"(\d+) mismatches(?:, first (.*))?$")
MISMATCH = re.compile(r"^LOCKSTEP MISMATCH (.+)$")
MISMATCH_LIMIT = re.compile(r"^LOCKSTEP: \d+ mismatches, the rest are counted only$")
DUTY_HEADER = "DUTY macro pin cycles total share"
DUTY = re.compile(r"^DUTY (u_\w+) (\w+) (\d+) (\d+) (\d+\.\d\d)%$")
GATE = re.compile(r"^GATE (u_\w+) (\w+) (\d+)$")
RUN = re.compile(r"^bfd_tb: test (\S+), seed (\d+), core_clk (\d+) ps")


# Read one log into its parts, with every problem found
def read_log(path):
    run = {"path": path, "problems": [], "duty_problems": [], "mismatches": [], "duty": {}, "gate": {}, "benches": [],
           "results": [], "exits": [], "errors": [], "name": None}
    problems = run["problems"]
    if not path.is_file():
        problems.append("log is missing")
        return run
    duty_headers = 0
    for line in path.read_text(errors="replace").splitlines():
        if EXIT.match(line):
            run["exits"].append(EXIT.match(line))
        elif BENCH.match(line):
            run["benches"].append(BENCH.match(line).group(1))
        elif line.startswith("LOCKSTEP MISMATCH"):
            match = MISMATCH.match(line)
            if match:
                run["mismatches"].append(match.group(1))
            else:
                problems.append(f"unparsed line: {line}")
        elif line.startswith("LOCKSTEP PASS") or line.startswith("LOCKSTEP FAIL"):
            match = RESULT.match(line)
            if match:
                run["results"].append(match)
            else:
                problems.append(f"unparsed line: {line}")
        elif line.startswith("LOCKSTEP"):
            if not MISMATCH_LIMIT.match(line):
                problems.append(f"unparsed line: {line}")
        elif line == DUTY_HEADER:
            duty_headers += 1
        elif line.startswith("DUTY"):
            match = DUTY.match(line)
            if not match or (match.group(1), match.group(2)) in run["duty"]:
                problems.append(f"unparsed or repeated line: {line}")
            else:
                run["duty"][match.group(1), match.group(2)] = match
        elif line.startswith("GATE"):
            match = GATE.match(line)
            if not match or (match.group(1), match.group(2)) in run["gate"]:
                problems.append(f"unparsed or repeated line: {line}")
            else:
                run["gate"][match.group(1), match.group(2)] = int(match.group(3))
        elif line.startswith("ERROR"):
            run["errors"].append(line)
        elif RUN.match(line) and run["name"] is None:
            match = RUN.match(line)
            run["name"] = f"{match.group(1)} seed {match.group(2)} at {match.group(3)} ps"

    # Exit status
    if len(run["exits"]) != 1:
        problems.append(f"{len(run['exits'])} exit lines, not one")
        run["status"] = None
    else:
        run["status"] = int(run["exits"][0].group(1))
        run["seconds"] = int(run["exits"][0].group(2))
        if run["status"] == TIMEOUT_STATUS:
            problems.append("the simulation timed out")

    # Verdicts
    if len(run["benches"]) != 1:
        problems.append(f"{len(run['benches'])} bench verdicts, not one")
    if len(run["results"]) != 1:
        problems.append(f"{len(run['results'])} LOCKSTEP verdicts, not one")
    else:
        result = run["results"][0]
        run["verdict"] = result.group(1)
        run["core_cycles"] = int(result.group(2))
        run["fab_cycles"] = int(result.group(3))
        run["mismatch_count"] = int(result.group(4))
        run["first"] = result.group(5)
        if run["core_cycles"] == 0 or run["fab_cycles"] == 0:
            problems.append("no cycles compared")

    # Duty table and the gated pulses
    problems = run["duty_problems"]
    if duty_headers != 1 or len(run["duty"]) != MACRO_PINS or len(run["gate"]) != MACRO_PINS:
        problems.append(f"duty table incomplete: {duty_headers} headers, {len(run['duty'])} rows, "
                        f"{len(run['gate'])} gate lines")
    totals = {int(match.group(4)) for match in run["duty"].values()}
    if len(totals) > 1:
        problems.append(f"duty rows give {len(totals)} different totals")
    for key, match in run["duty"].items():
        cycles, total, share = int(match.group(3)), int(match.group(4)), float(match.group(5))
        if cycles > total or total == 0 or abs(100.0 * cycles / total - share) > 0.006:
            problems.append(f"duty row does not add up: {match.group(0)}")
        if key in run["gate"] and abs(run["gate"][key] - cycles) > END_SLACK:
            problems.append(f"{key[0]} {key[1]}: release 2.1 uses it in {cycles} cycles, "
                            f"release 2.2's gated clock pulses {run['gate'][key]} times")
    return run


def label(run):
    return f"{run['path']}" + (f" ({run['name']})" if run["name"] else "")


# Problems of a run that must pass
def pass_problems(run):
    problems = run["problems"] + run["duty_problems"]
    if run.get("status") not in (None, TIMEOUT_STATUS) and run["status"] != 0:
        problems.append(f"exit status {run['status']}")
    if run["benches"] and run["benches"] != ["PASS"]:
        problems.append(f"bench verdict {' '.join(run['benches'])}")
    if run.get("verdict") == "FAIL" or run.get("mismatch_count") or run["mismatches"]:
        problems.append(f"LOCKSTEP {run.get('verdict')}, {run.get('mismatch_count')} mismatches, "
                        f"first {run['first'] if run.get('first') else (run['mismatches'] or ['none'])[0]}")
    if run["errors"]:
        problems.append(f"{len(run['errors'])} error lines, the first: {run['errors'][0]}")
    return problems


# Problems of a run that must be caught
def caught_problems(run):
    problems = list(run["problems"])
    if run.get("status") == 0:
        problems.append("exit status 0 although a mismatch was expected")
    if run.get("verdict") == "PASS" or not run.get("mismatch_count") or not run["mismatches"]:
        problems.append(f"no mismatch found (LOCKSTEP {run.get('verdict', 'verdict missing')})")
    return problems


def write_duty(run, path):
    rows = [("Macro", "Pin", "Cycles used", "Cycles", "Share", "Gated pulses")]
    for (macro, pin), match in run["duty"].items():
        rows.append((macro, pin, match.group(3), match.group(4), f"{match.group(5)} %",
                     str(run["gate"].get((macro, pin), "-"))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [f"Access duty of release 2.1's macros, {run['name']}, from {run['path']}",
             "Cycles count core_clk rising edges from the first release of core_rst_n to the end of the run;",
             "gated pulses are release 2.2's gated clock edges over the same cycles.", ""]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--expect-mismatch", action="store_true", help="every run must fail the lock step")
    parser.add_argument("--duty", type=Path, help="write the duty table of the one log given")
    parser.add_argument("--name", default="lockstep", help="word before the closing count")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    core_cycles = 0
    fab_cycles = 0
    for path in arguments.logs:
        run = read_log(path)
        if arguments.expect_mismatch:
            problems = caught_problems(run)
        else:
            problems = pass_problems(run)
        if problems:
            failed += 1
            print(f"FAIL: {label(run)}")
            for problem in problems:
                print(f"  {problem}")
            continue
        passed += 1
        core_cycles += run["core_cycles"]
        fab_cycles += run["fab_cycles"]
        if arguments.expect_mismatch:
            bench = run["benches"][0] if run["benches"] else "verdict missing"
            print(f"CAUGHT: {label(run)}: {run['mismatch_count']} mismatches, first {run['mismatches'][0]}; "
                  f"the bench, which checks release 2.2's outputs, gives BENCH {bench}")
        else:
            print(f"PASS: {label(run)}: {run['core_cycles']} core_clk and {run['fab_cycles']} fab_clk cycles, "
                  f"0 mismatches, {run['seconds']} s")
        if arguments.duty:
            if len(arguments.logs) != 1:
                print("FAIL: --duty takes exactly one log")
                return 1
            write_duty(run, arguments.duty)

    if not arguments.expect_mismatch:
        print(f"LOCKSTEP SUMMARY: {passed} of {len(arguments.logs)} runs pass, {core_cycles} core_clk cycles and "
              f"{fab_cycles} fab_clk cycles compared in them")
    print(f"{arguments.name}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
