#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0]
SESSION = os.path.join(ROOT, "scripts", "timing_excerpts.tcl")
MODES = ["func", "bist", "shift"]
CORNERS = ["SS", "FF"]
SETTINGS = ["odb", "libs", "spef", "sdc", "vars", "root", "helper"]
SIDES = {"max": "setup", "min": "hold"}
PORT_GROUPS = [
    ("west_in", "from west inputs"),
    ("s_axis_tready", "to s_axis_tready"),
    ("east_out", "to east outputs"),
    ("m_axis_tready", "from m_axis_tready"),
]
UNIT_PS = {"ps": 1.0, "ns": 1000.0}
# the sign-off prints slack to 0.1 ps and the session to 0.001 ps
AGREEMENT_PS = 0.06


def fail(text):
    print(f"{PROGRAM}: FAIL: {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def paths(text):
    found = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        arrival = block.find("data arrival time")
        # the header names a macro endpoint by its instance, so the pin is taken from the last data line
        ends = re.findall(r"\s[\^v] (\S+)", block[:arrival])
        if slack is None or arrival < 0 or not ends:
            return None
        found.append({"text": block[:slack.end()].rstrip(), "slack": float(slack.group(1)),
                      "start": block.split()[1], "end": ends[-1]})
    return found


def worst_path(text, where):
    found = paths(text)
    if not found:
        fail(f"{where}: no complete path")
    # paths come grouped by clock, so the first one printed is the worst of its group only
    return min(found, key=lambda path: path["slack"])


def signoff_settings(script):
    text = read(script)
    settings = {}
    for key in SETTINGS:
        line = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if line is None:
            fail(f"{script}: no setting {key}")
        words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', line.group(1))]
        settings[key] = words if key in ("libs", "sdc", "vars") else "".join(words)
    units = re.search(r"set_cmd_units -time (\w+)", text)
    if units is None or units.group(1) not in UNIT_PS:
        fail(f"{script}: time unit of the reports not found")
    settings["scale"] = UNIT_PS[units.group(1)]
    settings["unit"] = units.group(1)
    return settings


def check_inputs(settings, recorded, where):
    for path in [settings["odb"], settings["spef"], settings["helper"]] + settings["libs"] + settings["sdc"]:
        if not path or not os.path.isfile(path):
            fail(f"{where}: input {path or '(none)'} does not exist")

    # the sdc is read from the checkout, which may have moved on since the sign-off. One mode's sdc can
    # source another's, so every recorded sdc is compared.
    for path in settings["sdc"]:
        if os.path.relpath(path, settings["root"]) not in recorded:
            fail(f"{where}: report.json records no hash for {path}")
    for name, digest in recorded.items():
        if not name.endswith(".sdc"):
            continue
        path = os.path.join(settings["root"], name)
        if not os.path.isfile(path):
            fail(f"{where}: {path} does not exist")
        with open(path, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest:
                fail(f"{where}: {path} differs from the file that the sign-off read")


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        fail(f"cannot quote {text} for Tcl")
    return "{" + text + "}"


def run_session(settings, work, threads):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    settings_file = os.path.join(work, "settings.tcl")
    with open(settings_file, "w") as handle:
        for key in SETTINGS:
            value = settings[key]
            if isinstance(value, list):
                handle.write(f"set signoff({key}) [list {' '.join(tcl_word(word) for word in value)}]\n")
            else:
                handle.write(f"set signoff({key}) {tcl_word(value)}\n")
    report = os.path.join(work, "session.rpt")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(work, "session.log")
    environment = dict(os.environ, EXCERPT_SETTINGS=settings_file, EXCERPT_REPORT=report)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", SESSION]
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, env=environment)
        _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.time() - started
    if process.returncode or not os.path.isfile(report):
        fail(f"openroad session exited with {process.returncode} (see {log})")
    text = read(report)
    if not text.rstrip().endswith("end"):
        fail(f"{report} is incomplete (see {log})")
    return text, seconds, usage.ru_maxrss / 1048576


def session_results(text, where):
    worst = dict(re.findall(r"^worst (max|min) (\S+)$", text, re.M))
    if set(worst) != set(SIDES):
        fail(f"{where}: session gave no worst slack")
    sections = {}
    for label, side, body in re.findall(r"^section (\S+) (max|min)\n(.*?)(?=^section |^end$)", text, re.M | re.S):
        sections[label, side] = body
    results = {}
    for label, _ in PORT_GROUPS:
        for side in SIDES:
            if (label, side) not in sections:
                fail(f"{where}: session report has no section {label} {side}")
            results[label, side] = worst_path(sections[label, side], f"{where}, {label} {SIDES[side]}")
    return {side: float(value) for side, value in worst.items()}, results


def signed(value):
    return f"{value:+.1f}"


def literal(name):
    return f"``{name}``"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="worst sign-off paths and port budget paths of each mode and corner")
    parser.add_argument("signoff_out", help="output folder of a whole signoff run")
    parser.add_argument("--out", required=True, help="folder for the excerpts and index.rst")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scripts/timing_excerpts"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--checkout", help="read the mode constraints from this checkout in place of the one that "
                        "the sign-off read, which may have moved on since (its SDC must still match report.json)")
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    report_json = os.path.join(args.signoff_out, "report.json")
    report = json.loads(read(report_json))
    recorded = report.get("inputs")
    if not recorded:
        fail(f"{report_json} lists no inputs")

    # sign-off reports and settings first, so that a missing file stops the run before any session
    cases = []
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(args.signoff_out, "timing", mode, corner)
            settings = signoff_settings(os.path.join(folder, "sta.tcl"))
            if args.checkout:
                checkout = os.path.abspath(args.checkout)
                settings["sdc"] = [os.path.join(checkout, os.path.relpath(path, settings["root"]))
                                   for path in settings["sdc"]]
                settings["root"] = checkout
            check_inputs(settings, recorded, f"{mode} {corner}")
            worst = {side: worst_path(read(os.path.join(folder, f"{SIDES[side]}.rpt")),
                                      os.path.join(folder, f"{SIDES[side]}.rpt")) for side in SIDES}
            cases.append((mode, corner, settings, worst))

    summary = []
    sessions = []
    excerpts = {}
    for mode, corner, settings, worst in cases:
        where = f"{mode} {corner}"
        text, seconds, memory = run_session(settings, os.path.join(args.work, f"{mode}_{corner}"), args.threads)
        print(f"{PROGRAM}: {where}: session {seconds:.0f} s, peak {memory:.2f} GB")
        sessions.append([mode, corner, f"{seconds:.0f} s", f"{memory:.2f} GB"])
        session_worst, ports = session_results(text, where)

        # the session must time the design as the sign-off did
        for side in SIDES:
            printed = worst[side]["slack"] * settings["scale"]
            if abs(session_worst[side] - printed) > AGREEMENT_PS:
                fail(f"{where}: session {SIDES[side]} worst slack {session_worst[side]:.3f} ps, "
                     f"sign-off {printed:.1f} ps")

        role = dict(zip(settings["vars"][::2], settings["vars"][1::2])).get("SIGNOFF_ROLE", "")
        lines = [f"Mode {mode}, corner {corner} ({role}), sign-off output {args.signoff_out}", ""]
        for side in SIDES:
            path = worst[side]
            summary.append([mode, corner, f"{SIDES[side]}, all paths", signed(path["slack"] * settings["scale"]),
                            literal(path["start"]), literal(path["end"])])
            lines += [f"Worst {SIDES[side]} path of the sign-off ({SIDES[side]}.rpt, {settings['unit']})", "",
                      path["text"], "", ""]
        for label, title in PORT_GROUPS:
            for side in SIDES:
                path = ports[label, side]
                summary.append([mode, corner, f"{SIDES[side]}, {title}", signed(path["slack"]),
                                literal(path["start"]), literal(path["end"])])
                lines += [f"Worst {SIDES[side]} path {title} (ps)", "", path["text"], "", ""]
        excerpts[f"{mode}_{corner}.txt"] = "\n".join(lines).rstrip() + "\n"

    # plumbing only, since a porcelain command would rewrite the index of a checkout that a release may be using
    scripts = ["scripts/timing_excerpts.py", "scripts/timing_excerpts.tcl"]
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    tracked = subprocess.run(["git", "-C", ROOT, "ls-tree", "--name-only", "HEAD", "--"] + scripts,
                             capture_output=True, text=True)
    edited = subprocess.run(["git", "-C", ROOT, "diff-index", "--quiet", "HEAD", "--"] + scripts)
    made = ""
    if commit.returncode == 0:
        changed = edited.returncode or len(tracked.stdout.split()) < len(scripts)
        made = f" at commit {commit.stdout.strip()}" + (" with local changes" if changed else "")
    index = ["Sign-off timing excerpts", "========================", ""]
    index += simple_table(["mode", "corner", "check", "slack (ps)", "start", "end"], summary)
    constraints = f", with the mode constraints read from ``{args.checkout}``" if args.checkout else ""
    source = (f"Written by ``scripts/timing_excerpts.py``{made} from the sign-off output ``{args.signoff_out}`` "
              f"(signoff {report.get('version')}, verdict {report.get('verdict')}){constraints}. The rows of all "
              "paths are the least-slack paths of the sign-off's setup.rpt and hold.rpt. The port rows come from "
              "one OpenROAD session for each mode and corner, which reads the libraries, database, SPEF and mode "
              "constraints that the sign-off read for it. The SDC files matched the hashes in report.json, and "
              f"each session's worst setup and hold slack agreed with the sign-off's within {AGREEMENT_PS} ps. "
              "The paths of each mode and corner are in MODE_CORNER.txt beside this file.")
    index += [""] + textwrap.wrap(source, 110, break_on_hyphens=False) + [""]
    index += simple_table(["mode", "corner", "run time", "peak memory"], sessions)

    os.makedirs(args.out, exist_ok=True)
    for name, text in excerpts.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(args.out, "index.rst"), "w") as handle:
        handle.write("\n".join(index) + "\n")
    print(f"{PROGRAM}: PASS: {len(summary)} paths of {len(cases)} modes and corners in {args.out}")


if __name__ == "__main__":
    main()
