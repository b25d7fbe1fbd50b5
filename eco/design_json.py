#!/usr/bin/env python3
"""Write the design description of the patched copy, with its sources and bench named from the
repository's root, as the sign-off command reads them."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.source, "design.json")) as stream:
    design = json.load(stream)


def moved(paths):
    found = [os.path.join(args.source, path) for path in paths]
    for path in found:
        if not os.path.exists(path):
            raise SystemExit("design_json: %s is missing" % path)
    return found


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
