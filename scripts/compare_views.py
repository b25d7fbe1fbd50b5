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


class LefError(Exception):
    pass


# statements of a LEF abstract that the comparison reads; any other stops it
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "CLEARANCEMEASURE",
                     "MANUFACTURINGGRID", "FIXEDMASK"}


def lef_statements(path):
    """The statements of a LEF file, each a list of words, with END lines as statements of their own."""
    statements = []
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in re.findall(r'"[^"]*"|#.*|;|[^\s;]+', line):
                if word.startswith("#"):
                    break
                if word == ";":
                    statements.append((number, words))
                    words = []
                    continue
                if not words and word == "END":
                    words = ["END"]
                    continue
                if words == ["END"]:
                    statements.append((number, ["END", word]))
                    words = []
                    continue
                words.append(word)
            # blocks open and close without a semicolon
            if words and words[0] in ("MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS") and len(words) <= 2:
                statements.append((number, words))
                words = []
            elif words in (["PORT"], ["OBS"], ["END"]):
                statements.append((number, words))
                words = []
    if words:
        raise LefError(f"{path}: the file ends inside a statement: {' '.join(words)}")
    return statements


def lef_number(text):
    return round(float(text) * 10000)


def lef_geometry(statements, index, path):
    """Shapes of a PORT or OBS block up to its END, as a sorted tuple, and the index after it."""
    shapes = []
    layer = None
    while index < len(statements):
        number, words = statements[index]
        index += 1
        keyword = words[0]
        if words == ["END"]:
            return tuple(sorted(shapes)), index
        if keyword == "LAYER":
            layer = " ".join(words[1:])
        elif keyword in ("RECT", "POLYGON", "PATH"):
            values = words[1:]
            mask = ""
            if values and values[0] == "MASK":
                mask, values = f"MASK {values[1]}", values[2:]
            points = [lef_number(value) for value in values if value not in ("(", ")")]
            if keyword == "RECT":
                if len(points) != 4:
                    raise LefError(f"{path}:{number}: RECT needs four numbers")
                points = [min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3])]
            shapes.append((layer or "", keyword, mask, tuple(points)))
        elif keyword in ("WIDTH", "CLASS", "VIA"):
            values = tuple(f"{float(word):g}" if re.fullmatch(r"-?[\d.]+", word) else word for word in words[1:])
            shapes.append((layer or "", keyword, "", values))
        else:
            raise LefError(f"{path}:{number}: unknown statement {keyword} in a shape list")
    raise LefError(f"{path}: the file ends inside a PORT or OBS block")


def parse_lef(path):
    """Header, macro statements, pins and obstructions of a LEF abstract with one macro."""
    statements = lef_statements(path)
    header = []
    macro = None
    index = 0
    while index < len(statements):
        number, words = statements[index]
        index += 1
        keyword = words[0]
        if keyword in HEADER_STATEMENTS:
            header.append(" ".join(words))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while statements[index][1] != ["END", keyword]:
                header.append(" ".join(statements[index][1]))
                index += 1
            index += 1
        elif keyword == "MACRO":
            if macro is not None:
                raise LefError(f"{path}:{number}: a second MACRO; one macro is expected")
            macro = {"name": words[1], "statements": [], "pins": {}, "obstructions": ()}
            index = parse_macro(statements, index, path, macro)
        elif words == ["END", "LIBRARY"]:
            break
        else:
            raise LefError(f"{path}:{number}: unknown statement {keyword}")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    return header, macro


def parse_macro(statements, index, path, macro):
    while index < len(statements):
        number, words = statements[index]
        index += 1
        keyword = words[0]
        if words == ["END", macro["name"]]:
            return index
        if keyword in MACRO_STATEMENTS:
            macro["statements"].append(" ".join(words))
        elif keyword == "OBS":
            macro["obstructions"], index = lef_geometry(statements, index, path)
        elif keyword == "PIN":
            name = words[1]
            pin = {"statements": [], "antenna": {}, "ports": []}
            model = ""
            while statements[index][1] != ["END", name]:
                number, words = statements[index]
                index += 1
                keyword = words[0]
                if keyword == "PORT":
                    port, index = lef_geometry(statements, index, path)
                    pin["ports"].append(port)
                elif keyword == "ANTENNAMODEL":
                    model = words[1]
                elif keyword.startswith("ANTENNA"):
                    layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
                    key = " ".join(part for part in (model, keyword, layer) if part)
                    pin["antenna"].setdefault(key, []).append(words[1])
                elif keyword in PIN_STATEMENTS:
                    pin["statements"].append(" ".join(words))
                else:
                    raise LefError(f"{path}:{number}: unknown statement {keyword} in pin {name}")
            index += 1
            pin["ports"] = sorted(pin["ports"])
            if name in macro["pins"]:
                raise LefError(f"{path}:{number}: pin {name} appears twice")
            macro["pins"][name] = pin
        else:
            raise LefError(f"{path}:{number}: unknown statement {keyword} in macro {macro['name']}")
    raise LefError(f"{path}: the file ends inside macro {macro['name']}")


def shape_text(shape):
    layer, keyword, mask, values = shape
    numbers = " ".join(f"{value / 10000:.4f}".rstrip("0").rstrip(".") if isinstance(value, int) else value
                       for value in values)
    return " ".join(part for part in (layer, keyword, mask, numbers) if part)


def shape_changes(old, new):
    """Shapes in only one of two lists, a few of each."""
    removed = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    parts = [f"only before: {shape_text(shape)}" for shape in removed[:3]]
    parts += [f"only after: {shape_text(shape)}" for shape in added[:3]]
    if len(removed) + len(added) > len(parts):
        parts.append(f"{len(removed) + len(added) - len(parts)} more")
    return "; ".join(parts) or "the same shapes in another grouping"


def lef_layers(macro):
    layers = {shape[0] for shape in macro["obstructions"]}
    for pin in macro["pins"].values():
        layers |= {shape[0] for port in pin["ports"] for shape in port}
    return layers


def supply_pins(macro):
    return {name: " ".join(s for s in pin["statements"] if s.startswith("USE"))
            for name, pin in macro["pins"].items() if {"USE POWER", "USE GROUND"} & set(pin["statements"])}


def compare_lef(first, second):
    """Differences outside the antenna figures, and the antenna figures that changed by pin."""
    old_header, old = parse_lef(first)
    new_header, new = parse_lef(second)
    faults = []
    if old_header != new_header:
        faults.append(f"header: {'; '.join(old_header)} -> {'; '.join(new_header)}")
    if old["name"] != new["name"]:
        faults.append(f"macro name: {old['name']} -> {new['name']}")
    old_size = [s for s in old["statements"] if s.startswith("SIZE ")]
    new_size = [s for s in new["statements"] if s.startswith("SIZE ")]
    if old_size != new_size:
        faults.append(f"size: {' '.join(old_size) or 'none'} -> {' '.join(new_size) or 'none'}")
    old_other = sorted(s for s in old["statements"] if not s.startswith("SIZE "))
    new_other = sorted(s for s in new["statements"] if not s.startswith("SIZE "))
    if old_other != new_other:
        faults.append(f"macro statements: {'; '.join(old_other)} -> {'; '.join(new_other)}")
    old_layers, new_layers = lef_layers(old), lef_layers(new)
    if old_layers != new_layers:
        faults.append(f"layers: {' '.join(sorted(old_layers))} -> {' '.join(sorted(new_layers))}")
    old_supplies, new_supplies = supply_pins(old), supply_pins(new)
    if old_supplies != new_supplies:
        faults.append(f"supply pins: {', '.join(f'{k} {v}' for k, v in sorted(old_supplies.items()))} -> "
                      f"{', '.join(f'{k} {v}' for k, v in sorted(new_supplies.items()))}")
    only_old = sorted(set(old["pins"]) - set(new["pins"]))
    only_new = sorted(set(new["pins"]) - set(old["pins"]))
    if only_old:
        faults.append(f"pins only before: {' '.join(only_old)}")
    if only_new:
        faults.append(f"pins only after: {' '.join(only_new)}")
    antenna = []
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][name], new["pins"][name]
        kind = "supply pin" if name in old_supplies else "pin"
        if sorted(before["statements"]) != sorted(after["statements"]):
            faults.append(f"{kind} {name}: {'; '.join(before['statements'])} -> {'; '.join(after['statements'])}")
        if before["ports"] != after["ports"]:
            old_shapes = [shape for port in before["ports"] for shape in port]
            new_shapes = [shape for port in after["ports"] for shape in port]
            faults.append(f"{kind} {name} shapes: {shape_changes(old_shapes, new_shapes)}")
        if before["antenna"] != after["antenna"]:
            keys = sorted(set(before["antenna"]) | set(after["antenna"]))
            changes = [f"{key} {' '.join(before['antenna'].get(key, ['-']))} -> "
                       f"{' '.join(after['antenna'].get(key, ['-']))}"
                       for key in keys if before["antenna"].get(key) != after["antenna"].get(key)]
            antenna.append(f"{name}: {', '.join(changes)}")
    if old["obstructions"] != new["obstructions"]:
        faults.append(f"obstructions: {shape_changes(old['obstructions'], new['obstructions'])}")
    return faults, antenna, len(old["pins"])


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
    failed = []
    for name in names:
        first, second = before / name, after / name
        if not first.exists() or not second.exists():
            lines.append(f"{name}: only in {'the later' if second.exists() else 'the earlier'} views")
            if name.endswith(".lef"):
                failed.append(name)
            continue
        if filecmp.cmp(first, second, shallow=False):
            lines.append(f"{name}: identical")
            continue
        if name.endswith(".lef"):
            try:
                faults, antenna, pins = compare_lef(first, second)
            except (LefError, ValueError, IndexError) as error:
                sys.exit(f"compare_views: the LEF comparison failed: {error}")
            if faults:
                failed.append(name)
                lines.append(f"{name}: DIFFERS outside the antenna figures, in {len(faults)} "
                             f"{'item' if len(faults) == 1 else 'items'}")
                lines += ["    " + fault for fault in faults]
            else:
                lines.append(f"{name}: equal in size, pins, pin shapes, layers, supply pins and obstructions")
            lines.append(f"{name}: antenna figures differ on {len(antenna)} of {pins} pins (before -> after)")
            lines += ["    " + row for row in antenna]
        elif name.endswith(".spef"):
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
    if failed:
        print(f"compare_views: {' '.join(failed)} differs outside the antenna figures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
