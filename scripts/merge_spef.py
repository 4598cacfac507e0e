#!/usr/bin/env python3
"""One SPEF of the flat design from the top's SPEF and the partition's SPEF under each of its instances.

OpenSTA joins a partition's SPEF, read with -path, to the top's only at the partition pins, and there it loses the
capacitance that the partition's SPEF puts on its port nodes and on couplings to them: at fast, 0.011 of the
0.014 pF inside u_group1 behind rd_tag[2] (release 1.5), and the whole partition side of every such net when the
partition's SPEF is read first. Here each net that crosses a partition pin becomes one net of the top, with the
top's pin node and the partition's port node joined into one node, so that the flat sessions see the whole net.
Partition nets that do not cross a pin keep their own names under the instance.

Fails, with a message and exit status 1, on files of different units, a name it cannot place, a partition net on
two ports, or a partition pin that two top nets name.
"""

import argparse
import re
import sys
from pathlib import Path

UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
# Node indexes given to joined and moved nodes, above any index that the extractor writes
JOINT_BASE = 90000000
MOVED_BASE = 91000000


def fail(message):
    print(f"merge_spef: FAIL {message}", flush=True)
    sys.exit(1)


class Spef:
    """Header, name map, ports and nets of one SPEF, each net as its connections, capacitors and resistors."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        net = None
        with open(path) as spef:
            for raw in spef:
                line = raw.rstrip("\n")
                if not line.strip() or line.startswith("//"):
                    continue
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "names"
                        continue
                    if line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(line)
                        key = line.split()[0]
                        if key in UNIT_KEYS:
                            self.units[key] = " ".join(line.split()[1:])
                        continue
                if section == "names":
                    if line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        fields = line.split()
                        if len(fields) != 2 or not fields[0].startswith("*"):
                            fail(f"{path}: unparsed name map line '{line}'")
                        self.names[fields[0]] = fields[1]
                        continue
                if section == "ports":
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.ports.append(line)
                        continue
                # Nets
                fields = line.split()
                if fields[0] == "*D_NET":
                    if net is not None or len(fields) != 3:
                        fail(f"{path}: unparsed net start '{line}'")
                    net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                    part = None
                elif fields[0] == "*END":
                    if net is None:
                        fail(f"{path}: *END outside a net")
                    self.nets.append(net)
                    net = None
                elif fields[0] in ("*CONN", "*CAP", "*RES"):
                    part = fields[0][1:].lower()
                elif net is None:
                    fail(f"{path}: unparsed line '{line}'")
                elif part == "conn" and fields[0] in ("*P", "*I"):
                    net["conn"].append(fields)
                elif part == "cap" and len(fields) in (3, 4):
                    net["cap"].append(fields[1:])
                elif part == "res" and len(fields) == 4:
                    net["res"].append(fields[1:])
                else:
                    fail(f"{path}: unparsed line '{line}' in net {net['name']}")
        if net is not None:
            fail(f"{path}: net {net['name']} has no *END")
        if not self.nets:
            fail(f"{path}: no nets")


def split_node(node):
    """A node as (reference, suffix), where suffix is None for a bare name."""
    if node.startswith("*"):
        head, _, tail = node.partition(":")
        return head, (tail if tail else None)
    return node, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--partition", required=True, type=Path)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    top = Spef(args.top)
    part = Spef(args.partition)
    for key in UNIT_KEYS:
        if top.units.get(key) != part.units.get(key):
            fail(f"{key} is '{top.units.get(key)}' in the top and '{part.units.get(key)}' in the partition")

    # Partition instances of the top by name map reference
    instance_of = {}
    for ref, name in top.names.items():
        if name in args.instances:
            instance_of[ref] = name
    missing = sorted(set(args.instances) - set(instance_of.values()))
    if missing:
        fail(f"instances not in the top's name map: {' '.join(missing)}")
    top_net_refs = {net["name"] for net in top.nets}

    # Top net of each partition pin
    pin_net = {}
    for net in top.nets:
        for fields in net["conn"]:
            if fields[0] != "*I":
                continue
            ref, pin = split_node(fields[1])
            if ref in instance_of:
                key = (instance_of[ref], pin)
                if key in pin_net:
                    fail(f"pin {key[0]}/{key[1]} in top nets {pin_net[key]} and {net['name']}")
                pin_net[key] = net["name"]

    # Port of each partition net that reaches one
    part_net_refs = {net["name"] for net in part.nets}
    port_of = {}
    net_of_port = {}
    for net in part.nets:
        ports = [fields[1] for fields in net["conn"] if fields[0] == "*P"]
        if len(ports) > 1:
            fail(f"partition net {net['name']} reaches {len(ports)} ports")
        if ports:
            port = part.names.get(ports[0], ports[0])
            port_of[net["name"]] = port
            net_of_port[port] = net["name"]

    # New references of the partition's names under each instance, above the top's
    top_max = max(int(ref[1:]) for ref in top.names) if top.names else 0
    part_max = max(int(ref[1:]) for ref in part.names) if part.names else 0
    stride = 10 ** len(str(max(top_max, part_max) + 1))
    names = dict(top.names)
    offsets = {}
    for index, instance in enumerate(args.instances):
        offset = stride * (index + 1)
        offsets[instance] = offset
        for ref, name in part.names.items():
            names[f"*{int(ref[1:]) + offset}"] = f"{instance}/{name}"

    joint = {}
    moved = {}

    def joint_node(instance, port):
        key = (instance, port)
        if key not in joint:
            joint[key] = f"{pin_net[key]}:{JOINT_BASE + len(joint)}"
        return joint[key]

    def host_net(instance, part_net):
        """Top net that a partition net joins, or its own new reference."""
        port = port_of.get(part_net)
        if port is not None and (instance, port) in pin_net:
            return pin_net[(instance, port)]
        return f"*{int(part_net[1:]) + offsets[instance]}"

    def part_node(instance, node):
        ref, suffix = split_node(node)
        if ref.startswith("*"):
            if ref not in part.names:
                fail(f"partition node {node} names nothing in the name map")
            if ref in part_net_refs:
                host = host_net(instance, ref)
                if host in top_net_refs:
                    key = (instance, ref, suffix)
                    if key not in moved:
                        moved[key] = f"{host}:{MOVED_BASE + len(moved)}"
                    return moved[key]
            new_ref = f"*{int(ref[1:]) + offsets[instance]}"
            return new_ref if suffix is None else f"{new_ref}:{suffix}"
        # A bare port name: the joined node where a top net meets it, else a node of its own net
        port = ref
        if (instance, port) in pin_net:
            return joint_node(instance, port)
        if port in net_of_port:
            return f"*{int(net_of_port[port][1:]) + offsets[instance]}:{JOINT_BASE}"
        fail(f"partition node {node} is neither a name map entry nor a port with a net")

    def top_node(node):
        ref, suffix = split_node(node)
        if ref in instance_of:
            key = (instance_of[ref], suffix)
            if key not in pin_net:
                fail(f"top node {node} is a partition pin on no top net")
            return joint_node(*key)
        return node

    # Partition nets of each instance, either into a top net or on their own
    joined = {}
    own = []
    for instance in args.instances:
        for net in part.nets:
            host = host_net(instance, net["name"])
            conn = []
            for fields in net["conn"]:
                if fields[0] == "*P":
                    continue
                ref, pin = split_node(fields[1])
                conn.append(["*I", f"*{int(ref[1:]) + offsets[instance]}:{pin}"] + fields[2:])
            cap = [[part_node(instance, node) for node in fields[:-1]] + [fields[-1]] for fields in net["cap"]]
            res = [[part_node(instance, fields[0]), part_node(instance, fields[1]), fields[2]] for fields in net["res"]]
            if host in top_net_refs:
                joined.setdefault(host, []).append((net, conn, cap, res))
            else:
                own.append({"name": host, "total": net["total"], "conn": conn, "cap": cap, "res": res})

    # Write the merged file
    count_joined = 0
    with open(args.out, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for ref, name in names.items():
            out.write(f"{ref} {name}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")

        def write_net(name, total, conn, cap, res):
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for fields in conn:
                out.write(" ".join(fields) + "\n")
            out.write("*CAP\n")
            for index, fields in enumerate(cap, 1):
                out.write(f"{index} {' '.join(fields)}\n")
            out.write("*RES\n")
            for index, fields in enumerate(res, 1):
                out.write(f"{index} {' '.join(fields)}\n")
            out.write("*END\n")

        for net in top.nets:
            conn = []
            for fields in net["conn"]:
                ref, _ = split_node(fields[1])
                if fields[0] == "*I" and ref in instance_of:
                    continue
                conn.append(fields)
            cap = [[top_node(node) for node in fields[:-1]] + [fields[-1]] for fields in net["cap"]]
            res = [[top_node(fields[0]), top_node(fields[1]), fields[2]] for fields in net["res"]]
            total = net["total"]
            for part_net, part_conn, part_cap, part_res in joined.get(net["name"], []):
                conn += part_conn
                cap += part_cap
                res += part_res
                total += part_net["total"]
                count_joined += 1
            write_net(net["name"], total, conn, cap, res)
        for net in own:
            write_net(net["name"], net["total"], net["conn"], net["cap"], net["res"])

    pins = sum(1 for key in pin_net)
    print(f"merge_spef: wrote {args.out}: {len(top.nets)} top nets, {count_joined} partition nets joined at "
          f"{pins} partition pins, {len(own)} partition nets on their own, {len(args.instances)} instances")


if __name__ == "__main__":
    main()
