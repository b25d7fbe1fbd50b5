#!/usr/bin/env python3
"""Power-up trace of the clock mux from a VCD file of a netlist simulation.

Usage: power_up_trace.py WAVE.vcd SCOPE TITLE REPORT

Reads the value changes of the word clock ports, the glitch-free mux's gate latches (D,
GATE_N, RESET_B, Q), its source gates and its root (clk_link) under SCOPE (the design's
instance in the bench), and writes an RST report: each signal's first known value and its
first changes, every time at which the root output goes unknown after time zero, and the root's
first edge between known values with any unknown value from then on. The report describes; it
passes or fails nothing. It stops with an error when the file or a signal is missing, or when a
value-change line cannot be read.
"""
import sys

SIGNALS = [
    "clk_hs", "clk_ls",
    "u_clock_mux.u_latch_hs.D", "u_clock_mux.u_latch_hs.RESET_B", "u_clock_mux.u_latch_hs.GATE_N",
    "u_clock_mux.u_latch_hs.Q",
    "u_clock_mux.u_latch_ls.D", "u_clock_mux.u_latch_ls.RESET_B", "u_clock_mux.u_latch_ls.GATE_N",
    "u_clock_mux.u_latch_ls.Q",
    "u_clock_mux.u_gate_hs.X", "u_clock_mux.u_gate_ls.X", "u_clock_mux.u_root.Y",
]
ROOT = "u_clock_mux.u_root.Y"
SHOWN = 6


def read(path, scope):
    wanted = {scope + "." + name: name for name in SIGNALS}
    codes = {}
    changes = {name: [] for name in SIGNALS}
    stack = []
    time = 0
    with open(path) as wave:
        for line in wave:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                full = ".".join(stack + [words[4]])
                if full in wanted:
                    codes.setdefault(words[3], []).append(wanted[full])
            elif words[0] == "$enddefinitions":
                break
        for line in wave:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] in "01xXzZ":
                for name in codes.get(line[1:], ()):
                    changes[name].append((time, line[0].lower()))
            elif line[0] in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    raise SystemExit(f"power_up_trace: unreadable line {line!r}")
                for name in codes.get(parts[1], ()):
                    changes[name].append((time, parts[0][1:].lower()))
            else:
                raise SystemExit(f"power_up_trace: unreadable line {line!r}")
    missing = [name for name in SIGNALS if not changes[name]]
    if missing:
        raise SystemExit("power_up_trace: not in the file: " + ", ".join(missing))
    return changes, time


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    path, scope, title, report = sys.argv[1:]
    changes, end = read(path, scope)
    lines = [title, "=" * len(title), "",
             f"Value changes in {path.split('/')[-1]} up to {end} ps, under {scope}. Times in ps.", ""]
    width = max(len(name) for name in SIGNALS)
    lines += ["=" * width + "  " + "=" * 12 + "  " + "=" * 60,
              f"{'signal':{width}}  {'known from':12}  changes",
              "=" * width + "  " + "=" * 12 + "  " + "=" * 60]
    for name in SIGNALS:
        known = next((t for t, v in changes[name] if v in "01"), None)
        text = " ".join(f"{t}:{v}" for t, v in changes[name][:SHOWN])
        if len(changes[name]) > SHOWN:
            text += f" and {len(changes[name]) - SHOWN} more"
        lines.append(f"{name:{width}}  {str(known) if known is not None else 'never':12}  {text}")
    lines.append("=" * width + "  " + "=" * 12 + "  " + "=" * 60)
    unknown = [t for t, v in changes[ROOT] if v not in "01" and t > 0]
    lines += ["", "clk_link root unknown after time zero at: " + (", ".join(f"{t} ps" for t in unknown)
                                                          if unknown else "never")]
    edge = None
    previous = None
    for t, v in changes[ROOT]:
        if previous in ("0", "1") and v in ("0", "1") and v != previous:
            edge = t
            break
        previous = v
    if edge is None:
        lines.append("clk_link root: no edge between known values up to the end")
    else:
        late = [t for t, v in changes[ROOT] if v not in "01" and t >= edge]
        lines.append(f"clk_link root: first edge at {edge} ps, unknown from its first edge on at: "
                     + (", ".join(f"{t} ps" for t in late) if late else "never"))
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
