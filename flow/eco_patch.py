#!/usr/bin/env python3

import argparse
import collections
import hashlib
import json
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
RARE = 32  # a signature with fewer ones or zeros than this is never matched


ALIAS = {}    # merged registers
IGNORE = []   # names never compared


def register_variable(name):
    key = register_key(name)
    while key in ALIAS:
        key = ALIAS[key]
    return variable("reg:" + key)


def variable(key):
    """Random values, a quarter of them biased to 0 and a quarter to 1, so that
    wide decodes are seen too."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    source = random.Random(seed)
    quarter = WIDTH // 4
    fair = source.getrandbits(2 * quarter)
    low = source.getrandbits(quarter) & source.getrandbits(quarter) & source.getrandbits(quarter)
    high = source.getrandbits(quarter) | source.getrandbits(quarter) | source.getrandbits(quarter)
    return fair | low << (2 * quarter) | high << (3 * quarter)


def ones(value):
    return bin(value).count("1")


# LIBERTY

def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced Liberty group")


def compile_function(expression, pins):
    python = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    python = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", python))
    return eval(f"lambda {', '.join(pins)}: ({python}) & MASK", {"MASK": MASK})


class Library:
    def __init__(self, path):
        self.cells = {}
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            self.cells[match.group(1)] = self.read_cell(body)

    def read_cell(self, body):
        cell = {"kind": "comb", "outputs": {}, "inputs": []}
        if "clock_gating_integrated_cell" in body:
            cell["kind"] = "icg"
        for kind in ("ff", "latch"):
            found = re.search(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body)
            if found:
                cell["kind"] = kind
                group = body[found.end() - 1:group_end(body, found.end() - 1)]
                for key in ("next_state", "clear", "preset", "enable", "data_in"):
                    value = re.search(rf"\b{key}\s*:\s*\"([^\"]*)\"", group)
                    if value:
                        cell[key] = value.group(1)
        starts = [m for m in re.finditer(r"(?<![\w])pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body)]
        for match in starts:
            pin_body = body[match.end() - 1:group_end(body, match.end() - 1)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction == "input":
                cell["inputs"].append(match.group(1))
            elif direction == "output":
                cell["outputs"][match.group(1)] = function.group(1) if function else None
        if cell["kind"] == "comb":
            cell["functions"] = {}
            for pin, function in cell["outputs"].items():
                if function is None:
                    continue
                used = [p for p in cell["inputs"] if re.search(rf"\b{p}\b", function)]
                cell["functions"][pin] = (used, compile_function(function, used))
        return cell


# NETLISTS

def normal(name):
    return name.replace("\\", "").replace("/", ".")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", normal(name))


def public(name):
    if "$" in name:
        return False
    last = re.split(r"\.(?![^\[]*\])", name)[-1]
    return not re.match(r"^(_\d+_|net\d+|clknet.*|place\d+.*|hold\d+.*|rebuffer\d+.*)(\[\d+\])?$", last)


class Netlist:
    def __init__(self):
        self.cells = []            # name, master, {pin: net}, {pin: direction}
        self.driver = {}           # net: (cell, pin) or ("port", name)
        self.loads = collections.defaultdict(list)
        self.names = collections.defaultdict(list)
        self.ports = {}            # name: (direction, net)

    def add_cell(self, name, master, pins, directions):
        index = len(self.cells)
        self.cells.append((name, master, pins, directions))
        for pin, net in pins.items():
            if directions[pin] == "output":
                self.driver[net] = (index, pin)
            else:
                self.loads[net].append((index, pin))
        return index


def read_database(path):
    netlist = Netlist()
    netlist.raw = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "T":
            name, direction, net = fields[1], fields[2].lower(), fields[3]
            if net == "-":
                continue
            netlist.ports[name] = (direction, net)
            if direction == "input":
                netlist.driver[net] = ("port", name)
            netlist.names[net] = [normal(net)]
        elif fields[0] == "I":
            pins, directions = {}, {}
            for pin, direction, net in zip(fields[3::3], fields[4::3], fields[5::3]):
                pins[pin] = net
                directions[pin] = "output" if direction == "o" else "input"
                netlist.names[net] = [normal(net)]
            netlist.add_cell(fields[1], fields[2], pins, directions)
    return netlist


def read_synthesis(path):
    module = json.load(open(path))["modules"]["bre"]
    netlist = Netlist()

    def net_of(bit):
        return f"const{bit}" if isinstance(bit, str) else bit

    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_name = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            netlist.ports[bit_name] = (port["direction"], net_of(bit))
            if port["direction"] == "input":
                netlist.driver[net_of(bit)] = ("port", bit_name)
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$"):
            continue
        pins, directions = {}, {}
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin_name = f"{pin}[{index}]" if len(bits) > 1 else pin
                pins[pin_name] = net_of(bit)
                directions[pin_name] = cell["port_directions"][pin]
        index = netlist.add_cell(name, cell["type"], pins, directions)
        path = cell["attributes"].get("hdlname", name).split(" ")
        netlist.cells[index] = (name, cell["type"], pins, directions, path)
    for name, wire in module["netnames"].items():
        if wire.get("hide_name"):
            continue
        offset = wire.get("offset", 0)
        bits = wire["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            number = offset + (len(bits) - 1 - index if wire.get("upto") else index)
            netlist.names[bit].append(normal(f"{name}[{number}]"))
            if len(bits) == 1:
                netlist.names[bit].append(normal(name))
    return netlist


def name_split_ties(database, base):
    """A constant net that the flow split into one tie a load keeps no name in
    the database. Each tie net takes the name that its loads' pins have in the
    base revision's synthesized netlist, so that the search can cut there."""
    base_pins = {}
    for name, master, pins, directions, *rest in base.cells:
        for pin, net in pins.items():
            if directions[pin] == "input" and base.names.get(net):
                base_pins[(normal(name), pin)] = base.names[net]
    renamed = 0
    for net, driver in list(database.driver.items()):
        if driver[0] == "port" or "__conb_" not in database.cells[driver[0]][1]:
            continue
        if public(database.names[net][0]):
            continue
        names = {tuple(base_pins.get((normal(database.cells[cell][0]), pin), ())) for cell, pin in database.loads[net]}
        names.discard(())
        if len(names) == 1:
            database.names[net] = list(names.pop())
            renamed += 1
    return renamed


# SIMULATION

def sources(netlist, library):
    """Values of nets that no combinational cell drives."""
    values = {"const0": 0, "const1": MASK, "constx": 0, "constz": 0}
    for name, (direction, net) in netlist.ports.items():
        if direction == "input":
            values[net] = variable("port:" + name)
    for cell in netlist.cells:
        name, master, pins, directions = cell[:4]
        info = library.cells.get(master)
        for pin, net in pins.items():
            if directions[pin] != "output":
                continue
            if info is None:
                values[net] = variable(f"macro:{normal(name)}:{pin}")
            elif info["kind"] in ("ff", "latch"):
                state = register_variable(name)
                inverted = info["outputs"].get(pin) == "IQ_N"
                values[net] = (~state & MASK) if inverted else state
            elif info["kind"] == "icg":
                values[net] = variable("icg:" + normal(name))
    return values


def simulate(netlist, library, fixed):
    """Driven value of every net; cut nets read their fixed value downstream."""
    driven = sources(netlist, library)
    seen = dict(driven)
    seen.update(fixed)
    waiting = {}
    ready = collections.deque()
    users = collections.defaultdict(list)
    for index, (name, master, pins, directions, *rest) in enumerate(netlist.cells):
        info = library.cells.get(master)
        if info is None or info["kind"] != "comb":
            continue
        inputs = [net for pin, net in pins.items() if directions[pin] != "output"]
        missing = 0
        for net in inputs:
            if net not in seen:
                if net not in netlist.driver:
                    seen[net] = driven[net] = 0
                    continue
                missing += 1
                users[net].append(index)
        waiting[index] = missing
        if missing == 0:
            ready.append(index)
    while ready:
        index = ready.popleft()
        name, master, pins, directions = netlist.cells[index][:4]
        for pin, (used, function) in library.cells[master]["functions"].items():
            if pin not in pins:
                continue
            net = pins[pin]
            driven[net] = function(*[seen[pins[p]] for p in used])
            if net in fixed:
                continue
            seen[net] = driven[net]
            for user in users.pop(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [netlist.cells[i][0] for i, count in waiting.items() if count > 0]
    if stuck:
        raise SystemExit(f"eco_patch: {len(stuck)} cells on a loop or undriven path, e.g. {stuck[:3]}")
    return driven, seen


def next_state(netlist, library, index, seen, state):
    """Next state, clear and preset of a register, with scan shift held off."""
    name, master, pins, directions = netlist.cells[index][:4]
    info = library.cells[master]
    values = {pin: seen.get(net, 0) for pin, net in pins.items() if directions[pin] == "input"}
    values.update(IQ=state, IQ_N=~state & MASK, SCE=0, SCD=0)
    result = []
    for key in ("next_state", "clear", "preset", "enable", "data_in"):
        if key in info:
            used = sorted(set(re.findall(r"[A-Za-z_]\w*", info[key])))
            result.append((key, compile_function(info[key], used)(*[values.get(p, 0) for p in used])))
    return result


# PATCH

class Patch:
    def __init__(self, args, library, database, synthesis):
        self.stage = args.stage
        self.library = library
        self.database = database
        self.synthesis = synthesis
        self.lines = []
        self.memo = {}
        self.count = collections.Counter()
        self.added = 0
        self.ties = {}

    def db_name(self, path):
        """The database's spelling of a new netlist path: the hierarchy of the
        longest module prefix that the database already holds, then the rest."""
        if not hasattr(self, "prefixes"):
            self.prefixes = {}
            for cell in self.database.cells:
                parts = cell[0].split("/")
                for depth in range(1, len(parts)):
                    raw = "/".join(parts[:depth])
                    self.prefixes.setdefault(normal(raw), raw)
        escaped = [part.replace("[", "\\[").replace("]", "\\]") for part in path]
        for depth in range(len(path) - 1, 0, -1):
            raw = self.prefixes.get(".".join(path[:depth]))
            if raw is not None:
                return "/".join([raw] + [".".join(escaped[depth:-1])] * (depth < len(path) - 1) + [escaped[-1]])
        return "/".join(escaped)

    def new_name(self, path, kind):
        self.count[kind] += 1
        return self.db_name(path[:-1] + [f"{self.stage}_{kind}{self.count[kind]}"])

    def emit(self, *fields):
        self.lines.append("\t".join(str(field) for field in fields))

    def new_net(self, path):
        name = self.new_name(path, "net")
        self.emit("net", name)
        return name

    def tie(self, bit, path):
        key = (bit, tuple(path[:-1]))
        if key not in self.ties:
            cell = self.new_name(path, "tie")
            net = self.new_net(path)
            self.emit("cell", cell, "sky130_fd_sc_hd__conb_1")
            self.emit("connect", cell, "HI" if bit == "const1" else "LO", net)
            self.added += 1
            self.ties[key] = net
        return self.ties[key]

    def lookup(self, value):
        for candidate, inverted in ((value, False), (~value & MASK, True)):
            nets = self.by_value.get(candidate)
            if nets:
                return nets[0], inverted
        return None, False

    def build(self, bit, path):
        """A database net that carries the new netlist's bit."""
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.cut_bits:
            return self.cut_bits[bit]
        if isinstance(bit, str) and bit.startswith("const"):
            return self.tie(bit, path)
        net, inverted = self.lookup(self.seen_new[bit]) if bit not in self.fresh else (None, False)
        if net is not None and not inverted:
            self.memo[bit] = net
            return net
        driver = self.synthesis.driver.get(bit)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"eco_patch: no database net for port or undriven net {self.synthesis.names.get(bit)}")
        index, pin = driver
        name, master, pins, directions, cell_path = self.synthesis.cells[index]
        info = self.library.cells.get(master)
        if info is None or info["kind"] != "comb":
            if index in self.new_registers:
                return self.new_registers[index][pin]
            raise SystemExit(f"eco_patch: register or macro {name} has no database net")
        if net is not None and len(info["inputs"]) > 1:
            cell = self.new_name(cell_path, "inv")
            output = self.new_net(cell_path)
            self.emit("cell", cell, "sky130_fd_sc_hd__inv_1")
            self.emit("connect", cell, "A", net)
            self.emit("connect", cell, "Y", output)
            self.added += 1
            self.memo[bit] = output
            return output
        cell, outputs = self.copy(index)
        return outputs[pin]

    def copy(self, index):
        """A copy of a combinational cell of the new netlist, inputs built first."""
        name, master, pins, directions, cell_path = self.synthesis.cells[index]
        cell = self.new_name(cell_path, "cell")
        self.emit("cell", cell, master)
        self.added += 1
        outputs = {}
        for pin, net in pins.items():
            if directions[pin] == "output":
                outputs[pin] = self.new_net(cell_path)
                self.emit("connect", cell, pin, outputs[pin])
                self.memo.setdefault(net, outputs[pin])
        for pin, net in pins.items():
            if directions[pin] != "output":
                self.emit("connect", cell, pin, self.build(net, cell_path))
        return cell, outputs

    def run(self):
        library, database, synthesis = self.library, self.database, self.synthesis

        # Registers and macros by name
        db_registers, db_macros, new_flops = {}, {}, {}
        for index, cell in enumerate(database.cells):
            info = library.cells.get(cell[1])
            if info is None:
                db_macros[normal(cell[0])] = index
            elif info["kind"] == "icg":
                db_registers[normal(cell[0])] = index
            elif info["kind"] in ("ff", "latch"):
                db_registers[register_key(cell[0])] = index
        for index, cell in enumerate(synthesis.cells):
            info = library.cells.get(cell[1])
            if info is not None and info["kind"] in ("ff", "latch"):
                new_flops[register_key(cell[0])] = index

        def root(key):
            while key in ALIAS:
                key = ALIAS[key]
            return key

        def join(new_key, db_key):
            new_root, db_root = root(new_key), root(db_key)
            if new_root != db_root:
                ALIAS[new_root] = db_root
                return True
            return False

        def is_register(netlist, driver):
            if driver is None or driver[0] == "port":
                return False
            info = library.cells.get(netlist.cells[driver[0]][1])
            return info is not None and info["kind"] in ("ff", "latch")

        # Shared names
        by_name = {}
        for bit, names in synthesis.names.items():
            for name in names:
                if public(name):
                    by_name[name] = bit
        matched = []
        for net, names in database.names.items():
            name = names[0]
            if public(name) and name in by_name and not any(re.fullmatch(p, name) for p in IGNORE):
                matched.append((net, by_name[name], name))

        # Merged registers: a register output named alike in both
        for net, bit, name in matched:
            db_driver, new_driver = database.driver.get(net), synthesis.driver.get(bit)
            if is_register(database, db_driver) and is_register(synthesis, new_driver) and db_driver[1] == new_driver[1]:
                join(register_key(synthesis.cells[new_driver[0]][0]), register_key(database.cells[db_driver[0]][0]))

        # A named net whose function differs, and that has no other such net in
        # its fan-in, is cut: both netlists read one shared value there, and the
        # database net is driven anew below. Registers with equal next states
        # and no partner by name are taken as merged. Both repeat until stable.
        cuts = {}
        for round in range(12):
            natural_new = sources(synthesis, library)
            cut_new, cut_db = {}, {}
            for net, (bit, name) in cuts.items():
                cut_new[bit] = cut_db[net] = natural_new.get(bit, variable("cut:" + name))
            driven_new, self.seen_new = simulate(synthesis, library, cut_new)
            driven_db, seen_db = simulate(database, library, cut_db)
            unpaired = [index for key, index in new_flops.items() if root(key) not in db_registers]
            self.fresh = self.fresh_nets(unpaired, {bit for bit, name in cuts.values()})
            differing = {}
            for net, bit, name in matched:
                if net in cuts or is_register(database, database.driver.get(net)):
                    continue
                if database.driver.get(net, ("port",))[0] == "port":
                    continue
                if bit in self.fresh or driven_db.get(net) != driven_new.get(bit):
                    differing[net] = (bit, name)
            earliest = {net: item for net, item in differing.items()
                        if not self.fan_in_meets(net, differing, cuts)}
            cuts.update(earliest)

            db_states = {}
            for key, index in db_registers.items():
                if library.cells[database.cells[index][1]]["kind"] != "icg":
                    db_states.setdefault(tuple(next_state(database, library, index, seen_db, 0)), []).append(key)
            joined = 0
            for key, index in new_flops.items():
                if root(key) in db_registers:
                    continue
                found = db_states.get(tuple(next_state(synthesis, library, index, self.seen_new, 0)))
                if found and len(found) == 1 and join(key, found[0]):
                    joined += 1
            print(f"eco_patch: round {round}: {len(differing)} named nets differ, {len(earliest)} cut, {joined} registers merged")
            if not earliest and not joined:
                break
        self.cut_bits = {bit: net for net, (bit, name) in cuts.items()}
        pairs = [(net, bit) for net, (bit, name) in cuts.items()]

        self.by_value = collections.defaultdict(list)
        for net, value in seen_db.items():
            if isinstance(net, str) and net.startswith("const"):
                continue
            if RARE <= ones(value) <= WIDTH - RARE:
                self.by_value[value].append(net)
        # Nets driven by delay cells or buffers come last, so a copy reads the original.
        for nets in self.by_value.values():
            if len(nets) > 1:
                nets.sort(key=lambda net: self.rank(net))

        # New registers
        self.new_registers = {}
        changed = []
        for index, cell in enumerate(synthesis.cells):
            name, master, pins, directions, path = cell
            info = library.cells.get(master)
            if info is None:
                key = normal(name)
                if key not in db_macros:
                    raise SystemExit(f"eco_patch: macro {name} is not in the database")
                changed.append((index, db_macros[key]))
                continue
            if info["kind"] not in ("ff", "latch", "icg"):
                continue
            key = register_key(name) if info["kind"] != "icg" else normal(name)
            if root(key) in db_registers:
                changed.append((index, db_registers[root(key)]))
                continue
            if info["kind"] != "ff":
                raise SystemExit(f"eco_patch: new {info['kind']} {name} is not supported")
            scan_master = re.sub(r"__(e?)df", r"__s\1df", master)
            flop = self.db_name(path)
            outputs = {}
            for pin, net in pins.items():
                if directions[pin] == "output":
                    outputs[pin] = self.new_net(path)
            self.new_registers[index] = outputs
            clock = pins["CLK"]
            siblings = []
            for other, other_cell in enumerate(synthesis.cells):
                if other != index and other_cell[2].get("CLK") == clock and register_key(other_cell[0]) in db_registers:
                    shared = sum(1 for a, b in zip(other_cell[4][:-1], path[:-1]) if a == b)
                    siblings.append((-shared, database.cells[db_registers[register_key(other_cell[0])]][0]))
            siblings.sort()
            self.emit("flop", flop, scan_master, *[name for _, name in siblings[:64]])
            self.added += 1
            for pin, net in outputs.items():
                self.emit("connect", flop, pin, net)
                self.by_value[self.seen_new[pins[pin]]].insert(0, net)
            changed.append((index, None))

        # Registers and macro pins whose function changed
        report = []
        for index, db_index in changed:
            name, master, pins, directions, path = synthesis.cells[index]
            info = library.cells.get(master)
            if db_index is None:
                for pin, net in pins.items():
                    if directions[pin] == "input" and pin != "CLK":
                        self.emit("connect", self.db_name(path), pin, self.build(net, path))
                report.append(f"new register {name}")
                continue
            db_name, db_master, db_pins, db_directions = database.cells[db_index][:4]
            if info is not None and info["kind"] in ("ff", "latch"):
                state = register_variable(name)
                reads_new = any(net in self.fresh for pin, net in pins.items() if directions[pin] == "input")
                if not reads_new and next_state(synthesis, library, index, self.seen_new, state) == \
                        next_state(database, library, db_index, seen_db, state):
                    continue
            skip = {"CLK", "SCD", "SCE", "GATE"} if info is not None and info["kind"] != "icg" else {"CLK"}
            inputs = [pin for pin, d in directions.items() if d == "input" and pin not in skip]
            db_inputs = [pin for pin, d in db_directions.items() if d == "input" and pin not in skip]
            if info is not None and set(inputs) != set(db_inputs):
                raise SystemExit(f"eco_patch: {name} changed from {db_master} to {master}; pins differ")
            for pin in inputs:
                if pins[pin] in self.fresh or self.seen_new.get(pins[pin], 0) != seen_db.get(db_pins.get(pin), 0):
                    net = self.build(pins[pin], path)
                    if net != db_pins.get(pin):
                        self.emit("rewire", db_name, pin, net)
                        report.append(f"rewired {name} {pin}")

        # Named nets whose function changed
        for net, bit in pairs:
            if driven_db.get(net) == driven_new.get(bit):
                continue
            driver = database.driver.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco_patch: named net {net} has no cell driver in the database")
            if driver[0] != "port" and library.cells.get(database.cells[driver[0]][1], {}).get("kind") != "comb":
                raise SystemExit(f"eco_patch: named net {net} is driven by a register or macro")
            source = synthesis.driver.get(bit)
            if source is None or source[0] == "port":
                raise SystemExit(f"eco_patch: named net {net} has no cell driver in the new netlist")
            source_info = library.cells.get(synthesis.cells[source[0]][1])
            path = list(synthesis.cells[source[0]][4])
            if source_info is not None and source_info["kind"] == "comb":
                cell, outputs = self.copy(source[0])
                pin = source[1]
            else:
                cell = self.new_name(path, "buf")
                self.emit("cell", cell, "sky130_fd_sc_hd__buf_2")
                self.emit("connect", cell, "A", self.build(bit, path))
                self.emit("connect", cell, "X", self.new_net(path))
                self.added += 1
                pin = "X"
            self.emit("release", database.cells[driver[0]][0], driver[1])
            self.emit("redrive", cell, pin, net)
            report.append(f"redriven net {net}")
        return report

    def fresh_nets(self, new_registers, cut_bits):
        """Nets of the new netlist that read a register without a partner in the
        database. They can match no database net, however rarely the register
        is seen through them. A cut net stops them, since it is driven anew."""
        synthesis, library = self.synthesis, self.library
        fresh = set()
        stack = []
        for index in new_registers:
            name, master, pins, directions = synthesis.cells[index][:4]
            stack.extend(net for pin, net in pins.items() if directions[pin] == "output")
        while stack:
            net = stack.pop()
            if net in fresh or net in cut_bits:
                continue
            fresh.add(net)
            for index, pin in synthesis.loads.get(net, []):
                name, master, pins, directions = synthesis.cells[index][:4]
                info = library.cells.get(master)
                if info is not None and info["kind"] == "comb":
                    stack.extend(n for p, n in pins.items() if directions[p] == "output")
        return fresh

    def fan_in_meets(self, net, differing, cuts):
        """Whether another differing named net lies in the database fan-in of a net."""
        database, library = self.database, self.library
        stack, visited = [net], {net}
        while stack:
            current = stack.pop()
            driver = database.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            name, master, pins, directions = database.cells[driver[0]][:4]
            info = library.cells.get(master)
            if info is None or info["kind"] != "comb":
                continue
            for pin, source in pins.items():
                if directions[pin] == "output" or source in visited or source in cuts:
                    continue
                if source in differing:
                    return True
                visited.add(source)
                stack.append(source)
        return False

    def rank(self, net):
        driver = self.database.driver.get(net)
        if driver is None or driver[0] == "port":
            return 0
        master = self.database.cells[driver[0]][1]
        return 2 if re.search(r"__(dlygate|dlymetal|clkdlybuf)", master) else 1 if "__buf_" in master else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="name pattern, * as wildcard")
    parser.add_argument("--base", help="the base revision's synthesized netlist, flat JSON")
    args = parser.parse_args()

    IGNORE.extend(re.escape(pattern).replace("\\*", ".*") for pattern in args.ignore)
    library = Library(args.liberty)
    database = read_database(args.database)
    synthesis = read_synthesis(args.synthesis)
    if args.base:
        print(f"eco_patch: {name_split_ties(database, read_synthesis(args.base))} tie nets named from the base netlist")
    patch = Patch(args, library, database, synthesis)
    report = patch.run()
    with open(args.out, "w") as out:
        out.write("\n".join(patch.lines) + "\n")
    for line in report:
        print("eco_patch:", line)
    print(f"eco_patch: {patch.added} cells added, {len(report)} endpoints")


if __name__ == "__main__":
    sys.exit(main())
