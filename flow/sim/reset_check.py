#!/usr/bin/env python3
"""Four-state reset check of the engine RTL in Icarus: every register starts unknown."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = [os.path.join(HERE, name) for name in ("asap7_icg.v", "fakeram_256x128.v", "fakeram_256x64.v")]
TESTBENCH = os.path.join(HERE, "reset_check_tb.sv")


def run(command, log):
  with open(log, "w") as out:
    return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
  parser = argparse.ArgumentParser(description=__doc__)
  parser.add_argument("--design", default="designs/adf_engine.json")
  parser.add_argument("--build", required=True)
  parser.add_argument("--reset-cycles", type=int, default=1)
  parser.add_argument("--cycles-after", type=int, default=400)
  parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                      help="simulate COPY in place of the design's file RTL")
  args = parser.parse_args()
  os.makedirs(args.build, exist_ok=True)

  design = json.load(open(args.design))
  replaced = dict(item.split("=", 1) for item in args.replace)
  files = [replaced.pop(path, path) for path in design["files"]]
  if replaced:
    sys.exit(f"reset check: FAIL, {' '.join(replaced)} not in {args.design}")
  binary = os.path.join(args.build, "reset_check.vvp")

  # Icarus on the RTL itself
  log = os.path.join(args.build, "iverilog_rtl.log")
  command = ["iverilog", "-g2012", "-s", "reset_check_tb", "-o", binary, TESTBENCH] + MODELS + files
  if run(command, log):
    errors = sorted({line.strip() for line in open(log) if re.search(r"error:|assert:", line)})
    print(f"icarus: the RTL does not elaborate, {len(errors)} distinct errors in {log}, first:")
    print("  " + errors[0] if errors else "  none given")

    # Yosys elaborates the same files, with processes turned into muxes and
    # registers, and Icarus runs that. Registers stay without initial values.
    # Note that a mux is pessimistic where an if statement would take the else
    # branch on an unknown condition, which is what the netlist will do too.
    elaborated = os.path.join(args.build, "adf_engine_elaborated.v")
    script = (f"read_verilog -lib {' '.join(MODELS)}; "
              f"read_slang --top {design['top']} --ignore-assertions {' '.join(files)}; "
              f"setattr -unset init; hierarchy -check -top {design['top']}; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {elaborated}")
    print("icarus: running the RTL as elaborated by yosys read_slang and proc", flush=True)
    if run(["yosys", "-q", "-p", script], os.path.join(args.build, "yosys_elaborate.log")):
      sys.exit("reset check: FAIL, yosys could not elaborate the RTL")
    command = ["iverilog", "-g2012", "-s", "reset_check_tb", "-o", binary, TESTBENCH] + MODELS + [elaborated]
    log = os.path.join(args.build, "iverilog_elaborated.log")
    if run(command, log):
      sys.exit(f"reset check: FAIL, Icarus could not build the elaborated RTL (see {log})")

  # Simulation
  log = os.path.join(args.build, "reset_check.log")
  status = run(["vvp", "-n", binary, f"+reset_cycles={args.reset_cycles}", f"+cycles_after={args.cycles_after}"], log)
  lines = open(log).read().splitlines()
  print("\n".join(line for line in lines if "$finish called" not in line))
  if status or not any(line.startswith("reset check: PASS") for line in lines):
    if not any(line.startswith("reset check: FAIL") for line in lines):
      print(f"reset check: FAIL, the simulation stopped with status {status} (see {log})")
    sys.exit(1)


if __name__ == "__main__":
  main()
