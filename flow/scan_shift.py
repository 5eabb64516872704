#!/usr/bin/env python3
# ======================================================================
# scan_shift.py: scan shift simulation of a netlist
# ======================================================================

import argparse
import contextlib
import io
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import check_chains

ROOT = Path(__file__).resolve().parent.parent
MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SOURCES = [ROOT / "tb/scan_shift_tb.sv", ROOT / "tb/sram_stub.sv", MODELS / "primitives.v", MODELS / "sky130_fd_sc_hd.v"]
FLOP = re.compile(r"sky130_fd_sc_hd__(s|e|se)?df\w+_\d+$")
MARGIN = 128
TIME_LIMIT = 900


class Failure(Exception):
    pass


# ======================================================================
# Netlist trace
# ======================================================================

def trace(path):
    """Chain clocks, lengths and inversion parities, and the trace's own failures."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = check_chains.main(str(path))
    chains, failures = {}, []
    for line in output.getvalue().splitlines():
        chain = re.fullmatch(r"chain (\d+)\s+(\w+)\s+(\d+) flops\s+(\d+) inversions", line)
        if chain:
            chains[int(chain[1])] = (chain[2], int(chain[3]), int(chain[4]) % 2)
        elif line.startswith("FAIL "):
            failures.append(f"trace: {line[5:]}")
        elif re.fullmatch(r"\d+ clock gates with their test enable checked", line):
            continue
        elif not re.fullmatch(r"\d+ of \d+ scan flops in \d+ chains: (PASS|FAIL)", line):
            failures.append(f"trace: unparsed line '{line}'")
    if sorted(chains) != list(range(check_chains.CHAINS)):
        failures.append(f"trace: chains {sorted(chains)} found, {check_chains.CHAINS} expected")
    if status and not failures:
        failures.append("trace: failed without a reason")
    return chains, failures


def flop_count(path):
    netlist = check_chains.Netlist(path.read_text())
    return sum(1 for cell, pins in netlist.cells.values() if FLOP.search(cell))


# ======================================================================
# Simulation
# ======================================================================

def simulate(path, work, cycles):
    """Bits sent into and received from each chain, as strings."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    for source in SOURCES:
        if not source.is_file():
            raise Failure(f"{source} is missing")
    work.mkdir(parents=True, exist_ok=True)

    # UNIT_DELAY puts 1 ns on every flop and latch of the cell models, while
    # gates and clock buffers stay at zero delay. Without it a flop behind a
    # deeper clock buffer tree would see its neighbour's new value.
    image = work / "scan_shift.vvp"
    compile_log = work / "scan_shift_compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
               "-o", str(image)] + [str(source) for source in SOURCES] + [str(path)]
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Failure(f"compilation failed, see {compile_log}")

    run_log = work / "scan_shift.log"
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation timed out after {TIME_LIMIT} s, see {run_log}")
    if result.returncode:
        raise Failure(f"simulator exited with status {result.returncode}, see {run_log}")

    bits, ended = {}, False
    for line in run_log.read_text().splitlines():
        stream = re.fullmatch(r"chain (\d+) (in|out) ([01xz]+)", line)
        if stream and len(stream[3]) == cycles:
            bits[int(stream[1]), stream[2]] = stream[3]
        elif line == f"END {cycles} cycles":
            ended = True
        else:
            raise Failure(f"unparsed simulator line '{line[:80]}', see {run_log}")
    if not ended or len(bits) != 2 * check_chains.CHAINS:
        raise Failure(f"simulator output is incomplete, see {run_log}")
    return bits


# ======================================================================
# Comparison
# ======================================================================

def compare(sent, received, length, inverted):
    """Mismatches after the expected delay, and every delay that fits."""
    if inverted:
        sent = sent.translate(str.maketrans("01", "10"))
    cycles = len(sent)
    mismatches = sum(received[t] != sent[t - length] for t in range(length, cycles))
    fits = [delay for delay in range(cycles - MARGIN + 1) if received[delay:] == sent[:cycles - delay]]
    return mismatches, fits


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default="build/vsd/base/6_final.v")
    parser.add_argument("--work", help="folder for the compiled simulation and logs (default: sim/ beside the netlist)")
    arguments = parser.parse_args()
    path = Path(arguments.netlist)
    work = Path(arguments.work) if arguments.work else path.parent / "sim"
    if not path.is_file():
        print(f"{path} is missing")
        print("SCAN SHIFT FAIL")
        return 1

    chains, failures = trace(path)
    flops = flop_count(path)
    if not chains:
        failures.append("no chain was traced")
        cycles = 0
    else:
        cycles = max(length for clock, length, inverted in chains.values()) + MARGIN

    bits = {}
    if cycles:
        started = time.monotonic()
        try:
            bits = simulate(path, work, cycles)
        except Failure as failure:
            failures.append(f"simulation: {failure}")
        seconds = time.monotonic() - started

    # One line per chain
    total = 0
    for index, (clock, length, inverted) in sorted(chains.items()):
        total += length
        if not bits:
            print(f"chain {index}  {clock:<4}  {length:6d} flops  not simulated")
            continue
        mismatches, fits = compare(bits[index, "in"], bits[index, "out"], length, inverted)
        measured = ", ".join(str(delay) for delay in fits) or "none"
        verdict = "PASS" if mismatches == 0 and fits == [length] else "FAIL"
        print(f"chain {index}  {clock:<4}  {length:6d} flops  {cycles - length:5d} bits compared  "
              f"{mismatches:5d} mismatches  measured length {measured}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"chain {index} does not shift from scan_in[{index}] to scan_out[{index}] "
                            f"through {length} flops")

    if total != flops:
        failures.append(f"the chains hold {total} flops and the netlist {flops}")
    print(f"{flops} flops in the netlist, {total} on the chains"
          + (f", {cycles} shift cycles simulated in {seconds:.0f} s" if bits else ""))
    for failure in failures:
        print("FAIL", failure)
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
