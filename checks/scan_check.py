#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(CHECKS_DIR)
MACROS = ["fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128", "fakeregfile_64x64"]
MAX_CHAIN = 1000
EXTRA_BITS = 300
THREADS = 2

# Ports held in shift mode, both clocks running at the shift clock
HELD = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "apb_rst_n": "1'b1"}
CLOCKS = ["core_clk", "apb_clk"]


def run(command, log, timeout, environment=None):
    print("scan: " + " ".join(os.path.basename(part) if index == 0 else part for index, part in enumerate(command[:4])) + (" ..." if len(command) > 4 else ""), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        print(f"scan: {os.path.basename(command[0])} ran past {timeout} s")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(f"scan: {os.path.basename(command[0])} failed with exit code {result.returncode}, see {log}")
        return None
    return result.stdout


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 and not (len(fields) == 3 and fields[1] == "0"):
                raise ValueError(f"unreadable chain line: {line.strip()}")
            chains.append((int(fields[0]), int(fields[1]), int(fields[2])))
    return chains


def read_ports(netlist):
    """Ports of the top module as (direction, width, name)."""
    ports = []
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
                ports.append((match[1], width, match[4]))
    return ports


def patterns(count, length):
    """One stream per chain: pairs, a walking one and a walking zero, then seeded random bits."""
    streams = []
    for chain in range(count):
        bits = [(position // 2) % 2 for position in range(64)]
        bits += [1 if position == 8 else 0 for position in range(32)]
        bits += [0 if position == 8 else 1 for position in range(32)]
        generator = random.Random(chain + 1)
        bits += [generator.getrandbits(1) for _ in range(length - len(bits))]
        streams.append(bits)
    return streams


def write_bench(path, ports, cycles, pattern_file):
    scan_width = next(width for direction, width, name in ports if name == "scan_in")
    lines = ["// Scan shift testbench", "", "`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append("  logic shift_clock = 1'b0;")
    for direction, width, name in ports:
        lines.append(f"  logic {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.append(f"  logic [{scan_width - 1}:0] stream [{cycles}];")
    lines.append("")
    lines.append("  rtt_tile dut (.*);")
    lines.append("")
    lines.append("  // Shift at 100 MHz on both clock ports")
    lines.append("  always #5 shift_clock = !shift_clock;")
    for name in CLOCKS:
        lines.append(f"  assign {name} = shift_clock;")
    lines.append("")
    lines.append("  // Hold the other inputs")
    for direction, width, name in ports:
        if direction == "input" and name not in CLOCKS and name != "scan_in":
            lines.append(f"  assign {name} = {HELD.get(name, str(width) + chr(39) + 'd0')};")
    lines.append("")
    lines.append("  // Apply a bit and read the chain ends on each falling edge")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_file}", stream);')
    lines.append("    scan_in = '0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge shift_clock);")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      scan_in = stream[cycle];")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def best_shift(observed, stream, cycles):
    """The delay and polarity under which the output repeats the input, if any."""
    for delay in range(0, cycles - 64):
        window = range(delay, min(cycles, delay + len(stream)))
        for polarity in (0, 1):
            if all(observed[cycle] == stream[cycle - delay] ^ polarity for cycle in window):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a database")
    parser.add_argument("database", help="a database with stitched chains, such as results/3_place.odb")
    parser.add_argument("--work", required=True, help="folder for the netlist, models, build and logs")
    parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()

    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            print(f"scan: {tool} is not installed")
            return 1
    database = os.path.abspath(arguments.database)
    if not os.path.isfile(database):
        print(f"scan: no database at {database}")
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    # Write the netlist and trace the chains in the database
    chains_file = os.path.join(work, "chains.txt")
    netlist = os.path.join(work, "scan_netlist.v")
    environment = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist, SCAN_CHAINS=chains_file)
    output = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(CHECKS_DIR, "scan_chains.tcl")],
                 os.path.join(work, "trace.log"), arguments.timeout, environment)
    if output is None:
        return 1
    print("\n".join("  " + line for line in output.splitlines() if line.startswith("scan:")))
    chains = read_chains(chains_file)
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        print(f"scan: simulating {netlist} against the chains of the database")
    longest = max(length for _, length, _ in chains)
    if longest == 0 or longest > MAX_CHAIN:
        print(f"scan: longest chain holds {longest} flops, limit {MAX_CHAIN}")
        return 1

    # Build the models and the testbench
    cells = os.path.join(work, "cells.v")
    command = [sys.executable, os.path.join(CHECKS_DIR, "cell_models.py"), netlist, "--out", cells]
    command += [f"--skip={macro}" for macro in MACROS]
    if run(command, os.path.join(work, "cell_models.log"), arguments.timeout) is None:
        return 1
    ports = read_ports(netlist)
    if not any(name == "scan_out" for _, _, name in ports):
        print(f"scan: {netlist} has no scan_out port")
        return 1
    length = longest + EXTRA_BITS
    cycles = length + longest + 1
    streams = patterns(len(chains), length)
    pattern_file = os.path.join(work, "patterns.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) if cycle < length else "0" for chain in reversed(range(len(chains)))) + "\n")
    bench = os.path.join(work, "scan_tb.sv")
    write_bench(bench, ports, cycles, pattern_file)

    # Build and run with Verilator
    models = [os.path.join(PROJECT_DIR, "tb", "models", f"{macro}.sv") for macro in MACROS]
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", objects, "-j", str(THREADS), "-CFLAGS", "-O1", bench, netlist, cells, *models]
    if run(command, os.path.join(work, "verilator.log"), arguments.timeout) is None:
        return 1
    print(f"scan: built in {time.time() - start:.0f} s", flush=True)
    output = run([os.path.join(objects, "Vscan_tb")], os.path.join(work, "shift.log"), arguments.timeout)
    if output is None:
        return 1
    observed = {}
    for line in output.splitlines():
        match = re.match(r"SHIFT (\d+) ([01xz]+)$", line)
        if match:
            observed[int(match[1])] = match[2]
    if "SHIFT DONE" not in output or len(observed) != cycles:
        print(f"scan: the simulation printed {len(observed)} of {cycles} cycles")
        return 1

    # Compare each chain end with its input stream
    faults = 0
    width = len(observed[0])
    for index, chain_length, parity in chains:
        bits = [observed[cycle][width - 1 - index] for cycle in range(cycles)]
        if any(bit not in "01" for bit in bits[chain_length:]):
            print(f"FAIL chain {index:2d}: scan_out[{index}] is unknown")
            faults += 1
            continue
        values = [int(bit) if bit in "01" else 0 for bit in bits]
        window = range(chain_length, chain_length + length)
        if all(values[cycle] == streams[index][cycle - chain_length] ^ parity for cycle in window):
            print(f"ok   chain {index:2d}: {chain_length:4d} shifts, {'inverted' if parity else 'in phase'}, {length} bits")
            continue
        faults += 1
        found = best_shift(values, streams[index], cycles)
        if found:
            print(f"FAIL chain {index:2d}: pattern after {found[0]} shifts {'inverted' if found[1] else 'in phase'}, "
                  f"database gives {chain_length} {'inverted' if parity else 'in phase'}")
        else:
            print(f"FAIL chain {index:2d}: scan_out[{index}] never repeats the pattern of scan_in[{index}]")

    elapsed = time.time() - start
    if faults:
        print(f"SCAN CHECK FAILED: {faults} of {len(chains)} chains on {netlist} ({elapsed:.0f} s)")
        return 1
    print(f"SCAN CHECK PASSED: {len(chains)} chains, longest {longest} flops, on {netlist} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
