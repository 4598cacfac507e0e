# Utilization and partition channels at the floorplan

import argparse
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
TARGET = 0.53
TOLERANCE = 0.01
CHANNEL_UM = 30.0

failures = []


def say(message):
    print(f"utilization: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"ERROR {message}")


def read(path):
    if not path.is_file():
        say(f"FAIL missing {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    say(f"read {path}: {block.getName()}, {len(block.getInsts())} instances")
    return block


def area_um2(box, units):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / units / units


# Standard-cell and SRAM area against the core, leaving out the partitions and the channels between them
def utilization(block, shift_um):
    units = block.getDbUnitsPerMicron()
    cells = 0.0
    srams = 0.0
    counts = {"cells": 0, "scan flops": 0, "SRAMs": 0}
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.getName() == "ulf_group":
            partitions.append(inst)
        elif master.getType() == "BLOCK":
            srams += area
            counts["SRAMs"] += 1
        elif not master.isFiller() and master.getType() == "CORE":
            cells += area
            counts["cells"] += 1
            counts["scan flops"] += master.getName().startswith("sg13g2_sdf")
    core = area_um2(block.getCoreArea(), units)
    say(f"{block.getName()}: {counts['cells']} cells ({counts['scan flops']} scan flops) of {cells:.0f} um2, "
        f"{counts['SRAMs']} SRAMs of {srams:.0f} um2, core {core:.0f} um2")
    if counts["scan flops"] == 0:
        fail(f"{block.getName()} has no scan flops yet")

    # Measure the row of partitions and the channels between them
    if partitions:
        boxes = []
        for inst in sorted(partitions, key=lambda i: i.getBBox().xMin()):
            box = inst.getBBox()
            x0, y0, x1, y1 = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
            if inst.getName() == "u_group1":
                x0 += shift_um
                x1 += shift_um
            boxes.append((inst.getName(), x0, y0, x1, y1))
        for left, right in zip(boxes, boxes[1:]):
            channel = right[1] - left[3]
            say(f"channel between {left[0]} and {right[0]}: {channel:.2f} um")
            if channel > CHANNEL_UM:
                fail(f"channel between {left[0]} and {right[0]} is {channel:.2f} um, over {CHANNEL_UM} um")
            if channel < 0:
                fail(f"{left[0]} and {right[0]} overlap")
        row = (min(b[1] for b in boxes), min(b[2] for b in boxes), max(b[3] for b in boxes), max(b[4] for b in boxes))
        row_area = (row[2] - row[0]) * (row[3] - row[1])
        say(f"{len(boxes)} partitions and their channels take ({row[0]:.2f}, {row[1]:.2f}) to "
            f"({row[2]:.2f}, {row[3]:.2f}), {row_area:.0f} um2 of the core")
        core -= row_area

    value = (cells + srams) / core
    say(f"{block.getName()}: utilization {value:.4f} ({cells + srams:.0f} um2 over {core:.0f} um2)")
    if abs(value - TARGET) > TOLERANCE:
        fail(f"{block.getName()} utilization {value:.4f} is outside {TARGET} +- {TOLERANCE}")
    return value


def main():
    parser = argparse.ArgumentParser()
    results = ROOT / "build/flow/{0}/results/ihp-sg13g2/{0}/base/2_floorplan.odb"
    parser.add_argument("--group", type=Path, default=Path(str(results).format("ulf_group")))
    parser.add_argument("--top", type=Path, default=Path(str(results).format("cesena_ulf")))
    parser.add_argument("--selftest-bad", action="store_true", help="move u_group1 15 um east before measuring")
    args = parser.parse_args()

    utilization(read(args.group), 0.0)
    utilization(read(args.top), 15.0 if args.selftest_bad else 0.0)
    if failures:
        say(f"FAIL {len(failures)} problems: {'; '.join(failures)}")
        sys.exit(1)
    say(f"PASS both levels within {TARGET} +- {TOLERANCE}, channels at most {CHANNEL_UM} um")


main()
