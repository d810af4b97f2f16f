"""Join the top's SPEF and each partition copy's SPEF into one flat SPEF.

Usage: spef_flat.py OUTPUT TOP.v TOP.spef INSTANCE=PARTITION.spef...

OpenSTA's read_spef -path annotates a copy's inner nets, but a net that crosses the boundary keeps only one
side's parasitics, so the wire between the levels is lost. Here each crossing net becomes one network: the
partition's port node and the top's pin node on the instance are joined into one inner node of the top net.
"""
import os
import re
import sys


def split_name(text):
    """A name of this flat file with its '/' escaped, since each level is flat and a slash is part of a name."""
    return re.sub(r"(?<!\\)/", r"\\/", text)


def read(path):
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if words[0] == "*PORTS":
                section = "ports"
                continue
            if words[0] == "*D_NET":
                section = "net"
                net = {"name": words[1], "cap": float(words[2]), "conn": [], "caps": [], "res": []}
                part = None
                continue
            if section == "header":
                header.append(line)
            elif section == "names" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "ports":
                ports.append(line)
            elif section == "net":
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    part = {"*CONN": "conn", "*CAP": "caps", "*RES": "res"}[words[0]]
                elif words[0] == "*END":
                    nets.append(net)
                elif part:
                    net[part].append(words)

    def expand(token):
        if token.startswith("*"):
            found = re.match(r"(\*\d+)(.*)", token)
            if found and found[1] in names:
                return split_name(names[found[1]]) + found[2]
        return split_name(token)

    for net in nets:
        net["name"] = expand(net["name"])
        for words in net["conn"]:
            words[1] = expand(words[1])
        for words in net["caps"]:
            words[1:-1] = [expand(word) for word in words[1:-1]]
        for words in net["res"]:
            words[1:3] = [expand(word) for word in words[1:3]]
    return header, ports, nets


def local_node(net, node):
    """The inner-node number of a node 'NET:N' of this net, or None for a pin or port."""
    found = re.fullmatch(re.escape(net) + r":(\d+)", node)
    return int(found[1]) if found else None


output, netlist, top_path = sys.argv[1:4]
copies = [argument.split("=", 1) for argument in sys.argv[4:]]
missing = [path for path in [netlist, top_path] + [path for _, path in copies] if not os.path.isfile(path)]
if missing:
    sys.exit(f"SPEF missing: {' '.join(sorted(set(missing)))}")
SCALE = {"F": 1, "PF": 1e-12, "FF": 1e-15, "OHM": 1, "KOHM": 1e3, "MOHM": 1e6}


def unit(header, kind):
    """The size of the file's capacitance or resistance unit, in farads or ohms."""
    found = [line.split() for line in header if line.startswith(kind)]
    if not found:
        sys.exit(f"no {kind} in a SPEF header")
    return float(found[0][1]) * SCALE[found[0][2].upper()]


header, top_ports, top_nets = read(top_path)
partitions = {}
for _, path in copies:
    if path not in partitions:
        own_header, _, partitions[path] = read(path)

        # Values in the top's units
        farads = unit(own_header, "*C_UNIT") / unit(header, "*C_UNIT")
        ohms = unit(own_header, "*R_UNIT") / unit(header, "*R_UNIT")
        for net in partitions[path]:
            net["cap"] *= farads
            for words in net["caps"]:
                words[-1] = f"{float(words[-1]) * farads:.6g}"
            for words in net["res"]:
                words[-1] = f"{float(words[-1]) * ohms:.6g}"

# Top nets on each copy's pins, from the netlist, for copy ports whose net has no wire at the top
with open(netlist) as stream:
    text = stream.read()
top_net = {}
for instance, _ in copies:
    found = re.search(r"\b" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    for port, net in re.findall(r"\.(\S+?)\s*\(\s*(\S+?)\s*\)", found[1] if found else ""):
        if net.startswith("\\"):
            top_net[(instance, port)] = re.sub(r"([\[\]])", r"\\\1", net[1:])
        elif re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
            top_net[(instance, port)] = net

# Partition nets by the port they reach
port_net = {}
for path, nets in partitions.items():
    port_net[path] = {words[1].replace("\\", ""): net for net in nets for words in net["conn"] if words[0] == "*P"}

joined = set()
lines = ["*DIVIDER /" if line.startswith("*DIVIDER") else line for line in header]
lines += ["", "*PORTS", *top_ports, ""]


def write_net(name, cap, conn, caps, res):
    lines.append(f"*D_NET {name} {cap:.6g}")
    lines.append("*CONN")
    lines.extend(" ".join(words) for words in conn)
    lines.append("*CAP")
    lines.extend(f"{index} {' '.join(words[1:])}" for index, words in enumerate(caps, 1))
    lines.append("*RES")
    lines.extend(f"{index} {' '.join(words[1:])}" for index, words in enumerate(res, 1))
    lines.append("*END")
    lines.append("")


for net in top_nets:
    name = net["name"]
    cap = net["cap"]
    conn, caps, res = net["conn"], net["caps"], net["res"]
    numbers = [local_node(name, word) for words in caps + res for word in words[1:-1]]
    counter = max([number for number in numbers if number is not None], default=0) + 1
    for instance, path in copies:
        for pin in [words for words in conn if words[0] == "*I" and words[1].startswith(instance + ":")]:
            port = pin[1].split(":", 1)[1].replace("\\", "")
            inner = port_net[path].get(port)
            if inner is None:
                continue
            joined.add((instance, inner["name"]))
            conn.remove(pin)
            junction = f"{name}:{counter}"
            counter += 1
            caps = [[junction if word == pin[1] else word for word in entry] for entry in caps]
            res = [[junction if word == pin[1] else word for word in entry] for entry in res]
            inner_numbers = sorted({local_node(inner["name"], word) for entry in inner["caps"] + inner["res"]
                                    for word in entry[1:-1]} - {None})
            renamed = {number: f"{name}:{counter + index}" for index, number in enumerate(inner_numbers)}
            counter += len(inner_numbers)

            def node(word, inner=inner, renamed=renamed, junction=junction, instance=instance, port=port):
                if word.replace("\\", "") == port:
                    return junction
                number = local_node(inner["name"], word)
                return renamed[number] if number is not None else f"{instance}/{word}"

            conn.extend(["*I", f"{instance}/{entry[1]}", *entry[2:]] for entry in inner["conn"] if entry[0] == "*I")
            caps.extend(["0", *[node(word) for word in entry[1:-1]], entry[-1]] for entry in inner["caps"])
            res.extend(["0", node(entry[1]), node(entry[2]), entry[3]] for entry in inner["res"])
            cap += inner["cap"]
    write_net(name, cap, conn, caps, res)

# Inner nets of every copy, under the copy's path
left = 0
for instance, path in copies:
    for net in partitions[path]:
        if (instance, net["name"]) in joined:
            continue
        name = f"{instance}/{net['name']}"
        ports = [words[1] for words in net["conn"] if words[0] == "*P"]
        if ports:
            left += 1
            # The timer looks a net's parasitics up under its name at the top
            above = top_net.get((instance, ports[0].replace("\\", "")))
            name = split_name(above) if above else name

        # An unconnected port becomes an inner node, since the copy's pin has no net at the top
        ports = {words[1] for words in net["conn"] if words[0] == "*P"}

        def inner_node(word, net=net, name=name, ports=ports):
            number = local_node(net["name"], word)
            if word in ports:
                return f"{name}:{10 ** 6}"
            return f"{name}:{number}" if number is not None else f"{instance}/{word}"

        conn = [["*I", f"{instance}/{words[1]}", *words[2:]] for words in net["conn"] if words[0] == "*I"]
        caps = [["0", *[inner_node(word) for word in words[1:-1]], words[-1]] for words in net["caps"]]
        res = [["0", inner_node(words[1]), inner_node(words[2]), words[3]] for words in net["res"]]
        write_net(name, net["cap"], conn, caps, res)

with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{output}: {len(top_nets)} top nets, {len(joined)} joined across the boundary, "
      f"{left} port nets of a copy with no top net")
