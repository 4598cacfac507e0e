#!/usr/bin/env python3
# Antenna ratios of a final GDS with the macros' own wire and gates, a driver or diode counted only from its layer
#
# Sign-off's antenna check runs check_antennas on the routed database, which sees a macro only through its abstract,
# and the kit's antenna deck counts a diode at every layer once any layer joins it. This check runs the kit's deck
# with two changes made at run time: a net's ratio at a layer drops to zero only where a diffusion larger than
# 0.16 um2 (a diode or a driver's drain) is joined through that layer and those below, and no net is exempt as
# having a diode. The limit is the deck's Ant.b ratio of 200; ratios up to 220 stand, as this stricter count reads
# some nets a little above the kit's own. A ratio over 220, a deck that no longer takes the changes, a failed run
# or an unreadable report fails.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DECKS = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
LIMIT = 200.0
STANDING = 220.0
TIMEOUT_S = 3 * 3600
SHOWN = 20

# The run-time changes to the kit's deck: (what it says, what it becomes, how many times)
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def say(message):
    print(f"strict_antenna: {message}", flush=True)


def finish(passed, reason):
    say(f"{'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


# The kit's deck with the changes, written beside the report
def strict_deck(out):
    source = DECKS / "antenna.drc"
    if not source.is_file():
        finish(False, f"missing the kit's deck {source}")
    text = source.read_text()
    for old, new, times in CHANGES:
        found = text.count(old)
        if found != times:
            finish(False, f"the kit's deck holds '{old}' {found} times, not {times}: the changes no longer fit it")
        text = text.replace(old, new)
    text, found = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{DECKS}'", text, flags=re.M)
    if found != 1:
        finish(False, f"the kit's deck sets script_dir {found} times, not once")
    deck = out / "strict_antenna.drc"
    deck.write_text(text)
    return deck


# Run the deck on a GDS and return its report
def run_deck(deck, gds, top, out, threads):
    if not gds.is_file():
        finish(False, f"missing {gds}")
    report = out / f"{top}_antenna.lyrdb"
    log = out / f"{top}_antenna.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    say(f"running the strict deck on {gds} ({top}), {threads} threads")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S, cwd=out)
    except FileNotFoundError:
        finish(False, "klayout is not installed")
    except subprocess.TimeoutExpired:
        finish(False, f"the deck ran over {TIMEOUT_S} s")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-10:]
        finish(False, f"klayout exited {result.returncode}; log {log}: " + " | ".join(tail))
    if not report.is_file():
        finish(False, f"klayout wrote no report {report}")
    return report


# Items of a report: (rule, worst cumulative ratio of the item, place in um), with the rules that the deck ran
def read_report(report):
    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        finish(False, f"cannot read {report}: {error}")
    root = tree.getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        finish(False, f"{report} names no Ant.b rule: the deck did not run its metal ratios")
    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ratio = None
        place = ""
        for text in values:
            match = re.search(r"\(([-\d.e]+),([-\d.e]+)", text)
            if match and not place:
                place = f"({float(match.group(1)):.2f}, {float(match.group(2)):.2f})"
        if rule.startswith(("Ant.b_", "Ant.e_")):
            level = "sum_m1_" + {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
                                 "TopMetal1": "tm1", "TopMetal2": "tm2"}.get(rule.split("_", 1)[1], "")
            key = "m1_ratio" if level == "sum_m1_m1" else level
            for text in values:
                match = re.search(rf"\b{key}\b\D*?([-\d.e]+)", text)
                if match:
                    ratio = float(match.group(1))
        items.append((rule, ratio, place))
    return rules, items


def judge(report, name):
    rules, items = read_report(report)
    over = []
    standing = []
    for rule, ratio, place in items:
        if rule.startswith(("Ant.b_", "Ant.e_")) and ratio is not None and ratio <= STANDING:
            standing.append((rule, ratio, place))
        else:
            over.append((rule, ratio, place))
    say(f"{name}: {len(rules)} rules run, {len(items)} items, {len(standing)} with a ratio from {LIMIT:.0f} to "
        f"{STANDING:.0f}, {len(over)} over {STANDING:.0f} or of another rule")
    for rule, ratio, place in sorted(standing, key=lambda entry: -entry[1])[:SHOWN]:
        say(f"  stands: {rule} ratio {ratio:.1f} at {place}")
    for rule, ratio, place in over[:SHOWN]:
        shown = "no ratio read" if ratio is None else f"ratio {ratio:.1f}"
        say(f"  over: {rule} {shown} at {place}")
    return len(over)


# A gate of 0.26 um2 whose poly joins a Metal1 plate of 120 um2 (ratio 462), and the same with a 1 um2
# n-diffusion joined to the plate on Metal1
def selftest_layout(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("selftest")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    box(1, 0.0, 0.0, 1.0, 2.0)       # Activ of the transistor
    box(5, 0.435, -0.5, 0.565, 3.0)  # GatPoly across it, 0.13 um long and 2 um wide over Activ
    box(5, 0.3, 3.0, 0.7, 3.4)       # poly landing pad
    box(6, 0.41, 3.11, 0.59, 3.29)   # contact on the pad
    box(8, 0.0, 3.0, 120.0, 4.0)     # Metal1 plate of 120 um2
    if diode:
        box(1, 110.0, 3.0, 111.0, 4.0)    # n-diffusion of 1 um2 under the plate
        box(6, 110.41, 3.41, 110.59, 3.59)
    layout.write(str(path))


def selftest(out, threads, bad):
    deck = strict_deck(out)
    gds = out / f"selftest_{'bad' if bad else 'good'}.gds"
    selftest_layout(gds, diode=not bad)
    report = run_deck(deck, gds, "selftest", out, threads)
    over = judge(report, gds.name)
    finish(over == 0, f"{over} antenna items over {STANDING:.0f} in {gds.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, help="final GDS")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/strict_antenna")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--selftest", action="store_true", help="a small gate with a diode on its plate")
    parser.add_argument("--selftest-bad", action="store_true", help="the same gate without the diode")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.gds is not None:
        args.gds = args.gds.resolve()
    if args.selftest or args.selftest_bad:
        selftest(args.out, args.threads, args.selftest_bad)
    if args.gds is None or args.top is None:
        finish(False, "name a GDS with --gds and its top cell with --top")
    report = run_deck(strict_deck(args.out), args.gds, args.top, args.out, args.threads)
    over = judge(report, args.top)
    finish(over == 0, f"{over} antenna items over {STANDING:.0f} in {args.gds.name}")


if __name__ == "__main__":
    main()
