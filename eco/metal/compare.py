import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from cones import components  # noqa: E402


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        sys.exit(f"compare: no {name} section")
    return match.group(1)


def nets(text):
    found = {}
    for entry in re.split(r";\s*\n", section(text, "NETS")):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            found[words[1]] = entry.strip()
    return found


def wire_length(entry, units):
    """Length of a net's routing, by layer, in um."""
    lengths = {}
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        last = None
        for x, y in points:
            if last is not None:
                x_value = last[0] if x == "*" else int(x)
                y_value = last[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x_value - last[0]) + abs(y_value - last[1])) / units
                last = (x_value, y_value)
            else:
                last = (int(x), int(y))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start_text = open(args.start).read()
    final_text = open(args.final).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))

    start_cells = components(args.start)
    final_cells = components(args.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1] != final_cells[name][1])

    start_nets = nets(start_text)
    final_nets = nets(final_text)
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    changed = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])

    lines = [f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved"]
    lines += [f"  added {name}" for name in added] + [f"  removed {name}" for name in removed]
    lines += [f"  resized {name}" for name in resized] + [f"  moved {name}" for name in moved]
    for name in ("SPECIALNETS", "PINS", "DIEAREA", "ROWS"):
        if name == "DIEAREA":
            same = re.search(r"^DIEAREA.*$", start_text, re.M).group(0) == re.search(r"^DIEAREA.*$", final_text, re.M).group(0)
        elif name == "ROWS":
            same = re.findall(r"^ROW .*$", start_text, re.M) == re.findall(r"^ROW .*$", final_text, re.M)
        else:
            same = section(start_text, name) == section(final_text, name)
        lines.append(f"{name.lower()}: {'unchanged' if same else 'CHANGED'}")
    lines.append(f"nets: {len(changed) + len(new_nets)} routed again ({len(new_nets)} new, {len(changed)} changed), "
                 f"{len(gone_nets)} gone")
    total_before = total_after = 0.0
    for name in new_nets + changed:
        before = wire_length(start_nets.get(name, ""), units)
        after = wire_length(final_nets[name], units)
        total_before += sum(before.values())
        total_after += sum(after.values())
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(after.items()))
        lines.append(f"  {name}: {sum(before.values()):.1f} um before, {sum(after.values()):.1f} um after ({layers})")
    lines.append(f"wire: {total_before:.1f} um before, {total_after:.1f} um after, "
                 f"{total_after - total_before:+.1f} um")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 0


sys.exit(main())
