#!/usr/bin/env python3
"""Join the top's and the partition's parasitics on each net that crosses a partition's edge.

Usage: stitch_spef.py TOP_SPEF BLOCK_SPEF BLOCK_CELL OUT_SPEF

Flat timing reads the top's SPEF and, under each copy's instance path, the partition's SPEF. Each file
describes a net that crosses the partition's edge only up to the edge: the top's network ends at the copy's
pin, the partition's at its port. The timer keeps one network per net: on a net driven from inside the
partition, flat timing used the partition's side alone and missed the top's wire (nets driven from the top
were measured whole already, and stitching them changes no figure). This script writes, for every such net, one network in the top's scope that holds both sides,
joined at the copy's pin, which becomes an inner node. Read it after the other two files.

The partition's coupling capacitors on these nets are written as capacitors to ground at the partition's
node, as the timer treats every coupling capacitor when it reads a SPEF without keeping coupling. The top's
lines are copied unchanged. Names are written out in full, without a name map.

A copy's pin whose port has no net in the partition's SPEF (an input that nothing inside reads) has no wire
inside to join; it stays a pin of the top's network, and the pins are listed in the output's header.

Exit status 1, with a message, on any line that is not understood, a name without a map entry, unequal
units, or no net joined at all.
"""
import re
import sys


def fail(message):
    print(f"FAIL stitch_spef: {message}", file=sys.stderr)
    sys.exit(1)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []  # [name_token, total, conn, cap, res]
        self.units = {}
        self.divider = "/"
        self.delimiter = ":"
        self.read()

    def read(self):
        section = "header"
        net = None
        try:
            lines = open(self.path).read().split("\n")
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        for number, raw in enumerate(lines, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            if section == "header":
                if fields[0] == "*NAME_MAP":
                    section = "names"
                    continue
                if fields[0] in ("*PORTS", "*D_NET"):
                    section = "body"
                else:
                    self.header.append(raw)
                    if fields[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        self.units[fields[0]] = " ".join(fields[1:])
                    elif fields[0] == "*DIVIDER":
                        self.divider = fields[1]
                    elif fields[0] == "*DELIMITER":
                        self.delimiter = fields[1]
                    continue
            if section == "names":
                if fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                    self.names[fields[0]] = fields[1]
                    continue
                section = "body"
            if fields[0] == "*PORTS":
                section = "ports"
                continue
            if section == "ports":
                if fields[0].startswith("*D_NET"):
                    section = "body"
                elif len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    continue  # a port: name direction
                else:
                    fail(f"{self.path}:{number}: unexpected line in *PORTS: {line}")
            if fields[0] == "*D_NET":
                if len(fields) != 3:
                    fail(f"{self.path}:{number}: unparsed *D_NET line: {line}")
                net = [fields[1], float(fields[2]), [], [], []]
                part = None
                continue
            if net is None:
                fail(f"{self.path}:{number}: line outside a net: {line}")
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                part = {"*CONN": 2, "*CAP": 3, "*RES": 4}[fields[0]]
                continue
            if fields[0] == "*END":
                self.nets.append(net)
                net = None
                continue
            if part is None:
                fail(f"{self.path}:{number}: line before *CONN: {line}")
            if part == 2:
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    fail(f"{self.path}:{number}: unparsed connection: {line}")
            elif part == 3:
                if len(fields) not in (3, 4):
                    fail(f"{self.path}:{number}: unparsed capacitor: {line}")
            elif len(fields) != 4:
                fail(f"{self.path}:{number}: unparsed resistor: {line}")
            net[part].append(fields)
        if net is not None:
            fail(f"{self.path}: last net has no *END")
        if not self.nets:
            fail(f"{self.path}: no nets")

    def name(self, token):
        """A mapped token in full."""
        if token.startswith("*"):
            if token not in self.names:
                fail(f"{self.path}: {token} has no name map entry")
            return self.names[token]
        return token

    def node(self, token):
        """A node: NAME, or NAME:SUFFIX with NAME possibly mapped. Returns (name, suffix or None)."""
        head, sep, tail = token.rpartition(self.delimiter)
        if sep and head:
            return self.name(head), tail
        return self.name(token), None


def main(argv):
    if len(argv) != 5:
        fail("usage: stitch_spef.py TOP_SPEF BLOCK_SPEF BLOCK_CELL OUT_SPEF")
    top = Spef(argv[1])
    block = Spef(argv[2])
    cell = argv[3]
    out = argv[4]
    for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top.units.get(unit) != block.units.get(unit):
            fail(f"{unit} differs: {top.units.get(unit)} against {block.units.get(unit)}")
    if top.delimiter != block.delimiter:
        fail("pin delimiters differ")
    delimiter = top.delimiter
    divider = top.divider

    # The partition's port nets, by port name, and the names of all its nets.
    block_nets = {block.name(net[0]) for net in block.nets}
    port_nets = {}
    for net in block.nets:
        ports = [fields[1] for fields in net[2] if fields[0] == "*P"]
        for port in ports:
            port_nets[block.name(port)] = net

    joined = 0
    written = []
    unwired = []
    for net in top.nets:
        net_name = top.name(net[0])
        # The copies' pins on this net.
        crossings = []
        for fields in net[2]:
            if fields[0] == "*I" and "*D" in fields and fields[fields.index("*D") + 1] == cell:
                instance, pin = top.node(fields[1])
                if pin is None:
                    fail(f"{top.path}: connection without a pin on net {net_name}: {' '.join(fields)}")
                if pin in port_nets:
                    crossings.append((fields[1], instance, pin))
                else:
                    # No wire inside: the pin stays as it is in the top's network.
                    unwired.append(f"{instance}{top.delimiter}{pin}")
        if not crossings:
            continue

        # Every node token of the top's side in full, the copies' pins made inner nodes.
        junctions = {}
        for index, (token, instance, pin) in enumerate(crossings):
            junctions[(instance, pin)] = f"{net_name}{delimiter}{900000 + index}"

        def top_node(token):
            name, suffix = top.node(token)
            if suffix is not None and (name, suffix) in junctions:
                return junctions[(name, suffix)]
            return name if suffix is None else f"{name}{delimiter}{suffix}"

        conn = []
        for fields in net[2]:
            if fields[0] == "*I" and fields[1] in [token for token, _, _ in crossings]:
                continue
            conn.append(" ".join([fields[0], top_node(fields[1])] + fields[2:]))
        cap = []
        for fields in net[3]:
            cap.append(" ".join(top_node(token) for token in fields[1:-1]) + " " + fields[-1])
        res = [" ".join([top_node(fields[1]), top_node(fields[2]), fields[3]]) for fields in net[4]]
        total = net[1]

        for index, (token, instance, pin) in enumerate(crossings):
            inner = port_nets[pin]
            inner_name = block.name(inner[0])
            offset = 1000000 * (index + 1)
            junction = junctions[(instance, pin)]

            inner_pins = {fields[1] for fields in inner[2]}

            def block_node(token):
                """A partition node in the top's scope; None for a node of another partition net."""
                name, suffix = block.node(token)
                if suffix is None:
                    # A port of the partition.
                    if name == pin:
                        return junction
                    return None
                if name == inner_name and suffix.isdigit():
                    return f"{net_name}{delimiter}{offset + int(suffix)}"
                if name in block_nets and suffix.isdigit():
                    return None  # an inner node of another net
                # A pin of a cell inside the partition: on this net only if the net connects it.
                if token not in inner_pins:
                    return None
                return f"{instance}{divider}{name}{delimiter}{suffix}"

            for fields in inner[2]:
                if fields[0] == "*P":
                    continue
                node = block_node(fields[1])
                if node is None:
                    fail(f"{block.path}: unparsed connection on {inner_name}: {' '.join(fields)}")
                conn.append(" ".join([fields[0], node] + fields[2:]))
            for fields in inner[3]:
                nodes = [block_node(token) for token in fields[1:-1]]
                own = [node for node in nodes if node is not None]
                if len(fields) == 3:
                    if not own:
                        fail(f"{block.path}: capacitor off its net {inner_name}: {' '.join(fields)}")
                    cap.append(f"{own[0]} {fields[-1]}")
                else:
                    if not own:
                        fail(f"{block.path}: coupling capacitor on neither node of {inner_name}: {' '.join(fields)}")
                    # Both ends on this net can only be the port and an inner node: the first serves.
                    cap.append(f"{own[0]} {fields[-1]}")
            for fields in inner[4]:
                nodes = [block_node(token) for token in fields[1:3]]
                if None in nodes:
                    fail(f"{block.path}: resistor off its net {inner_name}: {' '.join(fields)}")
                res.append(f"{nodes[0]} {nodes[1]} {fields[3]}")
            total += inner[1]
            joined += 1

        text = [f"*D_NET {net_name} {total:.6g}", "*CONN"] + conn + ["*CAP"]
        text += [f"{number} {line}" for number, line in enumerate(cap, 1)]
        text += ["*RES"] + [f"{number} {line}" for number, line in enumerate(res, 1)] + ["*END", ""]
        written.append("\n".join(text))

    if joined == 0:
        fail(f"no net of {top.path} reaches a pin of {cell}")
    header = list(top.header)
    header.append(f'// generated by scripts/stitch_spef.py from {argv[1]} and {argv[2]}: {joined} partition pins joined')
    header.append(f'// pins without a net inside the partition, left as they are: {" ".join(unwired) or "none"}')
    with open(out, "w") as channel:
        channel.write("\n".join(header) + "\n\n" + "\n".join(written) + "\n")
    print(f"stitch_spef: {len(written)} nets, {joined} partition pins joined, {len(unwired)} pins without a net "
          f"inside ({' '.join(unwired[:8])}{' ...' if len(unwired) > 8 else ''}), written to {out}")


if __name__ == "__main__":
    main(sys.argv)
