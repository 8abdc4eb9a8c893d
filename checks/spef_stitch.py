import re
import sys

# The timer keeps the parasitics of a partition read under its instance path
# apart from the top's, so a driver on one side of a partition pin would see
# only its own side's wire. This joins the top's parasitics and one copy of
# the partition's for each instance into one file, in which every net that
# crosses a partition pin is a single network through an inner node at the
# pin.
PARTITION_BASE = 10_000_000


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        block = None
        with open(path) as file:
            for line in file:
                line = line.rstrip("\n")
                if block is not None:
                    block.append(line)
                    if line.startswith("*END"):
                        self.nets.append(block)
                        block = None
                    continue
                if line.startswith("*D_NET"):
                    block = [line]
                    section = "nets"
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith(("*POWER_NETS", "*GROUND_NETS")):
                    section = "supply"
                elif section == "header":
                    self.header.append(line)
                    match = re.match(r"^\*(C_UNIT|R_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\s+(.*)$", line)
                    if match:
                        self.units[match.group(1)] = match.group(2).strip()
                elif section == "names" and line.strip():
                    index, name = line.split(None, 1)
                    self.names[index] = name.strip()
                elif section == "ports" and line.strip():
                    self.ports.append(line)
        if block is not None:
            fail(f"{path}: the last net has no *END")
        if not self.nets:
            fail(f"{path}: no nets")
        for key in ("C_UNIT", "R_UNIT", "DIVIDER", "DELIMITER"):
            if key not in self.units:
                fail(f"{path}: no {key}")
        if self.units["DIVIDER"] != "/" or self.units["DELIMITER"] != ":":
            fail(f"{path}: divider {self.units['DIVIDER']} and delimiter {self.units['DELIMITER']}, not / and :")

    def name(self, token):
        return self.names.get(token, token)


def fail(text):
    print(f"MISS {text}")
    print("spef stitch: FAIL")
    sys.exit(1)


def split_node(token):
    """A node token as (prefix, suffix), split at its last unescaped delimiter."""
    match = re.match(r"^(.*[^\\]):([^:]+)$", token)
    return (match.group(1), match.group(2)) if match else (token, None)


def sections(block):
    """The lines of a net by section: conn, cap and res, with the header line."""
    parts = {"conn": [], "cap": [], "res": []}
    current = None
    for line in block[1:-1]:
        word = line.strip()
        if not word:
            continue
        if word.startswith("*CONN"):
            current = "conn"
        elif word.startswith("*CAP"):
            current = "cap"
        elif word.startswith("*RES"):
            current = "res"
        elif word.startswith("*INDUC"):
            fail(f"inductance in {block[0]}")
        elif current is None:
            fail(f"unparsed line in {block[0]}: {line}")
        else:
            parts[current].append(word)
    return parts


top_path, part_path, out_path = sys.argv[1:4]
copies = sys.argv[4:]
top = Spef(top_path)
part = Spef(part_path)
for key in ("C_UNIT", "R_UNIT"):
    if top.units[key] != part.units[key]:
        fail(f"{key} is {top.units[key]} at the top and {part.units[key]} in the partition")
if any(int(index[1:]) >= PARTITION_BASE for index in part.names):
    fail("the partition's name map is too long")

# TOP NETS AT PARTITION PINS
# Which top net holds each partition pin, and the inner node that stands
# for that pin.
copy_of = {}
for index, name in top.names.items():
    if name in copies:
        copy_of[index] = name
for name in copies:
    copy_of[name] = name
pin_node = {}
top_joins = {}
for block in top.nets:
    net = block[0].split()[1]
    count = 0
    for line in sections(block)["conn"]:
        fields = line.split()
        if fields[0] != "*I":
            continue
        instance, pin = split_node(fields[1])
        if instance in copy_of:
            count += 1
            key = (copy_of[instance], pin)
            if key in pin_node:
                fail(f"partition pin {key[0]}/{pin} on two top nets")
            pin_node[key] = f"{net}:{90_000_000 + count}"
            top_joins.setdefault(net, []).append(key)

if not pin_node:
    fail(f"{top_path}: no top net reaches a partition pin")

# PARTITION NETS AT ITS PORTS
port_names = {line.split()[0] for line in part.ports}
part_nets = {block[0].split()[1] for block in part.nets}
net_ports = {}
for block in part.nets:
    net = block[0].split()[1]
    ports = [line.split()[1] for line in sections(block)["conn"] if line.startswith("*P")]
    if ports:
        net_ports[net] = ports
    if len(ports) > 1:
        fail(f"partition net {part.name(net)} reaches {len(ports)} ports")
port_net = {part.name(ports[0]): net for net, ports in net_ports.items()}


def partition_mapper(copy, number):
    """Token and node renaming for one copy of the partition."""
    offset = PARTITION_BASE * (number + 1)

    def joined_net(net):
        port = part.name(net_ports[net][0]) if net in net_ports else None
        return pin_node.get((copy, port), "").split(":")[0] if port else ""

    def name(token):
        if re.fullmatch(r"\*\d+", token):
            return f"*{int(token[1:]) + offset}"
        return f"{copy}/{token}"

    def node(token):
        prefix, suffix = split_node(token)
        if suffix is None:
            port = part.name(token)
            if (copy, port) in pin_node:
                return pin_node[(copy, port)]
            if port in port_names:
                net = port_net.get(port)
                if net is None:
                    fail(f"partition port {port} has no net")
                return f"{name(net)}:{PARTITION_BASE - 1}"
            fail(f"partition node {token} is neither a pin, a port nor an inner node")
        if prefix in part_nets and suffix.isdigit():
            top_net = joined_net(prefix)
            if top_net:
                return f"{top_net}:{offset + int(suffix)}"
            return f"{name(prefix)}:{suffix}"
        return f"{name(prefix)}:{suffix}"

    return name, node, joined_net


def top_node(token):
    prefix, suffix = split_node(token)
    if suffix is not None and prefix in copy_of:
        key = (copy_of[prefix], suffix)
        if key not in pin_node:
            fail(f"top node {token} is a partition pin on no top net")
        return pin_node[key]
    return token


def renumber(lines, node, start):
    """Cap or res lines with renamed nodes, numbered on from start."""
    out = []
    for line in lines:
        fields = line.split()
        if len(fields) not in (3, 4):
            fail(f"unparsed parasitic line: {line}")
        nodes = [node(field) for field in fields[1:-1]]
        out.append(" ".join([str(start + len(out))] + nodes + [fields[-1]]))
    return out


def conn_line(line, node_name):
    fields = line.split()
    return " ".join([fields[0], node_name(fields[1])] + fields[2:])


# OUTPUT
mappers = {copy: partition_mapper(copy, number) for number, copy in enumerate(copies)}
part_blocks = {block[0].split()[1]: block for block in part.nets}
stitched = 0
with open(out_path, "w") as out:
    for line in top.header:
        out.write(line + "\n")
    out.write("*NAME_MAP\n")
    for index, name in top.names.items():
        out.write(f"{index} {name}\n")
    for number, copy in enumerate(copies):
        for index, name in part.names.items():
            out.write(f"*{int(index[1:]) + PARTITION_BASE * (number + 1)} {copy}/{name}\n")
    if top.ports:
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")
    out.write("\n")

    for block in top.nets:
        header = block[0].split()
        net = header[1]
        parts = sections(block)
        total = float(header[2])
        conn = [line for line in parts["conn"]
                if not (line.startswith("*I") and split_node(line.split()[1])[0] in copy_of)]
        conn = [conn_line(line, top_node) for line in conn]
        caps = renumber(parts["cap"], top_node, 1)
        res = renumber(parts["res"], top_node, 1)
        for copy, pin in top_joins.get(net, []):
            name, node, joined_net = mappers[copy]
            inner = port_net.get(pin)
            if inner is None:
                continue
            inner_parts = sections(part_blocks[inner])
            total += float(part_blocks[inner][0].split()[2])
            conn += [conn_line(line, node) for line in inner_parts["conn"] if line.startswith("*I")]
            caps += renumber(inner_parts["cap"], node, len(caps) + 1)
            res += renumber(inner_parts["res"], node, len(res) + 1)
            stitched += 1
        out.write(f"*D_NET {net} {total:.6g}\n*CONN\n")
        out.write("\n".join(conn) + "\n*CAP\n")
        out.write("\n".join(caps) + ("\n" if caps else ""))
        if res:
            out.write("*RES\n" + "\n".join(res) + "\n")
        out.write("*END\n\n")

    for copy in copies:
        name, node, joined_net = mappers[copy]
        for block in part.nets:
            net = block[0].split()[1]
            if joined_net(net):
                continue
            parts = sections(block)
            conn = [conn_line(line, node) for line in parts["conn"] if line.startswith("*I")]
            caps = renumber(parts["cap"], node, 1)
            res = renumber(parts["res"], node, 1)
            out.write(f"*D_NET {name(net)} {block[0].split()[2]}\n*CONN\n")
            out.write("\n".join(conn) + ("\n" if conn else "") + "*CAP\n")
            out.write("\n".join(caps) + ("\n" if caps else ""))
            if res:
                out.write("*RES\n" + "\n".join(res) + "\n")
            out.write("*END\n\n")

expected = sum(1 for key in pin_node if key[1] in port_net)
print(f"top nets {len(top.nets)}, partition nets {len(part.nets)} in each of {len(copies)} copies")
print(f"partition pins on top nets {len(pin_node)}, joined through the pin {stitched} of {expected}")
if stitched != expected:
    fail("a partition pin was not joined")
print("spef stitch: PASS")
