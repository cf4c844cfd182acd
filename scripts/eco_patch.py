"""Functional ECO of a routed database against the synthesis of changed RTL.

Run with openroad -python. 'patch' writes the edits as Tcl for flow/eco_floor.tcl;
'prove' proves a database equal to the synthesis, register by register.
"""

import argparse
import functools
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

import odb

UNIFORM_BITS = 4096
BIASED_BITS = 4096
WIDTH = UNIFORM_BITS + BIASED_BITS
MASK = (1 << WIDTH) - 1
MAX_FANOUT = 8
# A base net that lies deeper than this behind the first cell that computes
# its function (a buffer is one stage, a hold delay cell three) is not reused
# where one new gate computes it: on the sixth pass the lane's ~shift[3] had
# room only on the fourth buf_1 of a chain behind a hold delay cell, 2.8 ns
# after the register, and the FLOORED path missed setup by 0.132 ns (floor-13).
MAX_COPY_DEPTH = 2
DELAY_CELL_DEPTH = 3
# substitutions inside the old cones: levels searched back from each target,
# and resimulations tried
RECTIFY_DEPTH = 12
RECTIFY_TRIALS = 20000
# A substitution whose change to the old net depends on this many registers
# or ports at most is made by a gate after the old net, not by a copied cone.
CORRECTION_SUPPORT = 10
# corrections closer than this share their gates
CORRECTION_REACH = 500000
CORRECTION_GATES = {"or": "sg13g2_or2_1", "and": "sg13g2_and2_1", "xor": "sg13g2_xor2_1"}
# scan outputs are tied low in synthesis and stitched in layout
SCAN_PORTS = ("scan_out",)
FLOP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.pins = {}
        self.eval = {}


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    cell.pins[pin] = "input"
                elif re.match(r"(ff|latch)\s*\(", stripped):
                    cell.kind = "flop" if stripped.startswith("ff") else "latch"
                elif stripped.startswith("clock_gating_integrated_cell") or stripped.startswith("statetable"):
                    cell.kind = "gate"
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        cell.pins[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and depth == pin_depth + 1:
                        cell.outputs[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell.inputs = [name for name, direction in cell.pins.items() if direction == "input"]
                if cell.kind == "comb" and not cell.outputs:
                    cell.kind = "physical"
                cell = None
    for cell in cells.values():
        if cell.kind != "comb":
            continue
        for pin, expression in cell.outputs.items():
            code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            cell.eval[pin] = eval("lambda %s: (%s)" % (",".join(cell.inputs), code))
    return cells


def kind_of(library, master):
    return library[master].kind if master in library else "macro"


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def is_delay_cell(master):
    return master.startswith("sg13g2_dlygate")


# netlists

class Netlist:
    def __init__(self):
        self.cells = {}
        self.masters = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.port_net = {}

    def add_cell(self, name, master, pins, directions):
        self.cells[name] = pins
        self.masters[name] = master
        for pin, net in pins.items():
            if net is None:
                continue
            if directions.get(pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_statements(body):
    statements = []
    current = []
    k = 0
    while k < len(body):
        char = body[k]
        if char == "\\":
            end = k
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[k:end])
            k = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        k += 1
    statements.append("".join(current))
    return statements


def read_verilog(path, directions):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):]
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = verilog_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = ["%s[%d]" % (name, k) for k in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (netlist.inputs if keyword == "input" else netlist.outputs).extend(bits)
            continue
        if keyword == "assign":
            raise SystemExit("eco_patch: %s has assign statements, which are not read" % path)
        if keyword in ("wire", "reg"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco_patch: cannot read statement: %s" % statement[:120])
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [verilog_name(bit) for bit in net[1:-1].split(",")]
                for k, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, k)] = bit
            else:
                pins[pin] = verilog_name(net) if net else None
        netlist.add_cell(verilog_name(name), master, pins, directions(master))
    for port in netlist.inputs:
        netlist.driver.setdefault(port, ("port", port))
        netlist.port_net[port] = port
    for port in netlist.outputs:
        netlist.loads[port].append(("port", port))
        netlist.port_net[port] = port
    return netlist


def read_database(block):
    netlist = Netlist()
    netlist.raw_net = {}
    netlist.raw_cell = {}
    netlist.location = {}
    netlist.clock_nets = set()
    netlist.port_nets = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(net.getName())
        netlist.raw_net[name] = net.getName()
        if net.getSigType() == "CLOCK":
            netlist.clock_nets.add(name)
        for bterm in net.getBTerms():
            port = plain(bterm.getName())
            netlist.port_nets.add(name)
            netlist.port_net[port] = name
            if bterm.getIoType() == "INPUT":
                netlist.inputs.append(port)
                netlist.driver[name] = ("port", port)
            else:
                netlist.outputs.append(port)
                netlist.loads[name].append(("port", port))
    for inst in block.getInsts():
        name = plain(inst.getName())
        netlist.raw_cell[name] = inst.getName()
        box = inst.getBBox()
        netlist.location[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        pins = {}
        directions = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = plain(net.getName()) if net is not None else None
            directions[mterm.getName()] = mterm.getIoType().lower()
        netlist.add_cell(name, inst.getMaster().getName(), pins, directions)
    return netlist


def centroid(points):
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_nets(base, root):
    """Nets of a clock tree from its root net down through buffers and inverters."""
    found = [root]
    queue = [root]
    while queue:
        net = queue.pop()
        for cell, pin in base.loads.get(net, []):
            if cell == "port":
                continue
            master = base.masters[cell]
            if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")):
                continue
            output = base.cells[cell].get("X") or base.cells[cell].get("Y")
            if output is not None and output not in found:
                found.append(output)
                queue.append(output)
    return found


def master_directions(database):
    cache = {}

    def directions(name):
        if name not in cache:
            master = database.findMaster(name)
            if master is None:
                raise SystemExit("eco_patch: no master %s in the database" % name)
            cache[name] = {mterm.getName(): mterm.getIoType().lower() for mterm in master.getMTerms()}
        return cache[name]
    return directions


# simulation

@functools.lru_cache(maxsize=None)
def key_bits(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    rng = random.Random(seed)
    uniform = rng.getrandbits(UNIFORM_BITS)
    biased = rng.getrandbits(BIASED_BITS)
    for _ in range(rng.choice((1, 2, 3, 4))):
        biased &= rng.getrandbits(BIASED_BITS)
    if rng.random() < 0.5:
        biased ^= (1 << BIASED_BITS) - 1
    return uniform | (biased << UNIFORM_BITS)


def flop_key(name):
    return FLOP_SUFFIX.sub("", name)


def source_key(netlist, library, alias, cell, pin):
    """The variable that a register, latch, clock gate, macro or port output stands for."""
    if cell == "port":
        return "port:" + pin, False
    master = netlist.masters[cell]
    kind = kind_of(library, master)
    if kind == "flop":
        key = flop_key(cell)
        return "flop:" + alias.get(key, key), pin == "QN"
    if kind == "comb":
        return None, False
    return "%s:%s/%s" % (kind, cell, pin), False


class Simulator:
    def __init__(self, netlist, library, alias=None, forced=None):
        self.netlist = netlist
        self.library = library
        self.alias = alias or {}
        self.forced = forced or {}
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            key, inverted = source_key(self.netlist, self.library, self.alias, cell, pin)
            if key is not None:
                bits = self.forced[key] if key in self.forced else key_bits(key)
                self.values[current] = bits ^ MASK if inverted else bits
                stack.pop()
                continue
            master = self.library[self.netlist.masters[cell]]
            pins = self.netlist.cells[cell]
            missing = [pins[name] for name in master.inputs
                       if pins.get(name) is not None and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = [self.values[pins[name]] if pins.get(name) is not None else 0 for name in master.inputs]
            self.values[current] = master.eval[pin](*inputs) & MASK
            stack.pop()
        return self.values[net]


class Support(Simulator):
    """Which sources each net depends on, as a bit mask."""
    index = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            key, inverted = source_key(self.netlist, self.library, self.alias, cell, pin)
            if key is not None:
                self.values[current] = 1 << Support.index.setdefault(key, len(Support.index))
                stack.pop()
                continue
            master = self.library[self.netlist.masters[cell]]
            pins = self.netlist.cells[cell]
            missing = [pins[name] for name in master.inputs
                       if pins.get(name) is not None and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            mask = 0
            for name in master.inputs:
                if pins.get(name) is not None:
                    mask |= self.values[pins[name]]
            self.values[current] = mask
            stack.pop()
        return self.values[net]


def flops_of(netlist, library):
    return {flop_key(name): name for name, master in netlist.masters.items()
            if kind_of(library, master) == "flop"}


def sinks(netlist, library):
    """Pins whose function is compared, {label: net}; scan pins are left out."""
    found = {}
    for name, master in netlist.masters.items():
        kind = kind_of(library, master)
        pins = netlist.cells[name]
        if kind == "flop":
            for pin in ("D", "RESET_B", "SET_B"):
                if pins.get(pin) is not None:
                    found["flop:%s/%s" % (flop_key(name), pin)] = pins[pin]
        elif kind == "gate":
            if pins.get("GATE") is not None:
                found["gate:%s/GATE" % name] = pins["GATE"]
        elif kind == "macro":
            for pin, net in pins.items():
                if net is not None and (name, pin) in netlist.loads.get(net, []):
                    found["macro:%s/%s" % (name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith(SCAN_PORTS):
            found["port:" + port] = netlist.port_net[port]
    return found


def pair_registers(base, synth, library):
    """Registers of the synthesis under another name, {synthesis key: database key}."""
    base_flops = flops_of(base, library)
    synth_flops = flops_of(synth, library)
    # a merged register's output net keeps the name of one of the registers
    alias = {}
    base_outputs = {base.cells[name].get("Q"): key for key, name in base_flops.items()}
    for key, name in sorted(synth_flops.items()):
        if key in base_flops:
            continue
        output = synth.cells[name].get("Q")
        if output in base_flops:
            alias[key] = output
        elif output in base_outputs:
            alias[key] = base_outputs[output]
    while True:
        base_sim = Simulator(base, library)
        synth_sim = Simulator(synth, library, alias)
        by_next = defaultdict(list)
        for key, name in base_flops.items():
            if key not in synth_flops and key not in alias.values():
                by_next[base_sim.value(base.cells[name]["D"])].append(key)
        added = 0
        for key, name in sorted(synth_flops.items()):
            if key in base_flops or key in alias:
                continue
            found = by_next.get(synth_sim.value(synth.cells[name]["D"]))
            if found:
                alias[key] = found.pop(0)
                added += 1
        if not added:
            return alias


def load(arguments):
    library = read_liberty(arguments.liberty)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    base = read_database(block)
    synth = read_verilog(arguments.synth, master_directions(database))
    alias = pair_registers(base, synth, library)
    return library, database, block, base, synth, alias


def differing_sinks(library, base, synth, alias, base_sim, synth_sim, log, folder):
    """Sinks whose function differs: on random patterns, or by a proof where only the support differs."""
    base_flops = flops_of(base, library)
    base_sinks = sinks(base, library)
    base_support = Support(base, library)
    synth_support = Support(synth, library, alias)
    doubtful = []
    targets = []
    for label, net in sorted(sinks(synth, library).items()):
        kind, rest = label.split(":", 1)
        if kind == "flop":
            key, pin = rest.rsplit("/", 1)
            key = alias.get(key, key)
            if key not in base_flops:
                continue
            base_label = "flop:%s/%s" % (key, pin)
        else:
            base_label = label
        if base_label not in base_sinks:
            log.append("no database counterpart for %s" % label)
            targets.append((label, None, net))
            continue
        base_net = base_sinks[base_label]
        if synth_sim.value(net) != base_sim.value(base_net):
            targets.append((label, base_label, net))
        elif synth_support.value(net) != base_support.value(base_net):
            doubtful.append((label, base_label, net))
    if doubtful:
        import eco_prove
        unproved = eco_prove.miter(folder, "sinks", base, synth, library, alias,
                                   [(base_sinks[base_label], net) for label, base_label, net in doubtful])
        log.append("%d sinks alike on random patterns but on other inputs, %d of them not proved equal"
                   % (len(doubtful), len(unproved)))
        for k in unproved:
            targets.append(doubtful[k])
            log.append("sink %s differs by the proof" % doubtful[k][0])
    return targets


# patch

class Patch:
    def __init__(self, arguments, library, block, base, synth, alias, banned=frozenset(), targets=None,
                 rectifying=True, correcting=True, loads=()):
        self.prefix = arguments.prefix
        self.load_hints = loads
        self.rectifying = rectifying
        self.correcting = correcting
        self.liberty = arguments.liberty
        self.folder = arguments.out
        self.banned = banned
        self.given_targets = targets
        self.matches = []
        self.inverse_matches = []
        self.library = library
        self.block = block
        self.base = base
        self.synth = synth
        self.alias = alias
        self.log = []
        self.base_sim = Simulator(base, library)
        self.synth_sim = Simulator(synth, library, alias)
        self.base_flops = flops_of(base, library)
        self.synth_flops = flops_of(synth, library)
        self.new_flops = sorted(key for key in self.synth_flops
                                if key not in self.base_flops and key not in alias)
        self.cells = {}
        self.nets = []
        self.built = {}
        self.reused = {}
        self.spares = {}
        self.added_loads = defaultdict(int)
        self.count = 0
        self.cost_memo = {}
        self.flop_q = {}
        self.critical_pins = set()
        self.index()

    def index(self):
        self.by_function = defaultdict(list)
        for net in self.base.raw_net:
            if net in self.base.clock_nets or net in self.base.port_nets:
                continue
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if kind_of(self.library, self.base.masters[driver[0]]) not in ("comb", "flop"):
                continue
            self.by_function[self.base_sim.value(net)].append(net)

    def load_count(self, net):
        count = self.added_loads[net]
        for cell, pin in self.base.loads.get(net, []):
            if cell == "port" or not self.base.masters[cell].startswith("sg13g2_antenna"):
                count += 1
        return count

    def distance(self, net, point):
        driver = self.base.driver.get(net)
        if point is None or driver is None or driver[0] == "port":
            return 0
        x, y = self.base.location[driver[0]]
        return abs(x - point[0]) + abs(y - point[1])

    def depth(self, net):
        """Stages of buffers and delay cells between a base net and the first
        cell before it that is neither (a delay cell counts DELAY_CELL_DEPTH)."""
        stages = 0
        seen = {net}
        while True:
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port" or not is_buffer(self.base.masters[driver[0]]):
                return stages
            stages += DELAY_CELL_DEPTH if is_delay_cell(self.base.masters[driver[0]]) else 1
            source = self.base.cells[driver[0]].get("A")
            if source is None or source in seen:
                return stages
            seen.add(source)
            net = source

    def behind_delay_cell(self, net):
        """Whether a chain of buffers up to the net holds a delay cell."""
        seen = {net}
        while True:
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port" or not is_buffer(self.base.masters[driver[0]]):
                return False
            if is_delay_cell(self.base.masters[driver[0]]):
                return True
            source = self.base.cells[driver[0]].get("A")
            if source is None or source in seen:
                return False
            seen.add(source)
            net = source

    def candidate(self, bits, point, tie=False, any_fanout=False, synth_net=None):
        found = []
        for net in self.by_function.get(bits, []):
            if synth_net in self.banned:
                continue
            if self.load_count(net) >= MAX_FANOUT and not any_fanout:
                continue
            if not tie and self.base.masters[self.base.driver[net][0]].startswith("sg13g2_tie"):
                continue
            found.append(net)
        if not found:
            return None
        # where one new gate computes the net, a copy deep in a buffer chain is
        # not taken: the gate is built from its inputs instead
        if synth_net is not None and not isinstance(synth_net, tuple) and self.copy_cost(synth_net) <= 1:
            shallow = [net for net in found if self.depth(net) <= MAX_COPY_DEPTH]
            if not shallow:
                deepest = min(found, key=lambda net: (self.depth(net), net))
                self.log.append("%s: every base copy with room lies %d or more stages deep (%s), built anew"
                                % (synth_net, self.depth(deepest), deepest))
                return None
            found = shallow
        return min(found, key=lambda net: (self.distance(net, point), net))

    def new_net(self):
        self.count += 1
        name = "%s_net_%d" % (self.prefix, self.count)
        self.nets.append(name)
        return name

    def new_cell(self, master, pins, point):
        self.count += 1
        name = "%s_%d" % (self.prefix, self.count)
        self.cells[name] = (master, pins, point)
        return name

    def copy_cost(self, net):
        if net in self.cost_memo:
            return self.cost_memo[net]
        self.cost_memo[net] = 0
        cost = 0
        driver = self.synth.driver.get(net)
        if driver is not None and driver[0] != "port":
            cell, pin = driver
            master = self.synth.masters[cell]
            if kind_of(self.library, master) == "comb":
                if is_buffer(master):
                    cost = self.copy_cost(self.synth.cells[cell]["A"])
                else:
                    bits = self.synth_sim.value(net)
                    if not self.by_function.get(bits):
                        cost = 1 + sum(self.copy_cost(self.synth.cells[cell][name])
                                       for name in self.library[master].inputs if self.synth.cells[cell].get(name))
        self.cost_memo[net] = cost
        return cost

    def realize(self, net, point):
        """The raw name of a database net that computes the synthesis net."""
        if net in self.built:
            # a reused net that has reached the fanout limit is left for another copy
            reused = self.reused.get(net)
            if reused is None:
                return self.built[net]
            if self.load_count(reused) < MAX_FANOUT:
                self.added_loads[reused] += 1
                return self.built[net]
            found = self.candidate(self.synth_sim.value(net), point, synth_net=net)
            if found is not None:
                self.matches.append((found, net))
                self.added_loads[found] += 1
                self.reused[net] = found
                self.built[net] = self.base.raw_net[found]
                return self.built[net]
            # every copy is at the limit: a new buffer on the reused net takes the later loads
            output = self.new_net()
            self.new_cell("sg13g2_buf_2", {"A": self.built[net], "X": output}, point)
            self.added_loads[reused] += 1
            self.reused[net] = None
            self.built[net] = output
            self.log.append("%s: buffer %s for the loads over the fanout limit of %s" % (net, output, reused))
            return output
        driver = self.synth.driver.get(net)
        if driver is None:
            raise SystemExit("eco_patch: synthesis net %s has no driver" % net)
        cell, pin = driver
        master = self.synth.masters.get(cell)
        kind = "port" if cell == "port" else kind_of(self.library, master)
        if kind == "comb" and is_buffer(master):
            return self.realize(self.synth.cells[cell]["A"], point)
        if kind == "flop" and self.alias.get(flop_key(cell), flop_key(cell)) in self.flop_q:
            self.built[net] = self.flop_q[self.alias.get(flop_key(cell), flop_key(cell))]
            return self.built[net]
        if kind != "comb":
            # A port, a register, latch or macro output, or one of its buffered
            # copies, chosen again for each load: the seven new flops took one
            # copy of the reset together and broke its slew limit.
            source = self.base.port_net[pin] if kind == "port" else self.source_net(cell, pin)
            # a copy behind a hold delay cell is 0.8 ns late at the slow corner
            copies = [copy for copy in self.buffered(source) if self.load_count(copy) < MAX_FANOUT
                      and not self.behind_delay_cell(copy)]
            if kind == "port":
                # a port's own net runs from its pin, and its input buffer's net stands inside
                copies = [copy for copy in copies if copy != source] or copies
            if not copies:
                return self.spare_copy(source, point)
            found = min(copies, key=lambda copy: (self.distance(copy, point), copy))
            self.added_loads[found] += 1
            return self.base.raw_net[found]
        bits = self.synth_sim.value(net)
        tie = master.startswith("sg13g2_tie")
        found = self.candidate(bits, point, tie, synth_net=net)
        if found is not None:
            self.matches.append((found, net))
            self.added_loads[found] += 1
            self.reused[net] = found
            self.built[net] = self.base.raw_net[found]
            return self.built[net]
        if self.copy_cost(net) > 1:
            inverse = self.candidate(bits ^ MASK, point, synth_net=("not", net))
            if inverse is not None:
                self.inverse_matches.append((inverse, net))
                self.added_loads[inverse] += 1
                output = self.new_net()
                self.new_cell("sg13g2_inv_1", {"A": self.base.raw_net[inverse], "Y": output}, point)
                self.built[net] = output
                return output
        output = self.new_net()
        self.built[net] = output
        pins = {}
        for name in self.library[master].inputs:
            source = self.synth.cells[cell].get(name)
            if source is not None:
                pins[name] = self.realize(source, point)
        pins[pin] = output
        self.new_cell(master, pins, point)
        return output

    def spare_copy(self, source, point):
        """A new buffer for loads of a source whose copies are all at the fanout limit."""
        spare = self.spares.get(source)
        if spare is None or spare[1] >= MAX_FANOUT:
            copies = self.buffered(source)
            least = min(copies, key=lambda copy: (self.load_count(copy), self.distance(copy, point), copy))
            spare = [self.new_net(), 0]
            self.new_cell("sg13g2_buf_2", {"A": self.base.raw_net[least], "X": spare[0]}, point)
            self.added_loads[least] += 1
            self.spares[source] = spare
            self.log.append("%s: buffer %s on %s, whose copies are all at the fanout limit" % (source, spare[0], least))
        spare[1] += 1
        return spare[0]

    def source_net(self, cell, pin):
        """The database net of a register, latch or macro output of the synthesis."""
        kind = kind_of(self.library, self.synth.masters[cell])
        if kind == "flop":
            key = self.alias.get(flop_key(cell), flop_key(cell))
            if key not in self.base_flops:
                raise SystemExit("eco_patch: register %s of the synthesis is not in the database" % key)
            name = self.base_flops[key]
        else:
            name = cell
        if name not in self.base.cells or self.base.cells[name].get(pin) is None:
            raise SystemExit("eco_patch: %s/%s of the synthesis is not in the database" % (cell, pin))
        return self.base.cells[name][pin]

    def buffered(self, net):
        """The net and its copies behind buffers."""
        found = [net]
        for current in found:
            for cell, pin in self.base.loads.get(current, []):
                if cell != "port" and is_buffer(self.base.masters[cell]):
                    output = self.base.cells[cell].get("X")
                    if output is not None and output not in found and output not in self.base.clock_nets:
                        found.append(output)
        return found

    def build(self):
        for key in self.new_flops:
            name = self.synth_flops[key]
            raw = escaped(self.synth.cells[name]["Q"])
            while plain(raw) in self.base.raw_net:
                raw += "_eco"
            self.nets.append(raw)
            self.flop_q[key] = raw
            self.log.append("register %s is new, output %s" % (key, raw))
        for key in sorted(self.alias):
            self.log.append("register %s is %s in the database" % (key, self.alias[key]))

        # A new register joins the nearest leaf with a free sink of its clock
        # in the synthesis, near the registers of its own unit.
        self.flops = {}
        leaf_loads = defaultdict(int)
        for key in self.new_flops:
            name = self.synth_flops[key]
            unit = key.split(".")[0] + "."
            peers = [self.base.location[cell] for flop, cell in self.base_flops.items() if flop.startswith(unit)]
            home = centroid(peers)
            clock = self.synth.cells[name]["CLK"]
            root = self.clock_root(clock)
            leaves = []
            for net in tree_nets(self.base, root):
                sinks = [cell for cell, pin in self.base.loads.get(net, [])
                         if cell != "port" and kind_of(self.library, self.base.masters[cell]) in ("flop", "latch")]
                loads = len(self.base.loads[net]) + leaf_loads[net]
                if sinks and loads < MAX_FANOUT:
                    place = centroid([self.base.location[cell] for cell in sinks])
                    leaves.append((manhattan(place, home), net, place))
            if not leaves:
                raise SystemExit("eco_patch: no leaf of clock %s has a free sink for %s" % (clock, key))
            distance, leaf, place = min(leaves)
            leaf_loads[leaf] += 1
            master = re.sub(r"^sg13g2_df", "sg13g2_sdf", self.synth.masters[name])
            self.flops[escaped(name)] = {"master": master, "pins": {"Q": self.flop_q[key]}, "clock": clock,
                                         "leaf": leaf, "point": place, "key": key}
            self.log.append("register %s: clock leaf %s (%d sinks before)" %
                            (key, leaf, len(self.base.loads[leaf])))

        if self.given_targets is None:
            self.given_targets = differing_sinks(self.library, self.base, self.synth, self.alias, self.base_sim,
                                                 self.synth_sim, self.log, self.folder)
        targets = self.given_targets
        self.rewired = []
        mended = self.load_muxes(targets)
        if self.rectifying:
            substitutions = self.rectify([target for target in targets if target[0] not in mended])
            corrected = self.correct(substitutions) if self.correcting else {}
            for net, synth_net, labels in substitutions:
                driver = self.base.driver[net][0]
                if net in corrected:
                    source = corrected[net]
                else:
                    source = self.realize(synth_net, self.base.location[driver])
                for load in self.base.loads.get(net, []):
                    if load[0] == "port" or self.base.masters[load[0]].startswith("sg13g2_antenna"):
                        continue
                    self.rewired.append((load, source, net))
                mended.update(labels)
                self.log.append("substitution: %s for %s of the database, mends %s" %
                                (source, net, " ".join(labels)))
        for label, base_label, net in targets:
            if label in mended:
                continue
            if base_label is None:
                raise SystemExit("eco_patch: %s differs and has no counterpart in the database" % label)
            kind, rest = base_label.split(":", 1)
            if kind == "port":
                sink = ("port", rest)
                point = None
            else:
                owner, pin = rest.rsplit("/", 1)
                cell = self.base_flops[owner] if kind == "flop" else owner
                sink = (cell, pin)
                point = self.base.location[cell]
            old = self.base.cells[sink[0]][sink[1]] if kind != "port" else self.base.port_net[rest]
            source = self.realize(net, point)
            self.rewired.append((sink, source, old))
            self.log.append("target %s: %s, was %s" % (label, source, old))
        self.targets = targets

        for name, flop in self.flops.items():
            synth_name = self.synth_flops[flop["key"]]
            for pin in ("D", "RESET_B"):
                if self.synth.cells[synth_name].get(pin) is not None:
                    flop["pins"][pin] = self.realize(self.synth.cells[synth_name][pin], flop["point"])

    # new loads of existing registers

    def load_muxes(self, targets):
        """Targets made by a multiplexer after the old net, {labels}.

        A hint names a register that the change loads in a new write, a base
        register loaded in the same write, and the value written. The write's
        select is found in the other register's input logic, and the target
        takes select ? value : old input, so that the write path has the
        depth of the base register's. Random patterns seldom reach a write,
        so each select is proved by ABC before it is used."""
        import eco_prove
        mended = set()
        self.select_buffers = {}
        self.pinned = set()
        labels = {label: (base_label, net) for label, base_label, net in targets}
        for target, reference, value in self.load_hints:
            label = "flop:%s/D" % target
            if label not in labels or labels[label][0] is None:
                self.log.append("load hint %s: not a changed register input, left to the cone copy" % target)
                continue
            synth_net = labels[label][1]
            cell = self.base_flops[target]
            old = self.base.cells[cell]["D"]
            point = self.base.location[cell]
            reference_cell = self.base_flops.get(reference)
            if reference_cell is None:
                raise SystemExit("eco_patch: load hint %s names %s, which is not in the database" % (target, reference))
            # the nets of the reference register's input logic, nearest first
            found = []
            frontier = [self.base.cells[reference_cell]["D"]]
            for _ in range(4):
                following = []
                for net in frontier:
                    driver = self.base.driver.get(net)
                    if driver is None or driver[0] == "port" or net in found:
                        continue
                    if kind_of(self.library, self.base.masters[driver[0]]) != "comb":
                        continue
                    found.append(net)
                    following.extend(self.base.cells[driver[0]][name]
                                     for name in self.library[self.base.masters[driver[0]]].inputs)
                frontier = following
            data = self.key_net(value, point)
            # a new register as the value stands in the trial as itself, so
            # that the proof reads it as the synthesis's register
            new_flop = None
            if value.startswith("flop:") and value[5:] in self.flop_q:
                new_flop = self.synth_flops[value[5:]]
            chosen = None
            for select in found[1:]:
                for hold in (1, 0):
                    pins = {"A0": plain(data), "A1": old} if hold else {"A0": old, "A1": plain(data)}
                    pins.update({"S": select, "X": "load_mux_trial"})
                    self.base.add_cell("load_mux_trial", "sg13g2_mux2_1", pins,
                                       {"A0": "input", "A1": "input", "S": "input", "X": "output"})
                    if new_flop:
                        self.base.add_cell(new_flop, self.synth.masters[new_flop], {"Q": plain(data)},
                                           {"Q": "output"})
                    if hasattr(self.base, "driver_net"):
                        del self.base.driver_net
                    unproved = eco_prove.miter(self.folder, "load_mux", self.base, self.synth, self.library,
                                               self.alias, [("load_mux_trial", synth_net)])
                    del self.base.cells["load_mux_trial"], self.base.masters["load_mux_trial"]
                    del self.base.driver["load_mux_trial"]
                    if new_flop:
                        del self.base.cells[new_flop], self.base.masters[new_flop]
                        del self.base.driver[plain(data)]
                    for net in pins.values():
                        self.base.loads[net] = [load for load in self.base.loads[net] if load[0] != "load_mux_trial"]
                    del self.base.driver_net
                    if not unproved:
                        chosen = (select, hold, pins)
                        break
                if chosen:
                    break
            if chosen is None:
                self.log.append("load hint %s: no select in the input logic of %s proved, left to the cone copy"
                                % (target, reference))
                continue
            select, hold, pins = chosen
            # The select takes a buffer of its own beside the first register
            # that reads it, fed from the head of the select's buffer chain:
            # seven more loads on the chain's last buffer cost 0.4 ns there.
            head = select
            while True:
                driver = self.base.driver.get(head)
                if driver is None or driver[0] == "port" or not is_buffer(self.base.masters[driver[0]]):
                    break
                head = self.base.cells[driver[0]]["A"]
            if head not in self.select_buffers:
                # beside the head's driver, which is a small gate on the base
                # registers' own path: placed at the registers, the buffer's
                # wire took that gate from 0.17 to 0.52 ns (floor-8)
                buffered = self.new_net()
                driver = self.base.driver.get(head)
                place = point if driver is None or driver[0] == "port" else self.base.location[driver[0]]
                self.pinned.add(self.new_cell("sg13g2_buf_4", {"A": self.base.raw_net[head], "X": buffered}, place))
                self.added_loads[head] += 1
                self.select_buffers[head] = buffered
                self.log.append("load hint select %s: buffer %s from %s" % (select, buffered, head))
            output = self.new_net()
            pins = dict(pins)
            pins["S"] = self.select_buffers[head]
            pins["A1" if hold else "A0"] = self.base.raw_net[old]
            pins["A0" if hold else "A1"] = data
            pins["X"] = output
            self.new_cell("sg13g2_mux2_2", pins, point)
            self.added_loads[old] += 1
            self.rewired.append(((cell, "D"), output, old))
            mended.add(label)
            self.log.append("load hint %s: %s = %s ? %s : %s, the select of %s, proved" %
                            (target, output, select, "old input" if hold else value,
                             value if hold else "old input", reference))
        return mended

    # corrections

    def fan_in(self, net):
        """Nets of the database's combinational cone behind a net, the net among them."""
        found = {net}
        stack = [net]
        while stack:
            driver = self.base.driver.get(stack.pop())
            if driver is None or driver[0] == "port":
                continue
            if kind_of(self.library, self.base.masters[driver[0]]) != "comb":
                continue
            for name in self.library[self.base.masters[driver[0]]].inputs:
                source = self.base.cells[driver[0]].get(name)
                if source is not None and source not in found:
                    found.add(source)
                    stack.append(source)
        return found

    def difference(self, net, synth_net, forced):
        base_sim = Simulator(self.base, self.library, forced=forced)
        synth_sim = Simulator(self.synth, self.library, self.alias, forced=forced)
        return base_sim.value(net) ^ synth_sim.value(synth_net)

    def correction(self, net, synth_net):
        """How a substitution follows from the old net and a few registers or ports.

        Returns the gate after the old net (or, and, xor), the sources, the
        truth table of the change on them and the mask, or None when more
        sources take part. A mask is an input of the old net's driver, true
        (or false) wherever the change is, such as a register's load enable:
        the change is then the mask and a function of fewer sources."""
        old = self.base_sim.value(net)
        wrong = old ^ self.synth_sim.value(synth_net)
        if not wrong:
            return None
        bits = self.base_support.value(net) | self.synth_support.value(synth_net)
        names = {index: key for key, index in Support.index.items()}
        keys = [names[index] for index in range(bits.bit_length()) if bits >> index & 1]
        if any(not key.startswith(("flop:", "port:")) for key in keys):
            return None
        masks = [(None, MASK)]
        cell = self.base.driver[net][0]
        for pin in self.library[self.base.masters[cell]].inputs:
            source = self.base.cells[cell].get(pin)
            if source is None or source in self.base.clock_nets:
                continue
            for positive in (True, False):
                care = self.base_sim.value(source) ^ (0 if positive else MASK)
                if care != MASK and not wrong & ~care & MASK:
                    masks.append(((source, positive), care))
        found = []
        for mask, care in masks:
            support = self.change_support(net, synth_net, keys, wrong, mask, care)
            if support is not None:
                found.append((len(support), len(found), mask, care, support))
        if not old & wrong:
            gate = "or"
        elif not wrong & ~old & MASK:
            gate = "and"
        else:
            gate = "xor"
        # A mask nearly as deep as the old net is late, and a gate on it would
        # add a stage to the path (a chain register read -0.137 ns so), so
        # an early mask is taken first.
        level = self.level(net)
        found = [(mask is not None and self.level(mask[0]) >= level - 2,) + item for item in found]
        for _, _, _, mask, care, support in sorted(found, key=lambda item: item[:3]):
            table = self.change_table(net, synth_net, wrong, mask, care, support)
            if table is not None:
                return gate, support, table, mask
        return None

    def level(self, net):
        """Gates between a database net and the registers and ports behind it."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            driver = self.base.driver.get(current)
            if driver is None or driver[0] == "port" or kind_of(self.library, self.base.masters[driver[0]]) != "comb":
                self.levels[current] = 0
                stack.pop()
                continue
            inputs = [self.base.cells[driver[0]].get(pin) for pin in self.library[self.base.masters[driver[0]]].inputs]
            inputs = [source for source in inputs if source is not None]
            missing = [source for source in inputs if source not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[current] = 1 + max([self.levels[source] for source in inputs] or [0])
            stack.pop()
        return self.levels[net]

    def change_table(self, net, synth_net, wrong, mask, care, support):
        """The change where the mask holds, by the values of its sources, or None if it is no function of them."""
        columns = [format(key_bits(key), "0%db" % WIDTH)[::-1] for key in support]
        wrong_bits = format(wrong, "0%db" % WIDTH)[::-1]
        care_bits = format(care, "0%db" % WIDTH)[::-1]
        table = {}
        for k in range(WIDTH):
            if care_bits[k] != "1":
                continue
            row = tuple(column[k] == "1" for column in columns)
            if table.setdefault(row, wrong_bits[k] == "1") != (wrong_bits[k] == "1"):
                return None
        # rows that no pattern reached are simulated with those sources held
        for row in itertools.product((False, True), repeat=len(support)):
            if row in table:
                continue
            forced = {key: MASK if bit else 0 for key, bit in zip(support, row)}
            change = self.difference(net, synth_net, forced)
            held_care = MASK
            if mask is not None:
                held_care = Simulator(self.base, self.library, forced=forced).value(mask[0]) ^ (0 if mask[1] else MASK)
            change &= held_care
            if change not in (0, held_care):
                return None
            table[row] = bool(change)
        return table

    def change_support(self, net, synth_net, keys, wrong, mask, care):
        """Sources on which the change depends where the mask holds, or None when too many."""
        support = []
        for key in keys:
            if key not in self.flip_cache:
                self.flip_cache[key] = (Simulator(self.base, self.library, forced={key: key_bits(key) ^ MASK}),
                                        Simulator(self.synth, self.library, self.alias,
                                                  forced={key: key_bits(key) ^ MASK}))
            base_flipped, synth_flipped = self.flip_cache[key]
            change = wrong ^ base_flipped.value(net) ^ synth_flipped.value(synth_net)
            if mask is not None:
                change &= care & (base_flipped.value(mask[0]) ^ (0 if mask[1] else MASK))
            if change:
                support.append(key)
                if len(support) > CORRECTION_SUPPORT:
                    return None
        return support if support else None

    def key_net(self, key, point):
        """The raw name of a net that carries a register or port, near a point."""
        kind, name = key.split(":", 1)
        if kind == "flop" and name in self.flop_q:
            return self.flop_q[name]
        if kind == "flop":
            source = self.base.cells[self.base_flops[name]]["Q"]
        else:
            source = self.base.port_net[name]
        # The register's own net drives the paths that start there (the
        # lane's shift), so a copy behind its buffers takes the load, the
        # least loaded where all are at the fanout limit.
        copies = [copy for copy in self.buffered(source) if copy != source] or [source]
        found = min(copies, key=lambda copy: (self.load_count(copy) >= MAX_FANOUT, self.load_count(copy)
                                              if self.load_count(copy) >= MAX_FANOUT else 0,
                                              self.distance(copy, point), copy))
        self.added_loads[found] += 1
        return self.base.raw_net[found]

    def correct(self, substitutions):
        """Substitutions made by a gate after the old net, {old net: raw name of the new one}."""
        self.flip_cache = {}
        self.levels = {}
        self.base_support = Support(self.base, self.library)
        self.synth_support = Support(self.synth, self.library, self.alias)
        nets = {net for net, _, _ in substitutions}
        groups = []
        for net, synth_net, labels in substitutions:
            if net in self.base.port_nets or (self.fan_in(net) - {net}) & nets:
                continue
            result = self.correction(net, synth_net)
            if result is None:
                continue
            # The new registers' logic (the floor compare) is copied once and
            # shared by the targets that read it, which a correction would repeat.
            if any(key.startswith("flop:") and key[5:] in self.flop_q for key in result[1]):
                continue
            self.log.append("correction found for %s: %s on %d sources%s, copy cost %d"
                            % (net, result[0], len(result[1]), " and a mask" if result[3] else "",
                               self.copy_cost(synth_net)))
            point = self.base.location[self.base.driver[net][0]]
            for group in groups:
                if manhattan(group[0], point) < CORRECTION_REACH:
                    group[1].append((net, synth_net) + result)
                    break
            else:
                groups.append((point, [(net, synth_net) + result]))
        corrected = {}
        for number, (point, found) in enumerate(groups):
            corrected.update(self.map_corrections(found, point, "%s/correction_%d" % (self.folder, number)))
        return corrected

    def map_corrections(self, found, point, path):
        """The gates of a group of corrections near one point. The other input
        of each gate is mapped by ABC from its truth table, all of the group in
        one netlist so that they share gates."""
        # The gate after the old net: an and-or with the mask where the
        # change only sets bits, else a plain gate whose other input ABC maps
        # with the mask among its sources.
        # A mask as deep as the old net (the last stage of the lane's
        # barrel shift) would pass through the other input's gate and then
        # the gate after the old net. There the old net's driver is taken
        # apart instead: the new value is a mux2 selected by the mask, whose
        # two inputs are the driver and change with the mask held at 0 and
        # at 1, functions of the driver's other inputs and the sources. The
        # late mask then passes one stage, and the old driver is swept when
        # nothing else reads it (chain2[23] read -0.141 ns with two stages).
        functions = []
        muxed = {}
        for index, (net, synth_net, gate, support, table, mask) in enumerate(found):
            cofactors = self.cofactors(net, gate, support, table, mask)
            if cofactors is not None:
                muxed[index] = len(functions)
                functions.extend(cofactors)
                continue
            if mask is not None and mask[1] and gate == "or":
                functions.append((tuple(support), table, False))
                continue
            inputs = tuple(support)
            rows = dict(table)
            if mask is not None:
                inputs = (("mask",) + mask,) + inputs
                rows = {(held,) + row: bit and held == mask[1] for row, bit in table.items() for held in (False, True)}
            invert = gate == "and"
            functions.append((inputs, rows, invert))
        sources = sorted({source for inputs, rows, invert in functions for source in inputs}, key=str)
        variable = {source: "v%d" % k for k, source in enumerate(sources)}
        outputs = {}
        lines = [".model correction", ".inputs " + " ".join(variable[source] for source in sources)]
        body = []
        for inputs, rows, invert in functions:
            ones = tuple(sorted(row for row, bit in rows.items() if bit != invert))
            signature = (inputs, ones)
            if signature in outputs:
                continue
            outputs[signature] = "g%d" % len(outputs)
            body.append(".names %s %s" % (" ".join(variable[source] for source in inputs), outputs[signature]))
            body.extend("%s 1" % "".join("1" if bit else "0" for bit in row) for row in ones)
        lines.append(".outputs " + " ".join(outputs.values()))
        lines.extend(body)
        lines.append(".end")
        with open(path + ".blif", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        subprocess.run(["yosys-abc", "-c", "read_lib -w %s; read_blif %s.blif; strash; dch; map; topo; write_blif %s_mapped.blif"
                        % (self.liberty, path, path)], check=True, capture_output=True, text=True)
        gates = []
        wires = {}
        with open(path + "_mapped.blif") as handle:
            text = handle.read().replace("\\\n", " ")
        statements = text.split("\n")
        k = 0
        while k < len(statements):
            words = statements[k].split()
            k += 1
            if not words:
                continue
            if words[0] == ".gate":
                gates.append((words[1], dict(word.split("=", 1) for word in words[2:])))
            elif words[0] == ".names":
                table_rows = []
                while k < len(statements) and statements[k] and not statements[k].startswith("."):
                    table_rows.append(statements[k].split())
                    k += 1
                if len(words) == 3 and table_rows == [["1", "1"]]:
                    wires[words[2]] = words[1]
                else:
                    self.log.append("correction: ABC left logic unmapped in %s, its substitutions are copied" % path)
                    return {}

        named = {}

        def net_of(name):
            name = wires.get(name, name)
            if name.startswith("v") and name[1:].isdigit():
                source = sources[int(name[1:])]
                if name not in named:
                    if isinstance(source, tuple):
                        self.added_loads[source[1]] += 1
                        named[name] = self.base.raw_net[source[1]]
                    else:
                        named[name] = self.key_net(source, point)
                return named[name]
            if name not in named:
                named[name] = self.new_net()
            return named[name]

        for master, pins in gates:
            self.new_cell(master, {pin: net_of(net) for pin, net in pins.items()}, point)
        def output_of(function):
            inputs, rows, invert = function
            ones = tuple(sorted(row for row, bit in rows.items() if bit != invert))
            return net_of(outputs[(inputs, ones)])

        corrected = {}
        entries = iter(functions)
        for index, (net, synth_net, gate, support, table, mask) in enumerate(found):
            output = self.new_net()
            place = self.base.location[self.base.driver[net][0]]
            if index in muxed:
                low, high = output_of(next(entries)), output_of(next(entries))
                self.added_loads[mask[0]] += 1
                mux = self.new_cell("sg13g2_mux2_1", {"A0": low, "A1": high, "S": self.base.raw_net[mask[0]],
                                                      "X": output}, place)
                self.critical_pins.add((mux, "S"))
                corrected[net] = output
                self.log.append("correction: %s %s of %s by a mux2 on its late mask %s, from %s"
                                % (output, gate, net, mask[0], " ".join(support)))
                continue
            other = output_of(next(entries))
            if mask is not None and mask[1] and gate == "or":
                self.added_loads[mask[0]] += 1
                self.new_cell("sg13g2_a21o_1", {"A1": self.base.raw_net[mask[0]], "A2": other,
                                                "B1": self.base.raw_net[net], "X": output}, place)
            else:
                self.new_cell(CORRECTION_GATES[gate], {"A": self.base.raw_net[net], "B": other, "X": output}, place)
            self.added_loads[net] += 1
            corrected[net] = output
            self.log.append("correction: %s %s after %s%s, from %s" % (output, gate, net,
                            " with mask %s" % mask[0] if mask else "", " ".join(support)))
        self.log.append("correction group %s: %d corrections, %d gates" % (path, len(found), len(gates)))
        return corrected

    def cofactors(self, net, gate, support, table, mask):
        """The new value of a corrected net whose mask is late, as two
        functions (mask at 0, mask at 1) of the old driver's other inputs and
        the change's sources, or None where the mask is early or the driver
        can't be taken apart."""
        if mask is None or self.level(mask[0]) < self.level(net) - 2:
            return None
        cell, pin = self.base.driver[net]
        master = self.library[self.base.masters[cell]]
        if master.kind != "comb" or pin not in master.eval:
            return None
        pins = self.base.cells[cell]
        inputs = [pins.get(name) for name in master.inputs]
        if any(source is None or source in self.base.clock_nets for source in inputs) or mask[0] not in inputs:
            return None
        others = [source for source in inputs if source != mask[0]]
        if len(set(others)) != len(others) or len(others) > 3:
            return None
        result = []
        for held in (False, True):
            rows = {}
            for values in itertools.product((False, True), repeat=len(others)):
                given = dict(zip(others, values))
                given[mask[0]] = held
                old = bool(master.eval[pin](*[int(given[source]) for source in inputs]) & 1)
                for row, bit in table.items():
                    change = bit and held == mask[1]
                    if gate == "or":
                        new = old or change
                    elif gate == "and":
                        new = old and not change
                    else:
                        new = old != change
                    rows[values + row] = new
            if len(set(rows.values())) < 2:
                return None
            sources = tuple(("input", source) for source in others) + tuple(support)
            result.append((sources, rows, False))
        return result

    # rectification

    def now(self, net):
        """The database net's function with the substitutions made so far."""
        if net in self.override:
            return self.override[net]
        return self.base_sim.value(net)

    def output_of(self, cell):
        master = self.library[self.base.masters[cell]]
        for pin in master.outputs:
            net = self.base.cells[cell].get(pin)
            if net is not None:
                return pin, net
        return None, None

    def resimulate(self, net, bits):
        """The nets whose function changes when a database net takes new bits, {net: bits}."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            for cell, pin in self.base.loads.get(current, []):
                if cell == "port" or kind_of(self.library, self.base.masters[cell]) != "comb":
                    continue
                if self.base.masters[cell].startswith("sg13g2_antenna"):
                    continue
                output_pin, output = self.output_of(cell)
                if output is not None and output not in seen:
                    stack.append((output, False))
        changed = {net: bits}
        for current in reversed(order[:-1]):
            cell, pin = self.base.driver[current]
            master = self.library[self.base.masters[cell]]
            pins = self.base.cells[cell]
            inputs = [changed[pins[name]] if pins[name] in changed else self.now(pins[name]) for name in master.inputs]
            value = master.eval[pin](*inputs) & MASK
            if value != self.now(current):
                changed[current] = value
        return changed

    def verdict(self, changed, open_targets):
        """Targets that the change mends, or None if it spoils a sink that was right."""
        mended = set()
        for net, bits in changed.items():
            for load in self.base.loads.get(net, []):
                synth_net = self.sink_synth.get(load if load[0] != "port" else ("port", load[1]))
                if synth_net is None:
                    continue
                right = self.synth_sim.value(synth_net)
                if load in open_targets:
                    if bits == right:
                        mended.add(load)
                elif bits != right:
                    return None
        return mended

    def rectify(self, targets):
        """Database nets inside the old cones whose replacement by a synthesis net mends targets."""
        base_sinks = sinks(self.base, self.library)
        self.sink_synth = {}
        for label, net in sinks(self.synth, self.library).items():
            kind, rest = label.split(":", 1)
            if kind == "flop":
                key, pin = rest.rsplit("/", 1)
                label = "flop:%s/%s" % (self.alias.get(key, key), pin)
                if self.alias.get(key, key) not in self.base_flops:
                    continue
                cell = self.base_flops[self.alias.get(key, key)]
            elif kind == "port":
                self.sink_synth[("port", rest)] = net
                continue
            else:
                cell, pin = rest.rsplit("/", 1)
            if label in base_sinks:
                self.sink_synth[(cell, pin)] = net
        self.override = {}

        open_targets = {}
        reach = defaultdict(int)
        synth_nets = {}
        for label, base_label, synth_net in targets:
            kind, rest = base_label.split(":", 1)
            if kind == "port":
                continue
            owner, pin = rest.rsplit("/", 1)
            cell = self.base_flops[owner] if kind == "flop" else owner
            old = self.base.cells[cell][pin]
            wrong = self.now(old) ^ self.synth_sim.value(synth_net)
            open_targets[(cell, pin)] = label
            frontier = [old]
            for depth in range(RECTIFY_DEPTH):
                following = []
                for net in frontier:
                    if reach[net] & wrong == wrong and depth:
                        continue
                    reach[net] |= wrong
                    driver = self.base.driver.get(net)
                    if driver is None or driver[0] == "port":
                        continue
                    if kind_of(self.library, self.base.masters[driver[0]]) != "comb":
                        continue
                    for name in self.library[self.base.masters[driver[0]]].inputs:
                        following.append(self.base.cells[driver[0]][name])
                frontier = following
            frontier = [synth_net]
            for depth in range(RECTIFY_DEPTH):
                following = []
                for net in frontier:
                    driver = self.synth.driver.get(net)
                    if driver is None or driver[0] == "port":
                        continue
                    master = self.synth.masters[driver[0]]
                    if kind_of(self.library, master) != "comb":
                        continue
                    if not is_buffer(master):
                        bits = self.synth_sim.value(net)
                        if bits not in synth_nets or self.copy_cost(net) < self.copy_cost(synth_nets[bits]):
                            synth_nets[bits] = net
                    for name in self.library[master].inputs:
                        following.append(self.synth.cells[driver[0]][name])
                frontier = following

        # a candidate may differ from the database net only where a target it reaches is wrong
        groups = defaultdict(list)
        for net, wrong in reach.items():
            if net in self.base.port_nets or net in self.base.clock_nets:
                continue
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            master = self.base.masters[driver[0]]
            if kind_of(self.library, master) != "comb" or master.startswith("sg13g2_tie"):
                continue
            groups[wrong].append(net)
        candidates = []
        for wrong, nets in groups.items():
            keep = MASK ^ wrong
            by_kept = defaultdict(list)
            for bits, synth_net in synth_nets.items():
                by_kept[bits & keep].append((bits, synth_net))
            for net in nets:
                bits_now = self.now(net)
                for bits, synth_net in by_kept.get(bits_now & keep, []):
                    if bits != bits_now:
                        candidates.append((self.copy_cost(synth_net), net, synth_net))
        candidates.sort()
        self.log.append("rectification: %d targets, %d candidate substitutions" % (len(open_targets), len(candidates)))

        substitutions = []
        used = set()
        tried = 0
        progress = True
        while progress and open_targets:
            progress = False
            best = None
            for cost, net, synth_net in candidates:
                if net in used:
                    continue
                tried += 1
                if tried > RECTIFY_TRIALS:
                    break
                changed = self.resimulate(net, self.synth_sim.value(synth_net))
                mended = self.verdict(changed, open_targets)
                if not mended:
                    continue
                score = len(mended) / (1.0 + cost)
                if best is None or score > best[0]:
                    best = (score, net, synth_net, changed, mended)
            if best is not None:
                score, net, synth_net, changed, mended = best
                self.override.update(changed)
                used.add(net)
                substitutions.append((net, synth_net, sorted(open_targets[sink] for sink in mended)))
                for sink in mended:
                    del open_targets[sink]
                progress = True
        # nets whose function changed can no longer stand for the synthesis
        for bits, nets in self.by_function.items():
            nets[:] = [net for net in nets if net not in self.override]
        return substitutions

    def clock_root(self, clock):
        """The database net at the root of a synthesis clock: a port or a clock gate's output."""
        driver = self.synth.driver.get(clock)
        if driver is None:
            raise SystemExit("eco_patch: clock %s has no driver in the synthesis" % clock)
        if driver[0] == "port":
            return self.base.port_net[driver[1]]
        gate = driver[0]
        if gate not in self.base.cells or kind_of(self.library, self.base.masters[gate]) != "gate":
            raise SystemExit("eco_patch: clock gate %s is not in the database" % gate)
        return self.base.cells[gate]["GCLK"]

    def root_of(self, net):
        """The net at the head of a chain of buffers."""
        seen = {net}
        while True:
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port" or not is_buffer(self.base.masters[driver[0]]):
                return net
            source = self.base.cells[driver[0]].get("A")
            if source is None or source in self.base.clock_nets or source in seen:
                return net
            seen.add(source)
            net = source

    def split_fanout(self):
        """Keeps every net of the patched netlist within Liberty's fanout limit
        of 8 (signoff's electrical check counted 24 drivers over it in
        floor-9: the correction logic read the lane's shift and phase
        registers through single copies, and some of its own nets fed 14).
        The new cells' loads on a base net over the limit move first to other
        copies of the same value behind the base's buffers that have room;
        the loads left over, on base and new nets alike, are split among new
        buffers at their centres, with the loads nearest the driver kept on
        it. Register inputs that the patch rewired and the muxes' late select
        pins stay where they are."""
        raw_of = {}
        points = {}
        loads = defaultdict(list)
        rewired = {sink for sink, _, _ in self.rewired}
        for net, items in self.base.loads.items():
            for cell, pin in items:
                if cell == "port":
                    loads[net].append(("port", None, None))
                elif cell not in self.dead_cells and (cell, pin) not in rewired \
                        and not self.base.masters[cell].startswith("sg13g2_antenna"):
                    loads[net].append(("base", cell, pin))
        for sink, source, old in self.rewired:
            raw_of.setdefault(plain(source), source)
            if sink[0] == "port" or not self.base.masters[sink[0]].startswith("sg13g2_antenna"):
                loads[plain(source)].append(("sink", sink[0], sink[1]))
        drivers = {}
        for name, (master, pins, point) in sorted(self.cells.items()):
            points[name] = point
            for pin, net in pins.items():
                raw_of.setdefault(plain(net), net)
                if pin in self.library[master].inputs:
                    loads[plain(net)].append(("new", name, pin))
                else:
                    drivers[plain(net)] = point
        for name, flop in sorted(self.flops.items()):
            points[name] = flop["point"]
            for pin, net in flop["pins"].items():
                raw_of.setdefault(plain(net), net)
                if pin != "Q":
                    loads[plain(net)].append(("flop", name, pin))

        def point_of(load):
            kind, cell, pin = load
            if kind in ("new", "flop"):
                return points[cell]
            if kind in ("base", "sink") and cell in self.base.location:
                return self.base.location[cell]
            return None

        def driver_point(net):
            if net in drivers:
                return drivers[net]
            driver = self.base.driver.get(net)
            if driver is not None and driver[0] != "port":
                return self.base.location[driver[0]]
            return None

        def raw(net):
            return self.base.raw_net[net] if net in self.base.raw_net else raw_of[net]

        def move(load, net):
            kind, cell, pin = load
            if kind == "new":
                self.cells[cell][1][pin] = raw(net)
            else:
                self.flops[cell]["pins"][pin] = raw(net)
            loads[net].append(load)

        def movable(load):
            return load[0] in ("new", "flop") and (load[1], load[2]) not in self.critical_pins

        moved = buffers = 0
        # buffers that this pass adds, by the root of the base's buffer tree they hang on
        tree_buffers = defaultdict(list)
        # A register's copies carry the base's own paths from it (the lane's
        # shift into the barrel shift), so where one of them is over the
        # limit, the new cells' loads on all of its copies go behind buffers
        # of their own from the register's output, or from the copy with the
        # most room, placed beside it. Moving them to other copies with room
        # slowed the base's path to chain2[23] by 0.12 ns (floor-10).
        roots = set()
        for net in sorted(loads):
            if len(loads[net]) > MAX_FANOUT and net in self.base.driver and net not in self.base.clock_nets:
                root = self.root_of(net)
                driver = self.base.driver.get(root)
                if driver is not None and driver[0] != "port" \
                        and kind_of(self.library, self.base.masters[driver[0]]) == "flop":
                    roots.add(root)
        for root in sorted(roots):
            copies = [copy for copy in self.buffered(root) if copy not in self.base.clock_nets]
            free = [(copy, load) for copy in copies for load in loads[copy] if movable(load)]
            if not free:
                continue
            for copy, load in free:
                loads[copy].remove(load)
            groups = -(-len(free) // MAX_FANOUT)
            source = min(copies, key=lambda copy: (len(loads[copy]) + groups > MAX_FANOUT, copy != root,
                                                   len(loads[copy]), copy))
            far = sorted((load for copy, load in free), key=lambda load: (point_of(load) or (0, 0), load))
            size = -(-len(far) // groups)
            for first in range(0, len(far), size):
                chunk = far[first:first + size]
                # beside the register or copy: at the loads' centre the wire to
                # the buffer loaded the register's own output, and shift[3]'s
                # clock-to-output rose by 0.24 ns (floor-11)
                where = driver_point(source) or centroid([point_of(load) for load in chunk if point_of(load)])
                output = self.new_net()
                raw_of[output] = output
                buffer = self.new_cell("sg13g2_buf_2", {"A": raw(source), "X": output}, where)
                self.pinned.add(buffer)
                points[buffer] = where
                drivers[output] = where
                for load in chunk:
                    move(load, output)
                loads[source].append(("new", buffer, "A"))
                buffers += 1
            self.log.append("fanout: register net %s, %d loads of the patch on its %d copies moved behind %d buffers on %s"
                            % (root, len(free), len(copies), groups, source))
        for net in sorted(loads):
            if len(loads[net]) <= MAX_FANOUT or net in self.base.clock_nets:
                continue
            if net in self.base.raw_net and net in self.base.driver:
                copies = [copy for copy in self.buffered(self.root_of(net))
                          if copy != net and copy not in self.base.clock_nets and copy not in self.base.port_nets
                          and not self.base.masters[self.base.driver[copy][0]].startswith("sg13g2_dlygate")]
                for load in [load for load in loads[net] if movable(load)]:
                    if len(loads[net]) <= MAX_FANOUT:
                        break
                    room = [copy for copy in copies if len(loads[copy]) < MAX_FANOUT]
                    if not room:
                        break
                    here = point_of(load)
                    found = min(room, key=lambda copy: (manhattan(driver_point(copy), here)
                                                        if here and driver_point(copy) else 0, copy))
                    loads[net].remove(load)
                    move(load, found)
                    moved += 1
            if len(loads[net]) <= MAX_FANOUT:
                continue
            before = len(loads[net])
            free = [load for load in loads[net] if movable(load)]
            fixed = len(loads[net]) - len(free)
            home = driver_point(net)
            free.sort(key=lambda load: (manhattan(point_of(load), home) if home and point_of(load) else 0, load))
            for groups in range(1, MAX_FANOUT - fixed + 1):
                kept = MAX_FANOUT - fixed - groups
                if kept >= 0 and len(free) - kept <= MAX_FANOUT * groups:
                    break
            else:
                # Every copy of the value is full with its fixed loads (on
                # the sixth pass a mask net of the lane's corrections held 8
                # select pins of the base and one load of the patch, whose
                # buffer would have made 9): the free loads go to a buffer that
                # this pass added on another net of the same buffer tree, if
                # it has room.
                spare = [copy for copy in tree_buffers.get(self.root_of(net), [])
                         if len(loads[copy]) < MAX_FANOUT]
                for load in free:
                    if len(loads[net]) <= MAX_FANOUT:
                        break
                    room = [copy for copy in spare if len(loads[copy]) < MAX_FANOUT]
                    if not room:
                        break
                    here = point_of(load)
                    found = min(room, key=lambda copy: (manhattan(driver_point(copy), here)
                                                        if here and driver_point(copy) else 0, copy))
                    loads[net].remove(load)
                    move(load, found)
                    moved += 1
                    self.log.append("fanout: %s, a load of the patch moved to %s, a buffer of the same tree"
                                    % (net, found))
                if len(loads[net]) > MAX_FANOUT:
                    self.log.append("fanout: %s drives %d loads, %d of them fixed, and is left over the limit"
                                    % (net, len(loads[net]), fixed))
                continue
            far = sorted(free[kept:], key=lambda load: (point_of(load) or (0, 0), load))
            size = -(-len(far) // groups)
            for first in range(0, len(far), size):
                chunk = far[first:first + size]
                where = centroid([point_of(load) for load in chunk if point_of(load)]) \
                    if any(point_of(load) for load in chunk) else home
                output = self.new_net()
                raw_of[output] = output
                buffer = self.new_cell("sg13g2_buf_2", {"A": raw(net), "X": output}, where)
                points[buffer] = where
                drivers[output] = where
                for load in chunk:
                    loads[net].remove(load)
                    move(load, output)
                loads[net].append(("new", buffer, "A"))
                if net in self.base.driver:
                    tree_buffers[self.root_of(net)].append(output)
                buffers += 1
            self.log.append("fanout: %s drove %d loads, %d moved behind %d buffers"
                            % (net, before, len(far), groups))
        self.log.append("fanout: %d loads moved to copies with room, %d buffers added" % (moved, buffers))

    def sweep(self):
        """Cells that drive nothing once the targets are rewired, with their diodes."""
        base = self.base
        rewired = {sink for sink, _, _ in self.rewired}
        self.dead_cells = set()
        self.dead_nets = set()

        def removable(net):
            if self.added_loads[net] or net in base.port_nets or net in base.clock_nets:
                return None
            driver = base.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            master = base.masters[driver[0]]
            if kind_of(self.library, master) != "comb" or master.startswith("sg13g2_tie"):
                return None
            for load in base.loads.get(net, []):
                if load[0] == "port":
                    return None
                if load in rewired or load[0] in self.dead_cells:
                    continue
                if not base.masters[load[0]].startswith("sg13g2_antenna"):
                    return None
            return driver[0]

        queue = [old for _, _, old in self.rewired]
        while queue:
            net = queue.pop()
            if net in self.dead_nets:
                continue
            cell = removable(net)
            if cell is None:
                continue
            self.dead_nets.add(net)
            self.dead_cells.add(cell)
            for load in base.loads.get(net, []):
                if load[0] != "port" and base.masters[load[0]].startswith("sg13g2_antenna"):
                    self.dead_cells.add(load[0])
            for pin, source in base.cells[cell].items():
                if source is not None and source != net:
                    queue.append(source)


def patched_netlist(patch, directions):
    """The database's netlist as the patch leaves it, repeaters aside."""
    base = patch.base
    netlist = Netlist()
    netlist.inputs = list(base.inputs)
    netlist.outputs = list(base.outputs)
    netlist.port_net = dict(base.port_net)
    rewired = {sink: plain(source) for sink, source, old in patch.rewired}
    cells = []
    for name, pins in base.cells.items():
        if name in patch.dead_cells:
            continue
        pins = {pin: rewired.get((name, pin), net) for pin, net in pins.items()}
        cells.append((name, base.masters[name], pins))
    for name, (master, pins, point) in patch.cells.items():
        cells.append((name, master, {pin: plain(net) for pin, net in pins.items()}))
    for name, flop in patch.flops.items():
        cells.append((plain(name), flop["master"], {pin: plain(net) for pin, net in flop["pins"].items()}))
    for name, master, pins in cells:
        netlist.add_cell(name, master, pins, directions(master))
    for port in netlist.inputs:
        netlist.driver[netlist.port_net[port]] = ("port", port)
    for port in netlist.outputs:
        netlist.loads[netlist.port_net[port]].append(("port", port))
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("patch", "prove"))
    parser.add_argument("--db", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="folder for the edits, the report and the proof")
    parser.add_argument("--prefix", default="eco_floor")
    parser.add_argument("--scope", default="", help="prove: name prefixes of the outputs, comma separated")
    parser.add_argument("--timeout", type=int, default=3600, help="prove: seconds for ABC")
    parser.add_argument("--loads", help="patch: new loads of existing registers, one 'register reference value' a line")
    arguments = parser.parse_args()

    library, database, block, base, synth, alias = load(arguments)
    if arguments.command == "patch":
        import eco_prove
        # Nets are paired on random patterns; each pair that the patch uses is
        # proved, and a synthesis net whose pair is not proved is copied in the
        # next round.
        hints = []
        if arguments.loads:
            for line in open(arguments.loads):
                words = line.split("#", 1)[0].split()
                if words:
                    if len(words) != 3:
                        raise SystemExit("eco_patch: %s: cannot read '%s'" % (arguments.loads, line.strip()))
                    hints.append(tuple(words))
        banned = set()
        targets = None
        rectifying = True
        correcting = True
        for round_number in range(1, 8):
            patch = Patch(arguments, library, block, base, synth, alias, frozenset(banned), targets, rectifying,
                          correcting, hints)
            patch.build()
            targets = patch.given_targets
            pairs = [(base_net, synth_net, False) for base_net, synth_net in patch.matches
                     if base.driver.get(base_net, ("",))[0] != "port"]
            pairs += [(base_net, synth_net, True) for base_net, synth_net in patch.inverse_matches]
            unproved = eco_prove.miter(arguments.out, "matches", base, synth, library, alias, pairs)
            patch.log.append("round %d: %d nets of the database reused, %d not proved equal"
                             % (round_number, len(pairs), len(unproved)))
            if not unproved:
                # The substitutions rest on random patterns: the patched netlist
                # is proved whole, and without them if that fails.
                patch.sweep()
                patch.split_fanout()
                whole = patched_netlist(patch, master_directions(database))
                if eco_prove.prove(arguments, library, whole, synth, alias, "patch_proof") == 0:
                    break
                if not rectifying:
                    raise SystemExit("eco_patch: the patched netlist is not equal to the synthesis")
                if correcting:
                    print("round %d: the corrections did not prove, patched again without them" % round_number)
                    correcting = False
                    continue
                patch.log.append("round %d: the substitutions did not prove, patched again without them"
                                 % round_number)
                rectifying = False
                continue
            for k in unproved:
                base_net, synth_net, inverted = pairs[k]
                print("round %d: %s%s of the synthesis not proved equal to %s" %
                      (round_number, "inverse of " if inverted else "", synth_net, base_net))
                banned.add(("not", synth_net) if inverted else synth_net)
        else:
            raise SystemExit("eco_patch: the patch did not prove in seven rounds")
        import eco_layout
        eco_layout.write(arguments, patch)
    else:
        import eco_prove
        sys.exit(eco_prove.prove(arguments, library, base, synth, alias))


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    main()
