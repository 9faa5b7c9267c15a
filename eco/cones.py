"""Fan-in cones of the registers and outputs that a new synthesis of the top changed.

Both netlists come from the same synthesis script, so registers, ports and
the slices' pins keep their names while gates and nets are named anew. Each
end point (a register's data pins, an output port, a slice input) is a
function of its cone's leaves, which are register outputs, input ports, the
slices' outputs and clock gate outputs, named alike in both netlists. Cones
of the same structure are equal. Of the others, those that random values
at the leaves tell apart have changed, and the rest go to an SMT solver,
since a wide decode is almost never hit by random values. An end point that
changed, or that only the new netlist has, has its cone in the new netlist
written out as a patch for the layout.
"""
import argparse
import ast
import hashlib
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from capture_cones import base, compile_function  # noqa: E402
from netlist_connections import Netlist  # noqa: E402

import gzip  # noqa: E402

WIDTH = 512
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
DATA_PINS = {"DFFHQN": ("D",), "DFFASRHQN": ("D", "RESETN", "SETN"), "ICG": ("ENA", "SE")}


def register_key(name):
    """A register's name without the suffix that tells its reset and enable."""
    return SUFFIX.sub("", name)


def read_functions(paths):
    """{cell: ({output: (inputs, function on bit vectors)}, inputs)} of combinational cells."""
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
                    # the single-bit source negates with 1^x; on vectors that is MASK^x
                    source = re.sub(r"(?<![\w'])1(?![\w'])", "M", source)
                    inputs = sorted(set(re.findall(r"v\['(\w+)'\]", source)))
                    cells[cell][0][pin] = (inputs, eval(f"lambda v, M={MASK}: {source}"), source)
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None if depth < 2 else pin
                if depth < 2:
                    cell = None if depth < 1 else cell
    return cells


def smt_expression(node, pins):
    """SMT-LIB term of a compiled Liberty function: M^x is not, & and, | or, ^ xor."""
    if isinstance(node, ast.Name):
        return "true"
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    if isinstance(node, ast.Subscript):
        return pins[node.slice.value]
    left, right = node.left, node.right
    if isinstance(node.op, ast.BitXor) and isinstance(left, ast.Name):
        return f"(not {smt_expression(right, pins)})"
    operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
    return f"({operator} {smt_expression(left, pins)} {smt_expression(right, pins)})"


def differ_by_solver(pairs, old, new, folder):
    """For each (old net, new net), whether some leaf values tell them apart."""
    if not pairs:
        return []
    lines = ["(set-logic QF_UF)"]
    defined = set()
    checks = []
    for old_net, new_net in pairs:
        checks.append((old.smt(old_net, "old", defined, lines), new.smt(new_net, "new", defined, lines)))
    for old_term, new_term in checks:
        lines.append(f"(push 1)(assert (not (= {old_term} {new_term})))(check-sat)(pop 1)")
    problem = Path(folder) / "cones.smt2"
    problem.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", str(problem)], capture_output=True, text=True, check=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or set(answers) - {"sat", "unsat"}:
        raise RuntimeError(f"the solver gave {len(answers)} answers for {len(pairs)} checks")
    return [answer == "sat" for answer in answers]


def leaf_value(*identity):
    digest = hashlib.shake_256(repr(identity).encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


class Design:
    """One netlist: its drivers, leaves and end points."""

    def __init__(self, path, cells, blocks):
        self.netlist = Netlist(path)
        self.cells = cells
        self.driver = {}
        self.leaf = {}
        self.registers = {}
        for name, (cell, pins) in self.netlist.instances.items():
            kind = base(cell)
            if cell in blocks:
                for pin, nets in pins.items():
                    if (cell, pin) in blocks[cell]:
                        for index, net in enumerate(reversed(nets)):
                            self.leaf[net] = ("block", name, pin, index)
            elif FLOP.match(kind) or CLOCK_GATE.match(kind):
                self.registers[register_key(name)] = name
                for pin in ("QN", "GCLK"):
                    for net in pins.get(pin, []):
                        self.leaf[net] = ("register", register_key(name))
            elif kind in cells:
                for pin in cells[kind][0]:
                    for net in pins.get(pin, []):
                        self.driver[net] = (name, pin)
            else:
                raise ValueError(f"{path}: no function for {cell} ({name})")
        for port, (direction, _) in self.netlist.ports.items():
            if direction == "input":
                for net in self.netlist.port_bits(port):
                    self.leaf[net] = ("port", net)
        self.values = {}
        self.hashes = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.leaf:
                self.values[current] = leaf_value(*self.leaf[current])
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError(f"net {current} has no driver")
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs, function, _ = self.cells[base(cell)][0][pin]
            missing = [pins[each][0] for each in inputs if pins[each][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({each: self.values[pins[each][0]] for each in inputs})
            stack.pop()
        return self.values[net]

    def end_points(self, blocks):
        """{end point: net} for register data pins, output ports and block inputs."""
        points = {}
        for key, name in self.registers.items():
            cell, pins = self.netlist.instances[name]
            kind = base(cell)
            for prefix, data_pins in DATA_PINS.items():
                if kind.startswith(prefix):
                    for pin in data_pins:
                        if pins.get(pin):
                            points[("register", key, pin)] = pins[pin][0]
            for pin in ("CLK",):
                if pins.get(pin):
                    points[("clock", key, pin)] = pins[pin][0]
        for port, (direction, _) in self.netlist.ports.items():
            if direction == "output":
                for net in self.netlist.port_bits(port):
                    points[("port", net, "")] = net
        for name, (cell, pins) in self.netlist.instances.items():
            if cell in blocks:
                for pin, nets in pins.items():
                    if (cell, pin) not in blocks[cell]:
                        for index, net in enumerate(reversed(nets)):
                            points[("block", name, f"{pin}[{index}]" if len(nets) > 1 else pin)] = net
        return points

    def signature(self, net):
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        return self.value(net)

    def structure(self, net):
        """A hash of the cone's gates and wiring down to its leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current in self.leaf or current in ("1'b0", "1'b1"):
                self.hashes[current] = repr(self.leaf.get(current, current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs = sorted(self.cells[base(cell)][1])
            missing = [pins[each][0] for each in inputs if pins[each][0] not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = base(cell) + pin + "".join(f"|{each}={self.hashes[pins[each][0]]}" for each in inputs)
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def smt(self, net, prefix, defined, lines):
        """Defines the net and its cone in SMT-LIB; returns the net's term."""
        def term(each):
            if each in ("1'b0", "1'b1"):
                return "true" if each == "1'b1" else "false"
            if each in self.leaf:
                leaf = "|leaf " + " ".join(str(part) for part in self.leaf[each]) + "|"
                if leaf not in defined:
                    defined.add(leaf)
                    lines.append(f"(declare-const {leaf} Bool)")
                return leaf
            return f"|{prefix} {each}|"

        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.leaf or current in ("1'b0", "1'b1") or term(current) in defined:
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs, _, source = self.cells[base(cell)][0][pin]
            missing = [pins[each][0] for each in inputs
                       if pins[each][0] not in self.leaf and pins[each][0] not in ("1'b0", "1'b1")
                       and term(pins[each][0]) not in defined]
            if missing:
                stack.extend(missing)
                continue
            expression = smt_expression(ast.parse(source, mode="eval").body,
                                        {each: term(pins[each][0]) for each in inputs})
            lines.append(f"(define-fun {term(current)} () Bool {expression})")
            defined.add(term(current))
            stack.pop()
        return term(net)

    def cone(self, net, cells, kept):
        """Adds the gates of a net's fan-in cone to cells, down to its leaves and to the nets in kept."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.leaf or current not in self.driver or current in kept:
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            for pin, nets in self.netlist.instances[name][1].items():
                if pin in self.cells[base(self.netlist.instances[name][0])][1]:
                    stack.extend(nets)


def block_outputs(liberty):
    """{cell: {(cell, pin)}} of the output pins of the hardened blocks' Liberty."""
    blocks = {}
    cell = pin = None
    depth = 0
    for line in Path(liberty).read_text().splitlines():
        stripped = line.strip()
        if depth == 1 and stripped.startswith("cell ("):
            cell = stripped.split("(")[1].split(")")[0].strip().strip('"')
            blocks[cell] = set()
        elif depth == 2 and cell and (stripped.startswith("pin (") or stripped.startswith("bus (")):
            pin = stripped.split("(")[1].split(")")[0].strip().strip('"')
            if re.search(r"direction\s*:\s*output", stripped):
                blocks[cell].add((cell, pin))
        elif depth == 3 and pin and re.match(r"direction\s*:\s*output", stripped):
            blocks[cell].add((cell, pin))
        depth += line.count("{") - line.count("}")
        if depth < 3:
            pin = None if depth < 2 else pin
    return blocks


def net_spec(design, net, local, kept):
    """How the layout finds a net: a leaf by its owner, a kept net by its name, else a net of the patch."""
    if net in ("1'b0", "1'b1"):
        raise ValueError("constant nets are not supported in a patch")
    if net in kept:
        return "kept", kept[net]
    leaf = design.leaf.get(net)
    if leaf is None:
        return "net", local.setdefault(net, f"eco_net_{len(local)}")
    kind = leaf[0]
    if kind == "register":
        return "register", leaf[1]
    if kind == "port":
        return "port", leaf[1]
    _, name, pin, index = leaf
    width = len(design.netlist.instances[name][1][pin])
    return "block", f"{name}/{pin}[{index}]" if width > 1 else f"{name}/{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--blocks", required=True, help="Liberty of the hardened blocks")
    parser.add_argument("--layout", required=True, help="netlist of the layout that takes the patch")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_functions(arguments.liberty)
    blocks = block_outputs(arguments.blocks)
    old = Design(arguments.old, cells, blocks)
    new = Design(arguments.new, cells, blocks)
    old_points = old.end_points(blocks)
    new_points = new.end_points(blocks)

    changed = []
    unsure = []
    for point, net in sorted(new_points.items()):
        kind = point[0]
        if point not in old_points:
            changed.append(point)
        elif kind == "clock":
            if new.leaf.get(net, ("net", net)) != old.leaf.get(old_points[point], ("net", old_points[point])):
                changed.append(point)
        elif new.structure(net) == old.structure(old_points[point]):
            continue
        elif new.signature(net) != old.signature(old_points[point]):
            changed.append(point)
        else:
            unsure.append(point)
    folder = Path(arguments.patch).parent
    proved = differ_by_solver([(old_points[point], new_points[point]) for point in unsure], old, new, folder)
    changed += [point for point, differs in zip(unsure, proved) if differs]
    changed.sort()
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))

    # a gate of the new cone whose structure the old netlist has too is
    # found in the layout by its old net, where that net is still there
    layout_nets = set()
    for _, pins in Netlist(arguments.layout).instances.values():
        for nets in pins.values():
            layout_nets.update(nets)
    twins = {}
    for net in old.driver:
        if net in layout_nets and "[" not in net:
            twins.setdefault(old.structure(net), net)
    candidates = set()
    for point in changed:
        if point[0] != "clock":
            new.cone(new_points[point], candidates, {})
    kept = {}
    for name in candidates:
        for pin in new.cells[base(new.netlist.instances[name][0])][0]:
            for net in new.netlist.instances[name][1].get(pin, []):
                twin = twins.get(new.structure(net))
                if twin:
                    kept[net] = twin
    cone = set()
    for point in changed:
        if point[0] != "clock":
            new.cone(new_points[point], cone, kept)
    used = set()

    local = {}
    lines = []
    for key in added:
        name = new.registers[key]
        cell, pins = new.netlist.instances[name]
        lines.append(f"register {key} {name} {cell}")
    for name in sorted(cone):
        cell, pins = new.netlist.instances[name]
        lines.append(f"cell {name} {cell}")
        for pin, nets in sorted(pins.items()):
            if len(nets) == 1 and nets[0]:
                spec = net_spec(new, nets[0], local, kept)
                lines.append(f"pin {name} {pin} {' '.join(spec)}")
                if spec[0] == "kept":
                    used.add(spec[1])
    for point in changed:
        kind, owner, pin = point
        net = new_points[point]
        if kind == "clock":
            source = new.leaf.get(net)
            if source is None or source[0] not in ("port", "register"):
                raise ValueError(f"clock of {owner} comes through logic")
            lines.append(f"clock {owner} {source[0]} {source[1]}")
        else:
            spec = net_spec(new, net, local, kept)
            lines.append(f"end {kind} {owner} {pin or '-'} {' '.join(spec)}")
            if spec[0] == "kept":
                used.add(spec[1])
    for key in removed:
        lines.append(f"remove {key} {old.registers[key]}")
    Path(arguments.patch).write_text("\n".join(lines) + "\n")

    kinds = {}
    for point in changed:
        kinds[point[0]] = kinds.get(point[0], 0) + 1
    with open(arguments.report, "w") as report:
        print(f"end points changed: {len(changed)} "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())), file=report)
        print(f"registers added: {len(added)}, removed: {len(removed)}", file=report)
        print(f"end points of another structure: {len(unsure)} left to the solver, "
              f"{sum(proved)} of them changed", file=report)
        print(f"cone gates to copy: {len(cone)}, new nets: {len(local)}, layout nets reused: {len(used)}",
              file=report)
        for point in changed:
            print("changed " + " ".join(part for part in point if part), file=report)
    print(Path(arguments.report).read_text().split("\nchanged")[0])


if __name__ == "__main__":
    main()
