# -----------------------------------------------------------------------------
# netlist.py : reader of gate-level Verilog netlists
# -----------------------------------------------------------------------------

import re

CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)


def plain(name):
    """Name without the escape and its closing space."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    """Cells, pin connections and ports of the top module, with its submodules."""

    def __init__(self, path, top=None):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S)
        if not modules:
            raise ValueError("%s: no module" % path)
        bodies = {plain(name): body for name, body in modules}
        self.top = top or plain(modules[-1][0])
        if self.top not in bodies:
            raise ValueError("%s: no module %s" % (path, self.top))
        self.path = path
        self.bodies = bodies
        self.ports, self.cells, self.aliases = self.parse(bodies[self.top])

    def parse(self, body):
        """Ports, cells and aliases of one module body."""
        ports = {}
        cells = {}
        aliases = []
        _, _, body = body.partition(";")
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = plain(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports["%s[%d]" % (name, bit)] = kind
                continue
            alias = ASSIGN.match(statement)
            if alias:
                aliases.append((plain(alias.group(1)), plain(alias.group(2))))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError("%s: statement not understood: %s" % (self.path, statement.strip()[:120]))
            master, name, pins = instance.groups()
            connections = {}
            for pin, net in CONNECTION.findall(pins.strip()):
                if net:
                    connections[plain(pin)] = plain(net)
            cells[plain(name)] = (plain(master), connections)
        return ports, cells, aliases

    def leaf_masters(self):
        """Count of each leaf cell, with kept submodules expanded."""
        counts = {}

        def expand(cells, factor, depth):
            if depth > 16:
                raise ValueError("%s: module nesting too deep" % self.path)
            for master, _ in cells.values():
                if master in self.bodies:
                    expand(self.parse(self.bodies[master])[1], factor, depth + 1)
                else:
                    counts[master] = counts.get(master, 0) + factor

        expand(self.cells, 1, 0)
        return counts

    def masters(self):
        return sorted({master for master, _ in self.cells.values()})

    def pins_on_nets(self):
        """Net to every (cell, pin) connected to it."""
        table = {}
        for name, (_, connections) in self.cells.items():
            for pin, net in connections.items():
                table.setdefault(net, []).append((name, pin))
        return table
