#!/usr/bin/env python3
"""List the nets whose M1 shapes differ between two routed DEFs.

Usage: m1_changed_nets.py BASE.def RESPIN.def

For every regular net the script collects what the routing puts on M1: M1 wire
segments, M1 rectangles (patches) and every via whose bottom layer is M1 (VIA12
and the DEF's own generated vias with an M1 layer), each with its place. It
prints the nets with an M1 item that the other layout has nowhere at that place,
split into nets with new M1 items and nets that lost M1 items, and then one TOML
array of all of them. In r17 this reproduced the changes that sign-off's frozen
check listed on M1 (18 nets for the liberal build, 26 for A1); a first version that
compared each net with itself listed 38 and 54.

This is the list for the except entry of the [frozen] table of a respin's
sign-off configuration: the M1 item of signoff's frozen check counts the M1
enclosure of each via as a change of M1, although the respin scripts place new
vias inside the cells' M1 pins, where the M1 mask does not change (the base-layer
XOR of scripts/xor_base.sh checks the mask itself).

The script fails (exit status 1) when either file has no NETS section, when a
net statement cannot be parsed, or when a via in a net is defined nowhere.
"""
import re
import sys

M1 = "M1"
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(msg):
    print(f"FAIL m1_changed_nets: {msg}")
    sys.exit(1)


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else None


def via_layers(text, path):
    """Via name -> set of layers, from the DEF's VIAS section and the tech LEF names."""
    layers = {}
    vias = sections(text, "VIAS")
    if vias:
        for stmt in vias.split(";"):
            stmt = stmt.strip()
            if not stmt.startswith("-"):
                continue
            name = stmt.split()[1]
            found = set(re.findall(r"\+\s*RECT\s+(\S+)", stmt))
            found |= set(re.findall(r"\+\s*POLYGON\s+(\S+)", stmt))
            m = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", stmt)
            if m:
                found |= {m.group(1), m.group(3)}
            if not found:
                fail(f"{path}: via {name} has no layers")
            layers[name] = found
    return layers


def lef_via_bottom(name):
    """Vias of the technology LEF are named VIAxy: bottom layer Mx."""
    m = re.fullmatch(r"VIA(\d)(\d)", name)
    if m:
        return {f"M{m.group(1)}", f"M{m.group(2)}"}
    return None


def m1_items(path):
    with open(path) as f:
        text = f.read()
    nets = sections(text, "NETS")
    if nets is None:
        fail(f"{path}: no NETS section")
    vlayers = via_layers(text, path)
    result = {}
    for stmt in nets.split(";"):
        stmt = stmt.strip()
        if not stmt.startswith("-"):
            continue
        tokens = stmt.replace("(", " ( ").replace(")", " ) ").split()
        # DEF escapes brackets and slashes in names; print them as the database has them
        name = re.sub(r"\\(.)", r"\1", tokens[1])
        items = set()
        starts = [k for k in range(2, len(tokens) - 1)
                  if tokens[k] == "+" and tokens[k + 1] in ROUTING]
        i = starts[0] if starts else len(tokens)
        layer = None
        last = None
        while i < len(tokens):
            tok = tokens[i]
            if tok == "+":
                if i + 1 < len(tokens) and tokens[i + 1] in ROUTING:
                    i += 1
                    continue
                # another attribute (USE, WEIGHT, PROPERTY ...): skip to the next routing part
                nxt = [k for k in starts if k > i]
                i = nxt[0] if nxt else len(tokens)
                layer = None
                last = None
                continue
            if tok in ROUTING or tok == "NEW":
                if i + 1 >= len(tokens):
                    fail(f"{path}: net {name}: {tok} without a layer")
                layer = tokens[i + 1]
                last = None
                i += 2
                continue
            if tok == "(":
                try:
                    close = tokens.index(")", i)
                except ValueError:
                    fail(f"{path}: net {name}: unclosed point")
                coords = tokens[i + 1:close]
                if len(coords) < 2:
                    fail(f"{path}: net {name}: short point {coords}")
                try:
                    if last is None:
                        if "*" in coords[:2]:
                            fail(f"{path}: net {name}: '*' in a first point")
                        point = (int(coords[0]), int(coords[1]))
                    else:
                        point = (last[0] if coords[0] == "*" else int(coords[0]),
                                 last[1] if coords[1] == "*" else int(coords[1]))
                except ValueError:
                    fail(f"{path}: net {name}: unparsed point {coords}")
                if last is not None and layer == M1:
                    items.add(("wire", M1, min(last, point), max(last, point)))
                last = point
                i = close + 1
                continue
            if tok == "RECT":
                try:
                    close = tokens.index(")", i)
                    coords = tuple(int(c) for c in tokens[i + 2:close])
                except ValueError:
                    fail(f"{path}: net {name}: unparsed RECT")
                if len(coords) != 4 or last is None:
                    fail(f"{path}: net {name}: bad RECT")
                if layer == M1:
                    items.add(("rect", M1, last, coords))
                i = close + 1
                continue
            if tok in ("TAPER", "VIRTUAL"):
                i += 1
                continue
            if tok in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                i += 2
                continue
            if re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", tok):
                if last is None or layer is None:
                    fail(f"{path}: net {name}: via {tok} without a point")
                found = vlayers.get(tok) or lef_via_bottom(tok)
                if found is None:
                    fail(f"{path}: net {name}: via {tok} defined nowhere")
                if M1 in found:
                    items.add(("via", tok, last))
                i += 1
                continue
            fail(f"{path}: net {name}: unparsed token {tok}")
        result[name] = items
    return result


def main():
    if len(sys.argv) != 3:
        fail("usage: m1_changed_nets.py BASE.def RESPIN.def")
    base = m1_items(sys.argv[1])
    respin = m1_items(sys.argv[2])
    # An M1 item counts as changed only where the other layout has no such item at
    # that place on any net: a pin that moves to another net and keeps its via leaves
    # the M1 shapes as they were.
    base_all = set().union(*base.values())
    respin_all = set().union(*respin.values())
    added = sorted(n for n in respin if respin[n] - base_all)
    lost = sorted(n for n in base if base[n] - respin_all)
    print(f"nets in base: {len(base)}, in respin: {len(respin)}")
    print(f"nets with new M1 items ({len(added)}): {' '.join(added)}")
    print(f"nets losing M1 items ({len(lost)}): {' '.join(lost)}")
    everything = sorted(set(added) | set(lost))
    print(f"changed nets: {len(everything)}")
    print("except = [" + ", ".join(f'"{n}"' for n in everything) + "]")


if __name__ == "__main__":
    main()
