# Floorplan and scan check of a placed level

import argparse
import json
import re
import sys

import odb

UTILIZATION = (0.52, 0.54)
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HALO_UM = 10.0
CHAINS = 4
LAYERS = {
    "ulf_group": {"min": "Metal2", "max": "Metal5", "supply_pins": "TopMetal1", "grid": {"Metal1", "Metal5", "TopMetal1"}},
    "cesena_ulf": {"min": "Metal2", "max": "TopMetal1", "supply_pins": "TopMetal2",
                   "grid": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}},
}
TOP_WEST = ("clk_word", "rst_word_n", "trg_", "clk_sc", "rst_sc_n", "reg_")
TOP_EAST = ("test_mode", "scan_en", "scan_in", "scan_out", "mbist_")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def note(message):
    print(f"check_floorplan: {message}")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def config_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box, units):
    return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def is_cell(inst):
    return inst.getMaster().getType() != "BLOCK" and not inst.getMaster().isFiller()


def check_utilization(level, block):
    units = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), units)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.getName() == "ulf_group":
            partitions.append(box_um(inst.getBBox(), units))
        else:
            used += area
    if partitions:
        # The top's core leaves out the row of partitions and the channels between them
        x0 = min(p[0] for p in partitions)
        x1 = max(p[2] for p in partitions)
        y0 = min(p[1] for p in partitions)
        y1 = max(p[3] for p in partitions)
        core_area -= (x1 - x0) * (y1 - y0)
    utilization = used / core_area
    note(f"{level} utilization at the floorplan {utilization:.4f} ({used:.0f} um2 over {core_area:.0f} um2)")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {utilization:.4f} is outside {UTILIZATION}")


def check_keepouts(level, floorplan, placed):
    units = placed.getDbUnitsPerMicron()
    macros = [box_um(i.getBBox(), units) for i in placed.getInsts() if i.getMaster().getType() == "BLOCK"]

    # No row within a macro's halo at the floorplan
    for row in floorplan.getRows():
        box = box_um(row.getBBox(), units)
        for macro in macros:
            if overlaps(box, grow(macro, HALO_UM - 0.01)):
                fail(f"row {row.getName()} enters the {HALO_UM} um halo of a macro")
                break

    # No placed cell in a halo or a placement blockage
    blockages = [box_um(b.getBBox(), units) for b in placed.getBlockages()]
    if level == "cesena_ulf" and len(blockages) < 6:
        fail(f"{len(blockages)} placement blockages, expected the 3 channels and the 3 north-row gaps")
    inside = 0
    for inst in placed.getInsts():
        if not is_cell(inst):
            continue
        box = box_um(inst.getBBox(), units)
        if any(overlaps(box, grow(m, HALO_UM - 0.01)) for m in macros) or any(overlaps(box, b) for b in blockages):
            inside += 1
    note(f"{level} cells in halos or blockages: {inside}")
    if inside:
        fail(f"{inside} cells lie in a macro halo or a placement blockage")


def pin_box(bterm, units):
    boxes = [box_um(pin.getBBox(), units) for pin in bterm.getBPins()]
    return boxes[0] if boxes else None


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def expected_edge(level, name):
    if name.startswith("ch_"):
        return "south"
    if level == "ulf_group":
        return "north"
    if name.startswith("lane_data"):
        return "north"
    if name.startswith(TOP_WEST):
        return "west"
    if name.startswith(TOP_EAST):
        return "east"
    return None


def check_pins(level, block, plan):
    units = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), units)
    layers = LAYERS[level]
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed = tech_layers[tech_layers.index(layers["min"]) - 1: tech_layers.index(layers["max"]) + 1]
    wrong = 0
    group_width = plan["group"]["width_um"]
    partitions = plan["top"]["partitions"]
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = pin_box(bterm, units)
        if box is None:
            fail(f"pin {name} is not placed")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    if shape.getTechLayer().getName() != layers["supply_pins"]:
                        fail(f"supply pin {name} on {shape.getTechLayer().getName()}, not {layers['supply_pins']}")
                        break
            continue
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if layer not in allowed:
            fail(f"pin {name} on {layer}, outside {allowed[0]} to {allowed[-1]}")
        edge = edge_of(box, die)
        want = expected_edge(level, name)
        if want is None or edge != want:
            wrong += 1
            if wrong <= 5:
                fail(f"pin {name} on the {edge} edge, expected {want}")
            continue

        # Group g's channels under partition g and lane l above partition l
        if level == "cesena_ulf" and name.startswith(("ch_data", "ch_valid", "lane_data")):
            index = int(re.search(r"\[(\d+)\]", name).group(1))
            width = {"ch_data": 384, "ch_valid": 16, "lane_data": 66}[name.split("[")[0]]
            x0 = partitions[index // width][0]
            centre = (box[0] + box[2]) / 2
            if not x0 <= centre <= x0 + group_width:
                fail(f"pin {name} at x {centre:.1f} is not over partition {index // width}")
    if wrong > 5:
        fail(f"{wrong} pins on a wrong edge in all")
    note(f"{level} pins checked: {len(block.getBTerms())}")


def check_macros(level, block):
    units = block.getDbUnitsPerMicron()
    srams = sorted((i for i in block.getInsts() if i.getMaster().getName() == SRAM), key=lambda i: i.getName())
    expected = 2 if level == "ulf_group" else 7
    if len(srams) != expected:
        fail(f"{len(srams)} SRAMs, expected {expected}")
        return
    core = box_um(block.getCoreArea(), units)
    for k, inst in enumerate(srams):
        box = box_um(inst.getBBox(), units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        pin = box_um(inst.findITerm("A_DIN[0]").getBBox(), units)
        orient = inst.getOrient()
        if level == "ulf_group":
            # West column faces east, east column faces west, both from the north edge down
            want = "R90" if k == 0 else "R270"
            facing = "east" if pin[0] > centre[0] else "west"
            if orient != want or facing != ("east" if k == 0 else "west"):
                fail(f"SRAM {k} is {orient} with pins facing {facing}, expected {want} facing inward")
            if abs(box[3] - core[3]) > 0.01:
                fail(f"SRAM {k} does not reach the north edge of the core")
        else:
            # North row faces south, south row is flipped to face north
            north = k % 2 == 0
            want = "R0" if north else "MX"
            facing = "north" if pin[1] > centre[1] else "south"
            if orient != want or facing != ("south" if north else "north"):
                fail(f"SRAM {k} is {orient} with pins facing {facing}, expected {want}")
        note(f"{level} SRAM {k} {orient} at ({box[0]:.2f}, {box[1]:.2f})")


def repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def scan_successor(net, scan_flops, port):
    """The next scan data pin or the scan output port behind a net, through buffers and inverters."""
    queue = [(net, 0)]
    visited = set()
    while queue:
        current, inversions = queue.pop(0)
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        if any(b.getName() == port for b in current.getBTerms()):
            return "port", None, inversions
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and inst.getName() in scan_flops:
                return "flop", inst, inversions
            if repeater(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        step = 1 if inst.getMaster().getName().startswith("sg13g2_inv_") else 0
                        queue.append((out.getNet(), inversions + step))
    return None, None, 0


def check_chains(level, block):
    scan_flops = {i.getName(): i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")}
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().getName().startswith("sg13g2_df")]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    seen = set()
    for c in range(CHAINS):
        port = f"scan_out[{c}]"
        bterm = block.findBTerm(f"scan_in[{c}]")
        net = bterm.getNet() if bterm else None
        count = 0
        last = None
        ends = False
        inversions = 0
        while net is not None:
            kind, inst, steps = scan_successor(net, scan_flops, port)
            inversions += steps
            if kind == "port":
                ends = True
                break
            if kind is None:
                break
            if inst.getName() in seen:
                fail(f"chain {c} meets {inst.getName()} a second time")
                break
            seen.add(inst.getName())
            count += 1
            last = inst
            net = inst.findITerm("Q").getNet()
        note(f"{level} chain {c}: {count} flops, ends on {port}: {ends}, inversions {inversions}")
        if not ends or count == 0:
            fail(f"chain {c} does not run from scan_in[{c}] to {port}")
        if last is not None and re.search(r"(^|\.)stage1(\$|$)", last.getName()):
            fail(f"chain {c} ends on the synchronizer stage {last.getName()}")
    if len(seen) != len(scan_flops):
        fail(f"{len(scan_flops) - len(seen)} of {len(scan_flops)} scan flops are in no chain")


def check_layers(level, block, config):
    layers = LAYERS[level]
    for key, want in (("MIN_ROUTING_LAYER", layers["min"]), ("MAX_ROUTING_LAYER", layers["max"])):
        if config.get(key) != want:
            fail(f"{key} is {config.get(key)}, expected {want}")
    used = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    used.add(wire.getTechLayer().getName())
    note(f"{level} grid layers: {sorted(used)}")
    if used != layers["grid"]:
        fail(f"grid on {sorted(used)}, expected {sorted(layers['grid'])}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(LAYERS))
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    note(f"checking {args.placed}")
    plan = json.load(open(args.plan))
    config = config_values(args.config)
    _, floorplan = read(args.floorplan)
    _, placed = read(args.placed)

    check_utilization(args.level, floorplan)
    check_keepouts(args.level, floorplan, placed)
    check_pins(args.level, placed, plan)
    check_macros(args.level, placed)
    check_chains(args.level, placed)
    check_layers(args.level, placed, config)

    if failures:
        print(f"check_floorplan: FAIL {args.level}, {len(failures)} problems")
        return 1
    print(f"check_floorplan: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
