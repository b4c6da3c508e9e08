#!/usr/bin/env python3
# Autoharp-NAT final layout comparison

import argparse
import hashlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Compare two final layouts of one build: the DEF text and every shape of every layer of the GDS.")
parser.add_argument("first", help="build folder holding 7_final.def and 7_final.gds")
parser.add_argument("second", help="build folder to compare with")
arguments = parser.parse_args()


def fail(message):
    print(f"compare_final: FAIL {message}")
    sys.exit(1)


# Digest the DEF
# Only the header lines that name the writing tool or the date may differ.
def def_digest(path):
    digest = hashlib.sha256()
    lines = 0
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or line.startswith("VERSION"):
                    continue
                digest.update(line.encode())
                lines += 1
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if lines == 0:
        fail(f"{path} holds no DEF lines")
    return digest.hexdigest(), lines


# Digest the GDS shapes of each layer, flattened from the top cell
def gds_digests(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(tops[0].begin_shapes_rec(index))
        region.merged_semantics = False
        polygons = sorted(str(polygon) for polygon in region.each())
        text = "\n".join(polygons)
        digests[f"{info.layer}/{info.datatype}"] = (hashlib.sha256(text.encode()).hexdigest(), len(polygons))
    if not digests:
        fail(f"{path} has no layers")
    return digests


# Compare both builds
first_def, first_lines = def_digest(f"{arguments.first}/7_final.def")
second_def, second_lines = def_digest(f"{arguments.second}/7_final.def")
print(f"DEF: {first_lines} and {second_lines} lines, {'equal' if first_def == second_def else 'DIFFERENT'}")
first_gds = gds_digests(f"{arguments.first}/7_final.gds")
second_gds = gds_digests(f"{arguments.second}/7_final.gds")
different = []
for layer in sorted(set(first_gds) | set(second_gds)):
    if first_gds.get(layer) != second_gds.get(layer):
        different.append(layer)
shapes = sum(count for _, count in first_gds.values())
print(f"GDS: {len(first_gds)} and {len(second_gds)} layers, {shapes} shapes in the first, "
      f"{len(different)} layers different{': ' + ', '.join(different) if different else ''}")
if first_def != second_def or different:
    print("compare_final: the layouts differ")
    sys.exit(1)
print("compare_final: the layouts are equal")
