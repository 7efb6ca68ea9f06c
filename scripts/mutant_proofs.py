#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXPECTED = ("PASS", "FAIL")

# time left to sby to stop its engines after its own time-out, in s
GRACE = 60
DEFAULT_TIMEOUT = 900


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_lines(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read().split("\n")


# an edit gives its first line and the exact lines expected there, and one without "with" is only
# checked
def check_text(lines, edit, path):
    start = edit["line"] - 1
    found = lines[start:start + len(edit["text"])]
    if found != edit["text"]:
        fail(f"{path}:{edit['line']} does not read as expected\n  expected {edit['text']!r}\n  found    {found!r}")


def patch(path, edits):
    lines = read_lines(path)
    last = len(lines) + 1
    for edit in sorted(edits, key=lambda item: item["line"], reverse=True):
        if edit["line"] + len(edit["text"]) > last:
            fail(f"edits of {path} overlap at line {edit['line']}")
        check_text(lines, edit, path)
        if "with" in edit:
            lines[edit["line"] - 1:edit["line"] - 1 + len(edit["text"])] = edit["with"]
        last = edit["line"]
    return lines


def stage(cases, rtl, source):
    if os.path.isdir(source):
        shutil.rmtree(source)
    os.makedirs(source)
    for path in glob.glob(os.path.join(cases, "*.sv")) + glob.glob(os.path.join(cases, "*.v")) + \
            glob.glob(os.path.join(cases, "*.sby")):
        shutil.copy(path, source)

    with open(os.path.join(cases, "sources.json")) as handle:
        sources = json.load(handle)
    for name in sources["copied"]:
        path = os.path.join(rtl, name)
        if not os.path.exists(path):
            fail(f"{path} is missing")
        shutil.copy(path, source)
    for entry in sources["patched"]:
        path = os.path.join(rtl, entry["from"])
        lines = patch(path, entry["edits"])
        with open(os.path.join(source, entry["name"]), "w") as handle:
            handle.write("\n".join(lines))
        changed = sum(1 for edit in entry["edits"] if "with" in edit)
        checked = len(entry["edits"]) - changed
        print(f"{entry['name']} written from {path}: {changed} edits, {checked} checked only")
    for entry in sources["modelled"]:
        path = os.path.join(rtl, entry["from"])
        check_text(read_lines(path), entry, path)
    print(f"{len(sources['modelled'])} blocks of the hand model checked against {rtl}")


def sby_output(arguments, source):
    result = subprocess.run(["sby"] + arguments, cwd=source, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"sby {' '.join(arguments)} failed: {result.stderr.strip() or result.stdout.strip()}")
    return result.stdout


def task_options(sby, task, source):
    options = {}
    section = None
    for line in sby_output(["--dumpcfg", sby] + ([task] if task else []), source).splitlines():
        if line.startswith("["):
            section = line.strip()
        elif section == "[options]" and line.strip():
            key, _, value = line.strip().partition(" ")
            options[key] = value.strip()
    expect = options.get("expect", "pass").upper()
    if expect not in EXPECTED:
        fail(f"{sby} {task or ''}: expect {expect}, but a task must expect PASS or FAIL")
    return expect, int(options.get("timeout", DEFAULT_TIMEOUT))


def list_tasks(source):
    tasks = []
    for path in sorted(glob.glob(os.path.join(source, "*.sby"))):
        sby = os.path.basename(path)
        names = sby_output(["--dumptasks", sby], source).split() or [None]
        for task in names:
            expect, timeout = task_options(sby, task, source)
            name = sby[:-4] + (f".{task}" if task else "")
            tasks.append({"name": name, "sby": sby, "task": task, "expect": expect, "timeout": timeout})
    return tasks


def run_task(task, source, work):
    directory = os.path.join(work, task["name"].replace(".", "_"))
    command = ["sby", "-f", "-d", directory, task["sby"]] + ([task["task"]] if task["task"] else [])
    log = directory + ".log"
    start = time.monotonic()
    status = None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=source, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=task["timeout"] + GRACE)
        except subprocess.TimeoutExpired:
            status = "TIMEOUT"
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGTERM)
                try:
                    process.wait(timeout=10)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
    elapsed = time.monotonic() - start

    detail = ""
    status_file = os.path.join(directory, "status")
    if status is None:
        if os.path.exists(status_file):
            with open(status_file) as handle:
                status = (handle.read().split() or ["ERROR"])[0]
        else:
            status = "ERROR"
    with open(log, errors="replace") as handle:
        text = handle.read()
    step = re.search(r"failed assertion .* step (\d+)", text)
    if status == "FAIL" and step:
        detail = f"counterexample at step {step.group(1)}"
    elif status not in EXPECTED:
        detail = f"see {log}"
    return status, elapsed, detail


def main():
    parser = argparse.ArgumentParser(description="Run the property proofs of the surviving mutants.")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "mutant_proofs"))
    parser.add_argument("--cases", default=os.path.join(PROJECT, "tests", "cases", "mutants"),
                        help="folder of the harnesses, sby files and sources.json")
    parser.add_argument("--rtl", default=os.path.join(PROJECT, "rtl"),
                        help="RTL folder that the harness copies and patches are taken from")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="+", help="task names, such as prop30.prove")
    arguments = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not installed")
    work = os.path.abspath(arguments.work)
    source = os.path.join(work, "src")
    stage(os.path.abspath(arguments.cases), os.path.abspath(arguments.rtl), source)

    tasks = list_tasks(source)
    if arguments.only:
        unknown = set(arguments.only) - {task["name"] for task in tasks}
        if unknown:
            fail(f"no such task: {' '.join(sorted(unknown))}")
        tasks = [task for task in tasks if task["name"] in arguments.only]

    # longest first, so that the short tasks fill in behind them
    tasks.sort(key=lambda task: -task["timeout"])
    misses = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_task, task, source, work): task for task in tasks}
        for future in concurrent.futures.as_completed(futures):
            task = futures[future]
            status, elapsed, detail = future.result()
            verdict = "ok" if status == task["expect"] else "MISS"
            if verdict == "MISS":
                misses.append(task["name"])
            print(f"{task['name']:<20} {status:<8} expected {task['expect']:<5} {elapsed:6.0f} s  {verdict}"
                  f"{'  ' + detail if detail else ''}", flush=True)

    if misses:
        fail(f"{len(misses)} of {len(tasks)} tasks gave another result than expected: {' '.join(sorted(misses))}")
    print(f"MUTANT PROOFS PASS: {len(tasks)} tasks as expected")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"MUTANT PROOFS FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"MUTANT PROOFS FAIL: the script stopped on {type(error).__name__}: {error}")
        sys.exit(1)
