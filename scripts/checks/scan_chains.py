import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


# LIBERTY
# Pin directions of every cell, and which cells pass their input A through
# unchanged (buffers and delay cells) or inverted.
def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        functions = {}
        pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body)]
        for pin_index, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            if direction:
                pins[pin] = direction.group(1)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if function:
                functions[pin] = function.group(1).replace(" ", "")
        cells[name] = (pins, functions)
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def repeater_kind(cells, cell):
    pins, functions = cells.get(cell, ({}, {}))
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if inputs != ["A"] or len(outputs) != 1 or outputs[0] not in functions:
        return None
    function = functions[outputs[0]]
    if function in ("A", "(A)"):
        return (outputs[0], 0)
    if function in ("!A", "(!A)", "!(A)"):
        return (outputs[0], 1)
    return None


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_expression(tokens, position):
    if tokens[position] == "{":
        items = []
        position += 1
        while True:
            item, position = parse_expression(tokens, position)
            items.append(item)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return ("concat", items), position + 1
            else:
                raise ValueError(f"unexpected {tokens[position]} in a concatenation")
    token = tokens[position]
    if "'" in token:
        return ("constant", token), position + 1
    if tokens[position + 1] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            return ("range", token, high, low), position + 6
        return ("bit", token, high), position + 4
    return ("name", token), position + 1


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0
    try:
        while position < len(tokens):
            if tokens[position] != "module":
                raise ValueError(f"expected module, found {tokens[position]}")
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        module.ports.append(tokens[position])
                    position += 1
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    span = None
                    if tokens[position] == "[":
                        span = (int(tokens[position + 1]), int(tokens[position + 3]))
                        position += 5
                    while tokens[position] != ";":
                        if tokens[position] != ",":
                            if keyword != "wire":
                                module.directions[tokens[position]] = keyword
                            if span:
                                module.ranges[tokens[position]] = span
                        position += 1
                    position += 1
                elif keyword == "assign":
                    left, position = parse_expression(tokens, position + 1)
                    right, position = parse_expression(tokens, position + 1)
                    module.assigns.append((left, right))
                    position += 1
                else:
                    cell = keyword
                    position += 1
                    if tokens[position] == "#":
                        raise ValueError(f"parameters on instance of {cell}")
                    name = tokens[position]
                    if tokens[position + 1] != "(":
                        raise ValueError(f"{cell} {name} is neither a declaration nor an instance")
                    position += 2
                    connections = {}
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        if tokens[position] != "." or tokens[position + 2] != "(":
                            raise ValueError(f"connection of {name} is not by name")
                        pin = tokens[position + 1]
                        if tokens[position + 3] == ")":
                            position += 4
                            continue
                        expression, position = parse_expression(tokens, position + 3)
                        connections[pin] = expression
                        position += 1
                    position += 2
                    module.instances.append((cell, name, connections))
            modules[module.name] = module
            position += 1
    except (IndexError, ValueError) as error:
        fail(f"cannot parse {path} near token {position}: {error}")
    return modules


def bits(module, expression, prefix):
    kind = expression[0]
    if kind == "concat":
        return [bit for item in expression[1] for bit in bits(module, item, prefix)]
    if kind == "constant":
        size, value = expression[1].split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        digits = digits.zfill(int(size))[-int(size):]
        return [f"1'b{digit}" for digit in digits]
    name = expression[1]
    if kind == "bit":
        return [f"{prefix}{name}[{expression[2]}]"]
    if kind == "range":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{prefix}{name}[{index}]" for index in range(expression[2], expression[3] + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    return [prefix + name]


def port_bits(module, port):
    return bits(module, ("name", port), "")


# FLATTENING
# Nets are joined by union-find across assigns and the ports of every
# instance of a netlist module.
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top, cells):
    nets = Nets()
    leaves = []

    def walk(module, prefix, mapping):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            local = bit[len(prefix):] if prefix else bit
            return mapping.get(local, bit)

        for left, right in module.assigns:
            for first, second in zip(bits(module, left, prefix), bits(module, right, prefix)):
                nets.join(net(first), net(second))
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                child_prefix = f"{prefix}{name}/"
                child_mapping = {}
                for port, expression in connections.items():
                    outer = [net(bit) for bit in bits(module, expression, prefix)]
                    inner = port_bits(child, port)
                    if len(outer) != len(inner):
                        fail(f"{prefix}{name}.{port}: {len(outer)} bits for a {len(inner)}-bit port")
                    child_mapping.update(zip(inner, outer))
                walk(child, child_prefix, child_mapping)
            else:
                if cell not in cells:
                    fail(f"cell {cell} of {prefix}{name} is in neither the netlists nor the Liberty")
                pins = {}
                for pin, expression in connections.items():
                    connected = bits(module, expression, prefix)
                    if len(connected) == 1:
                        pins[pin] = net(connected[0])
                    else:
                        for offset, bit in enumerate(connected):
                            pins[f"{pin}[{len(connected) - 1 - offset}]"] = net(bit)
                leaves.append((prefix + name, cell, pins))

    walk(modules[top], "", {})
    return nets, leaves


# CHAINS
def trace_chains(modules, top, cells, scan_in, scan_out):
    nets, leaves = flatten(modules, top, cells)
    loads = {}
    for name, cell, pins in leaves:
        for pin, net in pins.items():
            if cells[cell][0].get(pin) == "input":
                loads.setdefault(nets.find(net), []).append((name, cell, pin))
    by_name = {name: (cell, pins) for name, cell, pins in leaves}
    outputs = {}
    module = modules[top]
    for index, bit in enumerate(reversed(port_bits(module, scan_out))):
        outputs.setdefault(nets.find(bit), []).append(index)

    def next_stops(start):
        stops = []
        frontier = [(nets.find(start), 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for index in outputs.get(net, []):
                stops.append(("port", index, parity))
            for name, cell, pin in loads.get(net, []):
                if pin == "SCD":
                    stops.append(("flop", name, parity))
                    continue
                kind = repeater_kind(cells, cell)
                if kind and pin == "A":
                    output, inverts = kind
                    driven = by_name[name][1].get(output)
                    if driven:
                        frontier.append((nets.find(driven), parity ^ inverts))
        return stops

    chains = []
    for index, bit in enumerate(reversed(port_bits(module, scan_in))):
        flops = []
        parity = 0
        seen = set()
        net = bit
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else bit
                found = ", ".join(f"{stop[0]} {stop[1]}" for stop in stops) or "nothing"
                fail(f"chain {index}: after {where} the chain reaches {found}, not one next stage")
            kind, target, step = stops[0]
            parity ^= step
            if kind == "port":
                if target != index:
                    fail(f"chain {index} leaves on {scan_out}[{target}]")
                break
            if target in seen:
                fail(f"chain {index} loops back to {target}")
            seen.add(target)
            flops.append(target)
            cell, pins = by_name[target]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                parity ^= 1
            else:
                fail(f"scan flop {target} ({cell}) has no output connected")
        chains.append((index, flops, parity))
    return chains


# TESTBENCH
def testbench(module, chains, clocks, settings, name):
    declarations = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            fail(f"port {port} of {module.name} has no direction")
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        kind = "wire" if direction == "output" else "logic"
        declarations.append(f"  {kind} {width}{port};")
    lengths = ", ".join(str(len(flops)) for index, flops, parity in sorted(chains))
    parities = "".join(str(parity) for index, flops, parity in sorted(chains, reverse=True))
    count = len(chains)
    longest = max(len(flops) for index, flops, parity in chains)
    held = [f"    {port} = {value};" for port, value in settings]
    driven = {port for port, value in settings} | set(clocks)
    for port in module.ports:
        if module.directions[port] == "input" and port not in driven and port != "scan_in":
            held.append(f"    {port} = '0;")
    clock_lines = "\n".join(f"  always #20 {clock} = ~{clock};" for clock in clocks)
    clock_start = "\n".join(f"    {clock} = 1'b0;" for clock in clocks)
    first_clock = clocks[0]
    return f"""`timescale 1ns / 1ps
module {name};
{chr(10).join(declarations)}

  localparam int CHAINS = {count};
  localparam int CYCLES = {2 * longest + 8};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTS = {count}'b{parities};

  {module.name} dut (.*);

{clock_lines}

  function automatic logic pattern(int chain, int cycle);
    int unsigned mixed;
    mixed = (cycle * 32'h9e3779b1) ^ (chain * 32'h85ebca77) ^ 32'h27d4eb2f;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int checked [CHAINS];
  int errors [CHAINS];
  int failed;

  initial begin
{clock_start}
{chr(10).join(held)}
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // Each chain shows, after edge k, the bit it took in cycle k - LENGTH.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge {first_clock});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] < LENGTH[chain])
        failed++;
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
"""


parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write a shift testbench for them")
parser.add_argument("netlists", nargs="+")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", action="append", required=True, help="cells and SRAMs")
parser.add_argument("--clock", action="append", required=True, help="clock port, toggled in shift")
parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held during shift")
parser.add_argument("--chains", required=True, help="chain table to write")
parser.add_argument("--testbench", required=True, help="testbench to write")
arguments = parser.parse_args()

for path in arguments.netlists + arguments.liberty:
    if not Path(path).is_file():
        fail(f"{path} is missing")
cells = {}
for path in arguments.liberty:
    cells.update(read_liberty(path))
modules = {}
for path in arguments.netlists:
    modules.update(parse_netlist(path))
if arguments.top not in modules:
    fail(f"no module {arguments.top} in {', '.join(arguments.netlists)}")
top = modules[arguments.top]
for port in ["scan_in", "scan_out"] + arguments.clock:
    if port not in top.directions:
        fail(f"{arguments.top} has no port {port}")
settings = []
for item in arguments.set:
    port, _, value = item.partition("=")
    if port not in top.directions or value not in ("0", "1"):
        fail(f"cannot hold {item}")
    settings.append((port, f"1'b{value}"))

chains = trace_chains(modules, arguments.top, cells, "scan_in", "scan_out")
with open(arguments.chains, "w") as table:
    for index, flops, parity in chains:
        table.write(f"chain {index}: {len(flops)} flops{', inverted' if parity else ''}: {' '.join(flops)}\n")
Path(arguments.testbench).write_text(testbench(top, chains, arguments.clock, settings, "scan_shift_tb"))
lengths = [len(flops) for index, flops, parity in chains]
print(f"scan_chains: {arguments.top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
      f"{sum(lengths)} in all")
