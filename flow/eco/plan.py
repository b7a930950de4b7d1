#!/usr/bin/env python3
"""Plans a functional patch of a routed netlist from a resynthesized one.

Both listings come from netlist.tcl. A net's signature is its value over random vectors of the
registers, ports and partition outputs, computed from the cells' Liberty functions. Where that
value is too rarely 1 or 0 to tell signals apart, the signature is the net's structure instead,
with buffers, inverter pairs, drive strength and threshold flavour set aside. A register,
partition input or output port whose input signature differs between the two is a changed
endpoint. Output ports that match an --uncompared pattern (scan outputs, stitched after
synthesis) are not compared. Its new cone is
carried into the release netlist, reusing every net whose signature already exists there, and
release cells left without loads are removed.
"""

import argparse
import collections
import fnmatch
import gzip
import hashlib
import random
import multiprocessing
import re
import subprocess
import sys

BUFFERS = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJ)")
TERM_GROUPS = re.compile(r"^(A[OI]|O[AI])")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
SCAN_PINS = {"SI", "SE"}


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "port" and len(fields) == 4:
                    name, direction, net = fields[1:]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.drivers[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif fields[0] == "cell" and len(fields) == 6:
                    name, master, kind = fields[1:4]
                    self.cells[name] = {"master": master, "kind": kind,
                                        "x": int(fields[4]), "y": int(fields[5])}
                elif fields[0] == "pin" and len(fields) == 5:
                    cell, pin, direction, net = fields[1:]
                    self.pins[cell][pin] = (direction, net)
                    if direction == "out":
                        self.drivers[net] = ("cell", cell, pin)
                    else:
                        self.loads[net].append(("cell", cell, pin))
                else:
                    sys.exit(f"plan: {path}:{number}: line not understood: {line.strip()}")
        self.registers = {}
        for name, cell in self.cells.items():
            if cell["kind"] == "register":
                key = SUFFIX.sub("", name)
                if key in self.registers:
                    sys.exit(f"plan: {path}: two registers named {key}")
                self.registers[key] = name


def brace(name):
    """A name as one Tcl word, taken literally."""
    return "{" + name + "}"


def base_function(master):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x\d+(p\d+)?f?$", "", name)


class Signatures:
    """Interns each structural signature as a small number."""

    def __init__(self):
        self.table = {}
        self.items = []

    def intern(self, item):
        if item not in self.table:
            self.table[item] = len(self.items)
            self.items.append(item)
        return self.table[item]


def input_groups(function, inputs):
    # inputs: list of (pin, signature)
    if SYMMETRIC.match(function):
        return (tuple(sorted(signature for _, signature in inputs)),)
    if TERM_GROUPS.match(function):
        terms = collections.defaultdict(list)
        for pin, signature in inputs:
            terms[re.sub(r"\d+$", "", pin)].append(signature)
        return tuple(sorted(tuple(sorted(term)) for term in terms.values()))
    return tuple(sorted(inputs))


VECTORS = 1 << 17
PROVER_JOBS = 8
PROVER_SECONDS = 60
CANDIDATES = 6
MASK = (1 << VECTORS) - 1
# A signal that is 1 (or 0) in fewer of the random vectors than this is told apart by structure.
RARE = 64


def leaf_value(leaf):
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(VECTORS)


def read_functions(paths):
    """Output pin functions of every cell in the Liberty files: each a Python expression for the
    vectors, and Liberty's own text for the prover."""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
                    functions[cell][pin + "/text"] = found.group(1)
    return functions


class Signer:
    """Signs each net by its value over random vectors of the registers, ports and partition
    outputs, and by its structure where the value is too rare to tell signals apart."""

    def __init__(self, netlist, table, functions):
        self.netlist = netlist
        self.table = table
        self.functions = functions
        self.values = {}
        self.shapes = {}
        self.memo = {}

    def leaf(self, net, item, value=None):
        self.values[net] = leaf_value(item) if value is None else value
        self.shapes[net] = self.table.intern(item)

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.leaf(current, ("undriven", current))
                stack.pop()
                continue
            if driver[0] == "port":
                self.leaf(current, ("port", driver[1]))
                stack.pop()
                continue
            cell_name, pin = driver[1], driver[2]
            cell = self.netlist.cells[cell_name]
            if cell["kind"] == "register":
                self.leaf(current, ("register", SUFFIX.sub("", cell_name), pin))
                stack.pop()
                continue
            if cell["kind"] == "block":
                self.leaf(current, ("block", cell_name, pin))
                stack.pop()
                continue
            function = base_function(cell["master"])
            if function.startswith("TIEHI"):
                self.leaf(current, ("constant", 1), MASK)
                stack.pop()
                continue
            if function.startswith("TIELO"):
                self.leaf(current, ("constant", 0), 0)
                stack.pop()
                continue
            inputs = [(p, n) for p, (d, n) in self.netlist.pins[cell_name].items() if d == "in"]
            pending = [n for _, n in inputs if n not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    sys.exit(f"plan: combinational loop through {cell_name}")
                continue
            stack.pop()
            code = self.functions.get(cell["master"], {}).get(pin)
            if code is None:
                sys.exit(f"plan: no function for {cell['master']}/{pin}")
            self.values[current] = eval(code, {}, {p: self.values[n] for p, n in inputs}) & MASK
            signed = [(p, self.shapes[n]) for p, n in inputs]
            if BUFFERS.match(function) and len(signed) == 1:
                self.shapes[current] = signed[0][1]
            elif function == "INV" and len(signed) == 1:
                below = self.table.items[signed[0][1]]
                if below[0] == "INV":
                    self.shapes[current] = below[1]
                else:
                    self.shapes[current] = self.table.intern(("INV", signed[0][1]))
            else:
                self.shapes[current] = self.table.intern((function, pin, input_groups(function, signed)))

    def value(self, net):
        self.evaluate(net)
        return self.values[net]

    def net(self, net):
        if net not in self.memo:
            self.evaluate(net)
            value = self.values[net]
            ones = bin(value).count("1")
            if RARE <= ones <= VECTORS - RARE:
                self.memo[net] = ("value", hashlib.sha256(value.to_bytes(VECTORS // 8, "little")).hexdigest())
            else:
                self.memo[net] = ("shape", self.shapes[net])
        return self.memo[net]


def liberty_to_smt(text, inputs):
    """Liberty's function text (!, *, +, ^ and brackets) as an SMT-LIB Boolean term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [both()]
        while peek() == "+":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() == "*":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        term = single()
        while peek() == "^":
            take()
            term = f"(xor {term} {single()})"
        return term

    def single():
        token = take()
        if token == "!":
            return f"(not {single()})"
        if token == "(":
            term = either()
            take()
            return term
        return inputs[token]

    return either()


class Prover:
    """Proves two nets equal, each over its own netlist's cone, with leaves of the same name
    taken as the same signal. A difference, a time-out or any other answer counts as unequal."""

    def __init__(self, functions, seconds):
        self.functions = functions
        self.seconds = seconds

    def cone(self, netlist, net, tag, lines, leaves, names):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in names:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            leaf = None
            if driver is None:
                leaf = ("undriven", current)
            elif driver[0] == "port":
                leaf = ("port", driver[1])
            elif netlist.cells[driver[1]]["kind"] != "gate":
                leaf = (netlist.cells[driver[1]]["kind"], SUFFIX.sub("", driver[1]), driver[2])
            if leaf is not None:
                name = "leaf_" + hashlib.sha1(repr(leaf).encode()).hexdigest()[:16]
                leaves.add(name)
                names[(tag, current)] = name
                stack.pop()
                continue
            cell, pin = driver[1], driver[2]
            function = base_function(netlist.cells[cell]["master"])
            if function.startswith("TIEHI") or function.startswith("TIELO"):
                names[(tag, current)] = "true" if function.startswith("TIEHI") else "false"
                stack.pop()
                continue
            inputs = {p: n for p, (d, n) in netlist.pins[cell].items() if d == "in"}
            pending = [n for n in inputs.values() if (tag, n) not in names]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            name = f"{tag}_{len(names)}"
            text = self.functions[netlist.cells[cell]["master"]][pin + "/text"]
            lines.append(f"(define-fun {name} () Bool "
                         f"{liberty_to_smt(text, {p: names[(tag, n)] for p, n in inputs.items()})})")
            names[(tag, current)] = name
        return names[(tag, net)]

    def query(self, left, left_net, right, right_net):
        lines, leaves, names = [], set(), {}
        a = self.cone(left, left_net, "a", lines, leaves, names)
        b = self.cone(right, right_net, "b", lines, leaves, names)
        declarations = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
        return "\n".join(declarations + lines + [f"(assert (not (= {a} {b})))", "(check-sat)", ""])

    def equal(self, *pair):
        return prove((self.query(*pair), self.seconds))

    def equal_all(self, pairs):
        """pairs: (left netlist, left net, right netlist, right net); one answer each."""
        jobs = [(self.query(*pair), self.seconds) for pair in pairs]
        with multiprocessing.Pool(PROVER_JOBS) as pool:
            return pool.map(prove, jobs, chunksize=16)


def prove(job):
    query, seconds = job
    try:
        answer = subprocess.run(["z3", f"-T:{seconds}", "-in"], input=query, capture_output=True,
                                text=True, timeout=seconds + 30).stdout.strip()
    except subprocess.TimeoutExpired:
        return False
    return answer == "unsat"


def endpoints(netlist):
    """Every input pin of a register or partition, and every output port, with its net."""
    for name, cell in netlist.cells.items():
        if cell["kind"] in ("register", "block"):
            for pin, (direction, net) in netlist.pins[name].items():
                if direction == "in" and pin not in SCAN_PINS:
                    yield (cell["kind"], name, pin), net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            yield ("port", port, ""), net


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("edits")
    parser.add_argument("record")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--uncompared", action="append", default=[])
    arguments = parser.parse_args()
    release = Netlist(arguments.release)
    patched = Netlist(arguments.patched)
    edits_path, record_dir = arguments.edits, arguments.record
    uncompared = arguments.uncompared
    functions = read_functions(arguments.lib)

    table = Signatures()
    old = Signer(release, table, functions)
    new = Signer(patched, table, functions)

    # Release nets by signature, best first: a register's or partition's own output, then a gate's,
    # then a buffered copy, then a port's own net.
    def preference(net):
        driver = release.drivers.get(net)
        if driver is None or driver[0] == "port":
            return 3
        kind = release.cells[driver[1]]["kind"]
        if kind != "gate":
            return 0
        if BUFFERS.match(base_function(release.cells[driver[1]]["master"])):
            return 2
        return 1

    existing = collections.defaultdict(list)
    for net in release.drivers:
        existing[old.net(net)].append(net)
    for nets in existing.values():
        nets.sort(key=lambda net: (preference(net), net))

    # CHANGED ENDPOINTS
    # Release cells are found by their own names; registers by name without synthesis's suffix.
    def release_cell(kind, name):
        if kind == "register":
            return release.registers.get(SUFFIX.sub("", name))
        if kind == "block":
            return name if name in release.cells else None
        return name

    # A new register in an endpoint's cone changes it, and so does a different value. Signals
    # whose difference is too rare for the vectors are left to the equivalence proof that follows.
    new_registers = {name for name in patched.registers.values() if release_cell("register", name) is None}
    reaches = {}

    def reaches_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches:
                stack.pop()
                continue
            driver = patched.drivers.get(current)
            if driver is None or driver[0] == "port" or patched.cells[driver[1]]["kind"] == "block":
                reaches[current] = False
                stack.pop()
                continue
            cell = driver[1]
            if patched.cells[cell]["kind"] == "register":
                reaches[current] = cell in new_registers
                stack.pop()
                continue
            inputs = [n for p, (d, n) in patched.pins[cell].items() if d == "in"]
            pending = [n for n in inputs if n not in reaches]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            reaches[current] = any(reaches[n] for n in inputs)
        return reaches[net]

    def differs(release_net, patched_net):
        return old.value(release_net) != new.value(patched_net) or reaches_new(patched_net)

    prover = Prover(functions, PROVER_SECONDS)
    to_prove = []

    changed = []
    added_registers = []
    for (kind, name, pin), net in endpoints(patched):
        if kind == "port":
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in uncompared):
                continue
            target = release.ports.get(name)
            if target is None:
                sys.exit(f"plan: port {name} is not in the released top")
            if differs(target[1], net):
                changed.append((kind, name, pin, net))
            else:
                to_prove.append(((kind, name, pin, net), target[1]))
            continue
        cell = release_cell(kind, name)
        if cell is None:
            if kind == "register":
                if name not in (n for n, _ in added_registers):
                    added_registers.append((name, patched.cells[name]["master"]))
                changed.append((kind, name, pin, net))
                continue
            sys.exit(f"plan: partition {name} is not in the released top")
        release_pin = release.pins[cell].get(pin)
        if release_pin is None:
            sys.exit(f"plan: {cell} has no pin {pin} in the released top")
        if differs(release_pin[1], net):
            changed.append((kind, name, pin, net))
        else:
            to_prove.append(((kind, name, pin, net), release_pin[1]))

    # Equal values leave the function open where it differs only in rare cases, so each such
    # endpoint is proved equal too, and counts as changed where it is not.
    answers = prover.equal_all([(release, old_net, patched, endpoint[3]) for endpoint, old_net in to_prove])
    unproved = [endpoint for (endpoint, _), proved in zip(to_prove, answers) if not proved]
    changed.extend(unproved)
    print(f"plan: {len(to_prove)} endpoints of equal value, {len(unproved)} of them not proved equal")

    gone = [reg for key, reg in release.registers.items()
            if key not in {SUFFIX.sub("", n) for n in patched.registers.values()}]
    if gone:
        sys.exit(f"plan: registers of the released top are not in the patched netlist: {' '.join(gone[:10])}")

    # CONES
    # Each changed endpoint's new cone is copied back to signals that the release already has.
    nets_made = []
    cells_made = []
    register_lines = []
    cell_lines = []
    carried = {}
    copies = {}
    outputs_made = {}

    def make_net():
        name = f"eco_net_{len(nets_made)}"
        nets_made.append(name)
        return name

    def register_output(cell):
        if cell not in outputs_made:
            outputs_made[cell] = make_net()
        return outputs_made[cell]

    joined = set()
    refused = []

    # PLACES
    # For a new register's cone, of the released nets of a signature the one driven nearest the
    # register's module is tried first, whatever its driver but a port, and the choice is kept
    # for that module alone. Taken by name, the register file's copy of WAY_ENABLE took its
    # reset term from an inverter 300 um down the spine, missed setup by 21 ps, and slowed the
    # released reset paths there by its load. Taken by preference first, every new register took
    # its reset term from the reset synchronizer's own output, whose added load slowed the
    # released reset path into u_ingress.beat_valid by 12 ps, to -0.4 ps. A changed released
    # endpoint's cone takes the net driven nearest the endpoint in the same way: taken by name,
    # the result data's cone took key_ready from the port's own inverter at the west edge, 340
    # um from the combiner, and missed setup by 16 ps.
    def place(cell):
        return release.cells[cell]["x"], release.cells[cell]["y"]

    module_places = collections.defaultdict(list)
    for cell_name, cell in release.cells.items():
        if cell["kind"] == "register" and "." in cell_name:
            module_places[cell_name.rsplit(".", 1)[0]].append(place(cell_name))

    def endpoint_place(kind, name):
        cell = release_cell(kind, name)
        if cell is not None:
            return place(cell)
        module = name.rsplit(".", 1)[0] if "." in name else ""
        places = module_places.get(module)
        if not places:
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    here = [None]

    def candidates_of(signature):
        nets = existing.get(signature, [])
        if here[0] is None:
            return nets[:CANDIDATES]
        x, y = here[0]

        def distance(net):
            driver = release.drivers[net]
            if driver[0] == "port":
                return 0
            dx, dy = place(driver[1])
            return abs(dx - x) + abs(dy - y)
        return sorted(nets, key=lambda net: (preference(net) == 3, distance(net), preference(net), net))[:CANDIDATES]

    # A released net of the same signature is used only once it is proved equal. The first few
    # candidates are tried in turn.
    def release_net(net):
        key = net if here[0] is None else (net, here[0])
        if key in carried:
            return carried[key]
        for candidate in candidates_of(new.net(net)):
            if prover.equal(release, candidate, patched, net):
                joined.add(candidate)
                carried[key] = candidate
                return candidate
            refused.append(candidate)
        if net in carried:
            return carried[net]
        driver = patched.drivers.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"plan: {net} has no driver that the release can give")
        cell, pin = driver[1], driver[2]
        kind = patched.cells[cell]["kind"]
        if kind == "block":
            sys.exit(f"plan: partition output {cell}/{pin} is not in the released top")
        if kind == "register":
            if release_cell(kind, cell) is not None:
                sys.exit(f"plan: {cell}/{pin} of the release has no matching net")
            carried[net] = register_output(cell)
            return carried[net]
        name = make_net()
        carried[net] = name
        if cell in copies:
            cell_lines.append(f"eco_connect {copies[cell]} {pin} {brace(name)}")
            return name
        copy = f"eco_cell_{len(cells_made)}"
        copies[cell] = copy
        master = patched.cells[cell]["master"]
        cells_made.append((copy, master, cell))
        cell_lines.append(f"eco_cell {copy} {master}")
        cell_lines.append(f"eco_connect {copy} {pin} {brace(name)}")
        for input_pin, (direction, input_net) in sorted(patched.pins[cell].items()):
            if direction == "in":
                source = release_net(input_net)
                cell_lines.append(f"eco_connect {copy} {input_pin} {brace(source)}")
        return name

    # NEW REGISTERS
    # Made as the scan twin of the synthesized flop; the layout stage clocks them and adds them
    # to a chain.
    for name, master in added_registers:
        scan_master = re.sub(r"^DFFHQN", "SDFH", master)
        if scan_master == master:
            sys.exit(f"plan: new register {name} is a {master}, which has no scan twin")
        clock = patched.pins[name]["CLK"][1]
        clock_source = patched.drivers.get(clock)
        if clock_source is None or clock_source[0] != "port":
            sys.exit(f"plan: new register {name} is clocked through {clock}; only the clock port is handled")
        register_lines.append(f"eco_register {brace(name)} {scan_master} {register_output(name)}")
    for name, master in added_registers:
        here[0] = endpoint_place("register", name)
        for pin, (direction, net) in sorted(patched.pins[name].items()):
            if direction == "in" and pin != "CLK":
                register_lines.append(f"eco_connect {brace(name)} {pin} {brace(release_net(net))}")
    here[0] = None

    # RECONNECTED ENDPOINTS
    reconnected = []
    endpoint_lines = []
    for kind, name, pin, net in changed:
        if kind == "register" and release_cell(kind, name) is None:
            continue
        here[0] = None if kind == "port" else endpoint_place(kind, name)
        source = release_net(net)
        if kind == "port":
            endpoint_lines.append(f"eco_port {brace(name)} {brace(source)}")
            reconnected.append((("port", name), release.ports[name][1], source))
        else:
            cell = release_cell(kind, name)
            endpoint_lines.append(f"eco_disconnect {brace(cell)} {pin}")
            endpoint_lines.append(f"eco_connect {brace(cell)} {pin} {brace(source)}")
            reconnected.append((("cell", cell, pin), release.pins[cell][pin][1], source))
    here[0] = None

    # Nets first, then the new registers, so that every net and driver exists before its loads.
    commands = [f"eco_net {n}" for n in nets_made] + register_lines + cell_lines + endpoint_lines

    # DEAD CELLS
    # Release cells whose every load was a reconnected pin, and the cells behind them in turn.
    loads = {net: list(items) for net, items in release.loads.items()}
    for target, old_net, _ in reconnected:
        loads[old_net] = [item for item in loads.get(old_net, []) if item != target]
    used = set(joined)
    removed = []
    queue = [old_net for _, old_net, _ in reconnected]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used:
            continue
        driver = release.drivers.get(net)
        if driver is None or driver[0] != "cell":
            continue
        cell = driver[1]
        if release.cells[cell]["kind"] != "gate" or cell in removed:
            continue
        outputs = [n for p, (d, n) in release.pins[cell].items() if d == "out"]
        if any(loads.get(n) or n in used for n in outputs):
            continue
        removed.append(cell)
        for pin, (direction, input_net) in release.pins[cell].items():
            if direction == "in":
                loads[input_net] = [item for item in loads.get(input_net, []) if item != ("cell", cell, pin)]
                queue.append(input_net)
    for cell in removed:
        commands.append(f"eco_remove {brace(cell)}")

    with open(edits_path, "w") as edits:
        edits.write("# Written by flow/eco/plan.py\n")
        for line in commands:
            edits.write(line + "\n")

    # RECORD
    with open(f"{record_dir}/eco_endpoints.txt", "w") as out:
        out.write("# endpoint  release net  new source\n")
        for target, old_net, source in reconnected:
            out.write(f"{'/'.join(target[1:])}  {old_net}  {source}\n")
        for name, master in added_registers:
            out.write(f"{name}  (new register, {re.sub(r'^DFFHQN', 'SDFH', master)})\n")
    with open(f"{record_dir}/eco_cells.txt", "w") as out:
        out.write("# added cells: name master (cell of the patched synthesis)\n")
        for cell_name, master, origin in cells_made:
            out.write(f"added {cell_name} {master} {origin}\n")
        for name, master in added_registers:
            out.write(f"added {name} {re.sub(r'^DFFHQN', 'SDFH', master)} {name}\n")
        for cell in removed:
            out.write(f"removed {cell} {release.cells[cell]['master']}\n")

    # The removed cells are the exceptions to the frozen placement check of the patched top.
    with open(f"{record_dir}/eco_removed.toml", "w") as out:
        out.write("# Generated by make eco_frozen_list from flow/eco/plan.py's record; do not edit.\n")
        out.write("[frozen]\n")
        out.write("reason = \"released cells that drove only the replaced logic of changed registers, "
                  "removed by the patch\"\n")
        out.write("except = [\n")
        for cell in sorted(removed):
            out.write(f"  \"{cell}\",\n")
        out.write("]\n")

    print(f"plan: {len(refused)} released nets of equal value were not proved equal and not used")
    print(f"plan: {len(changed)} changed endpoints ({len(added_registers)} new registers), "
          f"{len(cells_made)} cells and {len(nets_made)} nets added, {len(removed)} cells removed")


if __name__ == "__main__":
    main()
