#!/usr/bin/env python3
"""Order of the scan flops along the chains, by location."""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = [line.split() for line in open(args.flops) if line.strip()]
    count = len(flops)
    size = -(-count // args.chains)
    # chains over the limit are still stitched, so that the layout goes on; the floorplan check fails them
    if size > args.max:
        print(f"stitch: {count} flops need chains of {size}, over the limit of {args.max}")

    # bands from south to north, one a chain, each walked in four strips that start and end at the east edge
    ranked = sorted(flops, key=lambda f: float(f[2]))
    chains = []
    for index in range(args.chains):
        band = ranked[index * size:(index + 1) * size]
        strip = max(2.0, (max(float(f[2]) for f in band) - min(float(f[2]) for f in band)) / 4) if band else 1.0
        low = min(float(f[2]) for f in band) if band else 0.0

        def walk(flop):
            row = min(3, int((float(flop[2]) - low) / strip))
            x = float(flop[1])
            return (row, x if row % 2 else -x)

        chains.append([f[0] for f in sorted(band, key=walk)])
    with open(args.out, "w") as out:
        for chain in chains:
            out.write(" ".join("{" + name + "}" for name in chain) + "\n")
    print(f"stitch: {count} flops in {args.chains} chains of at most {size}")


if __name__ == "__main__":
    main()
