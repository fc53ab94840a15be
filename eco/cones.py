#!/usr/bin/env python3
# ====================================================================
# cones.py   changed register cones between two synthesized netlists
# ====================================================================
"""Compare the fan-in cones of every register, clock gate, macro pin and
output port of the release netlist and the patched netlist, and write
the edits that copy the changed cones into the routed database.

Both netlists are simulated on the same random values of registers,
macros and input ports, 65,536 patterns wide. An endpoint whose value
differs is changed. A net of a changed cone whose value equals that of
a release net is taken from the database, where that net still has its
name and driver; the rest is copied as new cells. Nets that are nearly
constant over the patterns are matched by structure instead, since a
rare term can look constant. A match by value between cones of
different structure must also hold over CONFIRM_ROUNDS more sets of
patterns, since a rare term inside a busy cone (a 10-bit count at one
value, say) can differ in none of the first. The equivalence check on
the edited database, not this script, proves the result.
"""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram|fakeregfile)")
SCAN_ONLY_PINS = {"SE", "SI"}
PREFIX = "eco1_"
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
SPARSE = 64
CONFIRM_ROUNDS = 32


def read_functions(paths, masters):
    """Output pin functions of the combinational masters in use."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    text = match.group(1)
                    if re.search(r"[^A-Za-z0-9_!*+() ]", text):
                        raise SystemExit(f"{cell}/{pin}: function {text!r} is not parsed")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class ConeValues:
    """A value for every net, built from its driver's inputs down to the
    leaves of its cone (ports, registers, macros), without recursion.
    The subclasses say what a leaf, an undriven net and a gate give."""

    def __init__(self, netlist, key_of):
        self.netlist = netlist
        self.key_of = key_of
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.undriven(current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                self.memo[current] = self.leaf(("PORT", pin))
                stack.pop()
                continue
            if self.netlist.is_sequential(inst):
                self.memo[current] = self.leaf(("REG", self.key_of(inst), pin))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, (d, n) in self.netlist.pins[inst].items() if d != "OUTPUT")
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"combinational loop near {current}")
                stack.extend(missing)
                continue
            self.memo[current] = self.gate(inst, pin, [(p, self.memo[n]) for p, n in inputs])
            stack.pop()
        return self.memo[net]


class Simulator(ConeValues):
    """Values of every net over WIDTH random patterns."""

    def __init__(self, netlist, key_of, functions, salt=0):
        super().__init__(netlist, key_of)
        self.functions = functions
        self.salt = salt

    def undriven(self, net):
        return 0

    def leaf(self, key):
        seed = repr(key) if self.salt == 0 else repr((self.salt, key))
        return random.Random(hashlib.sha1(seed.encode()).digest()).getrandbits(WIDTH)

    def gate(self, inst, pin, values):
        master = self.netlist.masters[inst]
        function = self.functions.get((master, pin))
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        return eval(function, {"__builtins__": {}}, dict(values)) & MASK


def sparse(value):
    ones = bin(value).count("1")
    return ones < SPARSE or ones > WIDTH - SPARSE


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_nets = {}
        self.port_dirs = {}
        inst = None
        with open(path) as handle:
            for line in handle:
                kind, rest = line[0], line[2:].split()
                if kind == "I":
                    inst = rest[0]
                    self.masters[inst] = rest[1]
                elif kind == "P":
                    pin, direction, net = rest
                    self.pins[inst][pin] = (direction, net)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise SystemExit(f"{path}: net {net} has two drivers")
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif kind == "T":
                    port, direction, net = rest
                    self.port_nets[port] = net
                    self.port_dirs[port] = direction
                    if direction == "INPUT":
                        self.driver[net] = ("", port)
                    else:
                        self.loads[net].append(("", port))
                else:
                    raise SystemExit(f"{path}: unparsed line {line!r}")

    def is_sequential(self, inst):
        return bool(SEQUENTIAL.match(self.masters[inst]))


def register_key(name):
    """A register's RTL name: Yosys appends the cell type that it
    inferred, which can change when a constant input changes."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Signatures(ConeValues):
    """A digest of every net's cone by structure: masters, pins and leaves."""

    def undriven(self, net):
        return self.digest(("UNDRIVEN", net))

    def leaf(self, key):
        return self.digest(key)

    def gate(self, inst, pin, values):
        return self.digest(tuple([self.netlist.masters[inst], pin] + values))

    @staticmethod
    def digest(value):
        return hashlib.sha1(repr(value).encode()).hexdigest()[:20]


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    for inst, pins in netlist.pins.items():
        if netlist.is_sequential(inst):
            for pin, (direction, net) in pins.items():
                if direction != "OUTPUT" and pin not in SCAN_ONLY_PINS:
                    yield (inst, pin), net
    for port, net in netlist.port_nets.items():
        if netlist.port_dirs[port] == "OUTPUT":
            yield ("", port), net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="connectivity of the release netlist")
    parser.add_argument("--patched", required=True, help="connectivity of the patched netlist")
    parser.add_argument("--database", required=True, help="connectivity of the routed database")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    args = parser.parse_args()

    release = Netlist(args.release)
    patched = Netlist(args.patched)
    database = Netlist(args.database)

    # Registers and clock gates that Yosys left without a name are paired
    # by their rank among the unnamed cells of the same master and clock
    # net, which the unchanged units emit in the same order.
    def unnamed_groups(netlist):
        groups = collections.defaultdict(list)
        for inst in netlist.masters:
            if netlist.is_sequential(inst) and re.match(r"^_\d+_$", inst):
                clock = netlist.pins[inst].get("CLK", ("", ""))[1]
                groups[(netlist.masters[inst], clock)].append(inst)
        return {k: sorted(v, key=lambda name: int(name.strip("_"))) for k, v in groups.items()}

    release_unnamed = unnamed_groups(release)
    patched_unnamed = unnamed_groups(patched)
    if {k: len(v) for k, v in release_unnamed.items()} != {k: len(v) for k, v in patched_unnamed.items()}:
        raise SystemExit("the unnamed registers and clock gates differ between the netlists")
    unnamed_pair = {}
    for group, names in patched_unnamed.items():
        unnamed_pair.update(zip(names, release_unnamed[group]))

    def patched_key(name):
        return unnamed_pair.get(name, register_key(name))

    release_registers = {register_key(i): i for i in release.masters if release.is_sequential(i)}
    database_registers = {register_key(i): i for i in database.masters if database.is_sequential(i)}
    patched_registers = {patched_key(i) for i in patched.masters if patched.is_sequential(i)}

    release_sig = Signatures(release, register_key)
    patched_sig = Signatures(patched, patched_key)

    masters = set(release.masters.values()) | set(patched.masters.values())
    functions = read_functions(args.liberty, masters)
    release_sim = Simulator(release, register_key, functions)
    patched_sim = Simulator(patched, patched_key, functions)
    release_rounds = [Simulator(release, register_key, functions, salt) for salt in range(1, CONFIRM_ROUNDS + 1)]
    patched_rounds = [Simulator(patched, patched_key, functions, salt) for salt in range(1, CONFIRM_ROUNDS + 1)]

    def confirmed(release_net, patched_net):
        """A match by value, held over the further rounds unless both
        cones have the same structure."""
        if release_sig.of(release_net) == patched_sig.of(patched_net):
            return True
        return all(old.of(release_net) == new.of(patched_net) for old, new in zip(release_rounds, patched_rounds))

    def same(release_net, patched_net):
        old = release_sim.of(release_net)
        new = patched_sim.of(patched_net)
        if sparse(old) or sparse(new):
            return release_sig.of(release_net) == patched_sig.of(patched_net)
        return old == new and confirmed(release_net, patched_net)

    # Release nets by value, and by structure for the nearly constant ones
    release_by_value = {}
    release_by_sig = {}
    for net in release.driver:
        value = release_sim.of(net)
        if sparse(value):
            release_by_sig.setdefault(release_sig.of(net), net)
        else:
            release_by_value.setdefault(value, net)

    def release_twin(patched_net):
        value = patched_sim.of(patched_net)
        if sparse(value):
            return release_by_sig.get(patched_sig.of(patched_net))
        twin = release_by_value.get(value)
        if twin is not None and not confirmed(twin, patched_net):
            return None
        return twin

    # ------------------------------------------------------------------
    # Changed endpoints
    # ------------------------------------------------------------------

    release_endpoints = {}
    for (inst, pin), net in endpoints(release):
        key = register_key(inst) if inst else ""
        release_endpoints[(key, pin)] = net

    changed = []
    new_registers = []
    for (inst, pin), net in endpoints(patched):
        key = patched_key(inst) if inst else ""
        old = release_endpoints.get((key, pin))
        if inst and key not in release_registers:
            if inst not in new_registers:
                new_registers.append(inst)
            continue
        if old is None:
            raise SystemExit(f"endpoint {inst}/{pin} has no counterpart in the release netlist")
        if not same(old, net):
            changed.append(((inst, pin), net))

    removed_registers = sorted(k for k in release_registers if k not in patched_registers)
    if removed_registers:
        raise SystemExit(f"registers removed by the patch: {removed_registers}")

    # ------------------------------------------------------------------
    # Nets of the database that carry a patched net's function
    # ------------------------------------------------------------------

    def database_net_of_release(net):
        """The release net in the database, if it is still there with
        its driver; None otherwise."""
        driver = release.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "":
            return port_source(pin)
        if release.is_sequential(inst):
            target = database_registers.get(register_key(inst))
            if target is None:
                return None
            entry = database.pins[target].get(pin)
            return entry[1] if entry else None
        if database.driver.get(net) == (inst, pin):
            return net
        return None

    def port_source(port):
        """An input port's net, or the output of the buffer or delay cell
        that is its only load, so that no new load lands on the port
        itself (a hold delay cell stands at some ports, ahead of their
        port buffer)."""
        net = database.port_nets[port]
        loads = database.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] and re.match(r"^(BUF|HB)", database.masters[loads[0][0]]):
            buffer = loads[0][0]
            for pin, (direction, out) in database.pins[buffer].items():
                if direction == "OUTPUT":
                    return out
        return net

    new_nets = []
    new_cells = []
    connections = []
    provided = {}
    reused = {}

    def provide(net):
        if net in provided:
            return provided[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in provided:
                stack.pop()
                continue
            release_net = release_twin(current)
            if release_net is not None:
                target = database_net_of_release(release_net)
                if target is not None:
                    provided[current] = target
                    reused[current] = target
                    stack.pop()
                    continue
            inst, pin = patched.driver.get(current, (None, None))
            if inst is None:
                raise SystemExit(f"patched net {current} has no driver")
            if inst == "":
                provided[current] = port_source(pin)
                stack.pop()
                continue
            if patched.is_sequential(inst):
                if inst not in new_registers:
                    raise SystemExit(f"register {inst} drives {current} but is not new and its net is not in the database")
                provided[current] = PREFIX + current
                new_nets.append(PREFIX + current)
                stack.pop()
                continue
            inputs = [(p, n) for p, (d, n) in patched.pins[inst].items() if d != "OUTPUT"]
            missing = [n for _, n in inputs if n not in provided]
            if missing:
                stack.extend(missing)
                continue
            cell = PREFIX + inst
            new_cells.append((cell, patched.masters[inst]))
            for p, n in inputs:
                connections.append((cell, p, provided[n]))
            for p, (d, n) in patched.pins[inst].items():
                if d == "OUTPUT":
                    provided[n] = PREFIX + n
                    new_nets.append(PREFIX + n)
                    connections.append((cell, p, PREFIX + n))
            stack.pop()
        return provided[net]

    # Outputs of new registers first, so that loops through them close
    for inst in new_registers:
        for pin, (direction, net) in patched.pins[inst].items():
            if direction == "OUTPUT" and net not in provided:
                provided[net] = PREFIX + net
                new_nets.append(PREFIX + net)

    reconnections = []
    for (inst, pin), net in changed:
        target = provide(net)
        if inst == "":
            raise SystemExit(f"output port {pin} changed; the flow does not edit ports")
        database_inst = database_registers[patched_key(inst)]
        reconnections.append((database_inst, pin, target))

    new_flops = []
    for inst in new_registers:
        master = patched.masters[inst]
        pins = []
        clock_net = None
        for pin, (direction, net) in patched.pins[inst].items():
            if pin == "CLK":
                clock_net = net
                continue
            pins.append((pin, provide(net) if direction != "OUTPUT" else provided[net]))
        # Registers of the release netlist on the same clock net
        peers = sorted(database_registers[register_key(i)] for i, _ in release.loads.get(clock_net, [])
                       if i and release.is_sequential(i) and register_key(i) in database_registers
                       and release.masters[i].startswith("DFF"))
        if clock_net not in release.driver or not same(clock_net, clock_net) or not peers:
            raise SystemExit(f"new register {inst}: its clock net {clock_net} is not a clock net of the release")
        new_flops.append((inst, master, pins, clock_net, peers))

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def brace(text):
        if "{" in text or "}" in text:
            raise SystemExit(f"name with a brace: {text}")
        return "{" + text + "}"

    with open(args.edits, "w") as out:
        out.write("# Generated by eco/cones.py from the release and patched netlists; do not edit\n\n")
        out.write("set eco_nets {\n")
        for net in sorted(set(new_nets)):
            out.write(f"  {brace(net)}\n")
        out.write("}\n\nset eco_cells {\n")
        for cell, master in new_cells:
            out.write(f"  {{{brace(cell)} {master}}}\n")
        out.write("}\n\nset eco_connections {\n")
        for cell, pin, net in connections:
            out.write(f"  {{{brace(cell)} {pin} {brace(net)}}}\n")
        out.write("}\n\nset eco_reconnections {\n")
        for cell, pin, net in reconnections:
            out.write(f"  {{{brace(cell)} {pin} {brace(net)}}}\n")
        out.write("}\n\nset eco_flops {\n")
        for inst, master, pins, clock_net, peers in new_flops:
            pin_list = " ".join(f"{p} {brace(n)}" for p, n in pins)
            out.write(f"  {{{brace(inst)} {master} {{{pin_list}}} {brace(clock_net)} {{{' '.join(brace(p) for p in peers)}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"changed endpoints      {len(changed)}\n")
        out.write(f"new registers          {len(new_registers)}\n")
        out.write(f"new cells              {len(new_cells)}\n")
        out.write(f"new nets               {len(set(new_nets))}\n")
        out.write(f"nets taken from the database {len(set(reused.values()))}\n\n")
        for (inst, pin), net in changed:
            out.write(f"changed  {inst}/{pin}\n")
        for inst in new_registers:
            out.write(f"new      {inst} {patched.masters[inst]}\n")
        for cell, master in new_cells:
            out.write(f"cell     {cell} {master}\n")
    sys.stdout.write(open(args.report).read().split("\n\n")[0] + "\n")


if __name__ == "__main__":
    main()
