#!/usr/bin/env python3
import argparse
import re
import sys

# Writes one SPEF of the whole block from the top's SPEF and the slice's SPEF. OpenROAD's read_spef keeps one
# network a net, so reading the slice's file with -path after the top's replaces the top's wire of every net that
# crosses a slice's edge. Here each such net is joined at the slice's pin into one network.

NODE = re.compile(r"^\*(\d+):(.+)$")
JOINT = 9_999_999
SPAN = 10_000_000


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if section == "header":
            if line == "*NAME_MAP":
                section = "names"
            else:
                header.append(line)
        elif section == "names":
            if line == "*PORTS":
                section = "ports"
            elif len(words) == 2 and words[0].startswith("*"):
                names[int(words[0][1:])] = words[1]
            elif words:
                fail(f"{path}:{number}: unparsed name map line: {line}")
        elif words and words[0] == "*D_NET":
            if net is not None or len(words) != 3:
                fail(f"{path}:{number}: unexpected *D_NET")
            net = {"id": int(words[1][1:]), "cap": float(words[2]), "conn": [], "caps": [], "res": []}
            part = None
        elif net is not None:
            if words and words[0] in ("*CONN", "*CAP", "*RES"):
                part = {"*CONN": "conn", "*CAP": "caps", "*RES": "res"}[words[0]]
            elif words and words[0] == "*END":
                nets.append(net)
                net = None
            elif words and part:
                net[part].append(words)
            elif words:
                fail(f"{path}:{number}: unparsed line in net *{net['id']}: {line}")
        elif section == "ports":
            if words and words[0] != "*D_NET":
                ports.append(line)
        elif words:
            fail(f"{path}:{number}: unparsed line: {line}")
    if net is not None:
        fail(f"{path}: net *{net['id']} has no *END")
    if not nets:
        fail(f"{path}: no nets")
    return header, names, ports, nets


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--slice", required=True)
parser.add_argument("--instances", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

header, names, ports, nets = read(arguments.top)
slice_header, slice_names, slice_ports, slice_nets = read(arguments.slice)
ids = {name: number for number, name in names.items()}
slices = {}
for index, instance in enumerate(arguments.instances):
    if instance not in ids:
        fail(f"{arguments.top} names no instance {instance}")
    slices[ids[instance]] = index

# the top's net at each slice pin
outside = {}
for net in nets:
    for words in net["conn"]:
        if words[0] == "*I":
            match = NODE.match(words[1])
            if match and int(match[1]) in slices:
                outside[(slices[int(match[1])], match[2])] = net["id"]

# the slice's net at each of its ports
inside = {}
for net in slice_nets:
    for words in net["conn"]:
        if words[0] == "*P":
            if net["id"] in inside.values():
                fail(f"{arguments.slice}: net *{net['id']} reaches two ports")
            inside[words[1]] = net["id"]
boundary = {number: port for port, number in inside.items()}

# slice names follow the top's, with the instance's path in front
base = max(names) + 1
step = max(slice_names) + 1
if max(len(net["caps"]) + len(net["res"]) for net in slice_nets) >= JOINT:
    fail("a slice net has too many nodes to number")


def slice_id(index, number):
    return base + index * step + number


def joint(index, port):
    if (index, port) in outside:
        return f"*{outside[(index, port)]}:{(index + 1) * SPAN + JOINT}"
    return f"*{slice_id(index, inside[port])}:{JOINT}"


def top_node(token):
    match = NODE.match(token)
    if match and int(match[1]) in slices:
        return joint(slices[int(match[1])], match[2])
    return token


def slice_node(index, token):
    match = NODE.match(token)
    if not match:
        if token not in inside:
            fail(f"{arguments.slice}: node {token} is no port with a net")
        return joint(index, token)
    number = int(match[1])
    if number in boundary and match[2].isdigit():
        port = boundary[number]
        if (index, port) in outside:
            return f"*{outside[(index, port)]}:{(index + 1) * SPAN + int(match[2])}"
    return f"*{slice_id(index, number)}:{match[2]}"


def element(words, convert):
    # index, one or two nodes, value
    return [convert(word) for word in words[1:-1]] + [words[-1]]


# every slice net, joined to the top's where it reaches a port
joined = {}
own = []
for index in range(len(arguments.instances)):
    for net in slice_nets:
        conn = [[words[0], slice_node(index, words[1])] + words[2:] for words in net["conn"] if words[0] != "*P"]
        caps = [element(words, lambda token: slice_node(index, token)) for words in net["caps"]]
        res = [element(words, lambda token: slice_node(index, token)) for words in net["res"]]
        port = boundary.get(net["id"])
        if port is not None and (index, port) in outside:
            joined.setdefault(outside[(index, port)], []).append((net["cap"], conn, caps, res))
        else:
            own.append((slice_id(index, net["id"]), net["cap"], conn, caps, res))


def write_net(file, number, cap, conn, caps, res):
    file.write(f"\n*D_NET *{number} {cap:.6g}\n*CONN\n")
    for words in conn:
        file.write(" ".join(words) + "\n")
    file.write("*CAP\n")
    for count, words in enumerate(caps, 1):
        file.write(f"{count} " + " ".join(words) + "\n")
    file.write("*RES\n")
    for count, words in enumerate(res, 1):
        file.write(f"{count} " + " ".join(words) + "\n")
    file.write("*END\n")


with open(arguments.out, "w") as file:
    file.write("\n".join(header).rstrip("\n") + "\n\n*NAME_MAP\n")
    for number in sorted(names):
        file.write(f"*{number} {names[number]}\n")
    for index, instance in enumerate(arguments.instances):
        for number in sorted(slice_names):
            file.write(f"*{slice_id(index, number)} {instance}/{slice_names[number]}\n")
    file.write("\n*PORTS\n" + "\n".join(ports).strip("\n") + "\n")
    for net in nets:
        conn = [[words[0], top_node(words[1])] + words[2:] for words in net["conn"]
                if not (words[0] == "*I" and NODE.match(words[1]) and int(NODE.match(words[1])[1]) in slices)]
        caps = [element(words, top_node) for words in net["caps"]]
        res = [element(words, top_node) for words in net["res"]]
        cap = net["cap"]
        for part_cap, part_conn, part_caps, part_res in joined.pop(net["id"], []):
            cap += part_cap
            conn += part_conn
            caps += part_caps
            res += part_res
        write_net(file, net["id"], cap, conn, caps, res)
    for net in own:
        write_net(file, *net)

missing = [port for port in inside if not any((index, port) in outside for index in range(len(arguments.instances)))]
print(f"stitched {len(outside)} slice pins into the top's nets; {len(own)} nets of the slices stand alone")
if missing:
    print(f"ports with no top net: {' '.join(sorted(missing))}")
