#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "scripts"))
from scan_shift import CONNECTION, INSTANCE, OUTPUT_PINS, write_netlist

MACROS = {"fakeram7_256x32": "rd_out", "fakeregfile_128x64": "rdata_out"}


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist in which scan_mode no longer gates the macros' "
                                                 "read data")
    parser.add_argument("netlist", help="gate-level netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("output")
    args = parser.parse_args()

    work = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(work, exist_ok=True)
    netlist = args.netlist
    if netlist.endswith(".odb"):
        netlist = args.output + ".source.v"
        write_netlist(os.path.abspath(args.netlist), netlist, work)
    text = open(netlist).read()

    cells = {}
    readers = collections.defaultdict(list)
    read_data = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        cells[name] = (cell, pins, match)
        if cell in MACROS:
            for net in pins[MACROS[cell]].strip("{}").split(","):
                read_data[net.strip()] = name
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[net].append(name)

    # scan_mode through its buffer tree, with the level that each net has in functional mode
    level = {"scan_mode": 0}
    pending = ["scan_mode"]
    while pending:
        net = pending.pop()
        for name in readers[net]:
            cell, pins = cells[name][:2]
            if cell.startswith(("BUF", "HB", "INV")):
                level[pins["Y"]] = level[net] ^ cell.startswith("INV")
                pending.append(pins["Y"])

    # every cell that reads a macro's read data sees scan_mode at its functional level
    ties = {}
    macros = set()
    for net, macro in read_data.items():
        for name in readers[net]:
            pins = cells[name][1]
            for gate_pin, gate_net in pins.items():
                if gate_pin not in OUTPUT_PINS and gate_net in level:
                    ties[name, gate_pin] = level[gate_net]
                    macros.add(macro)
    if not ties:
        print("plant_fault: no cell gates a macro's read data with scan_mode")
        sys.exit(1)

    edits = collections.defaultdict(dict)
    for (name, pin), value in ties.items():
        edits[name][pin] = value
    pieces = []
    last = 0
    for name in sorted(edits, key=lambda item: cells[item][2].start(3)):
        match = cells[name][2]
        body = match.group(3)
        for pin, value in edits[name].items():
            body = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}(1'b{value})", body)
        pieces += [text[last:match.start(3)], body]
        last = match.end(3)
    pieces.append(text[last:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"plant_fault: scan_mode tied to its functional level at {len(ties)} inputs of {len(edits)} cells "
          f"that read the read data of {len(macros)} macros")


if __name__ == "__main__":
    main()
