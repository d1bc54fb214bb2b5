#!/usr/bin/env python3
# ============================================================================
# ldec_scan_break.py : netlist copy with one scan input moved
# ============================================================================

import re
import sys


def read_chain(path):
    flops = []
    in_first = False
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                if in_first:
                    break
                in_first = True
                continue
            if in_first:
                flops.append(line.strip())
    return flops


def verilog_name(odb_name):
    return "\\" + odb_name.replace("\\", "") + " "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ldec_scan_break.py NETLIST SCAN_CHAINS OUTPUT")
    netlist, chains, output = sys.argv[1:]

    flops = read_chain(chains)
    if len(flops) < 4:
        sys.exit("ldec_scan_break: chain 0 has fewer than 4 flops")
    middle = len(flops) // 2
    bypassed = flops[middle - 1]
    moved = flops[middle]

    with open(netlist) as source:
        text = source.read()

    # The moved flop takes the scan input of the flop before it, so that
    # flop drops out of the chain and the chain is one flop short.
    scan_inputs = {}
    for name in (bypassed, moved):
        pattern = re.compile(r"(\n\s*SDF\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)")
        match = pattern.search(text)
        if not match:
            sys.exit("ldec_scan_break: no scan flop " + name)
        scan_inputs[name] = (match, match.group(2))

    match = scan_inputs[moved][0]
    new_net = scan_inputs[bypassed][1]
    text = text[:match.start(2)] + new_net + text[match.end(2):]
    with open(output, "w") as sink:
        sink.write(text)
    print("ldec_scan_break: %s SI moved from %s to %s, bypassing %s"
          % (moved, match.group(2), new_net, bypassed))


if __name__ == "__main__":
    main()
