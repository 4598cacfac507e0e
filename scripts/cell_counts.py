# Cell counts of both levels at synthesis and as placed

import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ["ulf_group", "cesena_ulf"]
INSTANCES = {"ulf_group": 4, "cesena_ulf": 1}
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_tap")


def say(message):
    print(f"cell_counts: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def kind(master):
    if master.startswith("RM_IHPSG13_") or master == "ulf_group":
        return "macros"
    if master.startswith(PHYSICAL):
        return "physical"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "ties"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffers"
    if re.match(r"sg13g2_(s?df|dll)", master):
        return "flops"
    return "logic"


def count_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    counts = {}
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|ulf_group)\s+\S+\s*\(", path.read_text(), re.M):
        counts[kind(master)] = counts.get(kind(master), 0) + 1
    if not counts:
        fail(f"no cells in {path}")
    return counts


def count_odb(path):
    """Count by master, and the spare cells apart from the ties and scan buffers that serve them"""
    if not path.is_file():
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    counts = {}
    for inst in block.getInsts():
        name = kind(inst.getMaster().getName())
        if inst.getName().startswith("ulf_spare_"):
            name = "spares" if re.match(r"ulf_spare_\d+_(?!tie_|scan_)", inst.getName()) else "spare support"
        counts[name] = counts.get(name, 0) + 1
    if not counts:
        fail(f"no cells in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=Path, default=ROOT / "build/flow")
    parser.add_argument("--variant", default="eco")
    args = parser.parse_args()

    columns = ["logic", "flops", "buffers", "ties", "spares", "spare support", "physical", "macros"]
    rows = []
    totals = {"synthesis": 0, "placed": 0}
    for level in LEVELS:
        results = args.flow / level / "results/ihp-sg13g2" / level
        synth = count_netlist(results / "base/1_2_yosys.v")
        placed = count_odb(results / args.variant / "6_final.odb")
        for stage, counts in (("synthesis", synth), ("placed", placed)):
            cells = sum(counts.get(column, 0) for column in columns[:6])
            rows.append((level, stage, counts, cells))
            totals[stage] += cells * INSTANCES[level]
            say(f"{level} {stage}: {cells} cells, {counts}")

    print("| Level | Stage | Logic | Flip-flops | Buffers and delay cells | Tie cells | Spares | Spare ties and scan buffers | Cells "
          "| Fill, decap, diodes | Macros |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    for level, stage, counts, cells in rows:
        print(f"| `{level}` | {stage} | {counts.get('logic', 0):,} | {counts.get('flops', 0):,} | "
              f"{counts.get('buffers', 0):,} | {counts.get('ties', 0):,} | {counts.get('spares', 0):,} | "
              f"{counts.get('spare support', 0):,} | {cells:,} | {counts.get('physical', 0):,} | {counts.get('macros', 0):,} |")
    print(f"| whole design | synthesis | | | | | | | {totals['synthesis']:,} | | |")
    print(f"| whole design | placed | | | | | | | {totals['placed']:,} | | |")
    say(f"PASS whole design {totals['synthesis']} cells at synthesis, {totals['placed']} placed, "
        "four partitions counted")


if __name__ == "__main__":
    main()
