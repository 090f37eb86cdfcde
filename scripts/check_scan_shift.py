#!/usr/bin/env python3
"""Scan shift through every chain of the block"""

import argparse
import os
import random
import re
import subprocess
import sys

CHAIN_MAX = 3000
TIME_LIMIT_S = 900
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


class ScanError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.alias = {}


def bits(name, module):
    """Expand a net or port name into its bits, MSB first."""
    low, high = module.width.get(name, (None, None))
    if low is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(tokens, module):
    """Expand a connection (a name, a bit or part select, a constant or a concatenation) into bits."""
    text = "".join(token if not token.startswith("\\") else token + " " for token in tokens).strip()
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                result += expression(part, module)
                part = []
            else:
                part.append(token)
        return result + expression(part, module)
    if re.match(r"\d+'", tokens[0]):
        size = int(tokens[0].split("'")[0])
        return [f"const:{text}"] * size
    name = tokens[0]
    if len(tokens) == 1:
        return bits(name, module)
    select = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", "".join(tokens[1:]))
    if not select:
        raise ScanError(f"{module.name}: cannot read the connection {text}")
    high = int(select.group(1))
    low = int(select.group(2)) if select.group(2) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        print(f"reading {path}")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ScanError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                module = None
                continue
            if token != ";":
                statement.append(token)
                continue
            module = parse_statement(statement, module, modules, path)
            statement = []
    return modules


def parse_statement(words, module, modules, path):
    head = words[0]
    if head == "module":
        module = Module(words[1])
        module.ports = [word for word in words[2:] if re.match(r"[\\A-Za-z_]", word)]
        modules[module.name] = module
        return module
    if module is None:
        raise ScanError(f"{path}: statement outside a module")
    if head in KEYWORDS:
        width = (None, None)
        names = words[1:]
        if names and names[0] == "[":
            width = (int(names[3]), int(names[1]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if head in ("input", "output", "inout"):
                module.direction[name] = head
            if width[0] is not None:
                module.width[name] = width
        return module
    if head == "assign":
        equals = words.index("=")
        left = expression(words[1:equals], module)
        right = expression(words[equals + 1:], module)
        for target, source in zip(left, right):
            module.alias[target] = source
        return module
    master, name = words[0], words[1]
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] != ".":
            raise ScanError(f"{path}: cannot read the connections of {name}")
        pin = words[index + 1]
        depth = 0
        end = index + 3
        while depth or words[end] != ")":
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        pins[pin] = words[index + 3:end]
        index = end + 2 if words[end + 1] == "," else end + 1
    module.instances[name] = (master, pins)
    return module


def drivers(module, modules):
    """Map each net bit of a module to the instance pin bit that drives it."""
    found = {}
    for name, (master, pins) in module.instances.items():
        child = modules.get(master)
        for pin, connection in pins.items():
            if child is not None:
                if child.direction.get(pin) != "output":
                    continue
                for pin_bit, net in zip(bits(pin, child), expression(connection, module)):
                    found[net] = (name, pin_bit)
            elif pin in OUTPUTS:
                for net in expression(connection, module):
                    found[net] = (name, pin)
    return found


def connection(module, modules, instance, pin_bit):
    master, pins = module.instances[instance]
    pin = pin_bit.split("[")[0]
    if pin not in pins:
        raise ScanError(f"{module.name}: {instance} has no pin {pin}")
    child = modules.get(master)
    nets = expression(pins[pin], module)
    if child is None:
        return nets[0]
    return dict(zip(bits(pin, child), nets))[pin_bit]


def trace(module_name, port_bit, modules, cache):
    """Trace a chain back from an output port bit: (input port bit, flops, inversions, route)."""
    if (module_name, port_bit) in cache:
        return cache[(module_name, port_bit)]
    module = modules[module_name]
    if module_name not in cache:
        cache[module_name] = drivers(module, modules)
    driven = cache[module_name]
    net = port_bit
    flops = 0
    inversions = 0
    route = []
    for _ in range(100000):
        net = module.alias.get(net, net)
        if module.direction.get(net.split("[")[0]) == "input":
            cache[(module_name, port_bit)] = (net, flops, inversions, route)
            return cache[(module_name, port_bit)]
        if net not in driven:
            raise ScanError(f"{module_name}: nothing drives {net} on the chain to {port_bit}")
        instance, pin = driven[net]
        master = module.instances[instance][0]
        if master in modules:
            start, inner, inverted, _ = trace(master, pin, modules, cache)
            route.append(f"{instance} {pin} {inner} flops")
            flops += inner
            inversions += inverted
            net = connection(module, modules, instance, start)
        elif master.startswith("SDF"):
            flops += 1
            inversions += 1
            net = connection(module, modules, instance, "SI")
        elif master.startswith(PASS_THROUGH):
            inversions += "INV" in master
            net = connection(module, modules, instance, "A")
        else:
            raise ScanError(f"{module_name}: {master} {instance} stands on the chain to {port_bit}")
    raise ScanError(f"{module_name}: the chain to {port_bit} does not end")


def count_flops(module_name, modules):
    total = 0
    for master, _ in modules[module_name].instances.values():
        if master in modules:
            total += count_flops(master, modules)
        elif master.startswith("SDF"):
            total += 1
    return total


def write_models(source, work):
    """Give each threshold flavour its own copy of the kit's RVT models; the primitives stay in the RVT files."""
    files = []
    names = sorted(name for name in os.listdir(source) if name.endswith(".v") and name != "dff.v")
    if not any("SEQ" in name for name in names):
        raise ScanError(f"no cell models in {source}")
    os.makedirs(os.path.join(work, "models"), exist_ok=True)
    for name in names:
        files.append(os.path.join(source, name))
        with open(os.path.join(source, name)) as handle:
            text = re.sub(r"^primitive .*?^endprimitive", "", handle.read(), flags=re.S | re.M)
        for suffix in ("L", "SL"):
            copy = os.path.join(work, "models", name.replace(".v", f"_{suffix}.v"))
            with open(copy, "w") as handle:
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
            files.append(copy)
    return files


def write_bench(path, top, chains, cycles):
    inputs = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in ("clk", "hclk"):
            inputs.append(f"    .{port}(clock)")
        elif port == "scan_en":
            inputs.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            inputs.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            inputs.append(f"    .{port}(scan_out)")
        elif direction == "input":
            value = "'1" if port in ("rst_n", "hresetn") else "'0"
            inputs.append(f"    .{port}({value})")
    ports = ",\n".join(inputs)
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];

  trg_top dut (
{ports}
  );

  // Run clk and hclk together at 100 MHz
  always #5 clock = ~clock;

  // Drive each vector before a rising edge and sample the chains after it
  initial begin
    $readmemb("pattern.txt", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      #1;
      $display("SHIFT %0d %b", cycle, scan_out);
      @(negedge clock);
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="trg_top")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Trace every chain from scan_out back to scan_in through the levels
    try:
        modules = read_netlists(options.netlists)
        if options.top not in modules:
            raise ScanError(f"no netlist defines {options.top}")
        top = modules[options.top]
        chains = len(bits("scan_out", top))
        cache = {}
        expected = {}
        for bit in range(chains):
            start, flops, inversions, route = trace(options.top, f"scan_out[{bit}]", modules, cache)
            if start != f"scan_in[{bit}]":
                raise ScanError(f"scan_out[{bit}] leads back to {start}")
            expected[bit] = (flops, inversions % 2)
            print(f"chain {bit:2d}: {flops:5d} flops, {'inverting' if inversions % 2 else 'true'}"
                  f"{', through ' + ', '.join(route) if route else ''}")
    except ScanError as error:
        print(f"FAIL  scan_shift: {error}")
        return 1
    failures = [bit for bit, (flops, _) in expected.items() if not 0 < flops <= CHAIN_MAX]
    on_chains = sum(flops for flops, _ in expected.values())
    scan_flops = count_flops(options.top, modules)
    print(f"{on_chains} of {scan_flops} scan flops are on a chain")
    if on_chains != scan_flops:
        failures.append("all")
        print(f"FAIL  {scan_flops - on_chains} scan flops are on no chain")
    for bit in failures:
        print(f"FAIL  chain {bit} has {expected[bit][0]} flops, 1 to {CHAIN_MAX} wanted")
    if options.trace_only:
        return 1 if failures else 0

    # Shift a random pattern through every chain at once
    cycles = max(flops for flops, _ in expected.values()) + 64
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    with open(os.path.join(options.work, "pattern.txt"), "w") as handle:
        for vector in pattern:
            handle.write("".join(str(value) for value in reversed(vector)) + "\n")
    write_bench(os.path.join(options.work, "scan_shift_tb.sv"), top, chains, cycles)
    try:
        models = write_models(options.models, options.work)
    except (OSError, ScanError) as error:
        print(f"FAIL  scan_shift: {error}")
        return 1
    with open(os.path.join(options.work, "files.f"), "w") as handle:
        for path in models + options.macros + options.netlists:
            handle.write(os.path.abspath(path) + "\n")
        handle.write("scan_shift_tb.sv\n")
    if not options.simulator:
        print("FAIL  scan_shift: no simulator command given")
        return 1
    command = [word for word in options.simulator if word != "--"]
    print(f"simulating {cycles} shift cycles: {' '.join(command)}")
    log_path = os.path.join(options.work, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            print(f"FAIL  scan_shift: the simulation ran past {TIME_LIMIT_S} s (see {log_path})")
            return 1
    samples = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line.strip())
            if match:
                samples[int(match.group(1))] = match.group(2)[::-1]
    if result.returncode != 0 or len(samples) != cycles:
        print(f"FAIL  scan_shift: the simulator exited {result.returncode} after {len(samples)} of {cycles} "
              f"cycles (see {log_path})")
        return 1

    # Compare each chain's output with its input, delayed by its length
    for bit, (flops, parity) in expected.items():
        wrong = [cycle for cycle in range(flops - 1, cycles)
                 if samples[cycle][bit] != str(pattern[cycle - flops + 1][bit] ^ parity)]
        if wrong:
            failures.append(bit)
            print(f"FAIL  chain {bit}: {len(wrong)} of {cycles - flops + 1} bits wrong after {flops} flops, "
                  f"first at cycle {wrong[0]}")
        else:
            print(f"pass  chain {bit}: {flops} flops, pattern out after {flops} cycles")
    verdict = "FAIL" if failures else "PASS"
    shifted = chains - len([bit for bit in set(failures) if bit != "all"])
    print(f"{verdict}  scan_shift {shifted} of {chains} chains shift right, {on_chains} of {scan_flops} flops, "
          f"longest {max(flops for flops, _ in expected.values())}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
