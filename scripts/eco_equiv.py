#!/usr/bin/env python3
# Autoharp-NAT register equivalence of a layout netlist

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

# Sequential cells are cut: the state becomes an input, the data and control pins outputs.
# Scan enable is held at 0, as in the functional mode, so SE and SI are not compared.
FLOP = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram_")
CUT_SKIP = {"CLK", "SE", "SI"}


class CheckError(Exception):
    pass


def platform_dir():
    path = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    if not os.path.isdir(path):
        raise CheckError(f"platform folder {path} is missing")
    return path


def liberty_files(platform):
    files = []
    for kind in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            files += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib.gz")
    sequential = []
    for vt in ("LVT", "RVT", "SLVT"):
        sequential += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib")
    macro = glob.glob(f"{platform}/lib/NLDM/fakeram_256x128.lib")
    if len(files) != 12 or len(sequential) != 3 or not macro:
        raise CheckError(f"Liberty views missing in {platform}/lib/NLDM")
    return files, sequential + macro


# Read pin directions and single-input functions of every cell
def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                window = body[pin.end(): pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", window)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", window.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1).replace(" ", "") if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                window = body[bus.end(): bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", window)
                width = re.search(r"bus_type\s*:\s*\"?\w*?(\d+)\"?", window)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells[match.group(1)] = pins
    return cells


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")
        with open(path) as stream:
            text = stream.read()
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
        if not header:
            raise CheckError(f"{path} holds no module")
        self.name = header.group(1)
        self.body = text[header.end(): text.rfind("endmodule")]
        self.ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
        self.declarations = []
        self.assigns = []
        self.instances = []
        statement_pattern = re.compile(r"\s*((?:\\\S+|[^;\\])*?);", re.S)
        position = 0
        while True:
            match = statement_pattern.match(self.body, position)
            if not match:
                break
            position = match.end()
            statement = match.group(1).strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declarations.append(statement)
            elif keyword == "assign":
                self.assigns.append(statement)
            else:
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise CheckError(f"{path}: cannot read statement {statement[:80]}")
                pins = {}
                for connection in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", instance.group(3)):
                    pins[connection.group(1)] = connection.group(2).strip()
                self.instances.append((instance.group(1), instance.group(2).lstrip("\\").strip(), pins))
        self.by_name = {name: (cell, name, pins) for cell, name, pins in self.instances}

    def index(self, cells):
        self.drivers = {}
        for cell, name, pins in self.instances:
            library = cells.get(cell)
            if library is None:
                raise CheckError(f"cell {cell} of {name} has no Liberty view")
            for pin, net in pins.items():
                if library.get(pin, ("input",))[0] == "output":
                    self.drivers[net_key(net)] = (cell, name, pin)

    def registers(self):
        return {name for cell, name, _ in self.instances if FLOP.match(cell)}


# Sources that a register's data pins read, through the combinational cells
def support(netlist, cells, name):
    _, _, pins = netlist.by_name[name]
    found = set()
    seen = set()
    stack = [net_key(net) for pin, net in pins.items() if pin not in CUT_SKIP and
             cells[netlist.by_name[name][0]].get(pin, ("input",))[0] == "input"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.drivers:
            if not re.match(r"^\d+'b[01]$", net):
                found.add(net)
            continue
        cell, driver, pin = netlist.drivers[net]
        if FLOP.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell):
            found.add("SELF" if driver == name else driver)
            continue
        for input_pin, input_net in netlist.by_name[driver][2].items():
            if cells[cell].get(input_pin, ("input",))[0] == "input":
                stack.append(net_key(input_net))
    return found


# Pair registers that only one netlist names, by the sources they read
def pair_by_support(gold, gate, cells, gold_only, gate_only):
    renames = {}
    signatures = {}
    for name in gate_only:
        found = support(gate, cells, name)
        if found:
            signatures.setdefault(frozenset(found), []).append(name)
    for name in gold_only:
        candidates = signatures.get(frozenset(support(gold, cells, name)), [])
        if len(candidates) == 1:
            renames[candidates[0]] = name
            print(f"  paired {candidates[0]} in the layout with {name} by the sources they read")
    return renames


def escaped(name):
    return "\\" + name + " "


def net_key(net):
    return net.strip().lstrip("\\").strip()


# Pins of a cut cell, with a port name for each bit of a bus
# A bus connects as a concatenation, most significant bit first.
def cut_pins(name, pins):
    for pin, net in sorted(pins.items()):
        if net.startswith("{"):
            items = [item.strip() for item in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
            for index, item in enumerate(items):
                yield pin, item, f"{name}__{pin}_{len(items) - 1 - index}"
        else:
            yield pin, net, f"{name}__{pin}"


# Cut the sequential cells and write the combinational module
def cut(netlist, module, cells, renames):
    ports = list(netlist.ports)
    declarations = [line for line in netlist.declarations]
    assigns = list(netlist.assigns)
    instances = []
    states = {}
    for cell, name, pins in netlist.instances:
        name = renames.get(name, name)
        library = cells[cell]
        if FLOP.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell):
            kind = "macro" if MACRO.match(cell) else ("gate" if CLOCK_GATE.match(cell) else "flop")
            states[name] = (kind, cell, pins)
            for pin, net, port in cut_pins(name, pins):
                direction = library.get(pin, ("input",))[0]
                if direction == "output":
                    if kind == "flop":
                        ports.append(escaped(f"{name}__state"))
                        declarations.append(f"input {escaped(name + '__state')}")
                        inverted = "~" if pin == "QN" else ""
                        assigns.append(f"assign {net} = {inverted}{escaped(name + '__state')}")
                    else:
                        ports.append(escaped(port))
                        declarations.append(f"input {escaped(port)}")
                        assigns.append(f"assign {net} = {escaped(port)}")
                elif pin not in CUT_SKIP or kind == "macro":
                    if pin == "SE" and kind == "gate":
                        continue
                    ports.append(escaped(port))
                    declarations.append(f"output {escaped(port)}")
                    assigns.append(f"assign {escaped(port)} = {net}")
        else:
            connections = ", ".join(f".{pin}({net} )" for pin, net in pins.items())
            instances.append(f"{cell} {escaped(name)} ({connections})")
    return {"ports": ports, "declarations": declarations, "assigns": assigns, "instances": instances}, states


# Give both modules one port list
# An output of only one module becomes a wire, and an input of only one module is added
# to the other unread, so that a next state that reads it cannot be proved.
def harmonize(modules, ignored):
    for parts in modules.values():
        parts["ports"] = [port for port in parts["ports"] if net_key(port) not in ignored]
        wires = {net_key(line.split()[-1]) for line in parts["declarations"] if line.startswith("wire")}
        declarations = []
        for line in parts["declarations"]:
            name = net_key(line.split()[-1])
            if line.startswith("output") and name in ignored:
                if name in wires:
                    continue
                line = re.sub(r"^output\b", "wire", line)
            declarations.append(line)
        parts["declarations"] = declarations
    directions = {}
    for module, parts in modules.items():
        directions[module] = {}
        for line in parts["declarations"]:
            match = re.match(r"(input|output|inout)\s*(\[[^]]*\])?\s*(\\\S+|\S+)", line)
            if match:
                directions[module][net_key(match.group(3))] = (match.group(1), match.group(2) or "")
    gold, gate = directions["gold"], directions["gate"]
    for module, own, other in (("gold", gold, gate), ("gate", gate, gold)):
        parts = modules[module]
        for name, (direction, width) in own.items():
            if name not in other and direction == "output":
                parts["ports"] = [port for port in parts["ports"] if net_key(port) != name]
                parts["declarations"] = [re.sub(r"^output\b", "wire", line) if re.match(
                    r"output\s*(\[[^]]*\])?\s*" + re.escape(escaped(name).strip()) + r"\s*$", line) or re.match(
                    r"output\s*(\[[^]]*\])?\s*" + re.escape(name) + r"\s*$", line) else line
                    for line in parts["declarations"]]
        for name, (direction, width) in other.items():
            if name not in own and direction == "input":
                parts["ports"].append(escaped(name))
                parts["declarations"].append(f"input {width} {escaped(name)}")


def write_module(module, parts, path):
    lines = [f"module {module}({', '.join(parts['ports'])});"]
    # Escaped names end at a space, so every statement ends in " ;"
    lines += [f"  {line} ;" for line in parts["declarations"]]
    lines += [f"  {line} ;" for line in parts["assigns"]]
    lines += [f"  {line} ;" for line in parts["instances"]]
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Follow each clock pin through buffers and inverters to a clock gate or a port
def clock_roots(netlist, states, cells, renames):
    drivers = netlist.drivers
    roots = {}
    for name, (kind, cell, pins) in states.items():
        if kind == "macro" or "CLK" not in pins:
            continue
        net = net_key(pins["CLK"])
        inverted = False
        for _ in range(100):
            if net not in drivers:
                break
            driver_cell, driver_name, driver_pin = drivers[net]
            if CLOCK_GATE.match(driver_cell):
                net = "gate " + renames.get(driver_name, driver_name)
                break
            function = cells[driver_cell][driver_pin][1]
            inputs = [pin for pin, (direction, _) in cells[driver_cell].items() if direction == "input"]
            if function not in ("A", "!A") or len(inputs) != 1:
                raise CheckError(f"the clock of {name} passes {driver_cell} {driver_name}")
            inverted ^= function == "!A"
            driver_pins = netlist.by_name[driver_name][2]
            net = net_key(driver_pins["A"])
        roots[name] = (net, inverted)
    return roots


def main():
    parser = argparse.ArgumentParser(description="Prove a layout netlist equal, register by register, to a reference netlist.")
    parser.add_argument("gold", help="reference netlist, synthesized from the RTL")
    parser.add_argument("gate", help="layout netlist")
    parser.add_argument("--work", required=True, help="folder for the cut netlists and the log")
    parser.add_argument("--rename", action="append", default=[], metavar="GATE=GOLD",
                        help="layout register that carries a reference register under another name")
    parser.add_argument("--ignore-output", action="append", default=[], metavar="PORT",
                        help="output port left out of the comparison, such as the scan outputs")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the netlists differ")
    arguments = parser.parse_args()
    start = time.time()
    try:
        result = run(arguments)
    except CheckError as error:
        print(f"FAIL eco_equiv {error}")
        return 2
    print(f"eco_equiv took {time.time() - start:.0f} s")
    if arguments.expect_fail:
        if result:
            print("FAIL eco_equiv the netlists were proved equal, but a difference was expected")
            return 1
        print("PASS eco_equiv the check found the expected difference")
        return 0
    return 0 if result else 1


def run(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    combinational, sequential = liberty_files(platform_dir())
    cells = read_cells(combinational + sequential)
    renames = {}
    for item in arguments.rename:
        gate, _, gold = item.partition("=")
        if not gold:
            raise CheckError(f"--rename {item} is not GATE=GOLD")
        renames[gate] = gold

    # Read both netlists and pair their registers
    netlists = {}
    for module, path in (("gold", arguments.gold), ("gate", arguments.gate)):
        print(f"Reading {path}")
        netlists[module] = Netlist(path)
        netlists[module].index(cells)
    gold_registers = netlists["gold"].registers()
    gate_registers = netlists["gate"].registers()
    missing = set(renames) - gate_registers
    if missing:
        raise CheckError(f"{arguments.gate} has no register {', '.join(sorted(missing))}")
    gold_only = gold_registers - gate_registers - set(renames.values())
    gate_only = gate_registers - gold_registers - set(renames)
    renames.update(pair_by_support(netlists["gold"], netlists["gate"], cells, sorted(gold_only), sorted(gate_only)))
    gold_only = sorted(gold_only - set(renames.values()))
    gate_only = sorted(gate_only - set(renames))
    spares = [name for name in gate_only if name.startswith("spare_")]
    print(f"Registers: {len(gold_registers) - len(gold_only)} paired, {len(gold_only)} only in the reference, "
          f"{len(gate_only)} only in the layout ({len(spares)} spares)")
    for name in gold_only:
        print(f"  only in the reference: {name}")
    for name in gate_only:
        if name not in spares:
            print(f"  only in the layout: {name}")

    # Cut both netlists
    cut_files = {}
    modules = {}
    roots = {}
    for module, names in (("gold", {}), ("gate", renames)):
        netlist = netlists[module]
        modules[module], states = cut(netlist, module, cells, names)
        roots[module] = clock_roots(netlist, states, cells, names)
        kinds = {}
        for kind, _, _ in states.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"  {module}: {len(netlist.instances)} cells, cut {kinds.get('flop', 0)} flops, "
              f"{kinds.get('gate', 0)} clock gates, {kinds.get('macro', 0)} macros")
    harmonize(modules, set(arguments.ignore_output))
    for module in modules:
        cut_files[module] = os.path.join(arguments.work, f"{module}_cut.v")
        write_module(module, modules[module], cut_files[module])

    # Compare the clock of each paired register
    clock_differences = 0
    for name in sorted(set(roots["gold"]) & set(roots["gate"])):
        if roots["gold"][name] != roots["gate"][name]:
            clock_differences += 1
            if clock_differences <= 10:
                print(f"  clock of {name}: {roots['gold'][name]} in the reference, {roots['gate'][name]} in the layout")
    print(f"Clocks: {len(set(roots['gold']) & set(roots['gate']))} paired registers and gates, {clock_differences} differ")

    # Prove every output and next state equal with Yosys
    script = os.path.join(arguments.work, "equiv.ys")
    log = os.path.join(arguments.work, "equiv.log")
    with open(script, "w") as stream:
        for path in combinational:
            stream.write(f"read_liberty -ignore_miss_func {path}\n")
        stream.write(f"read_verilog {cut_files['gold']} {cut_files['gate']}\n")
        stream.write("hierarchy -check\nflatten\nopt_clean\n")
        stream.write("rename -hide gold/w:* gold/i:* gold/o:* %u %d\n")
        stream.write("rename -hide gate/w:* gate/i:* gate/o:* %u %d\n")
        stream.write("opt_clean\nequiv_make gold gate equiv\nhierarchy -top equiv\n")
        stream.write("equiv_simple\nequiv_status\n")
    print(f"Proving in Yosys, log {log}")
    completed = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    with open(log) as stream:
        text = stream.read()
    status = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven", text, re.S)
    if completed.returncode != 0 or not status:
        print(completed.stderr[-2000:])
        raise CheckError(f"Yosys stopped (code {completed.returncode}), see {log}")
    total, proven, unproven = (int(value) for value in status.groups())
    for line in re.findall(r"Unproven \$equiv [^\n]*", text)[:20]:
        print(f"  {line}")
    print(f"Outputs and next states: {total} compared, {proven} proved, {unproven} unproven")
    passed = unproven == 0 and clock_differences == 0 and not gold_only
    print(f"{'PASS' if passed else 'FAIL'} eco_equiv {arguments.gate} against {arguments.gold}")
    return passed


if __name__ == "__main__":
    sys.exit(main())
