#!/usr/bin/env python3
"""Digest of a layout's base layers"""

# The base layers are those that the kit's layer properties list ahead of Metal1 (wells, implants, diffusion, poly,
# contacts). The digest walks the cell tree: each cell that holds base-layer shapes, itself or below, contributes its
# own base shapes and its placements of such cells, sorted, so that a metal-only change leaves it alone while any
# moved, added or removed cell changes it. Run with $PYTHON_EXE, which has the klayout module.

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

PROPERTIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def say(message):
    print(f"base_digest: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def base_layers():
    if not PROPERTIES.is_file():
        fail(f"no layer properties {PROPERTIES}")
    layers = []
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", PROPERTIES.read_text()):
        if name.startswith("Metal1."):
            return layers
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match:
            fail(f"unread layer source {source} of {name}")
        layers.append((name, int(match.group(1)), int(match.group(2))))
    fail(f"Metal1 not found in {PROPERTIES}")


def read(gds, top_name=None):
    if not Path(gds).is_file():
        fail(f"no layout {gds}")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"no top cell {top_name} in {gds}")
    return layout, top


def digest(layout, top):
    layers = [(name, layout.find_layer(number, datatype)) for name, number, datatype in base_layers()]
    present = [(name, index) for name, index in layers if index is not None]

    # Hash each cell's own base shapes and its placements of cells with base content, leaves first
    cell_hashes = {}
    counts = {name: 0 for name, _ in layers}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        parts = []
        for name, index in present:
            shapes = sorted(str(shape.polygon) for shape in cell.shapes(index).each() if shape.polygon is not None)
            if shapes:
                parts.append(name + ":" + ";".join(shapes))
        placements = []
        for instance in cell.each_inst():
            child = cell_hashes.get(instance.cell_index)
            if child is None:
                continue
            array = instance.cell_inst
            place = str(array.trans)
            if array.is_regular_array():
                place += f" {array.a} {array.b} {array.na} {array.nb}"
            placements.append(f"{child}@{place}")
        if parts or placements:
            text = "\n".join(parts) + "\n" + "\n".join(sorted(placements))
            cell_hashes[cell_index] = hashlib.sha256(text.encode()).hexdigest()
    if top.cell_index() not in cell_hashes:
        fail(f"{top.name} has no shapes on any base layer")

    # Count flat shapes a layer, for the record
    for name, index in present:
        counts[name] = sum(1 for _ in top.begin_shapes_rec(index))
    return cell_hashes[top.cell_index()], counts, set(cell_hashes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top")
    parser.add_argument("--out", type=Path, help="write the digest and counts as JSON")
    parser.add_argument("--against", type=Path, help="a digest JSON that this layout must equal")
    parser.add_argument("--selftest-bad", action="store_true", help="move one placed cell by one grid step and compare")
    args = parser.parse_args()

    say(f"reading {args.gds}")
    layout, top = read(args.gds, args.top)
    value, counts, based = digest(layout, top)
    if args.selftest_bad:
        instance = next((instance for instance in top.each_inst()
                         if instance.cell_index in based and not instance.is_regular_array()), None)
        if instance is None:
            fail("no placed cell to move in the self-test")
        instance.transform(kdb.Trans(1, 0))
        say(f"moved {layout.cell(instance.cell_index).name} by one grid step")
        moved, _, _ = digest(layout, top)
        if moved != value:
            fail("base layers differ from the unmoved layout")
        say("the moved layout gave the same digest")
        sys.exit(0)
    for name, count in counts.items():
        if count:
            say(f"{name:24s} {count:10d} shapes")
    say(f"digest {value}")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(json.dumps({"gds": args.gds.name, "digest": value, "shapes": counts}, indent=2) + "\n")
    if args.against:
        if not args.against.is_file():
            fail(f"no digest {args.against}")
        expected = json.loads(args.against.read_text())
        if expected.get("digest") != value:
            changed = [name for name in counts if counts[name] != expected.get("shapes", {}).get(name)]
            fail(f"base layers differ from {args.against}; shape counts differ on {', '.join(changed) or 'no layer'}")
        say(f"PASS base layers equal {args.against}")


if __name__ == "__main__":
    main()
