#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0]
CHAINS = 16
BALANCE = 0.05
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def fail(text):
    print(f"{PROGRAM}: FAIL: {text}")
    sys.exit(1)


def write_netlist(odb, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    log = os.path.join(work, "write_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.isfile(netlist):
        fail(f"openroad could not write {netlist} (see {log})")


def icarus_model(module):
    # icarus ignores specify blocks but still evaluates the gates that form their conditions, which made the
    # shift 1.6 times slower. The copies drop both and tie each delayed input to its pin, as icarus does itself.
    if "specify" not in module:
        return module
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]+);", module, re.M):
        inputs |= {name.strip() for name in declaration.split(",")}
    delayed = sorted(name for name in set(re.findall(r"\bdelayed_(\w+)\b", module)) if name in inputs)
    module = re.sub(r"\n\s*// Additional timing wires.*?endspecify", "\n", module, flags=re.S)
    module = re.sub(r"\n\s*// Timing\s*specify.*?endspecify", "\n", module, flags=re.S)
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    module = module.replace("endmodule", ties + "endmodule")

    # flop and latch outputs change 20 ps after the clock, which keeps a zero-delay clock tree from racing the data
    return re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", module, flags=re.M)


def cell_library(text, path):
    # the kit ships RVT models only, so every flavour that the netlist uses gets a renamed copy of them
    kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    if not sources:
        fail(f"no ASAP7 cell models in {kit}")
    base = "\n".join(open(name).read() for name in sources + [os.path.join(kit, "empty.v")])
    base = re.sub(r"^module\s+\w+.*?^endmodule", lambda match: icarus_model(match.group(0)), base,
                  flags=re.S | re.M)
    modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", base, re.S | re.M)
    flavours = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\s", text)) - {"R"})
    parts = ["`timescale 1ns/10ps", base]
    for flavour in flavours:
        for module in modules:
            parts.append(re.sub(r"^module\s+(\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavour}", module))
    with open(path, "w") as handle:
        handle.write("\n".join(parts) + "\n")


def trace_chains(text):
    # walk back from each scan_out through buffers, inverters, the lockup latch and scan flops to a scan_in
    driver = {}
    flops = 0
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        if cell.startswith("SDFH"):
            flops += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (cell, name, pins)
    for target, source in ASSIGN.findall(text):
        driver[target] = ("assign", target, {"A": source})

    traced = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        latches = 0
        steps = 0
        problem = None
        names = []
        while net != f"scan_in[{chain}]":
            if net is not None and net.startswith("scan_in["):
                problem = f"the path starts at {net}"
                break
            if net not in driver:
                problem = f"net {net} has no driver"
                break
            cell, name, pins = driver[net]
            if cell.startswith("SDFH"):
                length += 1
                inversions += 1
                names.append(name)
                net = pins.get("SI")
            elif cell.startswith("INV"):
                inversions += 1
                net = pins.get("A")
            elif cell.startswith(("BUF", "HB")) or cell == "assign":
                net = pins.get("A")
            elif cell.startswith("DLL"):
                latches += 1
                net = pins.get("D")
            else:
                problem = f"{cell} {name} drives net {net}"
                break
            steps += 1
            if steps > len(driver):
                problem = "the path loops"
                break
        traced[chain] = {"length": length, "parity": inversions % 2, "latches": latches, "problem": problem,
                         "flops": names}
    return traced, flops


def simulate(netlist, library, work, cycles, seed):
    binary = os.path.join(work, "scan_shift.vvp")
    log = os.path.join(work, "scan_shift.log")
    sources = [os.path.join(ROOT, "tests/scan/scan_shift_tb.sv"), netlist, library,
               os.path.join(ROOT, "tb/models/fakeram7_256x32.sv"),
               os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv")]
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"iverilog failed (see {compile_log})")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary, f"+cycles={cycles}", f"+seed={seed}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"vvp failed (see {log})")
    shifted = []
    seen = []
    for line in open(log):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT" and fields[1].isdigit():
            shifted.append(fields[2][::-1])
            seen.append(fields[3][::-1])
    if len(shifted) != cycles:
        fail(f"simulation printed {len(shifted)} of {cycles} cycles (see {log})")
    return shifted, seen


def measure(shifted, seen, chain, window):
    # the smallest delay after which every later bit equals the shifted bit, or every one its inverse
    pattern = [bits[chain] for bits in shifted]
    output = [bits[chain] for bits in seen]
    cycles = len(pattern)
    for delay in range(1, cycles - window + 1):
        first = output[delay]
        if first not in "01":
            continue
        parity = int(first != pattern[0])
        wanted = "01" if parity == 0 else "10"
        if all(output[k] == wanted[int(pattern[k - delay])] for k in range(delay, cycles)):
            return delay, parity
    return None, None


def load_netlist(path, work):
    for tool in ["iverilog", "vvp"] + (["openroad"] if path.endswith(".odb") else []):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    os.makedirs(work, exist_ok=True)

    netlist = os.path.abspath(path)
    if netlist.endswith(".odb"):
        odb = netlist
        netlist = os.path.join(work, os.path.basename(odb)[:-4] + ".v")
        write_netlist(odb, netlist, work)
    text = open(netlist).read()
    if not re.search(r"^module\s+hualien_lex\b", text, re.M):
        fail(f"{netlist} holds no module hualien_lex")
    return netlist, text


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a netlist")
    parser.add_argument("netlist", help="gate-level netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scripts/scan_shift"))
    parser.add_argument("--window", type=int, default=64, help="bits compared after the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    netlist, text = load_netlist(args.netlist, args.work)

    library = os.path.join(args.work, "cells.v")
    cell_library(text, library)
    traced, flops = trace_chains(text)
    # a chain that cannot be traced still gets room for a balanced length
    lengths = [entry["length"] for entry in traced.values() if not entry["problem"]]
    if len(lengths) < CHAINS:
        lengths.append(int(flops / CHAINS * (1 + BALANCE)) + 1)
    cycles = max(lengths) + args.window
    print(f"scan_shift: {netlist}: {flops} scan flops, shifting {cycles} cycles")

    shifted, seen = simulate(netlist, library, args.work, cycles, args.seed)

    failures = []
    measured = {}
    print(f"{'chain':>5} {'traced':>7} {'latches':>7} {'measured':>8} {'inverts':>7}  result")
    for chain in range(CHAINS):
        entry = traced[chain]
        delay, parity = measure(shifted, seen, chain, args.window)
        problems = []
        if entry["problem"]:
            problems.append(f"trace: {entry['problem']}")
        if delay is None:
            problems.append("pattern not seen at scan_out")
        else:
            measured[chain] = delay
            if not entry["problem"] and delay != entry["length"]:
                problems.append(f"delay {delay} differs from the {entry['length']} flops traced")
            # every scan flop inverts, and an inverter on the shift path would show in the trace
            expected = delay % 2 if entry["problem"] else entry["parity"]
            if parity != expected:
                problems.append(f"output inverted {parity}, expected {expected}")
        failures += [f"chain {chain}: {problem}" for problem in problems]
        print(f"{chain:>5} {entry['length'] if not entry['problem'] else '-':>7} {entry['latches']:>7} "
              f"{delay if delay is not None else '-':>8} {parity if parity is not None else '-':>7}  "
              f"{'ok' if not problems else '; '.join(problems)}")

    if len(measured) == CHAINS:
        shortest = min(measured.values())
        longest = max(measured.values())
        spread = (longest - shortest) / shortest
        print(f"scan_shift: lengths {shortest} to {longest} flops, spread {100 * spread:.2f}% "
              f"(limit {100 * BALANCE:.0f}%), {sum(measured.values())} of {flops} scan flops in chains")
        if spread > BALANCE:
            failures.append(f"chain lengths differ by {100 * spread:.2f}%")
        if sum(measured.values()) != flops:
            failures.append(f"{flops - sum(measured.values())} scan flops are in no chain")

    print(f"scan_shift: {time.time() - started:.0f} s")
    if failures:
        for failure in failures:
            print(f"scan_shift: {failure}")
        fail(f"{len(failures)} problems")
    print(f"scan_shift: PASS: {CHAINS} chains shift {cycles} cycles")


if __name__ == "__main__":
    main()
