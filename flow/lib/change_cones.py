import collections
import fnmatch
import gzip
import itertools
import json
import os
import re
import subprocess

import odb

# cells by role
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR|MAJI?)\d*$")
# and-or cells: a term's pins swap, and so do terms of one size
TERMS = re.compile(r"^(AOI?|OAI?)\d+$")
SCAN_PINS = {"CLK", "SE", "SI"}
# nets with more cells than this give a new cell no position (see "location" below)
CHANGE_PLACE_FANOUT = 8


def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7", master)
    return match.group(1) if match else master


def role_of(master, master_type):
    if master_type == "BLOCK":
        return "macro"
    name = function_of(master)
    if SEQUENTIAL.match(name):
        return "register"
    if name.startswith("TIEHI"):
        return "one"
    if name.startswith("TIELO"):
        return "zero"
    if BUFFER.match(name):
        return "buffer"
    if master_type.startswith("CORE") and master_type != "CORE":
        return "physical"
    return "gate"


class Netlist:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.insts = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.input_ports = {}
        self.output_ports = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            role = role_of(master.getName(), master.getType())
            if role == "physical":
                continue
            pins = {}
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                name = net.getName() if net else None
                pins[mterm.getName()] = (iterm.getIoType(), name)
                if name is None:
                    continue
                if iterm.getIoType() == "OUTPUT":
                    self.drivers[name] = (inst.getName(), mterm.getName())
                else:
                    self.loads[name].append((inst.getName(), mterm.getName()))
            location = inst.getLocation()
            self.insts[inst.getName()] = {"master": master.getName(), "role": role, "pins": pins,
                                          "x": location[0], "y": location[1]}
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if net is None or net.isSpecial():
                continue
            if bterm.getIoType() == "INPUT":
                self.input_ports[net.getName()] = bterm.getName()
            else:
                self.output_ports[bterm.getName()] = net.getName()
        self.hashes = {}

    def endpoints(self):
        # next-state and macro inputs, and output ports
        points = {}
        for name, inst in self.insts.items():
            if inst["role"] not in ("register", "macro"):
                continue
            for pin, (direction, net) in inst["pins"].items():
                if direction != "INPUT":
                    continue
                if inst["role"] == "macro" and pin == "clk":
                    continue
                if inst["role"] == "register" and not function_of(inst["master"]).startswith("ICG") \
                        and pin in SCAN_PINS:
                    continue
                if inst["role"] == "register" and pin == "CLK":
                    continue
                points[(name, pin)] = net
        # outputs that scan insertion rewired are not compared
        inserted = os.environ.get("CHANGE_INSERTED_PORTS", "").split()
        for port, net in self.output_ports.items():
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
                points[("", port)] = net
        return points


class Shapes:
    """one number for each structure of logic, shared by both netlists"""

    def __init__(self):
        self.numbers = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def of_net(self, netlist, net):
        if net is None:
            return self.number(("open",))
        return evaluate(netlist, net, netlist.hashes, self.number, self.gate)

    def gate(self, inst, pin, values):
        function = function_of(inst["master"])
        groups = collections.defaultdict(list)
        for p, value in values.items():
            group = "" if SYMMETRIC.match(function) else p.rstrip("0123456789")
            groups[group].append(-1 if value is None else value)
        if TERMS.match(function):
            pins = tuple(sorted(tuple(sorted(v)) for v in groups.values()))
        else:
            pins = tuple(sorted((g, tuple(sorted(v))) for g, v in groups.items()))
        return self.number(("gate", function, pin, pins))


def evaluate(netlist, net, done, leaf, gate):
    """a value for every net of a cone, leaves first: leaf(key) for ports, undriven nets, ties and the
    outputs of registers and macros, gate(inst, pin, values by input pin) for the rest; buffers pass
    their input's value"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in done:
            stack.pop()
            continue
        if current in netlist.input_ports:
            done[current] = leaf(("port", netlist.input_ports[current]))
            continue
        driver = netlist.drivers.get(current)
        if driver is None:
            done[current] = leaf(("undriven", id(netlist), current))
            continue
        inst = netlist.insts[driver[0]]
        if inst["role"] in ("register", "macro"):
            done[current] = leaf(("output",) + driver)
            continue
        if inst["role"] in ("one", "zero"):
            done[current] = leaf(("constant", inst["role"]))
            continue
        inputs = {p: n for p, (d, n) in inst["pins"].items() if d == "INPUT"}
        waiting = [n for n in inputs.values() if n is not None and n not in done]
        if waiting:
            stack.extend(waiting)
            continue
        values = {p: (done[n] if n is not None else None) for p, n in inputs.items()}
        if inst["role"] == "buffer":
            done[current] = next(iter(values.values()))
        else:
            done[current] = gate(inst, driver[1], values)
    return done[net]


def liberty_functions(paths):
    # output functions of the library's combinational cells, by cell function
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            name = function_of(cell)
            if name in functions:
                continue
            outputs = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                start = match.end()
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[start:start + 400])
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[start:start + 400])
                if found and direction and direction.group(1) == "output":
                    outputs[match.group(1)] = found.group(1)
            if outputs:
                functions[name] = outputs
    return functions


class Expression:
    """liberty's boolean syntax: ! and ' for not, * & and space for and, + | for or, ^ for xor"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
        self.position = 0
        self.tree = self.parse_or()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() not in (None, ")", "+", "|", "^"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_not()])
        elif self.peek() == "(":
            self.take()
            node = self.parse_or()
            self.take()
        else:
            token = self.take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def value(self, values, mask=1, node=None):
        # bitwise, so that one call simulates as many patterns as the mask has bits
        kind, argument = node or self.tree
        if kind == "pin":
            return values[argument]
        if kind == "const":
            return mask if argument else 0
        results = [self.value(values, mask, child) for child in argument]
        if kind == "not":
            return mask ^ results[0]
        result = results[0]
        for other in results[1:]:
            if kind == "and":
                result &= other
            elif kind == "or":
                result |= other
            else:
                result ^= other
        return result


class Simulation:
    """random patterns on the cones' leaves, the same for both netlists, to find candidate equal nets"""

    def __init__(self, functions, width=512, seed=1):
        import random
        self.random = random.Random(seed)
        self.mask = (1 << width) - 1
        self.width = width
        self.functions = functions
        self.expressions = {}
        self.leaves = {}

    def leaf(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "one" else 0
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.width)
        return self.leaves[key]

    def of_net(self, netlist, net, done):
        return evaluate(netlist, net, done, self.leaf, self.gate)

    def gate(self, inst, pin, values):
        key = (function_of(inst["master"]), pin)
        if key not in self.expressions:
            self.expressions[key] = Expression(self.functions[key[0]][pin])
        return self.expressions[key].value({p: v or 0 for p, v in values.items()}, self.mask)


def equal_nets(frozen, new, pairs, functions, log, stem):
    """pairs of nets, of the database and of the new netlist, that ABC proves equal, from a miter of their cones"""
    names = {}

    def signal(key):
        return names.setdefault(key, "s%d" % len(names))

    lines = []
    inputs = set()
    tables = {}

    def table(function, pin, order):
        key = (function, pin, tuple(order))
        if key not in tables:
            expression = Expression(functions[function][pin])
            rows = []
            for bits in itertools.product((0, 1), repeat=len(order)):
                if expression.value(dict(zip(order, bits))):
                    rows.append("".join(map(str, bits)) + " 1")
            tables[key] = rows
        return tables[key]

    done = set()

    def cone(netlist, tag, net):
        stack = [net]
        while stack:
            current = stack.pop()
            if (tag, current) in done:
                continue
            done.add((tag, current))
            out = signal((tag, current))
            if current is None:
                inputs.add(signal(("open", tag, id(stack))))
                lines.append(".names %s %s\n1 1" % (signal(("open", tag, id(stack))), out))
                continue
            if current in netlist.input_ports:
                leaf = signal(("port", netlist.input_ports[current]))
                inputs.add(leaf)
                lines.append(".names %s %s\n1 1" % (leaf, out))
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                leaf = signal(("undriven", tag, current))
                inputs.add(leaf)
                lines.append(".names %s %s\n1 1" % (leaf, out))
                continue
            inst = netlist.insts[driver[0]]
            if inst["role"] in ("register", "macro"):
                leaf = signal(("output",) + driver)
                inputs.add(leaf)
                lines.append(".names %s %s\n1 1" % (leaf, out))
                continue
            if inst["role"] in ("one", "zero"):
                lines.append(".names %s" % out + ("\n1" if inst["role"] == "one" else ""))
                continue
            function = function_of(inst["master"])
            order = sorted(p for p, (d, n) in inst["pins"].items() if d == "INPUT")
            if inst["role"] == "buffer":
                rows = ["1 1"]
            else:
                if function not in functions or driver[1] not in functions[function]:
                    raise SystemExit("change_cones: no function for %s/%s" % (inst["master"], driver[1]))
                rows = table(function, driver[1], order)
            lines.append(".names %s %s" % (" ".join(signal((tag, inst["pins"][p][1])) for p in order), out))
            lines.extend(rows)
            stack.extend(inst["pins"][p][1] for p in order)

    outputs = []
    for index, pair in enumerate(pairs):
        old_net, new_net = pair[:2]
        cone(frozen, "old", old_net)
        cone(new, "new", new_net)
        output = "d%d" % index
        outputs.append(output)
        old_signal = signal(("old", old_net))
        if len(pair) > 2:
            # a mux of the old next state and a net of the new cone under a select of the new netlist
            select, active, cofactor = pair[2:]
            cone(new, "new", select)
            cone(new, "new", cofactor)
            old_signal = signal(("mux", index))
            lines.append(".names %s %s %s %s\n%s1- 1\n%s-1 1" % (
                signal(("new", select)), signal(("new", cofactor)), signal(("old", old_net)), old_signal,
                "1" if active else "0", "0" if active else "1"))
        lines.append(".names %s %s %s\n10 1\n01 1" % (old_signal, signal(("new", new_net)), output))
    prefix = os.path.splitext(os.path.abspath(os.environ["CHANGE_REPORT"]))[0] + "_" + stem
    miter = prefix + "_miter.blif"
    result = prefix + "_proved.blif"
    with open(miter, "w") as handle:
        handle.write(".model miter\n.inputs %s\n.outputs %s\n" % (" ".join(sorted(inputs)), " ".join(outputs)))
        handle.write("\n".join(lines) + "\n.end\n")
    script = "read_blif %s; strash; dc2; fraig -C 5000; dc2; fraig -C 20000; write_blif %s" % (miter, result)
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        raise SystemExit("change_cones: ABC failed on the miter")
    with open(result) as handle:
        text = handle.read()
    # an output that ABC reduced to constant 0 is proved equal
    blocks = re.split(r"\n(?=\.names )", text)
    zero = set()
    for block in blocks:
        head = block.strip().split("\n")
        if head[0].startswith(".names "):
            signals = head[0].split()[1:]
            rows = [r.strip() for r in head[1:] if r.strip() and not r.startswith(".")]
            if len(signals) == 1 and not rows:
                zero.add(signals[0])
            # ABC may also write a constant 0 as a single row with output 0
            if len(signals) == 1 and rows == ["0"]:
                zero.add(signals[0])
    return {index for index, output in enumerate(outputs) if output in zero}


def scan_twin(master, db):
    match = re.match(r"^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$", master)
    if match and db.findMaster("SDFH%s_%s" % match.groups()):
        return "SDFH%s_%s" % match.groups()
    return master


def tcl(name):
    return "{%s}" % name


def main():
    frozen = Netlist(os.environ["CHANGE_DB"])
    new = Netlist(os.environ["CHANGE_NETLIST_DB"])
    shapes = Shapes()
    frozen_points = frozen.endpoints()
    new_points = new.endpoints()

    # registers kept, added and removed, by name
    frozen_registers = {n for n, i in frozen.insts.items() if i["role"] == "register"}
    new_registers = {n for n, i in new.insts.items() if i["role"] == "register"}
    added_registers = sorted(new_registers - frozen_registers)
    removed_registers = sorted(frozen_registers - new_registers)
    missing_macros = sorted(n for n, i in new.insts.items() if i["role"] == "macro" and n not in frozen.insts)
    if missing_macros:
        raise SystemExit("change_cones: macros of the new netlist not in the database: %s" % missing_macros)

    # endpoints whose next state differs
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] in added_registers:
            changed.append(point)
            continue
        if point not in frozen_points:
            raise SystemExit("change_cones: endpoint %s/%s has no partner in the database" % point)
        if shapes.of_net(new, net) != shapes.of_net(frozen, frozen_points[point]):
            changed.append(point)

    # a cone of other structure may still compute the same: ABC proves which do
    functions = liberty_functions(os.environ["CHANGE_LIBERTY"].split())
    kept = [p for p in changed if p[0] not in added_registers]
    log = open(os.environ["CHANGE_REPORT"] + ".abc.log", "w")
    proved = equal_nets(frozen, new, [(frozen_points[p], new_points[p]) for p in kept], functions, log, "change_points")
    proved = {kept[i] for i in proved}
    print("change_cones: %d endpoints of other structure, %d of them proved equal" % (len(changed), len(proved)))
    changed = [p for p in changed if p not in proved]
    if os.environ.get("CHANGE_CHECK"):
        # the database after the change against the new netlist: nothing may differ
        for point in changed:
            print("change_cones: differs %s" % ("/".join(point) if point[0] else point[1]))
        for name in added_registers:
            print("change_cones: missing register %s" % name)
        for name in removed_registers:
            print("change_cones: extra register %s" % name)
        log.close()
        if changed or added_registers or removed_registers:
            raise SystemExit("change_cones: check failed, %d endpoints differ" % len(changed))
        print("change_cones: check passed, every endpoint equals the new netlist")
        return

    # every structure of the database, for reuse: a net of equal logic is taken as it stands
    reusable = {}
    for net in list(frozen.drivers) + list(frozen.input_ports):
        number = shapes.of_net(frozen, net)
        driver = frozen.drivers.get(net)
        if driver and frozen.insts[driver[0]]["role"] == "register" and driver[0] in removed_registers:
            continue
        # a net straight from its gate serves before one behind buffers
        if number not in reusable or (frozen.insts[frozen.drivers[reusable[number]][0]]["role"] == "buffer"
                                      if reusable[number] in frozen.drivers else False):
            reusable[number] = net

    # nets of the new cones that a database net computes already, found by random patterns and proved
    # by ABC; the copy stops there
    cone_nets = []
    seen = set()
    stack = [new_points[p] for p in changed if p[0] not in added_registers]
    for name in added_registers:
        stack += [n for p, (d, n) in new.insts[name]["pins"].items() if d == "INPUT" and p != "CLK" and n]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if shapes.of_net(new, net) in reusable:
            continue
        driver = new.drivers.get(net)
        if driver is None or new.insts[driver[0]]["role"] not in ("gate", "buffer"):
            continue
        cone_nets.append(net)
        stack += [n for p, (d, n) in new.insts[driver[0]]["pins"].items() if d == "INPUT"]
    simulation = Simulation(functions)
    frozen_values = {}
    by_value = {}
    for net in frozen.drivers:
        driver = frozen.drivers[net]
        inst = frozen.insts[driver[0]]
        if inst["role"] not in ("gate", "buffer"):
            continue
        value = simulation.of_net(frozen, net, frozen_values)
        if value not in by_value or frozen.insts[frozen.drivers[by_value[value]][0]]["role"] == "buffer":
            by_value[value] = net
    new_values = {}
    candidates = []
    for net in cone_nets:
        value = simulation.of_net(new, net, new_values)
        if value in by_value and value not in (0, simulation.mask):
            candidates.append((by_value[value], net))
    matched = equal_nets(frozen, new, candidates, functions, log, "change_nets")
    functional = {candidates[i][1]: candidates[i][0] for i in matched}
    log.close()
    print("change_cones: %d nets in the new cones, %d with a candidate in the database, %d proved equal"
          % (len(cone_nets), len(candidates), len(functional)))

    # the new cones, from each changed endpoint back to logic that the database holds
    edits = []
    created_cells = []
    created_nets = {}
    new_register_nets = {}
    sequence = collections.Counter()

    def new_name(kind):
        sequence[kind] += 1
        return "change_%s_%d" % (kind, sequence[kind])

    def frozen_net_for(net):
        # the database's net for a net of the new netlist, or a new one with its cone
        if net in created_nets:
            return created_nets[net]
        driver = new.drivers.get(net)
        if driver and driver[0] in added_registers:
            if net not in new_register_nets:
                new_register_nets[net] = new_name("net")
                created_nets[net] = new_register_nets[net]
            return created_nets[net]
        number = shapes.of_net(new, net)
        if number in reusable:
            return reusable[number]
        if net in functional:
            return functional[net]
        if driver is None:
            raise SystemExit("change_cones: net %s of the new netlist has no driver and no partner" % net)
        inst = new.insts[driver[0]]
        if inst["role"] in ("register", "macro"):
            raise SystemExit("change_cones: output %s/%s has no partner in the database" % driver)
        if inst["role"] == "buffer":
            inputs = [n for p, (d, n) in inst["pins"].items() if d == "INPUT"]
            created_nets[net] = frozen_net_for(inputs[0])
            return created_nets[net]
        cell = new_name("cell")
        out = new_name("net")
        created_nets[net] = out
        connections = {driver[1]: out}
        for pin, (direction, input_net) in inst["pins"].items():
            if direction == "INPUT" and input_net is not None:
                connections[pin] = frozen_net_for(input_net)
        created_cells.append((cell, inst["master"], connections, driver[0]))
        return out

    # where the new next state equals the old one unless a select is active, and a net of the new
    # cone gives it while the select is active, the old cone stays and a mux goes in front of the
    # endpoint: for the forwarded word, a mux in place of a new read mux and the old one's removal
    def cone_of(net, limit=600):
        nets = []
        seen_nets = set()
        stack = [net]
        while stack and len(nets) < limit:
            current = stack.pop()
            if current is None or current in seen_nets:
                continue
            seen_nets.add(current)
            nets.append(current)
            driver = new.drivers.get(current)
            if driver and new.insts[driver[0]]["role"] in ("gate", "buffer"):
                stack += [n for p, (d, n) in new.insts[driver[0]]["pins"].items() if d == "INPUT"]
        return nets

    def copy_cost(net, known=None):
        cells = set()
        for current in cone_of(net):
            driver = new.drivers.get(current)
            if driver is None or new.insts[driver[0]]["role"] != "gate":
                continue
            if shapes.of_net(new, current) in reusable or current in functional:
                continue
            if known is not None and current in known:
                continue
            cells.add(driver[0])
        return len(cells)

    def count(value):
        return bin(value).count("1")

    patches = {}
    for point in changed:
        if point[0] in added_registers or not point[0]:
            continue
        new_value = simulation.of_net(new, new_points[point], new_values)
        difference = new_value ^ simulation.of_net(frozen, frozen_points[point], frozen_values)
        full = copy_cost(new_points[point])
        best = None
        nets = cone_of(new_points[point])
        values = {n: simulation.of_net(new, n, new_values) for n in nets}
        for select in nets:
            for active, where in ((1, values[select]), (0, simulation.mask ^ values[select])):
                if difference & ~where & simulation.mask or count(where) < 32 or count(simulation.mask ^ where) < 32:
                    continue
                for cofactor in nets:
                    if cofactor == new_points[point] or (values[cofactor] ^ new_value) & where:
                        continue
                    cost = copy_cost(cofactor) + 1
                    if best is None or cost < best[0]:
                        best = (cost, select, active, cofactor)
        if best and best[0] < full:
            patches[point] = best[1:]
    patch_points = sorted(patches)
    log = open(os.environ["CHANGE_REPORT"] + ".abc.log", "a")
    proved = equal_nets(frozen, new, [(frozen_points[p], new_points[p]) + patches[p] for p in patch_points],
                        functions, log, "change_muxes")
    log.close()
    patches = {patch_points[i]: patches[patch_points[i]] for i in proved}
    print("change_cones: %d endpoints take a mux before the old next state, of %d tried"
          % (len(patches), len(patch_points)))
    inverted = {}
    extra_nets = []

    def patch_net(point):
        select, active, cofactor = patches[point]
        select_net = frozen_net_for(select)
        if select_net not in inverted:
            cell = new_name("cell")
            inverted[select_net] = new_name("net")
            extra_nets.append(inverted[select_net])
            created_cells.append((cell, "INVx1_ASAP7_75t_L", {"A": select_net, "Y": inverted[select_net]}, "select"))
        on, off = (select_net, inverted[select_net]) if active else (inverted[select_net], select_net)
        out = new_name("net")
        extra_nets.append(out)
        created_cells.append((new_name("cell"), "AO22x1_ASAP7_75t_L",
                              {"A1": on, "A2": frozen_net_for(cofactor), "B1": off, "B2": frozen_points[point], "Y": out},
                              "mux"))
        return out

    rewires = []
    for point in changed:
        inst_name, pin = point
        if inst_name in added_registers:
            continue
        net = patch_net(point) if point in patches else frozen_net_for(new_points[point])
        rewires.append((point, frozen_points.get(point), net))
    register_inputs = {}
    for name in added_registers:
        inst = new.insts[name]
        connections = {}
        for pin, (direction, net) in inst["pins"].items():
            if direction == "INPUT" and pin != "CLK" and net is not None:
                connections[pin] = frozen_net_for(net)
        register_inputs[name] = connections

    # dead logic of the database: cells whose every load is gone
    removed_loads = collections.defaultdict(set)
    for (inst_name, pin), old_net, _ in rewires:
        if old_net is not None:
            removed_loads[old_net].add((inst_name, pin))
    port_nets = collections.defaultdict(list)
    for port, net in frozen.output_ports.items():
        port_nets[net].append(port)
    added_loads = collections.Counter()
    for cell, master, connections, _ in created_cells:
        for pin, net in connections.items():
            added_loads[net] += 1
    for connections in register_inputs.values():
        for net in connections.values():
            added_loads[net] += 1
    dead = {}
    for name in removed_registers:
        dead[name] = "register absent from the new netlist"

    def live_load(net):
        if added_loads[net]:
            return True
        for port in port_nets.get(net, []):
            if ("", port) not in removed_loads[net]:
                return True
        for load in frozen.loads.get(net, []):
            if load in removed_loads[net] or load[0] in dead:
                continue
            return True
        return False

    work = [n for n in removed_loads]
    for name in removed_registers:
        for pin, (direction, net) in frozen.insts[name]["pins"].items():
            if direction == "INPUT" and net is not None and pin not in ("CLK", "SE", "SI"):
                work.append(net)
    reason_of_net = {}
    for (inst_name, pin), old_net, _ in rewires:
        if old_net is not None:
            reason_of_net.setdefault(old_net, ("next state of %s replaced" % inst_name) if inst_name
                                     else "drove the output %s, which the new cone drives" % pin)
    for name in removed_registers:
        for pin, (direction, net) in frozen.insts[name]["pins"].items():
            if direction == "INPUT" and net is not None:
                reason_of_net.setdefault(net, "fed only the removed register %s" % name)
    while work:
        net = work.pop()
        driver = frozen.drivers.get(net)
        if driver is None or driver[0] in dead:
            continue
        inst = frozen.insts[driver[0]]
        if inst["role"] not in ("gate", "buffer", "one", "zero"):
            continue
        outputs = [n for p, (d, n) in inst["pins"].items() if d == "OUTPUT" and n is not None]
        if any(live_load(n) for n in outputs):
            continue
        dead[driver[0]] = reason_of_net.get(net, "dead")
        for pin, (direction, input_net) in inst["pins"].items():
            if direction == "INPUT" and input_net is not None:
                reason_of_net.setdefault(input_net, dead[driver[0]])
                work.append(input_net)

    # scan chains: a new register takes a removed one's place, the rest are bridged by an
    # inverter, which keeps the chain's polarity
    slots = [r for r in removed_registers if function_of(frozen.insts[r]["master"]) == "SDFH"]
    others = [r for r in removed_registers if r not in slots]

    # location: the mean of the database cells on a new cell's nets
    def located(net):
        points = []
        driver = frozen.drivers.get(net)
        if driver and driver[0] not in dead:
            points.append(driver[0])
        points += [l[0] for l in frozen.loads.get(net, []) if l[0] not in dead]
        return [(frozen.insts[p]["x"], frozen.insts[p]["y"]) for p in points[:40]]

    anchors = collections.defaultdict(list)
    for (inst_name, pin), old_net, net in rewires:
        if inst_name:
            anchors[net].append((frozen.insts[inst_name]["x"], frozen.insts[inst_name]["y"]))
    # a net with many cells on it (a forwarding select, an enable) gives no position: averaged in with
    # the positions of its other new cells, it drew 154 of run change-t4's new cells into one 10 um bin,
    # whose nets then overflowed the incremental global route there; such nets count only for a cell
    # that has no other
    cells_on_net = collections.Counter()
    for cell, master, connections, _ in created_cells:
        for net in set(connections.values()):
            cells_on_net[net] += 1
    def wide(net):
        frozen_cells = len(frozen.loads.get(net, [])) + (1 if frozen.drivers.get(net) else 0)
        return cells_on_net[net] + frozen_cells > CHANGE_PLACE_FANOUT

    places = {}
    for _ in range(3):
        for cell, master, connections, _ in reversed(created_cells):
            points = []
            for net in connections.values():
                if not wide(net):
                    points += located(net) + anchors.get(net, [])
            if not points:
                for net in connections.values():
                    points += located(net) + anchors.get(net, [])
            if points:
                places[cell] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
                for net in connections.values():
                    anchors[net].append(places[cell])

    # clock leaves of the database's registers, by the register that each new one sits beside
    def clock_root(netlist, net):
        while net in netlist.drivers:
            inst_name, pin = netlist.drivers[net]
            inst = netlist.insts[inst_name]
            if inst["role"] == "register" or inst["role"] == "macro":
                return "%s/%s" % (inst_name, pin)
            inputs = [n for p, (d, n) in inst["pins"].items() if d == "INPUT" and n]
            if len(inputs) != 1:
                return net
            net = inputs[0]
        return netlist.input_ports.get(net, net)

    frozen_flops = [(n, i) for n, i in frozen.insts.items()
                    if i["role"] == "register" and n not in dead and "CLK" in i["pins"]]
    roots = {}
    for name, inst in frozen_flops:
        roots.setdefault(clock_root(frozen, inst["pins"]["CLK"][1]), []).append(name)

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set change_cells {}", "set change_nets {}"]

    def make_net(name):
        lines.append("lappend change_nets [odb::dbNet_create $block %s]" % tcl(name))

    made = set()
    for net in list(created_nets.values()) + extra_nets:
        if net not in made:
            made.add(net)
            make_net(net)
    for cell, master, connections, source in created_cells:
        lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] %s]" % (master, tcl(cell)))
        lines.append("lappend change_cells $inst")
        for pin, net in sorted(connections.items()):
            lines.append("[$inst findITerm %s] connect [$block findNet %s]" % (tcl(pin), tcl(net)))
        x, y = places.get(cell, (frozen.block.getBBox().xMax() // 2, frozen.block.getBBox().yMax() // 2))
        lines.append("$inst setLocation %d %d" % (x, y))
        lines.append("$inst setPlacementStatus PLACED")

    report = {"changed": ["%s/%s" % p if p[0] else p[1] for p in changed], "added_registers": added_registers,
              "removed_registers": removed_registers, "added": [], "removed": [], "bridges": []}
    for name in added_registers:
        inst = new.insts[name]
        master = scan_twin(inst["master"], frozen.db)
        outputs = [p for p, (d, n) in inst["pins"].items() if d == "OUTPUT" and n in new_register_nets]
        # a register sits among the cells on its own nets, new cells included, and takes the clock leaf
        # nearest to them: placed by the database's cells alone, run change-t6's 128 write_word registers,
        # whose nets hold only new cells, went to the middle of the die and were legalized at x 74 to 96 um,
        # 55 um from the muxes that they load, and the detailed route's markers gathered on both ends
        nets = list(register_inputs[name].values()) + [new_register_nets[inst["pins"][p][1]] for p in outputs]
        d_points = [p for n in nets if not wide(n) for p in located(n) + anchors.get(n, [])]
        if not d_points:
            d_points = [p for n in nets for p in located(n) + anchors.get(n, [])]
        x = sum(p[0] for p in d_points) // len(d_points) if d_points else frozen.block.getBBox().xMax() // 2
        y = sum(p[1] for p in d_points) // len(d_points) if d_points else frozen.block.getBBox().yMax() // 2
        root = clock_root(new, inst["pins"]["CLK"][1])
        partners = roots.get(root)
        if not partners:
            raise SystemExit("change_cones: clock %s of %s has no register in the database" % (root, name))
        nearest = min(partners, key=lambda n: abs(frozen.insts[n]["x"] - x) + abs(frozen.insts[n]["y"] - y))
        nearest_pins = frozen.insts[nearest]["pins"]
        lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] %s]" % (master, tcl(name)))
        lines.append("lappend change_cells $inst")
        lines.append("[$inst findITerm CLK] connect [$block findNet %s]" % tcl(nearest_pins["CLK"][1]))
        for pin, net in sorted(register_inputs[name].items()):
            lines.append("[$inst findITerm %s] connect [$block findNet %s]" % (tcl(pin), tcl(net)))
        for pin in outputs:
            lines.append("[$inst findITerm %s] connect [$block findNet %s]" % (tcl(pin), tcl(new_register_nets[inst["pins"][pin][1]])))
        if master.startswith("SDFH"):
            lines.append("[$inst findITerm SE] connect [$block findNet %s]" % tcl(nearest_pins["SE"][1]))
            if slots:
                slot = slots.pop(0)
                slot_pins = frozen.insts[slot]["pins"]
                lines.append("[$inst findITerm SI] connect [$block findNet %s]" % tcl(slot_pins["SI"][1]))
                # the removed register's chain loads move to the new one's output
                qn = slot_pins["QN"][1]
                for load in frozen.loads.get(qn, []):
                    if load[0] not in dead:
                        lines.append("[[$block findInst %s] findITerm %s] disconnect" % (tcl(load[0]), tcl(load[1])))
                        lines.append("[[$block findInst %s] findITerm %s] connect [[$inst findITerm QN] getNet]"
                                     % (tcl(load[0]), tcl(load[1])))
                report["bridges"].append("%s takes the chain place of %s" % (name, slot))
            else:
                lines.append("[$inst findITerm SI] connect [[$inst findITerm QN] getNet]")
                report["bridges"].append("%s is on no scan chain" % name)
        lines.append("$inst setLocation %d %d" % (x, y))
        lines.append("$inst setPlacementStatus PLACED")
        report["added"].append(name)
    for slot in slots:
        pins = frozen.insts[slot]["pins"]
        if pins["QN"][1] is None or not any(l[0] not in dead for l in frozen.loads.get(pins["QN"][1], [])):
            continue
        cell = new_name("bridge")
        lines.append("set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] %s]" % tcl(cell))
        lines.append("lappend change_cells $inst")
        lines.append("[$inst findITerm A] connect [$block findNet %s]" % tcl(pins["SI"][1]))
        lines.append("[[$block findInst %s] findITerm QN] disconnect" % tcl(slot))
        lines.append("[$inst findITerm Y] connect [$block findNet %s]" % tcl(pins["QN"][1]))
        lines.append("$inst setLocation %d %d" % (frozen.insts[slot]["x"], frozen.insts[slot]["y"]))
        lines.append("$inst setPlacementStatus PLACED")
        report["added"].append(cell)
        report["bridges"].append("%s bridges the chain past %s" % (cell, slot))
    for name in others:
        report["bridges"].append("%s was on no chain" % name)

    # rewires of the changed endpoints
    for (inst_name, pin), old_net, net in rewires:
        if inst_name:
            lines.append("set iterm [[$block findInst %s] findITerm %s]" % (tcl(inst_name), tcl(pin)))
            lines.append("$iterm disconnect")
            lines.append("$iterm connect [$block findNet %s]" % tcl(net))
        else:
            # an output port keeps its net: its old driver lets go and a buffer drives it from the new cone
            cell = new_name("port")
            lines.append("set port_net [[$block findBTerm %s] getNet]" % tcl(pin))
            lines.append("foreach iterm [$port_net getITerms] {if {[$iterm isOutputSignal]} {$iterm disconnect}}")
            lines.append("set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] %s]" % tcl(cell))
            lines.append("lappend change_cells $inst")
            lines.append("[$inst findITerm A] connect [$block findNet %s]" % tcl(net))
            lines.append("[$inst findITerm Y] connect $port_net")
            driver = frozen.drivers.get(old_net)
            if driver:
                lines.append("$inst setLocation %d %d" % (frozen.insts[driver[0]]["x"], frozen.insts[driver[0]]["y"]))
            lines.append("$inst setPlacementStatus PLACED")
            report["added"].append(cell)

    # dead cells and the nets that they leave empty
    lines.append("set change_removed 0")
    for name in sorted(dead):
        lines.append("odb::dbInst_destroy [$block findInst %s]" % tcl(name))
        lines.append("incr change_removed")
        report["removed"].append({"name": name, "master": frozen.insts[name]["master"], "reason": dead[name]})
    report["added"] += [c[0] for c in created_cells]
    report["reused_nets"] = len({n for n in reusable.values() if added_loads[n]})

    with open(os.environ["CHANGE_EDITS"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.environ["CHANGE_REPORT"], "w") as handle:
        json.dump(report, handle, indent=1)
    print("change_cones: %d endpoints changed, %d registers added, %d removed, %d cells added, %d removed"
          % (len(changed), len(added_registers), len(removed_registers), len(report["added"]), len(dead)))


main()
