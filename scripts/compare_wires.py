#!/usr/bin/env python3
"""Compare two lists of routed nets written by scripts/net_wires.tcl.

Usage: compare_wires.py BEFORE AFTER [COUNT]. Prints the nets that are in both lists and
routed the same, the length by layer summed over the nets of both lists, and the COUNT
nets (default 10) whose total length grew the most. It traces and judges nothing; a line
that it cannot read stops it with an error.
"""
import sys


def load(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[1] == "unrouted":
                nets[words[0]] = None
                continue
            if len(words) < 3 or len(words) % 2 == 0 or words[-2] != "vias":
                sys.exit(f"compare_wires: cannot read line {number} of {path}")
            layers = {words[i]: float(words[i + 1]) for i in range(1, len(words) - 2, 2)}
            nets[words[0]] = (layers, int(words[-1]))
    if not nets:
        sys.exit(f"compare_wires: no nets in {path}")
    return nets


def total(entry):
    return 0.0 if entry is None else sum(entry[0].values())


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    before, after = load(sys.argv[1]), load(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 10
    common = sorted(set(before) & set(after))
    same = sum(1 for net in common if before[net] == after[net])
    print(f"nets: {len(before)} before, {len(after)} after, {len(common)} in both, "
          f"{same} of them routed the same")
    for label, nets in (("before", before), ("after", after)):
        layers = {}
        vias = 0
        for net in common:
            if nets[net] is None:
                continue
            for layer, length in nets[net][0].items():
                layers[layer] = layers.get(layer, 0.0) + length
            vias += nets[net][1]
        text = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items()))
        print(f"{label:6s} um by layer over the common nets: {text}; vias {vias}")
    grown = sorted(common, key=lambda net: total(after[net]) - total(before[net]), reverse=True)
    print(f"{'net':60s} {'before um':>10s} {'after um':>10s}")
    for net in grown[:count]:
        print(f"{net:60s} {total(before[net]):10.1f} {total(after[net]):10.1f}")


if __name__ == "__main__":
    main()
