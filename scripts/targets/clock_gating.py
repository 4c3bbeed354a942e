#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
RAM_MODEL = FLOW_HOME / "platforms/asap7/verilog/fakeram_256x64.v"
RAM_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
CLOCK_GATES = HERE / "scan_shift_cells.v"
MONITOR = ROOT / "tb/pi0_rejector_gating_tb.sv"
TOP = "pi0_rejector_gating_tb"
THREADS = 2
NAME = "clock_gating"

STRETCH = re.compile(r"^GATING checked \d+ idle cycles, longest stretch \d+ cycles from ([\d.]+) to ([\d.]+) ns$", re.M)

# The block's lane count, printed from inside the top by a bound probe.
LANE_PROBE = """module clock_gating_lanes #(parameter int LANES = 0) ();
  initial $display("GATING lanes %0d", LANES);
endmodule

bind {top} clock_gating_lanes #(.LANES(LANES)) u_clock_gating_lanes ();
"""


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


# VERDICT OF ONE RUN
def judge(run, log):
    """Problems of one run's log, empty when the run passes."""
    problems = []
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        problems.append("the testbench did not pass")
    errors = re.findall(r"^GATING ERROR.*$", log, re.M)
    problems += errors[:3]
    if "GATING FAIL" in log:
        problems.append("monitor verdict FAIL")
    elif "GATING PASS" not in log:
        problems.append("no monitor verdict")

    # The idle run's window must lie inside one checked stretch.
    if run.split(",")[0] == "test=idle":
        start = re.search(r"^FIGURE idle_start_ns ([\d.]+)$", log, re.M)
        end = re.search(r"^FIGURE idle_end_ns ([\d.]+)$", log, re.M)
        stretch = STRETCH.search(log)
        if start is None or end is None or stretch is None:
            problems.append("no idle window or no checked stretch printed")
        elif float(stretch[1]) > float(start[1]) or float(stretch[2]) < float(end[1]):
            problems.append(f"idle window {start[1]} to {end[1]} ns not inside the longest checked stretch "
                            f"{stretch[1]} to {stretch[2]} ns")
    return problems


# LANES
def lane_problems(log):
    """Problems when the block has other lanes than the monitor watches."""
    lanes = re.search(r"^GATING lanes (\d+)$", log, re.M)
    watched = re.search(r"^GATING watches (\d+) lanes$", log, re.M)
    if lanes is None or watched is None:
        return ["no lane count printed by the block or the monitor"]
    if lanes[1] != watched[1]:
        return [f"the block has {lanes[1]} lanes and the monitor watches {watched[1]}, so lane gates and macros go "
                f"unchecked"]
    return []


# BUILD
def models(work, top):
    if not RAM_MODEL.is_file():
        fail(f"missing model {RAM_MODEL}")
    if not CLOCK_GATES.is_file():
        fail(f"missing model {CLOCK_GATES}")
    text = RAM_MODEL.read_text()
    if RAM_WRITE not in text:
        fail(f"the write of {RAM_MODEL.name} is not the one expected, so it cannot be corrected")
    # The kit model ORs a write into the old word.
    ram = work / RAM_MODEL.name
    ram.write_text(text.replace(RAM_WRITE, "mem[addr_in] <= (wd_in);"))
    probe = work / "lane_probe.sv"
    probe.write_text(LANE_PROBE.format(top=top))
    return [ram, CLOCK_GATES, probe]


def build(work, sources, includes, defines, top=TOP, output="gating"):
    binary = work / "obj" / output
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j",
               str(THREADS), "--Mdir", str(work / "obj"), "--top-module", top, "-o", output]
    command += [f"-I{path}" for path in includes]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in sources]

    # A build of the same sources and command is reused.
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = work / "build.stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary

    if (work / "obj").exists():
        shutil.rmtree(work / "obj")
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=1200, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"verilator did not finish: {error}")
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0 or not binary.is_file():
        errors = [line for line in (built.stdout + built.stderr).splitlines() if "%Error" in line]
        fail(f"verilator failed ({len(errors)} errors, first: {errors[0] if errors else 'none printed'})")
    stamp.write_text(digest.hexdigest())
    return binary


# DESIGN
def read_design(name, overrides, fail):
    """The RTL, with overrides in place, and the bench of a design description named from the checkout's root."""
    try:
        design = json.loads((ROOT / name).read_text())
        description = {
            "top": design["top"],
            "bench_top": design["bench"]["top"],
            "files": [ROOT / path for path in design["files"]],
            "defines": [f"{key}={value}" for key, value in design.get("defines", {}).items()],
            "bench_files": [ROOT / path for path in design["bench"]["files"]],
            "includes": [ROOT / path for path in design.get("inc", []) + design["bench"]["inc"]],
            "runs": {" ".join(entry.split()).replace(" +", ",").lstrip("+"): entry.split()
                     for entry in design["bench"]["plusargs"]},
            "period_ns": design["clocks"][0]["period_ns"],
        }
    except (OSError, KeyError, IndexError, AttributeError, TypeError, ValueError) as error:
        fail(f"cannot read {name}: {error}")
    replaced = {pathlib.Path(path).name: pathlib.Path(path).resolve() for path in overrides}
    unmatched = set(replaced) - {path.name for path in description["files"]}
    if unmatched:
        fail(f"override names no RTL file: {', '.join(sorted(unmatched))}")
    description["rtl"] = [replaced.get(path.name, path) for path in description["files"]]
    for path in description["rtl"] + description["bench_files"]:
        if not path.is_file():
            fail(f"missing source {path}")
    return description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/targets/clock_gating"))
    parser.add_argument("--override", action="append", default=[], help="RTL file that replaces the one of its name")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
    parser.add_argument("--run", action="append", default=[],
                        help="run name, such as test=idle, or its first part (default: all)")
    parser.add_argument("--design", default="design.json", help="design description, named from the checkout's root")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    description = read_design(arguments.design, arguments.override, fail)
    top, rtl, bench_files = description["top"], description["rtl"], description["bench_files"]
    includes, defines, runs = description["includes"], description["defines"], description["runs"]
    period_ns = description["period_ns"]
    if not MONITOR.is_file():
        fail(f"missing source {MONITOR}")
    chosen, unknown = [], []
    for name in arguments.run or list(runs):
        matches = [run for run in runs if run == name or run.startswith(name + ",")]
        unknown += [] if matches else [name]
        chosen += [run for run in matches if run not in chosen]
    if unknown:
        fail(f"no run named {', '.join(unknown)} in {arguments.design}")

    binary = build(work, models(work, top) + rtl + bench_files + [MONITOR], includes, defines)

    # RUNS
    failed = 0
    for name in chosen:
        command = [str(binary), *runs[name], *arguments.plusarg, f"+period_ns={period_ns}"]
        try:
            simulated = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
            log, status = simulated.stdout + simulated.stderr, simulated.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log, status = f"did not finish: {error}\n", None
        # A run's name may hold the slashes of its vector folder.
        (work / f"run.{name.replace('/', '_')}.log").write_text(log)
        problems = judge(name, log) + lane_problems(log)
        if status != 0:
            problems.append(f"simulation exit {status}")
        summary = STRETCH.search(log)
        checked = re.search(r"^GATING checked (\d+) idle cycles", log, re.M)
        figure = f"{checked[1]} idle cycles checked" if checked else "nothing checked"
        if summary:
            figure += f", longest stretch {summary[1]} to {summary[2]} ns"
        print(f"{NAME}: {name}: {figure}: {'PASS' if not problems else 'FAIL'}")
        for problem in problems:
            print(f"{NAME}:   {problem}")
        failed += bool(problems)

    verdict = "PASS" if failed == 0 else "FAIL"
    workload = any(name.split(",")[0] == "test=workload" for name in chosen)
    print(f"{NAME}: {len(chosen) - failed} of {len(chosen)} runs keep every gate shut and every macro off while "
          f"idle{' and open each in the workload' if workload else ''}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
