#!/usr/bin/env python3
"""List the registers that an asynchronous reset assertion can disturb without resetting them.

For each reset source the RTL is evaluated three-valued (scan_mode and scan_en 0, every other
input and register unknown) with the source asserted, which gives the registers that the reset
clears. A register that the reset does not clear is listed when its data input, a clock gate
enable or an SRAM input can change through logic from a register that the reset clears. Each
listed register must fall in a class below, or the check fails.
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PORT_RESETS = ["rst_link_n", "rst_ref_n", "pix_rst_n", "ahb_hresetn"]
CONSTANTS = {"scan_mode": 0, "scan_en": 0}

X = 2

INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.M)

# cells that the RTL instantiates directly
CELL_STUBS = """
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1,
  input [7:0] addr1, output [31:0] dout1);
endmodule
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1,
  input [8:0] addr1, output [31:0] dout1);
endmodule
module sky130_fd_sc_hd__conb_1 (output HI, output LO);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule
module sky130_fd_sc_hd__and2_4 (input A, input B, output X);
  assign X = A & B;
endmodule
module sky130_fd_sc_hd__nand2_2 (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule
module sky130_fd_sc_hd__nand2_4 (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule
module sky130_fd_sc_hd__nor2_8 (input A, input B, output Y);
  assign Y = ~(A | B);
endmodule
module sky130_fd_sc_hd__mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
module sky130_fd_sc_hd__dlrtn_1 (input D, input GATE_N, input RESET_B, output reg Q);
  always_latch begin
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
  end
endmodule
"""

# Registers that a reset may disturb, by class: name, sources, register patterns ("[*]" takes any
# index), the registers that the disturbance may come from (none: any), and the reason.
CLASSES = [
    (
        "loaded before use",
        ["rst_link_n", "pix_rst_n", "ahb_hresetn", "datapath_run"],
        ["u_decoder.g_solver[*].u_kes.*", "u_decoder.g_solver[*].u_gate.u_cell.GATE", "u_decoder.u_chien_forney.*",
         "u_decoder.u_block_buffer.g_lane[*].u_sram.u_macro.*", "u_deskew.g_lane[*].u_sram.u_macro.*",
         "u_deframer.read_data", "u_pixel_fifo.g_entry[*].*", "u_regs.answer_data"],
        [],
        "datapath registers and SRAM rows without reset, which nothing reads after the reset before the "
        "datapath has written them again (solver and search terms at each block start, deskew and block "
        "buffer rows behind their restarted addresses, FIFO entries behind the restarted pointers, the "
        "history read register and the link answer at each read)",
    ),
    (
        "records made invalid",
        ["rst_link_n"],
        ["u_deframer.u_history.u_macro.*"],
        [],
        "rst_link_n clears HISTORY_PTR and its wrap bit, so no row is read as a record until it is written "
        "again (Interface, Registers)",
    ),
    (
        "clock mux latch",
        ["rst_link_n", "rst_ref_n"],
        ["u_clock_mux.u_latch_hs.Q", "u_clock_mux.u_latch_ls.Q"],
        [],
        "the gate latches are left to their sources and their own clears (Specification, Link reset "
        "assertion and Reset releases)",
    ),
    (
        "configuration",
        ["ahb_hresetn"],
        ["*"],
        ["u_regs.cdr_gain", "u_regs.fail_threshold", "u_regs.fallback_frames", "u_regs.lock_timeout"],
        "ahb_hresetn alone returns these registers to their reset values while the link runs, with the "
        "hazard of a write while the link runs (Interface, Requests that meet)",
    ),
]

# register outputs that assert a reset on an edge of their own clock
REGISTER_RESETS = ["datapath_run"]


def run_yosys(json_path, rtl):
    sources = [os.path.join(rtl, "milbank_rx_pkg.sv"), os.path.join(rtl, "rs_gf_pkg.sv")]
    sources += sorted(
        os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv") and not name.endswith("_pkg.sv")
    )
    with tempfile.TemporaryDirectory() as scratch:
        stubs = os.path.join(scratch, "cells.sv")
        with open(stubs, "w") as handle:
            handle.write(CELL_STUBS)
        script = (
            f"read_slang --top milbank_rx {' '.join(sources)} {stubs}; hierarchy -top milbank_rx; proc; "
            f"flatten; opt_clean; memory; techmap; opt_clean; write_json {json_path}"
        )
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("yosys failed to read the RTL")


def evaluate(kind, pins, value):
    def v(pin):
        return value[pins[pin]]

    if kind == "$_NOT_":
        a = v("A")
        return X if a == X else 1 - a
    if kind in ("$_AND_", "$_NAND_"):
        a, b = v("A"), v("B")
        out = 0 if 0 in (a, b) else (1 if a == 1 and b == 1 else X)
        return out if kind == "$_AND_" or out == X else 1 - out
    if kind in ("$_OR_", "$_NOR_"):
        a, b = v("A"), v("B")
        out = 1 if 1 in (a, b) else (0 if a == 0 and b == 0 else X)
        return out if kind == "$_OR_" or out == X else 1 - out
    if kind in ("$_XOR_", "$_XNOR_"):
        a, b = v("A"), v("B")
        if X in (a, b):
            return X
        return a ^ b if kind == "$_XOR_" else 1 - (a ^ b)
    if kind == "$_ANDNOT_":
        a, b = v("A"), v("B")
        nb = X if b == X else 1 - b
        return 0 if 0 in (a, nb) else (1 if a == 1 and nb == 1 else X)
    if kind == "$_ORNOT_":
        a, b = v("A"), v("B")
        nb = X if b == X else 1 - b
        return 1 if 1 in (a, nb) else (0 if a == 0 and nb == 0 else X)
    if kind == "$_MUX_":
        a, b, s = v("A"), v("B"), v("S")
        if s == 0:
            return a
        if s == 1:
            return b
        return a if a == b and a != X else X
    if kind == "$_BUF_":
        return v("A")
    raise ValueError(f"no model for {kind}")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["milbank_rx"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        self.texts = {}
        self.instances = defaultdict(set)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit].append((label, ""))
        self.combinational = []
        self.registers = []
        self.endpoints = []
        self.driver = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {pin: bits[0] if len(bits) == 1 else bits for pin, bits in cell["connections"].items()}
            source = cell.get("attributes", {}).get("src", "").split(":")[0]
            if kind.startswith("$_DFF_") or kind.startswith("$_ALDFF_") or kind.startswith("$_DLATCH_"):
                self.registers.append((name, kind, pins, source))
                self.driver[pins["Q"]] = ("register", len(self.registers) - 1)
            elif kind == "sky130_fd_sc_hd__sdlclkp_4":
                self.endpoints.append((name, kind, {"GATE": [pins["GATE"]]}, pins))
                self.driver[pins["GCLK"]] = ("gate", pins["CLK"])
            elif kind.startswith("sky130_sram"):
                inputs = {
                    pin: (bits if isinstance(bits, list) else [bits])
                    for pin, bits in pins.items()
                    if cell["port_directions"][pin] == "input" and not pin.startswith("clk")
                }
                self.endpoints.append((name, kind, inputs, pins))
            elif kind == "$check":
                continue
            else:
                self.combinational.append((kind, pins))
                self.driver[pins["Y"]] = ("logic", len(self.combinational) - 1)
        self.order = self.sort_logic()
        self.loads = defaultdict(list)
        for index, (kind, pins) in enumerate(self.combinational):
            for pin, bit in pins.items():
                if pin != "Y" and isinstance(bit, int):
                    self.loads[bit].append(("logic", index))
        for index, (name, kind, pins, source) in enumerate(self.registers):
            for pin, bit in pins.items():
                if pin != "Q" and isinstance(bit, int):
                    self.loads[bit].append((pin, index))
        self.baseline = self.settle({})[0]

    def sort_logic(self):
        state = [0] * len(self.combinational)
        order = []
        for start in range(len(self.combinational)):
            if state[start]:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    order.append(index)
                    continue
                if state[index]:
                    continue
                state[index] = 1
                stack.append((index, True))
                kind, pins = self.combinational[index]
                for pin, bit in pins.items():
                    if pin == "Y" or not isinstance(bit, int):
                        continue
                    source = self.driver.get(bit)
                    if source and source[0] == "logic" and not state[source[1]]:
                        stack.append((source[1], False))
        return order

    def name(self, bit, source=""):
        """the name that the register has in its own module, else the deepest one"""
        candidates = [label for label, file in self.names.get(bit, [])]
        if not candidates:
            return f"net{bit}"
        if source:
            module = os.path.splitext(os.path.basename(source))[0]
            text = self.text(source)
            own = [label for label in candidates if re.search(rf"\b{re.escape(leaf(label))}\s*(\[[^\]]*\]\s*)*<=", text)]
            candidates = own or candidates
            inside = [label for label in candidates if self.instance_module(label) == module]
            candidates = inside or candidates
        return sorted(candidates, key=lambda label: (-label.count("."), len(label), label))[0]

    def register_name(self, bit):
        source = self.driver.get(bit)
        if source and source[0] == "register":
            return self.name(bit, self.registers[source[1]][3])
        return self.name(bit)

    def clock_name(self, bit):
        candidates = [label for label, file in self.names.get(bit, [])]
        if not candidates:
            return f"net{bit}"
        return sorted(candidates, key=lambda label: (label.count("."), len(label), label))[0]

    def instance_module(self, label):
        """module of the instance that holds a name, from the instantiations in the RTL"""
        if not self.instances:
            rtl = os.path.join(ROOT, "rtl")
            for file in os.listdir(rtl):
                if file.endswith(".sv"):
                    for match in INSTANCE.finditer(self.text(file)):
                        self.instances[match.group(2)].add(match.group(1))
        parts = [part for part in re.sub(r"\[\d+\]", "", label).split(".")[:-1] if part.startswith("u_")]
        if not parts:
            return "milbank_rx"
        modules = self.instances.get(parts[-1], set())
        return next(iter(modules)) if len(modules) == 1 else None

    def text(self, source):
        path = os.path.join(ROOT, "rtl", os.path.basename(source))
        if not os.path.exists(path):
            return ""
        if path not in self.texts:
            with open(path) as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def constant(self, bit):
        return {"0": 0, "1": 1}.get(bit, X) if isinstance(bit, str) else None

    def settle(self, forced):
        value = defaultdict(lambda: X)
        for port, bits in self.ports.items():
            for bit in bits["bits"]:
                if isinstance(bit, int):
                    value[bit] = CONSTANTS.get(port, X)
        for bit, level in forced.items():
            value[bit] = level
        for bit in ("0", "1", "x", "z"):
            value[bit] = self.constant(bit)
        held = set()
        while True:
            for index in self.order:
                kind, pins = self.combinational[index]
                if pins["Y"] not in forced:
                    value[pins["Y"]] = evaluate(kind, pins, value)
            changed = False
            for index, (name, kind, pins, source) in enumerate(self.registers):
                if index in held or pins["Q"] in forced:
                    continue
                level = self.cleared_value(kind, pins, value)
                if level is not None:
                    held.add(index)
                    value[pins["Q"]] = level
                    changed = True
            if not changed:
                return value, held

    def cleared_value(self, kind, pins, value):
        if kind.startswith("$_ALDFF_"):
            active = 1 if kind[9] == "P" else 0
            if value[pins["L"]] == active and value[pins["AD"]] != X:
                return value[pins["AD"]]
        if kind.startswith("$_DLATCH_"):
            active = 1 if kind[10] == "P" else 0
            if value[pins["E"]] == active and value[pins["D"]] != X:
                return value[pins["D"]]
        if kind.startswith("$_DFF_") and len(kind) > 8:
            active = 1 if kind[7] == "P" else 0
            if value[pins["R"]] == active:
                return int(kind[8])
        return None

    def clock(self, bit):
        seen = set()
        while bit not in seen:
            seen.add(bit)
            source = self.driver.get(bit)
            if not source:
                break
            if source[0] == "gate":
                bit = source[1]
                continue
            if source[0] != "logic":
                break
            kind, pins = self.combinational[source[1]]
            if kind == "$_MUX_" and self.baseline[pins["S"]] in (0, 1):
                bit = pins["B"] if self.baseline[pins["S"]] == 1 else pins["A"]
            elif kind == "$_BUF_":
                bit = pins["A"]
            else:
                break
        return self.clock_name(bit)

    def data_pins(self, kind, pins):
        return [pins["D"]]

    def gated(self, clock):
        return {index for index, (name, kind, pins, source) in enumerate(self.registers) if pins.get("C") == clock}

    def ports_or_net(self, label):
        for bit, names in self.names.items():
            if any(name == label for name, file in names):
                return bit
        sys.exit(f"no net {label}")

    def reach(self, seeds):
        """nets that can change when the seed nets change"""
        changed = set(seeds)
        queue = list(seeds)
        while queue:
            bit = queue.pop()
            for pin, index in self.loads.get(bit, []):
                if pin != "logic":
                    continue
                out = self.combinational[index][1]["Y"]
                if out in changed or self.baseline[out] != X:
                    continue
                changed.add(out)
                queue.append(out)
        return changed

    def origins(self, bit, changed, seeds):
        """seed nets behind a changed net"""
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in changed:
                continue
            seen.add(bit)
            if bit in seeds:
                found.add(bit)
                continue
            source = self.driver.get(bit)
            if source and source[0] == "logic":
                for pin, input_bit in self.combinational[source[1]][1].items():
                    if pin != "Y":
                        stack.append(input_bit)
        return found

    def first_stage(self, index):
        """a register whose output loads only the data input of one register of its own clock"""
        name, kind, pins, source = self.registers[index]
        loads = self.loads.get(pins["Q"], [])
        if len(loads) != 1 or loads[0][0] != "D":
            return False
        other = self.registers[loads[0][1]]
        return self.clock(other[2]["C"]) == self.clock(pins["C"]) if "C" in pins and "C" in other[2] else False


def leaf(label):
    return re.sub(r"\[\d+\]$", "", label).split(".")[-1]


def register_base(label):
    return re.sub(r"\[\d+\]$", "", label)


def classify(register, source, origins):
    for name, sources, patterns, origin_patterns, reason in CLASSES:
        if source not in sources:
            continue
        if not any(fnmatch.fnmatchcase(register, pattern.replace("[", "[[]")) for pattern in patterns):
            continue
        if origin_patterns and not all(origin in origin_patterns for origin in origins):
            continue
        return name, reason
    return None


def audit(design, seeds, cleared):
    changed = design.reach(seeds)
    findings = defaultdict(lambda: {"bits": set(), "from": set(), "clock": "", "first": True, "gated": None})
    for index, (name, kind, pins, src) in enumerate(design.registers):
        if index in cleared:
            continue
        for bit in design.data_pins(kind, pins):
            if bit not in changed:
                continue
            label = design.name(pins["Q"], src)
            entry = findings[register_base(label)]
            entry["bits"].add(label)
            entry["clock"] = design.clock(pins["C"] if "C" in pins else pins["E"])
            entry["first"] = entry["first"] and design.first_stage(index)
            entry["from"].update(register_base(design.register_name(origin)) for origin in design.origins(bit, changed, seeds))
    for name, kind, inputs, pins in design.endpoints:
        for pin, bits in inputs.items():
            for bit in bits:
                if bit not in changed:
                    continue
                label = f"{name}.{pin}"
                entry = findings[label]
                entry["bits"].add(label)
                entry["clock"] = design.clock(pins["CLK"] if "CLK" in pins else pins["clk0"])
                entry["first"] = False
                if "GCLK" in pins:
                    gated = design.gated(pins["GCLK"])
                    entry["gated"] = bool(gated) and gated <= cleared
                entry["from"].update(register_base(design.register_name(origin)) for origin in design.origins(bit, changed, seeds))
    return findings


def report(design, source, cleared, seeds, source_clock=None):
    findings = audit(design, seeds, cleared)
    failures = 0
    print(f"{source}: clears {len(cleared)} register bits, disturbs {len(findings)} registers it leaves running")
    for register in sorted(findings):
        entry = findings[register]
        if entry["first"]:
            verdict = ("synchronizer first stage", "its output loads only the next stage of its own clock")
        elif entry["gated"]:
            verdict = ("clock gate of cleared registers", "every register behind the gate is cleared by the same reset")
        elif source_clock and entry["clock"] == source_clock:
            verdict = ("same clock", f"asserted on an edge of {source_clock}, so the change is a one-cycle path through the clear arcs")
        else:
            verdict = classify(register, source, entry["from"])
        if not verdict:
            failures += 1
        status = "ok  " if verdict else "FAIL"
        print(f"  {status} {register} ({len(entry['bits'])} bits on {entry['clock']})")
        print(f"       from {', '.join(sorted(entry['from']))}")
        if verdict:
            print(f"       {verdict[0]}: {verdict[1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json", help="yosys JSON of the flattened RTL, written first if missing")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL sources")
    arguments = parser.parse_args()
    path = arguments.json or os.path.join(ROOT, "build", "reset_assertion", "milbank_rx.json")
    if not arguments.json or not os.path.exists(path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        run_yosys(path, arguments.rtl)
    design = Design(path)

    failures = 0
    for port in PORT_RESETS:
        bit = design.ports[port]["bits"][0]
        value, cleared = design.settle({bit: 0})
        seeds = {bit} | {design.registers[index][2]["Q"] for index in cleared}
        failures += report(design, port, cleared, seeds)
    for register in REGISTER_RESETS:
        bit = design.ports_or_net(register)
        index = design.driver[bit][1]
        clock = design.clock(design.registers[index][2]["C"])
        value, cleared = design.settle({bit: 0})
        cleared = cleared - {index}
        if not cleared:
            sys.exit(f"{register} clears no register")
        seeds = {bit} | {design.registers[other][2]["Q"] for other in cleared}
        failures += report(design, register, cleared, seeds, clock)
    if failures:
        print(f"FAIL: {failures} registers disturbed by a reset that does not clear them, outside every class")
        return 1
    print("PASS: every register that a reset disturbs falls in a class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
