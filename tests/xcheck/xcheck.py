#!/usr/bin/env python3
"""Four-state reset check of cfr_top's RTL in Icarus"""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CLOCK_GATE_MODEL = KIT / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def log(message):
    print(f"xcheck: {message}", flush=True)


def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(["timeout", "-k", "30", str(timeout)] + [str(part) for part in command],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        lines = []
        for line in process.stdout:
            log_file.write(line)
            lines.append(line.rstrip())
            if line.startswith("xcheck:") or line.startswith("XCHECK"):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    return process.returncode, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "xcheck"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Collect the design's files, the SRAM models and the clock gate cell
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for entry in arguments.replace:
        original, copy = entry.split("=", 1)
        original = (ROOT / original).resolve()
        if original not in files:
            log(f"FAIL: {original} is not a design file")
            return 1
        files[files.index(original)] = Path(copy).resolve()
        log(f"using {copy} in place of {original.relative_to(ROOT)}")
    files += sorted((ROOT / "rtl" / "models").glob("*.sv"))
    files += [CLOCK_GATE_MODEL, HERE / "xcheck_tb.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        log(f"FAIL: missing input {', '.join(missing)}")
        return 1

    # Compile
    image = work / "xcheck.vvp"
    log(f"compiling {len(files)} files with iverilog")
    status, lines, elapsed = run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image] + files,
                                 work / "iverilog.log", arguments.timeout)
    errors = [line for line in lines if ": error:" in line or "syntax error" in line]
    if status != 0 or errors or not image.is_file():
        for line in (errors or lines)[-15:]:
            print(f"  {line}")
        log(f"FAIL: iverilog exit code {status}, see {work / 'iverilog.log'}")
        return 1
    log(f"compiled in {elapsed:.0f} s")

    # Simulate
    status, lines, elapsed = run(["vvp", "-n", image], work / "simulation.log", arguments.timeout)
    verdict = [line for line in lines if line.startswith("XCHECK")]
    log(f"simulated in {elapsed:.0f} s, log {work / 'simulation.log'}")
    if status != 0 or len(verdict) != 1:
        log(f"FAIL: vvp exit code {status}, {len(verdict)} verdict lines")
        return 1
    if verdict[0] != "XCHECK PASS":
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
