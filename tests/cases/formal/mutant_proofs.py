#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proofs.py : run the mutant miters and judge their results
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
FORMAL = ROOT / "tests" / "cases" / "formal"

# A survivor must be proved and its difference reached. A mutant that the
# bench catches must fail the proof and give a trace at the outputs.
MITERS = [
    ("free_list_miter", "eqm_free_list.sv", "mutant_104", "mutant_5"),
    ("dequeue_load_miter", "eqm_dequeue.sv", "mutant_101", "mutant_30"),
    ("dequeue_meta_miter", "eqm_dequeue.sv", "mutant_19", "mutant_96"),
]

RUNS = []
for miter, rtl_file, survivor, caught in MITERS:
    RUNS += [
        (miter, rtl_file, survivor, "proof", "pass"),
        (miter, rtl_file, survivor, "difference", "reached"),
        (miter, rtl_file, caught, "proof", "fail"),
        (miter, rtl_file, caught, "outputs", "fail"),
    ]

SHARED = [
    FORMAL / "formal_clock.v",
    FORMAL / "dequeue_state.svh",
    ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.v",
    ROOT / "rtl" / "eqm_clock_gate.sv",
    ROOT / "rtl" / "eqm_round_robin.sv",
]


def stage(folder, miter, rtl_file, patch):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    original = ROOT / "rtl" / rtl_file
    for source in SHARED + [original, FORMAL / f"{miter}.sv", FORMAL / f"{miter}.sby"]:
        shutil.copy(source, folder)

    # Mutated copy under its own module name
    module = rtl_file.removesuffix(".sv")
    mutated = folder / f"{module}_mutated.sv"
    subprocess.run(["patch", "-s", "--fuzz=0", "-o", str(mutated), str(original), str(FORMAL / "mutants" / f"{patch}.patch")],
                   check=True)
    text = mutated.read_text()
    if text == original.read_text():
        raise RuntimeError(f"{patch} changes nothing")
    renamed = re.sub(rf"^module {module}\b", f"module {module}_mutated", text, count=1, flags=re.M)
    if renamed == text:
        raise RuntimeError(f"module {module} not found")
    mutated.write_text(renamed)


def descendants(pid):
    children = {}
    for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(stat.parent.name))
    found = []
    pending = [pid]
    while pending:
        for child in children.get(pending.pop(), []):
            found.append(child)
            pending.append(child)
    return found


def run_sby(folder, miter, task, limit):
    # sby stops its own engines at the timeout of the .sby file. The limit
    # here covers a hung sby, whose engines run in sessions of their own, so
    # they are found by parent and killed by id.
    process = subprocess.Popen(["sby", "-f", f"{miter}.sby", task], cwd=folder, stdout=subprocess.DEVNULL,
                               stderr=subprocess.STDOUT)
    try:
        process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        for pid in [process.pid] + descendants(process.pid):
            try:
                os.kill(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        process.wait()
        raise


def judge(folder, miter, task, expected):
    work = folder / f"{miter}_{task}"
    status_file = work / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    log = work / "logfile.txt"
    text = log.read_text() if log.exists() else ""

    if expected == "pass":
        good = status == "PASS" and "successful proof by k-induction" in text
        return good, "proved by k-induction" if good else f"status {status}"

    if expected == "reached":
        reached = re.findall(rf"reached cover statement \S+ at {miter}\.sv:(\S+) step (\d+)$", text, flags=re.M)
        good = status == "PASS" and bool(reached) and "unreached cover" not in text
        return good, f"reached at step {reached[0][1]}" if good else f"status {status}"

    failed = re.findall(rf"failed assertion \S+ at {miter}\.sv:(\d+)\S* step (\d+)$", text, flags=re.M)
    trace = re.search(r"counterexample trace( \[basecase\])?: \S+/trace\.vcd", text)
    good = status == "FAIL" and trace is not None and bool(failed)
    if not good:
        return False, f"status {status}, no counterexample in the miter"
    lines = sorted({int(line) for line, step in failed})
    return True, f"counterexample at step {failed[0][1]}, miter lines {', '.join(map(str, lines))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=1200)
    parser.add_argument("only", nargs="*")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()

    unexpected = 0
    staged = set()
    for miter, rtl_file, patch, task, expected in RUNS:
        if arguments.only and patch not in arguments.only:
            continue
        folder = out / patch
        start = time.monotonic()
        try:
            if patch not in staged:
                stage(folder, miter, rtl_file, patch)
                staged.add(patch)
            run_sby(folder, miter, task, arguments.limit)
            good, detail = judge(folder, miter, task, expected)
        except (subprocess.SubprocessError, OSError, RuntimeError) as error:
            good, detail = False, f"did not run: {error}"
        seconds = time.monotonic() - start
        verdict = "as expected" if good else "UNEXPECTED"
        print(f"{patch:11s} {miter:19s} {task:10s} expect {expected:7s} {verdict}, {detail} ({seconds:.0f} s)",
              flush=True)
        unexpected += not good

    print(f"MUTANT PROOFS {'PASS' if unexpected == 0 else 'FAIL'}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
