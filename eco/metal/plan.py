import argparse
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from cones import Netlist, Signatures, Simulation, free_inputs, odb_name, read_liberty  # noqa: E402

ADDRESS = "ahb_haddr"


class Layout(Netlist):
    """A routed netlist, in which every combinational cell is logic whatever its name: repair
    and hold buffers carry names of their own."""

    def kind(self, name):
        kind = super().kind(name)
        return "logic" if kind == "named" else kind


def biased(name, width):
    """Free input patterns. The address bits are all zero in half the patterns, so that the
    decodes of low addresses are met often."""
    value = random.Random(name).getrandbits(width)
    if name.startswith(f"/{ADDRESS}["):
        value &= random.Random("address").getrandbits(width)
    return value


class Values(Simulation):
    WIDTH = 32768

    def free(self, name):
        return biased(name, self.WIDTH), name not in self.others

    def cone(self, net, forced):
        """Value of a net with some nets forced, recomputed over its fan-in only."""
        saved = self.memo
        self.memo = dict(forced)
        try:
            for key, value in saved.items():
                if key not in self.dependent:
                    self.memo[key] = value
            return self.of(net)[0]
        finally:
            self.memo = saved


def fan_in(netlist, net):
    """Nets of the combinational fan-in of a net."""
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "" or netlist.kind(driver[0]) != "logic":
            continue
        cell, pins = netlist.insts[driver[0]]
        pending.extend(pins[p] for p in netlist.cells[cell]["inputs"] if p in pins)
    return seen


def endpoints(netlist, net):
    """Compare points that a net reaches through logic."""
    found = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if netlist.kind(inst) != "logic":
                found.add((inst, pin))
                continue
            cell, pins = netlist.insts[inst]
            pending.extend(pins[p] for p in netlist.cells[cell]["outputs"] if p in pins)
    for port in netlist.outputs:
        if netlist.port_net(port) in seen:
            found.add(("", port))
    return found


def drive(netlist, net):
    """Drive strength of a net's driver, from the kit's cell name (or2_0 is 0, inv_2 is 2)."""
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "":
        return 0
    match = re.search(r"_(\d+)$", netlist.insts[driver[0]][0])
    return int(match.group(1)) if match else 0


def levels(netlist, nets):
    """Logic levels from the free inputs to each net."""
    depth = {}

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "" or netlist.kind(driver[0]) != "logic":
                depth[current] = 0
                stack.pop()
                continue
            cell, pins = netlist.insts[driver[0]]
            inputs = [pins[p] for p in netlist.cells[cell]["inputs"] if p in pins]
            waiting = [n for n in inputs if n not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[current] = 1 + max((depth[n] for n in inputs), default=0)
            stack.pop()
        return depth[net]

    return {net: of(net) for net in nets}


def wire(net):
    return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def verilog_cone(netlist, net, inputs, replace=None):
    """The combinational cone of a net, as wire statements over an input bus of cut points
    (registers, ports, macros), whose names are kept in INPUTS. REPLACE maps a net to the
    wire that its loads read instead."""
    replace = replace or {}
    lines = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            key = "open " + current
        elif driver[0] == "":
            key = "/" + driver[1]
        elif netlist.kind(driver[0]) != "logic":
            key = f"{driver[0]}/{driver[1]}"
        else:
            key = None
        if key is not None:
            if key not in inputs:
                inputs.append(key)
            lines.append(f"  wire {wire(current)} = in[{inputs.index(key)}];")
            continue
        cell, pins = netlist.insts[driver[0]]
        expression = netlist.cells[cell]["functions"][driver[1]]
        for pin in sorted(netlist.cells[cell]["inputs"], key=len, reverse=True):
            source = pins.get(pin)
            text = "1'b0" if source is None else replace.get(source, wire(source))
            expression = re.sub(rf"\b{re.escape(pin)}\b", text, expression)
            if source is not None:
                pending.append(source)
        expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
        expression = {"1": "1'b1", "0": "1'b0"}.get(expression, expression)
        lines.append(f"  wire {wire(current)} = {expression};")
    return lines


def prove(layout, new, point_inst, point_pin, net, source, active_low, constant):
    """A SAT proof, by Yosys, that the layout's point with the mux in place equals the new
    synthesis's point for every value of the cut points."""
    inputs = []
    layout_lines = verilog_cone(layout, layout.insts[point_inst][1][point_pin], inputs, {net: "patched"})
    select = f"~{wire(source)}" if active_low else wire(source)
    layout_lines += verilog_cone(layout, source, inputs) + verilog_cone(layout, net, inputs)
    layout_lines.append(f"  wire patched = {select} ? 1'b{constant} : {wire(net)};")
    new_lines = verilog_cone(new, new.insts[point_inst][1][point_pin], inputs)
    width = len(inputs)
    text = ""
    for name, lines, point in (("cone_layout", layout_lines, layout.insts[point_inst][1][point_pin]),
                               ("cone_new", new_lines, new.insts[point_inst][1][point_pin])):
        unique = list(dict.fromkeys(lines))
        text += (f"module {name}(input [{width - 1}:0] in, output out);\n" + "\n".join(unique) +
                 f"\n  assign out = {wire(point)};\nendmodule\n")
    with tempfile.TemporaryDirectory() as folder:
        path = f"{folder}/cones.v"
        with open(path, "w") as out:
            out.write(text)
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; miter -equiv -flatten -make_outputs "
                                 "cone_layout cone_new miter; hierarchy -top miter; sat -verify -prove trigger 0 miter"],
                                capture_output=True, text=True)
    if result.returncode == 0:
        return True
    if "proof did fail" in result.stdout + result.stderr:
        return False
    sys.exit(f"plan: the proof could not run: {(result.stdout + result.stderr).strip()[-300:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched source")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--decode-bits", required=True,
                        help="register bits whose cones hold the address decode, as NAME:BIT,BIT")
    parser.add_argument("--answer", required=True,
                        help="register of the link answer that the point chooses against the local data")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Layout(args.layout, cells)

    # changed compare points between the two syntheses, as the release 1.1 patch finds them
    table = {}
    old_shapes = Signatures(old, table).points()
    new_shapes = Signatures(new, table).points()
    old_values = Values(old, free_inputs(new)).points()
    new_simulation = Values(new, free_inputs(old))
    new_values = new_simulation.points()
    changed = []
    for key, shape in new_shapes.items():
        if old_shapes.get(key) == shape:
            continue
        value, foreign = new_values[key]
        if key not in old_values or foreign or old_values[key][1] or old_values[key][0] != value:
            changed.append(key)
    for inst, pin in changed:
        print(f"changed {inst or 'port'}/{pin}")
    if len(changed) != 1 or changed[0][0] == "":
        sys.exit(f"plan: {len(changed)} changed points; a metal change is planned for one register input")
    point_inst, point_pin = changed[0]
    if point_inst not in layout.insts:
        sys.exit(f"plan: {point_inst} is not in the layout")

    # the point in the layout, and the patterns on which the new synthesis differs from it
    simulation = Values(layout, free_inputs(new))
    point_net = layout.insts[point_inst][1][point_pin]
    target = new_values[changed[0]][0]
    before = simulation.of(point_net)[0]
    difference = target ^ before
    hits = bin(difference).count("1")
    if hits == 0:
        sys.exit("plan: the layout already gives the new function on every pattern")
    print(f"plan: {point_inst}/{point_pin} differs on {hits} of {Values.WIDTH} patterns")

    # Candidates: a net of the point's cone passes through one spare mux2, whose select is a
    # decode of the new word's address and whose other input is a tie cell's HI or LO. A
    # candidate stands when the mux gives the new function on every pattern and its net reaches
    # no other compare point. A mux serves either polarity of the net and of the decode, and a
    # later revision changes the constant by moving one tie connection.
    cone = fan_in(layout, point_net)
    decode_name, bits = args.decode_bits.split(":")
    sources = set(cone)
    for bit in bits.split(","):
        inst = decode_name.replace("BIT", bit)
        if inst not in layout.insts:
            sys.exit(f"plan: no register {inst} in the layout")
        sources |= fan_in(layout, layout.insts[inst][1]["D"])
    # A decode of the new word's address: true on every pattern that changed, and never where
    # the address bits differ from those patterns' address.
    address_bits = sorted((port for port in layout.inputs if port.startswith(f"{ADDRESS}[")),
                          key=lambda port: int(port.split("[")[1].rstrip("]")))
    first = (difference & -difference).bit_length() - 1
    matched = simulation.mask
    for port in address_bits:
        bit = simulation.of(port)[0]
        matched &= bit if bit >> first & 1 else ~bit
    address = "".join(str(simulation.of(port)[0] >> first & 1) for port in reversed(address_bits))
    print(f"plan: the changed patterns read address {address}")
    decodes = set()
    for net in sources:
        term = simulation.of(net)[0]
        if term & difference == difference and term & ~matched == 0:
            decodes.add((net, False))
        elif ~term & difference == difference and ~term & ~matched & simulation.mask == 0:
            decodes.add((net, True))
    print(f"plan: {len(decodes)} nets decode that address, {sum(1 for _, low in decodes if low)} of them active low")
    depth = levels(layout, cone | sources)
    for net in cone | sources:
        simulation.of(net)
    simulation.dependent = cone
    # The term joins the local data before the choice against the link answer and the held
    # word: the net must read neither the answer register nor the point's own register. The
    # point's own input fails this, since a term there would also load while a link read waits.
    if args.answer not in layout.insts:
        sys.exit(f"plan: no register {args.answer} in the layout")
    answer_net = layout.insts[args.answer][1]["Q"]
    held_net = layout.insts[point_inst][1]["Q"]
    if answer_net not in cone:
        sys.exit(f"plan: {args.answer} does not reach the point")
    # logic levels from each net of the cone to the point
    after = {point_net: 0}
    pending = [point_net]
    while pending:
        current = pending.pop()
        driver = layout.driver.get(current)
        if driver is None or driver[0] == "" or layout.kind(driver[0]) != "logic":
            continue
        cell, pins = layout.insts[driver[0]]
        for pin in layout.cells[cell]["inputs"]:
            if pin in pins and after.get(pins[pin], -1) < after[current] + 1:
                after[pins[pin]] = after[current] + 1
                pending.append(pins[pin])

    found = []
    for net in sorted(cone):
        if endpoints(layout, net) != {(point_inst, point_pin)}:
            continue
        if answer_net in fan_in(layout, net) or held_net in fan_in(layout, net):
            continue
        high = simulation.cone(point_net, {net: (simulation.mask, False)})
        low = simulation.cone(point_net, {net: (0, False)})
        observed = high ^ low
        if difference & ~observed:
            continue
        value = simulation.memo[net][0]
        for source, active_low in sorted(decodes):
            term = simulation.memo[source][0]
            select = ~term & simulation.mask if active_low else term
            for constant in (0, 1):
                fixed = simulation.mask if constant else 0
                if select & (value ^ fixed) & observed == difference:
                    found.append((after[net], -drive(layout, source), depth[source], net, source, active_low,
                                  constant))
    if not found:
        sys.exit("plan: no net of the cone takes the new term")
    found.sort()
    # The decode gains a load and a longer wire, so a strong driver goes first: an or2_0 on the
    # first routed choice broke the 0.5 ns slew limit at ss.
    print(f"plan: {len(found)} candidates pass the patterns; each is proved on its cone in turn, "
          "fewest levels after the net first, then the strongest decode driver, then fewest levels in the decode")
    chosen = None
    for levels_after, strength, levels_decode, net, source, active_low, constant in found:
        proved = prove(layout, new, point_inst, point_pin, net, source, active_low, constant)
        print(f"  {net} ({levels_after} levels to the point) through a mux on decode {source}"
              f"{' (active low)' if active_low else ''} (drive {-strength}, {levels_decode} levels), "
              f"constant {constant}: {'proved' if proved else 'differs'}")
        if proved:
            chosen = (net, source, active_low, constant)
            break
    if chosen is None:
        sys.exit("plan: no candidate is proved")
    net, source, active_low, constant = chosen
    # An active-high decode with the constant 1 is an OR of the decode into the net, which one
    # and-or spare makes with the tie's HI on its second AND input; other forms take a mux2.
    cell = "andor" if not active_low and constant == 1 else "mux2"
    loads = layout.loads[net]

    with open(args.out, "w") as out:
        out.write(f"set metal_point {{{odb_name(point_inst)} {point_pin}}}\n")
        out.write(f"set metal_net {{{odb_name(net)}}}\n")
        out.write(f"set metal_decode {{{odb_name(source)}}}\n")
        out.write(f"set metal_decode_low {int(active_low)}\n")
        out.write(f"set metal_constant {constant}\n")
        out.write(f"set metal_cell {cell}\n")
        out.write("set metal_loads {" + " ".join(f"{{{odb_name(inst)} {pin}}}" for inst, pin in loads) + "}\n")
    print(f"plan: {net} passes through a spare {cell} on the decode {source}"
          f"{' (active low)' if active_low else ''} with constant {constant}, before {len(loads)} pins")
    return 0


sys.exit(main())
