import collections
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

import odb

SEGMENT = 1024
# each segment sets a bit with its own probability (plain, or the AND or OR of several draws), so that a
# wide AND or OR is exercised too
BIASES = [(1, "and"), (1, "and"), (5, "and"), (5, "or"), (3, "and"), (3, "or")]
WIDTH = SEGMENT * len(BIASES)
ONES = (1 << WIDTH) - 1
# a net must be 1 and 0 at least this often to be matched, since rarely active nets are easily confused
ACTIVITY = 64
HELD = {"scan_en": 0, "scan_mode": 0}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|fake)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCK_PINS = {"CLK", "rclk", "wclk", "clk"}
PREFIX = "eco_length"


def fail(text):
    print(f"eco_length_patch: FAIL: {text}")
    sys.exit(1)


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(pin_starts):
                stop = pin_starts[number + 1].start() if number + 1 < len(pin_starts) else len(body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():stop])
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def compile_function(text):
    expression = "(" + text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ") + ")"
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


class Netlist:
    def __init__(self, block):
        self.block = block
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        for inst in block.getInsts():
            name = inst.getName()
            self.masters[name] = inst.getMaster().getName()
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                pins[pin] = net.getName() if net else None
                if net is None:
                    continue
                if iterm.isOutputSignal():
                    self.driver[net.getName()] = (name, pin)
                else:
                    self.loads[net.getName()].append((name, pin))
            self.pins[name] = pins
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None:
                continue
            self.ports[bterm.getName()] = (bterm.getIoType(), net.getName())
            if bterm.getIoType() == "INPUT":
                self.driver[net.getName()] = ("<port>", bterm.getName())
            else:
                self.loads[net.getName()].append(("<port>", bterm.getName()))

    def flops(self):
        return {name for name, master in self.masters.items() if master.startswith(("DFF", "SDF"))}


def biased(key):
    generator = random.Random(key)
    value = 0
    for index, (draws, kind) in enumerate(BIASES):
        word = generator.getrandbits(SEGMENT)
        for _ in range(draws - 1):
            other = generator.getrandbits(SEGMENT)
            word = word & other if kind == "and" else word | other
        value |= word << (index * SEGMENT)
    return value


def simulate(netlist, functions, alias):
    values = {}
    compiled = {}

    def source(inst, pin, master):
        if master.startswith(("DFF", "SDF")):
            # both netlists use QN flops; a scan flop in functional mode is the same register
            return ~biased("flop:" + alias.get(inst, inst)) & ONES
        return biased(f"source:{alias.get(inst, inst)}/{pin}")

    for start in list(netlist.driver):
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            inst, pin = netlist.driver.get(net, (None, None))
            if inst is None:
                values[net] = 0
            elif inst == "<port>":
                values[net] = HELD[pin] if pin in HELD else biased("port:" + pin)
            elif SEQUENTIAL.match(netlist.masters[inst]):
                values[net] = source(inst, pin, netlist.masters[inst])
            elif netlist.masters[inst].startswith("TIEHI"):
                values[net] = ONES
            elif netlist.masters[inst].startswith("TIELO"):
                values[net] = 0
            else:
                master = netlist.masters[inst]
                key = (master, pin)
                if key not in compiled:
                    text = functions.get(master, {}).get(pin)
                    if text is None:
                        fail(f"no Liberty function for {master}/{pin}")
                    compiled[key] = compile_function(text)
                names, code = compiled[key]
                inputs = [netlist.pins[inst].get(name) for name in names]
                missing = [other for other in inputs if other is not None and other not in values]
                if missing:
                    if net in visiting:
                        fail(f"combinational loop through {net}")
                    visiting.add(net)
                    stack.extend(missing)
                    continue
                scope = {name: (values[other] if other is not None else 0) for name, other in zip(names, inputs)}
                values[net] = eval(code, {}, scope) & ONES
            stack.pop()
    return values


# a net matched by simulation alone may differ from its patched twin on inputs that the patterns never set (a
# compare against a wide constant, say), so every match that the patch uses is proved with ABC, under the same
# model of registers, ports and macros as the simulation, and a match that is not proved is copied further
PROOF_CONFLICTS = 5000
MAX_ROUNDS = 30


def prove(pairs, patched, released, alias, functions, work):
    lines = []
    node_of = {}
    inputs = {}
    counter = [0]

    def fresh():
        counter[0] += 1
        return f"n{counter[0]}"

    def constant(value):
        name = fresh()
        lines.append(f".names {name}" + ("\n1" if value else ""))
        return name

    def source(key):
        if key not in inputs:
            inputs[key] = fresh()
        return inputs[key]

    tables = {}

    def table(master, pin):
        key = (master, pin)
        if key not in tables:
            text = functions.get(master, {}).get(pin)
            if text is None:
                fail(f"no Liberty function for {master}/{pin}")
            names, code = compile_function(text)
            rows = []
            for bits in range(1 << len(names)):
                scope = {name: (bits >> index) & 1 for index, name in enumerate(names)}
                if eval(code, {}, scope) & 1:
                    rows.append("".join(str((bits >> index) & 1) for index in range(len(names))))
            tables[key] = (names, rows)
        return tables[key]

    def node(side, netlist, names_alias, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if (side, net) in node_of:
                stack.pop()
                continue
            inst, pin = netlist.driver.get(net, (None, None))
            if inst is None:
                node_of[(side, net)] = constant(0)
            elif inst == "<port>":
                node_of[(side, net)] = constant(HELD[pin]) if pin in HELD else source("port:" + pin)
            elif SEQUENTIAL.match(netlist.masters[inst]):
                master = netlist.masters[inst]
                if master.startswith(("DFF", "SDF")):
                    state = source("flop:" + names_alias.get(inst, inst))
                    name = fresh()
                    lines.append(f".names {state} {name}\n0 1")
                    node_of[(side, net)] = name
                else:
                    node_of[(side, net)] = source(f"source:{names_alias.get(inst, inst)}/{pin}")
            elif netlist.masters[inst].startswith("TIEHI"):
                node_of[(side, net)] = constant(1)
            elif netlist.masters[inst].startswith("TIELO"):
                node_of[(side, net)] = constant(0)
            else:
                names, rows = table(netlist.masters[inst], pin)
                others = [netlist.pins[inst].get(name) for name in names]
                missing = [other for other in others if other is not None and (side, other) not in node_of]
                if missing:
                    stack.extend(missing)
                    continue
                fanin = [node_of[(side, other)] if other is not None else constant(0) for other in others]
                name = fresh()
                lines.append(f".names {' '.join(fanin)} {name}" + "".join(f"\n{row} 1" for row in rows))
                node_of[(side, net)] = name
            stack.pop()
        return node_of[(side, start)]

    outputs = []
    for index, (patched_net, released_net) in enumerate(pairs):
        one = node("p", patched, alias, patched_net)
        other = node("r", released, {}, released_net)
        output = f"miter{index}"
        lines.append(f".names {one} {other} {output}\n10 1\n01 1")
        outputs.append(output)
    os.makedirs(work, exist_ok=True)
    miter = os.path.join(work, "miter.blif")
    result = os.path.join(work, "proved.blif")
    with open(miter, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(inputs.values()) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    if os.path.exists(result):
        os.remove(result)
    script = (f"read_blif {miter}; strash; &get -n; &fraig -x -C 1000; &sat -a -z -C {PROOF_CONFLICTS}; &put; "
              f"write_blif {result}")
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    with open(os.path.join(work, "abc.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        fail(f"ABC did not finish the proof of {len(pairs)} matches (see {work}/abc.log)")
    # an output proved equal to 0 is written as a constant without cubes (or with the single row ' 0')
    covers = {}
    current = None
    with open(result) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(".names"):
                fields = line.split()
                current = fields[-1] if len(fields) == 2 else None
                if len(fields) > 2:
                    covers[fields[-1]] = ["logic"]
                elif current is not None:
                    covers[current] = []
            elif line.startswith("."):
                current = None
            elif current is not None:
                covers[current].append(line.strip())
    unproved = set()
    for index, output in enumerate(outputs):
        if output not in covers:
            fail(f"ABC's result has no output {output}")
        if covers[output] not in ([], ["0"]):
            unproved.add(pairs[index])
    return unproved


CACHE = {}


def main(banned, proved, round_number):
    platform = os.environ["PLATFORM_DIR"]
    libraries = [path for path in glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_*"))
                 if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_SS", path)]
    functions = liberty_functions(libraries)
    if len(functions) < 500:
        fail(f"only {len(functions)} cells read from {len(libraries)} Liberty files")

    if "patched" not in CACHE:
        synth_db = odb.dbDatabase.create()
        odb.read_db(synth_db, os.environ["ECO_SYNTH_ODB"])
        CACHE["patched"] = Netlist(synth_db.getChip().getBlock())
    patched = CACHE["patched"]
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_INPUT"])
    block = db.getChip().getBlock()
    released = Netlist(block)
    report = {"start": os.environ["ECO_INPUT"], "synthesis": os.environ["ECO_SYNTH_ODB"]}

    # registers that synthesis left unnamed
    # both netlists number them in the same order, which the comparison of their next states below confirms
    def unnamed(netlist):
        names = [name for name in netlist.flops() if re.match(r"^_\d+_$", name)]
        return sorted(names, key=lambda name: int(name[1:-1]))
    unnamed_patched = unnamed(patched)
    unnamed_released = unnamed(released)
    if len(unnamed_patched) != len(unnamed_released):
        fail(f"{len(unnamed_patched)} unnamed registers in the patched netlist, {len(unnamed_released)} released")
    alias = dict(zip(unnamed_patched, unnamed_released))

    # Registers that synthesis renamed. Yosys appends the cell type it inferred ($_SDFFE_PNNP_, for example), which
    # changes with a register's reset condition, and it keeps one name of a group of equal registers, which can be
    # another member's in another synthesis (the BIST collars' shared bg_q). A register of the patched netlist
    # whose name the released database lacks pairs with the released register of the same name without that
    # suffix, or else with the only released register missing from the patched netlist that has the same last
    # two name parts. A pair keeps the released register, and its D pin is a changed endpoint when its next
    # state differs.
    def type_free(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    def leaf(name):
        return ".".join(type_free(name).split(".")[-2:])

    missing_patched = sorted(name for name in patched.flops()
                             if name not in alias and name not in released.masters)
    missing_released = sorted(name for name in released.flops()
                              if name not in patched.masters and not re.match(r"^_\d+_$", name))
    by_stem = collections.defaultdict(list)
    by_leaf = collections.defaultdict(list)
    for name in missing_released:
        by_stem[type_free(name)].append(name)
        by_leaf[leaf(name)].append(name)
    renamed = {}
    taken = set()
    for name in missing_patched:
        if len(by_stem.get(type_free(name), [])) == 1 and by_stem[type_free(name)][0] not in taken:
            renamed[name] = by_stem[type_free(name)][0]
            taken.add(renamed[name])
    for name in missing_patched:
        if name in renamed:
            continue
        candidates = [other for other in by_leaf.get(leaf(name), []) if other not in taken]
        same_leaf = [other for other in missing_patched if other not in renamed and leaf(other) == leaf(name)]
        if len(candidates) == 1 and len(same_leaf) == 1 and "." in type_free(name):
            renamed[name] = candidates[0]
            taken.add(candidates[0])
    alias.update(renamed)
    report_renamed = {name: renamed[name] for name in sorted(renamed)}

    if "values" not in CACHE:
        CACHE["values"] = (simulate(patched, functions, alias), simulate(released, functions, {}))
    values_patched, values_released = CACHE["values"]

    new_flops = sorted(name for name in patched.flops() if alias.get(name, name) not in released.masters)
    report["registers_added"] = len(new_flops)
    report["registers_renamed"] = report_renamed

    # nets of the patched netlist that depend on a new register
    tainted = set()
    pending = [patched.pins[name]["QN"] for name in new_flops if patched.pins[name].get("QN")]
    while pending:
        net = pending.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in patched.loads.get(net, []):
            if inst == "<port>" or SEQUENTIAL.match(patched.masters[inst]):
                continue
            for other_pin, other in patched.pins[inst].items():
                if other is not None and patched.driver.get(other, (None,))[0] == inst:
                    pending.append(other)

    # endpoints whose function changed
    changed = []
    for name in new_flops:
        changed.append((name, "D"))
    unnamed_mismatch = []
    unchanged = {}
    for inst, pins in patched.pins.items():
        master = patched.masters[inst]
        if inst in new_flops or not (master.startswith(("DFF", "fake"))):
            continue
        target = alias.get(inst, inst)
        if target not in released.pins:
            fail(f"{inst} of the patched netlist is missing from the released database")
        for pin, net in pins.items():
            if pin in CLOCK_PINS or net is None or patched.driver.get(net, (None,))[0] == inst:
                continue
            released_net = released.pins[target].get(pin)
            same = released_net is not None and values_patched[net] == values_released.get(released_net)
            if not same or net in tainted:
                if inst in alias and inst not in renamed:
                    unnamed_mismatch.append(inst)
                changed.append((inst, pin))
            else:
                unchanged.setdefault((net, released_net), []).append((inst, pin))
    if unnamed_mismatch:
        fail(f"unnamed registers differ in next state: {', '.join(unnamed_mismatch[:5])}")
    for port, (direction, net) in patched.ports.items():
        # scan outputs are tied low in the RTL and driven by the chains in the layout
        if direction != "OUTPUT" or port.startswith("scan_out"):
            continue
        released_net = released.ports.get(port, (None, None))[1]
        if released_net is None or values_patched[net] != values_released.get(released_net) or net in tainted:
            changed.append(("<port>", port))
        else:
            unchanged.setdefault((net, released_net), []).append(("<port>", port))

    # Equal values on the patterns do not make an endpoint unchanged: the fabric reset's port stage changed the
    # next state of u_regs.data_check only where a rare AHB write condition holds, which no pattern hit, and
    # sign-off's equivalence check found it (run eco-length-10). Every endpoint left unchanged is proved so, and
    # one whose proof fails or is not decided is copied like a changed one.
    if "unchanged_unproved" not in CACHE:
        pairs = sorted(unchanged)
        CACHE["unchanged_unproved"] = prove(pairs, patched, released, alias, functions,
                                            os.path.join(os.path.dirname(os.environ["ECO_REPORT"]),
                                                         "eco_length_proof_endpoints"))
        print(f"eco_length_patch: {len(pairs)} unchanged endpoint nets, "
              f"{len(CACHE['unchanged_unproved'])} not proved unchanged")
    for pair in sorted(CACHE["unchanged_unproved"]):
        changed.extend(unchanged[pair])
    report["endpoints_not_proved_unchanged"] = sorted(f"{inst}/{pin}" for pair in CACHE["unchanged_unproved"]
                                                      for inst, pin in unchanged[pair])
    report["endpoints_changed"] = len(changed)

    # released nets by function
    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def port_place(name):
        bterm = block.findBTerm(name)
        pins = bterm.getBPins() if bterm is not None else []
        if not pins:
            return None
        box = pins[0].getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    # a net that the released database computes several times (a buffer tree, say) is taken where it is
    # nearest to the endpoint whose cone is being copied, and never from a port, a delay cell or the scan path
    by_value = collections.defaultdict(list)
    for net, value in values_released.items():
        count = bin(value).count("1")
        if ACTIVITY <= count <= WIDTH - ACTIVITY:
            driver = released.driver.get(net, (None,))[0]
            loads = released.loads.get(net, [])
            if driver is None or driver == "<port>" or released.masters[driver].startswith("HB"):
                continue
            if loads and all(pin == "SI" or (inst != "<port>" and released.masters[inst].startswith("HB"))
                             for inst, pin in loads):
                continue
            by_value[value].append((net, centre(block.findInst(driver)), len(loads)))

    master_of = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            master_of[master.getName()] = master

    created = []
    copied_from = {}
    created_nets = []
    touched = set()
    result = {}
    matches = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{PREFIX}_{kind}_{counter[0]}"

    def create_net(name):
        net = odb.dbNet.create(block, name)
        if net is None:
            fail(f"cannot create net {name}")
        created_nets.append(name)
        return net

    def released_net(name):
        net = block.findNet(name)
        if net is None:
            fail(f"released net {name} not found")
        touched.add(name)
        return net

    def flop_master(master):
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            fail(f"new register of master {master} has no scan twin")
        return master_of.get(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")

    flop_insts = {}
    for name in new_flops:
        master = flop_master(patched.masters[name])
        inst = odb.dbInst.create(block, master, name)
        if inst is None:
            fail(f"cannot create register {name}")
        flop_insts[name] = inst
        created.append(name)
        output = create_net(f"{name}_QN")
        inst.findITerm("QN").connect(output)
        result[patched.pins[name]["QN"]] = output

    def build(net_name, where):
        order = [net_name]
        while order:
            current = order[-1]
            if current in result:
                order.pop()
                continue
            value = values_patched[current]
            candidates = [candidate for candidate in by_value.get(value, [])
                          if current not in tainted and current not in banned]
            if candidates:
                nearest = min(candidates, key=lambda candidate: (
                    abs(candidate[1][0] - where[0]) + abs(candidate[1][1] - where[1]) + 2000 * candidate[2],
                    candidate[0]))
                result[current] = released_net(nearest[0])
                matches[current] = nearest[0]
                order.pop()
                continue
            inst, pin = patched.driver.get(current, (None, None))
            if inst is None:
                fail(f"patched net {current} has no driver")
            if inst == "<port>":
                port = released.ports.get(pin)
                if port is None:
                    fail(f"input {pin} missing from the released database")
                result[current] = released_net(port[1])
                order.pop()
                continue
            master = patched.masters[inst]
            if SEQUENTIAL.match(master):
                target = alias.get(inst, inst)
                released_pin = released.pins.get(target, {}).get(pin)
                if target not in released.pins:
                    fail(f"source {inst} missing from the released database")
                if released_pin is None:
                    iterm = block.findInst(target).findITerm(pin)
                    result[current] = create_net(new_name("net"))
                    iterm.connect(result[current])
                else:
                    result[current] = released_net(released_pin)
                order.pop()
                continue
            if master.startswith("BUF"):
                # synthesis buffers are not copied; the repair buffers the copied logic as its loads need
                source_net = patched.pins[inst]["A"]
                if source_net not in result:
                    order.append(source_net)
                    continue
                result[current] = result[source_net]
                order.pop()
                continue
            inputs = [other for other_pin, other in patched.pins[inst].items()
                      if other is not None and patched.driver.get(other, (None,))[0] != inst]
            missing = [other for other in inputs if other not in result]
            if missing and not master.startswith("TIE"):
                order.extend(missing)
                continue
            copy = odb.dbInst.create(block, master_of[master], new_name("cell"))
            created.append(copy.getName())
            copied_from[copy.getName()] = inst
            for other_pin, other in patched.pins[inst].items():
                if other is None:
                    continue
                if patched.driver.get(other, (None,))[0] == inst:
                    # an output that the released database already computes stays open on the copy
                    if other not in result:
                        result[other] = create_net(new_name("net"))
                        copy.findITerm(other_pin).connect(result[other])
                else:
                    copy.findITerm(other_pin).connect(result[other])
            order.pop()

    def clock_root(net):
        for _ in range(64):
            inst, pin = patched.driver.get(net, (None, None))
            if inst is None:
                return None
            if inst == "<port>":
                return pin
            master = patched.masters[inst]
            if master.startswith("ICG"):
                net = patched.pins[inst].get("CLK")
            elif PASS_THROUGH.match(master):
                net = patched.pins[inst].get("A")
            else:
                return None
        return None

    by_clock = collections.defaultdict(list)
    for name in patched.flops():
        if name not in flop_insts:
            by_clock[patched.pins[name].get("CLK")].append(name)
    core_flops = set()
    fab_flops = set()
    for net, names in by_clock.items():
        if clock_root(net) == "clk_core":
            core_flops.update(alias.get(name, name) for name in names)
        elif clock_root(net) == "clk_fab":
            fab_flops.update(alias.get(name, name) for name in names)

    def stem(name):
        return re.sub(r"\\\[\d+\\\]\$.*$", "", name)

    def sibling_of(name):
        candidates = by_clock.get(patched.pins[name].get("CLK"), [])
        if not candidates:
            fail(f"no released register shares the clock of {name}")
        best = max(candidates, key=lambda other: (len(os.path.commonprefix([stem(other), stem(name)])), other))
        return block.findInst(alias.get(best, best))

    # endpoints
    removed = []
    released_changed = []
    freed = []
    for inst, pin in changed:
        net = patched.pins[inst][pin] if inst != "<port>" else patched.ports[pin][1]
        if inst in flop_insts:
            where = centre(sibling_of(inst))
        elif inst == "<port>":
            where = port_place(pin)
        else:
            where = centre(block.findInst(alias.get(inst, inst)))
        build(net, where)
        if inst in flop_insts:
            flop_insts[inst].findITerm("D").connect(result[net])
            continue
        if inst == "<port>":
            bterm = block.findBTerm(pin)
            old = bterm.getNet()
            bterm.disconnect()
            bterm.connect(result[net])
            freed.append(old.getName())
            released_changed.append(pin)
            continue
        iterm = block.findInst(alias.get(inst, inst)).findITerm(pin)
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(result[net])
        released_changed.append(f"{alias.get(inst, inst)}/{pin}")
        if old is not None:
            freed.append(old.getName())

    # every match used, proved before anything is written
    pairs = sorted(pair for pair in matches.items() if pair not in proved)
    unproved = prove(pairs, patched, released, alias, functions,
                     os.path.join(os.path.dirname(os.environ["ECO_REPORT"]), "eco_length_proof"))
    proved.update(set(pairs) - unproved)
    print(f"eco_length_patch: round {round_number}: {len(matches)} matched nets, {len(pairs)} proved now, "
          f"{len(unproved)} not proved")
    if unproved:
        return unproved
    report["proof_rounds"] = round_number
    report["matches_used"] = len(matches)
    report["matches_not_proved"] = len(banned)

    # released logic left without a load
    while freed:
        name = freed.pop()
        net = block.findNet(name)
        if net is None:
            continue
        if any(not iterm.isOutputSignal() for iterm in net.getITerms()) or net.getBTerms():
            touched.add(name)
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        for inst in drivers:
            master = inst.getMaster().getName()
            if SEQUENTIAL.match(master):
                continue
            outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            if any(other.getName() != name for other in outputs):
                continue
            inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                      if not iterm.isOutputSignal() and iterm.getNet() and not iterm.getNet().isSpecial()]
            removed.append((inst.getName(), master))
            odb.dbInst.destroy(inst)
            freed.extend(inputs)
        if not net.getITerms() and not net.getBTerms():
            touched.discard(name)
            odb.dbNet.destroy(net)
        else:
            touched.add(name)

    # clock, scan enable and chain of each new register
    # a new register takes the clock leaf of the released register nearest to it in name among those on the
    # same clock, and stands beside it. It joins the chain just ahead of the nearest core scan flop on a chain
    # that still has room, so that the chains stay balanced.
    def shift_targets(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    found.append(bterm)
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                    found.append(iterm)
                elif PASS_THROUGH.match(master) and iterm.getInst().findITerm("Y").getNet() is not None:
                    pending.append(iterm.getInst().findITerm("Y").getNet())
        return found

    chain_of = {}
    lengths = {}
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        net = bterm.getNet()
        length = 0
        while True:
            targets = shift_targets(net)
            if len(targets) != 1:
                fail(f"chain {index} forks or stops after {length} flops: {[t.getName() if isinstance(t, odb.dbBTerm) else t.getInst().getName() + '/' + t.getMTerm().getName() for t in targets]}")
            target = targets[0]
            if isinstance(target, odb.dbBTerm):
                break
            inst = target.getInst()
            if inst.getMaster().getName().startswith("SDFH"):
                chain_of[inst.getName()] = index
                length += 1
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm("Q").getNet()
        lengths[index] = length
    if len(lengths) != 16:
        fail(f"{len(lengths)} scan chains traced")
    total = sum(lengths.values()) + len(new_flops)
    room = {index: (total + len(lengths) - 1) // len(lengths) + 2 - length for index, length in lengths.items()}

    # a new register joins its chain next to a scan flop of its own clock, so that no shift path crosses clocks
    # outside the chains' lockup latches (held_lanes is a clk_fab register)
    anchors = {"clk_core": [], "clk_fab": []}
    for domain, names in (("clk_core", core_flops), ("clk_fab", fab_flops)):
        for name in sorted(names):
            if name in chain_of:
                anchors[domain].append((centre(block.findInst(name)), name))
    added_to = collections.Counter()
    # clk_fab registers first, since the clk_fab flops share a chain that the clk_core registers could fill
    for name in sorted(new_flops, key=lambda name: (clock_root(patched.pins[name].get("CLK")) != "clk_fab", name)):
        sibling = sibling_of(name)
        inst = flop_insts[name]
        inst.findITerm("CLK").connect(sibling.findITerm("CLK").getNet())
        touched.add(sibling.findITerm("CLK").getNet().getName())
        x, y = centre(sibling)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        domain = clock_root(patched.pins[name].get("CLK"))
        if domain not in anchors:
            fail(f"new register {name} is clocked from {domain}")
        distance, anchor = min(((abs(ax - x) + abs(ay - y)), other) for (ax, ay), other in anchors[domain]
                               if room[chain_of[other]] > 0)
        chain = chain_of[anchor]
        room[chain] -= 1
        added_to[chain] += 1
        anchor_inst = block.findInst(anchor)
        shift_in = anchor_inst.findITerm("SI")
        shift_net = shift_in.getNet()
        shift_in.disconnect()
        inst.findITerm("SI").connect(shift_net)
        shift_in.connect(inst.findITerm("QN").getNet())
        inst.findITerm("SE").connect(anchor_inst.findITerm("SE").getNet())
        touched.add(shift_net.getName())
        touched.add(anchor_inst.findITerm("SE").getNet().getName())
        chain_of[name] = chain
    report["chain_lengths"] = {index: lengths[index] + added_to[index] for index in sorted(lengths)}

    # first places of the new cells, at the mean of what they connect to; the detailed placer legalizes them
    position = {name: centre(block.findInst(name)) for name in new_flops}
    skip = {"CLK", "SE", "SI"}
    neighbours = {}
    for name in created:
        if name in flop_insts:
            continue
        inst = block.findInst(name)
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
        # wide nets are left out unless the cell has nothing else
        others = set()
        for limit in (40, None):
            for net in nets:
                if limit is not None and len(net.getITerms()) > limit:
                    continue
                for iterm in net.getITerms():
                    if iterm.getInst().getName() != name:
                        others.add(iterm.getInst().getName())
            if others:
                break
        neighbours[name] = sorted(others)
    for _ in range(8):
        for name, others in neighbours.items():
            points = []
            for other in others:
                if other in position:
                    points.append(position[other])
                elif other not in neighbours:
                    points.append(centre(block.findInst(other)))
            if points:
                position[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for name in neighbours:
        if name not in position:
            fail(f"no place found for {name}")
        inst = block.findInst(name)
        x, y = position[name]
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    report["cells_added"] = len(created)
    report["cells_removed"] = len(removed)
    report["created"] = created
    report["removed"] = [name for name, _ in removed]
    report["removed_masters"] = dict(collections.Counter(master for _, master in removed))
    report["released_pins_changed"] = released_changed
    report["nets_created"] = created_nets
    report["nets_touched"] = sorted(touched)
    report["new_flops"] = new_flops
    report["added_masters"] = dict(collections.Counter(block.findInst(name).getMaster().getName()
                                                       for name in created))
    # the released parasitics without the nets that the patch touched, which take estimates until routed
    dropped = {name.replace("\\", "") for name in touched} | {name.replace("\\", "") for name in created_nets}
    existing = {net.getName().replace("\\", "") for net in block.getNets()}
    names = {}
    kept = 0
    with open(os.environ["ECO_SPEF_IN"]) as source, open(os.environ["ECO_SPEF_OUT"], "w") as target:
        section = None
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                net = line.split()[1]
                plain = names.get(net, net).replace("\\", "")
                skipping = plain in dropped or plain not in existing
                kept += not skipping
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False
    if kept < 1000:
        fail(f"only {kept} nets kept from {os.environ['ECO_SPEF_IN']}")
    report["spef_nets_kept"] = kept

    with open(os.environ["ECO_REPORT"], "w") as handle:
        json.dump(report, handle, indent=1)
    odb.write_db(db, os.environ["ECO_OUTPUT"])
    print(f"eco_length_patch: {len(new_flops)} registers and {len(created) - len(new_flops)} cells added, "
          f"{len(removed)} cells removed, {len(changed)} endpoints, {len(released_changed)} released pins "
          f"rewired, {len(touched)} released nets touched")
    print("eco_length_patch: done")
    return set()


def run():
    banned = set()
    proved = set()
    for round_number in range(1, MAX_ROUNDS + 1):
        unproved = main(banned, proved, round_number)
        if not unproved:
            return
        # a patched net whose match is not proved is copied, whichever released net of equal patterns it took
        banned |= {patched_net for patched_net, _ in unproved}
    fail(f"matches still not proved after {MAX_ROUNDS} rounds")


run()
