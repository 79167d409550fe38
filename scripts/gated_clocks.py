#!/usr/bin/env python3
# ============================================================================
# gated_clocks.py : gated clock checks for the reset simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def arguments():
    parser = argparse.ArgumentParser(description="Writes the reset bench's task that checks every gated clock.")
    parser.add_argument("--netlist", required=True, help="netlist whose clock gate cells are listed")
    parser.add_argument("--hierarchy", choices=["rtl", "netlist"], required=True,
                        help="paths into the RTL's hierarchy or into the flat netlist")
    parser.add_argument("--gates", type=int, required=True, help="number of gates the design must have")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    netlist = Path(args.netlist)
    if not netlist.is_file():
        sys.exit(f"gated_clocks: missing netlist {netlist}")
    names = sorted(re.findall(r"^\s*sg13g2_slgcp_\d+\s+\\?(\S+)\s*\(", netlist.read_text(), re.M))
    if len(names) != args.gates:
        sys.exit(f"gated_clocks: {netlist} holds {len(names)} clock gates, not {args.gates}")

    lines = [f"localparam int GATED_CLOCK_COUNT = {len(names)};", "",
             "task automatic check_gated_clocks;"]
    for name in names:
        path = f"dut.{name}.GCLK" if args.hierarchy == "rtl" else f"dut.\\{name} .GCLK"
        lines.append(f'  expect_known("{name}.GCLK", {path});')
    lines.append("endtask")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("// Written by scripts/gated_clocks.py\n" + "\n".join(lines) + "\n")
    print(f"gated_clocks: {len(names)} gated clocks, {out}")


if __name__ == "__main__":
    main()
