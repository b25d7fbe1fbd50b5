import argparse
import random
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
GENERATED = re.compile(r"^_\d+_$")
FILLING = re.compile(r"__(fill|decap)_")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r")?\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = {"inputs": set(), "outputs": set(), "clocks": set(), "functions": {},
                            "sequential": False, "gate": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                if line.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].add(pin)
                if re.match(r'clock\s*:\s*"?true"?', line) and pin is not None:
                    cell["clocks"].add(pin)
                match = re.match(r'function\s*:\s*"(.*)"', line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1).replace(" ", "")
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        aliases = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                statement = statement.replace("endmodule", "").strip()
                if not statement.startswith(("input", "output")):
                    continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                body = words[1]
                bits = None
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    bits = range(min(high, low), max(high, low) + 1)
                    body = match.group(3)
                for name in re.findall(IDENTIFIER, body):
                    name = plain(name)
                    names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    (self.inputs if words[0] == "input" else self.outputs).extend(names)
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$",
                                 statement + " ")
                if not match:
                    sys.exit(f"cones: unread statement in {path}: {statement[:80]}")
                aliases.append((plain(match.group(1)), plain(match.group(2))))
                continue
            match = re.match(r"([\w$]+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement + " ", re.S)
            if not match:
                sys.exit(f"cones: unread statement in {path}: {statement[:80]}")
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.insts[name] = (cell, pins)
        self.alias = {port: net for port, net in aliases}
        for name, (cell, pins) in self.insts.items():
            info = cells.get(cell)
            for pin, net in pins.items():
                if info is None:
                    continue
                if pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in info["inputs"]:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def kind(self, name):
        cell = self.insts[name][0]
        info = self.cells.get(cell)
        if info is None or not cell.startswith(CELL_PREFIX):
            return "macro"
        if info["sequential"]:
            return "register"
        if not GENERATED.match(name):
            return "named"
        return "logic"

    def port_net(self, port):
        return self.alias.get(port, port)


def net_name(net):
    return odb_name("eco" + net if net.startswith("_") else "eco_" + net)


def base(cell):
    cell = re.sub(r"_\d+$", "", cell.replace(CELL_PREFIX, ""))
    return re.sub(r"^s(e?df)", r"\1", cell)


class Signatures:
    """Structural signature of each net: named cells, registers, macros and ports by name, other
    logic by its cell type and the signatures of its inputs, with buffers and inverter pairs
    taken out."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}
        self.inverse = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.intern(("open", current))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "" or self.netlist.kind(inst) != "logic":
                self.memo[current] = self.intern(("name", inst, pin))
                stack.pop()
                continue
            cell, pins = self.netlist.insts[inst]
            inputs = sorted(p for p in pins if p in self.netlist.cells[cell]["inputs"])
            waiting = [pins[p] for p in inputs if pins[p] not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.netlist.cells[cell]["functions"].get(pin, "").strip("()")
            if len(inputs) == 1 and function == inputs[0]:
                self.memo[current] = self.memo[pins[inputs[0]]]
            elif len(inputs) == 1 and function == "!" + inputs[0]:
                inner = self.memo[pins[inputs[0]]]
                if inner in self.inverse:
                    self.memo[current] = self.inverse[inner]
                else:
                    self.memo[current] = self.intern(("not", inner))
                    self.inverse[self.memo[current]] = inner
            else:
                self.memo[current] = self.intern((base(cell), pin) + tuple((p, self.memo[pins[p]]) for p in inputs))
            stack.pop()
        return self.memo[net]

    def points(self):
        found = {}
        for name, (cell, pins) in self.netlist.insts.items():
            if self.netlist.kind(name) == "logic":
                continue
            for pin in self.netlist.cells.get(cell, {}).get("inputs", ()):
                net = pins.get(pin)
                found[(name, pin)] = self.of(net) if net else self.intern(("floating",))
        for port in self.netlist.outputs:
            found[("", port)] = self.of(self.netlist.port_net(port))
        return found


class Simulation:
    """Values of every net over random patterns, with registers, macros, named cells and ports
    as free inputs seeded by their names, so that the same input holds the same patterns in
    both netlists. A net also records whether it reads an input that the other netlist lacks."""

    WIDTH = 8192

    def __init__(self, netlist, others):
        self.netlist = netlist
        self.others = others
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            info = self.netlist.cells[cell]
            text = info["functions"].get(pin)
            if text is None:
                sys.exit(f"cones: {cell}/{pin} has no function")
            if text in ("0", "1"):
                expression = "0" if text == "0" else "MASK"
            else:
                expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
            arguments = sorted(info["inputs"])
            self.compiled[key] = (arguments, eval(f"lambda MASK, {', '.join(arguments) or '_unused=0'}: "
                                                  f"({expression}) & MASK"))
        return self.compiled[key]

    def free(self, name):
        return random.Random(name).getrandbits(self.WIDTH), name not in self.others

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.free("open " + current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "" or self.netlist.kind(inst) != "logic":
                self.memo[current] = self.free(f"{inst}/{pin}")
                stack.pop()
                continue
            cell, pins = self.netlist.insts[inst]
            arguments, evaluate = self.function(cell, pin)
            waiting = [pins[a] for a in arguments if a in pins and pins[a] not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = [self.memo[pins[a]] if a in pins else self.free(f"open {inst}/{a}") for a in arguments]
            self.memo[current] = (evaluate(self.mask, *(v for v, _ in values)),
                                  any(t for _, t in values))
            stack.pop()
        return self.memo[net]

    def points(self):
        found = {}
        for name, (cell, pins) in self.netlist.insts.items():
            if self.netlist.kind(name) == "logic":
                continue
            for pin in self.netlist.cells.get(cell, {}).get("inputs", ()):
                net = pins.get(pin)
                found[(name, pin)] = self.of(net) if net else (0, False)
        for port in self.netlist.outputs:
            found[("", port)] = self.of(self.netlist.port_net(port))
        return found


def free_inputs(netlist):
    names = {"/" + port for port in netlist.inputs}
    for name, (cell, pins) in netlist.insts.items():
        if netlist.kind(name) != "logic":
            names.update(f"{name}/{pin}" for pin in netlist.cells.get(cell, {}).get("outputs", ()))
    return names


def registers(args):
    cells = read_liberty(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    old_names = {name for name in old.insts if old.kind(name) == "register"}
    new_names = {name for name in new.insts if new.kind(name) == "register"}
    kept = old_names & new_names
    for name in sorted(old_names - new_names):
        print(f"gone {name}")
    for name in sorted(new_names - old_names):
        print(f"new {name}")
    # A change renames a few registers at most; many missing names mean that synthesis no
    # longer keeps the source's register names, and the patch could not pair them.
    verdict = "pass" if len(kept) >= 0.98 * len(old_names) else "FAIL"
    print(f"registers: {len(kept)} of {len(old_names)} release registers keep their names, "
          f"{len(new_names - old_names)} new, {len(old_names - new_names)} gone: {verdict}")
    return 0 if verdict == "pass" else 1


def reference(net, new, created):
    driver = new.driver.get(net)
    if driver is None:
        sys.exit(f"cones: net {net} of the new netlist has no driver")
    inst, pin = driver
    if inst == "":
        return f"port {{{pin}}}"
    if inst in created:
        return f"net {{{net_name(net)}}}"
    return f"pin {{{odb_name(inst)}}} {pin}"


def plan(args):
    cells = read_liberty(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    # Changed points: a point is kept when its cone is the same structure in both netlists, or
    # when both cones give the same values on random patterns of their registers, ports, macros
    # and named cells and neither reads an input that the other netlist lacks. Synthesis
    # restructures logic far from the change, so structure alone would take in most of the
    # design. What the patterns miss, the equivalence check of the routed netlist finds.
    table = {}
    old_shapes = Signatures(old, table).points()
    new_shapes = Signatures(new, table).points()
    old_values = Simulation(old, free_inputs(new)).points()
    new_values = Simulation(new, free_inputs(old)).points()
    changed = []
    for key, shape in new_shapes.items():
        if old_shapes.get(key) == shape:
            continue
        value, foreign = new_values[key]
        if key not in old_values or foreign or old_values[key][1] or old_values[key][0] != value:
            changed.append(key)
    changed.sort()
    old_points, new_points = old_shapes, new_shapes

    # named cells: gone, or of another function, leave the layout; new ones enter it
    removed = []
    for name in old.insts:
        if old.kind(name) == "logic" or name not in layout.insts:
            continue
        if name not in new.insts or base(new.insts[name][0]) != base(layout.insts[name][0]):
            removed.append(name)
    created = {}
    for name in new.insts:
        if new.kind(name) != "logic" and (name not in layout.insts or name in removed):
            created[name] = new.insts[name][0]

    # fan-in cones of the changed points, up to ports, registers, macros and named cells
    pending = []
    for inst, pin in changed:
        if inst == "":
            pending.append(new.port_net(pin))
        elif inst in new.insts and pin in new.insts[inst][1]:
            pending.append(new.insts[inst][1][pin])
    for name in created:
        cell, pins = new.insts[name]
        pending.extend(net for pin, net in pins.items() if pin in cells[cell]["inputs"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "" or new.kind(driver[0]) != "logic":
            continue
        inst = driver[0]
        if inst not in created:
            created[inst] = new.insts[inst][0]
            cell, pins = new.insts[inst]
            pending.extend(net for pin, net in pins.items() if pin in cells[cell]["inputs"])

    def new_name(inst):
        return odb_name("eco" + inst if GENERATED.match(inst) else inst)

    # registers that share a clock net in the new netlist and stand in the layout
    clock_peers = {}
    lines = []
    for name in sorted(removed):
        lines.append(f"eco_remove {{{odb_name(name)}}}")
    for name in sorted(created):
        lines.append(f"eco_create {{{new_name(name)}}} {created[name]}")
    peer_sets = {}
    for name in sorted(created):
        cell, pins = new.insts[name]
        for pin, net in sorted(pins.items()):
            if pin in cells[cell]["outputs"]:
                lines.append(f"eco_drive {{{new_name(name)}}} {pin} {{{net_name(net)}}}")
            elif pin in cells[cell]["clocks"] and new.kind(name) == "register":
                if net not in peer_sets:
                    peer_sets[net] = len(peer_sets)
                    peers = [(inst, p) for inst, p in new.loads[net] if inst in layout.insts and
                             inst not in created and new.kind(inst) == "register" and
                             not cells[new.insts[inst][0]]["gate"]]
                    lines.append(f"eco_peers {peer_sets[net]} {{" + " ".join(
                        f"{{{odb_name(inst)}}} {p}" for inst, p in peers) + "}")
                lines.append(f"eco_clock {{{new_name(name)}}} {pin} {peer_sets[net]} "
                             f"{reference(net, new, created)}")
            elif pin in cells[cell]["inputs"]:
                lines.append(f"eco_connect {{{new_name(name)}}} {pin} {reference(net, new, created)}")
    named = [name for name in layout.insts if name in new.insts and new.kind(name) == "named"]
    lines.append("eco_named {" + " ".join(f"{{{odb_name(name)}}}" for name in sorted(named)) + "}")
    rewired = 0
    for inst, pin in changed:
        if inst in created:
            continue
        if inst == "":
            lines.append(f"eco_port {{{pin}}} {reference(new.port_net(pin), new, created)}")
        else:
            net = new.insts[inst][1].get(pin)
            if net is None:
                lines.append(f"eco_disconnect {{{odb_name(inst)}}} {pin}")
            else:
                lines.append(f"eco_connect {{{odb_name(inst)}}} {pin} {reference(net, new, created)}")
        rewired += 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for inst, pin in changed:
        print(f"changed {inst or 'port'}/{pin}")
    kinds = defaultdict(int)
    for name in created:
        kinds[new.kind(name)] += 1
    print(f"plan: {len(old_points)} compare points in the release, {len(new_points)} in the new netlist, "
          f"{len(changed)} changed")
    print(f"plan: {len(removed)} named cells or registers leave, {len(created)} cells enter "
          f"({kinds['register']} registers, {kinds['named']} named cells, {kinds['logic']} gates), "
          f"{rewired} pins of kept cells rewired")
    return 0


def components(path):
    found = {}
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                place = (words[index + 2], words[index + 3], words[index + 5])
        found[plain(words[1].replace("\\", ""))] = (words[2], place)
    return found


def changes(args):
    """Cells of the final layout against the start, by name. Fill and decap that take the
    name of an old filler count as a removal and an addition."""
    start = components(args.start)
    final = components(args.final)
    counts = defaultdict(int)
    with open(args.out, "w") as out:
        for name in sorted(set(start) | set(final)):
            if name not in final:
                kind = "removed"
            elif name not in start:
                kind = "added"
            elif start[name] != final[name] and FILLING.search(start[name][0] + final[name][0]):
                out.write(f"{name} removed\n")
                counts["removed"] += 1
                kind = "added"
            elif start[name][0] != final[name][0]:
                kind = "removed" if base(start[name][0]) != base(final[name][0]) else "resized"
                if kind == "removed":
                    out.write(f"{name} removed\n")
                    counts["removed"] += 1
                    kind = "added"
            elif start[name][1] != final[name][1]:
                kind = "moved"
            else:
                continue
            out.write(f"{name} {kind}\n")
            counts[kind] += 1
    print("changes: " + ", ".join(f"{counts[kind]} {kind}" for kind in ("added", "removed", "resized", "moved")))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["registers", "plan", "changes"])
    parser.add_argument("--old")
    parser.add_argument("--new")
    parser.add_argument("--layout")
    parser.add_argument("--lib", action="append")
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("--out")
    args = parser.parse_args()
    actions = {"registers": registers, "plan": plan, "changes": changes}
    sys.exit(actions[args.action](args))


if __name__ == "__main__":
    main()
