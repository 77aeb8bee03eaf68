#!/usr/bin/env python3
"""Functional patch of a routed layout from a resynthesized netlist.

Writes the Tcl data that eco/function_eco.tcl builds into the layout: the fan-in
cones of every changed register, as the resynthesized netlist has them, with
each cone leaf (a register, macro or port) named by its place in the layout.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
REGISTER_NAME = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"cone_patch FAIL: {message}")
    sys.exit(1)


# LEF PIN DIRECTIONS
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# NETLIST
# LIBERTY FUNCTIONS
def read_functions(lib_files):
    import gzip
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# SIGNATURES
# Every net gets its values under the same random register, macro and port values in both netlists.
# Nets with equal values are taken as equal; the equivalence checks of sign-off prove the result.
class Signatures:
    def __init__(self, cells, driver, ports, directions, functions, width, seed):
        self.cells = cells
        self.driver = driver
        self.ports = ports
        self.directions = directions
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def random(self, key):
        import hashlib
        import random
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).hexdigest()
        return random.Random(digest).getrandbits(self.width)

    def leaf(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.ports:
            if re.match(r"^(scan_en|scan_mode)$", net):
                return 0
            return self.random("port:" + net)
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if SEQUENTIAL.match(master):
            state = self.random("state:" + cell) if not master.startswith(("fakeram", "ICG")) else self.random(f"pin:{cell}/{pin}")
            if pin == "QN":
                return ~state & self.mask
            return state
        return None

    def leaf_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        if net in self.ports:
            return "port:" + net
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if SEQUENTIAL.match(master):
            if master.startswith(("fakeram", "ICG")):
                return f"pin:{cell}/{pin}"
            return "state:" + cell
        return None

    def support(self, net, limit):
        """Leaves of a net's cone, or None past limit leaves."""
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ("1'b0", "1'b1"):
                continue
            if current in self.ports and current not in self.driver:
                leaves.add("port:" + current)
            else:
                key = self.leaf_key(current)
                if key is not None:
                    leaves.add(key)
                else:
                    cell, pin = self.driver[current]
                    master, pins = self.cells[cell]
                    names = self.compiled_names(master, pin)
                    stack.extend(pins[name] for name in names)
            if len(leaves) > limit or len(seen) > 20 * limit + 200:
                return None
        return leaves

    def compiled_names(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                raise KeyError(f"no function for {master} pin {pin}")
            self.compiled[key] = compile_function(self.functions[master][pin])
        return self.compiled[key][0]

    def evaluate(self, net, leaf_values, mask):
        """A net's value with its leaves given by key, as integers of mask's width."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current == "1'b0":
                values[current] = 0
            elif current == "1'b1":
                values[current] = mask
            else:
                key = "port:" + current if (current in self.ports and current not in self.driver) else self.leaf_key(current)
                if key is not None:
                    value = leaf_values[key]
                    if key.startswith("state:") and self.driver[current][1] == "QN":
                        value = ~value & mask
                    values[current] = value
                else:
                    cell, pin = self.driver[current]
                    master, pins = self.cells[cell]
                    names = self.compiled_names(master, pin)
                    missing = [pins[name] for name in names if pins[name] not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    code = self.compiled[(master, pin)][1]
                    values[current] = eval(code, {}, {name: values[pins[name]] for name in names}) & mask
            stack.pop()
        return values[net]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver and current not in self.ports and current not in ("1'b0", "1'b1"):
                raise KeyError(f"net {current} has no driver")
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            key = (master, pin)
            if key not in self.compiled:
                if master not in self.functions or pin not in self.functions[master]:
                    raise KeyError(f"no function for {master} pin {pin}")
                self.compiled[key] = compile_function(self.functions[master][pin])
            names, code = self.compiled[key]
            missing = [pins[name] for name in names if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(code, {}, environment) & self.mask
            stack.pop()
        return self.values[net]


def pin_direction(directions, master, pin):
    return directions[master].get(pin, directions[master].get(pin.split("[")[0]))


def truth_tables(count):
    """Truth tables of count variables over all 2**count patterns."""
    width = 1 << count
    tables = []
    for index in range(count):
        block = 1 << index
        if block >= 8:
            chunk = b"\x00" * (block // 8) + b"\xff" * (block // 8)
            table = int.from_bytes(chunk * (width // (2 * block)), "little")
        else:
            byte = {1: 0xAA, 2: 0xCC, 4: 0xF0}[block]
            table = int.from_bytes(bytes([byte]) * max(1, width // 8), "little") & ((1 << width) - 1)
        tables.append(table)
    return tables, (1 << width) - 1


def same_function(new_values, new_net, layout_values, layout_net, most_leaves):
    """Proves two nets equal over every value of their common leaves, where these are few enough."""
    new_support = new_values.support(new_net, most_leaves)
    layout_support = layout_values.support(layout_net, most_leaves)
    if new_support is None or layout_support is None or new_support != layout_support:
        return False
    keys = sorted(new_support)
    tables, mask = truth_tables(len(keys))
    leaf_values = dict(zip(keys, tables))
    return new_values.evaluate(new_net, leaf_values, mask) == layout_values.evaluate(layout_net, leaf_values, mask)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in re.split(r"\s*,\s*", text.strip("{} ").strip()) if part.strip()]
    return [unescape(text)]


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    driver = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = unescape(name)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections, re.S):
            nets = split_concat(net)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, bit_net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = bit_net
        cells[name] = (master, pins)
        if master not in directions:
            fail(f"no LEF macro {master} for {name}")
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "OUTPUT":
                driver[net] = (name, pin)
    return ports, cells, driver


def layout_names(path):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    for name in pattern.findall(open(path).read()):
        names.add(unescape(name))
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the start layout")
    parser.add_argument("--registers", required=True, help="existing registers whose next state changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--width", type=int, default=4096, help="random patterns for the net signatures")
    parser.add_argument("--min-ones", type=int, default=24, help="fewest ones or zeros of a signature that may match")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--most-leaves", type=int, default=22, help="largest cone support that a match is proved over")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.libs)
    ports, cells, driver = read_netlist(args.netlist, directions)
    layout_ports, layout_cells, layout_driver = read_netlist(args.layout_netlist, directions)
    in_layout = set(layout_cells)

    # LAYOUT NETS BY SIGNATURE
    new_values = Signatures(cells, driver, ports, directions, functions, args.width, args.seed)
    layout_values = Signatures(layout_cells, layout_driver, layout_ports, directions, functions, args.width, args.seed)
    by_signature = {}
    for net in sorted(set(layout_driver) | {p for p, kind in layout_ports.items() if kind == "input"}):
        value = layout_values.value(net)
        ones = bin(value).count("1")
        if min(ones, args.width - ones) < args.min_ones:
            continue
        if net in layout_ports:
            by_signature.setdefault(value, ("port", net))
        else:
            by_signature.setdefault(value, ("pin",) + layout_driver[net])

    registers = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master) and not master.startswith("fakeram")}
    new_registers = sorted(name for name in registers if name not in in_layout)
    modified = []
    for line in open(args.registers):
        line = line.split("#")[0].strip()
        if not line:
            continue
        matches = sorted(name for name in registers if name == line or name.startswith(line + "$_"))
        if len(matches) != 1:
            fail(f"register {line} matches {len(matches)} registers of the resynthesized netlist")
        if matches[0] not in in_layout:
            fail(f"register {matches[0]} is listed as changed but is not in the start layout")
        modified.append(matches[0])
    for name in new_registers:
        if not FLOP.match(cells[name][0]):
            fail(f"new register {name} is a {cells[name][0]}, which has no scan twin here")

    # CONES
    # Each cone runs back from a changed register's D pin through combinational cells to registers,
    # macros and ports. Clock pins are not followed: the new flops take a clock leaf in the layout.
    cone = {}
    leaves = {}
    matched = 0
    refused = 0
    pending = []
    for name in new_registers + modified:
        pending.append(cells[name][1]["D"])
    while pending:
        net = pending.pop()
        if net in leaves or net in cone.values():
            continue
        if net in ("1'b0", "1'b1") or re.match(r"^\d+'[bh]", net):
            fail(f"constant {net} in a cone")
        value = new_values.value(net)
        if value in by_signature:
            candidate = by_signature[value]
            layout_net = candidate[1] if candidate[0] == "port" else layout_cells[candidate[1]][1][candidate[2]]
            if same_function(new_values, net, layout_values, layout_net, args.most_leaves):
                leaves[net] = candidate
                matched += 1
                continue
            refused += 1
        if net in ports:
            if ports[net] != "input":
                fail(f"output port {net} drives a cone")
            leaves[net] = ("port", net)
            continue
        if net not in driver:
            fail(f"net {net} has no driver")
        cell, pin = driver[net]
        master, pins = cells[cell]
        if SEQUENTIAL.match(master):
            if cell not in in_layout and cell not in new_registers:
                fail(f"cone leaf {cell} is in neither layout")
            leaves[net] = ("pin", cell, pin)
            continue
        if cell in cone:
            continue
        cone[cell] = net
        for input_pin, input_net in pins.items():
            if pin_direction(directions, master, input_pin) == "INPUT":
                pending.append(input_net)

    # SIBLINGS
    # Each new flop takes the clock net, scan enable, group and place of the existing register of the
    # same clock net in the resynthesized netlist whose name shares the longest start with its own.
    by_clock = {}
    for name in registers:
        if name in in_layout and REGISTER_NAME.search(name) and "CLK" in cells[name][1]:
            by_clock.setdefault(cells[name][1]["CLK"], []).append(name)
    siblings = {}
    for name in new_registers:
        clock = cells[name][1]["CLK"]
        candidates = by_clock.get(clock, [])
        if not candidates:
            fail(f"no existing register shares the clock net {clock} of {name}")

        def shared(other):
            count = 0
            for a, b in zip(name, other):
                if a != b:
                    break
                count += 1
            return count
        siblings[name] = sorted(candidates, key=lambda other: (-shared(other), other))[0]

    # TCL DATA
    def net_spec(net):
        if net in leaves:
            leaf = leaves[net]
            if leaf[0] == "port":
                return f"port {tcl_word(leaf[1])}"
            if leaf[1] in new_registers:
                return f"new {tcl_word(args.prefix + 'net.' + net)}"
            return f"pin {tcl_word(leaf[1])} {tcl_word(leaf[2])}"
        return f"new {tcl_word(args.prefix + 'net.' + net)}"

    out = []
    out.append("# Generated by eco/cone_patch.py from the resynthesized netlist; read by eco/function_eco.tcl.")
    out.append(f"set eco_registers_new {{{' '.join(tcl_word(n) for n in new_registers)}}}")
    out.append(f"set eco_registers_changed {{{' '.join(tcl_word(n) for n in modified)}}}")
    out.append("set eco_flops {")
    for name in new_registers:
        match = FLOP.match(cells[name][0])
        out.append(f"  {{{tcl_word(name)} SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)} {tcl_word(siblings[name])}}}")
    out.append("}")
    out.append("set eco_cells {")
    for cell in sorted(cone):
        out.append(f"  {{{tcl_word(args.prefix + cell)} {cells[cell][0]} {tcl_word(cell)}}}")
    out.append("}")
    out.append("set eco_pins {")
    for cell in sorted(cone):
        master, pins = cells[cell]
        for pin, net in sorted(pins.items()):
            out.append(f"  {{{tcl_word(args.prefix + cell)} {pin} {{{net_spec(net)}}}}}")
    for name in new_registers:
        pins = cells[name][1]
        out.append(f"  {{{tcl_word(name)} D {{{net_spec(pins['D'])}}}}}")
        out.append(f"  {{{tcl_word(name)} QN {{{net_spec(pins['QN'])}}}}}")
    for name in modified:
        out.append(f"  {{{tcl_word(name)} D {{{net_spec(cells[name][1]['D'])}}}}}")
    out.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    print(f"cone_patch: {len(new_registers)} new registers, {len(modified)} changed registers, "
          f"{len(cone)} cone cells, {len(leaves)} cone leaves, {matched} of them existing layout nets proved equal, {refused} matches by signature refused")
    for name in new_registers:
        print(f"cone_patch: new {name} beside {siblings[name]}")


if __name__ == "__main__":
    main()
