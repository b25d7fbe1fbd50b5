#!/usr/bin/env python3
import argparse
import filecmp
import re
import subprocess
import sys
from pathlib import Path

# layers of the kit's GDS (layer, datatype) that the comparison reads
GDS_LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}

XOR_SCRIPT = r"""
import sys
import klayout.db as db
first = db.Layout(); first.read(sys.argv[1])
second = db.Layout(); second.read(sys.argv[2])
store = db.DeepShapeStore()
store.threads = 4
for spec in sys.argv[3:]:
    name, layer, datatype = spec.split(":")
    regions = []
    for layout in (first, second):
        index = layout.find_layer(int(layer), int(datatype))
        region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index), store)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    difference.merge()
    print("%s %d %.3f" % (name, difference.count(), difference.area() * first.dbu * first.dbu))
"""


def spef_nets(path):
    """Total capacitance of each net of a SPEF file."""
    nets = {}
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*") and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, key, capacitance = line.split()[:3]
                nets[names.get(key, key)] = float(capacitance)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare two sets of hand-off views.")
    parser.add_argument("--before", required=True, help="folder of the earlier views")
    parser.add_argument("--after", required=True, help="folder of the later views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="compare this view alone, such as milbank_rx.gds")
    parser.add_argument("--skip", action="append", default=[], help="leave out this view")
    args = parser.parse_args()
    before = Path(args.before)
    after = Path(args.after)
    names = sorted({p.name for p in before.glob("milbank_rx*")} | {p.name for p in after.glob("milbank_rx*")})
    names = [name for name in names if name not in args.skip and (args.only is None or name == args.only)]
    if not names:
        sys.exit("compare_views: no views found")
    lines = []
    for name in names:
        first, second = before / name, after / name
        if not first.exists() or not second.exists():
            lines.append(f"{name}: only in {'the later' if second.exists() else 'the earlier'} views")
            continue
        if filecmp.cmp(first, second, shallow=False):
            lines.append(f"{name}: identical")
            continue
        if name.endswith(".spef"):
            old, new = spef_nets(first), spef_nets(second)
            changed = sorted(n for n in set(old) | set(new) if old.get(n) != new.get(n))
            detail = ", ".join(f"{n} {old.get(n, 0):.4f} -> {new.get(n, 0):.4f}" for n in changed[:12])
            lines.append(f"{name}: {len(changed)} nets differ in capacitance: {detail}")
        elif name.endswith(".gds"):
            result = subprocess.run([sys.executable, "-c", XOR_SCRIPT, str(first), str(second)] +
                                    [f"{k}:{v[0]}:{v[1]}" for k, v in GDS_LAYERS.items()],
                                    capture_output=True, text=True)
            if result.returncode != 0 or len(result.stdout.split("\n")) < len(GDS_LAYERS):
                sys.exit(f"compare_views: the GDS comparison failed: {result.stderr[-300:]}")
            parts = []
            for row in result.stdout.split("\n"):
                if row.strip():
                    layer, count, area = row.split()
                    parts.append(f"{layer} {count} shapes ({float(area):.2f} um2)" if int(count) else f"{layer} 0")
            lines.append(f"{name}: XOR by layer: " + ", ".join(parts))
        else:
            diff = subprocess.run(["diff", str(first), str(second)], capture_output=True, text=True).stdout
            changed = [row for row in diff.split("\n") if row[:2] in ("< ", "> ")]
            lines.append(f"{name}: {len(changed)} lines differ")
            lines += ["    " + row[:150] for row in changed[:8]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
