#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> direction
        self.widths = {}      # name -> (msb, lsb)
        self.instances = []   # (cell, name, {pin: net})
        self.assigns = []     # (lhs net, rhs net)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, port_direction in self.ports.items() if port_direction == direction
                for bit in self.bits(name)]


# NETLIST PARSER
# Reads the structural Verilog that OpenROAD and Yosys write: declarations,
# cell instances with named connections, and assigns.
def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}', found '{tokens[position]}' at token {position}")
        position += 1

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression(module):
        if tokens[position] == "{":
            take()
            nets = []
            while True:
                nets += expression(module)
                if take() == "}":
                    return nets
        word = take()
        if "'" in word:
            width, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[value[0].lower()]))[2:]
            return ["1'b" + bit for bit in digits.zfill(int(width))[-int(width):]]
        if tokens[position] != "[":
            return module.bits(word)
        take()
        high = int(take())
        low = high
        if tokens[position] == ":":
            take()
            low = int(take())
        expect("]")
        step = -1 if high >= low else 1
        return [f"{word}[{i}]" for i in range(high, low + step, step)]

    try:
        while position < len(tokens):
            expect("module")
            module = Module(take())
            while take() != ";":
                pass
            while tokens[position] != "endmodule":
                word = take()
                if word in ("input", "output", "inout", "wire"):
                    width = None
                    if tokens[position] == "[":
                        take()
                        msb = int(take())
                        expect(":")
                        width = (msb, int(take()))
                        expect("]")
                    while True:
                        name = take()
                        if width:
                            module.widths[name] = width
                        if word != "wire":
                            module.ports[name] = word
                        if take() == ";":
                            break
                elif word == "assign":
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    expect(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                    module.assigns += zip(left, right)
                else:
                    name = take()
                    pins = {}
                    expect("(")
                    while tokens[position] != ")":
                        expect(".")
                        pin = take().lstrip("\\")
                        expect("(")
                        nets = [] if tokens[position] == ")" else expression(module)
                        expect(")")
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for index, net in enumerate(reversed(nets)):
                                pins[f"{pin}[{index}]"] = net
                        if tokens[position] == ",":
                            take()
                    expect(")")
                    expect(";")
                    module.instances.append((word, name, pins))
            take()
            modules[module.name] = module
    except (IndexError, ValueError, KeyError) as error:
        raise NetlistError(f"{path}: unparsed near token {position}: {error!r}")
    return modules


def cell_directions(path):
    with open(path) as handle:
        text = handle.read()
    directions = {}
    for name, body in re.findall(r"^module (\w+)\((.*?)^endmodule", text, flags=re.S | re.M):
        directions[name] = dict((pin, kind) for kind, pin in re.findall(r"^\s*(input|output)\s+(\w+);", body, flags=re.M))
    return directions


# CHAIN TRACE
# From each scan_in bit, the walk passes through buffers and inverters to the
# next SI pin, tile scan input or scan_out bit. Any other fanout is functional
# and is not followed. A net that reaches more or fewer than one such load
# ends the chain with an error.
class Tracer:
    def __init__(self, module, directions, tile_module=None, tile_chains=None):
        self.module = module
        self.tile_module = tile_module
        self.tile_chains = tile_chains or {}
        self.loads = {}
        self.outputs = set(bit for bit in module.port_bits("output") if bit.startswith("scan_out["))
        for cell, name, pins in module.instances:
            if tile_module and cell == tile_module.name:
                cell_pins = {bit: direction for port, direction in tile_module.ports.items()
                             for bit in tile_module.bits(port)}
            elif cell in directions:
                cell_pins = directions[cell]
            elif not pins:
                continue
            else:
                raise NetlistError(f"no model for cell {cell} ({name})")
            for pin, net in pins.items():
                if cell_pins.get(pin) == "input":
                    self.loads.setdefault(net, []).append((cell, name, pins, pin))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, {"Y": left}, "A"))

    def reach(self, net, inversions=0, depth=0):
        if depth > 64:
            raise NetlistError(f"buffer path too deep at {net}")
        found = []
        if net in self.outputs:
            found.append((("port", net), inversions))
        for cell, name, pins, pin in self.loads.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((("flop", name, pins), inversions))
            elif self.tile_module and cell == self.tile_module.name and pin.startswith("scan_in["):
                found.append((("tile", name, pins, pin), inversions))
            elif cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                found += self.reach(pins["Y"], inversions, depth + 1)
            elif INVERTER.match(cell) and pin == "A":
                found += self.reach(pins["Y"], inversions + 1, depth + 1)
        return found

    def chain(self, index):
        net = f"scan_in[{index}]"
        flops = 0
        inversions = 0
        members = []
        while True:
            ends = self.reach(net)
            if len(ends) != 1:
                loads = ", ".join(end[0][1] for end in ends) or "no scan load"
                raise NetlistError(f"net {net} reaches {loads}")
            end, count = ends[0]
            inversions += count
            if end[0] == "port":
                if end[1] != f"scan_out[{index}]":
                    raise NetlistError(f"ends at {end[1]}")
                return flops, inversions % 2, members
            if end[0] == "flop":
                name, pins = end[1], end[2]
                if name in members or len(members) > 100000:
                    raise NetlistError(f"loops at {name}")
                members.append(name)
                flops += 1
                inversions += 1 if "QN" in pins else 0
                net = pins.get("QN") or pins.get("Q")
            else:
                name, pins, pin = end[1], end[2], end[3]
                bit = int(pin[len("scan_in["):-1])
                length, parity, _ = self.tile_chains[bit]
                members.append(f"{name}/chain{bit}")
                flops += length
                inversions += parity
                net = pins.get(f"scan_out[{bit}]")
            if net is None:
                raise NetlistError(f"output of {name} is not connected")


def trace_all(module, directions, tile_module=None, tile_chains=None):
    inputs = [bit for bit in module.bits("scan_in")] if module.ports.get("scan_in") == "input" else []
    outputs = [bit for bit in module.bits("scan_out")] if module.ports.get("scan_out") == "output" else []
    if not inputs or len(inputs) != len(outputs):
        raise NetlistError(f"{module.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    tracer = Tracer(module, directions, tile_module, tile_chains)
    chains = {}
    errors = {}
    for index in range(len(inputs)):
        try:
            chains[index] = tracer.chain(index)
        except NetlistError as error:
            errors[index] = str(error)
    return chains, errors


# TESTBENCH
# Every chain shifts a pseudo-random stream at once. After each clock edge,
# scan_out of a chain of length L must show the bit shifted in L edges earlier,
# inverted when the chain holds an odd number of inverting stages.
def write_bench(path, module, chains, cycles):
    count = len(module.bits("scan_in"))
    checked = sorted(chains)
    connections = []
    for port, direction in module.ports.items():
        if port in ("scan_in", "scan_out", "scan_en", "clk"):
            continue
        width = len(module.bits(port))
        connections.append(f"    .{port}({width}'d0)" if direction == "input" else f"    .{port}()")
    lengths = ", ".join(str(chains.get(index, (0, 0, None))[0]) for index in range(count))
    parities = ", ".join(str(chains.get(index, (0, 0, None))[1]) for index in range(count))
    flags = ", ".join("1" if index in checked else "0" for index in range(count))
    connections = ",\n".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""module scan_shift_bench;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{parities}}};
  localparam bit CHECKED [CHAINS] = '{{{flags}}};

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];
  logic [63:0] state = 64'h9e3779b97f4a7c15;

  {module.name} dut (
    .clk(clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
{connections}
  );

  initial begin
    for (int k = 0; k < CHAINS; k++) errors[k] = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        scan_in[k] = state[32];
      end
      sent[cycle] = scan_in;
      #5 clk = 1;
      #5 clk = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (CHECKED[k] && cycle + 1 >= LENGTH[k]) begin
          if (scan_out[k] !== (sent[cycle + 1 - LENGTH[k]][k] ^ INVERT[k])) errors[k]++;
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (CHECKED[k]) $display("chain %0d: %0d mismatches in %0d bits", k, errors[k], CYCLES + 1 - LENGTH[k]);
    end
    $display("bench done");
    $finish;
  end
endmodule
""")


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        raise NetlistError(f"{command[0]} failed (exit {result.returncode}), see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-module", default="sq_tile")
    parser.add_argument("--cells", required=True, help="cell models written from the kit's Liberty")
    parser.add_argument("--icg", required=True, help="clock gate model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    try:
        for path in (arguments.netlist, arguments.tile_netlist, arguments.cells, arguments.icg):
            if path and not os.path.isfile(path):
                raise NetlistError(f"missing file {path}")
        os.makedirs(arguments.work, exist_ok=True)
        directions = cell_directions(arguments.cells)
        directions["ICGx2_ASAP7_75t_R"] = {"ENA": "input", "SE": "input", "CLK": "input", "GCLK": "output"}

        # tile first, then the top around it
        tile_module = None
        tile_chains = None
        sources = [arguments.netlist]
        if arguments.tile_netlist:
            tile_modules = parse_netlist(arguments.tile_netlist)
            if arguments.tile_module not in tile_modules:
                raise NetlistError(f"{arguments.tile_netlist} has no module {arguments.tile_module}")
            tile_module = tile_modules[arguments.tile_module]
            tile_chains, tile_errors = trace_all(tile_module, directions)
            for index, message in sorted(tile_errors.items()):
                print(f"{tile_module.name} chain {index}: {message}")
            if tile_errors:
                raise NetlistError(f"{len(tile_errors)} tile chains broken")
            sources.append(arguments.tile_netlist)
        modules = parse_netlist(arguments.netlist)
        tops = [module for module in modules.values() if module.name != arguments.tile_module or not tile_module]
        if len(tops) != 1:
            raise NetlistError(f"{arguments.netlist}: expected one design module, found {[m.name for m in tops]}")
        module = tops[0]
        if tile_module and not any(cell == tile_module.name for cell, _, _ in module.instances):
            raise NetlistError(f"{module.name} has no instance of {tile_module.name}")
        chains, errors = trace_all(module, directions, tile_module, tile_chains)

        # every scan flop and tile chain must sit on a chain, once the chains trace; spare flops
        # are tied and on none, which the spare rule of the targets check holds
        stitched = {name for _, _, members in chains.values() for name in members}
        loose = [name for cell, name, _ in module.instances
                 if SCAN_FLOP.match(cell) and name not in stitched and not name.startswith("spare_")]
        spares = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell) and name.startswith("spare_")]
        if tile_module:
            tile_stitched = {name for _, _, members in tile_chains.values() for name in members}
            loose += [f"{tile_module.name}/{name}" for cell, name, _ in tile_module.instances
                      if SCAN_FLOP.match(cell) and name not in tile_stitched and not name.startswith("spare_")]
            loose += [f"{name}/chain{index}" for cell, name, _ in module.instances if cell == tile_module.name
                      for index in tile_chains if f"{name}/chain{index}" not in stitched]

        # stub cells that carry no pins (taps, fill)
        stubs = set()
        for design in [module] + ([tile_module] if tile_module else []):
            for cell, name, pins in design.instances:
                if cell not in directions and not pins:
                    stubs.add(cell)
        stub_file = os.path.join(arguments.work, "stubs.v")
        with open(stub_file, "w") as handle:
            for cell in sorted(stubs):
                handle.write(f"module {cell}();\nendmodule\n")

        lengths = [length for length, _, _ in chains.values()]
        if not lengths:
            for index, message in sorted(errors.items()):
                print(f"chain {index}: {message}")
            raise NetlistError("no chain could be traced")
        bench = os.path.join(arguments.work, "scan_shift_bench.sv")
        write_bench(bench, module, chains, 2 * max(lengths) + 64)

        # simulation without delays
        binary = os.path.join(arguments.work, "obj", "Vscan_shift_bench")
        run(["verilator", "--binary", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
             "--threads", "1", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_shift_bench", "--Mdir", os.path.join(arguments.work, "obj"),
             "-o", "Vscan_shift_bench", bench, arguments.cells, stub_file, arguments.icg] + sources,
            os.path.join(arguments.work, "verilator.log"))
        simulation_log = os.path.join(arguments.work, "simulation.log")
        run([binary], simulation_log)
        with open(simulation_log) as handle:
            simulation = handle.read()
        if "bench done" not in simulation:
            raise NetlistError(f"simulation did not finish, see {simulation_log}")
        mismatches = {int(index): int(count) for index, count in re.findall(r"chain (\d+): (\d+) mismatches", simulation)}

        # results
        for index in range(len(module.bits("scan_in"))):
            if index in errors:
                print(f"chain {index:3d}: FAIL {errors[index]}")
                failed += 1
                continue
            length, parity, members = chains[index]
            problems = []
            if index not in mismatches:
                problems.append("not simulated")
            elif mismatches[index]:
                problems.append(f"{mismatches[index]} bits wrong at scan_out")
            if length == 0:
                problems.append("no flops")
            if length > arguments.max_length:
                problems.append(f"over {arguments.max_length} flops")
            polarity = "inverted" if parity else "true"
            verdict = "FAIL " + ", ".join(problems) if problems else "pass"
            print(f"chain {index:3d}: {length:4d} flops, {polarity:8s} {verdict}")
            if problems:
                failed += 1
            else:
                passed += 1
        print(f"{len(spares)} spare flops left off the chains")
        if loose and not errors:
            print(f"{len(loose)} scan flops or tile chains on no chain, first {loose[0]}")
            failed += 1
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        failed += 1

    print(f"scan_shift: {passed} chains passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
