# Flat netlist reader

import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}


def plain_name(name):
    """Return an instance or net name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = plain_name(name)
            pins = {pin: net for pin, net in CONNECTION.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise SystemExit(f"{path}: no cell instances found")

    def pad_of_port(self, port):
        """Return the pad instance wired to a top-level port."""
        for name, pins in self.pins.items():
            if self.cells[name].startswith("sg13g2_IOPad") and pins.get("pad") == port:
                return name
        raise SystemExit(f"{self.path}: no pad on port {port}")

    def source_of(self, net):
        """Follow a net back through buffers and inverters to the cell that drives it."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            cell = self.cells[name]
            if cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                net = self.pins[name]["A"]
                continue
            return name
        return None

    def instances(self, prefix):
        return sorted(name for name, cell in self.cells.items() if cell.startswith(prefix))


def escaped(name):
    """Write an instance name as a Verilog identifier."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "
