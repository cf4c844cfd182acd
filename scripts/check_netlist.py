#!/usr/bin/env python3
"""Count the cells of an xpic netlist or database and trace the soft-decision pass-through."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "own", "netlist")
STAGES = 2
STAGE_FLOPS = 161

BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap|filler)")
ANTENNA = re.compile(r"^sg13g2_antenna")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

# writes the instance count of each master and a netlist of the database
DUMP_TCL = """
read_db $::env(CHECK_DB)
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts "[$master getName] [$master getType]"
}
dict for {key count} $counts { puts "MASTER $key $count" }
write_verilog $::env(CHECK_NETLIST)
puts "DUMP DONE"
"""


class CheckError(Exception):
    pass


def cell_pins():
    """Pin directions of the kit's cells and SRAMs, from their simulation models."""
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    files = [os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")]
    sram = os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    if os.path.isdir(sram):
        files += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.startswith("RM_")]
    pins = {}
    for path in files:
        if not os.path.isfile(path):
            raise CheckError("missing cell models %s" % path)
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            directions = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        directions[pin] = kind
            pins[name] = directions
    if "sg13g2_buf_1" not in pins:
        raise CheckError("no cells found in the kit's models")
    return pins


def strip_comments(text):
    # one pass, so that a comment opener inside the other kind of comment is ignored
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    """The top module of a flat structural netlist: ports, cells and assigns, bit by bit."""

    def __init__(self, path, top):
        text = strip_comments(open(path).read())
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule", text, re.S)
        if not modules:
            raise CheckError("no module in %s" % path)
        bodies = {name: body for name, body in modules}
        if top not in bodies:
            raise CheckError("no module %s in %s" % (top, path))
        self.widths = {}
        self.ports = {}
        self.cells = []
        self.assigns = []
        # the port list ends at the first semicolon
        body = bodies[top].partition(";")[2]
        for statement in body.split(";"):
            self.statement(TOKEN.findall(statement))

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            rest = [t for t in tokens[1:] if t not in ("wire", "reg", "logic", "signed")]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for name in [t for t in rest if t != ","]:
                name = self.name(name)
                if width or name not in self.widths:
                    self.widths[name] = width
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
        elif head == "assign":
            equal = tokens.index("=")
            left = self.bits(tokens[1:equal])
            right = self.bits(tokens[equal + 1:])
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["0"] * (len(left) - len(right)) + right
            self.assigns.extend(zip(left, right))
        elif head in ("endmodule", "parameter", "localparam", "defparam", "timeunit", "timeprecision"):
            return
        else:
            master, name = head, self.name(tokens[1])
            if tokens[1] == "#":
                raise CheckError("parameterized instance of %s is not a flat netlist" % master)
            connections = {}
            position = tokens.index("(") + 1
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while end < len(tokens):
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    connections[pin] = self.bits(tokens[start:end])
                    position = end + 1
                else:
                    position += 1
            self.cells.append((master, name, connections))

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, tokens):
        """Bit names, most significant first; constants as '0' and '1'."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    bits += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.bits(part)
        constant = re.match(r"(\d*)'[sS]?([bBdDhHoO])(.*)", "".join(tokens))
        if constant:
            size = int(constant.group(1) or 32)
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["x"] * size
            value = int(digits, base)
            return ["1" if value >> i & 1 else "0" for i in reversed(range(size))]
        if re.fullmatch(r"\d+", tokens[0]):
            value = int(tokens[0])
            return ["1" if value >> i & 1 else "0" for i in reversed(range(32))]
        name = self.name(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
            return ["%s[%s]" % (name, tokens[2])]
        width = self.widths.get(name)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits([name])


def count(masters, types=None):
    """Instances by kind; logic cells leave out buffers, ties, physical cells and macros."""
    kinds = Counter()
    for master, number in masters.items():
        block = types and types.get(master) == "BLOCK"
        if block or master.startswith("RM_"):
            kind = "macros"
        elif BUFFER.match(master):
            kind = "buffers"
        elif TIE.match(master):
            kind = "ties"
        elif ANTENNA.match(master):
            kind = "antenna"
        elif PHYSICAL.match(master) or (types and types.get(master) not in (None, "CORE")):
            kind = "physical"
        elif INVERTER.match(master):
            kind = "inverters"
        elif FLOP.match(master):
            kind = "flops"
        elif LATCH.match(master):
            kind = "latches"
        elif CLOCK_GATE.match(master):
            kind = "clock gates"
        else:
            kind = "gates"
        kinds[kind] += number
    total = sum(kinds.values())
    logic = total - sum(kinds[k] for k in ("buffers", "ties", "physical", "antenna", "macros"))
    return total, logic, kinds


def trace(netlist, pins, stage_flops):
    """Walk back from every soft_out bit to its port; count register stages and inversions."""
    driver = {}
    for master, name, connections in netlist.cells:
        directions = pins.get(master)
        if directions is None:
            raise CheckError("no model for cell %s (%s)" % (master, name))
        for pin, bits in connections.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    driver[bit] = (master, name, pin, connections)
    alias = {}
    for left, right in netlist.assigns:
        alias[left] = right
    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.port_bits(name):
                driver[bit] = ("port", bit, None, None)

    for port in ("soft_in_data", "soft_in_valid", "soft_out_data", "soft_out_valid"):
        if port not in netlist.ports:
            raise CheckError("no port %s" % port)
    inputs = netlist.port_bits("soft_in_data")
    outputs = netlist.port_bits("soft_out_data")
    if len(inputs) != len(outputs):
        raise CheckError("soft_in_data has %d bits, soft_out_data %d" % (len(inputs), len(outputs)))
    pairs = list(zip(outputs, inputs)) + [("soft_out_valid", "soft_in_valid")]

    errors = []
    stages = [set() for _ in range(STAGES)]
    depths = Counter()
    for output, expected in pairs:
        bit = output
        flops = []
        inverted = False
        source = None
        for _ in range(10000):
            while bit in alias and bit not in driver:
                bit = alias[bit]
            if bit in ("0", "1", "x"):
                source = "constant %s" % bit
                break
            if bit not in driver:
                source = "undriven net %s" % bit
                break
            master, name, pin, connections = driver[bit]
            if master == "port":
                source = name
                break
            if BUFFER.match(master):
                bit = connections["A"][0]
            elif INVERTER.match(master):
                bit = connections["A"][0]
                inverted = not inverted
            elif FLOP.match(master) and pin in ("Q", "Q_N"):
                flops.append(name)
                inverted ^= pin == "Q_N"
                bit = connections["D"][0]
            else:
                source = "%s %s (pin %s)" % (master, name, pin)
                break
        depths[len(flops)] += 1
        if source != expected:
            errors.append("%s: traced to %s, not to %s" % (output, source, expected))
        elif len(flops) != STAGES:
            errors.append("%s: %d register stages from %s" % (output, len(flops), expected))
        elif inverted:
            errors.append("%s: inverted from %s" % (output, expected))
        else:
            for stage, flop in enumerate(reversed(flops)):
                stages[stage].add(flop)

    for stage, flops in enumerate(stages):
        if len(flops) != stage_flops:
            errors.append("stage %d: %d distinct flops, expected %d" % (stage + 1, len(flops), stage_flops))
    if stages[0] & stages[1]:
        errors.append("%d flops serve both stages" % len(stages[0] & stages[1]))
    return len(pairs), depths, [len(s) for s in stages], errors


def dump_database(path):
    os.makedirs(BUILD, exist_ok=True)
    script = os.path.join(BUILD, "dump.tcl")
    with open(script, "w") as out:
        out.write(DUMP_TCL)
    netlist = os.path.join(BUILD, os.path.basename(path).replace(".odb", ".v"))
    if os.path.exists(netlist):
        os.remove(netlist)
    env = dict(os.environ, CHECK_DB=os.path.abspath(path), CHECK_NETLIST=netlist)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                                env=env, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError("openroad timed out on %s" % path)
    if result.returncode != 0 or "DUMP DONE" not in result.stdout:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise CheckError("openroad could not read %s" % path)
    masters = Counter()
    types = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "MASTER":
            masters[fields[1]] += int(fields[3])
            types[fields[1]] = fields[2]
    return netlist, masters, types


def check(path, planned, tolerance, stage_flops, top="xpic"):
    """Prints the report; returns the list of failures."""
    if not os.path.isfile(path):
        raise CheckError("missing %s" % path)
    types = None
    if path.endswith(".odb"):
        netlist_path, masters, types = dump_database(path)
        netlist = Netlist(netlist_path, top)
    else:
        netlist = Netlist(path, top)
        masters = Counter(master for master, _, _ in netlist.cells)
    if not masters:
        raise CheckError("no instances in %s" % path)

    failures = []
    total, logic, kinds = count(masters, types)
    print("%s" % path)
    print("  %-28s %8d" % ("instances", total))
    for kind in ("gates", "inverters", "flops", "latches", "clock gates", "buffers", "ties", "physical",
                 "antenna", "macros"):
        print("  %-28s %8d" % (kind, kinds[kind]))
    print("  %-28s %8d" % ("logic cells", logic))
    print("  %-28s %8d" % ("logic cells less inverters", logic - kinds["inverters"]))
    ratio = logic / planned
    verdict = "within" if abs(ratio - 1) <= tolerance else "OUTSIDE"
    print("  logic cells / planned %d = %.3f, %s the band of +-%.0f%%" % (planned, ratio, verdict, 100 * tolerance))
    if verdict != "within":
        failures.append("logic cells %d are %.3f of the planned %d" % (logic, ratio, planned))

    pins = cell_pins()
    paths, depths, stages, errors = trace(netlist, pins, stage_flops)
    print("  pass-through: %d paths, register stages per path %s, flops per stage %s" %
          (paths, ", ".join("%d: %d paths" % item for item in sorted(depths.items())), stages))
    for error in errors[:20]:
        print("    %s" % error)
    if len(errors) > 20:
        print("    ... %d more" % (len(errors) - 20))
    if errors:
        failures.append("pass-through: %d problems" % len(errors))
    return failures


def selftest():
    """Each case with the failures that it must give, and no others."""
    cases = os.path.join(ROOT, "tests", "cases", "netlist_bad")
    expected = [
        ("two_stages.v", 14, []),
        ("two_stages.v", 28, ["logic cells"]),
        ("one_stage.v", 8, ["pass-through"]),
        ("three_stages.v", 20, ["pass-through"]),
    ]
    wrong = 0
    for name, planned, kinds in expected:
        failures = check(os.path.join(cases, name), planned, 0.1, 5)
        found = sorted(kind for kind in ("logic cells", "pass-through") if any(f.startswith(kind) for f in failures))
        print("  %s, planned %d: failures %s, expected %s" % (name, planned, found or "none", kinds or "none"))
        wrong += found != sorted(kinds)
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="netlist (.v) or database (.odb)")
    parser.add_argument("--planned", type=int, help="planned logic cells")
    parser.add_argument("--tolerance", type=float, default=0.1, help="allowed deviation, as a fraction")
    parser.add_argument("--stage-flops", type=int, default=STAGE_FLOPS, help="flops in each pass-through stage")
    parser.add_argument("--selftest", action="store_true", help="run the small good and bad cases")
    args = parser.parse_args()
    try:
        if args.selftest:
            ok = selftest()
            print("NETLIST SELFTEST %s" % ("PASS" if ok else "FAIL"))
            return 0 if ok else 1
        if not args.design or not args.planned:
            parser.error("a netlist or database and --planned are needed")
        failures = check(args.design, args.planned, args.tolerance, args.stage_flops)
    except CheckError as error:
        print("check_netlist: %s" % error)
        print("NETLIST FAIL")
        return 1
    for failure in failures:
        print("FAIL %s" % failure)
    print("NETLIST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
