#!/usr/bin/env python3
"""Copy of a netlist with the scan enable of its first scan flop tied low."""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flop = re.search(r"\n\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    if not flop:
        sys.exit(f"no scan flop in {source}")
    pins, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(3))
    if count != 1:
        sys.exit(f"{flop.group(2)} has no SE connection")
    with open(target, "w") as out:
        out.write(text[:flop.start(3)] + pins + text[flop.end(3):])
    print(f"SE of {flop.group(2)} ({flop.group(1)}) tied low in {target}")


if __name__ == "__main__":
    main()
