"""Stitch partition SPEF into the top SPEF."""

import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Node numbers of a partition net joined to a top net start at a multiple of this step, and
# the partition's port nodes take the last numbers of their step.
STEP = 10000000
PORT_NODE = STEP - 1000


def parse_header(path):
    """Return the header lines, the name map and the settings of a SPEF file."""
    header = []
    names = {}
    settings = {}
    section = "header"
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                section = "map"
                continue
            if stripped.startswith("*PORTS") or stripped.startswith("*D_NET"):
                break
            fields = stripped.split()
            if section == "map":
                if fields:
                    names[fields[0]] = fields[1]
                continue
            header.append(line)
            if fields and fields[0] in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                settings[fields[0]] = "".join(fields[1:])
            if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                settings[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
    return header, names, settings


def ports(path):
    """Return the lines of the PORTS section."""
    found = []
    inside = False
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*PORTS"):
                inside = True
            elif stripped.startswith("*D_NET"):
                break
            elif inside and stripped:
                found.append(line)
    return found


def nets(path):
    """Yield the name, total capacitance and CONN, CAP and RES lines of each D_NET."""
    sections = None
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                if sections is not None:
                    sys.exit(f"stitch: {path}: D_NET {name} has no *END")
                fields = stripped.split()
                name, total = fields[1], float(fields[2])
                sections = {"*CONN": [], "*CAP": [], "*RES": []}
                current = None
            elif sections is None:
                continue
            elif stripped.startswith("*END"):
                yield name, total, sections
                sections = None
            elif stripped in sections:
                current = stripped
            elif stripped and current:
                sections[current].append(stripped)
    if sections is not None:
        sys.exit(f"stitch: {path} ends inside D_NET {name}")


def escape_divider(name):
    """Escape each hierarchy divider inside a partition name.

    The partition's netlist is flat, and its names keep the synthesized hierarchy as '/' inside
    one escaped identifier (u_operand.g_stage_bank[0].g_row[0].u_chain/net119474). The partition's
    SPEF writes that '/' unescaped, which reads as a divider once the name is put under an
    instance: OpenSTA then looks for an instance u_chain and drops the net.
    """
    return re.sub(r"(?<!\\)/", r"\\/", name)


def resolve(token, names):
    """Expand a mapped name, keeping any :suffix."""
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail


def net_ports(sections, names):
    return [resolve(line.split()[1], names) for line in sections["*CONN"] if line.startswith("*P ")]


def rename(line, start, end, renamer):
    """Rename the node fields start to end of a CAP or RES line."""
    fields = line.split()
    fields[start:end] = [renamer(token) for token in fields[start:end]]
    return fields


class Partition:
    """Names of one partition instance in the flat SPEF."""

    def __init__(self, instance, names, offset, scale_c, scale_r):
        self.instance = instance
        self.names = names
        self.offset = offset
        self.scale_c = scale_c
        self.scale_r = scale_r

    def name(self, token):
        """Rename a net, an instance pin or an internal node under the instance."""
        head, colon, tail = token.partition(":")
        if head.startswith("*") and head[1:].isdigit():
            return f"*{int(head[1:]) + self.offset}{colon}{tail}"
        return f"{self.instance}/{escape_divider(token)}"

    def node(self, token, own=None, joined=None, base=0, ports=None):
        """Rename a node. A node of a joined net is numbered into the top net."""
        if ":" not in token:
            port = resolve(token, self.names)
            if ports and port in ports:
                return ports[port]
            return f"{self.instance}:{port}"
        head, _, tail = token.rpartition(":")
        if own is not None and head == own and tail.isdigit():
            return f"{joined}:{base + int(tail)}"
        return self.name(token)

    def lines(self, sections, renamer):
        """Return the CONN, CAP and RES lines of a net with its nodes renamed."""
        conn = []
        for line in sections["*CONN"]:
            fields = line.split()
            if fields[0] == "*P":
                continue
            fields[1] = self.name(fields[1])
            conn.append(" ".join(fields))
        cap = []
        for line in sections["*CAP"]:
            fields = rename(line, 1, -1, renamer)
            fields[-1] = f"{float(fields[-1]) * self.scale_c:.6g}"
            cap.append(fields[1:])
        res = []
        for line in sections["*RES"]:
            fields = rename(line, 1, 3, renamer)
            fields[3] = f"{float(fields[3]) * self.scale_r:.6g}"
            res.append(fields[1:])
        return conn, cap, res


def write_net(output, name, total, conn, cap, res):
    output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    output.writelines(line + "\n" for line in conn)
    output.write("*CAP\n")
    output.writelines(f"{number} {' '.join(fields)}\n" for number, fields in enumerate(cap, 1))
    output.write("*RES\n")
    output.writelines(f"{number} {' '.join(fields)}\n" for number, fields in enumerate(res, 1))
    output.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read both headers
    top_header, top_names, top_settings = parse_header(args.top)
    _, partition_names, partition_settings = parse_header(args.partition)
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"):
        if key not in top_settings or key not in partition_settings:
            sys.exit(f"stitch: {key} missing in a header")
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top_settings[key] != partition_settings[key]:
            sys.exit(f"stitch: {key} differs: {top_settings[key]} and {partition_settings[key]}")
    scale_c = partition_settings["*C_UNIT"] / top_settings["*C_UNIT"]
    scale_r = partition_settings["*R_UNIT"] / top_settings["*R_UNIT"]
    top_last = max((int(index[1:]) for index in top_names), default=0)
    partition_last = max((int(index[1:]) for index in partition_names), default=0)
    partitions = {}
    for number, instance in enumerate(args.instances):
        offset = top_last + 1 + number * (partition_last + 1)
        partitions[instance] = Partition(instance, partition_names, offset, scale_c, scale_r)
    print(f"stitch: {len(top_names)} top names, {len(partition_names)} partition names, "
          f"{len(partitions)} instances", flush=True)

    # Collect the partition nets on ports
    boundary = {}
    for name, total, sections in nets(args.partition):
        for port in net_ports(sections, partition_names):
            boundary[port] = (name, total, sections)
    print(f"stitch: {len(boundary)} partition ports carry a net", flush=True)

    # Find the top nets that reach a partition pin
    crossing = {}
    for name, total, sections in nets(args.top):
        pins = []
        for line in sections["*CONN"]:
            fields = line.split()
            instance, _, pin = resolve(fields[1], top_names).rpartition(":")
            if fields[0] == "*I" and instance in partitions and pin in boundary:
                pins.append((instance, pin))
        if pins:
            crossing[name] = (total, sections, pins)

    # Join top nets that meet through one partition net
    parent = {name: name for name in crossing}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    reached = {}
    for name, (_, _, pins) in crossing.items():
        for instance, pin in pins:
            key = (instance, boundary[pin][0])
            if key in reached:
                parent[root(name)] = root(reached[key])
            else:
                reached[key] = name
    groups = {}
    for name in crossing:
        groups.setdefault(root(name), []).append(name)
    joined_count = sum(1 for members in groups.values() if len(members) > 1)
    print(f"stitch: {len(crossing)} top nets reach a partition, {joined_count} pairs or more "
          f"joined through a partition", flush=True)

    with open(args.output, "w") as output:
        # Write the header, names and ports
        output.writelines(top_header)
        if top_names or partition_names:
            output.write("\n*NAME_MAP\n")
        for index, name in top_names.items():
            output.write(f"{index} {name}\n")
        for partition in partitions.values():
            for index, name in partition_names.items():
                output.write(f"*{int(index[1:]) + partition.offset} {partition.instance}/{escape_divider(name)}\n")
        output.write("\n*PORTS\n")
        output.writelines(ports(args.top))
        output.write("\n")

        # Copy the top nets, joining each partition net to the top net on its pin
        # OpenSTA grounds a coupling capacitor only on a node named after the D_NET itself, so
        # every node of a joined partition net, its port included, is numbered into the top net.
        written = 0
        for name, total, sections in nets(args.top):
            if name not in crossing:
                cap = [line.split()[1:] for line in sections["*CAP"]]
                res = [line.split()[1:] for line in sections["*RES"]]
                write_net(output, name, total, sections["*CONN"], cap, res)
                written += 1
                continue
            if root(name) != name:
                continue
            members = groups[name]
            joined = {}
            pin_nodes = {}
            for member in members:
                for instance, pin in crossing[member][2]:
                    partition_net = boundary[pin][0]
                    if (instance, partition_net) not in joined:
                        base = (len(joined) + 1) * STEP
                        port_names = net_ports(boundary[pin][2], partition_names)
                        port_map = {port: f"{name}:{base + PORT_NODE + index}"
                                    for index, port in enumerate(sorted(port_names))}
                        joined[(instance, partition_net)] = (base, port_map)
                        for port, node in port_map.items():
                            pin_nodes[(instance, port)] = node

            def top_node(token):
                instance, _, pin = resolve(token, top_names).rpartition(":")
                return pin_nodes.get((instance, pin), token)

            conn, cap, res = [], [], []
            total_cap = 0.0
            for member in members:
                member_total, member_sections, _ = crossing[member]
                total_cap += member_total
                for line in member_sections["*CONN"]:
                    if resolve(line.split()[1], top_names).rpartition(":")[0] not in partitions:
                        conn.append(line)
                cap += [rename(line, 1, -1, top_node)[1:] for line in member_sections["*CAP"]]
                res += [rename(line, 1, 3, top_node)[1:] for line in member_sections["*RES"]]
            for (instance, partition_net), (base, port_map) in joined.items():
                partition = partitions[instance]
                _, partition_total, partition_sections = boundary[next(iter(port_map))]

                def renamer(token, partition=partition, partition_net=partition_net, top_net=name,
                            base=base, port_map=port_map):
                    return partition.node(token, partition_net, top_net, base, port_map)

                lines = partition.lines(partition_sections, renamer)
                conn += lines[0]
                cap += lines[1]
                res += lines[2]
                total_cap += partition_total * scale_c
            write_net(output, name, total_cap, conn, cap, res)
            written += 1
        joined_nets = {(instance, partition_net) for instance, partition_net in reached}

        # Copy the other partition nets under each instance
        # A port that no top net reaches becomes an internal node of its own net too.
        for partition in partitions.values():
            for name, total, sections in nets(args.partition):
                if (partition.instance, name) in joined_nets:
                    continue
                own = partition.name(name)
                port_names = sorted(net_ports(sections, partition_names))
                port_map = {port: f"{own}:{PORT_NODE + index}"
                            for index, port in enumerate(port_names)}

                def renamer(token, partition=partition, name=name, own=own, port_map=port_map):
                    return partition.node(token, name, own, 0, port_map)

                conn, cap, res = partition.lines(sections, renamer)
                write_net(output, partition.name(name), total * scale_c, conn, cap, res)
                written += 1
    print(f"stitch: wrote {written} nets to {args.output}", flush=True)


if __name__ == "__main__":
    main()
