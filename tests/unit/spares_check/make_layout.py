#!/usr/bin/env python3
import argparse
import sys

sys.path.insert(0, sys.path[0] + "/../../../scripts")
from check_spares import CLUSTER_MIX, REGIONS, TIE_MASTER

INPUTS = {
    "sky130_fd_sc_hd__dfrtp_2": ["D", "CLK", "RESET_B"],
    "sky130_fd_sc_hd__nand2_2": ["A", "B"],
    "sky130_fd_sc_hd__nor2_2": ["A", "B"],
    "sky130_fd_sc_hd__inv_2": ["A"],
    "sky130_fd_sc_hd__mux2_2": ["A0", "A1", "S"],
    "sky130_fd_sc_hd__xor2_2": ["A", "B"],
    "sky130_fd_sc_hd__a21o_2": ["A1", "A2", "B1"],
    "sky130_fd_sc_hd__buf_4": ["A"],
}
FAULTS = ["none", "rewired", "output_used", "clock", "scan", "open_input", "missing", "diluted", "truncated"]

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=FAULTS, default="none")
parser.add_argument("--logic", type=int, default=10800)
args = parser.parse_args()

logic = args.logic * (2 if args.fault == "diluted" else 1)
components = ["- _%d_ sky130_fd_sc_hd__inv_1 + PLACED ( %d 10880 ) N" % (i, 10120 + 460 * (i % 4000))
              for i in range(logic - 4)]
components += ["- clock_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 10120 16320 ) N",
               "- chain_first sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20120 16320 ) N",
               "- chain_second sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40120 16320 ) N",
               "- logic_driver sky130_fd_sc_hd__buf_1 + PLACED ( 60120 16320 ) N"]
nets = {
    "clock_leaf": (["( clock_root X )", "( chain_first CLK )", "( chain_second CLK )"], "CLOCK"),
    "chain_link": (["( chain_first Q )", "( chain_second SCD )"], "SIGNAL"),
    "logic_net": (["( logic_driver X )", "( _0_ A )"], "SIGNAL"),
}
for region_index, region in enumerate(REGIONS):
    prefix = "spare_%s_0" % region
    y = 27200 + 2720 * region_index
    components.append("- %s_tie %s + PLACED ( 100000 %d ) N" % (prefix, TIE_MASTER, y))
    tie = ["( %s_tie LO )" % prefix]
    x = 102000
    for master, (function, count) in CLUSTER_MIX.items():
        for k in range(count):
            name = "%s_%s_%d" % (prefix, function, k)
            if args.fault == "missing" and region == "regs" and function == "nor2" and k == 1:
                continue
            components.append("- %s %s + PLACED ( %d %d ) N" % (name, master, x, y))
            x += 6000
            tie += ["( %s %s )" % (name, pin) for pin in INPUTS[master]]
    nets[prefix + "_tie_low"] = (tie, "SIGNAL")

first = "( spare_decoder_0_nand2_0 A )"
tie = nets["spare_decoder_0_tie_low"][0]
moved = {"rewired": "logic_net", "clock": "clock_leaf", "scan": "chain_link"}
if args.fault in moved:
    pin = "( spare_decoder_0_flop_0 CLK )" if args.fault == "clock" else first
    tie.remove(pin)
    nets[moved[args.fault]][0].append(pin)
elif args.fault == "open_input":
    tie.remove(first)
elif args.fault == "output_used":
    nets["logic_net"][0].append("( spare_decoder_0_buf_0 X )")

lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN spare_case ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2000000 200000 ) ;",
         "COMPONENTS %d ;" % len(components)]
lines += ["    %s ;" % entry for entry in components]
lines += ["END COMPONENTS", "NETS %d ;" % len(nets)]
lines += ["    - %s %s + USE %s ;" % (name, " ".join(pins), use) for name, (pins, use) in nets.items()]
lines += ["END NETS", "END DESIGN"]
if args.fault == "truncated":
    lines = lines[:len(lines) - len(nets) // 2 - 3]
sys.stdout.write("\n".join(lines) + "\n")
