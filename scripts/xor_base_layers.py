#!/usr/bin/env python3
# Autoharp-NAT base layer XOR

import argparse
import math
import os
import re
import sys
import time

import klayout.db as db

# Base layers of ASAP7
# Numbers as in the platform's layer properties (KLayout/asap7.lyp). Every number up to
# M1 (19) is compared, with every datatype, pins included. The threshold, SRAM and
# trench markers and the cell boundary are drawn by the cells, so they belong to the
# base too.
LAST_FRONT_END_LAYER = 19
BASE_LAYERS = {
    1: "well",
    2: "fin",
    3: "P_SUB",
    7: "Gate",
    8: "Dummy",
    10: "GCut",
    11: "Active",
    12: "Nselect",
    13: "Pselect",
    16: "LIG",
    17: "LISD",
    18: "V0",
    19: "M1",
    29: "V0.LABEL",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAMDRC",
    100: "BOUNDARY",
    110: "SRAMVT",
}
UPPER_LAYERS = {
    20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9",
    95: "V9", 101: "TEXT", 235: "DIEAREA",
}

# A placed block always has shapes on these
REQUIRED_LAYERS = [(2, 0), (7, 0), (11, 0), (18, 0), (19, 0), (100, 0)]

SITE_UM = 0.054
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class CheckError(Exception):
    pass


def layer_name(layer, datatype):
    return f"{BASE_LAYERS.get(layer, UPPER_LAYERS.get(layer, '?'))} {layer}/{datatype}"


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    print(f"Reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CheckError(f"{path} has no cell {top_name} (top cells: {tops})")
    if top.parent_cells() != 0:
        raise CheckError(f"{top_name} in {path} is not a top cell")
    return layout, top


def is_base(layer):
    return 0 <= layer <= LAST_FRONT_END_LAYER or layer in BASE_LAYERS


def base_layers(layout, path):
    found = set()
    other = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if is_base(info.layer):
            found.add((info.layer, info.datatype))
        elif info.layer not in UPPER_LAYERS:
            other.add((info.layer, info.datatype))
    # The DEF reader's placement blockages and regions have no number in the layer
    # map, so the GDS writer gives them free numbers above M1. They are not compared.
    if other:
        names = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(other))
        print(f"Not compared in {path}, neither base nor metal: {names}")
    if not found:
        raise CheckError(f"{path} holds no base layer")
    return found


def has_shapes(layout, top, index):
    return not layout.begin_shapes(top, index).at_end()


# Return the differences of every base layer, by (layer, datatype)
def compare(base_path, revised_path, top_name, threads, tile_um, diff_path=None):
    start = time.time()
    base, base_top = read_gds(base_path, top_name)
    revised, revised_top = read_gds(revised_path, top_name)
    if abs(base.dbu - revised.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} um in {base_path}, {revised.dbu} um in {revised_path}")
    print(f"Read both files in {time.time() - start:.1f} s")

    # Collect the layers of both files
    pairs = sorted(base_layers(base, base_path) | base_layers(revised, revised_path))
    if not pairs:
        raise CheckError("the list of base layers is empty")
    for layout, top, path in ((base, base_top, base_path), (revised, revised_top, revised_path)):
        empty = [pair for pair in REQUIRED_LAYERS if not has_shapes(layout, top, layout.layer(*pair))]
        if empty:
            names = ", ".join(layer_name(*pair) for pair in empty)
            raise CheckError(f"{top_name} in {path} has no shapes on {names}")
    print(f"Comparing {len(pairs)} layers: " + ", ".join(layer_name(*pair) for pair in pairs))

    # XOR flat in tiles, every layer in one pass
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.tile_border(0.0, 0.0)
    results = {}
    for number, (layer, datatype) in enumerate(pairs):
        processor.input(f"base{number}", base.begin_shapes(base_top, base.layer(layer, datatype)))
        processor.input(f"revised{number}", revised.begin_shapes(revised_top, revised.layer(layer, datatype)))
        results[(layer, datatype)] = db.Region()
        processor.output(f"diff{number}", results[(layer, datatype)])
        processor.queue(f"_output(diff{number}, base{number} ^ revised{number})")
    box = base_top.dbbox() + revised_top.dbbox()
    tiles = math.ceil(box.width() / tile_um) * math.ceil(box.height() / tile_um)
    print(f"XOR over {box.width():.1f} x {box.height():.1f} um in {tiles} tiles of {tile_um:g} um on {threads} threads")
    xor_start = time.time()
    processor.execute("base layer XOR")
    print(f"XOR done in {time.time() - xor_start:.1f} s")

    # Merge the pieces that tiles cut apart
    for pair in pairs:
        results[pair] = results[pair].merged()

    if diff_path:
        output = db.Layout()
        output.dbu = base.dbu
        cell = output.create_cell(f"{top_name}_xor")
        for (layer, datatype), region in results.items():
            if not region.is_empty():
                cell.shapes(output.layer(layer, datatype)).insert(region)
        output.write(diff_path)
        print(f"Wrote the differences to {diff_path}")
    print(f"Total time {time.time() - start:.1f} s")
    return results, base.dbu


def report(results, dbu):
    failures = 0
    for (layer, datatype), region in sorted(results.items()):
        count = region.count()
        if count:
            failures += 1
            area = region.area() * dbu * dbu
            box = region.bbox().to_dtype(dbu)
            print(f"FAIL {layer_name(layer, datatype):16s} {count} differences, {area:.4f} um2, within {box}")
        else:
            print(f"PASS {layer_name(layer, datatype):16s} no difference")
    return failures


def run_check(base_path, revised_path, arguments):
    try:
        results, dbu = compare(base_path, revised_path, arguments.top, arguments.threads, arguments.tile_um, arguments.diff)
    except CheckError as error:
        print(f"FAIL {error}")
        return 2, {}
    failures = report(results, dbu)
    if failures:
        print(f"FAIL {failures} of {len(results)} base layers of {revised_path} differ from {base_path}")
        return 1, results
    print(f"PASS all {len(results)} base layers of {revised_path} equal {base_path}")
    return 0, results


# Copy the base GDS with the standard cell nearest the centre moved east, and
# return the box that the cell covers before and after the move
def write_moved_cell(base_path, fault_path, top_name, step_um):
    layout, top = read_gds(base_path, top_name)
    centre = top.bbox().center()
    chosen = None
    best = None
    for inst in top.each_inst():
        cell = inst.cell
        if inst.is_regular_array() or cell.child_cells() != 0:
            continue
        if not STANDARD_CELL.search(cell.name) or PHYSICAL_CELL.match(cell.name):
            continue
        distance = inst.bbox().center().distance(centre)
        if best is None or distance < best:
            chosen = inst
            best = distance
    if chosen is None:
        raise CheckError(f"{top_name} in {base_path} has no standard cell instance to move")

    step = round(step_um / layout.dbu)
    before = chosen.dcplx_trans
    name = chosen.property(1)
    moved_box = chosen.bbox()
    chosen.transform(db.Trans(db.Vector(step, 0)))
    moved_box += chosen.bbox()
    label = f"{chosen.cell.name}" + (f" ({name})" if name else "")
    print(f"Moved {label} at {before.disp} by {step_um} um east")
    os.makedirs(os.path.dirname(os.path.abspath(fault_path)), exist_ok=True)
    layout.write(fault_path)
    print(f"Wrote {fault_path}")
    return moved_box


def main():
    parser = argparse.ArgumentParser(description="XOR every layer through M1 of a revised GDS against the base GDS.")
    parser.add_argument("base", nargs="?", default=os.environ.get("BASE_GDS", "build/autoharp_nat/7_final.gds"))
    parser.add_argument("revised", nargs="?", default=os.environ.get("REVISED_GDS", "build/autoharp_nat_a1/7_final.gds"))
    parser.add_argument("--top", default="autoharp_nat")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--diff", help="write the differences to this GDS")
    parser.add_argument("--fault", action="store_true",
                        help="check a copy of the base with one standard cell moved by one site, which must fail")
    parser.add_argument("--fault-dir", default=os.path.join(os.environ.get("CHECKS_DIR", "build/checks"), "xor_fault"))
    parser.add_argument("--step-um", type=float, default=SITE_UM)
    arguments = parser.parse_args()

    if not arguments.fault:
        return run_check(arguments.base, arguments.revised, arguments)[0]

    # Check a copy with one moved cell, which must fail there and nowhere else
    fault_path = os.path.join(arguments.fault_dir, "moved_cell.gds")
    try:
        moved_box = write_moved_cell(arguments.base, fault_path, arguments.top, arguments.step_um)
    except CheckError as error:
        print(f"FAIL the fault case could not be written: {error}")
        return 1
    print("Checking the fault case, which must fail")
    status, results = run_check(arguments.base, fault_path, arguments)
    if status == 0:
        print("FAIL the check passed a copy with a moved cell")
        return 1
    if status != 1:
        print("FAIL the check stopped on the fault case instead of finding differences")
        return 1
    outside = [pair for pair, region in results.items() if not region.is_empty() and not region.bbox().inside(moved_box)]
    if outside:
        print("FAIL differences outside the moved cell on " + ", ".join(layer_name(*pair) for pair in outside))
        return 1
    print("PASS the check failed on the moved cell as expected, and nowhere else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
