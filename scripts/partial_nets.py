"""Nets that sign-off's extraction of a routed level reads as open, for the ECO to mend

The ECO's first step runs sign-off's parasitics check on the routed layout. Where that check fails only because its
extraction reads some loaded nets as having no or partial parasitics, this prints those nets, one a line, and the
ECO moves the tie cell of each that is a spare tie net, so that its wire is routed again (flow/common/eco_procs.tcl,
ulf_move_partial_ties). Any other failure, a check that did not run or a line that is not understood fails here.
"""

import argparse
import json
import re
import sys
from pathlib import Path

PARTIAL = re.compile(r"^(\d+) of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$")


def say(message):
    print(f"partial_nets: {message}", file=sys.stderr, flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="report.json of signoff run --only parasitics")
    args = parser.parse_args()
    if not args.report.is_file():
        fail(f"no report {args.report}")
    try:
        report = json.loads(args.report.read_text())
        check = report["checks"]["parasitics"]
        status = check["status"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"no parasitics check in {args.report}: {error}")
    others = [name for name, other in report["checks"].items()
              if name != "parasitics" and isinstance(other, dict) and other.get("status") == "fail"]
    if others:
        fail(f"checks other than parasitics failed: {' '.join(others)}")
    if status == "pass":
        say("parasitics passed, no net to mend")
        return
    if status != "fail":
        fail(f"parasitics is {status}, neither pass nor fail")
    nets = set()
    for item in check.get("items", []):
        if item.get("status") == "pass":
            continue
        match = PARTIAL.match(item.get("text", ""))
        if match is None:
            fail(f"parasitics item {item.get('name')} failed for another reason: {item.get('text', '')}")
        names = [name for name in re.split(r"[,\s]+", match.group(2)) if name]
        if len(names) != int(match.group(1)):
            fail(f"item {item.get('name')} counts {match.group(1)} nets but names {len(names)}")
        nets.update(names)
    if not nets:
        fail("parasitics failed without naming a net")
    say(f"{len(nets)} nets read as open: {' '.join(sorted(nets))}")
    print("\n".join(sorted(nets)))


if __name__ == "__main__":
    main()
