# Spare cells of both levels

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_counts import kind as cell_kind  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ["ulf_group", "cesena_ulf"]
PLATFORM = Path("/opt/orfs/flow/platforms/ihp-sg13g2")
LIBERTY = "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
KINDS = {
    "inv": "sg13g2_inv_2",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbpq_1",
}
# Cells that serve the spares: the groups' tie cells, and a buffer behind each flop that drives its scan link, which
# the flow may size
SUPPORT = {"tie": "sg13g2_tielo", "scan": "sg13g2_buf_*"}
SPARE_NAME = re.compile(r"^ulf_spare_(\w+?)_(" + "|".join(list(KINDS) + list(SUPPORT)) + r")_(\d+)$")
CHAINS = 4
STEP_UM = 5.0
# Groups that hold only slow-control flops, and the revision's tie pairs
SLOW_CONTROL_GROUPS = {"ulf_group": 0, "cesena_ulf": 1}
REVISION_BITS = {"ulf_group": 0, "cesena_ulf": 4}
ID_NAME = re.compile(r"^u_register_file\.g_revision\\?\[(\d+)\\?\]\.u_id\.u_(high|low)$")
ID_MASTERS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")

failures = []


def say(message):
    print(f"spare_table: {message}", flush=True)


def error(level, message):
    failures.append(f"{level}: {message}")
    say(f"ERROR {level}: {message}")


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def centre(inst, units):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def describe(iterm, net=None):
    if iterm is None:
        return "port " + ",".join(ports(net)) if net is not None and net.getBTerms() else "none"
    return f"{iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()})"


def ports(net):
    return [bterm.getName() for bterm in net.getBTerms()]


# Drive of each spare master at slow, as the output pin's largest load
def liberty_loads(path):
    if not path.is_file():
        stop(f"no Liberty {path}")
    text = path.read_text()
    loads = {}
    for master in KINDS.values():
        start = re.search(r'cell\s*\(\s*"?' + master + r'"?\s*\)', text)
        if start is None:
            stop(f"{master} is not in {path}")
        end = text.find("\n  cell", start.end())
        body = text[start.end():end if end > 0 else len(text)]
        output = re.search(r'direction\s*:\s*"?output"?\s*;(.*?)max_capacitance\s*:\s*([\d.]+)', body, re.S)
        if output is None:
            stop(f"no output max_capacitance for {master} in {path}")
        loads[master] = float(output.group(2))
    return loads


# Follow a clock pin up to its ports, through repeaters, clock gates and clock muxes
def clock_roots(iterm):
    roots = set()
    stops = []
    gated = []
    pending = [iterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None:
            stops.append("an unconnected pin")
            continue
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            roots.update(ports(net))
            if not net.getBTerms():
                stops.append(f"undriven net {net.getName()}")
            continue
        inst = source.getInst()
        master = inst.getMaster().getName()
        if REPEATER.match(master):
            pending.append(inst.findITerm("A").getNet())
        elif CLOCK_GATE.match(master):
            gated.append(inst.getName())
            pending.append(inst.findITerm("CLK").getNet())
        elif master.startswith("sg13g2_mux2"):
            # Follow both inputs, since the top's slow-control clock passes a test clock mux with the word clock
            pending.append(inst.findITerm("A0").getNet())
            pending.append(inst.findITerm("A1").getNet())
        else:
            stops.append(f"{inst.getName()} ({master})")
    return roots, gated, stops


# Follow a pin up through repeaters to the cell or port that sets it, counting inversions
def logic_root(iterm):
    net = iterm.getNet()
    inversions = 0
    for _ in range(1000):
        if net is None:
            return "unconnected", inversions
        source = driver(net)
        if source is None:
            return "port " + ",".join(ports(net)) if net.getBTerms() else f"undriven {net.getName()}", inversions
        inst = source.getInst()
        master = inst.getMaster().getName()
        if not REPEATER.match(master):
            return f"{inst.getName()}/{source.getMTerm().getName()}", inversions
        inversions += master.startswith("sg13g2_inv")
        net = inst.findITerm("A").getNet()
    return "a loop", inversions


# Trace a chain from its scan_out port back to scan_in, as the scan reorder step does
def trace_chain(block, chain):
    bterm = block.findBTerm(f"scan_out[{chain}]")
    if bterm is None:
        return None, f"no port scan_out[{chain}]"
    net = bterm.getNet()
    flops = []
    seen = set()
    while True:
        if net is None:
            return None, f"chain {chain} is broken at an unconnected pin"
        source = driver(net)
        if source is None:
            if f"scan_in[{chain}]" not in ports(net):
                return None, f"chain {chain} is broken at net {net.getName()}"
            return list(reversed(flops)), None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in seen:
            return None, f"chain {chain} meets {inst.getName()} twice"
        seen.add(inst.getName())
        if master.startswith("sg13g2_sdf") and source.getMTerm().getName() == "Q":
            flops.append(inst)
            net = inst.findITerm("SCD").getNet()
        elif REPEATER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None, f"chain {chain} meets {master} {inst.getName()}"


# Sample the rows every few microns, leaving out what macros cover
def row_sites(block, units):
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    points = []
    for row in block.getRows():
        box = row.getBBox()
        xs = np.append(np.arange(box.xMin(), box.xMax(), STEP_UM * units), box.xMax() - 1) / units
        ys = np.full(xs.shape, (box.yMin() + box.yMax()) / 2 / units)
        points.append(np.column_stack([xs, ys]))
    if not points:
        stop(f"{block.getName()} has no rows")
    points = np.concatenate(points)
    covered = np.zeros(len(points), dtype=bool)
    for box in macros:
        covered |= ((points[:, 0] >= box.xMin() / units) & (points[:, 0] <= box.xMax() / units)
                    & (points[:, 1] >= box.yMin() / units) & (points[:, 1] <= box.yMax() / units))
    return points[~covered], len(macros)


# Worst Manhattan distance from a set of sites to the nearest of some cells
def worst_distance(points, cells):
    if len(points) == 0 or len(cells) == 0:
        return None
    targets = np.array(cells)
    nearest = np.empty(len(points))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = np.abs(chunk[:, None, 0] - targets[None, :, 0]) + np.abs(chunk[:, None, 1] - targets[None, :, 1])
        nearest[start:start + 20000] = distance.min(axis=1)
    worst = int(np.argmax(nearest))
    return float(nearest[worst]), float(points[worst, 0]), float(points[worst, 1])


def read_block(path):
    if not path.is_file():
        stop(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    say(f"read {path}: {block.getName()}, {len(block.getInsts())} instances")
    return block


# Break one thing in the database read, to show the checks fail
def break_block(block, level, selftest):
    spares = sorted((inst for inst in block.getInsts() if SPARE_NAME.match(inst.getName())), key=lambda i: i.getName())
    flops = [inst for inst in spares if SPARE_NAME.match(inst.getName()).group(2) == "flop"]
    if not spares:
        stop(f"{level}: self-test has no spare to break")
    if selftest == "unfixed":
        spares[0].setPlacementStatus("PLACED")
        say(f"self-test: {spares[0].getName()} made PLACED")
    elif selftest == "gated":
        gated = None
        for inst in block.getInsts():
            if CLOCK_GATE.match(inst.getMaster().getName()) and inst.findITerm("GCLK").getNet() is not None:
                gated = inst.findITerm("GCLK").getNet()
                break
        if gated is None or not flops:
            stop(f"{level}: self-test finds no clock gate or no spare flop")
        clock = flops[0].findITerm("CLK")
        held = flops[0].isDoNotTouch()
        flops[0].setDoNotTouch(False)
        clock.disconnect()
        clock.connect(gated)
        flops[0].setDoNotTouch(held)
        say(f"self-test: {flops[0].getName()} clocked from gated net {gated.getName()}")
    elif selftest == "scan":
        if not flops:
            stop(f"{level}: self-test finds no spare flop")
        buffer = block.findInst(flops[0].getName().replace("_flop_", "_scan_"))
        if buffer is None:
            stop(f"{level}: self-test finds no scan buffer of {flops[0].getName()}")
        held = buffer.isDoNotTouch()
        buffer.setDoNotTouch(False)
        buffer.findITerm("A").disconnect()
        buffer.setDoNotTouch(held)
        say(f"self-test: {buffer.getName()} taken off the Q of {flops[0].getName()}")
    elif selftest == "revision" and REVISION_BITS[level]:
        pair = {}
        for inst in block.getInsts():
            match = ID_NAME.match(inst.getName())
            if match and match.group(1) == "0":
                pair[match.group(2)] = inst.findITerm(ID_MASTERS[match.group(2)][1])
        used = [iterm for iterm in pair.values() if iterm.getNet() is not None
                and any(load.isInputSignal() for load in iterm.getNet().getITerms())]
        if len(pair) != 2 or len(used) != 1:
            stop(f"{level}: self-test finds no ID pair of bit 0 with one side in use")
        other = pair["low"] if used[0] is pair["high"] else pair["high"]
        if other.getNet() is None:
            other.connect(odb.dbNet_create(block, "selftest_revision_0"))
        load = next(load for load in used[0].getNet().getITerms() if load.isInputSignal())
        load.disconnect()
        load.connect(other.getNet())
        say(f"self-test: {load.getInst().getName()}/{load.getMTerm().getName()} moved to the other ID cell of bit 0")


def check_level(level, path, loads, selftest):
    block = read_block(path)
    units = block.getDbUnitsPerMicron()
    if selftest:
        break_block(block, level, selftest)

    # Sort the spares by group and type
    spares = []
    support = {kind: [] for kind in SUPPORT}
    placed = 0
    groups = defaultdict(Counter)
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        master = inst.getMaster().getName()
        if cell_kind(master) not in ("physical", "macros"):
            placed += 1
        if not inst.getName().startswith("ulf_spare_"):
            continue
        match = SPARE_NAME.match(inst.getName())
        if match is None:
            error(level, f"{inst.getName()} is not a spare name of a known type")
            continue
        group, kind = match.group(1), match.group(2)
        groups[group][kind] += 1
        expected = SUPPORT.get(kind) or KINDS[kind]
        if not fnmatch.fnmatchcase(master, expected):
            error(level, f"{inst.getName()} is {master}, not {expected}")
        (support[kind] if kind in SUPPORT else spares).append((inst, group, kind))
    ties = support["tie"]
    scan_buffers = support["scan"]
    say(f"{level}: {len(spares)} spare cells, {len(ties)} ties and {len(scan_buffers)} scan buffers in "
        f"{len(groups)} groups, {placed} placed cells")

    # Hold every spare fixed and untouchable
    for inst, group, kind in spares + ties + scan_buffers:
        if not inst.isFixed():
            error(level, f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if not inst.isDoNotTouch():
            error(level, f"{inst.getName()} is not dont_touch")

    # Find every type in the level and in each group
    slow_control = sorted(group for group, counts in groups.items() if set(counts) <= {"flop", *SUPPORT})
    for kind in KINDS:
        if not any(counts[kind] for counts in groups.values()):
            error(level, f"no spare {kind}")
    for group, counts in sorted(groups.items()):
        missing = [kind for kind in (["flop"] if group in slow_control else KINDS) if not counts[kind]]
        if missing or not counts["tie"]:
            error(level, f"group {group} has no {' '.join(missing + ([] if counts['tie'] else ['tie']))}")
    if len(slow_control) != SLOW_CONTROL_GROUPS[level]:
        error(level, f"{len(slow_control)} slow-control groups ({' '.join(slow_control)}), "
              f"not {SLOW_CONTROL_GROUPS[level]}")

    # Tie every input of the gates to the group's own ties
    for inst, group, kind in spares:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            if kind == "flop" and pin in ("CLK", "RESET_B", "SCE", "SCD"):
                continue
            source = driver(iterm.getNet())
            tie = SPARE_NAME.match(source.getInst().getName()) if source is not None else None
            if tie is None or tie.group(2) != "tie" or tie.group(1) != group:
                error(level, f"{inst.getName()}/{pin} is on {iterm.getNet().getName() if iterm.getNet() else 'no net'}, "
                      f"driven by {describe(source)}, not a tie of group {group}")

    # Trace the chains
    position = {}
    for chain in range(CHAINS):
        flops, problem = trace_chain(block, chain)
        if problem:
            error(level, problem)
            continue
        for index, inst in enumerate(flops):
            position[inst.getName()] = (chain, index + 1, len(flops))
        say(f"{level}: chain {chain} holds {len(flops)} flops")

    # Take each clock domain's reset from the other flops of its clock
    domain_resets = defaultdict(Counter)
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_sdfrbp") or inst.getName().startswith("ulf_spare_"):
            continue
        roots, gated, stops = clock_roots(inst.findITerm("CLK"))
        root, inversions = logic_root(inst.findITerm("RESET_B"))
        reset_driver = block.findInst(root.split("/")[0]) if "/" in root else None
        if reset_driver is not None and reset_driver.getMaster().getName().startswith("sg13g2_tie"):
            continue
        domain = "clk_sc" if "clk_sc" in roots else "clk_word" if roots == {"clk_word"} else None
        if domain:
            domain_resets[domain][(root, inversions % 2)] += 1
    expected_reset = {domain: counts.most_common(1)[0][0] for domain, counts in domain_resets.items()}
    for domain, (root, parity) in sorted(expected_reset.items()):
        say(f"{level}: flops on {domain} are mostly reset from {root}{' inverted' if parity else ''}")

    # Check each spare flop's clock, reset, scan enable and chain
    flop_rows = []
    for inst, group, kind in spares:
        if kind != "flop":
            continue
        name = inst.getName()
        domain = "clk_sc" if group in slow_control else "clk_word"
        clock = inst.findITerm("CLK")
        roots, gated, stops = clock_roots(clock)
        if gated:
            error(level, f"{name} is clocked through clock gate {gated[0]}")
        if stops:
            error(level, f"{name} clock stops at {stops[0]}")
        if domain not in roots or (domain == "clk_word" and roots != {"clk_word"}):
            error(level, f"{name} clock reaches {' '.join(sorted(roots)) or 'no port'}, not {domain}")
        reset = inst.findITerm("RESET_B")
        root, inversions = logic_root(reset)
        if (root, inversions % 2) != expected_reset.get(domain):
            error(level, f"{name} reset comes from {root}, not the reset of the other {domain} flops")
        enable_root, enable_inversions = logic_root(inst.findITerm("SCE"))
        on_enable = enable_root == "port scan_en" and enable_inversions % 2 == 0
        if not on_enable:
            error(level, f"{name} SCE comes from {enable_root}, not scan_en")
        if name not in position:
            error(level, f"{name} is on no scan chain")
        buffer = block.findInst(name.replace("_flop_", "_scan_"))
        source, inversions = logic_root(buffer.findITerm("A")) if buffer is not None else ("none", 0)
        if source != f"{name}/Q" or inversions % 2:
            error(level, f"{name} has no scan buffer on its Q")
        elif buffer.findITerm("X").getNet() is None or not any(
                load.isInputSignal() for load in buffer.findITerm("X").getNet().getITerms()) \
                and not buffer.findITerm("X").getNet().getBTerms():
            error(level, f"{name}'s scan buffer {buffer.getName()} drives nothing")
        chain, index, length = position.get(name, (None, None, None))
        x, y = centre(inst, units)
        flop_rows.append({
            "level": level, "flop": name, "x_um": round(x, 2), "y_um": round(y, 2),
            "clock_net": clock.getNet().getName() if clock.getNet() else "none",
            "clock_driver": describe(driver(clock.getNet()), clock.getNet()), "clock_root": " ".join(sorted(roots)),
            "chain": "" if chain is None else chain, "position": "" if chain is None else f"{index} of {length}",
            "reset_net": reset.getNet().getName() if reset.getNet() else "none",
            "reset_driver": describe(driver(reset.getNet()), reset.getNet()), "reset_root": root,
            "scan_enable": "yes" if on_enable else "no",
            "scan_buffer": buffer.getMaster().getName() if buffer is not None else "none",
        })
    say(f"{level}: {len(flop_rows)} spare flops traced")

    # Measure the reach of each type over the row sites
    points, macros = row_sites(block, units)
    partitions = [inst.getBBox().yMax() / units for inst in block.getInsts() if inst.getMaster().getName() == "ulf_group"]
    band_floor = max(partitions) if partitions else None
    band = points[points[:, 1] >= band_floor] if band_floor is not None else None
    say(f"{level}: {len(points)} row sites every {STEP_UM} um outside {macros} macros"
        + (f", {len(band)} of them above y = {band_floor} um" if band is not None else ""))
    type_rows = []
    for kind, master in KINDS.items():
        cells = [centre(inst, units) for inst, group, spare_kind in spares if spare_kind == kind]
        used = sum(1 for inst, group, spare_kind in spares if spare_kind == kind and kind != "flop" and in_use(inst))
        reach = worst_distance(points, cells)
        upper = worst_distance(band, cells) if band is not None else None
        type_rows.append({
            "level": level, "type": kind, "cell": master, "drive": master.rsplit("_", 1)[1],
            "max_load_pf": loads[master], "count": len(cells), "used": used,
            "worst_um": "" if reach is None else round(reach[0], 1),
            "worst_at": "" if reach is None else f"({reach[1]:.1f}, {reach[2]:.1f})",
            "band_worst_um": "" if upper is None else round(upper[0], 1),
            "band_worst_at": "" if upper is None else f"({upper[1]:.1f}, {upper[2]:.1f})",
        })
        say(f"{level}: {kind} {len(cells)} x {master}, {used} in use, worst site "
            + ("none" if reach is None else f"{reach[0]:.1f} um at ({reach[1]:.1f}, {reach[2]:.1f})")
            + ("" if upper is None else f", above the partitions {upper[0]:.1f} um at ({upper[1]:.1f}, {upper[2]:.1f})"))

    count_row = {"level": level, "spares": len(spares), "ties": len(ties), "scan_buffers": len(scan_buffers),
                 "placed": placed,
                 "share": 100.0 * (len(spares) + len(ties) + len(scan_buffers)) / placed if placed else 0.0}
    id_rows, revision = check_revision(block, level)
    return {"types": type_rows, "counts": count_row, "flops": flop_rows, "ids": id_rows, "revision": revision,
            "band_floor": band_floor, "path": path}


# Find a gate spare that a change has taken into use
def in_use(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            if any(load.isInputSignal() for load in net.getITerms()) or net.getBTerms():
                return True
    return False


# Read the revision from its tie pairs
def check_revision(block, level):
    bits = defaultdict(dict)
    for inst in block.getInsts():
        match = ID_NAME.match(inst.getName())
        if match:
            bits[int(match.group(1))][match.group(2)] = inst
    rows = []
    revision = 0
    if REVISION_BITS[level] == 0:
        return rows, None
    if sorted(bits) != list(range(REVISION_BITS[level])):
        error(level, f"ID cells of bits {sorted(bits)}, not 0 to {REVISION_BITS[level] - 1}")
    for bit in range(REVISION_BITS[level]):
        pair = bits.get(bit, {})
        driving = []
        for side, (master, pin) in ID_MASTERS.items():
            inst = pair.get(side)
            if inst is None:
                error(level, f"no ID cell u_{side} of bit {bit}")
                continue
            if inst.getMaster().getName() != master:
                error(level, f"{inst.getName()} is {inst.getMaster().getName()}, not {master}")
            if not inst.isFixed():
                error(level, f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            if not inst.isDoNotTouch():
                error(level, f"{inst.getName()} is not dont_touch")
            net = inst.findITerm(pin).getNet()
            loads = 0 if net is None else sum(1 for i in net.getITerms() if i.isInputSignal()) + len(net.getBTerms())
            if loads:
                driving.append((side, net.getName(), loads))
        if len(driving) != 1:
            error(level, f"bit {bit} has {len(driving)} ID cells driving loads, not one")
            value = None
            revision = None
        else:
            value = 1 if driving[0][0] == "high" else 0
            revision = None if revision is None else revision | value << bit
        rows.append({"bit": bit, "net": " ".join(d[1] for d in driving) or "none",
                     "loads": " ".join(str(d[2]) for d in driving) or "0",
                     "driver": " ".join(f"u_{d[0]}" for d in driving) or "none",
                     "value": "" if value is None else value})
        say(f"{level}: revision bit {bit} = {'unknown' if value is None else value}"
            + (f", from u_{driving[0][0]} on {driving[0][1]} with {driving[0][2]} loads" if len(driving) == 1 else ""))
    say(f"{level}: revision " + ("unknown" if revision is None else f"{revision} (0x{revision:x})"))
    return rows, revision


def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) if cells else len(headers[i])
              for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_report(path, results):
    text = ["Spare cells", "===========", ""]
    text.append("Figures from " + ", ".join(f"``{result['path']}``" for result in results) + ".")
    text.append(f"The reach is the largest Manhattan distance from a row site (sampled every {STEP_UM:g} um, outside "
                "macros) to the centre of the nearest spare of the type. The maximum load is that of the output pin "
                "in the slow Liberty. Placed cells are counted as in the cell counts, without fill, decap, diodes, "
                "taps and macros, and the share counts the spares with their ties and the flops' scan buffers. "
                "A flop's position counts from scan_in, and its clock port is where the clock pin leads up through "
                "the tree.")
    for result in results:
        if result["band_floor"] is not None:
            text[-1] += (f" At {result['counts']['level']} the reach is also given over the rows above "
                         f"y = {result['band_floor']:g} um, the top edge of the partitions, where the level's own logic lies.")
    text.append("")
    text += ["Types", "-----", ""]
    rows = []
    for result in results:
        for row in result["types"]:
            rows.append([row["level"], row["type"], row["cell"], row["drive"], row["max_load_pf"], row["count"],
                         row["used"],
                         row["worst_um"], row["worst_at"], row["band_worst_um"], row["band_worst_at"]])
    text.append(rst_table(["Level", "Type", "Cell", "Drive", "Max. load (pF)", "Count", "In use", "Reach (um)",
                           "Worst site (um)", "Reach above partitions (um)", "Worst site (um)"],
                          rows))
    text += ["Counts", "------", ""]
    text.append(rst_table(["Level", "Spare cells", "Spare ties", "Scan buffers", "Placed cells", "Share (%)"],
                          [[r["counts"]["level"], r["counts"]["spares"], r["counts"]["ties"],
                            r["counts"]["scan_buffers"], r["counts"]["placed"], f"{r['counts']['share']:.2f}"]
                           for r in results]))
    text += ["Spare flops", "-----------", ""]
    text.append(rst_table(["Level", "Flop", "Location (um)", "Clock net", "Clock driver", "Clock port", "Chain",
                           "Position", "Reset net", "Reset driver", "SCE on scan_en", "Scan buffer"],
                          [[f["level"], f["flop"], f"({f['x_um']}, {f['y_um']})", f["clock_net"], f["clock_driver"],
                            f["clock_root"], f["chain"], f["position"], f["reset_net"], f["reset_driver"],
                            f["scan_enable"], f["scan_buffer"]] for r in results for f in r["flops"]]))
    for result in results:
        if not result["ids"]:
            continue
        text += ["Revision", "--------", ""]
        text.append(rst_table(["Bit", "Net", "Loads", "Driving cell", "Value"],
                              [[i["bit"], i["net"], i["loads"], i["driver"], i["value"]] for i in result["ids"]]))
        revision = result["revision"]
        text.append(f"The ID cells of {result['counts']['level']} give revision "
                    + ("unknown" if revision is None else f"{revision} (0x{revision:x})") + ".\n")
    text += ["Checks", "------", ""]
    text += [f"- {failure}" for failure in failures] or ["Every check passed."]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")
    say(f"wrote {path}")


def write_csv(path, results):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "type", "cell", "drive", "max_load_pf", "count", "used", "reach_um", "worst_site",
                         "band_reach_um", "band_worst_site", "spare_cells", "spare_ties", "scan_buffers",
                         "placed_cells", "share_percent"])
        for result in results:
            counts = result["counts"]
            for row in result["types"]:
                writer.writerow([row["level"], row["type"], row["cell"], row["drive"], row["max_load_pf"],
                                 row["count"], row["used"], row["worst_um"], row["worst_at"], row["band_worst_um"],
                                 row["band_worst_at"], counts["spares"], counts["ties"], counts["scan_buffers"],
                                 counts["placed"],
                                 f"{counts['share']:.2f}"])
    flops = path.with_name(path.stem + "_flops.csv")
    with flops.open("w", newline="") as handle:
        rows = [flop for result in results for flop in result["flops"]]
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["level"])
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {path} and {flops}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=Path, default=ROOT / "build/flow")
    parser.add_argument("--stage", default="eco/6_final",
                        help="database under results/ihp-sg13g2/LEVEL, as in base/3_3_place_gp")
    parser.add_argument("--level", choices=LEVELS, action="append", help="one level only (default both)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--selftest-bad", choices=["unfixed", "gated", "revision", "scan"],
                        help="break the database read in memory: un-fix one spare, clock one spare flop from a gated "
                             "net, give revision bit 0 a load on each of its ID cells, or take one spare flop's scan "
                             "buffer off its Q")
    args = parser.parse_args()

    loads = liberty_loads(PLATFORM / LIBERTY)
    results = []
    for level in args.level or LEVELS:
        path = args.flow / level / "results/ihp-sg13g2" / level / f"{args.stage}.odb"
        results.append(check_level(level, path, loads, args.selftest_bad))
    write_report(args.out, results)
    if args.csv:
        write_csv(args.csv, results)
    if failures:
        stop(f"{len(failures)} problems, the first {failures[0]}")
    say(f"PASS {' '.join(r['counts']['level'] for r in results)} at {args.stage}")


if __name__ == "__main__":
    main()
