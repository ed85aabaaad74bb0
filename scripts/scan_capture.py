#!/usr/bin/env python3
import argparse
import os
import subprocess
import time

from scan_shift import CHAINS, ROOT, cell_library, fail, load_netlist, trace_chains

PATTERNS = 2
LISTED = 20


def simulate(netlist, library, work, length):
    binary = os.path.join(work, "scan_capture.vvp")
    log = os.path.join(work, "scan_capture.log")
    sources = [os.path.join(ROOT, "tests/scan/scan_capture_tb.sv"), netlist, library,
               os.path.join(ROOT, "tests/scan/x_macros.sv")]
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_capture_tb", "-o", binary] + sources,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"iverilog failed (see {compile_log})")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary, f"+length={length}"], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"vvp failed (see {log})")

    unloaded = {}
    for line in open(log):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "UNLOAD" and fields[1].isdigit():
            unloaded[int(fields[1]), int(fields[2])] = fields[3][::-1]
    if len(unloaded) != PATTERNS * length:
        fail(f"simulation printed {len(unloaded)} of {PATTERNS * length} unload cycles (see {log})")
    return unloaded


def main():
    parser = argparse.ArgumentParser(description="scan capture with unknown macro read data, every chain of a netlist")
    parser.add_argument("netlist", help="gate-level netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scripts/scan_capture"))
    args = parser.parse_args()
    started = time.time()

    netlist, text = load_netlist(args.netlist, args.work)

    # the unload is read flop by flop, so every chain must trace
    traced, flops = trace_chains(text)
    broken = [f"chain {chain}: {entry['problem']}" for chain, entry in traced.items() if entry["problem"]]
    if broken:
        fail(f"chains do not trace ({'; '.join(broken)})")
    library = os.path.join(args.work, "cells.v")
    cell_library(text, library)
    length = max(entry["length"] for entry in traced.values())
    checked = sum(entry["length"] for entry in traced.values())
    print(f"scan_capture: {netlist}: {flops} scan flops, {checked} in chains, {PATTERNS} patterns, "
          f"{(PATTERNS + 1) * length + 2 * PATTERNS} cycles")

    unloaded = simulate(netlist, library, args.work, length)

    # without a capture every position would unload its pattern bit through the chain's parity. A flop that
    # differs from that took a new value at the capture edge.
    unknown = []
    changed = [0] * PATTERNS
    print(f"{'chain':>5} {'flops':>6} " + " ".join(f"{f'changed {p}':>9} {f'unknown {p}':>9}" for p in range(PATTERNS)))
    for chain in range(CHAINS):
        entry = traced[chain]
        columns = []
        for pattern in range(PATTERNS):
            idle = "01"[pattern % 2 ^ entry["parity"]]
            bits = [unloaded[pattern, position][chain] for position in range(entry["length"])]
            moved = sum(bit in "01" and bit != idle for bit in bits)
            lost = [position for position, bit in enumerate(bits) if bit not in "01"]
            changed[pattern] += moved
            unknown += [(pattern, chain, position, entry["flops"][position], bits[position]) for position in lost]
            columns += [moved, len(lost)]
        print(f"{chain:>5} {entry['length']:>6} " + " ".join(f"{value:>9}" for value in columns))

    failures = []
    for pattern in range(PATTERNS):
        print(f"scan_capture: pattern {pattern}: {changed[pattern]} of {checked} flops changed at the capture edge, "
              f"{sum(item[0] == pattern for item in unknown)} unknown")
        if changed[pattern] == 0:
            failures.append(f"pattern {pattern}: no flop changed, so no capture took place")
    for pattern, chain, position, name, bit in unknown[:LISTED]:
        print(f"scan_capture: pattern {pattern} chain {chain} position {position} flop {name} captured {bit}")
    if len(unknown) > LISTED:
        print(f"scan_capture: {len(unknown) - LISTED} more unknown captures not listed")
    if unknown:
        flops_unknown = len({(chain, position) for _, chain, position, _, _ in unknown})
        failures.append(f"{flops_unknown} flops captured an unknown value")

    print(f"scan_capture: {time.time() - started:.0f} s")
    if failures:
        for failure in failures:
            print(f"scan_capture: {failure}")
        fail(f"{len(failures)} problems")
    print(f"scan_capture: PASS: {checked} flops in {CHAINS} chains captured no unknown in {PATTERNS} patterns")


if __name__ == "__main__":
    main()
