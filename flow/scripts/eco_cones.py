#!/usr/bin/env python3

import argparse
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


# liberty
def group_direction(text, start):
    # the direction attribute at the group's own level, nested groups skipped
    depth = 1
    for match in re.compile(r"[{}]|\bdirection\s*:\s*\"?(\w+)").finditer(text, start):
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if depth == 0:
                return None
        elif depth == 1:
            return match.group(1)
    return None


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            pins[match.group(2)] = group_direction(body, match.end())
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "gate"
        elif re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or name.startswith("fakeregfile"):
            kind = "macro"
        elif name.startswith("TIEHI"):
            kind = "tie1"
        elif name.startswith("TIELO"):
            kind = "tie0"
        elif re.match(r"^(BUF|HB)", name):
            kind = "buffer"
        else:
            kind = "logic"
        cells[name] = {"pins": pins, "kind": kind}
    return cells


# verilog, as Yosys writes a flat mapped netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        position = 0
        modules = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                raise NetlistError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
            position += 1
            return token

        def expression():
            token = tokens[position]
            if token == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == "}":
                        return bits
            take()
            constant = re.match(r"^(\d+)'([bhdoBHDO])(\S+)$", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()])
                return [f"'{(value >> bit) & 1}" for bit in reversed(range(width))]
            name = identifier(token)
            if tokens[position] == "[":
                take("[")
                high = int(take())
                low = high
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path}: more than one module, the netlist must be flat")
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = []
                while True:
                    names.append(identifier(take()))
                    if take() == ";":
                        break
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
            elif token == "assign":
                raise NetlistError(f"{path}: assign statements are not expected in a mapped netlist")
            elif token == "endmodule":
                pass
            else:
                master = identifier(token)
                name = identifier(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = expression()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                take(")")
                take(";")
                if master not in self.library:
                    raise NetlistError(f"{path}: cell {master} of {name} is in no Liberty file")
                self.instances[name] = {"master": master, "pins": pins}

    def direction(self, master, pin):
        base = pin.split("[")[0]
        return self.library[master]["pins"].get(base)

    def kind(self, name):
        return self.library[self.instances[name]["master"]]["kind"]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            for bit in bits:
                if port == "input":
                    self.driver[bit] = ("port", bit)
                elif port == "output":
                    self.loads[bit].append(("port", bit))
                else:
                    raise NetlistError(f"{self.path}: inout port {name} is not handled")
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                direction = self.direction(instance["master"], pin)
                if direction == "output":
                    if net.startswith("'"):
                        continue
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise NetlistError(f"{self.path}: pin {pin} of {instance['master']} has no direction")
        self.registers = {name for name in self.instances if self.kind(name) == "flop"}


# Structure is kept by hash-consing: each distinct (cell, inputs) gets one number, shared by both
# netlists, so that two cones are equal exactly when their numbers are. Buffers are transparent.
class Structure:
    def __init__(self):
        self.table = {}

    def node(self, key):
        return self.table.setdefault(key, len(self.table))


class Cones:
    def __init__(self, netlist, structure):
        self.netlist = netlist
        self.structure = structure
        self.memo = {}

    def source(self, net):
        # the net that a chain of buffers starts from
        seen = set()
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            instance = self.netlist.instances[driver[0]]
            if self.netlist.kind(driver[0]) != "buffer":
                return net
            if net in seen:
                raise NetlistError(f"{self.netlist.path}: buffer loop at {net}")
            seen.add(net)
            inputs = [pin for pin in instance["pins"] if self.netlist.direction(instance["master"], pin) == "input"]
            net = instance["pins"][inputs[0]]

    def leaf(self, net):
        net = self.source(net)
        if net.startswith("'"):
            return ("constant", net[1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind in ("flop", "latch", "macro", "gate"):
            return (kind, name, pin)
        if kind == "tie1":
            return ("constant", "1")
        if kind == "tie0":
            return ("constant", "0")
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.structure.node(leaf)
                stack.pop()
                continue
            source = self.source(current)
            if source != current:
                if source in self.memo:
                    self.memo[current] = self.memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            inputs = sorted(pin for pin in instance["pins"] if self.netlist.direction(instance["master"], pin) == "input")
            pending = [instance["pins"][pin] for pin in inputs if instance["pins"][pin] not in self.memo]
            if pending:
                if len(stack) > 100000:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through {name}")
                stack.extend(pending)
                continue
            key = ("cell", instance["master"], pin, tuple((input_pin, self.memo[instance["pins"][input_pin]]) for input_pin in inputs))
            self.memo[current] = self.structure.node(key)
            stack.pop()
        return self.memo[net]

    def gates(self, nets):
        # the cells of the cones below the nets, down to the leaves; buffers are passed through
        found = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            driver = self.netlist.driver[net]
            instance = self.netlist.instances[driver[0]]
            found.add(driver[0])
            for pin, input_net in instance["pins"].items():
                if self.netlist.direction(instance["master"], pin) == "input":
                    pending.append(input_net)
        return found


# endpoints of a netlist: every input pin of a register, latch, macro and clock gate, and every output port
def endpoints(netlist):
    points = {}
    for name, instance in netlist.instances.items():
        kind = netlist.kind(name)
        if kind not in ("flop", "latch", "macro", "gate"):
            continue
        for pin, net in instance["pins"].items():
            if netlist.direction(instance["master"], pin) == "input":
                points[(kind, name, pin)] = net
    for net, loads in netlist.loads.items():
        for load in loads:
            if load[0] == "port":
                points[("port", load[1], "")] = net
    return points


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def live_cells(netlist, dropped_sinks):
    # cells that reach an endpoint other than the dropped ones
    live = set()
    pending = []
    for point, net in endpoints(netlist).items():
        if point in dropped_sinks:
            continue
        pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        if name in live:
            continue
        live.add(name)
        if netlist.kind(name) in ("flop", "latch", "macro", "gate"):
            continue
        instance = netlist.instances[name]
        for pin, input_net in instance["pins"].items():
            if netlist.direction(instance["master"], pin) == "input":
                pending.append(input_net)
    return live


def cone_module(netlist, cones, points, module, prefix, leaf_index):
    # one module with the cones below the given nets, leaves as inputs and the nets as outputs
    cells = set()
    pending = [net for label, net in points]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if cones.leaf(net) is not None:
            continue
        name = netlist.driver[net][0]
        cells.add(name)
        instance = netlist.instances[name]
        for pin, input_net in instance["pins"].items():
            if netlist.direction(instance["master"], pin) == "input":
                pending.append(input_net)
    wires = {}
    used = set()

    def wire(net):
        leaf = cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                return f"1'b{leaf[1]}"
            used.add(leaf_index.setdefault(leaf, f"leaf_{len(leaf_index)}"))
            return leaf_index[leaf]
        return wires.setdefault(net, f"{prefix}_{len(wires)}")

    lines = []
    for name in sorted(cells):
        instance = netlist.instances[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(instance["pins"].items()))
        lines.append(f"  {instance['master']} {prefix}_cell_{len(lines)} ({connections});")
    outputs = [f"  assign point_{label} = {wire(net)};" for label, net in points]
    return module, lines, outputs, sorted(set(wires.values())), used


def prove(old, old_cones, new, new_cones, candidates, groups, liberty, work, name):
    # One module pair for each group of points; returns the points left unproven. Within a pair the proof of
    # one point takes the other points as proved, so a result stands only once every point of its pair is
    # proved, and points that share a net in either netlist go to separate pairs, because the proof's report
    # names an aliased output by only one of its names.
    leaf_index = {}
    with open(f"{work}/{name}.v", "w") as handle:
        for number, group in enumerate(groups):
            gold = cone_module(old, old_cones, [(index, candidates[index][0]) for index in group],
                               f"base_{number}", f"base_{number}", leaf_index)
            gate = cone_module(new, new_cones, [(index, candidates[index][1]) for index in group],
                               f"patched_{number}", f"patched_{number}", leaf_index)
            leaves = sorted(gold[4] | gate[4], key=lambda leaf: int(leaf.split("_")[1]))
            points = [f"point_{index}" for index in group]
            for module, lines, outputs, wires, used in (gold, gate):
                handle.write(f"module {module} ({', '.join(leaves + points)});\n")
                for leaf in leaves:
                    handle.write(f"  input {leaf};\n")
                for point in points:
                    handle.write(f"  output {point};\n")
                for wire_name in wires:
                    handle.write(f"  wire {wire_name};\n")
                handle.write("\n".join(lines + outputs) + "\nendmodule\n\n")
    with open(f"{work}/{name}.ys", "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"read_verilog {work}/{name}.v\n")
        handle.write("hierarchy\nflatten\nopt_clean\n")
        for number in range(len(groups)):
            handle.write(f"equiv_make base_{number} patched_{number} equiv_{number}\n")
        handle.write("select -none\nequiv_simple equiv_*\nequiv_status equiv_*\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", "-s", f"{work}/{name}.ys"],
                            capture_output=True, text=True)
    with open(f"{work}/{name}.log") as handle:
        log = handle.read()
    if result.returncode != 0:
        raise NetlistError(f"the cone proof stopped: {result.stderr.strip()[-400:]}")
    sections = re.split(r"(?=Found \d+ \$equiv cells in equiv_\d+:)", log)
    unproven = set()
    seen = set()
    for section in sections:
        match = re.match(r"Found (\d+) \$equiv cells in equiv_(\d+):\s*\n\s*Of those cells (\d+) are proven and "
                         r"(\d+) are unproven\.", section)
        if not match:
            continue
        total, number, proven, open_cells = (int(group) for group in match.groups())
        group = groups[number]
        if total != len(group) or number in seen:
            raise NetlistError(f"the cone proof counts {total} points in pair {number}, which has {len(group)}")
        seen.add(number)
        listed = set()
        for line in re.findall(r"Unproven \$equiv [^\n]*", section):
            names = {int(index) for index in re.findall(r"\\point_(\d+)_(?:gold|gate)\b", line)}
            if len(names) != 1 or not names <= set(group):
                raise NetlistError(f"the cone proof's line '{line.strip()}' names no single point of pair {number}")
            listed |= names
        if len(listed) != open_cells:
            raise NetlistError(f"the cone proof lists {len(listed)} unproven points of {open_cells} in pair {number}")
        unproven |= listed
    if len(seen) != len(groups):
        raise NetlistError(f"the cone proof gave the status of {len(seen)} pairs of {len(groups)} (see {work}/{name}.log)")
    return unproven


def functional_changes(old, old_cones, new, new_cones, candidates, liberty, work):
    # Cones that differ in structure are proved equal or shown different with the leaves matched by name.
    # Points left unproven are taken out and the rest proved again, until a run proves all that it holds;
    # each point taken out is then proved alone, so that it counts as changed only if it differs by itself.
    remaining = list(range(len(candidates)))
    suspects = []
    round_number = 0
    while remaining:
        groups = []
        for index in remaining:
            keys = (old_cones.source(candidates[index][0]), new_cones.source(candidates[index][1]))
            for group in groups:
                if keys[0] not in group["old"] and keys[1] not in group["new"]:
                    break
            else:
                group = {"old": set(), "new": set(), "points": []}
                groups.append(group)
            group["old"].add(keys[0])
            group["new"].add(keys[1])
            group["points"].append(index)
        unproven = prove(old, old_cones, new, new_cones, candidates, [group["points"] for group in groups],
                         liberty, work, f"eco_cones_proof_{round_number}")
        if not unproven:
            break
        suspects += sorted(unproven)
        remaining = [index for index in remaining if index not in unproven]
        round_number += 1
    if not suspects:
        return set()
    return prove(old, old_cones, new, new_cones, candidates, [[index] for index in suspects], liberty, work,
                 "eco_cones_proof_alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the base release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_forced")
    parser.add_argument("--plan", required=True, help="cones and edits, JSON")
    parser.add_argument("--tcl-plan", required=True, help="the edits as Tcl lists, for the patch")
    parser.add_argument("--report", required=True, help="netlist figures, JSON")
    parser.add_argument("--work", required=True, help="folder for the cone proof's files")
    parser.add_argument("--chains", required=True, help="scan chains of the base")
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)
    library = {}
    logic_libraries = []
    for path in args.liberty:
        cells = read_liberty(path)
        library.update(cells)
        if any(cell["kind"] in ("logic", "buffer") for cell in cells.values()):
            logic_libraries.append(path)
    try:
        old = Netlist(args.old, library)
        new = Netlist(args.new, library)
    except NetlistError as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1
    if set(old.ports) != set(new.ports) or any(old.widths.get(port) != new.widths.get(port) for port in old.ports):
        print("eco cones: the patched netlist has other ports than the base; a port change is no cone ECO", file=sys.stderr)
        return 1

    structure = Structure()
    old_cones = Cones(old, structure)
    new_cones = Cones(new, structure)
    old_points = endpoints(old)
    new_points = endpoints(new)

    # registers by name
    registers_new = sorted(new.registers - old.registers)
    registers_removed = sorted(old.registers - new.registers)
    failures = []
    for name in sorted(old.registers & new.registers):
        if old.instances[name]["master"] != new.instances[name]["master"]:
            failures.append(f"register {name} is {old.instances[name]['master']} in the base and "
                            f"{new.instances[name]['master']} after the patch")

    # Endpoints whose cones differ in structure. Synthesis of a changed RTL can restructure modules whose
    # source did not change (ABC sees them in another order), so each such cone is then proved equal to its
    # base or shown to differ, and only those that differ are patched. A register's D is the one kind of
    # endpoint that the patch rewires.
    candidates = [point for point in sorted(set(old_points) & set(new_points))
                  if old_cones.of(old_points[point]) != new_cones.of(new_points[point])]
    try:
        unproven = functional_changes(old, old_cones, new, new_cones,
                                      [(old_points[point], new_points[point]) for point in candidates],
                                      logic_libraries, args.work) if candidates else set()
    except NetlistError as error:
        print(f"eco cones: FAIL {error}", file=sys.stderr)
        return 1
    changed = []
    restructured = []
    for index, point in enumerate(candidates):
        kind, name, pin = point
        if index not in unproven:
            restructured.append(point)
        elif kind == "flop" and pin == "D" and new.instances[name]["master"].startswith("DFFHQN"):
            changed.append(name)
        else:
            failures.append(f"the cone of {kind} {name} {pin} changes, which the patch does not handle")
    for point in sorted(set(old_points) ^ set(new_points)):
        kind, name, pin = point
        if kind == "flop" and (name in registers_new or name in registers_removed):
            continue
        failures.append(f"endpoint {kind} {name} {pin} is in one netlist only")
    for name in registers_new:
        master = new.instances[name]["master"]
        if not master.startswith("DFFHQN"):
            failures.append(f"new register {name} is {master}, which has no scan twin")
        clock = new_cones.source(new.instances[name]["pins"].get("CLK", ""))
        if clock not in new.driver:
            failures.append(f"new register {name} has no clock")
    for failure in failures:
        print(f"eco cones: FAIL {failure}", file=sys.stderr)
    if failures:
        return 1

    # the new cones, and their cells in a fixed order
    sinks = {name: new.instances[name]["pins"]["D"] for name in changed + registers_new}
    cone_cells = new_cones.gates(sinks.values())
    copied = sorted(cell for cell in cone_cells if new.kind(cell) not in ("buffer",))
    for cell in copied:
        if new.kind(cell) != "logic":
            print(f"eco cones: FAIL cone cell {cell} is {new.instances[cell]['master']}", file=sys.stderr)
            return 1
    gate_name = {cell: f"{args.prefix}_{index}" for index, cell in enumerate(copied, 1)}

    # nets of the copy: each copied cell's output and each new register's output, leaves mapped to the
    # database by the driving register, macro or port
    net_name = {}
    constants = set()
    references = {}

    def reference(net):
        net = new_cones.source(net)
        if net in references:
            return references[net]
        leaf = new_cones.leaf(net)
        if leaf is None:
            driver = new.driver[net][0]
            if driver not in gate_name:
                raise NetlistError(f"cone net {net} is driven by {driver}, which is not copied")
            result = "net:" + net_name.setdefault(net, f"{args.prefix}_net_{len(net_name) + 1}")
        elif leaf[0] == "constant":
            constants.add(leaf[1])
            result = f"tie:{leaf[1]}"
        elif leaf[0] == "flop" and leaf[1] in registers_new:
            result = "net:" + net_name.setdefault(net, f"{args.prefix}_net_{len(net_name) + 1}")
        elif leaf[0] in ("flop", "macro", "latch"):
            result = f"pin:{escaped(leaf[1])}/{leaf[2]}"
        elif leaf[0] == "port":
            result = f"port:{leaf[1]}"
        else:
            raise NetlistError(f"cone net {net} ends on {leaf}, which has no place in the database")
        references[net] = result
        return result

    try:
        gates = []
        for cell in copied:
            instance = new.instances[cell]
            pins = {pin: reference(net) for pin, net in sorted(instance["pins"].items())
                    if new.direction(instance["master"], pin) == "input"}
            for pin, net in sorted(instance["pins"].items()):
                if new.direction(instance["master"], pin) == "output":
                    pins[pin] = "net:" + net_name.setdefault(net, f"{args.prefix}_net_{len(net_name) + 1}")
                    references[net] = pins[pin]
            gates.append({"name": gate_name[cell], "synth": cell, "master": instance["master"], "pins": pins})
        flops = []
        for name in registers_new:
            instance = new.instances[name]
            output = instance["pins"].get("QN")
            clock_net = new_cones.source(instance["pins"]["CLK"])
            peers = sorted(escaped(other) for other in new.registers
                           if other != name and other not in registers_new
                           and new_cones.source(new.instances[other]["pins"]["CLK"]) == clock_net)
            if not peers:
                raise NetlistError(f"new register {name} shares its clock with no register of the base")
            flops.append({"name": escaped(name), "synth": name, "master": instance["master"],
                          "d": reference(instance["pins"]["D"]),
                          "qn": reference(output) if output and new.loads.get(output) else None,
                          "clock": clock_net, "clock_peers": peers})
        reconnect = [{"register": escaped(name), "pin": "D", "net": reference(sinks[name])} for name in changed]
    except NetlistError as error:
        print(f"eco cones: FAIL {error}", file=sys.stderr)
        return 1

    # old cells left without a load once the changed registers' D pins and the removed registers go
    dropped = {("flop", name, "D") for name in changed}
    for name in registers_removed:
        for pin, net in old.instances[name]["pins"].items():
            if old.direction(old.instances[name]["master"], pin) == "input":
                dropped.add(("flop", name, pin))
    combinational = {name for name in old.instances if old.kind(name) not in ("flop", "latch", "macro", "gate")}
    dead = sorted((combinational & live_cells(old, set())) - live_cells(old, dropped))

    ties = [{"name": f"{args.prefix}_tie_{value}", "master": {"1": "TIEHIx1_ASAP7_75t_L", "0": "TIELOx1_ASAP7_75t_L"}[value],
             "pins": {{"1": "H", "0": "L"}[value]: f"tie:{value}"}} for value in sorted(constants)]
    leaf_nets = sorted({ref for gate in gates for pin, ref in gate["pins"].items()
                        if not ref.startswith("net:") and pin in new.library[gate["master"]]["pins"]
                        and new.library[gate["master"]]["pins"][pin] == "input"}
                       | {flop["d"] for flop in flops if not flop["d"].startswith("net:")}
                       | {item["net"] for item in reconnect if not item["net"].startswith("net:")})

    plan = {
        "old": args.old,
        "new": args.new,
        "prefix": args.prefix,
        "registers_changed": [escaped(name) for name in changed],
        "endpoints_restructured": [" ".join(point).strip() for point in restructured],
        "registers_new": [escaped(name) for name in registers_new],
        "registers_removed": [escaped(name) for name in registers_removed],
        "gates": gates,
        "ties": ties,
        "flops": flops,
        "reconnect": reconnect,
        "new_nets": sorted(set(net_name.values()), key=lambda name: int(name.rsplit("_", 1)[1])),
        "dead_synth_cells": dead,
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")

    # the same edits as Tcl lists for the patch, each word braced so that the escapes of the names stay
    def words(*items):
        return " ".join("{" + str(item) + "}" for item in items)

    with open(args.tcl_plan, "w") as handle:
        for name in plan["new_nets"]:
            handle.write(words("net", name) + "\n")
        for tie in ties:
            handle.write(words("cell", tie["name"], tie["master"], words(*[word for pair in tie["pins"].items() for word in pair])) + "\n")
        for gate in gates:
            handle.write(words("cell", gate["name"], gate["master"], words(*[word for pair in gate["pins"].items() for word in pair])) + "\n")
        for flop in flops:
            handle.write(words("flop", flop["name"], flop["master"], flop["d"], flop["qn"] or "", words(*flop["clock_peers"])) + "\n")
        for item in reconnect:
            handle.write(words("reconnect", item["register"], item["pin"], item["net"]) + "\n")
        for name in plan["registers_removed"]:
            handle.write(words("remove", name) + "\n")
        for chain in sorted(chains["chains"], key=lambda chain: chain["index"]):
            handle.write(words("chain", chain["index"], chain["domain"], words(*chain["flops"])) + "\n")
        handle.write(words("excluded", *chains["excluded"]) + "\n")

    masters = defaultdict(int)
    for gate in gates:
        masters[gate["master"]] += 1
    modules = defaultdict(int)
    for name in changed:
        modules[name.rsplit(".", 1)[0] if "." in name else "(top)"] += 1
    figures = {
        "registers_changed": len(changed),
        "endpoints_restructured": len(restructured),
        "registers_new": len(registers_new),
        "registers_removed": len(registers_removed),
        "gates_added": len(gates),
        "ties_added": len(ties),
        "cells_added": len(gates) + len(ties) + len(registers_new),
        "nets_added": len(plan["new_nets"]) + len(ties) + sum(1 for flop in flops if flop["qn"] is None),
        "leaf_connections": len(leaf_nets),
        "synth_cells_dead": len(dead),
        "synth_buffers_dead": sum(1 for name in dead if old.kind(name) == "buffer"),
        "changed_by_unit": dict(sorted(modules.items())),
        "gates_by_master": dict(sorted(masters.items())),
    }
    with open(args.report, "w") as handle:
        json.dump(figures, handle, indent=1)
        handle.write("\n")
    print("eco cones: " + ", ".join(f"{key} {value}" for key, value in figures.items() if isinstance(value, int)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
