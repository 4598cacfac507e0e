# Partition view against the flat design

import argparse
import csv
import math
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import flat_sessions  # noqa: E402

CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
END_COLUMNS = {"endpoint", "startpoint", "slack", "arrival", "clock_arrival"}
INPUT_COLUMNS = {"pin", "slack"}


@dataclass
class Check:
    name: str
    kind: str
    corner: str
    bad_corner: str
    tolerance: float
    min_ends: int
    more: str
    min_inputs: int = 0
    mode: str = "func"


def run(check, description):
    def say(message):
        print(f"{check.name}: {message}", flush=True)

    def finish(passed, reason):
        say(f"{'PASS' if passed else 'FAIL'} {reason}")
        sys.exit(0 if passed else 1)

    def read_rows(path, columns, what):
        try:
            with open(path) as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
        except OSError as error:
            finish(False, f"cannot read {path}: {error}")
        if not rows or set(rows[0]) != columns:
            finish(False, f"{path} has no {what} or other columns")
        return rows

    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--from-build", type=Path, default=ROOT / "build")
    parser.add_argument("--build", type=Path, default=None)
    parser.add_argument("--selftest-bad", action="store_true")
    args = parser.parse_args()
    build = args.build or args.from_build / f"checks/{check.name}" / ("bad" if args.selftest_bad else "")
    build.mkdir(parents=True, exist_ok=True)
    signoff = {level: args.from_build / f"signoff/{level}" for level in ("cesena_ulf", "ulf_group")}
    extraction = flat_sessions.SIGNOFF_CORNERS[check.corner]
    view_corner = check.bad_corner if args.selftest_bad else check.corner
    view = args.from_build / f"flow/ulf_group/views/ulf_group_{view_corner}.lib"
    inputs = {"top netlist": signoff["cesena_ulf"] / "layout/final.v",
              "partition netlist": signoff["ulf_group"] / "layout/final.v",
              "top parasitics": signoff["cesena_ulf"] / f"parasitics/{extraction}.spef",
              "partition parasitics": signoff["ulf_group"] / f"parasitics/{extraction}.spef",
              "view": view}
    for name, path in inputs.items():
        if not path.is_file():
            finish(False, f"no {name} {path}")
    if args.selftest_bad:
        say(f"selftest: the {CORNER_NAMES[check.bad_corner]} view {view} stands in for the "
            f"{CORNER_NAMES[check.corner]} one")

    # One SPEF of the flat design, and the reference registers of the port budgets as the top's sign-off set them
    merged = build / f"flat_{check.corner}.spef"
    merged.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/merge_spef.py"), "--top",
                             str(inputs["top parasitics"]), "--partition", str(inputs["partition parasitics"]),
                             "--instances", *flat_sessions.INSTANCES, "--out", str(merged)],
                            capture_output=True, text=True, timeout=1800)
    say((result.stdout + result.stderr).strip())
    if result.returncode != 0 or not merged.is_file():
        finish(False, "no merged SPEF")
    record = signoff["cesena_ulf"] / f"timing/{check.mode}/{extraction}/sta.tsv"
    references = flat_sessions.signoff_references(record)

    env = dict(os.environ, FLAT_MODE=check.mode, FLAT_CORNER=check.corner, FLAT_TREE="1",
               FLAT_TOP_NETLIST=str(inputs["top netlist"]), FLAT_GROUP_NETLIST=str(inputs["partition netlist"]),
               FLAT_TOP_SPEF=str(inputs["top parasitics"]), FLAT_GROUP_SPEF=str(inputs["partition parasitics"]),
               FLAT_SPEF=str(merged), VIEW_CHECK=check.name, VIEW_DELAY="min" if check.kind == "hold" else "max",
               VIEW_LIB=str(view), VIEW_TOP_NETLIST=str(inputs["top netlist"]),
               VIEW_TOP_SPEF=str(inputs["top parasitics"]))
    for clock, pin in references.items():
        env[flat_sessions.REFERENCE_VARIABLES[clock]] = pin

    # Time both sides at once, one thread each
    def session(side):
        tsv = build / f"{side}.tsv"
        pins = build / f"{side}_inputs.tsv"
        side_env = dict(env, VIEW_SIDE=side, VIEW_TSV=str(tsv))
        if check.min_inputs:
            side_env["VIEW_INPUTS_TSV"] = str(pins)
        for path in (tsv, pins):
            path.unlink(missing_ok=True)
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     str(ROOT / "scripts/view_timing.tcl")],
                                    env=side_env, capture_output=True, text=True, timeout=3600)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            output, code = f"{check.name}: FAIL time-out\n", 1
        (build / f"{side}.log").write_text(output)
        done = [line for line in output.splitlines() if line.startswith(f"{check.name}: ")]
        for line in done:
            say(line.removeprefix(f"{check.name}: "))
        written = tsv.is_file() and (pins.is_file() or not check.min_inputs)
        return code == 0 and written and not any("FAIL" in line for line in done), tsv, pins

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(("view", "flat"), pool.map(session, ("view", "flat"))))
    for side, (passed, _, _) in results.items():
        if not passed:
            finish(False, f"the {side} session failed, log in {build / (side + '.log')}")
    view_ends = {row["endpoint"]: row for row in read_rows(results["view"][1], END_COLUMNS, f"{check.kind} ends")}
    flat_ends = {row["endpoint"]: row for row in read_rows(results["flat"][1], END_COLUMNS, f"{check.kind} ends")}
    common = sorted(set(view_ends) & set(flat_ends))
    if len(common) < check.min_ends:
        finish(False, f"{len(common)} endpoints timed both ways, fewer than {check.min_ends}")

    # View less flat at each endpoint, worst first
    rows = []
    for endpoint in common:
        v, f = view_ends[endpoint], flat_ends[endpoint]
        rows.append((float(v["slack"]) - float(f["slack"]), float(v["arrival"]) - float(f["arrival"]),
                     float(v["clock_arrival"]) - float(f["clock_arrival"]), float(v["slack"]), float(f["slack"]),
                     endpoint))
    rows.sort(reverse=True)
    gaps = [row[0] for row in rows]
    over = [row for row in rows if row[0] > check.tolerance]

    # View less flat at each partition input pin that is constrained both ways, worst first
    pin_rows = []
    if check.min_inputs:
        slacks = {}
        for side in ("view", "flat"):
            slacks[side] = {row["pin"]: float(row["slack"])
                            for row in read_rows(results[side][2], INPUT_COLUMNS, "input pins")}
            slacks[side] = {pin: slack for pin, slack in slacks[side].items() if math.isfinite(slack)}
        checked = sorted(set(slacks["view"]) & set(slacks["flat"]))
        if len(checked) < check.min_inputs:
            finish(False, f"{len(checked)} partition input pins timed both ways, fewer than {check.min_inputs}")
        pin_rows = sorted(((slacks["view"][pin] - slacks["flat"][pin], slacks["view"][pin], slacks["flat"][pin], pin)
                           for pin in checked), reverse=True)
    pin_gaps = [row[0] for row in pin_rows]
    pins_over = [row for row in pin_rows if row[0] > check.tolerance]

    summary = build / "summary.txt"
    with open(summary, "w") as out:
        out.write(f"{check.kind.capitalize()} at {check.corner} in {check.mode} through the partition's view against "
                  f"flat, at the {len(common)} top endpoints timed both ways ({len(view_ends)} through the view, "
                  f"{len(flat_ends)} flat)\n")
        out.write(f"view {view}\n")
        out.write(f"view less flat, ns: median {statistics.median(gaps):+.4f}, lowest {min(gaps):+.4f}, "
                  f"highest {max(gaps):+.4f}; {len(over)} above +{check.tolerance:.3f}\n")
        out.write(f"worst {check.kind}: view {min(row[3] for row in rows):+.4f}, "
                  f"flat {min(row[4] for row in rows):+.4f}\n\n")
        out.write("gap      arrival  clock    view     flat     endpoint\n")
        for row in rows[:10]:
            out.write(f"{row[0]:+.4f}  {row[1]:+.4f}  {row[2]:+.4f}  {row[3]:+.4f}  {row[4]:+.4f}  {row[5]}\n")
        if pin_rows:
            out.write(f"\n{check.kind.capitalize()} at the {len(pin_rows)} partition input pins constrained both "
                      f"ways, through the view at the pin's check and flat at the worst leaf pin behind it\n")
            out.write(f"view less flat, ns: median {statistics.median(pin_gaps):+.4f}, lowest {min(pin_gaps):+.4f}, "
                      f"highest {max(pin_gaps):+.4f}; {len(pins_over)} above +{check.tolerance:.3f}\n")
            out.write(f"worst {check.kind}: view {min(row[1] for row in pin_rows):+.4f}, "
                      f"flat {min(row[2] for row in pin_rows):+.4f}\n\n")
            out.write("gap      view     flat     pin\n")
            for row in pin_rows[:10]:
                out.write(f"{row[0]:+.4f}  {row[1]:+.4f}  {row[2]:+.4f}  {row[3]}\n")
    print(summary.read_text(), end="")
    if over:
        finish(False, f"{len(over)} endpoints {check.more} through the view than flat by over {check.tolerance} ns, "
                      f"highest {over[0][0]:+.4f} at {over[0][5]}")
    if pins_over:
        finish(False, f"{len(pins_over)} partition input pins {check.more} through the view than flat by over "
                      f"{check.tolerance} ns, highest {pins_over[0][0]:+.4f} at {pins_over[0][3]}")
    if pin_rows:
        finish(True, f"{len(common)} endpoints and {len(pin_rows)} partition input pins, the view at most "
                     f"{max(gaps):+.4f} and {max(pin_gaps):+.4f} ns above flat, table in {summary}")
    finish(True, f"{len(common)} endpoints, the view at most {max(gaps):+.4f} ns above flat, table in {summary}")
