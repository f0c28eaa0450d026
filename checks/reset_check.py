#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(CHECKS_DIR)
MACROS = ["fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128", "fakeregfile_64x64"]
SCENARIOS = ["both", "core", "apb"]


def run(command, log, timeout):
    print("reset: " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"reset: {command[0]} ran past {timeout} s")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(f"reset: {command[0]} failed with exit code {result.returncode}, see {log}")
        return None
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after each reset")
    parser.add_argument("netlist", help="synthesized netlist, such as results/1_2_yosys.v")
    parser.add_argument("--work", required=True, help="folder for the models, the build and the logs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    netlist = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist):
        print(f"reset: no netlist at {netlist}")
        return 1
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"reset: {tool} is not installed")
            return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    # Build the cell models
    cells = os.path.join(work, "cells.v")
    command = [sys.executable, os.path.join(CHECKS_DIR, "cell_models.py"), netlist, "--out", cells]
    command += [f"--skip={macro}" for macro in MACROS]
    if run(command, os.path.join(work, "cell_models.log"), arguments.timeout) is None:
        return 1

    # Compile the netlist with the macro models
    models = [os.path.join(PROJECT_DIR, "tb", "models", f"{macro}.sv") for macro in MACROS]
    image = os.path.join(work, "reset_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_tb", os.path.join(CHECKS_DIR, "reset_tb.sv"), netlist, cells, *models]
    if run(command, os.path.join(work, "iverilog.log"), arguments.timeout) is None:
        return 1
    print(f"reset: compiled in {time.time() - start:.0f} s", flush=True)

    # Run each scenario
    failed = []
    for scenario in SCENARIOS:
        begun = time.time()
        output = run(["vvp", "-n", image, f"+scenario={scenario}"], os.path.join(work, f"{scenario}.log"), arguments.timeout)
        if output is None:
            failed.append(scenario)
            continue
        for line in output.splitlines():
            if re.match(r"(FAULT|apb |both |core |APB |outputs|RESET CHECK)", line):
                print(f"  {line}")
        verdicts = re.findall(rf"^RESET CHECK (PASS|FAIL) {scenario}\b", output, re.MULTILINE)
        if verdicts != ["PASS"]:
            failed.append(scenario)
        print(f"reset: scenario {scenario} took {time.time() - begun:.0f} s", flush=True)

    if failed:
        print(f"RESET CHECK FAILED: {' '.join(failed)} on {netlist}")
        return 1
    print(f"RESET CHECK PASSED: {' '.join(SCENARIOS)} on {netlist} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
