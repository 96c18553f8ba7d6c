#!/usr/bin/env python3
# ============================================================================
# lane_promise.py : zero-backlog run after which the lane rate holds
# ============================================================================
import argparse
import dataclasses
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_DRIVER = "tb/ame_tb_lane.sv"
RUN_PATTERN = re.compile(r"(localparam\s+int\s+PROMISE_RUN\s*=\s*)(\d+)(\s*;)")
MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
CHECK_GAPS = (12, 24, 40)
COUNTED_RUNS = (1, 8, 12)

# The generator is imported from the tree, and its bytecode would land in model/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))
import make_vectors as vectors
from ame_model import HINT_HTTP, TOLERANCE, WALKERS, backlog_bound, engine_backlog, standard_table


class Failed(Exception):
    pass


# ============================================================================
# Cases
# ============================================================================
class CostScenario(vectors.Scenario):
    # Keeps the costs of table 1 of every segment as played, by library index
    def process(self, index, step):
        swapped = super().process(index, step)
        self.library.costs[index] = list(self.engines[self.library.entries[index]["segment"].lane].costs)
        return swapped


def sizes(length, piece=2048):
    return [piece] * (length // piece)


def request(target, value=None):
    # The text is the same for every case, so the payload pool is shared
    data = b"GET /" + vectors.word(random.Random(5), target, target).encode() + b" HTTP/1.1\r\n"
    if value is not None:
        data += b"X-Pad: " + vectors.word(random.Random(6), value, value).encode() + b"\r\n"
    return data + b"\r\n"


def finding(rng, target, value):
    data = request(target, value)
    return vectors.stream(0, 7, 0, HINT_HTTP, data, sizes(len(data)), rng.getrandbits(32))


def random_after(rng, target):
    data = request(target)
    segments = vectors.stream(0, 7, 0, HINT_HTTP, data, sizes(len(data)), rng.getrandbits(32))
    weights = [10, 8, 4, 8, 9, 4, 3, 12]
    return segments + vectors.mixed_lane(rng, 0, 900, weights, list(range(16, 40)))


def traffic_cases():
    cases = {}
    for target, value in ((12000, 8000), (11000, 8000), (12345, 2000), (12000, 500), (6140, 8000)):
        cases[f"pad_{target}_{value}"] = lambda rng, t=target, v=value: finding(rng, t, v)
    sweep = random.Random(77)
    for _ in range(40):
        target, value = sweep.randint(3000, 14000), sweep.randint(200, 9000)
        cases[f"pad_{target}_{value}"] = lambda rng, t=target, v=value: finding(rng, t, v)
    for target in (66000, 70000, 75000, 65600, 67890):
        cases[f"limit_{target}"] = lambda rng, t=target: finding(rng, t, None)
    for seed in range(1, 11):
        cases[f"random_{seed}"] = lambda rng, s=seed: random_after(random.Random(s), 3000 + 500 * (s % 4))
    return cases


def write_vectors(folder):
    library = vectors.Library()
    library.costs = {}

    # traffic past table 1
    programs = []
    for number, (name, build) in enumerate(traffic_cases().items()):
        scenario = CostScenario("promise_" + name, 4000 + number, library)
        scenario.op(vectors.OP_WATCHDOG, 400000)
        scenario.load_table(standard_table())
        scenario.play(scenario.phase(build(scenario.random)))
        scenario.op(vectors.OP_WAIT_IDLE)
        scenario.op(vectors.OP_COUNTER_CHECK)
        scenario.write(folder)
        programs.append(name)

    # Step 29 on the fill request, with idle cycles after the pass. The last
    # case states 1 half record a beat where the stream decides 2, so the
    # bench's E never passes its bound, every stall is owed and it must fail.
    checks = []
    for gap, step in [(gap, vectors.FILL_STEP) for gap in CHECK_GAPS] + [(0, 1)]:
        name = f"check_gap_{gap}" if step == vectors.FILL_STEP else f"check_step_{step}"
        scenario = CostScenario("promise_" + name, 9000 + gap, library)
        segments = vectors.fill_request(random.Random(9), 0, 200)
        segments[6] = dataclasses.replace(segments[6], gap=gap)
        scenario.op(vectors.OP_WATCHDOG, 400000)
        scenario.load_table(standard_table())
        assert all(beats == [1] * len(beats) for beats in vectors.record_beats(scenario, segments))
        scenario.op(vectors.OP_PROMISE, step, 0)
        scenario.play(scenario.phase(segments))
        scenario.op(vectors.OP_WAIT_IDLE)
        scenario.op(vectors.OP_PROMISE, 0, 0)
        scenario.op(vectors.OP_COUNTER_CHECK)
        scenario.write(folder)
        checks.append(name)

    library.write(folder)
    return library.costs, programs, checks


# ============================================================================
# Bench builds
# ============================================================================
def promise_run(path):
    found = RUN_PATTERN.findall(open(path).read()) if os.path.exists(path) else []
    if len(found) != 1:
        raise Failed(f"no single PROMISE_RUN in {path}")
    return int(found[0][1])


def build_bench(folder, lane_driver=None):
    design = json.load(open("design.json"))
    sources = design["files"] + design["bench"]["files"]
    if lane_driver is not None:
        sources = [lane_driver if path == LANE_DRIVER else path for path in sources]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "2",
               "--Mdir", os.path.join(folder, "obj"), "--top-module", "ame_lane_promise_tb", "-o", "bench",
               "-Itb", "-Irtl"] + MODELS + sources + ["tb/ame_lane_promise_tb.sv"]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise Failed(f"the bench does not build, see {folder}/build.log")
    return os.path.join(folder, "obj", "bench")


def run_bench(binary, name, root, logs):
    result = subprocess.run([os.path.abspath(binary), f"+test=promise_{name}", "+period_ns=0.96"],
                            cwd=root, capture_output=True, text=True)
    os.makedirs(logs, exist_ok=True)
    with open(os.path.join(logs, name + ".log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "no verdict")
    return lines, verdict


# ============================================================================
# Backlogs of table 1
# ============================================================================
# The FIFO fill is left out, because with one lane busy and the export ready
# it stays at zero.
def cycles_of(trace, costs):
    levels = {name: 0.0 for name in WALKERS + ("records", "ahead")}
    fall = {name: 1.0 for name in WALKERS}
    fall.update(records=1.0 / TOLERANCE.record_cycles, ahead=1.0 / TOLERANCE.record_cycles)
    found = []
    for cycle in range(min(trace), max(trace) + 1):
        item, beat, ready, after = trace.get(cycle, (None, None, 1, 0))
        for name in levels:
            levels[name] = max(0.0, levels[name] - fall[name])
        if item is not None and ready:
            for cost_beat, name, amount in costs[item]:
                if cost_beat == beat:
                    levels[name] += amount
        engine = engine_backlog([levels[name] for name in WALKERS], levels["records"])
        past = engine > backlog_bound("engine") or levels["ahead"] > backlog_bound("ahead")
        zero = all(value == 0.0 for value in levels.values())
        stall = item is not None and not ready and not after
        found.append((cycle, stall, past, zero, item is not None))
    return found


def owed_stalls(found, length):
    # owed from the start, and again after length zero cycles in a row
    owed, run, stalls = True, 0, []
    for cycle, stall, past, zero, _ in found:
        if owed and stall:
            stalls.append(cycle)
        if past:
            owed, run = False, 0
        elif zero:
            run += 1
            owed = owed or run >= length
        else:
            run = 0
    return stalls


def show_stalls(found):
    # stall offsets from the first cycle of each zero run after a pass
    passed, start = False, None
    for cycle, stall, past, zero, valid in found:
        if past:
            passed, start = True, None
        elif zero and passed and start is None:
            start = cycle
            print(f"  run from cycle {start}")
        if start is not None and stall:
            print(f"    stall at +{cycle - start}, zero {int(zero)}")


def figures(lines, costs, run, largest, detail):
    trace = {}
    for line in lines:
        if line.startswith("T "):
            cycle, item, beat, ready, after = map(int, line.split()[1:])
            if item in costs:
                trace[cycle] = (item, beat, ready, after)
    if not trace:
        return None
    found = cycles_of(trace, costs)

    # export latency and records held at the first zero cycle after a pass
    exports = [int(line.split()[1]) for line in lines if line.startswith("X ")]
    decided = [cycle for cycle in sorted(trace) for item, beat, ready, after in [trace[cycle]] if ready
               for cost_beat, name, amount in costs[item] if name == "records" and cost_beat == beat
               for _ in range(amount)]
    latency = exports[0] - decided[0] if exports and decided else None
    first_zero, passed = None, False
    for cycle, stall, past, zero, valid in found:
        if zero and passed:
            first_zero = cycle
            break
        passed |= past
    held = 0
    if first_zero is not None:
        held = sum(1 for cycle in decided if cycle <= first_zero) - sum(1 for cycle in exports if cycle <= first_zero)

    if detail:
        show_stalls(found)
    return {
        "passes": sum(1 for before, now in zip(found, found[1:]) if now[2] and not before[2]),
        "zero_beats": sum(1 for cycle, stall, past, zero, valid in found if zero and valid),
        "stalls": sum(1 for entry in found if entry[1]),
        "owed": [len(owed_stalls(found, length)) for length in COUNTED_RUNS + (run,)],
        "smallest": next((length for length in range(1, largest + 1) if not owed_stalls(found, length)), None),
        "latency": latency,
        "held": held,
    }


# ============================================================================
# Runs
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/lane_promise")
    parser.add_argument("--run", type=int, help="run length to hold the cases to, in place of PROMISE_RUN")
    parser.add_argument("--largest", type=int, default=80, help="longest run tried")
    parser.add_argument("--detail", nargs="*", default=[], help="cases whose stalls after a pass are listed")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    start = time.time()

    bench_run = promise_run(LANE_DRIVER)
    run = bench_run if arguments.run is None else arguments.run
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "rtl", "tb", "model"],
                             capture_output=True, text=True).stdout.strip()
    print(f"tree at {commit or 'no commit'}{', rtl/, tb/ or model/ changed' if changed else ''}")
    print(f"run length {run}" + (f" from the command line, PROMISE_RUN {bench_run}" if arguments.run is not None
                                 else f" from PROMISE_RUN of {LANE_DRIVER}"))

    # vectors
    out = arguments.out
    root = os.path.join(out, "root")
    folder = os.path.join(root, "tb", "vectors")
    for stale in (root, os.path.join(out, "logs"), os.path.join(out, "logs_run_0")):
        shutil.rmtree(stale, ignore_errors=True)
    os.makedirs(folder)
    costs, programs, checks = write_vectors(folder)

    # The second bench owes the lane rate at the first zero cycle, to show
    # how much of step 29's check depends on the run length
    binary = build_bench(os.path.join(out, "bench"))
    os.makedirs(os.path.join(out, "bench_run_0"), exist_ok=True)
    copy = os.path.join(out, "bench_run_0", "ame_tb_lane.sv")
    with open(copy, "w") as handle:
        handle.write(RUN_PATTERN.sub(r"\g<1>0\g<3>", open(LANE_DRIVER).read()))
    binary_run_0 = build_bench(os.path.join(out, "bench_run_0"), copy)
    print(f"built in {time.time() - start:.0f} s")

    # cases on the tree's bench
    failures = []
    needed = []
    columns = "".join(f"{'N=' + str(length):>6s}" for length in COUNTED_RUNS + (run,))
    print(f"{'case':18s} {'bench':10s} {'passes':>6s} {'zero_beats':>10s} {'stalls':>6s}{columns} "
          f"{'smallest':>8s} {'latency':>7s} {'held':>4s}")
    for name in programs + checks:
        lines, verdict = run_bench(binary, name, root, os.path.join(out, "logs"))
        found = figures(lines, costs, run, arguments.largest, name in arguments.detail)
        if found is None:
            print(f"{name:18s} {verdict:10s} no handshakes traced")
            failures.append(f"{name}: no figures")
            continue
        needed.append(found["smallest"])
        smallest = found["smallest"] if found["smallest"] is not None else f">{arguments.largest}"
        counts = "".join(f"{count:6d}" for count in found["owed"])
        print(f"{name:18s} {verdict:10s} {found['passes']:6d} {found['zero_beats']:10d} {found['stalls']:6d}{counts} "
              f"{smallest:>8} {found['latency']!s:>7} {found['held']:4d}")

        if name.startswith("check_step"):
            if verdict != "BENCH FAIL":
                failures.append(f"{name}: {verdict} where the bench must fail")
        elif verdict != "BENCH PASS":
            failures.append(f"{name}: {verdict}")
        if name in programs and found["passes"] == 0:
            failures.append(f"{name}: table 1 is never passed")
        if found["smallest"] is None:
            failures.append(f"{name}: no run of {arguments.largest} or less keeps the lane rate")
        elif found["smallest"] > run:
            failures.append(f"{name}: needs a run of {found['smallest']}")
        if found["latency"] is None:
            failures.append(f"{name}: no export latency")
    known = [value for value in needed if value is not None]
    if known:
        print(f"smallest run kept by every case: {max(known)}"
              + ("" if len(known) == len(programs) + len(checks) else f", {len(known)} cases with a figure"))

    # step 29's check on both benches
    for label, bench in (("tree's bench", None), ("bench with a run of 0", binary_run_0)):
        for name in checks:
            if bench is None:
                lines = open(os.path.join(out, "logs", name + ".log")).read().splitlines()
                verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "no verdict")
            else:
                lines, verdict = run_bench(bench, name, root, os.path.join(out, "logs_run_0"))
            owed = next((line for line in lines if line.startswith("NOTE stall cycles with")), "no promise line")
            error = next((line for line in lines if "ERROR" in line or "FAIL:" in line), "")
            print(f"{label:24s} {name:16s} {verdict:10s} {owed} {error}".rstrip())
            if owed == "no promise line":
                failures.append(f"{name} on the {label}: no promise line")
    print(f"ran in {time.time() - start:.0f} s")

    # verdict
    for failure in failures:
        print(f"  {failure}")
    longest = max(known) if known else None
    if failures:
        print(f"LANE-PROMISE FAIL: {len(failures)} failures, longest run needed {longest}, run length {run}")
        return 1
    print(f"LANE-PROMISE PASS: every case keeps the lane rate after a run of {longest}, run length {run}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"LANE-PROMISE FAIL: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("LANE-PROMISE FAIL: the script stopped")
        sys.exit(1)
