# ============================================================================
# scan_netlist.py : scan chains traced through a gate-level netlist
# ============================================================================
import re

SCAN_FLOP = re.compile(r"__s(e)?df")
LOCKUP = re.compile(r"__dlx[tb]")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire ", "input ", "output ", "inout ")):
                continue
            if statement.startswith("assign"):
                match = ASSIGN.match(statement)
                if match:
                    self.join(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "endmodule"):
                continue
            cell, name = match.group(1), net_name(match.group(2))
            self.cells[name] = cell
            self.pins[name] = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}

        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                net = self.find(net)
                pins[pin] = net
                if pin in ("Q", "X", "Y", "Q_N", "GCLK", "HI", "LO") or pin.startswith("dout"):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # ---------------------------------------------------------------- net aliases
    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    # ---------------------------------------------------------------- scan paths
    def scan_successors(self, net, inverted=False, depth=0):
        """Scan data inputs, lockup latches and ports reached from a net."""
        found = []
        net = self.find(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if pin == "SCD" and SCAN_FLOP.search(cell):
                found.append(("flop", name, inverted))
            elif pin == "D" and LOCKUP.search(cell):
                found.append(("lockup", name, inverted))
            elif pin == "A" and depth < 64 and BUFFER.search(cell):
                found += self.scan_successors(self.pins[name].get("X", ""), inverted, depth + 1)
            elif pin == "A" and depth < 64 and INVERTER.search(cell):
                found += self.scan_successors(self.pins[name].get("Y", ""), not inverted, depth + 1)
        return found

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.search(cell)]

    def trace(self, chain):
        """Flops of one chain from scan_in to scan_out, with its problems."""
        flops, lockups, problems = [], [], []
        seen = set()
        net, inverted = f"scan_in[{chain}]", False
        while True:
            successors = [item for item in self.scan_successors(net, inverted)
                          if not (item[0] == "port" and item[1] != f"scan_out[{chain}]")]
            if not successors:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                problems.append(f"chain {chain} ends at {where} without reaching scan_out[{chain}]")
                break
            if len(successors) > 1:
                names = ", ".join(item[1] for item in successors[:4])
                problems.append(f"chain {chain} forks after {len(flops)} flops into {names}")
                break
            kind, name, inverted = successors[0]
            if kind == "port":
                break
            if name in seen:
                problems.append(f"chain {chain} loops back to {name}")
                break
            seen.add(name)
            if kind == "lockup":
                lockups.append(name)
            else:
                flops.append(name)
            net = self.pins[name].get("Q", "")
        if inverted:
            problems.append(f"chain {chain} inverts its data")
        return flops, lockups, problems


def stitch_report(path):
    """Chain lengths and lockup count from the stitching line of a layout log."""
    pattern = re.compile(r"scan stitch: (\d+) flip-flops in (\d+) chains \(([\d, ]+)\).*?(\d+) lockup latches")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                lengths = [int(value) for value in match.group(3).split(",")]
                return int(match.group(1)), lengths, int(match.group(4))
    return None
