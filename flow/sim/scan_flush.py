#!/usr/bin/env python3
"""Scan flush of a gate netlist: trace every chain, shift random bits through it, compare."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
OWN_MODELS = ["asap7_icg.v", "fakeram_256x128.v", "fakeram_256x64.v"]

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,:;=])")

# Cycles of a chain's output compared with its input, beyond the chain's length
WINDOW = 128

# Port directions and widths of the cell and macro models
MODELS = {}


# Netlist reading

class Module:
  def __init__(self, name):
    self.name = name
    self.ports = {}
    self.ranges = {}
    self.instances = []
    self.aliases = []


def tokens(text):
  text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
  for match in TOKEN.finditer(text):
    escaped, name, constant, number, punct = match.groups()
    if escaped is not None:
      yield ("id", escaped)
    elif name is not None:
      yield ("id", name)
    elif constant is not None:
      yield ("const", constant)
    elif number is not None:
      yield ("num", int(number))
    else:
      yield ("p", punct)


def statements(text):
  current = []
  for token in tokens(text):
    if token == ("p", ";"):
      yield current
      current = []
    elif token == ("id", "endmodule"):
      current.append(token)
      yield current
      current = []
    else:
      current.append(token)


def constant_bits(text):
  width, value = text.split("'")
  base, digits = value[0].lower(), value[1:].replace("_", "")
  if base == "b":
    bits = digits
  elif base == "h":
    bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
  else:
    bits = format(int(digits), "b")
  bits = bits.rjust(int(width), "0")[-int(width):]
  return ["#" + bit.lower() for bit in bits]


def expression(module, items, position):
  """Bits of one connection expression, most significant first, and the next position."""
  kind, value = items[position]
  if (kind, value) == ("p", "{"):
    bits = []
    position += 1
    while items[position] != ("p", "}"):
      part, position = expression(module, items, position)
      bits += part
      if items[position] == ("p", ","):
        position += 1
    return bits, position + 1
  if kind == "const":
    return constant_bits(value), position + 1
  position += 1
  if position < len(items) and items[position] == ("p", "["):
    high = items[position + 1][1]
    if items[position + 2] == ("p", ":"):
      low = items[position + 3][1]
      step = 1 if low >= high else -1
      return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 5
    return [f"{value}[{high}]"], position + 3
  if value in module.ranges:
    high, low = module.ranges[value]
    step = 1 if low >= high else -1
    return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
  return [value], position


def read_netlists(paths):
  modules = {}
  files = {}
  for path in paths:
    module = None
    for items in statements(open(path).read()):
      if not items:
        continue
      head = items[0][1]
      if head == "module":
        module = Module(items[1][1])
        modules[module.name] = module
        files.setdefault(path, []).append(module)
      elif head == "endmodule":
        module = None
      elif head in ("input", "output", "inout", "wire"):
        position = 1
        width = None
        if items[1] == ("p", "["):
          width = (items[2][1], items[4][1])
          position = 6
        for kind, name in items[position:]:
          if kind != "id":
            continue
          if width:
            module.ranges[name] = width
          if head != "wire":
            module.ports[name] = head
      elif head == "assign":
        equals = items.index(("p", "="))
        left, _ = expression(module, items[1:equals], 0)
        right, _ = expression(module, items[equals + 1:], 0)
        module.aliases += list(zip(left, right))
      elif module is not None and len(items) > 2 and items[2] == ("p", "("):
        pins = {}
        position = 3
        while position < len(items) and items[position] == ("p", "."):
          pin = items[position + 1][1]
          if items[position + 3] == ("p", ")"):
            bits, position = [], position + 4
          else:
            bits, position = expression(module, items, position + 3)
            position += 1
          pins[pin] = bits
          if position < len(items) and items[position] == ("p", ","):
            position += 1
        module.instances.append((head, items[1][1], pins))
  return modules, files


def read_models(paths):
  """Port directions and widths of the cell and macro models."""
  models = {}
  for path in paths:
    name = None
    for line in open(path):
      match = re.match(r"\s*module\s+(\w+)", line)
      if match:
        name = match.group(1)
        models[name] = {}
        continue
      match = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
      if match and name:
        direction, high, low, port = match.groups()
        models[name][port] = (direction, int(high or 0), int(low or 0))
  return models


# Connectivity of one module

class Netlist:
  def __init__(self, module, modules):
    self.module = module
    self.modules = modules
    self.parent = {}
    for left, right in module.aliases:
      self.join(left, right)
    self.loads = {}
    self.drivers = {}
    self.pins = {}
    for index, (master, name, pins) in enumerate(module.instances):
      for pin, bits in pins.items():
        direction, high, low = self.pin_info(master, pin)
        for offset, bit in enumerate(bits):
          net = self.find(bit)
          number = high - offset if high >= low else high + offset
          key = pin if len(bits) == 1 and high == low == 0 else f"{pin}[{number}]"
          self.pins[(index, key)] = net
          table = self.drivers if direction == "output" else self.loads
          table.setdefault(net, []).append((index, key))
    self.port_names = {}
    for port in module.ports:
      for bit in expression(module, [("id", port)], 0)[0]:
        self.port_names[self.find(bit)] = bit

  def pin_info(self, master, pin):
    if master in self.modules:
      sub = self.modules[master]
      high, low = sub.ranges.get(pin, (0, 0))
      return sub.ports[pin], high, low
    return MODELS[master][pin]

  def find(self, net):
    root = net
    while self.parent.get(root, root) != root:
      root = self.parent[root]
    self.parent[net] = root
    return root

  def join(self, left, right):
    left, right = self.find(left), self.find(right)
    if left != right:
      self.parent[left] = right

  def port_net(self, port):
    return self.find(port)

  def master(self, index):
    return self.module.instances[index][0]

  def name(self, index):
    return self.module.instances[index][1]

  def endpoints(self, net):
    """Scan inputs reached from a net through buffers and inverters, with their parity."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
      current, parity = pending.pop()
      if current in seen:
        continue
      seen.add(current)
      port = self.port_bit(current)
      if port and port.startswith("scan_out["):
        found.append(("port", port, parity))
      for index, pin in self.loads.get(current, []):
        master = self.master(index)
        if SCAN_FLOP.match(master) and pin == "SI":
          found.append(("flop", index, parity))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
          flip = 1 if INVERTER.match(master) else 0
          pending.append((self.pins[(index, "Y")], parity ^ flip))
        elif master in self.modules and pin.startswith("scan_in"):
          found.append(("block", (index, pin), parity))
    return found

  def port_bit(self, net):
    return self.port_names.get(net)

  def clock_root(self, net):
    """The input port that a clock net comes from, through buffers and clock gates."""
    for _ in range(1000):
      port = self.port_bit(net)
      if port and self.module.ports.get(port) == "input":
        return port
      drivers = self.drivers.get(net, [])
      if len(drivers) != 1:
        return None
      index, pin = drivers[0]
      master = self.master(index)
      if BUFFER.match(master) or INVERTER.match(master):
        net = self.pins[(index, "A")]
      elif CLOCK_GATE.match(master):
        net = self.pins[(index, "CLK")]
      else:
        return None
    return None


class Tracer:
  def __init__(self, modules):
    self.modules = modules
    self.netlists = {}
    self.visited = {}
    self.cache = {}

  def netlist(self, name):
    if name not in self.netlists:
      self.netlists[name] = Netlist(self.modules[name], self.modules)
      self.visited[name] = set()
    return self.netlists[name]

  def chain(self, module_name, start_port):
    """Flops, inversions, end port and clock roots from one scan input to a scan output."""
    key = (module_name, start_port)
    if key in self.cache:
      return self.cache[key]
    netlist = self.netlist(module_name)
    net = netlist.port_net(start_port)
    flops = 0
    parity = 0
    clocks = set()
    result = None
    while result is None:
      ends = netlist.endpoints(net)
      if len(ends) != 1:
        what = "reaches no scan input or output" if not ends else f"forks to {len(ends)} scan inputs"
        result = {"error": f"{module_name}: after {flops} flops the chain {what}"}
        break
      kind, target, flip = ends[0]
      parity ^= flip
      if kind == "port":
        result = {"flops": flops, "parity": parity, "end": target, "clocks": clocks}
      elif kind == "flop":
        if target in self.visited[module_name]:
          result = {"error": f"{module_name}: {netlist.name(target)} is on a chain twice"}
          break
        self.visited[module_name].add(target)
        flops += 1
        parity ^= 1
        clocks.add(netlist.clock_root(netlist.pins.get((target, "CLK"))))
        net = netlist.pins.get((target, "QN"))
      else:
        index, pin = target
        master = netlist.master(index)
        inner = self.chain(master, pin)
        if "error" in inner:
          result = {"error": f"through {netlist.name(index)}/{pin}: {inner['error']}"}
          break
        flops += inner["flops"]
        parity ^= inner["parity"]
        for clock in inner["clocks"]:
          clocks.add(netlist.clock_root(netlist.pins[(index, clock)]) if clock else None)
        net = netlist.pins[(index, inner["end"])]
    self.cache[key] = result
    return result

  def orphans(self):
    """Scan flops of each module on no traced chain."""
    missing = {}
    for name, netlist in self.netlists.items():
      flops = {index for index, (master, _, _) in enumerate(netlist.module.instances) if SCAN_FLOP.match(master)}
      left = flops - self.visited[name]
      if left:
        missing[name] = sorted(netlist.name(index) for index in left)
    return missing


# Cell models

def cell_models(build):
  path = os.path.join(build, "asap7_cells.v")
  if os.path.exists(path):
    return path
  libraries = []
  for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
    for flavour in ("LVT", "RVT", "SLVT"):
      names = sorted(n for n in os.listdir(KIT_LIB) if re.match(rf"asap7sc7p5t_{group}_{flavour}_TT_nldm_\d+\.lib", n))
      libraries.append(os.path.join(KIT_LIB, names[0]))

  # The clock gates have no function in Liberty, so asap7_icg.v models them
  script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libraries)
  subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {path}.new"], check=True)
  os.rename(path + ".new", path)
  return path


# Simulation copy of a netlist
# Verilog keeps nets and instances in one name space, and the stitch names a
# port buffer and its net alike, which Verilator refuses. The copy renames
# such instances.
def simulation_copy(path, module_list, build):
  nets = set()
  for module in module_list:
    nets.update(module.ports)
    nets.update(module.ranges)
    for _, _, pins in module.instances:
      for bits in pins.values():
        nets.update(bit.split("[")[0] for bit in bits)
  instances = {name for module in module_list for _, name, _ in module.instances}
  clashes = nets & instances
  if not clashes:
    return path, 0
  copy = os.path.join(build, os.path.basename(path))
  with open(path) as source, open(copy, "w") as out:
    for line in source:
      match = re.match(r"( (\S+) )(\S+)( \()", line)
      if match and match.group(3) in clashes:
        line = match.group(1) + match.group(3) + "_instance" + line[match.end(3):]
      out.write(line)
  return copy, len(clashes)


# Shift simulation

def simulate(args, chains, phases, files, blocks):
  defines = [f"TOP={args.top}", f"CHAINS={chains}"] + (["AXI_CLK"] if "axi_clk" in phases else [])
  trace = os.path.join(args.build, f"{args.top}_scan_trace.txt")
  plusargs = [f"+trace={trace}"] + [f"+cycles_{domain}={cycles}" for domain, cycles in phases.items()]
  tb = os.path.join(HERE, "scan_flush_tb.sv")
  if args.simulator == "verilator":
    objects = os.path.join(args.build, f"obj_{args.top}")

    # Each block below the top stays one module, which Verilator converts once
    control = os.path.join(args.build, "blocks.vlt")
    with open(control, "w") as out:
      out.write("`verilator_config\n")
      for block in blocks:
        out.write(f'no_inline -module "{block}"\n')
    files = [control] + files
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
               "--top-module", "scan_flush_tb", "-Mdir", objects, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               "-o", "scan_flush"] + [f"-D{d}" for d in defines] + [tb] + files
    run = [os.path.join(objects, "scan_flush")] + plusargs
  else:
    binary = os.path.join(args.build, f"{args.top}_scan_flush.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", binary] + [f"-D{d}" for d in defines] + [tb] + files
    run = ["vvp", "-n", binary] + plusargs
  start = time.time()
  log = open(os.path.join(args.build, f"{args.top}_scan_build.log"), "w")
  print(f"build: {' '.join(command[:1])} on {len(files)} files", flush=True)
  if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
    sys.exit(f"scan flush: FAIL, the simulation did not build (see {log.name})")
  built = time.time()
  if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode:
    sys.exit(f"scan flush: FAIL, the simulation stopped (see {log.name})")
  print(f"build {built - start:.0f} s, shift {time.time() - built:.0f} s", flush=True)

  # Bit t of each number is cycle t, chain k is character k from the right
  streams = {}
  for line in open(trace):
    domain, cycle, applied, seen = line.split()
    streams.setdefault(domain, []).append((applied[::-1], seen[::-1]))
  return streams


def measure(samples, chain, source):
  """Flops between scan_in[source] and scan_out[chain], and the inversion, or None."""
  cycles = len(samples)
  applied = 0
  seen = 0
  unknown = 0
  for cycle, (inputs, outputs) in enumerate(samples):
    applied |= (inputs[source] == "1") << cycle
    seen |= (outputs[chain] == "1") << cycle
    unknown |= (outputs[chain] not in "01") << cycle
  for length in range(0, cycles - WINDOW):
    mask = (1 << (cycles - length)) - 1
    if (unknown >> length) & mask:
      continue
    difference = ((seen >> length) ^ applied) & mask
    if difference == 0:
      return length, 0
    if difference == mask:
      return length, 1
  return None


def locate(streams, chain, domain):
  """Phase, scan input, length and inversion of what scan_out[chain] returns, own input first."""
  phases = sorted(streams, key=lambda phase: phase != domain)
  for source in [chain] + [other for other in range(len(streams[phases[0]][0][0])) if other != chain]:
    for phase in phases:
      found = measure(streams[phase], chain, source)
      if found:
        return (phase, source) + found
  return None


def main():
  parser = argparse.ArgumentParser(description=__doc__)
  parser.add_argument("--top", required=True)
  parser.add_argument("--netlist", action="append", required=True)
  parser.add_argument("--build", required=True)
  parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
  parser.add_argument("--jobs", type=int, default=2)
  args = parser.parse_args()
  os.makedirs(args.build, exist_ok=True)

  # Models for every master of the netlists
  modules, netlist_modules = read_netlists(args.netlist)
  model_files = [cell_models(args.build)] + [os.path.join(HERE, name) for name in OWN_MODELS]
  MODELS.update(read_models(model_files))
  masters = {master for module in modules.values() for master, _, _ in module.instances}
  physical = sorted(m for m in masters if PHYSICAL.match(m) and m not in MODELS)
  stub = os.path.join(args.build, "physical_cells.v")
  with open(stub, "w") as out:
    for master in physical:
      out.write(f"module {master};\nendmodule\n")
  missing = sorted(m for m in masters if m not in MODELS and m not in modules and m not in physical)
  if missing:
    sys.exit(f"scan flush: FAIL, no model for {', '.join(missing)}")

  # Expected chains from the SI nets
  top = modules[args.top]
  high, low = top.ranges["scan_in"]
  chains = abs(high - low) + 1
  tracer = Tracer(modules)
  traced = [tracer.chain(args.top, f"scan_in[{chain}]") for chain in range(chains)]
  for chain, result in enumerate(traced):
    if "error" not in result and result["end"] != f"scan_out[{chain}]":
      result["error"] = f"ends on {result['end']}"
    if "error" not in result and None in result["clocks"]:
      result["error"] = "a flop's clock comes from no clock port"
    if "error" not in result and len(result["clocks"]) != 1:
      result["error"] = f"flops on clocks {' and '.join(sorted(result['clocks']))}"
  orphans = tracer.orphans()
  flop_count = {name: sum(1 for master, _, _ in module.instances if SCAN_FLOP.match(master)) for name, module in modules.items()}
  print(f"netlist: {args.top}, scan flops " + ", ".join(f"{n} {c}" for n, c in flop_count.items()))

  # One shift phase for each clock of the chains, long enough for the longest chain
  phases = {}
  for result in traced:
    if "error" not in result:
      domain = next(iter(result["clocks"]))
      phases[domain] = max(phases.get(domain, 0), result["flops"] + WINDOW + 8)
  if not phases:
    phases["clk"] = sum(flop_count.values()) + WINDOW + 8
  files = model_files + [stub]
  for path in args.netlist:
    copy, renamed = simulation_copy(path, netlist_modules[path], args.build)
    files.append(copy)
    if renamed:
      print(f"{os.path.basename(path)}: {renamed} instances renamed apart from their nets for the simulator")
  blocks = [name for name in modules if name != args.top]
  streams = simulate(args, chains, phases, files, blocks)

  # Each chain against its trace
  failures = []
  for chain, result in enumerate(traced):
    domain = next(iter(result["clocks"])) if "error" not in result else None
    found = locate(streams, chain, domain)
    if found:
      phase, source, length, inverted = found
      shifted = f"shifted {length} cycles on {phase}, {'inverted' if inverted else 'true'}"
      if source != chain:
        shifted += f" from scan_in[{source}] (crossed)"
    else:
      shifted = "no pattern out"
    if "error" in result:
      expected = f"trace: {result['error']}"
      verdict = "FAIL"
    else:
      expected = f"traced {result['flops']} flops on {domain}, {'inverting' if result['parity'] else 'true'}"
      verdict = "ok" if found == (domain, chain, result["flops"], result["parity"]) else "FAIL"
    print(f"chain {chain:2d}  {expected:44s}  {shifted:40s}  {verdict}")
    if verdict != "ok":
      failures.append(chain)

  for name, left in orphans.items():
    print(f"{name}: {len(left)} scan flops on no chain, first {left[0]}")
  if failures or orphans:
    what = []
    if failures:
      what.append("chains " + " ".join(str(c) for c in failures))
    if orphans:
      what.append("flops on no chain")
    print(f"scan flush: FAIL {', '.join(what)}")
    sys.exit(1)
  print("scan flush: PASS")


if __name__ == "__main__":
  main()
