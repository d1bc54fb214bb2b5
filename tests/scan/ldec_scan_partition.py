#!/usr/bin/env python3
# ============================================================================
# ldec_scan_partition.py : partition chain model for the top's shift run
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ldec_scan_partition.py PARTITION_NETLIST LENGTH OUTPUT")
    netlist, length, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    if length < 2:
        sys.exit("ldec_scan_partition: chain of %d flops" % length)

    name = None
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]$]+)\s*;")
    with open(netlist) as source:
        for line in source:
            if name is None:
                match = re.match(r"^module\s+(\w+)", line)
                if match:
                    name = match.group(1)
                continue
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and re.match(r"^\s*(wire|\w+_ASAP7|\w+\s+\\)", line):
                break
    names = [port for _, _, port in ports]
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit("ldec_scan_partition: %s has no port %s" % (netlist, needed))

    # Every scan flop has only QN, so each stage inverts
    lines = ["module %s (%s);" % (name, ", ".join(names))]
    for direction, width, port in ports:
        lines.append("    %s %s%s;" % (direction, width + " " if width else "", port))
    lines.append("")
    lines.append("    reg [%d:0] chain;" % (length - 1))
    lines.append("")
    lines.append("    always @(posedge clk) begin")
    lines.append("        if (scan_en) begin")
    lines.append("            chain <= {~chain[%d:0], ~scan_in};" % (length - 2))
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    for direction, width, port in ports:
        if direction == "output" and port != "scan_out":
            lines.append("    assign %s = '0;" % port)
    lines.append("    assign scan_out = chain[%d];" % (length - 1))
    lines.append("endmodule")
    with open(output, "w") as sink:
        sink.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
