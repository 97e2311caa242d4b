#!/usr/bin/env python3
"""Copy of a gate netlist in which the SI pin of one scan flop is tied to another net."""

import argparse
import os
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--flop", type=int, default=1000, help="which scan flop, in file order")
parser.add_argument("--instance", help="the scan flop by name, instead of --flop")
parser.add_argument("--to", default="1'b0", help="the net that SI takes instead")
args = parser.parse_args()

text = open(args.netlist).read()
flops = list(re.finditer(r"\n (SDF[HL]x\w+) (\S+)\s+\(.*?\.SI\(([^()]*)\)", text, re.S))
if args.instance:
  flop = next(flop for flop in flops if flop.group(2).lstrip("\\") == args.instance)
else:
  flop = flops[args.flop]
start, end = flop.span(3)
os.makedirs(os.path.dirname(args.copy) or ".", exist_ok=True)
open(args.copy, "w").write(text[:start] + args.to + text[end:])
print(f"{flop.group(2)} ({flop.group(1)}): SI from {flop.group(3).strip()} to {args.to}")
