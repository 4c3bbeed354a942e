#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
from clock_gating import build, models, read_design  # noqa: E402

NAME = "power_up"

# The runs that start with a power-up in another order than the others: the core pin released first, and both pins
# released together.
RUNS = ["test=reset_reg", "test=reset_core"]


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


# ONE START
def simulate(binary, plusargs, timeout):
    """The first problem of one run, or None when it passes."""
    try:
        simulated = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=timeout,
                                   cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"did not finish: {error}"
    log = simulated.stdout + simulated.stderr
    errors = [line for line in log.splitlines() if "BENCH FAIL" in line or "%Error" in line or "ERROR" in line]
    if errors:
        return errors[0].strip()
    if simulated.returncode != 0:
        return f"exit {simulated.returncode}"
    if not re.search(r"^BENCH PASS$", log, re.M):
        return "no BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/targets/power_up"))
    parser.add_argument("--design", default="design.json", help="design description, named from the checkout's root")
    parser.add_argument("--override", action="append", default=[], help="RTL file that replaces the one of its name")
    parser.add_argument("--seeds", type=int, default=300, help="random starts of each run, besides all ones")
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    if arguments.seeds < 1:
        fail("--seeds must be 1 or more")

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    description = read_design(arguments.design, arguments.override, fail)
    # A run's name may go on with more plusargs (the derivative's vector folder).
    runs = {}
    for name in RUNS:
        matches = [run for run in description["runs"] if run == name or run.startswith(name + ",")]
        if len(matches) != 1:
            fail(f"{len(matches)} runs named {name} in {arguments.design}")
        runs[name] = description["runs"][matches[0]]

    # The kit's RAM model, corrected, and the clock gate cell, as the clock gating check builds them.
    ram, gates = models(work, description["top"])[:2]
    binary = build(work, [ram, gates] + description["rtl"] + description["bench_files"], description["includes"],
                   description["defines"], top=description["bench_top"], output="bench")

    # STARTS
    # Verilator gives every flop, memory word and uninitialized variable a random value at time 0, or all ones.
    starts = [("all ones", ["+verilator+rand+reset+1"])]
    starts += [(f"seed {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
               for seed in range(1, arguments.seeds + 1)]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for run in RUNS:
            for start, plusargs in starts:
                command = [*runs[run], *plusargs, f"+period_ns={description['period_ns']}"]
                jobs[(run, start)] = pool.submit(simulate, binary, command, 600)
    failed = 0
    for run in RUNS:
        problems = [(start, jobs[(run, start)].result()) for start, _ in starts]
        problems = [(start, problem) for start, problem in problems if problem is not None]
        failed += len(problems)
        print(f"{NAME}: {run}: {len(starts) - len(problems)} of {len(starts)} starts pass")
        for start, problem in problems[:5]:
            print(f"{NAME}:   {start}: {problem}")
        if len(problems) > 5:
            print(f"{NAME}:   and {len(problems) - 5} more")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{NAME}: every register at its reset value after a power-up from random flops, in every release order, "
          f"and the power-up runs pass from {len(starts)} starts each: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
