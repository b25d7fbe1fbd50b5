#!/usr/bin/env python3
"""Write doc/integration_tables.rst, the tables of the integration notes, from one run.

Reads the hand-off LEF and SDC (build/handoff), the sign-off report (report.json), the flow's
clk_link insertion reports, the scan chain report, the rate-switch report and the hand-off
read-back. Every input must be present and parse; the script stops on anything else.
"""
import argparse
import collections
import json
import os
import re
import sys

DESIGN = "milbank_rx"
MODES = ("full", "fallback", "shift")
CORNERS = (("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95"))
VDD_VOLTS = 1.8  # the power figure is taken at tt_025C_1v80
IR_LIMIT_PCT = 3.0


class InputError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise InputError("missing input: %s" % path)
    with open(path) as f:
        return f.read()


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def index_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def port_label(base, ports):
    indices = sorted(i for i in (index_of(p) for p in ports) if i is not None)
    if not indices:
        return base
    if indices == list(range(indices[0], indices[-1] + 1)):
        if len(indices) == 1:
            return "%s[%d]" % (base, indices[0])
        return "%s[%d:%d]" % (base, indices[-1], indices[0])
    return "%s[%s]" % (base, ",".join(str(i) for i in indices))


def table(headers, rows, widths=None):
    """A list-table in reStructuredText."""
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(w) for w in widths))
    out.append("")
    for row in [headers] + rows:
        for i, cell in enumerate(row):
            out.append(("   * - " if i == 0 else "     - ") + (str(cell) if str(cell) else "\\-"))
    out.append("")
    return out


def parse_lef(text):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        raise InputError("LEF: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x1, y1, x2, y2 = (float(v) for v in line.split()[1:5])
                rects.append((layer, x1, y1, x2, y2))
        if not direction or not rects:
            raise InputError("LEF: pin %s without direction or shapes" % name)
        pins[name] = (direction.group(1), rects)
    if not pins:
        raise InputError("LEF: no pins")
    return width, height, pins


def edge_of(rect, width, height):
    _, x1, y1, x2, y2 = rect
    if y1 <= 0.01:
        return "south", (x1 + x2) / 2
    if y2 >= height - 0.01:
        return "north", (x1 + x2) / 2
    if x1 <= 0.01:
        return "west", (y1 + y2) / 2
    if x2 >= width - 0.01:
        return "east", (y1 + y2) / 2
    raise InputError("LEF: a pin shape away from every edge at %s" % (rect,))


def pin_tables(lef_text):
    width, height, pins = parse_lef(lef_text)
    groups = collections.OrderedDict()
    supplies = collections.defaultdict(list)
    for name, (direction, rects) in pins.items():
        if name in ("VDD", "VSS"):
            supplies[name].extend(rects)
            continue
        if len(rects) != 1:
            raise InputError("LEF: signal pin %s has %d shapes" % (name, len(rects)))
        edge, position = edge_of(rects[0], width, height)
        key = (edge, base_name(name), direction, rects[0][0])
        groups.setdefault(key, []).append((name, position))
    rows = []
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    for (edge, base, direction, layer), members in sorted(
            groups.items(), key=lambda kv: (order[kv[0][0]], min(p for _, p in kv[1]))):
        positions = [p for _, p in members]
        span = ("%.2f" % positions[0] if len(positions) == 1
                else "%.2f to %.2f" % (min(positions), max(positions)))
        rows.append([edge, port_label(base, [n for n, _ in members]), direction.lower(), layer,
                     len(members), span])
    lines = ["Pins by edge", "------------", "",
             "The block is %.2f by %.2f um. Positions are the pin centres along the edge, in um from"
             % (width, height),
             "the south-west corner (x on the south and north edges, y on the west and east edges).",
             ""]
    lines += table(["Edge", "Pins", "Direction", "Layer", "Count", "Position (um)"], rows,
                   [8, 26, 10, 8, 8, 20])
    supply_rows = []
    for net in ("VDD", "VSS"):
        rects = supplies.get(net)
        if not rects:
            raise InputError("LEF: no %s pin shapes" % net)
        layers = sorted({r[0] for r in rects})
        ys = sorted({round((r[2] + r[4]) / 2, 2) for r in rects})
        xs = sorted({(r[1], r[3]) for r in rects})
        heights = sorted({round(r[4] - r[2], 2) for r in rects})
        supply_rows.append([net, ", ".join(layers), len(rects),
                            " and ".join("%.2f to %.2f" % x for x in xs),
                            ", ".join("%.2f" % y for y in ys), ", ".join("%.2f" % h for h in heights)])
    lines += ["Supply connection points", "------------------------", "",
              "The chip's ring joins the grid at these met5 shapes, the west and east ends of each",
              "horizontal strap; the IR-drop figure below is computed with the supply fed there.",
              ""]
    lines += table(["Net", "Layer", "Shapes", "x (um)", "Strap centre y (um)", "Width (um)"],
                   supply_rows, [6, 6, 6, 22, 46, 8])
    return lines


SDC_DELAY = re.compile(
    r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{([^}]+)\}\]"
    r"(?: -(min|max))?(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])?"
    r" \[get_ports \{([^}]+)\}\]$")


def port_budgets(sdc_text, mode):
    entries = collections.defaultdict(dict)
    seen = 0
    for line in sdc_text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = SDC_DELAY.match(line)
        if not match:
            raise InputError("SDC (%s): unparsed line: %s" % (mode, line))
        seen += 1
        kind, value, clock, minmax, reference, port = match.groups()
        sides = [minmax] if minmax else ["min", "max"]
        for side in sides:
            entries[(kind, port, clock, reference is not None)][side] = float(value)
    if not seen:
        raise InputError("SDC (%s): no port delays" % mode)
    groups = collections.OrderedDict()
    for (kind, port, clock, referenced), values in sorted(entries.items()):
        key = (kind, base_name(port), clock, referenced, values.get("min"), values.get("max"))
        groups.setdefault(key, []).append(port)
    rows = []
    for (kind, base, clock, referenced, vmin, vmax), ports in groups.items():
        origin = ("mean arrival of %s at the block's registers" % clock if referenced
                  else "%s edge at its pin" % clock)
        rows.append([port_label(base, ports), kind, clock,
                     "%.3f" % vmin if vmin is not None else "",
                     "%.3f" % vmax if vmax is not None else "", origin])
    return rows


def max_delays(sdc_text):
    rows = []
    for line in sdc_text.splitlines():
        if line.startswith("set_max_delay") and "get_ports" in line:
            value = re.search(r"set_max_delay (-?[\d.]+)", line)
            frm = re.search(r"-from \[get_clocks \{([^}]+)\}\]", line)
            to = re.search(r"-to \[get_ports \{([^}]+)\}\]", line)
            if not (value and to):
                raise InputError("SDC: unparsed max delay: %s" % line)
            rows.append((to.group(1), frm.group(1) if frm else "", float(value.group(1)),
                         "-ignore_clock_latency" in line))
    return rows


def case_ports(sdc_text):
    held = collections.defaultdict(list)
    for line in sdc_text.splitlines():
        match = re.match(r"^set_case_analysis (\d) \[get_ports \{([^}]+)\}\]$", line)
        if match:
            held[(base_name(match.group(2)), match.group(1))].append(match.group(2))
    return ["%s = %s" % (port_label(b, p), v) for (b, v), p in sorted(held.items())]


def budget_tables(handoff):
    lines = ["Port budgets by mode", "--------------------", "",
             "From the hand-off SDC at ss_100C_1v60, as sign-off timed them. An input budget is",
             "the external delay before the block's pin, an output budget the delay that the",
             "chip needs after it, both counted from the clock's edge named in the last column.",
             "Where that is the mean arrival at the block's registers, each hand-off SDC names the",
             "register clock pin and gives its clock latency at that corner in its closing",
             "comment.", ""]
    for mode in MODES:
        text = read(os.path.join(handoff, "%s_%s_ss_100C_1v60.sdc" % (DESIGN, mode)))
        lines += ["%s mode" % mode.capitalize(), "~" * (len(mode) + 5), ""]
        lines += table(["Ports", "Delay", "Clock", "Min (ns)", "Max (ns)", "Counted from"],
                       port_budgets(text, mode), [24, 8, 9, 9, 9, 41])
        bounds = max_delays(text)
        if bounds:
            lines.append("Bounded paths to ports: " + "; ".join(
                "%s at most %.3f ns from %s%s" % (p, v, f or "any start",
                                                  ", clock latency ignored" if ign else "")
                for p, f, v, ign in bounds) + ".")
            lines.append("")
        held = case_ports(text)
        if held:
            lines.append("Held by case analysis in this mode: " + ", ".join(held) + ".")
            lines.append("")
    return lines


def insertion_tables(figures, reports, prefix):
    rows = []
    for mode in ("full", "fallback"):
        for short, corner in CORNERS:
            key = "clock_arrival_clk_link_%s_%s_ns" % (mode, corner)
            if key not in figures:
                raise InputError("sign-off report: no %s" % key)
            latest = skew = ""
            if short != "tt":
                text = read(os.path.join(reports, "%s_%s_%s.rpt" % (prefix, mode, short)))
                match = re.match(r"clk_link %s %s: insertion ([\d.]+) ns \(limit [\d.]+\), skew ([\d.]+) ns"
                                 % (mode, short), text)
                if not match:
                    raise InputError("insertion report %s %s: unparsed first line" % (mode, short))
                latest, skew = match.group(1), match.group(2)
            rows.append([mode, corner, "%.3f" % figures[key], latest or "not run",
                         skew or "not run"])
    lines = ["clk_link insertion by mode and corner", "-------------------------------------", "",
             "Insertion of clk_link from the word clock's pin (clk_hs at full rate, clk_ls in",
             "fallback) to the registers, which the PHY's own timing must assume. The mean is",
             "sign-off's figure; the latest sink and the skew come from the flow's insertion check",
             "on the same netlist, which runs at ss and ff only. The limit on the latest sink is",
             "3.5 ns at ss.", ""]
    lines += table(["Mode", "Corner", "Mean (ns)", "Latest sink (ns)", "Skew (ns)"], rows,
                   [12, 18, 14, 18, 14])
    return lines


def scan_tables(text, trace_text):
    rows = []
    for line in text.splitlines():
        match = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if match:
            k = int(match.group(1))
            domain = match.group(2).split("/")[0]
            if domain.startswith("u_clock_mux"):
                domain = "clk_link"
            rows.append(["%d" % k, "scan_in[%d]" % k, "scan_out[%d]" % k, domain, match.group(3)])
    if len(rows) != 12:
        raise InputError("scan chain report: %d chains, expected 12" % len(rows))
    # the lengths traced in a later netlist, whose chains keep the stitched domains
    if trace_text is not None:
        lengths = dict(re.findall(r"^trace: chain\s+(\d+)\s+(\d+) flops", trace_text, re.M))
        if len(lengths) != 12:
            raise InputError("scan trace: %d chains, expected 12" % len(lengths))
        for row in rows:
            row[4] = lengths[row[0]]
    lines = ["Scan chains", "-----------", "",
             "Chain k runs from scan_in[k] to scan_out[k]. Each stays within the registers of one",
             "functional clock domain, all of which shift on scan_clk in scan mode.", ""]
    lines += table(["Chain", "Input", "Output", "Domain", "Flops"], rows, [8, 14, 14, 14, 10])
    return lines


def power_tables(figures):
    needed = ("power_mw", "workload_ns", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "macro_power_mw", "ir_drop_mv", "ir_drop_pct")
    for key in needed:
        if key not in figures:
            raise InputError("sign-off report: no %s" % key)
    total = figures["power_mw"]
    rows = [
        ["total power", "%.1f mW" % total],
        ["of it in the nine SRAMs (estimate, typical-only view)", "%.1f mW" % figures["macro_power_mw"]],
        ["of it in the clock network", "%.1f mW" % figures["clock_power_mw"]],
        ["leakage", "%.2f mW" % figures["leakage_power_mw"]],
        ["mean current in VDD and in VSS at 1.8 V", "%.1f mA" % (total / VDD_VOLTS)],
        ["worst static IR drop inside the block, either rail (estimate)",
         "%.1f mV, %.2f%% of 1.8 V" % (figures["ir_drop_mv"], figures["ir_drop_pct"])],
        ["left of the 3%% limit (%.0f mV) for the chip's grid to the block's pins"
         % (IR_LIMIT_PCT / 100 * 1800), "%.1f mV, %.2f%%" % (IR_LIMIT_PCT / 100 * 1800 - figures["ir_drop_mv"],
                                                    IR_LIMIT_PCT - figures["ir_drop_pct"])],
    ]
    lines = ["Power and IR drop", "-----------------", "",
             "Sign-off's figures at tt_025C_1v80 in full mode, averaged over the testbench's",
             "workload test (%.1f us of traffic at the signed-off periods). The SRAMs have a typical"
             % (figures["workload_ns"] / 1000),
             "view only, so their power, the IR drop and the SRAM read-path slacks are estimates.", ""]
    lines += table(["Figure", "Value"], rows, [70, 30])
    return lines


def switch_tables(text):
    rows = []
    sections = re.split(r"\n(Zero delay|SDF at ss|SDF at ff)\n-+\n", text)
    if len(sections) != 7:
        raise InputError("switch report: expected three runs")
    for title, body in zip(sections[1::2], sections[2::2]):
        phases = re.search(r"every phase: high at least ([\d.]+) ns, low at least ([\d.]+) ns, "
                           r"over (\d+) phases", body)
        faults = re.search(r"short phases (\d+), unknown levels (\d+), crc failures (\d+)", body)
        locks = [int(m.group(1)) for m in re.finditer(
            r"^\s*(?:power-up|\d+ to \w+|rst_link_n at \w+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+(\d+)\s+\d+\s+pass$",
            body, re.M)]
        fails = re.findall(r"^\s*(?:power-up|\d+ to \w+|rst_link_n at \w+)\s.*\s(?!pass)\w+$", body, re.M)
        if not phases or not faults or len(locks) < 2:
            raise InputError("switch report (%s): unparsed" % title)
        rows.append([title, phases.group(1), phases.group(2), phases.group(3), max(locks),
                     "%s, %s, %s" % faults.groups(), "pass" if not fails else "FAIL"])
    if "Failed runs: none" not in text:
        raise InputError("switch report: a run failed")
    lines = ["Rate-switch runs", "----------------", "",
             "The switch test on the final netlist: seventeen switches under traffic and a",
             "reset, with zero delay and with SDF at ss and ff. Limits: every clk_link phase at",
             "the mux output at least 6.3 ns, frame lock within 400 clk_ref cycles of the request.",
             ""]
    lines += table(["Run", "Shortest high (ns)", "Shortest low (ns)", "Phases",
                    "Worst lock (clk_ref cycles)", "Short, unknown, CRC", "Result"], rows,
                   [14, 13, 13, 10, 14, 16, 10])
    return lines


def slack_tables(readback_text):
    rows = []
    for line in readback_text.splitlines():
        match = re.match(r"^(full|fallback|shift)\s+(\S+)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+"
                         r"(-?[\d.]+)\s+(match|MISMATCH)$", line)
        if match:
            rows.append(list(match.groups()))
    if len(rows) != 18 or "read-back: PASS" not in readback_text:
        raise InputError("read-back report: expected 18 matching rows and a pass")
    merged = collections.OrderedDict()
    for mode, corner, check, value, signoff, diff, result in rows:
        merged.setdefault((mode, corner), {})[check] = (signoff, value)
    table_rows = [[m, c, v["setup"][0], v["hold"][0], v["setup"][1], v["hold"][1]]
                  for (m, c), v in merged.items()]
    lines = ["Worst slack by mode and corner", "------------------------------", "",
             "Sign-off's worst slack, and the hand-off read-back: the logical netlist, the corner's",
             "SPEF and the mode's SDC read in a fresh OpenSTA session with the kit's Liberty.", ""]
    lines += table(["Mode", "Corner", "Setup (ns)", "Hold (ns)", "Read-back setup", "Read-back hold"],
                   table_rows, [12, 18, 14, 14, 16, 16])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff/milbank_rx/report.json")
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--chains", default="build/flow/scan_chains.rpt")
    parser.add_argument("--trace", help="scan trace of the netlist, where flops joined the chains later")
    parser.add_argument("--insertion", default="eco_insertion", help="name stem of the insertion reports")
    parser.add_argument("--run", required=True, help="the run that made the inputs, for the header")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    args = parser.parse_args()
    try:
        figures = json.loads(read(args.signoff))["figures"]
        lines = ["..", "   Generated by scripts/integration_tables.py (make integration-tables); do not",
                 "   edit. The figures come from %s." % args.run, "",
                 "Tables from the release run", "===========================", "",
                 "All figures below come from %s." % args.run, ""]
        lines += pin_tables(read(os.path.join(args.handoff, DESIGN + ".lef")))
        lines += budget_tables(args.handoff)
        lines += insertion_tables(figures, args.reports, args.insertion)
        lines += slack_tables(read(os.path.join(args.handoff, "readback.rpt")))
        lines += scan_tables(read(args.chains), read(args.trace) if args.trace else None)
        lines += power_tables(figures)
        lines += switch_tables(read(os.path.join(args.handoff, DESIGN + "_switch_test.rst")))
    except InputError as error:
        print("integration tables: %s" % error, file=sys.stderr)
        return 1
    with open(args.out, "w") as f:
        f.write("\n".join(lines).rstrip() + "\n")
    print("integration tables: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
