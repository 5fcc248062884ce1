#!/usr/bin/env python3
"""Functional ECO: carries the changed registers' fan-in cones of a resynthesized netlist into a routed design.

Registers keep their names between two syntheses, but gates and nets do not, and the logic optimizer
restructures far from the change. Nets are therefore compared by function: every register output, port
and macro output gets the same random vector in both netlists, each gate is evaluated from its Liberty
function, and a sink (a register, clock gate or macro input, or an output port) whose net changes value
has changed. Its new cone is copied whole from the new netlist, down to the registers and ports, which
the routed netlist has under the same names (or behind buffers and inverters of its own).
"""
import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 65536
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
REGISTER = re.compile(r"^(DFF|SDF)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_key(name):
    """A register's name without the synthesis suffix ($_DFFE_PP_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def read_liberty(paths):
    """Output pins and their functions, as Python expressions over the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions.setdefault(cell.group(1), outputs)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return lambda v: value
    code = compile(f"({expression}) & mask", "<liberty>", "eval")
    return lambda v: eval(code, {"mask": MASK}, {"v": v})


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.macro_pins = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.output_ports = set()
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module ")) + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = [f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if match.group(1) == "input" else self.output_ports).update(plain(name) for name in names)
        for statement in body.split(";"):
            found = STATEMENT.match(statement)
            if not found or found.group(1) in ("wire", "input", "output", "assign", "module", "endmodule"):
                continue
            current = plain(found.group(2))
            self.cells[current] = found.group(1)
            self.pins[current] = {}
            for pin in PIN.finditer(found.group(3)):
                expression = pin.group(2).strip()
                if expression.startswith("{"):
                    bits = [plain(bit) for bit in expression.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[current][f"{pin.group(1)}[{index}]"] = bit
                elif expression:
                    self.pins[current][pin.group(1)] = plain(expression)
        for name, master in self.cells.items():
            outputs = self.output_pins(master)
            for pin, net in self.pins[name].items():
                if pin in outputs:
                    if net in self.driver:
                        raise ValueError(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_key(name): name for name, master in self.cells.items() if REGISTER.match(master)}
        self.value = {}

    def output_pins(self, master):
        if master.startswith(("fakeram", "fakeregfile")):
            return {pin for pin in self.macro_pins.setdefault(master, self.pins_of_master(master))
                    if pin.startswith(("rd_out", "rdata_out"))}
        if master not in self.library:
            raise ValueError(f"no Liberty for {master}")
        return set(self.library[master])

    def pins_of_master(self, master):
        for name, cell in self.cells.items():
            if cell == master:
                return self.pins[name]
        return {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def leaf_key(self, net):
        """The name under which a net that no gate drives gets its random value."""
        constant = CONSTANT.match(net)
        if constant:
            return f"constant {constant.group(1)}"
        source = self.driver.get(net)
        if source is None:
            return f"port {net}"
        cell, pin = source
        if self.sequential(cell):
            leaf = register_key(cell) if REGISTER.match(self.cells[cell]) else cell
            return f"leaf {leaf} {pin}"
        return None

    def evaluate(self, leaf_value, functions):
        for start in list(self.driver) + list(self.inputs):
            if start in self.value:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in self.value:
                    stack.pop()
                    continue
                key = self.leaf_key(net)
                if key is not None:
                    self.value[net] = leaf_value(key)
                    stack.pop()
                    continue
                cell, pin = self.driver[net]
                inputs = {p: n for p, n in self.pins[cell].items() if self.driver.get(n) != (cell, p)}
                pending = [n for n in inputs.values() if n not in self.value]
                if pending:
                    stack.extend(pending)
                    continue
                values = {p: self.value[n] for p, n in inputs.items()}
                self.value[net] = functions[(self.cells[cell], pin)](values)
                stack.pop()

    def support(self, net, limit):
        """Leaf keys of a net's cone, or None when there are more than limit."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                leaves.add(key)
                if len(leaves) > limit:
                    return None
                continue
            cell, pin = self.driver[current]
            stack.extend(n for p, n in self.pins[cell].items() if self.driver.get(n) != (cell, p))
        return leaves

    def local_value(self, net, leaf_value, functions):
        """A net's value from the given leaf values, evaluating its cone alone."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                values[current] = leaf_value(key)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            inputs = {p: n for p, n in self.pins[cell].items() if self.driver.get(n) != (cell, p)}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            values[current] = functions[(self.cells[cell], pin)]({p: values[n] for p, n in inputs.items()})
            stack.pop()
        return values[net]

    def sinks(self):
        """Every input pin of a register, latch, clock gate or macro, and every output port, with its net."""
        found = {}
        for name, master in self.cells.items():
            if not self.sequential(name):
                continue
            key = register_key(name) if REGISTER.match(master) else name
            outputs = self.output_pins(master)
            for pin, net in self.pins[name].items():
                if pin not in outputs:
                    found[(key, pin)] = net
        for port in self.output_ports:
            found[("port", port)] = port
        return found


def placements(path):
    """Each placed component's location in a DEF."""
    found = {}
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        found[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return found


CLOCK_PINS = {"CLK", "clk"}


def pattern(index):
    """Leaf index's column of the truth table over 16 leaves: bit j of the vector is bit index of j."""
    block = (1 << (1 << index)) - 1
    period = 1 << (index + 1)
    unit = block << (1 << index)
    value = 0
    for start in range(0, WIDTH, period):
        value |= unit << start
    return value
SCAN_PINS = {"SI", "SE"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--registers", required=True, help="registers whose next state the change alters, one a line")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--leaf-by-place", action="store_true",
                        help="let the stage give each added register the nearest of its clock's leaf nets")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    functions = {}
    for master, outputs in library.items():
        for pin, text in outputs.items():
            if text is not None:
                functions[(master, pin)] = compile_function(text)
    seeds = {}

    # Scan is off in the functional mode, which is what the new netlist describes
    def leaf_value(key):
        if key.startswith("constant") or key == "port scan_en":
            return MASK if key.endswith("1") else 0
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(WIDTH)
        return seeds[key]

    # Values are taken on the routed netlist itself: the repairs that made it moved inversions and
    # split nets, so a gate there need not compute what the gate of the same name computes in synthesis
    new = Netlist(args.new, library)
    routed = Netlist(args.routed, library)
    new.evaluate(leaf_value, functions)
    routed.evaluate(leaf_value, functions)
    places = placements(args.layout)

    # Scan links and the scan outputs, which layout adds, are not part of the function
    def functional(sinks):
        return {key: net for key, net in sinks.items()
                if key[1] not in CLOCK_PINS | SCAN_PINS and not (key[0] == "port" and key[1].startswith("scan_out"))}

    new_sinks = new.sinks()
    routed_sinks = functional(routed.sinks())
    routed_register = {register_key(name): name for name, master in routed.cells.items() if REGISTER.match(master)}
    missing = sorted(key for key in routed_sinks if key not in new_sinks and key[0] in new.registers)
    if missing:
        sys.exit(f"FAIL the new netlist lacks {len(missing)} sinks of the routed one, first {missing[:5]}")

    # Changed sinks: the listed registers' inputs, and every sink whose value differs, which the list must hold.
    # Random values can miss a change behind a rare condition (an address decode, say), hence the list.
    listed = {line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()} - {""}
    unknown = sorted(name for name in listed if name not in new.registers)
    if unknown:
        sys.exit(f"FAIL listed registers not in the new netlist: {unknown}")
    differing = sorted(key for key, net in functional(new_sinks).items()
                       if key not in routed_sinks or new.value[net] != routed.value[routed_sinks[key]])
    unlisted = [key for key in differing if key[0] not in listed]
    if unlisted:
        sys.exit(f"FAIL sinks change that the list leaves out: {unlisted[:10]}")
    added_registers = sorted(name for name in listed if name not in routed_register)
    changed = sorted(set(differing) | {key for key in new_sinks if key[0] in listed and key[1] not in CLOCK_PINS})

    # Routed nets by value. Equal values on random vectors prove nothing about wider logic (a comparator
    # that differs from another at one count in 65,536 looks the same), so a candidate is taken only where
    # both cones rest on the same 16 leaves or fewer and agree on all 65,536 of their combinations.
    # Every other gate of a changed cone is copied.
    by_value = defaultdict(list)
    for net, value in routed.value.items():
        source = routed.driver.get(net)
        if source is not None and routed.sequential(source[0]) and not REGISTER.match(routed.cells[source[0]]):
            continue
        by_value[value].append(net)

    def same_function(new_net, routed_net):
        leaves = new.support(new_net, 16)
        if leaves is None or leaves != routed.support(routed_net, 16):
            return False
        order = sorted(leaves)

        def leaf(key):
            if key.startswith("constant") or key == "port scan_en":
                return MASK if key.endswith("1") else 0
            return pattern(order.index(key))

        return new.local_value(new_net, leaf, functions) == routed.local_value(routed_net, leaf, functions)

    def location(net):
        source = routed.driver.get(net)
        if source is not None:
            return places.get(source[0])
        loads = routed.loads.get(net, [])
        return places.get(loads[0][0]) if loads else None

    # The sink that a cone is being built for: equal nets are taken from its nearest copy
    near = [None]

    def nearest(nets):
        """Candidates, nearest to the sink first; a port's own net comes last, behind its input buffers."""
        def distance(net):
            place = location(net)
            if near[0] is None or place is None:
                return 1e18
            return abs(place[0] - near[0][0]) + abs(place[1] - near[0][1])
        return sorted(nets, key=lambda net: (net in routed.inputs, distance(net), net))

    edits = []
    created_cells = []
    created_nets = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    # Added registers first, so their outputs exist when cones refer to them
    register_net = {}
    for key in added_registers:
        cell = new.registers[key]
        master = new.cells[cell]
        scan_master = re.sub(r"^DFFHQN", "SDFH", re.sub(r"^DFFLQN", "SDFL", master))
        created_cells.append((cell, scan_master, "register"))
        for pin, net in new.pins[cell].items():
            if (cell, pin) == new.driver.get(net):
                register_net[(cell, pin)] = created_nets.setdefault(net, new_name("_net"))

    def resolve(net):
        """A routed net that carries the new netlist's net, creating the cells that are missing."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in created_nets and (current, "done") in created_nets:
                stack.pop()
                continue
            source = new.driver.get(current)
            if source is not None and source in register_net:
                created_nets[(current, "done")] = True
                stack.pop()
                continue
            value = new.value[current]
            found = None
            if current not in created_nets:
                for candidate in nearest(by_value.get(value, [])):
                    if same_function(current, candidate):
                        found = candidate
                        break
            if found is not None:
                created_nets[current] = found
                created_nets[(current, "done")] = "routed"
                stack.pop()
                continue
            if source is None or new.sequential(source[0]):
                sys.exit(f"FAIL no routed net carries {current} ({new.leaf_key(current)})")
            cell, pin = source
            inputs = {p: n for p, n in new.pins[cell].items() if new.driver.get(n) != (cell, p)}
            pending = [n for n in inputs.values() if (n, "done") not in created_nets]
            if pending:
                stack.extend(pending)
                continue
            instance = new_name("_cell")
            created_cells.append((instance, new.cells[cell], "gate"))
            for p, n in new.pins[cell].items():
                if new.driver.get(n) == (cell, p):
                    created_nets.setdefault(n, new_name("_net"))
                    created_nets[(n, "done")] = True
            for p, n in new.pins[cell].items():
                edits.append(("connect", instance, p, created_nets[n]))
            stack.pop()
        return created_nets[net]

    # An added register takes the clock leaf of the register nearest to it in the hierarchy with the same
    # clock, and joins that register's scan chain right after it. The added registers of one clock are spread
    # over its leaf nets, at most six to a leaf where the leaves allow it: 32 timing copies on one leaf had taken
    # its clock slew at TT to 65 ps against 60 on the fast grade, while eco1's five holds to a leaf were met.
    siblings = {}
    leaf_options = {}
    leaf_added = defaultdict(int)
    by_clock = defaultdict(list)
    for key in added_registers:
        by_clock[new.pins[new.registers[key]].get("CLK")].append(key)
    for clock, keys in sorted(by_clock.items(), key=lambda item: str(item[0])):
        candidates = [other for other in sorted(new.registers) if other not in added_registers and other in routed_register
                      and new.pins[new.registers[other]].get("CLK") == clock]
        if not candidates:
            sys.exit(f"FAIL no routed register shares the clock of {new.registers[keys[0]]}")
        leaves = {routed.pins[routed_register[other]].get("CLK") for other in candidates}
        cap = max(6, -(-len(keys) // len(leaves)) + 1)
        for key in keys:
            ranked = sorted(candidates, key=lambda other: (-len(os.path.commonprefix([other, key])), other))
            choice = next((other for other in ranked if leaf_added[routed.pins[routed_register[other]].get("CLK")] < cap),
                          ranked[0])
            leaf_added[routed.pins[routed_register[choice]].get("CLK")] += 1
            siblings[key] = choice
            leaf_options[key] = (cap, sorted(leaves))

    def sibling(key):
        return siblings[key]

    # Changed registers take the new netlist's names, whose suffix tells the new register kind
    renames = []
    for key in sorted(set(owner for owner, _ in changed) - set(added_registers) - {"port"}):
        routed_cell = routed_register.get(key)
        if key in new.registers and routed_cell is not None and routed_cell != new.registers[key]:
            renames.append((routed_cell, new.registers[key]))

    sink_edits = []
    for key in added_registers:
        sink_edits.append(("clock", new.registers[key], "CLK", routed_register[sibling(key)]))
    for key in changed:
        owner, pin = key
        net = new_sinks[key]
        if owner in added_registers and pin == "CLK":
            continue
        anchor = routed_register.get(sibling(owner) if owner in added_registers else owner, owner)
        near[0] = places.get(anchor)
        target = resolve(net)
        if owner == "port":
            sys.exit(f"FAIL output port {pin} changed; the stage does not rewire ports")
        if owner in added_registers:
            sink_edits.append(("connect", new.registers[owner], pin, target))
            continue
        routed_cell = routed_register.get(owner, owner if owner in routed.cells else None)
        if routed_cell is None:
            sys.exit(f"FAIL the routed netlist has no {owner}")
        sink_edits.append(("reconnect", routed_cell, pin, target))
    for key in added_registers:
        cell = new.registers[key]
        for pin, net in new.pins[cell].items():
            if (cell, pin) in register_net:
                sink_edits.append(("connect", cell, pin, register_net[(cell, pin)]))

    # Registers of the routed layout that the new netlist lacks, which synthesis found without loads (with
    # eco2's budget, FLOOR equals ZERO_COST and u_vote.left_zero and own_zero no longer matter). The stage removes
    # them and closes their scan links; the gates of their cones go with them below.
    dropped = sorted(routed_register[key] for key in routed_register if key not in new.registers)

    # Gates of the routed netlist left without loads
    loads = {net: len(pins) for net, pins in routed.loads.items()}
    for cell in dropped:
        for pin, net in routed.pins[cell].items():
            if routed.driver.get(net) != (cell, pin) and pin not in CLOCK_PINS | SCAN_PINS:
                loads[net] -= 1
    for kind, cell, pin, target in sink_edits:
        if kind == "clock":
            continue
        if kind == "reconnect":
            old = routed.pins[cell].get(pin)
            if old is not None:
                loads[old] -= 1
    for kind, cell, pin, target in edits + sink_edits:
        if kind != "clock":
            loads[target] = loads.get(target, 0) + 1
    dead = []
    queue = [net for net, count in loads.items() if count == 0]
    while queue:
        net = queue.pop()
        if net in routed.output_ports or net not in routed.driver:
            continue
        cell, pin = routed.driver[net]
        if routed.sequential(cell) or cell in dead:
            continue
        outputs = [n for p, n in routed.pins[cell].items() if routed.driver.get(n) == (cell, p)]
        if any(loads.get(n, 0) > 0 or n in routed.output_ports for n in outputs):
            continue
        dead.append(cell)
        for p, n in routed.pins[cell].items():
            if routed.driver.get(n) != (cell, p):
                loads[n] -= 1
                if loads[n] == 0:
                    queue.append(n)

    # A dropped register's outputs may keep only scan links, which the stage joins to its scan input
    for cell in dropped:
        for pin, net in routed.pins[cell].items():
            if routed.driver.get(net) == (cell, pin):
                kept = [(other, other_pin) for other, other_pin in routed.loads.get(net, [])
                        if other not in dead and other not in dropped and other_pin != "SI"]
                reconnected = {(c, p) for kind, c, p, target in sink_edits if kind == "reconnect"}
                kept = [load for load in kept if load not in reconnected]
                if kept or net in routed.output_ports:
                    sys.exit(f"FAIL the dropped register {cell} still drives {kept[:5]}")

    new_nets = sorted({name for key, name in created_nets.items() if isinstance(key, str) and name.startswith(args.prefix)})
    # Names as the database keeps them, with the brackets of the synthesized names escaped
    def stored(name):
        return name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")

    created_cells = [(stored(instance), master, kind) for instance, master, kind in created_cells]
    edits = [(kind, stored(cell), pin, target) for kind, cell, pin, target in edits]
    sink_edits = [(kind, stored(cell), pin, stored(target) if kind == "clock" else target)
                  for kind, cell, pin, target in sink_edits]
    renames = [(stored(old), stored(name)) for old, name in renames]
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/cones.py: database edits of the functional ECO\n")
        for net in new_nets:
            out.write(f"eco_net {{{net}}}\n")
        for instance, master, kind in created_cells:
            out.write(f"eco_cell {{{instance}}} {master} {kind}\n")
        for kind, cell, pin, target in edits + sink_edits:
            out.write(f"eco_{kind} {{{cell}}} {pin} {{{target}}}\n")
        for cell in dead:
            out.write(f"eco_remove {{{cell}}}\n")
        for cell in dropped:
            out.write(f"eco_remove_register {{{stored(cell)}}}\n")
        for old, name in renames:
            out.write(f"eco_rename {{{old}}} {{{name}}}\n")
        if args.leaf_by_place:
            for key in added_registers:
                cap, leaves = leaf_options[key]
                out.write(f"eco_leaves {{{stored(new.registers[key])}}} {cap} {{{' '.join(stored(n) for n in leaves)}}}\n")
    with open(args.report, "w") as out:
        out.write(f"changed sinks {len(changed)}\n")
        for key in changed:
            out.write(f"  sink {key[0]} {key[1]}\n")
        out.write(f"added registers {len(added_registers)}\n")
        for key in added_registers:
            out.write(f"  register {new.registers[key]}\n")
        gates = [c for c in created_cells if c[2] == "gate"]
        out.write(f"added gates {len(gates)}\n")
        for instance, master, kind in gates:
            out.write(f"  gate {instance} {master}\n")
        out.write(f"removed cells {len(dead) + len(dropped)}\n")
        for cell in dead + dropped:
            out.write(f"  removed {cell} {routed.cells[cell]}\n")
        out.write(f"added nets {len(new_nets)}\n")
        out.write(f"renamed registers {len(renames)}\n")
        for old, name in renames:
            out.write(f"  renamed {old} {name}\n")
    print(open(args.report).read().split("\n  ")[0])


if __name__ == "__main__":
    main()
