#!/usr/bin/env python3
# Autoharp-NAT design description of a patched copy

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(
    description="Write SRC_DIR/design.json: design.json with its RTL, model and bench paths moved into SRC_DIR.")
parser.add_argument("src_dir", help="patched copy of rtl/, model/ and tb/, relative to the project's root")
parser.add_argument("--design", default="design.json")
arguments = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)
src_dir = os.path.relpath(arguments.src_dir)
copied = ("rtl", "model", "tb")
missing = []


# Move one path into the copy if its folder was copied
def moved(path):
    if path.split("/")[0] not in copied:
        return path
    new_path = f"{src_dir}/{path}"
    if not os.path.exists(new_path):
        missing.append(new_path)
    return new_path


with open(arguments.design) as stream:
    design = json.load(stream)

# Move the sources, the bench and the reference model
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
if design.get("model"):
    design["model"] = moved(design["model"])

if missing:
    for path in missing:
        print(f"ERROR {path} is missing from the patched copy")
    sys.exit(1)

# Write the description beside the copy
output = os.path.join(src_dir, "design.json")
with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"Wrote {output} with {len(design['files'])} RTL files and {len(bench['files'])} bench files from {src_dir}")
