import argparse
import re

parser = argparse.ArgumentParser(description="copy a flat netlist for the equivalence check")
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], help="output of the top turned into a wire")
parser.add_argument("--tie-pin", action="append", default=[], help="MODULE/PIN=WIDTH: input pin of every such instance tied low")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
if not start:
    raise SystemExit(f"no module {args.top} in {args.netlist}")
end = text.index("endmodule", start.end())
head_end = text.index(");", start.end())
header = text[start.end():head_end]
body = text[head_end:end]

# outputs taken off the port list stay as wires
for port in args.remove_port:
    parts = header.split(",")
    kept = [part for part in parts if part.strip() != port]
    if len(kept) != len(parts) - 1:
        raise SystemExit(f"{args.top} has no port {port}")
    header = ",".join(kept).rstrip()
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                          r"\1wire\2%s;" % port, body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no output declaration of {port} in {args.top}")

# pins of hard blocks that the source ties low
for tie in args.tie_pin:
    match = re.fullmatch(r"(\w+)/(\w+)=(\d+)", tie)
    if not match:
        raise SystemExit(f"--tie-pin {tie}: expected MODULE/PIN=WIDTH")
    module, pin, width = match.groups()
    tied = 0
    pieces = []
    position = 0
    for instance in re.finditer(r"^\s*%s\s+(\S+)\s*\((.*?)\);" % re.escape(module), body, re.M | re.S):
        block = instance.group(0)
        block, count = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin), f".{pin}({width}'d0)", block, count=1)
        if count != 1:
            raise SystemExit(f"{instance.group(1)} has no pin {pin}")
        pieces.append(body[position:instance.start()])
        pieces.append(block)
        position = instance.end()
        tied += 1
    pieces.append(body[position:])
    body = "".join(pieces)
    if tied == 0:
        raise SystemExit(f"no instance of {module} in {args.top}")
    print(f"{pin} tied low on {tied} instances of {module}")

with open(args.out, "w") as out:
    out.write(text[:start.end()] + header + body + text[end:])
