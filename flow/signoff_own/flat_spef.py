"""Join the levels' extracted parasitics into one SPEF of the flat block.

Usage: flat_spef.py OUT TOP_SPEF LEVEL=SPEF [LEVEL=SPEF ...]

Flat timing links the top's netlist over its partitions' netlists. A net
that crosses a partition edge is then one net with two parasitic networks,
the top's and the partition's, and OpenSTA keeps only one of them (the
top's, which it reads last): in the seventh pass 617 drivers had no wire
and 2,760 part of their wire, and the top's INVx1 into a slice's
ing_data[14] drove 0.5 fF where its wires hold 6.8 fF. Here each such net
becomes one network under the top's net name: the top's nodes, the
partition's nodes and a shared node where the partition's pin was.

Names are written in full, with the partition instance's name in front
of a partition's names, as read_spef -path would give them, and '/' as
the divider. Coupling capacitance is written to ground on the net's own
node, which is what OpenSTA does with it when it reads a SPEF without
-keep_capacitive_coupling. The instances of each partition are found in
the top's SPEF by the master that its connections name (*D).
"""

import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
UNIT_KEYS = HEADER_KEYS + ("*L_UNIT",)


def plain(name):
    return name.replace("\\", "")


def escaped(name, divider):
    """A name for the joined SPEF, whose divider is '/'. OpenSTA splits a
    path read from a SPEF at every '/' that is not escaped and then looks
    for each part, but the flow's names hold '/' from the flattened RTL
    hierarchy (u_solver/hold3766, u_distribution/_332_): those are escaped,
    and the input's own divider becomes '/'."""
    name = re.sub(r"(?<!\\)/", r"\\/", name)
    return name.replace(divider, "/") if divider != "/" else name


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.nets = []
        self.read()

    def resolve(self, token):
        """A reference with its name map entry put back."""
        if token.startswith("*"):
            key, sep, rest = token.partition(":")
            if key not in self.names:
                raise ValueError(f"{self.path}: {key} is not in the name map")
            return self.names[key] + sep + rest
        return token

    def read(self):
        section = None
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                first = words[0]
                if first in UNIT_KEYS:
                    self.header[first] = " ".join(words[1:])
                    continue
                if first == "*NAME_MAP":
                    section = "names"
                    continue
                if first == "*PORTS":
                    section = "ports"
                    continue
                if first == "*D_NET":
                    net = {"name": self.resolve(words[1]), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = None
                    continue
                if first in ("*CONN", "*CAP", "*RES"):
                    section = first[1:].lower()
                    continue
                if first == "*END":
                    net = None
                    section = None
                    continue
                if section == "names":
                    self.names[first] = words[1]
                elif section == "ports":
                    continue
                elif section == "conn":
                    # *P name dir ... or *I inst:pin dir ... *D master
                    master = words[words.index("*D") + 1] if "*D" in words else None
                    net["conn"].append((first, self.resolve(words[1]), words[2], words[3:], master))
                elif section == "cap":
                    if len(words) == 3:
                        net["cap"].append((self.resolve(words[1]), None, float(words[2])))
                    elif len(words) == 4:
                        net["cap"].append((self.resolve(words[1]), self.resolve(words[2]), float(words[3])))
                    else:
                        raise ValueError(f"{self.path}:{number}: cannot read the capacitance line: {line.strip()}")
                elif section == "res":
                    if len(words) != 4:
                        raise ValueError(f"{self.path}:{number}: cannot read the resistance line: {line.strip()}")
                    net["res"].append((self.resolve(words[1]), self.resolve(words[2]), float(words[3])))
                elif first.startswith("*") and first in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW"):
                    continue
                else:
                    raise ValueError(f"{self.path}:{number}: unexpected line: {line.strip()}")


def node_owner(node, delimiter):
    """The net or instance part of a node name (before the last delimiter)."""
    head, sep, _ = node.rpartition(delimiter)
    return head if sep else node


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out_path, top_path = sys.argv[1], sys.argv[2]
    top = Spef(top_path)
    divider = top.header["*DIVIDER"]
    delimiter = top.header["*DELIMITER"]
    levels = {}
    for argument in sys.argv[3:]:
        level, _, path = argument.partition("=")
        levels[level] = Spef(path)
        for key in HEADER_KEYS:
            if levels[level].header.get(key) != top.header.get(key):
                sys.exit(f"{path}: {key} {levels[level].header.get(key)} differs from the top's {top.header.get(key)}")

    # each partition's nets by the port that they hold
    port_nets = {}
    for level, spef in levels.items():
        port_nets[level] = {}
        for index, net in enumerate(spef.nets):
            for kind, name, *_ in net["conn"]:
                if kind == "*P":
                    port_nets[level][plain(name)] = index

    # instances of the partitions, from the top's connections
    instances = {}
    for net in top.nets:
        for kind, name, _, _, master in net["conn"]:
            if kind == "*I" and master in levels:
                instances[node_owner(name, delimiter)] = master

    # Offsets keep the joined nodes of each partition instance apart.
    instance_offset = {instance: 1000000 * (number + 1) for number, instance in enumerate(sorted(instances))}
    out = open(out_path, "w")
    # the header in the standard's order
    out.write('*SPEF "ieee 1481-1999"\n*DESIGN "flat"\n*DATE "-"\n*VENDOR "-"\n')
    out.write('*PROGRAM "flow/signoff_own/flat_spef.py"\n*VERSION "1"\n')
    out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
    for key in HEADER_KEYS:
        out.write(f"{key} {'/' if key == '*DIVIDER' else top.header[key]}\n")
    out.write(f"*L_UNIT {top.header['*L_UNIT']}\n\n")

    def write_net(name, conn, caps, res):
        total = sum(value for _, value in caps)
        out.write(f"*D_NET {escaped(name, divider)} {total:.6g}\n*CONN\n")
        for line in conn:
            kind, pin, rest = line.split(" ", 2)
            out.write(f"{kind} {escaped(pin, divider)} {rest}\n")
        out.write("*CAP\n")
        for number, (node, value) in enumerate(caps, 1):
            out.write(f"{number} {escaped(node, divider)} {value:.6g}\n")
        out.write("*RES\n")
        for number, (a, b, value) in enumerate(res, 1):
            out.write(f"{number} {escaped(a, divider)} {escaped(b, divider)} {value:.6g}\n")
        out.write("*END\n\n")

    def own_nodes(net):
        nodes = {pin for _, pin, *_ in net["conn"]}
        nodes.update(a for a, b, _ in net["cap"] if b is None)
        for a, b, _ in net["res"]:
            nodes.add(a)
            nodes.add(b)
        return nodes

    def ground(net):
        """Capacitance per node of the net, coupling put to ground on the
        net's own node."""
        own = own_nodes(net)
        caps = []
        for a, b, value in net["cap"]:
            if b is None or a in own:
                caps.append((a, value))
            elif b in own:
                caps.append((b, value))
            else:
                sys.exit(f"net {net['name']}: coupling {a} {b} touches none of its nodes")
        return caps

    def partition_net(instance, net, shared=None, into=None):
        """A partition's net under its instance's name, or joined into the
        top's net `into`, with its port nodes on the shared nodes."""
        prefix = instance + divider
        own = net["name"]

        def rename(node):
            if shared is not None and plain(node) in shared:
                return shared[plain(node)]
            head, sep, suffix = node.rpartition(delimiter)
            if into and sep and head == own and suffix.isdigit():
                return into + delimiter + str(instance_offset[instance] + int(suffix))
            return prefix + node

        # A port that the top leaves open becomes a node of the net.
        if shared is None:
            shared = {plain(name): prefix + own + delimiter + str(800000 + number)
                      for number, (kind, name, *_) in enumerate(net["conn"]) if kind == "*P"}
        conn = []
        for kind, name, direction, rest, master in net["conn"]:
            if kind == "*P":
                continue
            conn.append(f"*I {prefix}{name} {direction} {' '.join(rest)}".rstrip())
        caps = [(rename(node), value) for node, value in ground(net)]
        res = [(rename(a), rename(b), value) for a, b, value in net["res"]]
        return conn, caps, res

    merged = set()
    for net in top.nets:
        name = net["name"]
        boundary = [(node_owner(pin, delimiter), pin.rpartition(delimiter)[2])
                    for kind, pin, _, _, master in net["conn"] if kind == "*I" and master in levels]
        shared_top = {plain(instance + delimiter + port): f"{name}{delimiter}{900000 + number}"
                      for number, (instance, port) in enumerate(boundary)}
        conn = [f"{kind} {pin} {direction} {' '.join(rest)}".rstrip()
                for kind, pin, direction, rest, master in net["conn"] if not (kind == "*I" and master in levels)]
        caps = [(shared_top.get(plain(node), node), value) for node, value in ground(net)]
        res = [(shared_top.get(plain(a), a), shared_top.get(plain(b), b), value) for a, b, value in net["res"]]
        for number, (instance, port) in enumerate(boundary):
            level = instances[instance]
            index = port_nets[level].get(plain(port))
            if index is None:
                sys.exit(f"{levels[level].path}: no net holds the port {port} of {instance}")
            merged.add((instance, index))
            inner = levels[level].nets[index]
            shared = {plain(pin): f"{name}{delimiter}{900000 + number}" for kind, pin, *_ in inner["conn"] if kind == "*P"}
            c, k, r = partition_net(instance, inner, shared, name)
            conn += c
            caps += k
            res += r
        write_net(name, conn, caps, res)

    # every other net of each partition instance, under its instance
    for instance, level in sorted(instances.items()):
        for index, net in enumerate(levels[level].nets):
            if (instance, index) in merged:
                continue
            conn, caps, res = partition_net(instance, net)
            write_net(instance + divider + net["name"], conn, caps, res)
    out.close()
    print(f"flat_spef: {len(top.nets)} top nets, {len(merged)} partition nets joined to them at their pins, "
          f"partition instances {' '.join(f'{i} ({l})' for i, l in sorted(instances.items()))}")


if __name__ == "__main__":
    main()
