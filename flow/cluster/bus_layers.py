#!/usr/bin/env python3
import argparse
import collections
import re

# buses by their registers, as in bus_report.tcl
BUSES = [
    ("order", r"g_station\[(\d)\]\.u_station\.ord_"),
    ("config", r"g_station\[(\d)\]\.u_station\.cfg_"),
    ("credit", r"g_station\[(\d)\]\.u_station\.credit_q"),
    ("merge", r"g_pair\[(\d)\]\.u_merge\.link_"),
    ("report", r"g_pair\[(\d)\]\.g_report_hop\[\d\]\.u_hop\."),
    ("update", r"g_pair\[(\d)\]\.g_update_hop\[\d\]\.u_hop\."),
    ("arbiter", r"u_arbiter\.()"),
    ("book_merge", r"u_book_merge\.()"),
    ("ingress", r"u_ingress\.()"),
    ("egress", r"u_egress\.()"),
]
DATA_PINS = {"D", "QN"}
REPEATER = re.compile(r"^(BUF|INV)")


def read_def(path):
    text = open(path).read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[name.replace("\\", "")] = master
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                if inst != "PIN" and not re.match(r"^[-\d*]", inst)]
        lengths = collections.Counter()
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", entry):
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                else:
                    last = (int(x), int(y))
        nets[head.group(1)] = (pins, lengths)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    components, nets = read_def(args.def_file)

    # a net belongs to a bus when it reaches a data pin of the bus's registers, directly or through repeaters
    owner = {}
    by_inst = collections.defaultdict(list)
    for name, (pins, lengths) in nets.items():
        for inst, pin in pins:
            by_inst[inst].append((name, pin))
            if pin not in DATA_PINS:
                continue
            for bus, pattern in BUSES:
                found = re.match(pattern, inst)
                if found:
                    owner[name] = f"{bus}{found.group(1)}"
                    break
    changed = True
    while changed:
        changed = False
        for inst, links in by_inst.items():
            if not REPEATER.match(components.get(inst, "")):
                continue
            owners = {owner[name] for name, pin in links if name in owner}
            if len(owners) != 1:
                continue
            bus = owners.pop()
            for name, pin in links:
                if name not in owner and pin in ("A", "Y"):
                    owner[name] = bus
                    changed = True

    totals = collections.defaultdict(collections.Counter)
    repeaters = collections.defaultdict(set)
    for name, bus in owner.items():
        totals[bus].update(nets[name][1])
        for inst, pin in nets[name][0]:
            if REPEATER.match(components.get(inst, "")):
                repeaters[bus].add(inst)
    layers = [f"M{i}" for i in range(1, 8)]
    with open(args.out, "w") as out:
        out.write("bus           nets  buffers " + " ".join(f"{layer:>7}" for layer in layers) + "  (um)\n")
        for bus in sorted(totals):
            count = sum(1 for value in owner.values() if value == bus)
            out.write(f"{bus:<12} {count:5d} {len(repeaters[bus]):9d} "
                      + " ".join(f"{totals[bus][layer] / 1000:7.0f}" for layer in layers) + "\n")


if __name__ == "__main__":
    main()
