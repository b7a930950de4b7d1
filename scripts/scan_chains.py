import argparse
import re
import sys
from pathlib import Path

FOLLOWERS = [("CKINV", 1), ("INV", 1), ("BUF", 0), ("HB", 0)]  # cells a chain may pass, and their inversion
DEPTH = 40
WAY_COLUMNS = ["chain", "scan_in", "scan_out", "length", "position", "flop", "inverted_in", "inverted_out",
               "spare", "spare_flops"]
SPARE_FLOP = re.compile(r"(.*/)?spare_[a-z]+_\d+_dff_\d+")
TOP_COLUMNS = WAY_COLUMNS[:6] + ["partition", "partition_chain"] + WAY_COLUMNS[6:]


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


# NETLIST
# A final netlist holds one module of ports, wires and instances. Any other statement fails.
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([()\[\]{}:;,.])", re.S)


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        position = match.end()
        if match.lastindex:
            found.append(match[match.lastindex])
    return found


def statements(items):
    current = []
    for item in items:
        if item == ";":
            yield current
            current = []
        elif item == "endmodule" and not current:
            yield [item]
        else:
            current.append(item)
    if current:
        yield current


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.buses = {}
        self.outputs = set()
        self.instances = {}
        self.loads = {}
        for statement in statements(tokens(read_text(path), path)):
            self.read(statement)
        if self.module is None:
            fail(f"{path} holds no module")

    def read(self, statement):
        head = statement[0]
        if head == "module":
            if self.module is not None:
                fail(f"{self.path} holds more than one module")
            self.module = statement[1]
        elif head in ("input", "output", "inout", "wire"):
            bits = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                if len(rest) < 6 or rest[2] != ":" or rest[4] != "]":
                    fail(f"{self.path}: cannot read the range in '{' '.join(statement[:8])}'")
                high, low = int(rest[1]), int(rest[3])
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                if bits is not None:
                    self.buses[name] = nets
                if head == "output":
                    self.outputs.update(nets)
        elif head == "endmodule":
            pass
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            self.instance(head, plain(statement[1]), statement[3:-1])
        else:
            fail(f"{self.path}: cannot read the statement '{' '.join(statement[:8])}'")

    def instance(self, master, name, body):
        pins = {}
        position = 0
        while position < len(body):
            if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                fail(f"{self.path}: cannot read the connections of {name}")
            pin = body[position + 1]
            depth = 1
            end = position + 3
            while depth:
                if end >= len(body):
                    fail(f"{self.path}: cannot read the connection {name}/{pin}")
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin] = self.bits(body[position + 3:end - 1], f"{name}/{pin}")
            position = end
            if position < len(body):
                if body[position] != ",":
                    fail(f"{self.path}: cannot read the connections of {name}")
                position += 1
        if name in self.instances:
            fail(f"{self.path}: two instances named {name}")
        self.instances[name] = (master, pins)
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin, bit))

    # Nets of a connection, most significant bit first, None for a constant.
    def bits(self, expression, where):
        if not expression:
            return []
        if expression[0] == "{" and expression[-1] == "}":
            found = []
            part = []
            for item in expression[1:-1] + [","]:
                if item != ",":
                    part.append(item)
                    continue
                found.extend(self.bits(part, where))
                part = []
            return found
        if len(expression) == 1:
            if re.fullmatch(r"\d.*", expression[0]):
                return [None]
            return list(self.buses.get(expression[0], [expression[0]]))
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]" and expression[2].isdigit():
            return [f"{expression[0]}[{expression[2]}]"]
        fail(f"{self.path}: cannot read the connection of {where}: '{' '.join(expression)}'")

    def pin_net(self, instance, pin, bit=0):
        nets = self.instances[instance][1].get(pin, [])
        if bit >= len(nets) or nets[len(nets) - 1 - bit] is None:
            fail(f"{self.path}: {instance}/{pin} bit {bit} is not connected")
        return nets[len(nets) - 1 - bit]

    def flops(self):
        return {name for name, (master, _) in self.instances.items() if master.startswith("SDFH")}

    # Chain ends behind a net, through buffers and inverters: scan inputs of flops, scan inputs
    # of partitions and scan output ports, each with the inversion on the way.
    def chain_ends(self, net, parity, partition, depth=0):
        if depth > DEPTH:
            fail(f"{self.path}: more than {DEPTH} buffers behind {net}")
        found = []
        if net in self.outputs and net.startswith("scan_out["):
            found.append(("port", net, parity))
        for instance, pin, bit in self.loads.get(net, []):
            master, pins = self.instances[instance]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, parity))
            elif master == partition and pin == "scan_in":
                found.append(("partition", (instance, bit), parity))
            elif pin == "A":
                for prefix, inversion in FOLLOWERS:
                    if master.startswith(prefix):
                        found.extend(self.chain_ends(self.pin_net(instance, "Y"), parity ^ inversion, partition,
                                                     depth + 1))
                        break
        return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


def port_bit(net, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", net)
    return int(match[1]) if match else None


def single_end(netlist, net, parity, partition, where):
    ends = netlist.chain_ends(net, parity, partition)
    if len(ends) != 1:
        names = ", ".join(str(end[1]) for end in ends) or "nothing"
        fail(f"{netlist.path}: {where} reaches {names}, not one chain element")
    return ends[0]


# CHAIN REPORT
# A chain line is followed by its flops, one to a line, in shift order.
CHAIN_LINE = re.compile(r"(\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (yes|no)")


def read_report(path):
    lines = read_text(path).rstrip("\n").split("\n")
    if lines[0] != "# chain length scan_in scan_out inverted":
        fail(f"{path}:1: unknown header '{lines[0]}'")
    chains = []
    for number, line in enumerate(lines[1:], 2):
        flop = re.fullmatch(r"  (\S+)", line)
        chain = CHAIN_LINE.fullmatch(line)
        if flop and chains:
            chains[-1]["flops"].append(flop[1].replace("\\", ""))
        elif chain:
            chains.append({"chain": int(chain[1]), "length": int(chain[2]), "in": int(chain[3]),
                           "out": int(chain[4]), "inverted": int(chain[5] == "yes"), "flops": []})
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['chain']} gives {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# LEVEL TRACE
# Each reported chain is followed in the netlist from its scan input port, flop by flop, to its
# scan output port. The inversion at a flop is that of its stored bit against the bit at scan_in.
def trace_level(report_path, netlist, partition=None):
    chains = {}
    for chain in read_report(report_path):
        where = f"scan_in[{chain['in']}]"
        net = f"scan_in[{chain['in']}]"
        parity = 0
        inverted = []
        for flop in chain["flops"]:
            kind, name, parity = single_end(netlist, net, parity, partition, f"after {where}")
            if kind != "flop" or name != flop:
                fail(f"{netlist.path}: after {where} the chain reaches {name}, the report {flop}")
            inverted.append(parity)
            net = netlist.pin_net(flop, "QN")
            parity ^= 1
            where = flop
        kind, name, parity = single_end(netlist, net, parity, partition, f"after {where}")
        if kind != "port" or port_bit(name, "scan_out") != chain["out"]:
            fail(f"{netlist.path}: chain {chain['chain']} ends at {name}, the report at scan_out[{chain['out']}]")
        if parity != chain["inverted"]:
            fail(f"{netlist.path}: chain {chain['chain']} inverts {parity}, the report says {chain['inverted']}")
        if chain["in"] in chains:
            fail(f"{report_path}: two chains on scan_in[{chain['in']}]")
        chains[chain["in"]] = {"out": chain["out"], "flops": chain["flops"], "inverted": inverted, "total": parity,
                               "partition": "", "partition_chain": ""}

    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        fail(f"{report_path} lists a flop twice")
    return chains, set(listed)


def trace_top(report_path, netlist, partition_chains, partition):
    chains, listed = trace_level(report_path, netlist, partition)
    used = set()
    for net in netlist.buses.get("scan_in", []):
        bit = port_bit(net, "scan_in")
        if bit in chains:
            continue
        kind, target, entry = single_end(netlist, net, 0, partition, net)
        if kind != "partition":
            fail(f"{netlist.path}: {net} reaches {target}, which no reported chain starts with")
        instance, inner = target
        if target in used or inner not in partition_chains:
            fail(f"{netlist.path}: {net} reaches chain {inner} of {instance} a second time or a chain it lacks")
        used.add(target)
        way = partition_chains[inner]
        out = netlist.pin_net(instance, "scan_out", way["out"])
        kind, port, parity = single_end(netlist, out, entry ^ way["total"], partition, f"{instance}/scan_out")
        if kind != "port":
            fail(f"{netlist.path}: {instance}/scan_out[{way['out']}] reaches {port}, not a scan output port")
        chains[bit] = {"out": port_bit(port, "scan_out"), "flops": [f"{instance}/{flop}" for flop in way["flops"]],
                       "inverted": [entry ^ value for value in way["inverted"]], "total": parity,
                       "partition": instance, "partition_chain": inner}
    partitions = {name for name, (master, _) in netlist.instances.items() if master == partition}
    missing = len(partitions) * len(partition_chains) - len(used)
    if missing:
        fail(f"{netlist.path}: {missing} partition chains reach no scan input port")
    return chains, listed


def write(arguments):
    netlist = Netlist(arguments.netlist)
    if arguments.partition_chains:
        partition_netlist = Netlist(arguments.partition_netlist)
        partition_chains, partition_listed = trace_level(arguments.partition_chains, partition_netlist)
        if partition_listed != partition_netlist.flops():
            fail(f"{arguments.partition_chains} leaves out {len(partition_netlist.flops() - partition_listed)} flops")
        chains, listed = trace_top(arguments.chains, netlist, partition_chains, partition_netlist.module)
        columns = TOP_COLUMNS
    else:
        chains, listed = trace_level(arguments.chains, netlist)
        columns = WAY_COLUMNS
    if listed != netlist.flops():
        fail(f"{arguments.chains} leaves out {len(netlist.flops() - listed)} scan flops of {arguments.netlist}")
    inputs = [port_bit(net, "scan_in") for net in netlist.buses.get("scan_in", [])]
    if sorted(inputs) != sorted(chains):
        fail(f"{arguments.netlist}: scan_in bits {sorted(set(inputs) ^ set(chains))} carry no chain")

    rows = [",".join(columns)]
    spares = {}
    for bit in sorted(chains):
        chain = chains[bit]
        spares[bit] = sum(1 for flop in chain["flops"] if SPARE_FLOP.fullmatch(flop))
        for position, (flop, inverted) in enumerate(zip(chain["flops"], chain["inverted"]), 1):
            if re.search(r"[,\"\s]", flop):
                fail(f"{flop} cannot stand in a CSV field")
            values = {"chain": bit, "scan_in": f"scan_in[{bit}]", "scan_out": f"scan_out[{chain['out']}]",
                      "length": len(chain["flops"]), "position": position, "flop": flop,
                      "partition": chain["partition"], "partition_chain": chain["partition_chain"],
                      "inverted_in": inverted, "inverted_out": inverted ^ chain["total"],
                      "spare": int(bool(SPARE_FLOP.fullmatch(flop))), "spare_flops": spares[bit]}
            rows.append(",".join(str(values[column]) for column in columns))
    Path(arguments.output).write_text("\n".join(rows) + "\n")
    lengths = [len(chain["flops"]) for chain in chains.values()]
    print(f"scan_chains: {len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, to {arguments.output}")
    print(f"scan_chains: {sum(spares.values())} of the {sum(lengths)} flops are spare flops, "
          f"{' '.join(str(spares[bit]) for bit in sorted(spares))} by chain")


# CROSS-CHECK
# The chains of a written file against the lengths, inversions and spare flops per port in the shift
# testbench that scripts/scan_shift.tcl writes from the chain reports.
def compare(arguments):
    lines = read_text(arguments.chains).rstrip("\n").split("\n")
    columns = lines[0].split(",")
    if columns not in (WAY_COLUMNS, TOP_COLUMNS):
        fail(f"{arguments.chains}:1: unknown header '{lines[0]}'")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        values = dict(zip(columns, line.split(",")))
        if len(line.split(",")) != len(columns) or not all(values[name].isdigit() for name in
                                                              ("chain", "length", "position", "spare_flops")):
            fail(f"{arguments.chains}:{number}: cannot read '{line}'")
        bit = int(values["chain"])
        chain = chains.setdefault(bit, {"length": int(values["length"]), "count": 0, "inverted": set(),
                                        "ports": (values["scan_in"], values["scan_out"]),
                                        "spare_flops": int(values["spare_flops"]), "spares": 0})
        chain["count"] += 1
        if (int(values["position"]) != chain["count"] or int(values["length"]) != chain["length"]
                or (values["scan_in"], values["scan_out"]) != chain["ports"]
                or values["inverted_in"] not in ("0", "1") or values["inverted_out"] not in ("0", "1")
                or int(values["spare_flops"]) != chain["spare_flops"]):
            fail(f"{arguments.chains}:{number}: out of order or unlike the chain's other lines")
        if values["spare"] != str(int(bool(SPARE_FLOP.fullmatch(values["flop"])))):
            fail(f"{arguments.chains}:{number}: spare is {values['spare']} for {values['flop']}")
        chain["inverted"].add(int(values["inverted_in"]) ^ int(values["inverted_out"]))
        chain["spares"] += int(values["spare"])

    bench = read_text(arguments.bench)
    found = {}
    for name, pattern in (("chains", r"localparam int CHAINS = (\d+);"),
                          ("length", r"int\s+length \[CHAINS\] = '\{([^}]*)\};"),
                          ("inverted", r"bit\s+inverted \[CHAINS\] = '\{([^}]*)\};"),
                          ("spares", r"int\s+spares \[CHAINS\] = '\{([^}]*)\};")):
        match = re.search(pattern, bench)
        if not match:
            fail(f"{arguments.bench} gives no {name}")
        found[name] = [int(value) for value in match[1].split(",")]
    if found["chains"][0] != len(chains) or sorted(chains) != list(range(len(chains))):
        fail(f"{arguments.chains} holds chains {sorted(chains)}, the testbench {found['chains'][0]} ports")
    for bit, chain in sorted(chains.items()):
        if chain["count"] != chain["length"] or len(chain["inverted"]) != 1:
            fail(f"{arguments.chains}: chain {bit} lists {chain['count']} of {chain['length']} flops "
                 f"or changes its inversion")
        if chain["spares"] != chain["spare_flops"]:
            fail(f"{arguments.chains}: chain {bit} marks {chain['spares']} spare flops and gives {chain['spare_flops']}")
        if chain["ports"] != (f"scan_in[{bit}]", f"scan_out[{bit}]"):
            fail(f"{arguments.chains}: chain {bit} runs from {chain['ports'][0]} to {chain['ports'][1]}")
        shift = (found["length"][bit], found["inverted"][bit], found["spares"][bit])
        ours = (chain["length"], chain["inverted"].pop(), chain["spares"])
        if shift != ours:
            fail(f"chain {bit}: {ours[0]} flops inverting {ours[1]} with {ours[2]} spares here, {shift[0]} inverting "
                 f"{shift[1]} with {shift[2]} spares in the shift testbench")
    spares = sum(chain["spares"] for chain in chains.values())
    print(f"scan_chains: {len(chains)} chains of {arguments.chains}, with {spares} spare flops, agree with "
          f"{arguments.bench}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write")
writer.add_argument("--chains", required=True)
writer.add_argument("--netlist", required=True)
writer.add_argument("--partition-chains")
writer.add_argument("--partition-netlist")
writer.add_argument("--output", required=True)
checker = commands.add_parser("compare")
checker.add_argument("chains")
checker.add_argument("bench")
arguments = parser.parse_args()
if arguments.command == "write":
    if bool(arguments.partition_chains) != bool(arguments.partition_netlist):
        fail("--partition-chains and --partition-netlist go together")
    write(arguments)
else:
    compare(arguments)
