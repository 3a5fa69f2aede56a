#!/usr/bin/env python3
"""Functional ECO: copy the changed registers' fan-in cones of a new netlist into a routed layout's netlist.

Both netlists are read as flat structural Verilog. Nets are compared by structure from the registers, ports,
macro pins and constants, which keep their names, and nets that agree on random values are then proved equal
on truth tables or by the z3 solver. Gates and wires of the layout that compute the same function as a net of
the new netlist are reused and only the rest is created. The result is a Tcl script of
odb edits for flow/slice/eco_edit.tcl, the new flops with their clock gates, and a report.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
CELL = re.compile(r"^(.*?)x(p?\d+f?)_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|HA)\d?$|^(MAJ|FA)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
SCAN_PORTS = re.compile(r"^scan_(in|out)\[\d+\]$")


class NetlistError(Exception):
    pass


def odb_name(token):
    """The database's form of a Verilog name: escaped names keep their brackets as \\[ and \\]."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def plain(name):
    return name.replace("\\", "")


def register_key(instance):
    """A register's name without the escapes and the suffix that synthesis gives its cell type."""
    return re.sub(r"\$.*$", "", plain(instance))


def function_of(master):
    match = CELL.match(master)
    if not match:
        return master
    name = match.group(1)
    if name.startswith("HB") or name == "BUF":
        return "BUF"
    if name == "CKINVDC":
        return "INV"
    return name


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def liberty_formula(text):
    """A Liberty function as a format string of SMT-LIB terms, with each input pin as {PIN}."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def chain(operator, items):
        return items[0] if len(items) == 1 else f"({operator} {' '.join(items)})"

    def sum_of():
        items = [xor_of()]
        while peek() in ("+", "|"):
            take()
            items.append(xor_of())
        return chain("or", items)

    def xor_of():
        items = [product()]
        while peek() == "^":
            take()
            items.append(product())
        return chain("xor", items)

    def product():
        items = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            items.append(factor())
        return chain("and", items)

    def factor():
        token = take()
        if token == "!":
            term = f"(not {factor()})"
        elif token == "(":
            term = sum_of()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {text}")
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        else:
            term = "{" + token + "}"
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    formula = sum_of()
    if position != len(tokens):
        raise NetlistError(f"cannot read Liberty function {text}")
    return formula


def read_liberty_functions(paths, formulas):
    """Output functions of the combinational cells, as Python expressions over a dict of input values. The
    same functions go into formulas as SMT-LIB terms."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    formulas.setdefault(cell, {})[pin] = liberty_formula(expression)
                    expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
                    expression = re.sub(r"\b1\b", "(-1)", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = eval(f"lambda v: {expression}")
    return functions


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.lef_pins = lef_pins
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse(open(path).read())
        self.connect()

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        modules = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: unexpected end")
            token = tokens[position]
            if expected is not None and token != expected:
                raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {position}")
            position += 1
            return token

        def peek():
            return tokens[position] if position < len(tokens) else None

        def declared_range():
            if peek() != "[":
                return None
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            return high, low

        def bits(name):
            found = self.ranges.get(name)
            if found is None:
                return [name]
            high, low = found
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        def expression():
            token = take()
            if token == "{":
                result = []
                while True:
                    result.extend(expression())
                    if take() == "}":
                        return result
            if re.match(r"\d+'", token):
                value = token.split("'")[1][1:]
                base = token.split("'")[1][0].lower()
                width = int(token.split("'")[0])
                number = int(value.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
            name = odb_name(token)
            if peek() == "[" and not token.startswith("\\"):
                take("[")
                high = int(take())
                if peek() == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            return bits(name)

        while position < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module, the netlist must be flat")
                take()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                found = declared_range()
                while True:
                    name = odb_name(take())
                    if found:
                        self.ranges[name] = found
                    if token != "wire":
                        for bit in bits(name):
                            self.ports[bit] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token == "endmodule":
                continue
            else:
                master = token
                name = odb_name(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    nets = [] if peek() == ")" else expression()
                    take(")")
                    if len(nets) == 1 and not self.is_bus_pin(master, pin):
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if master not in self.lef_pins:
                    raise NetlistError(f"{self.path}: no LEF for master {master} of {name}")
                self.instances[name] = {"master": master, "pins": pins}

    def is_bus_pin(self, master, pin):
        return f"{pin}[0]" in self.lef_pins.get(master, {})

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise NetlistError(f"{self.path}: assign loop at {net}")
        return net

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads[self.resolve(port)].append(("port", port))
        for name, instance in self.instances.items():
            directions = self.lef_pins[instance["master"]]
            for pin, net in list(instance["pins"].items()):
                net = self.resolve(net)
                instance["pins"][pin] = net
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{self.path}: {instance['master']} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.instances[name]["master"]
        if not CELL.match(master):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if SEQUENTIAL.match(master):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "physical"
        return "logic"

    def inputs(self, name):
        directions = self.lef_pins[self.instances[name]["master"]]
        return {pin: net for pin, net in self.instances[name]["pins"].items() if directions.get(pin) == "INPUT"}


class Structure:
    """Interned structural keys, shared by both netlists so that equal functions get equal numbers."""

    def __init__(self):
        self.numbers = {}
        self.keys = []

    def intern(self, key):
        number = self.numbers.get(key)
        if number is None:
            number = len(self.keys)
            self.numbers[key] = number
            self.keys.append(key)
        return number

    @staticmethod
    def ordered(function, children):
        """Inputs in an order that does not depend on which of two like pins a net is on."""
        if SYMMETRIC.match(function):
            return [("", child) for child in sorted(child for _, child in children)]
        if GROUPED.match(function):
            groups = defaultdict(list)
            for pin, child in children:
                groups[pin[0]].append(child)
            return [("", tuple(sorted(group))) for group in sorted(tuple(sorted(group)) for group in groups.values())]
        return children

    def canonize(self, netlist):
        memo = {}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))

        def visit(net):
            if net in memo:
                return memo[net]
            memo[net] = None
            if re.fullmatch(r"1'b[01]", net):
                result = self.intern(("const", net[-1]))
            elif net not in netlist.driver:
                result = self.intern(("open", netlist.path, net))
            else:
                name, pin = netlist.driver[net]
                if name == "port":
                    result = self.intern(("port", pin))
                else:
                    kind = netlist.kind(name)
                    master = netlist.instances[name]["master"]
                    if kind == "register":
                        result = self.intern(("register", register_key(name), pin))
                    elif kind == "gate":
                        result = self.intern(("gate", plain(name), pin))
                    elif kind == "macro":
                        result = self.intern(("macro", plain(name), pin))
                    elif kind == "tie":
                        result = self.intern(("const", "1" if master.startswith("TIEHI") else "0"))
                    else:
                        function = function_of(master)
                        children = [(input_pin, visit(input_net))
                                    for input_pin, input_net in sorted(netlist.inputs(name).items())]
                        if any(child is None for _, child in children):
                            raise NetlistError(f"{netlist.path}: combinational loop through {name}")
                        if function == "BUF":
                            result = children[0][1]
                        elif function == "INV" and self.keys[children[0][1]][0] == "logic" \
                                and self.keys[children[0][1]][1] == "INV":
                            result = self.keys[children[0][1]][3][0][1]
                        else:
                            children = self.ordered(function, children)
                            result = self.intern(("logic", function, pin, tuple(children)))
            memo[net] = result
            return result

        for net in list(netlist.driver) + [net for net in netlist.loads if net not in netlist.driver]:
            visit(net)
        return memo


class Simulation:
    """Values of every net of a netlist for random values at its registers, ports and macro outputs."""

    WIDTH = 256

    def __init__(self, netlist, keys, structure, functions, seed=7):
        self.netlist = netlist
        self.keys = keys
        self.structure = structure
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.seed = seed
        self.values = {}

    def leaf_value(self, key):
        kind_key = self.structure.keys[key]
        if kind_key[0] == "const":
            return self.mask if kind_key[1] == "1" else 0
        import random
        return random.Random(f"{self.seed}:{kind_key!r}").getrandbits(self.WIDTH)

    def value(self, net):
        found = self.values.get(net)
        if found is not None:
            return found
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic":
            result = self.leaf_value(self.keys[net])
        else:
            name, pin = driver
            inputs = {input_pin: self.value(input_net) for input_pin, input_net in netlist.inputs(name).items()}
            result = self.functions[netlist.instances[name]["master"]][pin](inputs) & self.mask
        self.values[net] = result
        return result


def truth_tables(count):
    """Bit patterns of count variables over all 2**count assignments."""
    size = 1 << count
    tables = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = 2 * block
        pattern = 0
        for start in range(0, size, period):
            pattern |= unit << start
        tables.append(pattern)
    return tables, (1 << size) - 1


class Solver:
    """Equivalence queries to an SMT solver that runs beside the script, one scope a query."""

    def __init__(self, command, timeout_ms):
        import shutil
        import subprocess
        if shutil.which(command) is None:
            raise NetlistError(f"the SMT solver {command} is not installed")
        self.process = subprocess.Popen([command, "-in", f"-t:{timeout_ms}"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)

    def unsatisfiable(self, lines):
        """True if the assertions cannot hold together, False if they can, None if the solver gave up."""
        self.process.stdin.write("(push 1)\n" + "\n".join(lines) + "\n(check-sat)\n(pop 1)\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise NetlistError(f"the SMT solver answered '{answer}'")
        return {"unsat": True, "sat": False}.get(answer)

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def read_register_list(path):
    entries = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            entries.append(register_key(line.split()[0]))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changed", required=True, help="changed registers, one name or pattern a line")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files of the combinational cells, for their functions")
    parser.add_argument("--tcl", required=True, help="odb edit script to write")
    parser.add_argument("--flops", required=True, help="new flops with their clock sources, to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--reference", help="synthesized netlist that the layout was built from, for a check of its registers")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the layout's spare cells")
    args = parser.parse_args()

    try:
        lef_pins = read_lef_pins(args.lef)
        formulas = {}
        functions = read_liberty_functions(args.liberty, formulas)
        layout = Netlist(args.layout, lef_pins)
        new = Netlist(args.new, lef_pins)
        reference = Netlist(args.reference, lef_pins) if args.reference else None
        changed_entries = read_register_list(args.changed)
    except (OSError, NetlistError, ValueError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # Spare cells are tied off and drive nothing, so no cone may take one of their outputs as a net of its own.
    def spare(name):
        return plain(name).startswith(args.spare_prefix)

    def spare_driven(net):
        driver = layout.driver.get(net)
        return driver is not None and driver[0] != "port" and spare(driver[0])

    # The changed registers were found against the reference, so it must be the netlist of this layout.
    if reference is not None:
        reference_registers = {register_key(name) for name in reference.instances if reference.kind(name) == "register"}
        layout_set = {register_key(name) for name in layout.instances
                      if layout.kind(name) == "register" and not spare(name)}
        if reference_registers != layout_set:
            missing = sorted(reference_registers - layout_set) or sorted(layout_set - reference_registers)
            print(f"eco_cones: {len(reference_registers ^ layout_set)} registers differ between {args.reference} "
                  f"and the layout, such as {missing[0]}, so the layout was not built from that netlist",
                  file=sys.stderr)
            return 1
        print(f"reference netlist: its {len(reference_registers)} registers are the layout's")

    structure = Structure()
    layout_keys = structure.canonize(layout)
    new_keys = structure.canonize(new)

    # layout nets by structure, the net nearest the root first
    layout_nets = defaultdict(list)
    for net, key in layout_keys.items():
        if not spare_driven(net):
            layout_nets[key].append(net)

    def preference(net):
        driver = layout.driver.get(net)
        if driver is None:
            return (3, net)
        name, _ = driver
        if name == "port":
            return (2, net)
        if layout.kind(name) == "logic" and function_of(layout.instances[name]["master"]) == "BUF":
            return (1, net)
        return (0, net)

    for key in layout_nets:
        layout_nets[key].sort(key=preference)

    def layout_net(key):
        nets = layout_nets.get(key)
        if not nets:
            return None
        best = nets[0]
        if layout.driver.get(best, ("", ""))[0] == "port":
            buffered = [net for net in nets if preference(net)[0] == 1]
            if buffered:
                return buffered[0]
        return best

    # registers on both sides
    layout_registers = {register_key(name): name for name in layout.instances
                        if layout.kind(name) == "register" and not spare(name)}
    new_registers = {register_key(name): name for name in new.instances if new.kind(name) == "register"}
    added = sorted(set(new_registers) - set(layout_registers))
    dropped = sorted(set(layout_registers) - set(new_registers))

    # Entries with a slash name a macro or clock gate input (INSTANCE/PIN), the rest registers.
    listed = set()
    listed_pins = set()
    unmatched_entries = []
    for entry in changed_entries:
        if "/" in entry:
            listed_pins.add(entry)
            continue
        pattern = re.compile(re.escape(entry).replace(r"\*", ".*") + r"(\[\d+\])?")
        hits = [key for key in new_registers if pattern.fullmatch(key)]
        if not hits:
            unmatched_entries.append(entry)
        listed.update(hits)
    if unmatched_entries:
        print(f"eco_cones: {len(unmatched_entries)} changed registers are not in {args.new}, such as "
              f"{unmatched_entries[0]}", file=sys.stderr)
        return 1

    # endpoints whose structure differs between the netlists
    def register_d(netlist, name):
        pins = netlist.instances[name]["pins"]
        if "D" not in pins:
            raise NetlistError(f"{netlist.path}: register {name} has no D connection")
        return pins["D"]

    differing_registers = []
    for key, name in new_registers.items():
        if key in layout_registers:
            new_key = new_keys[register_d(new, name)]
            if new_key != layout_keys[register_d(layout, layout_registers[key])]:
                differing_registers.append(key)

    # other endpoints: macro and clock gate inputs, and output ports
    layout_by_plain = {plain(name): name for name in layout.instances}
    other_endpoints = []
    differing_pins = []
    for name, instance in new.instances.items():
        kind = new.kind(name)
        if kind not in ("macro", "gate"):
            continue
        layout_name = layout_by_plain.get(plain(name))
        if layout_name is None:
            print(f"eco_cones: {kind} {name} of the new netlist is not in the layout", file=sys.stderr)
            return 1
        for pin, net in new.inputs(name).items():
            if kind == "gate" and pin == "CLK":
                continue
            layout_pin_net = layout.instances[layout_name]["pins"].get(pin)
            if layout_pin_net is None or new_keys[net] != layout_keys.get(layout_pin_net):
                differing_pins.append(f"{plain(layout_name)}/{pin}")
                if f"{plain(layout_name)}/{pin}" in listed_pins:
                    other_endpoints.append((layout_name, pin, net))
    missing_pins = listed_pins - {f"{plain(name)}/{pin}" for name, pin, _ in other_endpoints}
    if missing_pins:
        print(f"eco_cones: listed pins {sorted(missing_pins)} are not macro or clock gate inputs that differ",
              file=sys.stderr)
        return 1
    differing_ports = []
    for port, direction in new.ports.items():
        if direction != "output" or SCAN_PORTS.match(port):
            continue
        if new_keys[new.resolve(port)] != layout_keys.get(layout.resolve(port)):
            differing_ports.append(port)
    if differing_ports:
        print(f"eco_cones: {len(differing_ports)} outputs differ, such as {differing_ports[0]}; outputs are "
              f"registered at the slice ports, so this ECO does not patch them", file=sys.stderr)
        return 1

    # functional matches
    # Synthesis of the changed RTL and the repairs of the layout both restructure logic, so many gates of the
    # new cones have no structural twin in the layout. A new net and a layout net that agree on random values
    # are compared exactly, and a proven layout net is used in place of a copy. A net equal to the complement
    # of a layout net is made with one inverter. Small comparisons run on truth tables, larger ones in z3.
    missing = {instance["master"] for netlist in (layout, new) for name, instance in netlist.instances.items()
               if netlist.kind(name) == "logic" and instance["master"] not in functions}
    if missing:
        print(f"eco_cones: no Liberty function for {sorted(missing)[:4]}", file=sys.stderr)
        return 1
    layout_sim = Simulation(layout, layout_keys, structure, functions)
    new_sim = Simulation(new, new_keys, structure, functions)
    layout_by_value = defaultdict(list)
    for net in layout_keys:
        if net in layout.driver:
            if not spare_driven(net):
                layout_by_value[layout_sim.value(net)].append(net)
    for nets in layout_by_value.values():
        nets.sort(key=preference)

    proven = {}
    proven_inverted = {}
    proven_layout = {}
    PROOF_VARIABLES = 16
    PROOF_GATES = 4000
    try:
        solver = Solver("z3", 10000)
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    def anchor(key):
        return proven.get(key) or layout_net(key)

    def cone(netlist, keys, top, stop):
        """Internal nets of a cone in evaluation order and its variables, or None if too large. A cone stops
        at registers, ports, macros and constants, and at the nets for which stop gives a key."""
        variables = []
        order = []
        seen = set()
        stack = [(top, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            variable = stop(net) if net != top else None
            if variable is None and (driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic"):
                variable = keys[net]
            if variable is not None:
                variables.append((net, variable))
                continue
            if len(order) + len(stack) > PROOF_GATES:
                return None
            stack.append((net, True))
            for input_net in netlist.inputs(driver[0]).values():
                stack.append((input_net, False))
        return order, variables

    def evaluate(netlist, order, values, mask):
        for net in order:
            name, pin = netlist.driver[net]
            inputs = {input_pin: values[input_net] for input_pin, input_net in netlist.inputs(name).items()}
            values[net] = functions[netlist.instances[name]["master"]][pin](inputs) & mask

    outcomes = defaultdict(int)

    def prove(net, candidate, inverted):
        result = compare(net, candidate, inverted, True)
        if result != "equal":
            result = compare(net, candidate, inverted, False)
        outcomes[result] += 1
        return result == "equal"

    # With the cut at known equal nets, a variable stands for a function of the registers below it. Taking it as
    # free can only find differences that are not there, never hide one, so an equal answer holds. Without
    # the cut, both cones run down to registers, ports and macros.
    def compare(net, candidate, inverted, at_known_nets):
        def new_stop(other):
            key = new_keys[other]
            return key if at_known_nets and anchor(key) is not None else None

        new_cone = cone(new, new_keys, net, new_stop)
        if new_cone is None:
            return "too many gates"
        new_variables = {variable for _, variable in new_cone[1]}

        def layout_stop(other):
            if not at_known_nets:
                return None
            if other in proven_layout:
                return proven_layout[other]
            key = layout_keys[other]
            return key if key in new_variables else None

        layout_cone = cone(layout, layout_keys, candidate, layout_stop)
        if layout_cone is None:
            return "too many gates"
        names = {}
        for _, variable in new_cone[1] + layout_cone[1]:
            names.setdefault(variable, len(names))
        constants = [variable for variable in names if structure.keys[variable][0] == "const"]
        free = [variable for variable in names if variable not in constants]
        if len(free) > PROOF_VARIABLES:
            return solve(net, new_cone, candidate, layout_cone, inverted, names)
        tables, mask = truth_tables(len(free))
        table_of = {variable: table for variable, table in zip(free, tables)}
        for variable in constants:
            table_of[variable] = mask if structure.keys[variable][1] == "1" else 0
        new_values = {other: table_of[variable] for other, variable in new_cone[1]}
        layout_values = {other: table_of[variable] for other, variable in layout_cone[1]}
        evaluate(new, new_cone[0], new_values, mask)
        evaluate(layout, layout_cone[0], layout_values, mask)
        expected = layout_values[candidate] ^ (mask if inverted else 0)
        return "equal" if new_values[net] == expected else "different"

    def solve(net, new_cone, candidate, layout_cone, inverted, names):
        lines = []
        terms = {}
        for variable, index in names.items():
            kind_key = structure.keys[variable]
            if kind_key[0] == "const":
                terms[variable] = "true" if kind_key[1] == "1" else "false"
            else:
                lines.append(f"(declare-const v{index} Bool)")
                terms[variable] = f"v{index}"
        for side, (netlist, (order, variables)) in enumerate(((new, new_cone), (layout, layout_cone))):
            local = {other: terms[variable] for other, variable in variables}
            for count, other in enumerate(order):
                name, pin = netlist.driver[other]
                inputs = {input_pin: local[input_net] for input_pin, input_net in netlist.inputs(name).items()}
                local[other] = f"s{side}_{count}"
                formula = formulas[netlist.instances[name]["master"]][pin].format(**inputs)
                lines.append(f"(define-fun {local[other]} () Bool {formula})")
            if side == 0:
                new_term = local[net]
            else:
                layout_term = local[candidate]
        lines.append(f"(assert ({'=' if inverted else 'distinct'} {new_term} {layout_term}))")
        answer = solver.unsatisfiable(lines)
        return {True: "equal", False: "different"}.get(answer, "undecided")

    def cone_order(tops):
        order = []
        seen = set()
        stack = [(net, False) for net in tops]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port" or new.kind(driver[0]) != "logic":
                continue
            stack.append((net, True))
            for input_net in new.inputs(driver[0]).values():
                stack.append((input_net, False))
        return order

    patched_tops = [register_d(new, new_registers[key]) for key in sorted(listed | set(added))]
    patched_tops += [net for _, _, net in other_endpoints]
    attempts = 0
    for net in cone_order(patched_tops):
        key = new_keys[net]
        if anchor(key) is not None:
            continue
        value = new_sim.value(net)
        for inverted, candidates in ((False, layout_by_value.get(value, [])),
                                     (True, layout_by_value.get(value ^ new_sim.mask, []))):
            found = None
            for candidate in candidates[:4]:
                attempts += 1
                if prove(net, candidate, inverted):
                    found = candidate
                    break
            if found is not None:
                if inverted:
                    proven_inverted[key] = found
                else:
                    proven[key] = found
                    proven_layout.setdefault(found, key)
                break

    solver.close()

    # the patch
    created = {}
    reused = set()
    commands = []
    cells = []
    counter = {"cell": 0, "net": 0, "tie": 0}

    def fresh(prefix):
        counter[prefix] += 1
        return f"eco_{prefix}_{counter[prefix]}"

    for key in added:
        name = new_registers[key]
        master = new.instances[name]["master"]
        match = re.match(r"^DFFHQN(x\d+)_(ASAP7_75t_[A-Z]+)$", master)
        if not match:
            print(f"eco_cones: new register {name} is a {master}, which has no scan twin", file=sys.stderr)
            return 1
        q_net = new.instances[name]["pins"].get("QN")
        net = fresh("net")
        if q_net is not None:
            created[new_keys[q_net]] = net
        commands.append(f"eco_flop SDFH{match.group(1)}_{match.group(2)} {{{name}}} {net}")

    def materialize(net):
        key = new_keys[net]
        if key in created:
            return created[key]
        found = anchor(key)
        if found is not None:
            created[key] = found
            reused.add(found)
            return found
        if key in proven_inverted:
            source = proven_inverted[key]
            reused.add(source)
            cell = fresh("cell")
            output = fresh("net")
            cells.append(cell)
            commands.append(f"eco_gate INVx1_ASAP7_75t_L {cell} {{A {source} Y {output}}}")
            created[key] = output
            return output
        kind_key = structure.keys[key]
        if kind_key[0] == "const":
            tie = fresh("tie")
            output = fresh("net")
            master = "TIEHIx1_ASAP7_75t_L" if kind_key[1] == "1" else "TIELOx1_ASAP7_75t_L"
            pin = "H" if kind_key[1] == "1" else "L"
            commands.append(f"eco_gate {master} {tie} {{{pin} {output}}}")
            cells.append(tie)
            created[key] = output
            return output
        if kind_key[0] == "port":
            if kind_key[1] not in layout.ports:
                raise NetlistError(f"port {kind_key[1]} is not in the layout")
            found = layout.resolve(kind_key[1])
            created[key] = found
            reused.add(found)
            return found
        if kind_key[0] in ("register", "macro", "gate"):
            layout_name = layout_registers.get(kind_key[1]) if kind_key[0] == "register" \
                else layout_by_plain.get(kind_key[1])
            if layout_name is None:
                raise NetlistError(f"{kind_key[0]} {kind_key[1]} is not in the layout")
            pin_net = layout.instances[layout_name]["pins"].get(kind_key[2])
            if pin_net is None:
                pin_net = fresh("net")
                commands.append(f"eco_attach {{{layout_name}}} {kind_key[2]} {pin_net}")
            created[key] = pin_net
            return pin_net
        if kind_key[0] == "open":
            raise NetlistError(f"net {net} of the new netlist has no driver")
        name, pin = new.driver[net]
        function = function_of(new.instances[name]["master"])
        if function == "BUF":
            result = materialize(new.inputs(name)["A"])
            created[key] = result
            return result
        connections = []
        for input_pin, input_net in sorted(new.inputs(name).items()):
            connections.append(f"{input_pin} {materialize(input_net)}")
        # every output of the cell is made at once, so a full adder is copied once for both of its outputs
        cell = fresh("cell")
        cells.append(cell)
        directions = lef_pins[new.instances[name]["master"]]
        for output_pin, output_net in sorted(new.instances[name]["pins"].items()):
            if directions.get(output_pin) != "OUTPUT":
                continue
            output_key = new_keys[output_net]
            if output_key != key and (output_key in created or layout_net(output_key) is not None):
                continue
            wire = fresh("net")
            created[output_key] = wire
            connections.append(f"{output_pin} {wire}")
        commands.append(f"eco_gate {new.instances[name]['master']} {cell} {{{' '.join(connections)}}}")
        return created[key]

    added_set = set(added)
    reconnected = []
    unchanged_listed = []
    try:
        for key in sorted(listed | set(added)):
            name = new_registers[key]
            d_net = register_d(new, name)
            target = materialize(d_net)
            if key in added_set:
                commands.append(f"eco_connect {{{name}}} D {target}")
                continue
            layout_name = layout_registers[key]
            if layout_keys[register_d(layout, layout_name)] == new_keys[d_net]:
                unchanged_listed.append(key)
                continue
            commands.append(f"eco_connect {{{layout_name}}} D {target}")
            reconnected.append((layout_name, "D", register_d(layout, layout_name)))
        for layout_name, pin, net in other_endpoints:
            target = materialize(net)
            commands.append(f"eco_connect {{{layout_name}}} {pin} {target}")
            reconnected.append((layout_name, pin, layout.instances[layout_name]["pins"].get(pin)))
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # dead logic: layout cells that drive nothing once the pins above leave their nets
    used_nets = reused
    live_loads = {net: len(loads) for net, loads in layout.loads.items()}
    for _, _, net in reconnected:
        if net is not None:
            live_loads[net] -= 1
    removed = []
    pending = [net for _, _, net in reconnected if net is not None]
    while pending:
        net = pending.pop()
        if live_loads.get(net, 0) > 0 or net in used_nets:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port" or layout.kind(driver[0]) not in ("logic", "tie"):
            continue
        name = driver[0]
        outputs = [output for pin, output in layout.instances[name]["pins"].items()
                   if lef_pins[layout.instances[name]["master"]].get(pin) == "OUTPUT"]
        if any(live_loads.get(output, 0) > 0 or output in used_nets for output in outputs):
            continue
        if name in removed:
            continue
        removed.append(name)
        for input_net in layout.inputs(name).values():
            live_loads[input_net] -= 1
            pending.append(input_net)
    for name in removed:
        commands.append(f"eco_remove {{{name}}}")

    # new flops and the clock gate output that clocks each
    with open(args.flops, "w") as listing:
        listing.write(f"# generated by scripts/eco_cones.py from {args.new}\n")
        listing.write("# flop clock_source (a clock gate instance or a port)\n")
        for key in added:
            name = new_registers[key]
            clock = new.instances[name]["pins"].get("CLK")
            source = structure.keys[new_keys[clock]] if clock is not None else ("open",)
            if source[0] == "gate":
                origin = layout_by_plain.get(source[1])
            elif source[0] == "port":
                origin = source[1]
            else:
                print(f"eco_cones: new register {name} has no clock gate or port on its clock", file=sys.stderr)
                return 1
            listing.write(f"{name} {origin}\n")

    with open(args.tcl, "w") as script:
        script.write(f"# Generated by scripts/eco_cones.py from {args.new} and {args.layout}\n\n")
        for command in commands:
            script.write(command + "\n")

    masters = defaultdict(int)
    for command in commands:
        if command.startswith("eco_gate"):
            masters[command.split()[1]] += 1
    lines = [
        f"new netlist: {args.new}",
        f"layout netlist: {args.layout}",
        f"registers listed as changed: {len(listed)} ({len(changed_entries)} lines)",
        f"registers added: {len(added)}",
        f"registers of the layout without a twin in the new netlist: {len(dropped)}",
        f"registers whose D cone differs by structure: {len(differing_registers)}",
        f"  of them not listed as changed, left as they are: "
        f"{len([key for key in differing_registers if key not in listed])}",
        f"listed registers with an unchanged D cone: {len(unchanged_listed)}",
        f"macro and clock gate inputs whose cone differs by structure: {len(differing_pins)}, "
        f"of them listed and patched: {len(other_endpoints)}",
        f"new nets proven equal to layout nets: {len(proven)}, to their complements: {len(proven_inverted)} "
        f"({attempts} comparisons: " + ", ".join(f"{name} {count}" for name, count in sorted(outcomes.items())) + ")",
        f"pins reconnected: {len(reconnected)}",
        f"cells created: {len(cells) + len(added)} ({len(cells)} logic, {len(added)} flops)",
        f"cells removed: {len(removed)}",
        "",
        "created logic by master:",
        *[f"  {master} {count}" for master, count in sorted(masters.items())],
        "",
        "added registers:",
        *[f"  {new_registers[key]}" for key in added],
        "",
        "registers without a twin in the new netlist (kept in the layout):",
        *[f"  {layout_registers[key]}" for key in dropped],
        "",
        "differing but not listed:",
        *[f"  {key}" for key in differing_registers if key not in listed],
        "",
        "macro and clock gate inputs that differ by structure:",
        *[f"  {pin}" for pin in differing_pins],
        "",
        "listed but unchanged:",
        *[f"  {key}" for key in unchanged_listed],
        "",
        "reconnected pins (instance pin old_net):",
        *[f"  {name} {pin} {net}" for name, pin, net in reconnected],
        "",
        "removed cells (their outputs drive nothing after the reconnection):",
        *[f"  {name} {layout.instances[name]['master']}" for name in removed],
    ]
    with open(args.report, "w") as report:
        report.write(f"# generated by scripts/eco_cones.py\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:13]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
