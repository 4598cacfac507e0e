#!/usr/bin/env python3
# Flat sessions of both levels at each mode and corner

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ["func", "shift", "mbist"]
CORNERS = ["slow", "fast"]
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
SCRIPTS = {"timing": "flat_timing.tcl", "clock": "clock_report.tcl"}
FOLDERS = {"timing": "flat_timing", "clock": "clock_report"}
NAMES = {"timing": "flat_sessions", "clock": "clock_report"}
REFERENCE_VARIABLES = {"clk_word": "FLAT_WORD_REFERENCE", "clk_sc": "FLAT_SC_REFERENCE"}
INSTANCES = ["u_group0", "u_group1", "u_group2", "u_group3"]
FIGURE_KEYS = ["mode", "corner", "inputs", "summary", "boundary", "trigger", "partition_groups", "top_groups",
               "result"]


prefix = NAMES["timing"]


def say(message):
    print(f"{prefix}: {message}", flush=True)


def finish(passed, reason):
    say(f"{'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


def latest_db(level, source):
    results = source / f"flow/{level}/results/ihp-sg13g2/{level}/base"
    for stage in STAGES:
        if (results / f"{stage}.odb").is_file():
            return stage, results / f"{stage}.odb"
    finish(False, f"no placed database of {level} in {results}")


# Write a level's netlist and its parasitics estimated from placement
def estimate(level, source, build):
    stage, db = latest_db(level, source)
    env = dict(os.environ, ULF_ODB=str(db), ULF_SPEF=str(build / f"{level}.spef"),
               ULF_NETLIST=str(build / f"{level}.v"), PLATFORM_DIR=str(PLATFORM))
    if level == "cesena_ulf":
        env["ULF_EXTRA_LIBS"] = str(source / "flow/ulf_group/views/ulf_group_slow.lib")
    say(f"estimating parasitics of {level} from {db}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                             str(ROOT / "scripts/estimate_spef.tcl")], env=env, capture_output=True, text=True,
                            timeout=1800)
    (build / f"{level}_estimate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "estimate_spef: wrote" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        finish(False, f"parasitic estimation of {level} failed")
    return stage


# Drop the parasitics of the first net that drives a cell, leaving its driver unannotated
def broken_spef(source, target):
    text = source.read_text()
    match = re.search(r"\*D_NET .*?\*END\n", text, re.S)
    if not match:
        finish(False, f"no net in {source}")
    target.write_text(text[:match.start()] + text[match.end():])
    say(f"broken copy {target}: parasitics of '{match.group(0).split()[1]}' removed")


# Reference register of each clock's port budgets, as the top's sign-off set them
def signoff_references(path):
    if not path.is_file():
        finish(False, f"no sign-off timing record {path}")
    clocks = []
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:2] == ["sdc", "create_clock"] and "-name" in fields[:-1]:
            clocks.append(fields[fields.index("-name") + 1])
        if fields[0] != "sdc" or fields[1] not in ("set_input_delay", "set_output_delay"):
            continue
        if "-clock" not in fields[:-1] or "-reference_pin" not in fields[:-1]:
            finish(False, f"{path} line {number}: {fields[1]} without a clock and a reference pin")
        clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
        pins.setdefault(clock, set()).add(fields[fields.index("-reference_pin") + 1].removeprefix("pins:"))
    if "clk_word" not in clocks:
        finish(False, f"no clock clk_word in {path}")
    for clock in clocks:
        if clock in REFERENCE_VARIABLES and clock not in pins:
            finish(False, f"no reference pin for {clock} in {path}")
    for clock, names in pins.items():
        if clock not in REFERENCE_VARIABLES:
            finish(False, f"{path} gives a reference pin for {clock}, which the flat constraints do not take")
        if len(names) > 1:
            finish(False, f"the ports of {clock} name {len(names)} reference pins in {path}: "
                          f"{', '.join(sorted(names))}")
    return {clock: names.pop() for clock, names in pins.items()}


# Copy a sign-off timing record without the port delays that name a reference pin
def unreferenced_record(source, target):
    if not source.is_file():
        finish(False, f"no sign-off timing record {source}")
    lines = source.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not (re.match(r"sdc\tset_(input|output)_delay\t", line) and
                                           "\t-reference_pin\t" in line)]
    target.write_text("".join(kept))
    say(f"broken copy {target}: {len(lines) - len(kept)} port delays with a reference pin removed")


# Read a timing session's figures, or say why they are unusable
def session_figures(path, mode, corner):
    try:
        figures = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"no figures in {path.name}: {error}"
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing or (figures.get("mode"), figures.get("corner")) != (mode, corner):
        return None, f"{path.name} lacks {', '.join(missing) or 'the right mode and corner'}"
    return figures, ""


# One SPEF of the flat design for each corner (scripts/merge_spef.py), since OpenSTA joins a partition's SPEF read with
# -path to the top's only at the partition pins, and loses there the capacitance on the partition's port nodes
def merge(inputs, build):
    merged = {}
    for corner in CORNERS:
        name = SIGNOFF_CORNERS[corner] if inputs["signoff_names"] else corner
        top, group = (Path(str(inputs[key]).format(corner=name)) for key in ("top_spef", "group_spef"))
        done = [path for (other_top, other_group, path) in merged.values() if (other_top, other_group) == (top, group)]
        if done:
            merged[corner] = (top, group, done[0])
            continue
        target = build / f"flat_{corner}.spef"
        target.unlink(missing_ok=True)
        say(f"merging {top} and {group} into {target}")
        result = subprocess.run([sys.executable, str(ROOT / "scripts/merge_spef.py"), "--top", str(top),
                                 "--partition", str(group), "--instances", *INSTANCES, "--out", str(target)],
                                capture_output=True, text=True, timeout=1800)
        for line in (result.stdout + result.stderr).splitlines():
            say(line)
        if result.returncode != 0 or not target.is_file():
            finish(False, f"no flat SPEF for {corner}")
        merged[corner] = (top, group, target)
    return merged


def session(check, mode, corner, inputs, build):
    log = build / f"{check}_{mode}_{corner}.log"
    figures_file = build / f"{check}_{mode}_{corner}.json"
    excerpt = build / f"{check}_{mode}_{corner}_paths.txt"
    for stale in (figures_file, excerpt):
        stale.unlink(missing_ok=True)
    env = {key: value for key, value in os.environ.items() if key not in REFERENCE_VARIABLES.values()}
    env.update(FLOW_HOME=str(FLOW_HOME), FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TREE=inputs["tree"],
               FLAT_JSON=str(figures_file), FLAT_EXCERPT=str(excerpt),
               FLAT_TOP_NETLIST=str(inputs["top_netlist"]), FLAT_GROUP_NETLIST=str(inputs["group_netlist"]),
               FLAT_TOP_SPEF=str(inputs["merged"][corner][0]), FLAT_GROUP_SPEF=str(inputs["merged"][corner][1]),
               FLAT_SPEF=str(inputs["merged"][corner][2]))
    for clock, pin in inputs["references"].get((mode, corner), {}).items():
        env[REFERENCE_VARIABLES[clock]] = pin
    if inputs["limits"].get(mode):
        env["FLAT_CLOCK_SLEW_LIMIT"] = inputs["limits"][mode]
    say(f"{check} {mode} {corner}: starting, log in {log}")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "scripts" / SCRIPTS[check])], env=env, capture_output=True, text=True,
                                timeout=3600)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "flat: FAIL time-out\n", 1
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.startswith(("flat: RESULT", "clock: RESULT"))]
    errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    passed = code == 0 and bool(lines) and not errors and re.search(r"^(flat|clock): PASS", output, re.M)
    for line in errors[:5] + [l for l in output.splitlines() if re.match(r"(flat|clock): (FAIL|PASS)", l)]:
        say(f"{check} {mode} {corner}: {line}")

    # Hold a timing session to its figures as well, since the reports are made from them
    if check == "timing":
        figures, problem = session_figures(figures_file, mode, corner)
        if problem:
            say(f"{check} {mode} {corner}: FAIL {problem}")
            passed = False
        elif figures["result"] != ("PASS" if passed else "FAIL"):
            say(f"{check} {mode} {corner}: FAIL {figures_file.name} says {figures['result']}, the log does not")
            passed = False
    return mode, corner, passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(SCRIPTS))
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--group-netlist", type=Path)
    parser.add_argument("--top-spef", help="path with {corner} where the file differs by corner")
    parser.add_argument("--group-spef", help="path with {corner} where the file differs by corner")
    parser.add_argument("--tree", choices=["0", "1"], help="whether the clock tree is built (default: from the inputs)")
    parser.add_argument("--build", type=Path, help="output folder (default: build/checks/ of the checkout)")
    parser.add_argument("--from-build", type=Path, default=ROOT / "build",
                        help="folder whose flow/ and signoff/ results are read (default: build/ of the checkout)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--selftest-bad", nargs="?", const="session", choices=["session", "reference"],
                        help="session (the default): timing drops one partition net's parasitics, clock holds the "
                             "clock slew to 0.1 ns; reference: the top's sign-off record of func at fast loses the "
                             "port delays that name a reference pin")
    args = parser.parse_args()
    global prefix
    prefix = NAMES[args.check]

    if not shutil.which("sta") or not shutil.which("openroad"):
        finish(False, "sta or openroad not found")
    build = args.build or ROOT / "build/checks" / FOLDERS[args.check] / ("bad" if args.selftest_bad else "")
    build.mkdir(parents=True, exist_ok=True)

    # Inputs: given, else from sign-off runs of both levels, else estimated from the placed databases
    signoff = {level: args.from_build / f"signoff/{level}" for level in ("cesena_ulf", "ulf_group")}
    inputs = {"top_netlist": args.top_netlist, "group_netlist": args.group_netlist,
              "top_spef": args.top_spef, "group_spef": args.group_spef, "tree": args.tree,
              "signoff_names": False, "references": {}}
    source = "given files"
    if not all(inputs[k] for k in ("top_netlist", "group_netlist", "top_spef", "group_spef")):
        ready = all((signoff[level] / "layout/final.v").is_file() and
                    all((signoff[level] / f"parasitics/{SIGNOFF_CORNERS[corner]}.spef").is_file() for corner in CORNERS)
                    for level in signoff)
        if ready:
            source = "sign-off layouts and extracted parasitics"
            inputs.update(top_netlist=signoff["cesena_ulf"] / "layout/final.v",
                          group_netlist=signoff["ulf_group"] / "layout/final.v",
                          top_spef=str(signoff["cesena_ulf"] / "parasitics/{corner}.spef"),
                          group_spef=str(signoff["ulf_group"] / "parasitics/{corner}.spef"))
            inputs["tree"] = inputs["tree"] or "1"
            inputs["signoff_names"] = True
        else:
            stages = [estimate(level, args.from_build, build) for level in ("ulf_group", "cesena_ulf")]
            source = (f"placed databases ({stages[0]} and {stages[1]}) with parasitics estimated from placement, "
                      "one set for both corners")
            inputs.update(top_netlist=build / "cesena_ulf.v", group_netlist=build / "ulf_group.v",
                          top_spef=build / "cesena_ulf.spef", group_spef=build / "ulf_group.spef")
            inputs["tree"] = inputs["tree"] or ("0" if "3_place" in stages else "1")
    inputs["tree"] = inputs["tree"] or "1"
    say(f"inputs: {source}, clock tree built {inputs['tree']}")
    if args.selftest_bad == "session" and args.check == "timing":
        for corner in CORNERS:
            name = SIGNOFF_CORNERS[corner] if inputs["signoff_names"] else corner
            broken_spef(Path(str(inputs["group_spef"]).format(corner=name)), build / f"ulf_group_broken_{name}.spef")
        inputs["group_spef"] = str(build / "ulf_group_broken_{corner}.spef")

    # Reference registers of the port budgets from the top's sign-off, where its layout is the one timed
    if args.selftest_bad == "reference" and not inputs["signoff_names"]:
        finish(False, "the reference selftest needs the sign-off layouts and records of both levels")
    if inputs["signoff_names"]:
        for mode in MODES:
            for corner in CORNERS:
                record = signoff["cesena_ulf"] / f"timing/{mode}/{SIGNOFF_CORNERS[corner]}/sta.tsv"
                if args.selftest_bad == "reference" and (mode, corner) == ("func", "fast"):
                    unreferenced_record(record, build / "cesena_ulf_func_fast_sta.tsv")
                    record = build / "cesena_ulf_func_fast_sta.tsv"
                references = signoff_references(record)
                inputs["references"][mode, corner] = references
                say(f"{mode} {corner}: " + ", ".join(f"{clock} from {pin}" for clock, pin in references.items()))
    else:
        say("reference registers: at_mean_arrival of the constraints, since the inputs are not the sign-off layouts")
    if args.selftest_bad == "reference":
        finish(False, "the reference records passed, so the reference step missed its broken record")

    # Clock slew limit of each mode, where its constraints set one on clock paths
    limits = {}
    if args.check == "clock":
        for mode in MODES:
            sdc = ROOT / f"constraints/cesena_ulf_{mode}.sdc"
            files = [sdc] + [ROOT / "constraints" / name for name in
                             re.findall(r"source \[file join \$here (\S+)\]", sdc.read_text())]
            for path in files:
                for line in path.read_text().splitlines():
                    if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                        limits[mode] = re.findall(r"\s(\d+\.?\d*)(?:\s|$)", line)[0]
                        say(f"{mode}: clock path slew limit {limits[mode]} ns in {path.name}")
            if args.selftest_bad == "session":
                limits[mode] = "0.1"
                say(f"{mode}: clock path slew limit forced to 0.1 ns, which no tree here meets")
    # Six sessions, a few at a time, one thread each
    inputs["limits"] = limits
    inputs["merged"] = merge(inputs, build)
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        results = list(pool.map(lambda job: session(args.check, *job, inputs, build), jobs))

    # Summary table, one column for each figure of the sessions
    rows = []
    for mode, corner, passed, lines in results:
        figures = dict(zip(lines[0].split()[4::2], lines[0].split()[5::2])) if lines else {}
        rows.append({"mode": mode, "corner": corner, **figures, "result": "PASS" if passed else "FAIL"})
    keys = list(dict.fromkeys(key for row in rows for key in row))
    widths = {key: max(len(key), *(len(row.get(key, "")) for row in rows)) for key in keys}
    table = build / "summary.txt"
    with open(table, "w") as out:
        out.write(f"Flat {args.check} of cesena_ulf with four ulf_group instances, from {source}\n\n")
        out.write("  ".join(key.ljust(widths[key]) for key in keys) + "\n")
        for row in rows:
            out.write("  ".join(row.get(key, "-").ljust(widths[key]) for key in keys) + "\n")
    print(table.read_text(), end="")

    # Record the inputs and verdicts for the reports
    sessions = [{"mode": row["mode"], "corner": row["corner"], "result": row["result"]} for row in rows]
    references = [{"mode": mode, "corner": corner, **pins} for (mode, corner), pins in inputs["references"].items()]
    record = {"check": args.check, "source": source, "selftest_bad": args.selftest_bad, "references": references,
              "sessions": sessions}
    (build / "summary.json").write_text(json.dumps(record, indent=2) + "\n")
    failed = [f"{row['mode']} {row['corner']}" for row in rows if row["result"] != "PASS"]
    if failed:
        finish(False, f"{len(failed)} of {len(rows)} sessions failed: {', '.join(failed)}")
    finish(True, f"{len(rows)} sessions, table in {table}")


if __name__ == "__main__":
    main()
