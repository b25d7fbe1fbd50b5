#!/usr/bin/env python3
import argparse
import os
import re
import sys

TIE_CELL = "sky130_fd_sc_hd__conb_1"
TIE_NAME = "u_regs.g_id_tie[{}].u_tie"
TIE_BITS = 16

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>\S)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


class Reference:
    """A net or a part of a bus, as written in a connection."""

    def __init__(self, name, low=None, high=None):
        self.name = name
        self.low = low
        self.high = high

    def overlaps(self, other):
        if self.name != other.name:
            return False
        if self.low is None or other.low is None:
            return True
        return self.low <= other.high and other.low <= self.high

    def __str__(self):
        if self.low is None:
            return self.name
        if self.low == self.high:
            return f"{self.name}[{self.low}]"
        return f"{self.name}[{self.high}:{self.low}]"


class Connection:
    def __init__(self, instance, pin, references, start, end, text):
        self.instance = instance
        self.pin = pin
        self.references = references
        self.start = start
        self.end = end
        self.text = text

    def bare(self):
        """The single reference when the connection is nothing else."""
        return self.references[0] if len(self.references) == 1 and self.text.strip() and \
            not self.text.strip().startswith("{") else None


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = []
        self.close = None


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = [(m.lastgroup, m.group(), m.start(), m.end()) for m in TOKEN.finditer(self.text)
                       if m.lastgroup not in ("space", "comment")]
        self.position = 0
        self.instances = {}
        self.ports = []
        self.assigned = []
        self.names = set()
        self.header_end = None
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}' at offset {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    @staticmethod
    def identifier(token):
        if token[0] == "escaped":
            return token[1][1:]
        if token[0] == "name":
            return token[1]
        raise NetlistError(f"expected a name at offset {token[2]}, found '{token[1]}'")

    def skip_to(self, symbol):
        depth = 0
        while True:
            token = self.take()
            if token[1] in "([{":
                depth += 1
            elif token[1] in ")]}":
                depth -= 1
            elif token[1] == symbol and depth == 0:
                return

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                raise NetlistError(f"unexpected '{token[1]}' at offset {token[2]} outside a module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: a flat netlist is expected")
            self.take()
            self.skip_to(";")
            self.header_end = self.tokens[self.position - 1][3]
            self.module_body()

    def module_body(self):
        while True:
            kind, word, start, _ = self.peek()
            if kind == "end":
                raise NetlistError("netlist ends without endmodule")
            if word == "endmodule":
                self.take()
                return
            if word in DECLARATIONS:
                self.declaration()
            elif word == "assign":
                self.take()
                self.assigned += self.expression(stop={"="})[0]
                self.take("=")
                self.assigned += self.expression(stop={";", ","})[0]
                while self.peek()[1] == ",":
                    self.take()
                    self.assigned += self.expression(stop={"="})[0]
                    self.take("=")
                    self.assigned += self.expression(stop={";", ","})[0]
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise NetlistError(f"unexpected '{word}' at offset {start}")

    def declaration(self):
        direction = self.take()[1]
        low = high = None
        while self.peek()[1] in ("signed", "wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            self.take(":")
            second = int(self.take()[1])
            self.take("]")
            low, high = min(first, second), max(first, second)
        while True:
            name = self.identifier(self.take())
            self.names.add(name)
            if direction in ("output", "inout"):
                self.ports.append((direction, Reference(name, low, high)))
            if self.peek()[1] == "=":
                raise NetlistError(f"net {name} is declared with a value")
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in the declaration of {name}")

    def reference(self):
        token = self.take()
        if token[0] in ("constant", "number"):
            return []
        name = self.identifier(token)
        if self.peek()[1] != "[":
            return [Reference(name)]
        self.take()
        first = int(self.take()[1])
        second = first
        if self.peek()[1] == ":":
            self.take()
            second = int(self.take()[1])
        self.take("]")
        return [Reference(name, min(first, second), max(first, second))]

    def expression(self, stop):
        """References of an expression up to one of the stop symbols, and its text span."""
        references = []
        start = self.peek()[2]
        end = start
        depth = 0
        while True:
            kind, word, token_start, token_end = self.peek()
            if kind == "end":
                raise NetlistError("netlist ends inside an expression")
            if depth == 0 and word in stop:
                return references, start, end
            if word == "{":
                depth += 1
                self.take()
            elif word == "}":
                depth -= 1
                self.take()
            elif word == ",":
                self.take()
            elif kind in ("name", "escaped", "constant", "number"):
                references += self.reference()
            else:
                raise NetlistError(f"unexpected '{word}' at offset {token_start} in a connection")
            end = self.tokens[self.position - 1][3]

    def instance(self):
        cell = self.identifier(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.identifier(self.take())
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        if self.peek()[1] == "[":
            raise NetlistError(f"instance array {name} is not supported")
        instance = Instance(cell, name)
        self.instances[name] = instance
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {name} connects by order, not by name")
            self.take(".")
            pin = self.identifier(self.take())
            self.take("(")
            references, start, end = self.expression(stop={")"})
            self.take(")")
            instance.connections.append(Connection(instance, pin, references, start, end, self.text[start:end]))
            if self.peek()[1] == ",":
                self.take()
        instance.close = self.take(")")[2]
        self.take(";")

    def loads(self, reference, driver):
        """Every pin, assignment and output port that reads the reference, the driver aside."""
        found = []
        for instance in self.instances.values():
            for connection in instance.connections:
                if connection is driver:
                    continue
                if any(r.overlaps(reference) for r in connection.references):
                    found.append(connection)
        found += [f"assign {r}" for r in self.assigned if r.overlaps(reference)]
        found += [f"{direction} port {r}" for direction, r in self.ports if r.overlaps(reference)]
        return found


def load_name(load):
    return load if isinstance(load, str) else f"{load.instance.name}/{load.pin}"


def loads(found):
    return f"{len(found)} load" if len(found) == 1 else f"{len(found)} loads"


def parse_id(text):
    value = text.strip().lower().replace("_", "")
    for prefix in ("32'h", "'h", "0x"):
        if value.startswith(prefix):
            value = value[len(prefix):]
    if not re.fullmatch(r"[0-9a-f]{1,8}", value):
        raise NetlistError(f"'{text}' is not a 32-bit hexadecimal ID")
    return int(value, 16)


class Tie:
    """One ID tie: its used output from the expected ID, and both outputs' nets and loads."""

    def __init__(self, netlist, bit, expected):
        self.bit = bit
        self.name = TIE_NAME.format(bit)
        self.used = "HI" if (expected >> bit) & 1 else "LO"
        self.other = "LO" if self.used == "HI" else "HI"
        self.faults = []
        self.instance = netlist.instances.get(self.name)
        self.nets = {}
        self.loads = {}
        self.pins = {}
        if self.instance is None:
            self.faults.append(f"tie {bit}: no instance {self.name}")
            return
        if self.instance.cell != TIE_CELL:
            self.faults.append(f"tie {bit}: {self.name} is a {self.instance.cell}, not a {TIE_CELL}")
            return
        for connection in self.instance.connections:
            if connection.pin not in ("HI", "LO"):
                self.faults.append(f"tie {bit}: unknown pin {connection.pin}")
                continue
            self.pins[connection.pin] = connection
            if not connection.references:
                continue
            if connection.bare() is None:
                self.faults.append(f"tie {bit}: {connection.pin} drives '{connection.text}', not one net")
                continue
            self.nets[connection.pin] = connection.bare()
            self.loads[connection.pin] = netlist.loads(connection.bare(), connection)
        used_loads = self.loads.get(self.used, [])
        other_loads = self.loads.get(self.other, [])
        if self.used not in self.nets:
            self.faults.append(f"tie {bit}: {self.used} has no net, but ID bit {bit} is {int(self.used == 'HI')}")
        elif len(used_loads) != 1:
            self.faults.append(f"tie {bit}: {self.used} net {self.nets[self.used]} has {loads(used_loads)}"
                               f" ({', '.join(load_name(load) for load in used_loads) or 'none'})")
        elif isinstance(used_loads[0], str) or used_loads[0].bare() is None:
            self.faults.append(f"tie {bit}: the load {load_name(used_loads[0])} is not one pin on the net alone")
        if other_loads:
            self.faults.append(f"tie {bit}: {self.other} net {self.nets[self.other]} has {loads(other_loads)}"
                               f" ({', '.join(load_name(load) for load in other_loads)}), but ID bit {bit}"
                               f" is {int(self.used == 'HI')}")

    def row(self):
        if self.instance is None or self.used not in self.nets:
            return f"{self.bit:3}  {self.name:30}  {self.used}  -"
        loads = ", ".join(load_name(load) for load in self.loads[self.used])
        other = self.nets.get(self.other, "no net")
        return f"{self.bit:3}  {self.name:30}  {self.used}  {str(self.nets[self.used]):14}  {loads}  " \
               f"({self.other}: {other})"


def check(netlist, expected):
    ties = [Tie(netlist, bit, expected) for bit in range(TIE_BITS)]
    print(f"ID {expected:08x}, bits 15:0: tie, used output, its net and load, other output")
    for tie in ties:
        print(tie.row())
    faults = [fault for tie in ties for fault in tie.faults]
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        raise NetlistError(f"{len(faults)} faults in the ID ties")
    print(f"ties: {TIE_BITS} ties, each used output with one load, each other output with none")
    return ties


def new_net(netlist, base):
    name = base
    count = 0
    while name in netlist.names:
        count += 1
        name = f"{base}_{count}"
    return name


def edit(netlist, edits, out):
    """Write the netlist with text spans replaced, given as (start, end, text)."""
    pieces = []
    position = 0
    for start, end, text in sorted(edits):
        if start < position:
            raise NetlistError("edits overlap")
        pieces += [netlist.text[position:start], text]
        position = end
    pieces.append(netlist.text[position:])
    with open(out, "w") as handle:
        handle.write("".join(pieces))


def reference_text(reference):
    name = reference.name
    text = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
    return text if reference.low is None else f"{text}[{reference.low}]"


def move(netlist, tie, out):
    """Write a copy with the load of the tie's used output moved onto its other output."""
    edits = []
    load = tie.loads[tie.used][0]
    if tie.other in tie.nets:
        target = tie.nets[tie.other]
        target_text = reference_text(target)
    else:
        target_text = new_net(netlist, f"id_tie_{tie.bit}_{tie.other.lower()}")
        netlist.names.add(target_text)
        edits.append((netlist.header_end, netlist.header_end, f"\n  wire {target_text};"))
        if tie.other in tie.pins:
            pin = tie.pins[tie.other]
            edits.append((pin.start, pin.end, target_text))
        else:
            edits.append((tie.instance.close, tie.instance.close, f",\n    .{tie.other}({target_text})"))
    edits.append((load.start, load.end, target_text))
    edit(netlist, edits, out)
    return load_name(load), tie.nets[tie.used], target_text.strip()


def main():
    parser = argparse.ArgumentParser(description="Check the ID tie cells of a netlist and move their loads.")
    parser.add_argument("action", choices=["check", "move", "join"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--id", required=True, help="the ID that the netlist must read, such as 4D520200")
    parser.add_argument("--bit", type=int, action="append", default=[],
                        help="move: an ID bit whose load moves, in a copy of its own")
    parser.add_argument("--out-dir", help="move: the folder of the copies, one bitN/final.v for each bit")
    parser.add_argument("--join", type=int, nargs=2, metavar=("FROM", "ONTO"),
                        help="join: move the load of tie FROM onto the used net of tie ONTO")
    parser.add_argument("--out", help="join: the edited netlist")
    args = parser.parse_args()
    try:
        expected = parse_id(args.id)
        netlist = Netlist(args.netlist)
        ties = check(netlist, expected)
        if args.action == "move":
            if not args.bit or not all(0 <= bit < TIE_BITS for bit in args.bit) or not args.out_dir:
                raise NetlistError("move needs --bit between 0 and 15 and --out-dir")
            for bit in args.bit:
                tie = ties[bit]
                folder = os.path.join(args.out_dir, f"bit{bit}")
                os.makedirs(folder, exist_ok=True)
                pin, old, new = move(netlist, tie, os.path.join(folder, "final.v"))
                with open(os.path.join(folder, "move.log"), "w") as handle:
                    handle.write(f"moved: {pin} from {tie.used} net {old} to {tie.other} net {new}\n")
                    handle.write(f"expected ID {expected ^ (1 << bit):08x}\n")
                print(f"bit {bit}: {pin} moved from {tie.used} net {old} to {tie.other} net {new}")
        elif args.action == "join":
            if not args.join or not args.out:
                raise NetlistError("join needs --join FROM ONTO and --out")
            source, target = (ties[bit] for bit in args.join)
            if source.used != target.used:
                raise NetlistError(f"ties {source.bit} and {target.bit} use different outputs")
            load = source.loads[source.used][0]
            edit(netlist, [(load.start, load.end, reference_text(target.nets[target.used]))], args.out)
            print(f"joined: {load_name(load)} from tie {source.bit} onto {target.used} net "
                  f"{target.nets[target.used]} of tie {target.bit}")
    except (NetlistError, OSError, ValueError) as error:
        print(f"move_tie: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
