#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: traces every chain, then shifts a pattern through it in simulation."""
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOURS = ("R", "L", "SL")


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    # escaped identifiers end at white space
    return re.findall(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return strip_comments(handle.read())


def port_directions(text):
    """Pin directions and widths of every module in a Verilog text."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name = name_of(match.group(1))
        pins = {}
        for part in [match.group(3)] + match.group(4).split(";"):
            declaration = None
            for piece in part.split(","):
                found = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                                 piece, re.S)
                if found:
                    declaration = found.groups()[:3]
                    rest = found.group(4)
                elif declaration is not None and re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s*$", piece):
                    rest = piece
                else:
                    declaration = None
                    continue
                for pin in re.findall(r"\\\S+|[A-Za-z_]\w*", rest):
                    if pin in ("wire", "reg", "logic"):
                        continue
                    high = int(declaration[1]) if declaration[1] else 0
                    low = int(declaration[2]) if declaration[2] else 0
                    pins[name_of(pin)] = (declaration[0], high, low)
        modules[name] = pins
    return modules


def bits_of(expression, widths):
    """Bits of a connection, most significant first, as net names."""
    items = tokens(expression)
    if items and items[0] == "{":
        items = items[1:-1]
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item == ",":
            index += 1
            continue
        constant = re.match(r"(\d+)'([bdhBDH])([0-9a-fA-FxzXZ_]+)$", item)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "").lower()
            if constant.group(2).lower() == "b":
                value = digits.rjust(width, "0")[-width:]
            elif any(digit in "xz" for digit in digits):
                value = "x" * width
            else:
                base = 10 if constant.group(2).lower() == "d" else 16
                value = format(int(digits, base), f"0{width}b")[-width:]
            bits.extend("1'b" + digit for digit in value)
            index += 1
            continue
        name = name_of(item)
        if index + 1 < len(items) and items[index + 1] == "[":
            end = items.index("]", index)
            select = "".join(items[index + 2:end])
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{name}[{select}]")
            index = end + 1
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


class Netlist:
    def __init__(self, path, top, directions):
        text = read_text(path)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"module {top} not found in {path}")
        body = match.group(1)
        self.top = top
        self.ports = port_directions(f"module {top}{body}endmodule")[top]
        widths = {}
        for declaration in re.finditer(r"\b(?:wire|input|output)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]*);", body):
            for name in re.findall(r"\\\S+|[A-Za-z_]\w*", declaration.group(3)):
                widths[name_of(name)] = (int(declaration.group(1)), int(declaration.group(2)))
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.missing = set()
        self.masters = {}
        header_end = body.index(";")
        statements = body[header_end + 1:].split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                for target, source in zip(bits_of(assign.group(1), widths), bits_of(assign.group(2), widths)):
                    self.add_cell(f"assign {target}", "assign", {"A": source, "Y": target}, {"A": "input", "Y": "output"})
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("wire", "input", "output", "inout", "reg"):
                continue
            master = name_of(instance.group(1))
            name = name_of(instance.group(2))
            pins = {}
            kinds = {}
            master_pins = directions.get(master)
            if master_pins is None:
                self.missing.add(master)
                master_pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                pin = connection.group(1)
                if pin not in master_pins:
                    continue
                direction, high, low = master_pins[pin]
                bits = bits_of(connection.group(2), widths)
                if high == 0 and low == 0 and len(bits) == 1:
                    pins[pin] = bits[0]
                    kinds[pin] = direction
                else:
                    step = -1 if high >= low else 1
                    for bit, net in zip(range(high, low + step, step), bits):
                        pins[f"{pin}[{bit}]"] = net
                        kinds[f"{pin}[{bit}]"] = direction
            self.add_cell(name, master, pins, kinds)

    def add_cell(self, name, master, pins, kinds):
        self.cells[name] = (master, pins)
        self.masters[master] = self.masters.get(master, 0) + 1
        for pin, net in pins.items():
            if kinds[pin] == "output":
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def port_bits(self, port):
        direction, high, low = self.ports[port]
        if high == 0 and low == 0:
            return [port]
        return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def trace(netlist, macros):
    """Every chain from scan_in[i] to scan_out[i]: flops, inverting stages, lockup latches."""
    outputs = {}
    for index, bit in enumerate(netlist.port_bits("scan_out")):
        outputs[bit] = index
    chains = []
    for index, start in enumerate(netlist.port_bits("scan_in")):
        net = start
        flops = 0
        own = 0
        segments = []
        inversions = 0
        latches = 0
        seen = set()
        while True:
            # search through buffers and inverters for the next chain element
            found = []
            frontier = [(net, 0)]
            visited = set()
            while frontier:
                current, invert = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in outputs:
                    found.append(("port", current, invert))
                for cell, pin in netlist.loads.get(current, []):
                    master, pins = netlist.cells[cell]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", cell, invert))
                    elif LOCKUP.match(master) and pin == "D":
                        found.append(("latch", cell, invert))
                    elif master in macros and pin.startswith("scan_in["):
                        found.append(("macro", (cell, pin), invert))
                    elif (BUFFER.match(master) or master == "assign") and pin == "A" and "Y" in pins:
                        frontier.append((pins["Y"], invert))
                    elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                        frontier.append((pins["Y"], invert ^ 1))
            if len(found) != 1:
                what = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
                chains.append({"index": index, "error": f"after {flops} flops the chain reaches {what}"})
                break
            kind, item, invert = found[0]
            inversions += invert
            if kind == "port":
                if outputs[item] != index:
                    chains.append({"index": index, "error": f"the chain ends at {item}"})
                else:
                    chains.append({"index": index, "flops": flops, "own": own, "inversions": inversions,
                                   "latches": latches, "segments": segments})
                break
            if item in seen:
                chains.append({"index": index, "error": f"the chain loops at {item}"})
                break
            seen.add(item)
            if kind == "flop":
                flops += 1
                own += 1
                inversions += 1
                net = netlist.cells[item][1].get("QN")
            elif kind == "latch":
                latches += 1
                net = netlist.cells[item][1].get("Q")
            else:
                cell, pin = item
                master, pins = netlist.cells[cell]
                inner = macros[master][int(pin[8:-1])]
                if "error" in inner:
                    chains.append({"index": index, "error": f"through {cell}: {inner['error']}"})
                    break
                flops += inner["flops"]
                inversions += inner["inversions"]
                segments.append(f"{cell} {pin}")
                net = pins.get("scan_out" + pin[7:])
            if net is None:
                chains.append({"index": index, "error": f"{item} has no output net"})
                break
    return chains


def cell_models(kit, project_icg, out):
    """The kit's RVT models, renamed for each flavour; flop outputs get a 10 ps delay against zero-delay clock races."""
    os.makedirs(out, exist_ok=True)
    files = []
    icg_name = os.path.basename(project_icg).split(".")[0]
    for source in sorted(os.listdir(kit)):
        if "_RVT_" not in source or not source.endswith(".v"):
            continue
        text = open(os.path.join(kit, source)).read()
        for flavour in FLAVOURS:
            renamed = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            if "SEQ" in source:
                renamed = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #0.01 (\1,", renamed)
            # the project's own clock gate model replaces the kit's
            renamed = re.sub(r"\bmodule\s+" + icg_name + r"\b.*?\bendmodule\b", "", renamed, flags=re.S)
            target = os.path.join(out, source.replace("_RVT_", f"_{flavour}VT_"))
            with open(target, "w") as handle:
                handle.write(renamed)
            files.append(target)
    return files


def stubs(netlists, directions, out):
    """Empty modules for the physical-only cells (taps, fillers, decaps), which have no pins."""
    names = set()
    for netlist in netlists:
        for master in netlist.missing:
            if any(netlist.cells[cell][0] == master and netlist.cells[cell][1] for cell in netlist.cells):
                fail(f"no simulation model for {master}, which has connections")
            names.add(master)
    path = os.path.join(out, "physical_cells.v")
    with open(path, "w") as handle:
        for name in sorted(names):
            handle.write(f"module {name};\nendmodule\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["core", "cluster"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--core-netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command with its options, the file list is added")
    args = parser.parse_args()

    for path in [args.netlist] + ([args.core_netlist] if args.level == "cluster" else []):
        if not path or not os.path.exists(path):
            fail(f"no stitched netlist at {path}; the {args.level} flow has not stitched its chains yet")

    os.makedirs(args.out, exist_ok=True)
    models = cell_models(args.kit_models, next(m for m in args.models if "ICG" in m), os.path.join(args.out, "cells"))
    directions = {}
    for path in models + args.models:
        directions.update(port_directions(read_text(path)))

    # the core is traced first, and its chains stand inside the cluster's
    macros = {}
    netlists = []
    sources = []
    if args.level == "cluster":
        directions.update(port_directions(read_text(args.core_netlist)))
        core = Netlist(args.core_netlist, "mce_core", directions)
        core_chains = trace(core, {})
        macros["mce_core"] = {chain["index"]: chain for chain in core_chains}
        netlists.append(core)
        sources.append(args.core_netlist)
    netlist = Netlist(args.netlist, args.top, directions)
    netlists.append(netlist)
    sources.append(args.netlist)
    chains = trace(netlist, macros)

    errors = []
    lengths = []
    for chain in chains:
        if "error" in chain:
            print(f"chain {chain['index']}: {chain['error']}")
            errors.append(f"chain {chain['index']} broken")
            continue
        lengths.append(chain["flops"])
        print(f"chain {chain['index']}: {chain['flops']} flops, {chain['inversions']} inversions, "
              f"{chain['latches']} lockup latches, scan_out is the {'complement' if chain['inversions'] % 2 else 'pattern'}")
        if args.max_length and chain["flops"] > args.max_length:
            errors.append(f"chain {chain['index']} has {chain['flops']} flops, over {args.max_length}")
        if chain["flops"] == 0:
            errors.append(f"chain {chain['index']} holds no flop")
        if chain["segments"]:
            print(f"chain {chain['index']}: through {', '.join(chain['segments'])}")
    # every chain of every core is threaded into exactly one chain of the cluster
    used = [segment for chain in chains for segment in chain.get("segments", [])]
    for cell, (master, pins) in (netlist.cells.items() if macros else []):
        if master in macros:
            for pin in pins:
                if pin.startswith("scan_in[") and used.count(f"{cell} {pin}") != 1:
                    errors.append(f"{cell} {pin} is on {used.count(f'{cell} {pin}')} chains")
    if len(chains) != args.chains:
        errors.append(f"{len(chains)} chains at the ports, the plan has {args.chains}")
    flop_count = sum(count for master, count in netlist.masters.items() if SCAN_FLOP.match(master))
    print(f"FIGURE scan_{args.level}_chains {len(chains)}")
    if lengths:
        print(f"FIGURE scan_{args.level}_chain_max {max(lengths)}")
        print(f"FIGURE scan_{args.level}_chain_min {min(lengths)}")
    print(f"FIGURE scan_{args.level}_flops_on_chains {sum(lengths)}")
    own = sum(chain.get("own", 0) for chain in chains)
    print(f"NOTE scan flops in the {args.top} netlist: {flop_count}, of them on its chains: {own}")
    if own != flop_count:
        errors.append(f"{own} of the {flop_count} scan flops of {args.top} are on its chains")

    if any("error" in chain for chain in chains):
        fail("; ".join(errors))

    # shift simulation
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["flops"]) for c in chains) + "};\n")
        handle.write("localparam logic INVERT [CHAINS] = '{" + ", ".join(f"1'b{c['inversions'] % 2}" for c in chains) + "};\n")
    files = models + args.models + [stubs(netlists, directions, os.path.join(args.out, "cells"))] + sources + [args.bench]
    options = [f"+incdir+{args.out}"] + (["+define+SCAN_CLUSTER"] if args.level == "cluster" else [])
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(options + files) + "\n")
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.out, "files.f")]
    print("simulating: " + " ".join(command))
    with open(os.path.join(args.out, "shift.log"), "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    shift_lines = [line for line in result.stdout.splitlines() if line.startswith(("CHAIN", "ERROR", "SHIFT"))]
    print("\n".join(shift_lines))
    if result.returncode != 0 or not any(line.startswith("SHIFT PASS") for line in shift_lines):
        errors.append(f"shift simulation failed (status {result.returncode}, log {os.path.join(args.out, 'shift.log')})")
        tail = result.stdout.strip().splitlines()[-10:]
        if not shift_lines:
            print("\n".join(tail))

    if errors:
        fail("; ".join(errors))
    print(f"PASS scan {args.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift through")


if __name__ == "__main__":
    main()
