#!/usr/bin/env python3
"""Copy of adf_axi_port.sv without the reset of s_axi_rvalid."""

import os
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
reset = "    if (!port_enable) begin\n      s_axi_rvalid <= 1'b0;\n"
if text.count(reset) != 1:
  sys.exit(f"{source}: the reset of s_axi_rvalid is not where expected")
os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
open(copy, "w").write(text.replace(reset, "    if (!port_enable) begin\n"))
print(f"{copy}: s_axi_rvalid keeps its value while the port is disabled")
