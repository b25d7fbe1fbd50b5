#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

CLUSTER_MIX = {
    "sky130_fd_sc_hd__dfrtp_2": ("flop", 2),
    "sky130_fd_sc_hd__nand2_2": ("nand2", 2),
    "sky130_fd_sc_hd__nor2_2": ("nor2", 2),
    "sky130_fd_sc_hd__inv_2": ("inv", 2),
    "sky130_fd_sc_hd__mux2_2": ("mux2", 1),
    "sky130_fd_sc_hd__xor2_2": ("xor2", 1),
    "sky130_fd_sc_hd__a21o_2": ("andor", 1),
    "sky130_fd_sc_hd__buf_4": ("buf", 1),
}
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
REGIONS = ["lane0", "lane1", "lane2", "lane3", "decoder", "deframer", "regs", "pixel_fifo", "clock_mux"]
SPARE_SHARE = (0.008, 0.012)
SCAN_PINS = {"SCD", "SCE"}
NOT_LOGIC = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
SPARE_NAME = re.compile(r"^spare_(?P<region>[a-z0-9_]+?)_(?P<cluster>\d+)_(?:tie|(?P<function>[a-z0-9]+)_\d+)$")


class LayoutError(Exception):
    pass


def statements(text, section):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise LayoutError("no %s section" % section)
    body = [part.strip() for part in match.group(2).split(";")]
    body = [part for part in body if part]
    if len(body) != int(match.group(1)):
        raise LayoutError("%s declares %s entries but holds %d" % (section, match.group(1), len(body)))
    return body


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not design:
        raise LayoutError("no DESIGN or UNITS line")
    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise LayoutError("unparsed component: %s" % entry[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        position = None
        if place:
            scale = int(units.group(1))
            position = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components[name.replace("\\", "")] = (master, position)
    nets = {}
    for entry in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise LayoutError("unparsed net: %s" % entry[:80])
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        nets[name.replace("\\", "")] = (pins, use.group(1) if use else "SIGNAL")
    return design.group(1), components, nets


def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif len(words) >= 2 and words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
    return directions


def check(components, nets, directions, expected_used):
    faults = []
    spares = {name: master for name, (master, _) in components.items() if name.startswith("spare_")}
    if not spares:
        return ["no spare cells in the layout"], {}
    logic = sum(1 for name, (master, _) in components.items()
                if not name.startswith("spare_") and master.startswith("sky130_fd_sc_hd__")
                and not NOT_LOGIC.search(master))

    # names, clusters and mix
    clusters = defaultdict(Counter)
    for name, master in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group("region") not in REGIONS:
            faults.append("%s: name does not follow spare_<region>_<n>_<function>" % name)
            continue
        expected = TIE_MASTER if match.group("function") is None else \
            next((m for m, (function, _) in CLUSTER_MIX.items() if function == match.group("function")), None)
        if master != expected:
            faults.append("%s: cell %s, planned %s" % (name, master, expected))
        clusters[(match.group("region"), int(match.group("cluster")))][master] += 1
    for (region, number), mix in sorted(clusters.items()):
        planned = Counter({master: count for master, (_, count) in CLUSTER_MIX.items()})
        ties = mix.pop(TIE_MASTER, 0)
        if mix != planned:
            faults.append("cluster %s %d: mix %s, planned %s" % (region, number, dict(mix), dict(planned)))
        if ties not in (1, 2):
            faults.append("cluster %s %d: %d tie cells" % (region, number, ties))
    for region in REGIONS:
        if not any(key[0] == region for key in clusters):
            faults.append("region %s has no cluster" % region)
    functional = sum(1 for master in spares.values() if master != TIE_MASTER)
    share = functional / logic if logic else 0.0
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        faults.append("%d spare cells are %.2f%% of %d logic cells, planned %.1f%% to %.1f%%" % (
            functional, 100 * share, logic, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))

    # connections of every spare pin; a spare whose output drives a cell that is not a spare
    # has been used by a metal change and is listed, not checked
    net_of = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst in spares:
                net_of[(inst, pin)] = net
    used = set()
    for name, master in spares.items():
        if master == TIE_MASTER or master not in directions:
            continue
        for pin, direction in directions[master].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT" and net is not None and \
                    any(inst not in spares for inst, _ in nets[net][0]):
                used.add(name)
    for name in sorted(used - expected_used):
        faults.append("%s: drives logic but is not listed as used" % name)
    for name in sorted(expected_used - used):
        faults.append("%s: listed as used but drives no logic" % name)
    for name, master in sorted(spares.items()):
        if name in used:
            continue
        if master not in directions:
            faults.append("%s: cell %s has no pins in the LEF" % (name, master))
            continue
        for pin, direction in sorted(directions[master].items()):
            net = net_of.get((name, pin))
            if net is None:
                if direction == "INPUT":
                    faults.append("%s/%s: input left open" % (name, pin))
                continue
            pins, use = nets[net]
            others = [(inst, other) for inst, other in pins if (inst, other) != (name, pin)]
            if use == "CLOCK":
                faults.append("%s/%s: on clock net %s" % (name, pin, net))
            scan = [p for p in others if p[1] in SCAN_PINS or p[0] == "PIN" and p[1].startswith("scan")]
            if pin in SCAN_PINS or scan:
                faults.append("%s/%s: on scan net %s" % (name, pin, net))
            if direction == "INPUT":
                drivers = [(inst, other) for inst, other in others
                           if inst in spares and directions[spares[inst]].get(other) == "OUTPUT"]
                strangers = [(inst, other) for inst, other in others if inst not in spares and inst not in used]
                others = [(inst, other) for inst, other in others if inst not in used]
                tied = len(drivers) == 1 and spares[drivers[0][0]] == TIE_MASTER
                loads = [(inst, other) for inst, other in others
                         if inst in spares and directions[spares[inst]].get(other) == "INPUT"]
                if not tied or strangers or len(drivers) + len(loads) != len(others):
                    faults.append("%s/%s: net %s reaches %s, not a spare tie alone" % (
                        name, pin, net, " ".join("%s/%s" % p for p in (strangers or others)[:4])))
            elif master != TIE_MASTER and others:
                faults.append("%s/%s: output drives %s" % (
                    name, pin, " ".join("%s/%s" % p for p in others[:4])))
    summary = {"spares": functional, "ties": len(spares) - functional, "clusters": len(clusters),
               "logic": logic, "share": share, "used": sorted(used)}
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the plan.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF with components and nets")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--used", default="", help="file naming the spares that a metal change uses")
    args = parser.parse_args()
    try:
        _, components, nets = read_def(args.def_path)
        directions = read_pin_directions(args.lef)
        expected_used = set(open(args.used).read().split()) if args.used else set()
    except (OSError, LayoutError) as error:
        print("check_spares: cannot read the layout: %s" % error)
        print("check_spares: FAIL")
        return 1
    faults, summary = check(components, nets, directions, expected_used)
    for fault in faults[:50]:
        print("check_spares: %s" % fault)
    if len(faults) > 50:
        print("check_spares: %d more faults" % (len(faults) - 50))
    if summary:
        for name in summary["used"]:
            print("check_spares: %s is used by a metal change" % name)
        print("check_spares: %d spare cells and %d ties in %d clusters, %.2f%% of %d logic cells" % (
            summary["spares"], summary["ties"], summary["clusters"], 100 * summary["share"], summary["logic"]))
    print("check_spares: %s" % ("PASS" if not faults else "FAIL, %d faults" % len(faults)))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
