import re
from pathlib import Path

from common import CannotRun, existing

# OpenSTA does not join a net's parasitics across a hierarchical pin. A net that crosses a partition
# boundary is therefore taken out of both SPEFs and written, joined at the pin, to a third file whose
# names are all flat. The partition's remaining nets are read with -path for each copy.

OUTPUTS = ("gather_splitter_outer.spef", "gather_way_inner.spef", "boundary.spef")
HEADER_UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NAMED = re.compile(r"\*(\d+)")


class Spef:
    """A SPEF split into its header and its nets, with the name map expanded."""

    def __init__(self, path, design):
        self.path = existing(path, f"SPEF of {design}")
        self.header = []
        self.units = {}
        self.names = {}
        self.divider = None
        self.delimiter = None
        lines = self.path.read_text(errors="replace").splitlines()
        index = 0
        while index < len(lines) and not lines[index].startswith(("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS",
                                                                   "*GROUND_NETS")):
            line = lines[index]
            words = line.split()
            if words[:1] == ["*DESIGN"] and words[1].strip('"') != design:
                raise CannotRun(f"{self.path} is the SPEF of {words[1]}, not of {design}")
            if words[:1] == ["*DIVIDER"]:
                self.divider = words[1]
            if words[:1] == ["*DELIMITER"]:
                self.delimiter = words[1]
            if words[:1] and words[0] in HEADER_UNITS:
                self.units[words[0]] = " ".join(words[1:])
            self.header.append(line)
            index += 1
        if self.divider != "/" or self.delimiter != ":":
            raise CannotRun(f"{self.path}: divider {self.divider} and delimiter {self.delimiter}, where / and : are read")
        if lines[index:index + 1] == ["*NAME_MAP"]:
            index += 1
            while index < len(lines) and not lines[index].startswith(("*PORTS", "*D_NET", "*POWER_NETS",
                                                                       "*GROUND_NETS")):
                words = lines[index].split(maxsplit=1)
                if len(words) == 2 and words[0].startswith("*"):
                    self.names[words[0][1:]] = words[1].strip()
                index += 1
        self.preamble = []
        while index < len(lines) and not lines[index].startswith("*D_NET"):
            self.preamble.append(self.expand(lines[index]))
            index += 1
        self.nets = []
        net = None
        for line in lines[index:]:
            if line.startswith("*D_NET"):
                net = [self.expand(line)]
                self.nets.append(net)
            elif net is not None:
                net.append(self.expand(line) if line.strip() else line)
                if line.startswith("*END"):
                    net = None
        if not self.nets:
            raise CannotRun(f"{self.path} holds no nets")

    def expand(self, line):
        if "*" not in line or not self.names:
            return line
        return NAMED.sub(lambda match: self.names.get(match.group(1), match.group(0)), line)


def net_parts(net):
    """Name, total capacitance and the connection, capacitance and resistance lines of a D_NET."""
    words = net[0].split()
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in net[1:]:
        word = line.split()[0] if line.split() else ""
        if word in parts:
            section = word
        elif word == "*END":
            break
        elif section and word:
            parts[section].append(line.split())
    return words[1], float(words[2]), parts


def stitch(top_path, way_path, instances, folder):
    """Write the top's and the partition's SPEF without the boundary nets, and the boundary nets joined.

    Returns the three paths. A boundary net is named after its net in the top, holds the partition's
    nodes with the copy's path in front, and joins the two at the node of the hierarchical pin.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    top = Spef(top_path, "gather_splitter")
    way = Spef(way_path, "gather_way")
    for unit in HEADER_UNITS:
        if top.units.get(unit) != way.units.get(unit):
            raise CannotRun(f"{unit} differs: {top.units.get(unit)} in {top.path}, {way.units.get(unit)} in {way.path}")

    # PARTITION PORT NETS
    port_nets = {}
    inner = []
    for net in way.nets:
        name, total, parts = net_parts(net)
        ports = [words[1] for words in parts["*CONN"] if words[0] == "*P"]
        if ports:
            for port in ports:
                port_nets[port] = (name, total, parts, ports)
        else:
            inner.append(net)

    # TOP BOUNDARY NETS
    crossing = re.compile(r"^(%s):(.+)$" % "|".join(re.escape(instance) for instance in instances))
    outer = []
    boundary = []
    for net in top.nets:
        name, total, parts = net_parts(net)
        pins = [crossing.match(words[1]) for words in parts["*CONN"] if words[0] == "*I"]
        pins = [(match.group(1), match.group(2)) for match in pins if match]
        if pins:
            boundary.append((name, total, parts, pins))
        else:
            outer.append(net)

    # JOINED NETS
    # Partition nodes take the copy's path. The partition's port node becomes the hierarchical pin's
    # node of the top net, which joins the two networks.
    def renamed(instance, token, ports):
        if ":" not in token and token in ports:
            return f"{instance}:{token}"
        return f"{instance}/{token}"

    joined = []
    used = set()
    for name, total, parts, pins in boundary:
        connections = [words for words in parts["*CONN"] if not (words[0] == "*I" and crossing.match(words[1]))]
        capacitances = [words[1:] for words in parts["*CAP"]]
        resistances = [words[1:] for words in parts["*RES"]]
        for instance, pin in pins:
            if pin not in port_nets:
                continue  # a partition pin that no net inside reaches
            inner_name, inner_total, inner_parts, ports = port_nets[pin]
            if len(ports) > 1:
                raise CannotRun(f"partition net {inner_name} reaches several ports ({' '.join(ports)})")
            used.add(inner_name)
            total += inner_total
            for words in inner_parts["*CONN"]:
                if words[0] == "*I":
                    connections.append([words[0], renamed(instance, words[1], ports)] + words[2:])
            for words in inner_parts["*CAP"]:
                capacitances.append([renamed(instance, token, ports) for token in words[1:-1]] + [words[-1]])
            for words in inner_parts["*RES"]:
                resistances.append([renamed(instance, words[1], ports), renamed(instance, words[2], ports), words[3]])
        lines = [f"*D_NET {name} {total:g}", "*CONN"]
        lines += [" ".join(words) for words in connections]
        lines.append("*CAP")
        lines += [f"{number} {' '.join(words)}" for number, words in enumerate(capacitances, 1)]
        lines.append("*RES")
        lines += [f"{number} {' '.join(words)}" for number, words in enumerate(resistances, 1)]
        lines += ["*END", ""]
        joined.append("\n".join(lines))

    # Port nets of the partition that reach no top net stay with the partition's nets.
    for net in way.nets:
        name, total, parts = net_parts(net)
        if name not in used and any(words[0] == "*P" for words in parts["*CONN"]):
            inner.append(net)

    outputs = [folder / name for name in OUTPUTS]
    with open(outputs[0], "w") as writing:
        writing.write("\n".join(top.header + top.preamble) + "\n")
        for net in outer:
            writing.write("\n".join(net) + "\n")
    with open(outputs[1], "w") as writing:
        writing.write("\n".join(way.header + way.preamble) + "\n")
        for net in inner:
            writing.write("\n".join(net) + "\n")
    with open(outputs[2], "w") as writing:
        writing.write("\n".join(top.header) + "\n")
        writing.write("\n".join(joined))
    return outputs, len(boundary)
