# Cell accounting by stage and source

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_counts import INSTANCES, LEVELS, kind  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
MODES = ("func", "shift", "mbist")
UNCLASSIFIED_ALLOWED = 0

# Stage, file under results/ihp-sg13g2/LEVEL, the steps that add cells there, and the constraints of its hold repair
# The first ECO round's routed database is overwritten by the second round, so its cells come from the state file that
# the second round saves before it changes anything
STAGES = [
    ("1_synth", "base/1_synth.odb", "synthesis", ""),
    ("2_1_floorplan", "base/2_1_floorplan.odb", "tie fan-out, synthesis buffers removed, scan flops", ""),
    ("2_floorplan", "base/2_floorplan.odb", "rows and power grid", ""),
    ("3_1_place_gp_skip_io", "base/3_1_place_gp_skip_io.odb", "spare cells, scan stitching", ""),
    ("3_3_place_gp", "base/3_3_place_gp.odb", "port buffers, timing-driven global placement", ""),
    ("3_4_place_resized", "base/3_4_place_resized.odb", "repair_design", ""),
    ("3_5_place_dp", "base/3_5_place_dp.odb", "detailed placement", ""),
    ("4_1_cts", "base/4_1_cts.odb", "SRAM pin buffers, clock tree, repair after the tree", "flow"),
    ("5_1_grt", "base/5_1_grt.odb", "repair at global route, diodes", "flow"),
    ("5_2_route", "base/5_2_route.odb", "diodes at detailed route", ""),
    ("5_3_fillcell", "base/5_3_fillcell.odb", "fill", ""),
    ("6_final", "base/6_final.odb", "routed layout before the ECO", ""),
    ("eco_6_0_func", "eco/6_0_func.odb", "ECO 1: design, setup and hold repair", "func"),
    ("eco_6_0_shift", "eco/6_0_shift.odb", "ECO 1: hold repair", "shift"),
    ("eco_6_0_mbist", "eco/6_0_mbist.odb", "ECO 1: hold repair", "mbist"),
    ("eco_route_1", "eco/cells_before_round_2.txt", "ECO 1: routing, diodes, fill", ""),
    ("eco_6_0_2_func", "eco/6_0_2_func.odb", "ECO 2: hold repair", "func"),
    ("eco_6_0_2_shift", "eco/6_0_2_shift.odb", "ECO 2: hold repair", "shift"),
    ("eco_6_0_2_mbist", "eco/6_0_2_mbist.odb", "ECO 2: hold repair", "mbist"),
    ("eco_6_final", "eco/6_final.odb", "ECO 2: routing, diodes, fill", ""),
]

# Source of a cell added after synthesis: group, source, instance name, master
RULES = [
    ("spares", "spare cell", r"ulf_spare_\d+_(?!tie_|scan_)", r"sg13g2_"),
    ("spares", "spare flop's scan buffer", r"ulf_spare_\d+_scan_", r"sg13g2_buf_\d+$"),
    ("spares", "spare tie", r"ulf_spare_\d+_tie_", r"sg13g2_tielo$"),
    ("tie cells", "tie fan-out", r"", r"sg13g2_tie(hi|lo)$"),
    ("port buffers", "input", r"input\d+$", r"sg13g2_buf_"),
    ("port buffers", "output", r"output\d+$", r"sg13g2_buf_"),
    ("repair_design", "place (in global placement)", r"place\d+$", r"sg13g2_buf_"),
    ("repair_design", "wire", r"wire\d+$", r"sg13g2_buf_"),
    ("repair_design", "load_slew", r"load_slew\d+$", r"sg13g2_buf_"),
    ("repair_design", "max_cap", r"max_cap\d+$", r"sg13g2_buf_"),
    ("repair_design", "max_length", r"max_length\d+$", r"sg13g2_buf_"),
    ("repair_design", "fanout", r"fanout\d+$", r"sg13g2_buf_"),
    ("setup repair", "rebuffer", r"rebuffer\d+$", r"sg13g2_(buf|inv)_"),
    ("setup repair", "split", r"split\d+$", r"sg13g2_(buf|inv)_"),
    ("setup repair", "clone", r"clone\d+$", r"sg13g2_"),
    ("hold repair", "hold", r"hold\d+$", r"sg13g2_(buf|dlygate)"),
    ("SRAM pin buffers", "sram_pin_buffer", r"sram_pin_buffer_\d+$", r"sg13g2_buf_"),
    ("clock tree", "CTS leaf buffer", r"clkbuf_leaf_", r"sg13g2_buf_"),
    ("clock tree", "CTS register tree root", r"clkbuf_regs_", r"sg13g2_buf_"),
    ("clock tree", "CTS tree buffer", r"clkbuf_", r"sg13g2_buf_"),
    ("clock tree", "CTS delay buffer", r"delaybuf_", r"sg13g2_buf_"),
    ("clock tree", "CTS dummy load", r"clkload\d+$", r"sg13g2_(buf|inv)_"),
    ("clock tree", "SRAM clock branch", r"(sram_clock_buffer_\d+|clock_sram_branch_\d+)$", r"sg13g2_buf_"),
    ("clock tree", "clock fan-out split", r"clock_split_\d+_buffer$", r"sg13g2_buf_"),
    ("clock tree", "clock pin buffer", r"clock_word_pin_buffer$", r"sg13g2_buf_"),
    ("clock tree", "trunk", r"clock_(trunk_\d+|spine_root|spine_centre)$", r"sg13g2_buf_"),
    ("clock tree", "balance delay cell", r"clock_\w+_delay_\d+$", r"sg13g2_(buf|dlygate)"),
    ("clock tree", "tap", r"clock_(sram_registers_\d+|register_tap_\d+_(north|south)|partition_tap_\d+|test_mux_tap)$",
     r"sg13g2_buf_"),
    ("clock tree", "ECO delay cell", r"eco_clock_delay\d+$", r"sg13g2_(buf|dlygate)"),
    ("clock tree", "ECO slew buffer", r"eco_clock_slew\d+$", r"sg13g2_buf_"),
    ("port buffers", "ECO partition pin buffer", r"eco_pin_slew\d+$", r"sg13g2_buf_"),
    ("antenna diodes", "partition pins and the gates they drive", r"partition_diode_\d+$", r"sg13g2_antennanp$"),
    ("antenna diodes", "SRAM inputs", r"sram_diode_\d+$", r"sg13g2_antennanp$"),
    ("antenna diodes", "repair_antennas", r"ANTENNA_\d+$", r"sg13g2_antennanp$"),
    ("fill", "fill", r"", r"sg13g2_fill_"),
    ("decap", "decap", r"", r"sg13g2_decap_"),
    ("tap", "tap", r"", r"sg13g2_tap"),
]
GROUPS = ["synthesis", "tie cells", "spares", "port buffers", "repair_design", "setup repair", "SRAM pin buffers",
          "clock tree", "hold repair", "antenna diodes", "fill", "decap", "tap", "macros", "unclassified"]
NOT_COUNTED = {"antenna diodes", "fill", "decap", "tap", "macros"}


def say(message):
    print(f"cell_account: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def synthesis_source(master):
    if master.startswith("RM_IHPSG13_") or master == "ulf_group":
        return ("macros", "macro")
    if master.startswith("sg13g2_slgcp"):
        return ("synthesis", "clock gate")
    names = {"flops": "flip-flop", "ties": "tie", "logic": "logic"}
    function = kind(master)
    if function == "buffers":
        return ("synthesis", "inverter" if master.startswith("sg13g2_inv") else "buffer")
    return ("synthesis", names.get(function, function))


def source_of(name, master, synthesized, rules):
    if synthesized or master.startswith("RM_IHPSG13_") or master == "ulf_group":
        return synthesis_source(master)
    for group, source, name_pattern, master_pattern in rules:
        if re.match(master_pattern, master) and re.match(name_pattern, name):
            if group == "clock tree":
                cell = re.match(r"sg13g2_(buf|inv|dlygate)", master).group(1)
                source += {"buf": ", buffer", "inv": ", inverter", "dlygate": ", delay cell"}[cell]
            return (group, source)
    return ("unclassified", re.sub(r"\d+", "N", name.split("/")[-1])[:32] + f" ({master})")


# Read each instance's master from a database or from an ECO state file
def read_cells(path):
    if path.suffix == ".txt":
        cells = {}
        for line in path.read_text().splitlines():
            found = re.match(r"^(\{[^}]*\}|\S+) \{(\S+) ", line)
            if not found:
                fail(f"unparsed line in {path}: {line[:80]}")
            cells[found.group(1).strip("{}")] = found.group(2)
        return None, None, cells
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block, {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}


def is_register(master):
    return master.getType() == "BLOCK" or re.match(r"sg13g2_(s?df|dl[lh]|slgcp)", master.getName())


def is_transparent(master):
    return not is_register(master) and not re.match(r"sg13g2_(tie|antenna|fill|decap)", master.getName())


# Endpoint pins that a net reaches forward through buffers and logic
def endpoints(net):
    found = set()
    seen = {net.getId()}
    stack = [net]
    while stack:
        current = stack.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.add("output port")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName() == "ulf_group":
                found.add("partition pin")
            elif is_register(master):
                found.add("scan data" if pin == "SCD" else f"register {pin}")
            elif is_transparent(master):
                for output in iterm.getInst().getITerms():
                    following = output.getNet() if output.isOutputSignal() else None
                    if following is not None and following.getId() not in seen:
                        seen.add(following.getId())
                        stack.append(following)
        if len(seen) > 50000:
            fail(f"fan-out of {net.getName()} passes 50000 nets")
    return found


# Start points that drive a net, backward through buffers and logic, leaving out ports held constant in every mode
def start_points(net, constant_ports):
    found = set()
    seen = {net.getId()}
    stack = [net]
    while stack:
        current = stack.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "INPUT" and bterm.getName() not in constant_ports:
                found.add("input port")
        for iterm in current.getITerms():
            if not iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.getName() == "ulf_group":
                found.add("partition output")
            elif is_register(master):
                found.add("register")
            elif is_transparent(master):
                for source in iterm.getInst().getITerms():
                    previous = source.getNet() if source.isInputSignal() else None
                    if previous is not None and previous.getId() not in seen:
                        seen.add(previous.getId())
                        stack.append(previous)
        if len(seen) > 50000:
            fail(f"fan-in of {net.getName()} passes 50000 nets")
    return found


# Class of the path that a hold buffer delays, from its endpoints and its start points
def hold_class(inst, level, constant_ports):
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if len(inputs) != 1 or len(outputs) != 1:
        fail(f"hold buffer {inst.getName()} has {len(inputs)} input and {len(outputs)} output nets")
    ends = endpoints(outputs[0])
    starts = start_points(inputs[0], constant_ports)
    if not ends or not starts:
        fail(f"hold buffer {inst.getName()} has endpoints {sorted(ends)} and start points {sorted(starts)}")
    if "partition pin" in ends:
        return "partition input pin"
    if ends == {"scan data"}:
        return "scan data input"
    if "output port" in ends or "input port" in starts:
        return "partition port" if level == "ulf_group" else "die port"
    if "partition output" in starts:
        return "partition output pin"
    if "scan data" in ends:
        return "scan and register data"
    return "register to register"


def constant_ports(level):
    ports = None
    for mode in MODES:
        path = ROOT / "constraints" / f"{level}_{mode}.sdc"
        if not path.is_file():
            fail(f"no constraints {path}")
        held = set(re.findall(r"set_case_analysis\s+[01]\s+\[get_ports\s+\{?(\w+)\}?\]", path.read_text()))
        ports = held if ports is None else ports & held
    return ports


def cluster_size(flow, level):
    log = flow / level / "logs/ihp-sg13g2" / level / "base/4_1_cts.log"
    if not log.is_file():
        fail(f"no clock tree log {log}")
    found = re.search(r"^clock_tree_synthesis .*-sink_clustering_size (\d+)", log.read_text(), re.M)
    if not found:
        fail(f"no -sink_clustering_size in the clock_tree_synthesis command of {log}")
    config = re.search(r"^export CTS_CLUSTER_SIZE\s*=\s*(\d+)", (ROOT / "flow" / level / "config.mk").read_text(), re.M)
    return int(found.group(1)), int(config.group(1)) if config else None


# Tie cells of the final database: loads of each, and the pins that they hold by bus
def tie_report(block):
    loads = Counter()
    pins = Counter()
    holding_sram = 0
    for inst in block.getInsts():
        if not re.match(r"sg13g2_tie(hi|lo)$", inst.getMaster().getName()):
            continue
        net = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        held = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        ports = [] if net is None else net.getBTerms()
        loads[len(held) + len(ports)] += 1
        holding_sram += any(iterm.getInst().getMaster().getName().startswith("RM_IHPSG13_") for iterm in held)
        for iterm in held:
            master = iterm.getInst().getMaster().getName()
            family = "SRAM" if master.startswith("RM_IHPSG13_") else re.sub(r"_\d+$", "", master)
            bus = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
            pins[f"{family} {bus}"] += 1
        pins["output port"] += len(ports)
    return loads, pins, holding_sram


# Drivers of the scan data pins, which show whether any multiplexer stands ahead of a scan flop
def scan_drivers(block):
    drivers = Counter()
    for inst in block.getInsts():
        scan_data = inst.findITerm("SCD") if inst.getMaster().getName().startswith("sg13g2_sdf") else None
        if scan_data is None:
            continue
        net = scan_data.getNet()
        driver = None if net is None else net.getFirstOutput()
        if driver is not None:
            drivers[re.sub(r"_\d+$", "", driver.getInst().getMaster().getName())] += 1
        elif net is not None and net.getBTerms():
            drivers["input port"] += 1
        else:
            drivers["nothing"] += 1
    return drivers


# Flip-flops whose clock passes a clock gate on its way from the root, through buffers and inverters
def gated_flops(block):
    gated = 0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        clock = inst.findITerm("CLK") if master.isSequential() and not master.isBlock() else None
        if clock is None or master.getName().startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            continue
        flops += 1
        net = clock.getNet()
        for _ in range(100):
            driver = None if net is None else net.getFirstOutput()
            if driver is None:
                break
            name = driver.getInst().getMaster().getName()
            if name.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                gated += 1
                break
            source = driver.getInst().findITerm("A")
            if source is None:
                break
            net = source.getNet()
    return gated, flops


def account(flow, level, missing_stage, drop_rule):
    results = flow / level / "results/ihp-sg13g2" / level
    paths = [(stage, results / file, mode) for stage, file, _, mode in STAGES]
    if missing_stage:
        paths = [(s, p.with_name(p.stem + "_missing" + p.suffix) if s == missing_stage else p, m) for s, p, m in paths]
    for stage, path, mode in paths:
        if not path.is_file():
            fail(f"{level}: no database for stage {stage}: {path}")
    held = constant_ports(level)
    say(f"{level}: ports held constant in every mode, left out of hold start points: {', '.join(sorted(held)) or 'none'}")

    rules = [rule for rule in RULES if rule[0] != drop_rule]
    owner = {}
    previous = {}
    result = {"rows": [], "holds": Counter()}
    for stage, path, mode in paths:
        db, block, cells = read_cells(path)
        if not any(master.startswith("sg13g2_") for master in cells.values()):
            fail(f"{level}: no standard cells in {path}")
        added = Counter()
        removed = Counter()
        resized = Counter()
        new_holds = []
        for name, master in cells.items():
            if name not in previous:
                owner[name] = source_of(name, master, stage == "1_synth", rules)
                added[owner[name]] += 1
                if owner[name] == ("hold repair", "hold"):
                    new_holds.append(name)
            elif previous[name] != master:
                resized[owner[name]] += 1
        for name in previous:
            if name not in cells:
                removed[owner[name]] += 1
        unknown = sorted(source for group, source in added if group == "unclassified")
        if sum(added[("unclassified", source)] for source in unknown) > UNCLASSIFIED_ALLOWED:
            fail(f"{level} {stage}: cells of no known source: "
                 + ", ".join(f"{added[('unclassified', source)]} {source}" for source in unknown))

        # Classify the new hold buffers on this stage's connections
        if new_holds and block is None:
            fail(f"{level} {stage}: {len(new_holds)} hold buffers in a state file, which has no connections")
        for name in new_holds:
            result["holds"][(stage, mode, hold_class(block.findInst(name), level, held))] += 1

        say(f"{level} {stage}: {len(cells)} instances, {sum(added.values())} added, {sum(removed.values())} removed, "
            f"{sum(resized.values())} resized, {len(new_holds)} hold buffers ({path.name})")
        for source in sorted(set(added) | set(removed) | set(resized), key=order):
            result["rows"].append((stage, source, added[source], removed[source], resized[source]))
        if stage == "1_synth":
            result["synthesis"] = Counter(kind(master) for master in cells.values())
        if stage == STAGES[-1][0]:
            result["ties"] = tie_report(block)
            result["scan"] = scan_drivers(block)
            result["gated"] = gated_flops(block)
        if db is not None:
            db.destroy(db)
        previous = cells

    result["final"] = Counter(owner[name] for name in previous)
    result["functions"] = Counter(kind(master) for master in previous.values())
    result["clusters"] = cluster_size(flow, level)
    return result


def order(source):
    return (GROUPS.index(source[0]), source[1])


def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def number(value):
    return f"{value:,}" if value else ""


def report_level(level, result, records):
    text = []
    title = f"{level}, counted {INSTANCES[level]} time{'s' if INSTANCES[level] > 1 else ''} in the whole design"
    text += [title, "-" * len(title), ""]
    rows = result["rows"]
    final = result["final"]

    # Final cells by source
    text.append("Cells of the final database by source, with the totals that the stages added, removed and resized. "
                "Counted marks the cells of the cell figure.\n")
    table = []
    for source in sorted(set(final) | {row[1] for row in rows}, key=order):
        added, removed, resized = (sum(row[i] for row in rows if row[1] == source) for i in (2, 3, 4))
        if added - removed != final[source]:
            fail(f"{level} {source}: {added} added less {removed} removed is not the final {final[source]}")
        counted = "no" if source[0] in NOT_COUNTED else "yes"
        table.append([source[0], source[1], counted, number(added), number(removed), number(resized), f"{final[source]:,}"])
        records.append(("sources", level, "final", source[0], source[1], "cells", final[source]))
    text.append(rst_table(["Group", "Source", "Counted", "Added", "Removed", "Resized", "Final"], table))

    # Changes by stage
    text.append("Cells that each stage adds, removes and resizes.\n")
    table = []
    for stage, source, added, removed, resized in rows:
        table.append([stage, source[0], source[1], number(added), number(removed), number(resized)])
        for measure, value in (("added", added), ("removed", removed), ("resized", resized)):
            if value:
                records.append(("stages", level, stage, source[0], source[1], measure, value))
    text.append(rst_table(["Stage", "Group", "Source", "Added", "Removed", "Resized"], table))

    # Hold buffers by stage, constraints and path
    holds = result["holds"]
    if level == "ulf_group":
        classes = ["scan data input", "scan and register data", "partition port", "register to register"]
    else:
        classes = ["scan data input", "scan and register data", "partition input pin", "partition output pin",
                   "die port", "register to register"]
    extra = {key[2] for key in holds} - set(classes)
    if extra:
        fail(f"{level}: hold classes {sorted(extra)} have no column")
    text.append("Hold buffers by the stage and constraints that added them and by the path that they delay. A buffer's "
                "endpoints are found forward from its output through buffers and logic to register, macro and partition "
                "pins and output ports, and its start points backward from its input to registers, macros, partitions "
                "and input ports, leaving out the ports that every mode holds constant. The first of these rules "
                "that fits gives the class: an endpoint on a partition pin, only scan data endpoints (SCD), an "
                "input port or output port at either end, a partition output at the start, scan data among other "
                "endpoints, and else register to register, which includes the crossings between the clocks.\n")
    table = []
    for stage, _, _, mode in STAGES:
        counts = [holds[(stage, mode, name)] for name in classes]
        if sum(counts):
            table.append([stage, mode] + [number(count) for count in counts] + [f"{sum(counts):,}"])
        for name, count in zip(classes, counts):
            if count:
                records.append(("hold", level, stage, mode, name, "cells", count))
    sums = [sum(count for key, count in holds.items() if key[2] == name) for name in classes]
    table.append(["all", ""] + [f"{count:,}" for count in sums] + [f"{sum(sums):,}"])
    text.append(rst_table(["Stage", "Constraints"] + [name.capitalize() for name in classes] + ["Total"], table))

    # Tie cells
    loads, pins, holding_sram = result["ties"]
    sram_pins = sum(count for pin, count in pins.items() if pin.startswith("SRAM "))
    text.append(f"The final database holds {sum(loads.values()):,} tie cells. {holding_sram:,} of them hold "
                f"{sram_pins:,} SRAM pins.\n")
    text.append(rst_table(["Loads of a tie cell", "Tie cells"], [[count, f"{ties:,}"] for count, ties in sorted(loads.items())]))
    text.append(rst_table(["Pins held by tie cells", "Pins"], [[pin, f"{count:,}"] for pin, count in pins.most_common() if count]))
    for count, ties in sorted(loads.items()):
        records.append(("ties", level, "final", "tie cells", f"{count} loads", "cells", ties))
    records.append(("ties", level, "final", "tie cells", "holding SRAM pins", "cells", holding_sram))
    for pin, count in pins.items():
        records.append(("ties", level, "final", "pins held", pin, "pins", count))

    # Scan multiplexing and clock tree
    drivers = ", ".join(f"{master} {count:,}" for master, count in result["scan"].most_common())
    text.append(f"The scan flops carry the scan multiplexer. Their scan data pins are driven by {drivers}.\n")
    for master, count in result["scan"].items():
        records.append(("scan", level, "final", "scan data drivers", master, "pins", count))
    built, configured = result["clusters"]
    clock_cells = sum(count for source, count in final.items() if source[0] == "clock tree")
    gates = final[("synthesis", "clock gate")]
    text.append(f"The clock tree holds {clock_cells:,} cells besides {gates:,} clock gates. The tree builder ran with a "
                f"sink cluster size of {built}, and CTS_CLUSTER_SIZE in the level's config.mk is {configured}.\n")
    records.append(("clock", level, "4_1_cts", "clock tree", "sink cluster size", "cells", built))
    gated, flops = result["gated"]
    if flops == 0:
        fail(f"{level}: no flip-flops in the final database")
    text.append(f"{gated:,} of the {flops:,} flip-flops ({100.0 * gated / flops:.1f}%) are clocked through a clock "
                f"gate.\n")
    records.append(("clock", level, "final", "flip-flops", "behind a clock gate", "cells", gated))
    records.append(("clock", level, "final", "flip-flops", "all", "cells", flops))

    # Totals in the definitions of scripts/cell_counts.py
    synthesis = result["synthesis"]
    functions = result["functions"]
    diodes = sum(count for source, count in final.items() if source[0] == "antenna diodes")
    names = ("logic", "flops", "buffers", "ties")
    table = [[name, f"{synthesis[name]:,}", f"{functions[name]:,}"] for name in names]
    cells = {"synthesis": sum(synthesis[name] for name in names), "final": sum(functions[name] for name in names)}
    table += [["cells", f"{cells['synthesis']:,}", f"{cells['final']:,}"],
              ["antenna diodes", "", f"{diodes:,}"],
              ["cells and antenna diodes", "", f"{cells['final'] + diodes:,}"],
              ["fill, decap and tap", "", f"{functions['physical'] - diodes:,}"],
              ["macros", f"{synthesis['macros']:,}", f"{functions['macros']:,}"]]
    text.append(rst_table(["Kind", "1_synth", "Final"], table))
    for row in table:
        for stage, value in zip(("1_synth", "final"), row[1:]):
            if value:
                records.append(("totals", level, stage, "cells", row[0], "cells", int(value.replace(",", ""))))
    say(f"{level}: {cells['synthesis']} cells at synthesis, {cells['final']} placed, {diodes} antenna diodes, "
        f"{sum(holds.values())} hold buffers, {sum(loads.values())} tie cells")
    return text, {"synthesis": cells["synthesis"], "logic and flops": synthesis["logic"] + synthesis["flops"],
                  "final": cells["final"], "final and diodes": cells["final"] + diodes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=Path, default=ROOT / "build/flow")
    parser.add_argument("--out", type=Path, help="reStructuredText tables, else standard output")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--selftest-bad", choices=["missing", "unknown"],
                        help="missing: look for 4_1_cts under another name; unknown: forget the names of hold buffers")
    args = parser.parse_args()

    levels = args.level or LEVELS
    missing = "4_1_cts" if args.selftest_bad == "missing" else None
    dropped = "hold repair" if args.selftest_bad == "unknown" else None
    text = ["Stages", "------", "", "Each cell is counted at the first stage whose database holds its name.\n"]
    text.append(rst_table(["Stage", "Database", "Steps that add cells", "Hold constraints"],
                          [[stage, file, steps, mode] for stage, file, steps, mode in STAGES]))
    records = []
    totals = Counter()
    for level in levels:
        level_text, counts = report_level(level, account(args.flow, level, missing, dropped), records)
        text += level_text
        for name, value in counts.items():
            totals[name] += value * INSTANCES[level]

    if len(levels) == len(LEVELS):
        text += ["Whole design", "------------", "", "The whole design counts the partition four times.\n"]
        table = [["cells at synthesis", f"{totals['synthesis']:,}"],
                 ["logic and flip-flops at synthesis", f"{totals['logic and flops']:,}"],
                 ["cells placed", f"{totals['final']:,}"],
                 ["cells placed and antenna diodes", f"{totals['final and diodes']:,}"]]
        text.append(rst_table(["Figure", "Cells"], table))
        for name, value in table:
            records.append(("totals", "whole design", "", "cells", name, "cells", int(value.replace(",", ""))))
        say(f"whole design: {totals['synthesis']} cells at synthesis, {totals['final']} placed")

    output = "\n".join(text)
    if args.out:
        args.out.write_text(f".. Generated by scripts/cell_account.py from {args.flow}\n\n" + output)
        say(f"wrote {args.out}")
    else:
        print(output)
    with args.csv.open("w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["table", "level", "stage", "group", "source", "measure", "value"])
        writer.writerows(records)
    say(f"wrote {args.csv}")
    say(f"PASS {len(levels)} levels accounted, every cell of a known source")


main()
