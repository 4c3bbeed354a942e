#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"
MODELS = {
    "fakeram_256x64": KIT_VERILOG / "fakeram_256x64.v",
    "ICGx2_ASAP7_75t_R": KIT_VERILOG / "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
}
BENCH = pathlib.Path(__file__).resolve().parent / "four_state_tb.sv"
NAME = "four_state"


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


# KIT MODELS
def copy_models(work):
    paths = []
    for module, source in MODELS.items():
        if not source.is_file():
            fail(f"missing model of {module}: {source}")
        text = source.read_text()
        if module.startswith("fakeram"):
            # Icarus cannot parse the model's edge-sensitive path delay, and
            # its specify block holds only zero delays and timing checks.
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
        target = work / source.name
        target.write_text(text)
        paths.append(target)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/targets/four_state"))
    parser.add_argument("--override", action="append", default=[], help="RTL file that replaces the one of its name")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--design", default="design.json", help="design description, named from the checkout's root")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    try:
        design = json.loads((ROOT / arguments.design).read_text())
        files = [ROOT / name for name in design["files"]]
        includes = [ROOT / name for name in design.get("inc", [])]
        defines = [f"{name}={value}" for name, value in design.get("defines", {}).items()]
    except (OSError, KeyError, AttributeError, ValueError) as error:
        fail(f"cannot read {arguments.design}: {error}")
    overrides = {pathlib.Path(path).name: pathlib.Path(path) for path in arguments.override}
    unmatched = set(overrides) - {path.name for path in files}
    if unmatched:
        fail(f"override names no RTL file: {', '.join(sorted(unmatched))}")

    rtl = [overrides.get(path.name, path) for path in files]
    for path in rtl:
        if not path.is_file():
            fail(f"missing RTL file {path}")

    models = copy_models(work)
    binary = work / "four_state.vvp"
    # Icarus has no $past, which the design's assertions use. The testbench runs them, so they are left out here.
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "four_state_tb", "-o", str(binary)]
    command += [f"-I{path}" for path in includes]
    command += [f"-D{define}" for define in defines + arguments.define]
    command += [str(path) for path in models + rtl + [BENCH]]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        output = (compiled.stdout + compiled.stderr).splitlines()
        errors = [line for line in output if "error" in line or "assert" in line]
        fail(f"iverilog failed ({len(errors)} errors, first: {errors[0] if errors else 'none printed'})")

    try:
        simulated = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600,
                                   cwd=work)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not finish: {error}")
    log = simulated.stdout + simulated.stderr
    (work / "simulation.log").write_text(log)
    for line in log.splitlines():
        if line.startswith("FOUR_STATE"):
            print(line)
    result = re.search(r"^FOUR_STATE_RESULT samples=(\d+) unknown=(\d+)$", log, re.M)
    if simulated.returncode != 0 or result is None:
        fail(f"simulation ended without a result (exit {simulated.returncode}), see {work / 'simulation.log'}")

    samples, unknown_count = int(result[1]), int(result[2])
    if samples == 0:
        fail("no output was sampled")
    assertions = re.findall(r"^(?:ERROR|FATAL): .*$", log, re.M)
    if assertions:
        fail(f"{len(assertions)} RTL assertions failed, first: {assertions[0]}")
    verdict = "PASS" if unknown_count == 0 else "FAIL"
    print(f"{NAME}: {unknown_count} of {samples} output samples X or Z after the release point, limit 0: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
