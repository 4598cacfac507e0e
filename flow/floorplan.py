#!/usr/bin/env python3
# Cesena-ULF floorplan

import argparse
import json
import os
import re
import sys

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
UTILIZATION = 0.53
ASPECT = 1.5
DIE_MARGIN = 40.0
SOUTH_MARGIN = 5.0
CHANNEL = 30.0
SITE = 0.48
ROW = 3.78
GROUP_MARGIN_X = 4.80
GROUP_MARGIN_Y = 3.78
SRAM_HALO = 10.0
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")

# Shares of the band's free height for the merge strip, the channel between the SRAM rows and the lane strip
BAND_SHARES = (0.3, 0.4, 0.3)

# North pins of the partition, west to east
GROUP_NORTH_ORDER = [
    "cfg_enable", "cfg_low_priority", "cfg_thr_low", "cfg_thr_high", "cfg_half_wait",
    "cnt_sel", "cnt_read", "cnt_value",
    "bunch_count", "thr_select", "trig_prim", "loss_flag",
    "clk_word", "rst_word_n",
    "rd_credit", "rd_valid", "rd_tag", "rd_data",
    "mbist_sram_en", "mbist_port_b", "mbist_write", "mbist_read", "mbist_addr", "mbist_data",
    "mbist_clear", "mbist_fail", "mbist_en",
    "test_mode", "scan_en", "scan_in", "scan_out",
]
GROUP_WIDTHS = {
    "ch_data": 384, "ch_valid": 16, "rd_data": 56, "rd_tag": 8, "trig_prim": 8, "bunch_count": 8,
    "cfg_enable": 16, "cfg_low_priority": 16, "cfg_thr_low": 8, "cfg_thr_high": 8, "cfg_half_wait": 7,
    "cnt_sel": 4, "cnt_value": 16, "mbist_addr": 8, "scan_in": 4, "scan_out": 4,
}

# Side pins of the top, south to north
TOP_WEST_ORDER = [
    "reg_rdata", "reg_ack", "reg_req", "reg_we", "rst_sc_n", "clk_sc", "clk_word", "rst_word_n",
    "trg_accept", "trg_bunch_reset", "reg_addr", "reg_wdata",
]
# East pins, south to north: the partitions' chains packed at the band's south edge, level with the partitions' own
# scan pins, then each top chain's pair beside the strip of flops that it is stitched through (chain 0 northmost)
TOP_EAST_PARTITION_CHAINS = [f"{port}[{4 * g + 4 + c}]" for g in range(4) for c in range(4) for port in ("scan_in", "scan_out")]
TOP_EAST_CONTROLS = ["scan_en", "test_mode", "mbist_fail", "mbist_done", "mbist_en"]
TOP_WIDTHS = {
    "reg_rdata": 16, "reg_wdata": 16, "reg_addr": 8, "scan_in": 20, "scan_out": 20,
}


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(int(value / grid + 1e-9) * grid, 3)


def snap_up(value, grid):
    steps = int(value / grid - 1e-9) + 1
    return round(steps * grid, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def netlist_area(path, sizes):
    """Cell area after buffer removal, with scan flops and one tie cell a load."""
    cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\($")
    text = open(path).read()
    counts = {}
    for line in text.splitlines():
        match = cell_pattern.match(line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1

    # Count the loads of the tie nets, since the flow gives each load its own tie cell
    tie_nets = set(net.strip() for net in re.findall(r"\.L_(?:HI|LO)\(([^()]*)\)", text))
    tie_loads = 0
    for connection in re.findall(r"\.\w+\(([^()]*)\)", text):
        for token in re.split(r"[\s,{}]+", connection):
            if token and token in tie_nets:
                tie_loads += 1
    tie_loads -= len(tie_nets)

    cells = 0.0
    flops = 0
    buffers = 0
    srams = 0
    for name, count in counts.items():
        if name == SRAM:
            srams += count
            continue
        if name.startswith("sg13g2_buf_"):
            buffers += count
            continue
        if name in TIE_CELLS:
            continue
        if name in SCAN_TWINS:
            flops += count
            name = SCAN_TWINS[name]
        width, height = sizes[name]
        cells += count * width * height
    tie_width, tie_height = sizes["sg13g2_tiehi"]
    cells += max(tie_loads, 0) * tie_width * tie_height
    sram_width, sram_height = sizes[SRAM]
    return {
        "cell_area_um2": round(cells, 1),
        "sram_count": srams,
        "sram_area_um2": round(srams * sram_width * sram_height, 1),
        "scan_flops": flops,
        "removed_buffers": buffers,
        "tie_cells": tie_loads,
    }


def solve_die(group_core_area, top_core_area):
    """Die height at which the outlines close at a 1.5:1 die."""

    def outlines(height):
        width = ASPECT * height
        core_width = width - 2 * DIE_MARGIN
        group_width = (core_width - 3 * CHANNEL) / 4
        group_height = group_core_area / (group_width - 2 * GROUP_MARGIN_X) + 2 * GROUP_MARGIN_Y
        band = top_core_area / core_width - (DIE_MARGIN - SOUTH_MARGIN)
        return 2 * DIE_MARGIN + group_height + band

    low, high = 200.0, 20000.0
    for _ in range(200):
        middle = (low + high) / 2
        if outlines(middle) > middle:
            low = middle
        else:
            high = middle
    return high


def plan(args):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    sizes = lef_sizes([kit, sram_lef])

    # Count both netlists
    print(f"floorplan: counting {args.group_netlist}")
    group = netlist_area(args.group_netlist, sizes)
    print(f"floorplan: counting {args.top_netlist}")
    top = netlist_area(args.top_netlist, sizes)
    group_core_area = (group["cell_area_um2"] + group["sram_area_um2"]) / UTILIZATION
    top_core_area = (top["cell_area_um2"] + top["sram_area_um2"]) / UTILIZATION

    # Divide the die
    height = solve_die(group_core_area, top_core_area)
    core_width = ASPECT * height - 2 * DIE_MARGIN
    group_width = snap_down((core_width - 3 * CHANNEL) / 4, SITE)
    group_core_width = group_width - 2 * GROUP_MARGIN_X
    group_core_height = snap_up(group_core_area / group_core_width, ROW)
    group_height = round(group_core_height + 2 * GROUP_MARGIN_Y, 3)
    core_width = round(4 * group_width + 3 * CHANNEL, 3)
    # Rows under the partitions hold the channel inputs' port buffers and count to the top's core
    band = snap_up(top_core_area / core_width - (DIE_MARGIN - SOUTH_MARGIN), ROW)
    die_width = round(core_width + 2 * DIE_MARGIN, 3)
    die_height = round(group_height + band + 2 * DIE_MARGIN, 3)

    result = {
        "generator": "flow/floorplan.py plan",
        "utilization": UTILIZATION,
        "group": dict(group, core_area_um2=round(group_core_width * group_core_height, 1),
                      width_um=group_width, height_um=group_height,
                      core=[GROUP_MARGIN_X, GROUP_MARGIN_Y, round(group_width - GROUP_MARGIN_X, 3),
                            round(group_height - GROUP_MARGIN_Y, 3)]),
        "top": dict(top, core_area_um2=round(core_width * (band + DIE_MARGIN - SOUTH_MARGIN), 1),
                    width_um=die_width, height_um=die_height,
                    core=[DIE_MARGIN, SOUTH_MARGIN, round(die_width - DIE_MARGIN, 3), round(die_height - DIE_MARGIN, 3)],
                    band=[DIE_MARGIN, round(DIE_MARGIN + group_height, 3), round(die_width - DIE_MARGIN, 3),
                          round(die_height - DIE_MARGIN, 3)],
                    partitions=[[round(DIE_MARGIN + g * (group_width + CHANNEL), 3), DIE_MARGIN] for g in range(4)]),
    }
    for level in ("group", "top"):
        entry = result[level]
        used = entry["cell_area_um2"] + entry["sram_area_um2"]
        entry["utilization"] = round(used / entry["core_area_um2"], 4)
    with open(args.out, "w") as out:
        json.dump(result, out, indent=2)
        out.write("\n")
    print(f"floorplan: partition {group_width} x {group_height} um, core util {result['group']['utilization']:.3f}")
    print(f"floorplan: die {die_width} x {die_height} um, band {band} um, top util {result['top']['utilization']:.3f}")
    print(f"floorplan: wrote {args.out}")


def bus_bits(name, widths):
    width = widths.get(name)
    if width is None:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def spread(names, start, end, layers, fixed, along_x, grid):
    """Pins spaced evenly over [start, end] on the edge, alternating layers."""
    pitch = (end - start) / len(names)
    placed = []
    for i, name in enumerate(names):
        position = snap(start + (i + 0.5) * pitch, grid)
        layer = layers[i % len(layers)]
        placed.append((name, layer, position, fixed) if along_x else (name, layer, fixed, position))
    return placed


def group_pins(outline):
    core = outline["core"]
    width = outline["width_um"]
    height = outline["height_um"]
    pins = []

    # Channel pins in channel order under their FIFO columns
    column = (core[2] - core[0]) / 16
    for channel in range(16):
        names = [f"ch_data[{24 * channel + bit}]" for bit in range(24)] + [f"ch_valid[{channel}]"]
        start = core[0] + channel * column
        pins += spread(names, start, start + column, ["Metal2", "Metal4"], 0.0, True, SITE)

    # Everything else on the north edge between the SRAM columns
    names = [bit for name in GROUP_NORTH_ORDER for bit in bus_bits(name, GROUP_WIDTHS)]
    sram_width = 136.97
    start = core[0] + sram_width + SRAM_HALO + 5.0
    end = core[2] - sram_width - SRAM_HALO - 5.0
    pins += spread(names, start, end, ["Metal2", "Metal4"], height, True, SITE)
    return pins, width


def sram_placements(level, outline):
    """Macro origins and orientations; origin is the lower-left corner of the placed box."""
    core = outline["core"]
    length, depth = 702.83, 136.97
    if level == "ulf_group":
        top_edge = core[3] - length
        west = (snap(core[0], 0.005), snap(top_edge, 0.005), "R90")
        east = (snap(core[2] - depth, 0.005), snap(top_edge, 0.005), "R270")
        return [west, east], []

    # North row holds SRAMs 0, 2, 4 and 6 flush with the core edges; south row 1, 3 and 5, flipped
    band = outline["band"]
    free = band[3] - band[1] - 2 * depth
    merge_strip = snap(BAND_SHARES[0] * free, ROW)
    lane_strip = snap(BAND_SHARES[2] * free, ROW)
    south_y = band[1] + merge_strip
    north_y = band[3] - lane_strip - depth
    core_width = core[2] - core[0]
    gap = (core_width - 4 * length) / 3
    placements = {}
    blockages = []
    for j, k in enumerate((0, 2, 4, 6)):
        x = core[0] + j * (length + gap)
        placements[k] = (snap(x, 0.005), snap(north_y, 0.005), "R0")
        if j < 3:
            blockages.append([round(x + length, 3), round(north_y, 3), round(x + length + gap, 3),
                              round(north_y + depth, 3)])
    previous_end = core[0]
    for k in (1, 3, 5):
        centre = core[0] + (32 * k + 16) / 224 * core_width
        x = max(centre - length / 2, previous_end + 2 * SRAM_HALO)
        x = min(x, core[2] - length)
        placements[k] = (snap(x, 0.005), snap(south_y, 0.005), "MX")
        previous_end = x + length
    return [placements[k] for k in range(7)], blockages


def top_pins(plan_data):
    top = plan_data["top"]
    group = plan_data["group"]
    width = top["width_um"]
    height = top["height_um"]
    band = top["band"]
    pins = []

    # Channel pins straight under the partition pins
    group_pin_list, _ = group_pins(group)
    for g, (x0, _) in enumerate(top["partitions"]):
        for name, layer, x, y in group_pin_list:
            if y != 0.0:
                continue
            bus, index = re.match(r"(\w+)\[(\d+)\]", name).groups()
            offset = 384 * g if bus == "ch_data" else 16 * g
            pins.append((f"{bus}[{int(index) + offset}]", layer, snap(x0 + x, SITE), 0.0))

    # Lane l above partition l
    for lane, (x0, _) in enumerate(top["partitions"]):
        names = [f"lane_data[{66 * lane + bit}]" for bit in range(66)]
        pins += spread(names, x0 + 20.0, x0 + group["width_um"] - 20.0, ["Metal2", "Metal4"], height, True, SITE)

    # Clock, reset, trigger and register port west; test and memory test east, both over the band
    names = [bit for name in TOP_WEST_ORDER for bit in bus_bits(name, TOP_WIDTHS)]
    pins += spread(names, band[1] + 20.0, band[3] - 20.0, ["Metal3", "Metal5"], 0.0, False, 0.42)
    pitch = 8 * 0.42
    for i, name in enumerate(TOP_EAST_PARTITION_CHAINS):
        pins.append((name, ("Metal3", "Metal5")[i % 2], width, snap(band[1] + 5.0 + i * pitch, 0.42)))
    chain_floor = band[1] + 5.0 + len(TOP_EAST_PARTITION_CHAINS) * pitch
    strip = (band[3] - band[1]) / 4
    for c in range(4):
        centre = max(band[3] - (c + 0.5) * strip, chain_floor + pitch)
        pins.append((f"scan_in[{c}]", "Metal3", width, snap(centre + pitch / 2, 0.42)))
        pins.append((f"scan_out[{c}]", "Metal5", width, snap(centre - pitch / 2, 0.42)))
    pins += spread(TOP_EAST_CONTROLS, band[3] - 60.0, band[3] - 20.0, ["Metal3", "Metal5"], width, False, 0.42)
    return pins


def write_tcl(args):
    with open(args.plan) as source:
        plan_data = json.load(source)
    os.makedirs(args.out, exist_ok=True)
    key = "group" if args.level == "ulf_group" else "top"
    outline = plan_data[key]
    core = outline["core"]

    # Outline for the flow's configuration
    with open(os.path.join(args.out, "outline.mk"), "w") as mk:
        mk.write(f"# Outline of {args.level}, generated by flow/floorplan.py from flow/outline.json\n\n")
        mk.write(f"export DIE_AREA = 0 0 {outline['width_um']} {outline['height_um']}\n")
        mk.write(f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    srams, blockages = sram_placements(args.level, outline)
    pins = group_pins(outline)[0] if args.level == "ulf_group" else top_pins(plan_data)

    lines = [f"# Floorplan of {args.level}, generated by flow/floorplan.py from flow/outline.json", ""]
    lines.append("source $::env(ULF_ROOT)/flow/common/floorplan_procs.tcl")
    lines.append("")
    if args.level == "ulf_group":
        lines.append("# Derandomizer SRAMs as columns on the west and east edges, pins facing inward")
    else:
        lines.append("# Interleaver SRAM k under the lane that reads it")
    lines.append(f"set srams [ulf_macros {SRAM}]")
    lines.append(f"ulf_expect_count $srams {len(srams)} {SRAM}")
    for k, (x, y, orient) in enumerate(srams):
        lines.append(f"ulf_place_macro [lindex $srams {k}] {x} {y} {orient}")
    lines.append("")

    if args.level == "cesena_ulf":
        lines.append("# Partitions in a row along the south edge")
        lines.append("set partitions [ulf_macros ulf_group]")
        lines.append("ulf_expect_count $partitions 4 ulf_group")
        for g, (x, y) in enumerate(outline["partitions"]):
            lines.append(f"ulf_place_macro [lindex $partitions {g}] {x} {y} R0")
        lines.append("")
        lines.append("# Keep the channels between the partitions plain, out to one row beyond the halos")
        group_width = plan_data["group"]["width_um"]
        group_height = plan_data["group"]["height_um"]
        bottom = round(DIE_MARGIN - SRAM_HALO - ROW, 3)
        top = round(DIE_MARGIN + group_height + SRAM_HALO + ROW, 3)
        for g in range(3):
            x0 = outline["partitions"][g][0] + group_width
            lines.append(f"ulf_blockage {round(x0, 3)} {bottom} {round(x0 + CHANNEL, 3)} {top}")
        lines.append("")
        lines.append("# Keep the gaps between the north-row SRAMs free of cells")
        for box in blockages:
            lines.append("ulf_blockage " + " ".join(str(v) for v in box))
        lines.append("")

    lines.append("# Pins by edge")
    for name, layer, x, y in pins:
        lines.append(f"ulf_place_pin {{{name}}} {layer} {x} {y}")
    lines.append("ulf_check_pins_placed")
    with open(os.path.join(args.out, "footprint.tcl"), "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    print(f"floorplan: {args.level} die {outline['width_um']} x {outline['height_um']} um, "
          f"{len(srams)} SRAMs, {len(pins)} pins, wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Cesena-ULF floorplan")
    commands = parser.add_subparsers(dest="command", required=True)
    planner = commands.add_parser("plan", help="outlines from the synthesized netlists")
    planner.add_argument("--group-netlist", required=True)
    planner.add_argument("--top-netlist", required=True)
    planner.add_argument("--out", required=True)
    writer = commands.add_parser("tcl", help="outline and footprint script of one level")
    writer.add_argument("--level", required=True, choices=["ulf_group", "cesena_ulf"])
    writer.add_argument("--plan", required=True)
    writer.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "plan":
        plan(args)
    else:
        write_tcl(args)


if __name__ == "__main__":
    sys.exit(main())
