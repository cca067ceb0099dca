#!/usr/bin/env python3
"""Targeted mutants of a release's RTL, each of which some bench run must catch."""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

COLUMNS = ["name", "file", "text", "replacement", "description"]
BENCH_START = re.compile(r"^iru_tb \S+: seed ")
WATCHDOG = "watchdog: no progress"
ESCAPES = {"\\\\": "\\", "\\n": "\n", "\\t": "\t"}


class ListError(Exception):
    pass


@dataclass
class Mutant:
    name: str
    file: str
    text: str
    replacement: str
    description: str
    folder: Path = None
    results: dict = field(default_factory=dict)


@dataclass
class Outcome:
    verdict: str
    seconds: float
    line: str


def unescape(value):
    return re.sub(r"\\[\\nt]", lambda match: ESCAPES[match.group(0)], value)


def read_list(path, rtl):
    mutants = []
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        cells = line.split("\t")
        if not header_seen:
            if cells != COLUMNS:
                raise ListError(f"{path}:{number}: header must be {' '.join(COLUMNS)}")
            header_seen = True
            continue
        if len(cells) != len(COLUMNS) or not all(cell.strip() for cell in cells):
            raise ListError(f"{path}:{number}: needs {len(COLUMNS)} non-empty columns, has {len(cells)}")
        name, file, text, replacement, description = cells
        mutant = Mutant(name, file, unescape(text), unescape(replacement), description)
        if not re.fullmatch(r"\w+", name):
            raise ListError(f"{path}:{number}: name '{name}' is not a plain identifier")
        if any(other.name == name for other in mutants):
            raise ListError(f"{path}:{number}: name '{name}' given twice")
        if mutant.text == mutant.replacement:
            raise ListError(f"{path}:{number}: {name} replaces its text by itself")
        source = rtl / file
        if not source.is_file():
            raise ListError(f"{path}:{number}: {name}: no file {source}")
        found = source.read_text().count(mutant.text)
        if found != 1:
            raise ListError(f"{path}:{number}: {name}: text found {found} times in {source}, must be exactly once")
        mutants.append(mutant)
    if not header_seen:
        raise ListError(f"{path}: no header line")
    if not mutants:
        raise ListError(f"{path}: no mutants")
    return mutants


def make_copy(mutant, rtl, work):
    folder = work / mutant.name
    shutil.copytree(rtl, folder / rtl.name)
    target = folder / rtl.name / mutant.file
    source = target.read_text()
    if source.count(mutant.text) != 1:
        raise ListError(f"{mutant.name}: text no longer found exactly once in {target}")
    target.write_text(source.replace(mutant.text, mutant.replacement))
    mutant.folder = folder / rtl.name


def file_list(files, rtl, copy):
    listed = []
    for name in files:
        path = Path(name)
        try:
            listed.append(str(copy / path.resolve().relative_to(rtl.resolve())))
        except ValueError:
            listed.append(name)
    return listed


def split_runs(runs):
    split = [[word for word in re.split(r"[,\s]+", run) if word] for run in runs]
    if any(not words for words in split):
        raise ListError("an empty run was given")
    return split


def run_name(words):
    shown = [word.lstrip("+") for word in words if not word.startswith("+cases=")]
    return ",".join(shown)


def first_failing_line(lines, status):
    for line in lines:
        if line.startswith(("ERROR", "MISMATCH")):
            return line
    if "BENCH FAIL" in lines:
        return "BENCH FAIL"
    return f"exit status {status}, last line '{lines[-1] if lines else ''}'"


def simulate(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            # Kill the whole session, since the simulator may have started processes of its own
            os.killpg(process.pid, signal.SIGKILL)
            status = process.wait()
            timed_out = True
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    if timed_out:
        watchdog = next((line for line in lines if WATCHDOG in line), None)
        if watchdog:
            return Outcome("timeout-watchdog", seconds, watchdog)
        return Outcome("timeout", seconds, f"stopped after {timeout:.0f} s without the watchdog")
    if not any(BENCH_START.match(line) for line in lines):
        return Outcome("no-start", seconds, first_failing_line(lines, status))
    if status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines:
        return Outcome("pass", seconds, "BENCH PASS")
    return Outcome("fail", seconds, first_failing_line(lines, status))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", type=Path, required=True, help="list of mutants, tab-separated")
    parser.add_argument("--rtl", type=Path, required=True, help="RTL folder that the mutants change")
    parser.add_argument("--files", nargs="+", required=True, help="RTL files in compile order")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models, compiled first")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="plusargs of each run, words joined by commas or quoted with spaces")
    parser.add_argument("--period-ns", help="clk period added to a run that gives none")
    parser.add_argument("--simulator", required=True, help="simulator command line, up to the files")
    parser.add_argument("--jobs", type=int, default=3, help="simulations side by side")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds before a run is stopped")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    arguments = parser.parse_args()

    rtl = arguments.rtl
    try:
        if not rtl.is_dir():
            raise ListError(f"no RTL folder {rtl}")
        for path in [*arguments.files, *arguments.models, *arguments.bench]:
            if not Path(path).is_file():
                raise ListError(f"no file {path}")
        mutants = read_list(arguments.mutants, rtl)
        for mutant in mutants:
            if str((rtl / mutant.file).resolve()) not in {str(Path(name).resolve()) for name in arguments.files}:
                raise ListError(f"{mutant.name}: {mutant.file} is not in the file list")
        runs = split_runs(arguments.runs)
    except ListError as error:
        print(f"error: {error}")
        print("MUTANTS FAIL list not usable")
        return 1

    if arguments.period_ns:
        runs = [words if any(word.startswith("+period_ns=") for word in words)
                else [*words, f"+period_ns={arguments.period_ns}"] for words in runs]
    names = [run_name(words) for words in runs]
    simulator = shlex.split(arguments.simulator)

    out = arguments.out
    work = out / "work"
    logs = out / "logs"
    for stale in (work, logs):
        if stale.exists():
            shutil.rmtree(stale)
    work.mkdir(parents=True)
    logs.mkdir(parents=True)

    # Mutated copies
    try:
        for mutant in mutants:
            make_copy(mutant, rtl, work)
    except ListError as error:
        print(f"error: {error}")
        print("MUTANTS FAIL list not usable")
        return 1

    def command(copy, words):
        files = file_list(arguments.files, rtl, copy) if copy else arguments.files
        return [*simulator, *arguments.models, *files, *arguments.bench, *words]

    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)

    # Unmutated RTL
    print(f"unmutated RTL, {len(runs)} runs")
    (logs / "unmutated").mkdir()
    futures = [pool.submit(simulate, command(None, words), logs / "unmutated" / f"{index:02d}.log", arguments.timeout)
               for index, words in enumerate(runs)]
    baseline = [future.result() for future in futures]
    failed = False
    for index, outcome in enumerate(baseline):
        print(f"  {names[index]}: {outcome.verdict}, {outcome.seconds:.1f} s"
              + ("" if outcome.verdict == "pass" else f", {outcome.line}"))
        failed |= outcome.verdict != "pass"
    if failed:
        print(f"MUTANTS FAIL unmutated RTL does not pass every run, logs in {logs / 'unmutated'}")
        pool.shutdown()
        return 1

    # Mutants, one task a run. A run is skipped once an earlier run of its mutant has failed.
    lock = threading.Lock()
    first_failure = {mutant.name: len(runs) for mutant in mutants}

    def mutant_run(mutant, index):
        with lock:
            if first_failure[mutant.name] < index:
                return
        outcome = simulate(command(mutant.folder, runs[index]), logs / mutant.name / f"{index:02d}.log",
                           arguments.timeout)
        with lock:
            mutant.results[index] = outcome
            if outcome.verdict != "pass":
                first_failure[mutant.name] = min(first_failure[mutant.name], index)

    print(f"{len(mutants)} mutants, {arguments.jobs} jobs")
    tasks = []
    for mutant in mutants:
        (logs / mutant.name).mkdir()
        tasks += [pool.submit(mutant_run, mutant, index) for index in range(len(runs))]
    for task in tasks:
        task.result()
    pool.shutdown()

    # Verdicts
    labels = {"fail": "caught", "timeout-watchdog": "caught, watchdog before the time-out",
              "timeout": "error, time-out without the watchdog", "no-start": "error, bench did not start"}
    rows = []
    for mutant in mutants:
        index = first_failure[mutant.name]
        if index == len(runs):
            rows.append((mutant, "survived", "", "all runs pass"))
        else:
            outcome = mutant.results[index]
            line = outcome.line.replace(f"{mutant.folder}/", "")
            rows.append((mutant, labels[outcome.verdict], names[index], line))

    widths = [max(len(row[0].name) for row in rows), max(len(row[1]) for row in rows),
              max(len(row[2]) for row in rows)]
    widths = [max(width, len(title)) for width, title in zip(widths, ["mutant", "verdict", "first failing run"])]
    print()
    print(f"{'mutant':<{widths[0]}}  {'verdict':<{widths[1]}}  {'first failing run':<{widths[2]}}  line")
    for mutant, verdict, run, line in rows:
        print(f"{mutant.name:<{widths[0]}}  {verdict:<{widths[1]}}  {run:<{widths[2]}}  {line}")

    with open(out / "summary.tsv", "w") as summary:
        summary.write(f"# Written by scripts/changed_mutants.py from {arguments.mutants}\n")
        summary.write("mutant\tfile\tverdict\tfirst failing run\tline\tdescription\n")
        for mutant, verdict, run, line in rows:
            summary.write(f"{mutant.name}\t{mutant.file}\t{verdict}\t{run}\t{line}\t{mutant.description}\n")

    caught = sum(row[1].startswith("caught") for row in rows)
    survived = [row[0].name for row in rows if row[1] == "survived"]
    errors = [row[0].name for row in rows if row[1].startswith("error")]
    print()
    if caught == len(rows):
        print(f"MUTANTS PASS {caught} of {len(rows)} caught")
        return 0
    problems = []
    if survived:
        problems.append(f"{len(survived)} survived ({', '.join(survived)})")
    if errors:
        problems.append(f"{len(errors)} not judged ({', '.join(errors)})")
    print(f"MUTANTS FAIL {caught} of {len(rows)} caught, {', '.join(problems)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
