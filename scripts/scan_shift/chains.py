# Scan chain tracing and netlist of one level

import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)\w*$")


def say(message):
    print(f"scan_chains: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return "pin", iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port", bterm
    return None, None


def port_number(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# Find whether a flop's clock comes through a clock gate, behind any clock buffers
def behind_gate(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(100):
        kind, source = driver(net) if net is not None else (None, None)
        if kind != "pin":
            return 0
        master = source.getInst().getMaster().getName()
        if master.startswith("sg13g2_slgcp"):
            return 1
        if not REPEATER.match(master):
            return 0
        net = [i for i in source.getInst().getITerms() if i.isInputSignal()][0].getNet()
    return 0


# Walk back from a scan output port to the scan input port, through repeaters, flops and partitions
def trace(block, out_index, group_chains):
    net = block.findBTerm(f"scan_out[{out_index}]").getNet()
    elements = []
    inversion = 0
    while True:
        if net is None:
            stop(f"chain of scan_out[{out_index}] has an unconnected pin")
        kind, source = driver(net)
        if kind is None:
            stop(f"chain of scan_out[{out_index}] has no driver on net {net.getName()}")
        if kind == "port":
            start = port_number(source.getName(), "scan_in")
            if start is None:
                stop(f"chain of scan_out[{out_index}] starts at port {source.getName()}")
            elements.reverse()
            return start, elements, inversion
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if master.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
            elements.append({"name": inst.getName(), "out_inv": inversion ^ (pin == "Q_N"), "gated": behind_gate(inst)})
            inversion = 0
            net = inst.findITerm("SCD").getNet()
        elif REPEATER.match(master):
            inversion ^= master.startswith("sg13g2_inv")
            net = [i for i in inst.getITerms() if i.isInputSignal()][0].getNet()
        elif master == "ulf_group" and port_number(pin, "scan_out") is not None:
            chain = group_chains[port_number(pin, "scan_out")]
            flops = chain["flops"]
            out_invs = [f["in_inv"] for f in flops[1:]] + [chain["out_inv"] ^ inversion]
            inner = [{"name": f"{inst.getName()}/{f['name']}", "out_inv": o, "gated": f["gated"]}
                     for f, o in zip(flops, out_invs)]
            elements.extend(reversed(inner))
            inversion = chain["in_inv"]
            net = inst.findITerm(f"scan_in[{chain['scan_in']}]").getNet()
        else:
            stop(f"chain of scan_out[{out_index}] meets {master} {inst.getName()}/{pin}")
        if len(elements) > 100000:
            stop(f"chain of scan_out[{out_index}] does not end")


def trace_all(block, group_chains):
    outputs = sorted(n for n in (port_number(b.getName(), "scan_out") for b in block.getBTerms()) if n is not None)
    chains = []
    for index in outputs:
        start, elements, in_inv = trace(block, index, group_chains)
        # Give each flop the inversion between the element before it and its scan input
        flops = []
        previous = in_inv
        for element in elements:
            flops.append({"name": element["name"], "in_inv": previous, "gated": element["gated"]})
            previous = element["out_inv"]
        chains.append({"scan_in": start, "scan_out": index, "in_inv": in_inv, "out_inv": previous, "flops": flops})
    return chains


# Swap the scan inputs of one flop in each of the first two chains
def break_swap(block, chains):
    first = block.findInst(chains[0]["flops"][len(chains[0]["flops"]) // 2]["name"])
    second = block.findInst(chains[1]["flops"][len(chains[1]["flops"]) // 2]["name"])
    first_net = first.findITerm("SCD").getNet()
    second_net = second.findITerm("SCD").getNet()
    first.findITerm("SCD").disconnect()
    second.findITerm("SCD").disconnect()
    first.findITerm("SCD").connect(second_net)
    second.findITerm("SCD").connect(first_net)
    say(f"broken: scan inputs of {first.getName()} and {second.getName()} swapped")


# Tie the scan enable of one flop low, so that it never shifts
def break_enable(block, chains):
    flop = block.findInst(chains[0]["flops"][len(chains[0]["flops"]) // 2]["name"])
    tie = odb.dbInst_create(block, block.getDataBase().findMaster("sg13g2_tielo"), "scan_check_tielo")
    net = odb.dbNet_create(block, "scan_check_low")
    tie.findITerm("L_LO").connect(net)
    flop.findITerm("SCE").disconnect()
    flop.findITerm("SCE").connect(net)
    say(f"broken: scan enable of {flop.getName()} tied low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--group-chains", help="chains of ulf_group, for the top")
    parser.add_argument("--break", dest="breakage", choices=["swap", "enable"])
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    say(f"read {args.db}: {block.getName()}, {len(block.getInsts())} instances")

    group_chains = None
    if args.group_chains:
        group_chains = {c["scan_out"]: c for c in json.load(open(args.group_chains))["chains"]}
    groups = [i for i in block.getInsts() if i.getMaster().getName() == "ulf_group"]
    if groups and not group_chains:
        stop("the level holds partitions, give --group-chains")

    chains = trace_all(block, group_chains)
    if args.breakage == "swap":
        break_swap(block, chains)
        chains = trace_all(block, group_chains)
    elif args.breakage == "enable":
        break_enable(block, chains)

    # Check the pairs of ports and that every scan flop is on one chain
    failures = 0
    if len(chains) != 4 * (1 + len(groups)):
        say(f"ERROR {len(chains)} chains, expected 4 for the level and 4 for each partition")
        failures += 1
    seen = set()
    for chain in chains:
        names = [f["name"] for f in chain["flops"]]
        say(f"chain scan_in[{chain['scan_in']}] -> scan_out[{chain['scan_out']}]: {len(names)} flops, "
            f"{sum(f['gated'] for f in chain['flops'])} behind clock gates, "
            f"{sum(f['in_inv'] for f in chain['flops']) + chain['out_inv']} inversions")
        if chain["scan_in"] != chain["scan_out"]:
            say(f"ERROR scan_out[{chain['scan_out']}] is fed from scan_in[{chain['scan_in']}]")
            failures += 1
        repeated = seen.intersection(names)
        if repeated:
            say(f"ERROR {len(repeated)} flops on two chains, e.g. {sorted(repeated)[0]}")
            failures += 1
        seen.update(names)
    own = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")}
    inner = sum(len(c["flops"]) for c in group_chains.values()) * len(groups) if groups else 0
    missing = own - seen
    if missing:
        say(f"ERROR {len(missing)} of {len(own)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
        failures += 1
    if len(seen) != len(own) + inner:
        say(f"ERROR chains hold {len(seen)} flops, the level has {len(own)} and its partitions {inner}")
        failures += 1
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().isSequential() and not i.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_slgcp"))
             and i.getMaster().getType() != "BLOCK"]
    if plain:
        say(f"ERROR {len(plain)} flops without scan, e.g. {plain[0]}")
        failures += 1

    design.evalTclString(f"write_verilog {args.netlist}")
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
        entry = ports.setdefault(base, {"name": base, "direction": bterm.getIoType().lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    ports = [dict(p, width=max(p["bits"]) + 1 if p["bits"] else 0) for p in ports.values()]
    for port in ports:
        del port["bits"]
    json.dump({"level": block.getName(), "ports": ports, "chains": chains}, open(args.chains, "w"), indent=1)
    say(f"wrote {args.netlist} and {args.chains}")
    if failures:
        stop(f"{failures} chain problems")
    say(f"PASS {len(chains)} chains, {len(seen)} flops")


main()
