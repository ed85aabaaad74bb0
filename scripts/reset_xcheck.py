#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]


def fail(text):
    print(f"reset_xcheck: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL in Icarus")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scripts/reset_xcheck"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    args = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    files = list(design["files"])
    for replacement in args.replace:
        original, _, copy = replacement.partition("=")
        if original not in files or not copy:
            fail(f"--replace {replacement} names no design file")
        files[files.index(original)] = os.path.abspath(copy)
    files += MODELS + ["tests/scan/reset_xcheck_tb.sv"]
    sources = [name if os.path.isabs(name) else os.path.join(ROOT, name) for name in files]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    includes = [f"-I{os.path.join(ROOT, folder)}" for folder in design.get("inc") or []]

    os.makedirs(args.work, exist_ok=True)
    binary = os.path.join(args.work, "reset_xcheck.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", binary] + includes + sources,
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode:
        print(open(compile_log).read(), end="")
        fail("iverilog could not build the RTL")

    log = os.path.join(args.work, "reset_xcheck.log")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("reset_xcheck:"):
            print(line)
    print(f"reset_xcheck: {time.time() - started:.0f} s, log {log}")
    if result.returncode or "reset_xcheck: PASS" not in lines:
        fail("see the lines above")


if __name__ == "__main__":
    main()
