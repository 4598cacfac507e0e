#!/usr/bin/env python3
"""The partition's fast view against the flat design: hold at every top endpoint reached from a partition output.

The top's sign-off times the partitions through their views. Where a view gives an output later than the flat
design does, hold at the top reads better through the view than it is. This check times func at fast twice on
the sign-off layouts of both levels: once with the view (scripts/view_hold.tcl, side view) and once flat, on one
SPEF merged from both levels' (side flat). It fails where a hold slack through the view exceeds the flat one by
more than TOLERANCE_NS, where fewer than MIN_ENDS endpoints are timed both ways, or where a session fails.
--selftest-bad reads the typical view in place of the fast one, which gives the outputs late, and must fail.
"""

import argparse
import csv
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import flat_sessions  # noqa: E402

# A view may give hold up to 5 ps better than flat: the fast view read -7.3 to +0.3 ps against flat on release
# 1.5's layouts once written from sign-off's fast extraction, and +14 to +65 ps from the flow's typical one
TOLERANCE_NS = 0.005
# The partitions' outputs reach about 1,170 top endpoints; far fewer means the sessions missed them
MIN_ENDS = 1000
MODE, CORNER = "func", "fast"


def say(message):
    print(f"view_hold: {message}", flush=True)


def finish(passed, reason):
    say(f"{'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


def read_ends(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or set(rows[0]) != {"endpoint", "startpoint", "slack", "arrival", "clock_arrival"}:
        finish(False, f"{path} has no hold ends or other columns")
    return {row["endpoint"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from-build", type=Path, default=ROOT / "build")
    parser.add_argument("--build", type=Path, default=None)
    parser.add_argument("--selftest-bad", action="store_true")
    args = parser.parse_args()
    build = args.build or args.from_build / "checks/view_hold" / ("bad" if args.selftest_bad else "")
    build.mkdir(parents=True, exist_ok=True)
    signoff = {level: args.from_build / f"signoff/{level}" for level in ("cesena_ulf", "ulf_group")}
    extraction = flat_sessions.SIGNOFF_CORNERS[CORNER]
    view = args.from_build / f"flow/ulf_group/views/ulf_group_{'typ' if args.selftest_bad else CORNER}.lib"
    inputs = {"top netlist": signoff["cesena_ulf"] / "layout/final.v",
              "partition netlist": signoff["ulf_group"] / "layout/final.v",
              "top parasitics": signoff["cesena_ulf"] / f"parasitics/{extraction}.spef",
              "partition parasitics": signoff["ulf_group"] / f"parasitics/{extraction}.spef",
              "view": view}
    for name, path in inputs.items():
        if not path.is_file():
            finish(False, f"no {name} {path}")
    if args.selftest_bad:
        say(f"selftest: the typical view {view} stands in for the fast one")

    # One SPEF of the flat design, and the reference registers of the port budgets as the top's sign-off set them
    merged = build / f"flat_{CORNER}.spef"
    merged.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/merge_spef.py"), "--top",
                             str(inputs["top parasitics"]), "--partition", str(inputs["partition parasitics"]),
                             "--instances", *flat_sessions.INSTANCES, "--out", str(merged)],
                            capture_output=True, text=True, timeout=1800)
    say((result.stdout + result.stderr).strip())
    if result.returncode != 0 or not merged.is_file():
        finish(False, "no merged SPEF")
    record = signoff["cesena_ulf"] / f"timing/{MODE}/{extraction}/sta.tsv"
    references = flat_sessions.signoff_references(record)

    env = dict(os.environ, FLAT_MODE=MODE, FLAT_CORNER=CORNER, FLAT_TREE="1",
               FLAT_TOP_NETLIST=str(inputs["top netlist"]), FLAT_GROUP_NETLIST=str(inputs["partition netlist"]),
               FLAT_TOP_SPEF=str(inputs["top parasitics"]), FLAT_GROUP_SPEF=str(inputs["partition parasitics"]),
               FLAT_SPEF=str(merged), VIEW_HOLD_LIB=str(view), VIEW_HOLD_TOP_NETLIST=str(inputs["top netlist"]),
               VIEW_HOLD_TOP_SPEF=str(inputs["top parasitics"]))
    for clock, pin in references.items():
        env[flat_sessions.REFERENCE_VARIABLES[clock]] = pin

    def session(side):
        tsv = build / f"{side}.tsv"
        tsv.unlink(missing_ok=True)
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     str(ROOT / "scripts/view_hold.tcl")],
                                    env=dict(env, VIEW_HOLD_SIDE=side, VIEW_HOLD_TSV=str(tsv)),
                                    capture_output=True, text=True, timeout=3600)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            output, code = "view_hold: FAIL time-out\n", 1
        (build / f"{side}.log").write_text(output)
        done = [line for line in output.splitlines() if line.startswith("view_hold: ")]
        for line in done:
            say(line.removeprefix("view_hold: "))
        return code == 0 and tsv.is_file() and not any("FAIL" in line for line in done), tsv

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(("view", "flat"), pool.map(session, ("view", "flat"))))
    for side, (passed, _) in results.items():
        if not passed:
            finish(False, f"the {side} session failed, log in {build / (side + '.log')}")
    view_ends = read_ends(results["view"][1])
    flat_ends = read_ends(results["flat"][1])
    common = sorted(set(view_ends) & set(flat_ends))
    if len(common) < MIN_ENDS:
        finish(False, f"{len(common)} endpoints timed both ways, fewer than {MIN_ENDS}")

    # View less flat at each endpoint, worst first
    rows = []
    for endpoint in common:
        v, f = view_ends[endpoint], flat_ends[endpoint]
        rows.append((float(v["slack"]) - float(f["slack"]), float(v["arrival"]) - float(f["arrival"]),
                     float(v["clock_arrival"]) - float(f["clock_arrival"]), float(v["slack"]), float(f["slack"]),
                     endpoint))
    rows.sort(reverse=True)
    gaps = [row[0] for row in rows]
    over = [row for row in rows if row[0] > TOLERANCE_NS]
    summary = build / "summary.txt"
    with open(summary, "w") as out:
        out.write(f"Hold at {CORNER} in {MODE} through the partition's view against flat, at the {len(common)} top "
                  f"endpoints timed both ways ({len(view_ends)} through the view, {len(flat_ends)} flat)\n")
        out.write(f"view {view}\n")
        out.write(f"view less flat, ns: median {statistics.median(gaps):+.4f}, lowest {min(gaps):+.4f}, "
                  f"highest {max(gaps):+.4f}; {len(over)} above +{TOLERANCE_NS:.3f}\n")
        out.write(f"worst hold: view {min(row[3] for row in rows):+.4f}, flat {min(row[4] for row in rows):+.4f}\n\n")
        out.write("gap      arrival  clock    view     flat     endpoint\n")
        for row in rows[:10]:
            out.write(f"{row[0]:+.4f}  {row[1]:+.4f}  {row[2]:+.4f}  {row[3]:+.4f}  {row[4]:+.4f}  {row[5]}\n")
    print(summary.read_text(), end="")
    if over:
        finish(False, f"{len(over)} endpoints hold more through the view than flat by over {TOLERANCE_NS} ns, "
                      f"highest {over[0][0]:+.4f} at {over[0][5]}")
    finish(True, f"{len(common)} endpoints, the view at most {max(gaps):+.4f} ns above flat, table in {summary}")


if __name__ == "__main__":
    main()
