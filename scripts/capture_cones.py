"""Values that a capture cycle loads into each scan flop, from the netlist's logic cones in three-valued logic."""
import gzip
import itertools
import re
import sys

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF(ASR)?HQN")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()'])")
MAX_UNKNOWN = 10


def base(cell):
    return THRESHOLD.sub("", cell)


def compile_function(text):
    """Python source of a Liberty function over a dict v of 0 and 1."""
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # precedence, highest first: ! and ', ^, * and & and juxtaposition, + and |
    def primary():
        token = take()
        if token == "!":
            return f"(1^{primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = token
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(1^{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result}^{primary()})"
        return result

    def both():
        result = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{both()})"
        return result

    source = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return source


def read_liberty(paths):
    """{cell: ({output: (inputs, function)}, set of input pins)} of combinational cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        depth = 0
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell ("):
                    cell = base(stripped.split("(")[1].split(")")[0].strip().strip('"'))
                    cells.setdefault(cell, ({}, set()))
                elif depth == 2 and cell and stripped.startswith("pin ("):
                    pin = stripped.split("(")[1].split(")")[0].strip().strip('"')
                    direction = None
                elif depth == 3 and pin and stripped.startswith("direction"):
                    direction = stripped.split(":")[1].strip(" ;")
                    if direction == "input":
                        cells[cell][1].add(pin)
                elif depth == 3 and pin and stripped.startswith("function") and direction == "output":
                    text = stripped.split(":", 1)[1].strip(" ;").strip('"')
                    source = compile_function(text)
                    inputs = sorted(set(re.findall(r"v\['(\w+)'\]", source)))
                    cells[cell][0][pin] = (inputs, eval(f"lambda v: {source}"))
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None if depth < 2 else pin
                if depth < 2:
                    cell = None if depth < 1 else cell
    return cells


class Cones:
    """Net values of one level for given flop states and port values."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.flops = {}
        self.plain_flops = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = base(cell)
            if SCAN_FLOP.match(kind) or PLAIN_FLOP.match(kind):
                (self.flops if SCAN_FLOP.match(kind) else self.plain_flops)[name] = pins
                for net in pins.get("QN", []):
                    self.driver[net] = (name, "QN")
            elif kind in cells:
                for pin in cells[kind][0]:
                    for net in pins.get(pin, []):
                        self.driver[net] = (name, pin)
            elif CLOCK_GATE.match(kind):
                for net in pins.get("GCLK", []):
                    self.driver[net] = (name, "GCLK")

    def evaluate(self, ports, state):
        """ports: {net: 0 or 1}; state: {flop: 0, 1 or None}. Returns a function net -> 0, 1 or None."""
        values = dict(ports)
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

        def value(net):
            if net in values:
                return values[net]
            values[net] = None
            found = self.driver.get(net)
            if found is None:
                return None
            name, pin = found
            cell, pins = self.netlist.instances[name]
            if pin == "QN":
                bit = state.get(name)
                result = None if bit is None else 1 - bit
            elif pin == "GCLK":
                result = None
            else:
                inputs, function = self.cells[base(cell)][0][pin]
                known, unknown = {}, []
                for name_in in inputs:
                    nets = pins.get(name_in, [])
                    bit = value(nets[0]) if len(nets) == 1 else None
                    if bit is None:
                        unknown.append(name_in)
                    else:
                        known[name_in] = bit
                if not unknown:
                    result = function(known)
                elif len(unknown) > MAX_UNKNOWN:
                    result = None
                else:
                    seen = set()
                    for bits in itertools.product((0, 1), repeat=len(unknown)):
                        seen.add(function({**known, **dict(zip(unknown, bits))}))
                        if len(seen) > 1:
                            break
                    result = seen.pop() if len(seen) == 1 else None
            values[net] = result
            return result

        return value

    def pin_value(self, value, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        if len(nets) != 1:
            return None
        net = nets[0]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        return value(net)

    def settle_plain_flops(self, ports, state, rounds=4):
        """States of the flops outside the chains after many shift cycles."""
        state = dict(state)
        for name in self.plain_flops:
            state[name] = None
        for _ in range(rounds):
            value = self.evaluate(ports, state)
            changed = False
            for name in self.plain_flops:
                reset, setting, data = (self.pin_value(value, name, pin) for pin in ("RESETN", "SETN", "D"))
                if "RESETN" not in self.plain_flops[name]:
                    after = data
                elif reset == 0:
                    after = 0
                elif setting == 0 and reset == 1:
                    after = 1
                elif reset == 1 and setting == 1:
                    after = data
                else:
                    after = None
                changed |= after != state[name]
                state[name] = after
            if not changed:
                break
        return state

    def clock_enable(self, value, name):
        """1 where the flop's clock pin sees the capture edge, 0 where a clock gate holds it, else None."""
        nets = self.netlist.instances[name][1].get("CLK", [])
        enable = 1
        net = nets[0] if len(nets) == 1 else None
        for _ in range(200):
            if net is None:
                return None
            if net == "clk":
                return enable
            found = self.driver.get(net)
            cell = self.netlist.instances[found[0]][0] if found else None
            if found is None:
                return None
            if found[1] == "GCLK":
                gate = self.pin_value(value, found[0], "ENA")
                test = self.pin_value(value, found[0], "SE")
                opened = 1 if 1 in (gate, test) else 0 if (gate, test) == (0, 0) else None
                if opened == 0:
                    return 0
                if opened is None:
                    enable = None
            elif not BUFFER.match(base(cell)):
                return None
            inputs = self.netlist.instances[found[0]][1].get("CLK" if found[1] == "GCLK" else "A", [])
            net = inputs[0] if len(inputs) == 1 else None
        return None

    def capture(self, ports, state, shift_ports):
        """Flop state after one capture edge: 0, 1 or None for each scan flop."""
        state = self.settle_plain_flops(shift_ports, state)
        value = self.evaluate(ports, state)
        after = {}
        for name in self.flops:
            enable = self.clock_enable(value, name)
            select, data, shifted = (self.pin_value(value, name, pin) for pin in ("SE", "D", "SI"))
            if select == 0:
                loaded = data
            elif select == 1:
                loaded = shifted
            else:
                loaded = data if data == shifted else None
            if enable == 1:
                after[name] = loaded
            elif enable == 0:
                after[name] = state.get(name)
            else:
                after[name] = loaded if loaded is not None and loaded == state.get(name) else None
        return after
