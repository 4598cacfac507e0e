#!/usr/bin/env python3
# TopMetal2 spacing of wide lines

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
LAYER = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def say(message):
    print(f"tm2_spacing: {message}", flush=True)


def finish(passed, reason):
    say(f"{'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


# Write a database's DEF, for a layout that has no GDS yet
def def_of(path, build):
    build.mkdir(parents=True, exist_ok=True)
    target = build / f"{path.parent.parent.name}_{path.stem}.def"
    script = build / "write_def.tcl"
    script.write_text(f"read_db {path}\nwrite_def {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                            text=True, timeout=600)
    if result.returncode != 0 or not target.is_file():
        finish(False, f"cannot write the DEF of {path}: {result.stderr[-500:]}")
    say(f"wrote {target} from {path}")
    return target


def check(path, top_name, allow_empty, build):
    if not path.is_file():
        finish(False, f"missing {path}")
    if path.suffix == ".odb":
        path = def_of(path, build)
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    # Read a DEF through the platform's layer map, so that its supply wires land on the GDS layers
    if path.suffix == ".def":
        platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
        options.lefdef_config.map_file = str(platform / "sg13g2.map")
        options.lefdef_config.lef_files = [str(platform / "lef/sg13g2_tech.lef")]
        options.lefdef_config.read_lef_with_def = False
        options.warn_level = 0
        for needed in (platform / "sg13g2.map", platform / "lef/sg13g2_tech.lef"):
            if not needed.is_file():
                finish(False, f"missing {needed}")
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        finish(False, f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            finish(False, f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            finish(False, f"{len(tops)} top cells in {path}, name one with --top")
        top = tops[0]
    dbu = layout.dbu
    say(f"read {path}, top cell {top.name}, database unit {dbu} um")

    # Merge the TopMetal2 shapes of the whole hierarchy
    layer = layout.find_layer(*LAYER)
    lines = db.Region(top.begin_shapes_rec(layer)) if layer is not None else db.Region()
    lines.merge()
    say(f"{lines.count()} merged TopMetal2 polygons on {LAYER[0]}/{LAYER[1]}")
    if lines.is_empty() and not allow_empty:
        finish(False, "no TopMetal2 in the layout")

    # Keep the parts wider than 5 um by shrinking and growing back by half that
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    say(f"{wide.count()} parts wider than {WIDE_UM} um")

    # Measure every facing pair of edges under 5 um apart between any line and a wide part,
    # unshielded because a wide part lies inside its own line
    pairs = lines.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None, None, None, False)
    violations = {}
    short = set()
    for pair in pairs.each():
        run = min(pair.first.length(), pair.second.length()) * dbu
        if run <= RUN_UM:
            short.add(pair.bbox())
        else:
            box = pair.bbox().to_dtype(dbu)
            key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            violations[key] = (pair.distance() * dbu, run)
    say(f"{len(short)} places under {SPACE_UM} um from a wide part with a run of {RUN_UM} um or less, which the rule allows")
    for (x0, y0, x1, y1), (space, run) in sorted(violations.items()):
        say(f"violation: spacing {space:.3f} um over {run:.3f} um between ({x0}, {y0}) and ({x1}, {y1})")
    return violations


# Write the cases and check them, telling each found violation from the expected ones
def selftest(build):
    sys.path.insert(0, str(ROOT / "tests/cases"))
    import tm2_spacing_cases

    path = build / "tm2_spacing_cases.gds"
    build.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(ROOT / "tests/cases/tm2_spacing_cases.py"), str(path)], check=True)
    violations = check(path, None, False, build)
    found = 0
    for name, boxes, bad in tm2_spacing_cases.CASES:
        left = min(b[0] for b in boxes)
        right = max(b[2] for b in boxes)
        hits = [key for key in violations if left <= key[0] and key[2] <= right]
        found += bool(hits) and bad
        say(f"case {name}: {'breaks' if bad else 'keeps'} the rule, {len(hits)} violations reported")
        if bool(hits) != bad:
            say(f"ERROR case {name} is judged wrongly")
    say(f"{found} of {sum(b for _, _, b in tm2_spacing_cases.CASES)} broken cases found")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path, nargs="?", help="GDS, or a DEF or database before the GDS exists")
    parser.add_argument("--top", help="top cell, when the file has several")
    parser.add_argument("--allow-empty", action="store_true", help="pass a layout without TopMetal2")
    parser.add_argument("--selftest-bad", action="store_true", help="check generated cases with violations")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/tm2_spacing")
    args = parser.parse_args()

    if args.selftest_bad:
        violations = selftest(args.build)
    elif args.gds:
        violations = check(args.gds, args.top, args.allow_empty, args.build)
    else:
        finish(False, "no GDS given")
    if violations:
        finish(False, f"{len(violations)} TopMetal2 lines closer than {SPACE_UM} um to a line wider than {WIDE_UM} um "
               f"over more than {RUN_UM} um")
    finish(True, f"no TopMetal2 line closer than {SPACE_UM} um to a line wider than {WIDE_UM} um "
           f"over more than {RUN_UM} um")


if __name__ == "__main__":
    main()
