#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
from gate_sim import fail

DESIGN = "fernbird_dpr"
LANE = "dpr_lane"
LANES = 4
RAMS = ("fakeram_256x128", "fakeram_256x64")
MACROS = {"fakeram_256x128": 12, "fakeram_256x64": 4}
TEST = "+test=tap_mbist"
PAGE = os.sysconf("SC_PAGE_SIZE")


def read_bench():
    path = os.path.join(gate_sim.PROJECT, "designs", f"{DESIGN}.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        bench = json.load(handle).get("bench")
    if not bench or "top" not in bench or "files" not in bench:
        fail(f"{path} has no bench with a top and its files")
    runs = [entry for entry in bench.get("plusargs", []) if TEST in entry.split()]
    if len(runs) != 1:
        fail(f"{path} lists {len(runs)} bench runs with {TEST}, expected one")
    files = [os.path.join(gate_sim.PROJECT, name) for name in bench["files"]]
    for name in files:
        if not os.path.exists(name):
            fail(f"bench file {name} is missing")
    include = [os.path.join(gate_sim.PROJECT, name) for name in bench.get("inc", [])]
    return bench["top"], files, include, runs[0].split(), bench.get("timescale", "1ns/1ps")


# ports that the bench connects on its instance dut
def bench_connections(files, design):
    for name in files:
        with open(name) as handle:
            text = handle.read()
        match = re.search(rf"^\s*{design}\s+dut\s*\((.*?)\);", text, re.S | re.M)
        if match:
            return set(re.findall(r"\.(\w+)\s*\(", match.group(1)))
    fail(f"no bench file instantiates {design} as dut")


def check_netlists(top, lane):
    if LANE not in gate_sim.netlist_modules(lane):
        fail(f"{lane} has no module {LANE}")
    modules = gate_sim.netlist_modules(top)
    if DESIGN not in modules:
        fail(f"{top} has no module {DESIGN}")
    if LANE in modules:
        fail(f"{top} defines {LANE} itself, so the lane netlist would not be used")
    with open(top) as handle:
        lanes = len(re.findall(rf"^\s*{LANE}\s+\S+\s*\(", handle.read(), re.M))
    if lanes != LANES:
        fail(f"{top} places {lanes} instances of {LANE}, expected {LANES}")


def group_memory(group):
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        if int(fields[2]) == group:
            total += int(fields[21]) * PAGE
    return total


# Each step runs in a process group of its own, so that a time-out also ends the compilers that
# the build starts, and the group's memory is sampled for the report.
def run_step(command, log, cwd, timeout):
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    start = time.monotonic()
    peak = 0
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        try:
            while True:
                try:
                    code = process.wait(timeout=5)
                    break
                except subprocess.TimeoutExpired:
                    peak = max(peak, group_memory(process.pid))
                    if time.monotonic() - start > timeout:
                        fail(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    elapsed = time.monotonic() - start
    print(f"  exit {code} after {elapsed / 60:.1f} min, peak memory {peak / 2**30:.1f} GB", flush=True)
    return code


def digest(command, sources):
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    except FileNotFoundError:
        fail("verilator is not installed")
    state = hashlib.sha256((version + "\0".join(command)).encode())
    for name in sources:
        with open(name, "rb") as handle:
            state.update(handle.read())
    return state.hexdigest()


# The bench's initial processes are inlined into one coroutine of over half a million lines, which
# g++ takes over twelve minutes to compile at -Os and under two at -O0. The files that hold them
# are compiled at -O0, without the precompiled header of the optimized files, and the netlist keeps
# the default optimization.
def bench_makefile(work, top):
    objects = []
    pattern = re.compile(rf"^VlCoroutine V{top}___024root___eval_initial__", re.M)
    for name in sorted(glob.glob(os.path.join(work, "obj_dir", f"V{top}___024root__*.cpp"))):
        if name.endswith("__Slow.cpp"):
            continue
        with open(name) as handle:
            if pattern.search(handle.read()):
                objects.append(os.path.basename(name)[:-len(".cpp")] + ".o")
    path = os.path.join(work, "obj_dir", "bench_objects.mk")
    with open(path, "w") as handle:
        for name in objects:
            handle.write(f"{name}: OPT_FAST = -O0\n")
            handle.write(f"{name}: VK_PCH_I_FAST = -include V{top}__pch.h\n")
    print(f"  bench processes compiled at -O0: {' '.join(objects) or 'none found'}", flush=True)
    return path


def bench_lines(output):
    # Verilator's own notices at the end of a run begin with a dash.
    return [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]


def verdict(output, code, log):
    lines = bench_lines(output)
    problems = []
    for line in lines:
        if re.search(r"BENCH FAIL| ERROR |%Error|%Fatal|Assertion failed", line):
            problems.append(line.strip())
    if problems:
        for line in problems[:20]:
            print(line)
        fail(f"the bench reported {len(problems)} errors, first: {problems[0]}")
    if code != 0:
        fail(f"the simulation exited with {code}, see {log}")
    if not lines:
        fail(f"the simulation printed nothing, see {log}")
    if lines[-1].strip() != "BENCH PASS":
        fail(f"the bench's last line is '{lines[-1].strip()}', not BENCH PASS, see {log}")

    models = {}
    for line in lines:
        match = re.search(r"macro model .+ \((fakeram_\w+)\)$", line)
        if match:
            models[match.group(1)] = models.get(match.group(1), 0) + 1
    if models != MACROS:
        fail(f"macro models seen {models}, expected {MACROS}")
    clean = re.search(r"memory test: status (\w+) after (\d+) cycles", output)
    stuck = re.findall(r"ns (.+): status (\w+) after \d+ cycles, flags allowed (\w+)", output)
    if not clean or len(stuck) != 3:
        fail(f"the bench passed without its memory test lines, see {log}")
    print(f"clean memory test: status {clean.group(1)} after {clean.group(2)} core cycles")
    for what, status, allowed in stuck:
        print(f"stuck cell in {what}: status {status}, allowed flags {allowed}")
    return (f"16 macros, status {clean.group(1)} after {clean.group(2)} core cycles,"
            f" {len(stuck)} stuck cells flagged")


def main():
    parser = argparse.ArgumentParser(
        description="Run the bench's TAP-driven memory test on the top and lane netlists.")
    parser.add_argument("--lane", required=True, help="lane netlist (dpr_lane)")
    parser.add_argument("--top", required=True, help="top netlist (fernbird_dpr)")
    parser.add_argument("--work", default=os.path.join(gate_sim.PROJECT, "build", "mbist_sim"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="limit of the build and of the run, in s")
    arguments = parser.parse_args()

    netlists = []
    for path in (arguments.top, arguments.lane):
        if not os.path.exists(path):
            fail(f"netlist {path} is missing")
        netlists.append(os.path.abspath(path))
    top, lane = netlists
    check_netlists(top, lane)
    bench_top, bench_files, include, plusargs, timescale = read_bench()

    ports = {name for _, name, _ in gate_sim.module_ports(top, DESIGN)}
    connected = bench_connections(bench_files, DESIGN)
    if ports != connected:
        fail(f"the bench connects {sorted(connected - ports)} that the top netlist lacks and leaves"
             f" {sorted(ports - connected)} of it open")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    cells, names = gate_sim.build_models(work)
    stubs = gate_sim.physical_stubs(work, netlists, names, RAMS)

    # Packages and bench go ahead of the cell models, whose timescale of 10 ps would otherwise
    # round the bench's clock edges.
    sources = []
    for name in gate_sim.fakeram_sources() + bench_files:
        if name not in sources:
            sources.append(name)
    sources += [cells, stubs, lane, top]
    directories = sorted({os.path.dirname(name) for name in bench_files} | set(include))
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", timescale, "--top-module", bench_top, "-j", str(arguments.threads),
               "--output-groups", "0", "--Mdir", "obj_dir"] + [f"-I{name}" for name in directories] + sources
    make = ["make", "-C", "obj_dir", "-f", f"V{bench_top}.mk", "-f", "bench_objects.mk",
            "-j", str(arguments.threads), f"V{bench_top}"]
    binary = os.path.join(work, "obj_dir", f"V{bench_top}")
    stamp = os.path.join(work, "build.sha256")
    wanted = digest(command + make, sources)
    built = ""
    if os.path.exists(stamp):
        with open(stamp) as handle:
            built = handle.read().strip()
    if built == wanted and os.path.exists(binary):
        print(f"build reused, its sources are unchanged: {binary}")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        if os.path.exists(binary):
            os.remove(binary)
        start = time.monotonic()
        log = os.path.join(work, "build.log")
        if run_step(command, log, work, arguments.timeout) != 0:
            fail(f"verilator failed, see {log}")

        bench_makefile(work, bench_top)
        log = os.path.join(work, "make.log")
        remaining = arguments.timeout - int(time.monotonic() - start)
        if run_step(make, log, work, remaining) != 0 or not os.path.exists(binary):
            fail(f"the model's compile failed, see {log}")
        with open(stamp, "w") as handle:
            handle.write(wanted + "\n")

    log = os.path.join(work, "run.log")
    code = run_step([binary] + plusargs, log, work, arguments.timeout)
    with open(log, errors="replace") as handle:
        output = handle.read()
    summary = verdict(output, code, log)
    print(f"MBIST PASS: {summary}, bench {' '.join(plusargs)} on {top} and {lane}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_sim.Failure as failure:
        print(f"MBIST FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"MBIST FAIL: the script stopped on {type(error).__name__}: {error}")
        sys.exit(1)
