#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist (Icarus, four-state)."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PERIOD_NS = 10
MAX_CHAIN = 280
EXTRA_CYCLES = 64
STDCELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
PLAIN_FLOP = re.compile(r"(DFF|ASYNC_DFF|DHL|DLL)")


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    sys.exit(1)


# netlist reading

def read_chain_list(path):
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            flops.append(fields[2].replace("\\", ""))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def tokens(text):
    """Verilog tokens: escaped names keep their backslash, comments are dropped."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:;,.=]|\S")
    return pattern.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"const{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        words = tokens(Path(path).read_text())
        index = 0
        module = None
        while index < len(words):
            word = words[index]
            if word == "module":
                module = Module(words[index + 1])
                modules[module.name] = module
                index = words.index(";", index) + 1
            elif word == "endmodule":
                module = None
                index += 1
            elif module is None:
                index += 1
            elif word in ("input", "output", "inout", "wire"):
                end = words.index(";", index)
                declaration = words[index + 1:end]
                bounds = None
                if declaration and declaration[0] == "[":
                    bounds = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.ports[name] = (word, bounds)
                index = end + 1
            elif word == "assign":
                end = words.index(";", index)
                equal = words.index("=", index)
                module.assigns.append((words[index + 1:equal], words[equal + 1:end]))
                index = end + 1
            else:
                end = words.index(";", index)
                statement = words[index:end]
                index = end + 1
                if len(statement) < 3 or statement[2] != "(":
                    fail(f"{path}: cannot read statement '{' '.join(statement[:8])}' in {module.name}")
                pins = {}
                position = 3
                while position < len(statement) - 1:
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        fail(f"{path}: instance {statement[1]} connects by order, which is not read")
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 3
                    cursor = position + 2
                    while True:
                        if statement[cursor] == "(":
                            depth += 1
                        elif statement[cursor] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        cursor += 1
                    pins[pin] = statement[start:cursor]
                    position = cursor + 1
                module.instances.append((statement[0], statement[1].lstrip("\\"), pins))
    return modules


def bits_of(module, expression):
    """Bit names of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in ("{", "}", ","):
            index += 1
        elif "'" in word:
            bits += constant_bits(word)
            index += 1
        elif word.startswith("\\"):
            bits.append(word)
            index += 1
        elif index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                high, low = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if high >= low else 1
                bits += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                bits.append(f"{word}[{expression[index + 2]}]")
                index += 4
        elif word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            bits += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            index += 1
        else:
            bits.append(word)
            index += 1
    return bits


def port_bits(module, port):
    direction, bounds = module.ports[port]
    if not bounds:
        return [port]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


# connectivity

class Graph:
    """Net to pin map of one module, with assigns merged."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                if self.root(a) != self.root(b):
                    self.parent[self.root(a)] = self.root(b)
        self.loads = {}
        self.pins = []
        for number, (master, name, pins) in enumerate(module.instances):
            connection = {}
            for pin, expression in pins.items():
                bits = [self.root(bit) for bit in bits_of(module, expression)]
                if master in modules:
                    sub = modules[master]
                    if pin not in sub.ports:
                        fail(f"{module.name}.{name}: {master} has no port {pin}")
                    names = port_bits(sub, pin)
                    if len(names) != len(bits):
                        fail(f"{module.name}.{name}.{pin}: {len(bits)} bits for {len(names)}")
                    output = sub.ports[pin][0] == "output"
                    for bit_name, net in zip(names, bits):
                        connection[bit_name] = net
                        if not output:
                            self.loads.setdefault(net, []).append((number, bit_name))
                else:
                    output = pin in directions.get(master, {}).get("outputs", ())
                    names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                    for bit_name, net in zip(names, bits):
                        connection[bit_name] = net
                        if not output:
                            self.loads.setdefault(net, []).append((number, bit_name))
            self.pins.append(connection)
        self.output_ports = {}
        for port, (direction, bounds) in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    self.output_ports.setdefault(self.root(bit), []).append(bit)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base.startswith("SDF"):
        return "scan"
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    if PLAIN_FLOP.match(base):
        return "flop"
    return "other"


class Tracer:
    """Chains from each scan_in bit of a module to its scan_out, through hardened blocks."""

    def __init__(self, modules, directions, lists):
        self.modules = modules
        self.directions = directions
        self.lists = lists
        self.graphs = {}
        self.summaries = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.directions)
        return self.graphs[name]

    def next_sink(self, graph, net):
        """Scan loads reached from a net through buffers and inverters, with their parity."""
        sinks = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in graph.output_ports.get(net, []):
                if bit.startswith("scan_out["):
                    sinks.append(("out", bit, parity))
            for number, pin in graph.loads.get(net, []):
                master, name, pins = graph.module.instances[number]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        sinks.append(("block", (number, pin), parity))
                    continue
                kind = cell_kind(master)
                if kind == "scan" and pin == "SI":
                    sinks.append(("flop", number, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = graph.pins[number].get("Y")
                    if output is not None:
                        frontier.append((output, parity ^ (kind == "inverter")))
        return sinks

    def trace(self, module_name, start_bit):
        """Chain from start_bit: flops as (path, parity at QN), end bit, parity, inverters, the
        length that the chain lists give, and the fault if it does not reach a scan_out bit."""
        graph = self.graph(module_name)
        net = graph.root(start_bit)
        chain = {"flops": [], "end": None, "parity": 0, "inverters": 0, "error": None}
        own = 0
        listed_others = 0
        seen = set()
        while chain["error"] is None and chain["end"] is None:
            sinks = self.next_sink(graph, net)
            if len(sinks) != 1:
                state = "forks" if sinks else "stops"
                chain["error"] = f"{state} after {len(chain['flops'])} flops"
                break
            kind, target, step = sinks[0]
            chain["parity"] ^= step
            chain["inverters"] += step
            if kind == "out":
                chain["end"] = target
            elif kind == "flop":
                name = graph.module.instances[target][1]
                if target in seen:
                    chain["error"] = f"loops back to {name}"
                    break
                seen.add(target)
                chain["parity"] ^= 1
                chain["flops"].append((name, chain["parity"]))
                own += 1
                net = graph.pins[target].get("QN")
                if net is None:
                    chain["error"] = f"flop {name} has no QN"
            else:
                number, pin = target
                master, name, pins = graph.module.instances[number]
                inner = self.summary(master, pin)
                chain["flops"] += [(f"{name}.{path}", chain["parity"] ^ value) for path, value in inner["flops"]]
                chain["inverters"] += inner["inverters"]
                chain["parity"] ^= inner["parity"]
                listed_others += inner["expected"]
                if inner["error"]:
                    chain["error"] = f"{inner['error']} inside {name} from its {pin}"
                else:
                    net = graph.pins[number].get(inner["end"])
                    if net is None:
                        chain["error"] = f"{name}.{inner['end']} is open"
        listed = self.lists.get(module_name, {})
        match = re.fullmatch(r"scan_in\[(\d+)\]", start_bit)
        if match and int(match.group(1)) in listed:
            own = len(listed[int(match.group(1))])
        chain["expected"] = own + listed_others
        return chain

    def summary(self, module_name, start_bit):
        key = (module_name, start_bit)
        if key not in self.summaries:
            self.summaries[key] = self.trace(module_name, start_bit)
        return self.summaries[key]

    def scan_flops(self, module_name, prefix=""):
        """Every scan flop and plain flop below a module, by path."""
        scan, plain = [], []
        for master, name, pins in self.modules[module_name].instances:
            if master in self.modules:
                inner_scan, inner_plain = self.scan_flops(master, f"{prefix}{name}.")
                scan += inner_scan
                plain += inner_plain
            elif cell_kind(master) == "scan":
                scan.append(prefix + name)
            elif cell_kind(master) == "flop":
                plain.append(prefix + name)
        return scan, plain


# cell models

def cell_models(platform, masters, output):
    """Run-time copy of the kit's RVT cell models under the names of every threshold in use."""
    source = Path(platform) / "verilog" / "stdcell"
    primitives = {}
    bodies = {}
    directions = {}
    for group in STDCELL_GROUPS:
        files = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not files:
            fail(f"no cell models for {group} in {source}")
        text = files[0].read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(0)
    with open(output, "w") as models:
        models.write("// Generated by scripts/scan_shift_sim.py from the kit's RVT cell models\n")
        models.write("`timescale 1ns/1ps\n")
        for primitive in primitives.values():
            models.write(primitive + "\n")
        for master in sorted(masters):
            name = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", master)
            if not name:
                fail(f"no model for {master}")
            base = name.group(1)
            if base not in bodies:
                if re.match(r"(TAPCELL|FILLER|DECAP)", base):
                    models.write(f"module {master};\nendmodule\n")
                    continue
                fail(f"no model for {master}")
            body = bodies[base].replace(f"{base}_ASAP7_75t_R", master, 1)
            outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
            directions[master] = {"outputs": {pin.strip() for line in outputs for pin in line.split(",")}}
            # Flop outputs switch 10 ps after the edge. The clock buffers and gates have no
            # delay, and a later flop on the chain would otherwise sample its neighbour's new value.
            if cell_kind(master) in ("scan", "flop"):
                body = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", body)
            models.write(body + "\n")
    return directions


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", nargs="*", default=[], metavar="MODULE=FILE",
                        help="chain list of a module, as written by its stitching stage")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--macro-model", nargs="*", default=[])
    parser.add_argument("--nonscan-allowed", default="",
                        help="regular expression of flops that may stay off the chains")
    parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()
    started = time.time()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    chain_files = {}
    for item in arguments.chains:
        if "=" not in item:
            fail(f"--chains takes MODULE=FILE, not {item}")
        module_name, path = item.split("=", 1)
        chain_files[module_name] = path
    for path in arguments.netlist + list(chain_files.values()) + arguments.macro_model:
        if not Path(path).is_file():
            fail(f"missing {path}")
    if not arguments.platform or not Path(arguments.platform).is_dir():
        fail("PLATFORM_DIR is not set to the ASAP7 platform")

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", arguments.clock):
        if port not in top.ports:
            fail(f"{arguments.top} has no port {port}")
    width = len(port_bits(top, "scan_in"))
    if top.ports["scan_in"][1] not in (None, (width - 1, 0)) or len(port_bits(top, "scan_out")) != width:
        fail("scan_in and scan_out must both run from bit width - 1 down to 0")
    scan_inputs = [f"scan_in[{index}]" if top.ports["scan_in"][1] else "scan_in" for index in range(width)]

    # macros below the top that have neither a netlist nor a model
    used = set()
    pending = [arguments.top]
    while pending:
        name = pending.pop()
        for master, instance, pins in modules[name].instances:
            if master in modules and master not in used:
                pending.append(master)
            used.add(master)
    used.add(arguments.top)
    model_names = set()
    for path in arguments.macro_model:
        model_names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    masters = {master for master in used if master not in modules and master not in model_names}
    directions = cell_models(arguments.platform, masters, out / "cells.v")
    for path in arguments.macro_model:
        for name, block in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", Path(path).read_text(), re.S | re.M):
            found = re.findall(r"output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", block)
            directions[name] = {"outputs": set(found)}

    # chain lists of the stitching stages
    lists = {}
    for module_name, path in chain_files.items():
        if module_name not in modules:
            fail(f"chain list for {module_name}, which is not in the netlists")
        lists[module_name] = read_chain_list(path)

    # trace
    tracer = Tracer(modules, directions, lists)
    misses = []
    results = []
    for index, start in enumerate(scan_inputs):
        chain = dict(tracer.trace(arguments.top, start), index=index)
        if chain["error"] is None and chain["end"] != f"scan_out[{index}]":
            chain["error"] = f"ends at {chain['end']}"
        if chain["error"]:
            misses.append(f"chain {index}: {chain['error']}")
        if len(chain["flops"]) > MAX_CHAIN:
            misses.append(f"chain {index}: {len(chain['flops'])} flops, over {MAX_CHAIN}")
        # The listed length sets the expected shift, so that a chain that lost or skipped a flop
        # fails in simulation as well as in the trace.
        chain["parity_expected"] = (chain["expected"] + chain["inverters"]) & 1
        results.append(chain)

    # traced order against the lists
    for module_name, listed in lists.items():
        for number, names in sorted(listed.items()):
            traced = [name for name, value in tracer.summary(module_name, f"scan_in[{number}]")["flops"]]
            if traced != names:
                where = next((position for position, (a, b) in enumerate(zip(traced, names)) if a != b),
                             min(len(traced), len(names)))
                misses.append(f"{module_name} chain {number}: {len(traced)} flops traced, {len(names)} "
                              f"listed, first difference at position {where}")

    # every scan flop on exactly one chain
    scan, plain = tracer.scan_flops(arguments.top)
    on_chains = [path for chain in results for path, value in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        misses.append("a flop lies on two chains")
    off = sorted(set(scan) - set(on_chains))
    if off:
        misses.append(f"{len(off)} of {len(scan)} scan flops are on no chain, first {off[:3]}")
    plain = [name for name in plain if not (arguments.nonscan_allowed and re.search(arguments.nonscan_allowed, name))]
    if plain:
        misses.append(f"{len(plain)} flops are not scan flops, first {plain[:3]}")

    # stimulus: an independent random sequence on every chain
    longest = max([chain["expected"] for chain in results] + [len(chain["flops"]) for chain in results] + [1])
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(7)
    stimulus = [[generator.randint(0, 1) for index in range(width)] for cycle in range(cycles)]
    with open(out / "stimulus.mem", "w") as memory:
        for row in stimulus:
            memory.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # bench
    bench = [
        "// Generated by scripts/scan_shift_sim.py",
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer log;",
        "  integer cycle;",
        "",
        f"  {arguments.top} dut (",
    ]
    connections = []
    for port, (direction, bounds) in top.ports.items():
        port_width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if port == arguments.clock:
            value = "clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in ("scan_en", "test_mode", "rst_n"):
            value = "1'b1"
        else:
            value = f"{port_width}'d0"
        connections.append(f"    .{port}({value})")
    bench.append(",\n".join(connections))
    bench += [
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{out}/stimulus.mem\", stimulus);",
        f"    log = $fopen(\"{out}/shift.log\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS // 2} clock = 1'b1;",
        f"      #{PERIOD_NS // 2} clock = 1'b0;",
        "      $fdisplay(log, \"O %0d %b\", cycle, scan_out);",
        "    end",
    ]
    blocks = {name for master, name, pins in top.instances if master in modules}
    for chain in results:
        for position, (path, value) in enumerate(chain["flops"]):
            parts = path.split(".", 1) if path.split(".", 1)[0] in blocks else [path]
            reference = ".".join(escaped(part) for part in parts)
            bench.append(f"    $fdisplay(log, \"F {chain['index']} {position} %b\", dut.{reference}.QN);")
    bench += ["    $fclose(log);", "    $finish;", "  end", "endmodule", ""]
    (out / "bench.v").write_text("\n".join(bench))

    # compile and run
    program = out / "bench.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_bench",
                       str(out / "cells.v"), *arguments.macro_model, *arguments.netlist, str(out / "bench.v")]
    for command, log_name in ((compile_command, "compile.log"), (["vvp", "-n", str(program)], "run.log")):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]}: {error}")
        (out / log_name).write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print((result.stdout + result.stderr)[-3000:])
            fail(f"{command[0]} exited with {result.returncode} (see {out / log_name})")
    simulated = time.time()

    # compare
    observed = {}
    flop_values = {}
    with open(out / "shift.log") as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "O":
                observed[int(fields[1])] = fields[2][::-1]
            elif len(fields) == 4 and fields[0] == "F":
                flop_values[(int(fields[1]), int(fields[2]))] = fields[3]
            else:
                fail(f"cannot read '{line.strip()}' in shift.log")
    if len(observed) != cycles:
        fail(f"shift.log holds {len(observed)} of {cycles} cycles")

    last = cycles - 1
    passed = 0
    table = []
    for chain in results:
        index = chain["index"]
        length = chain["expected"]
        if length == 0:
            table.append((index, 0, len(chain["flops"]), "-", "no chain"))
            if not chain["error"]:
                misses.append(f"chain {index}: scan_out[{index}] carries no flop")
            continue
        expected = [str(stimulus[cycle - length + 1][index] ^ chain["parity_expected"]) for cycle in range(length - 1, cycles)]
        seen = [observed[cycle][index] for cycle in range(length - 1, cycles)]
        wrong = sum(1 for a, b in zip(seen, expected) if a != b)
        unknown = sum(1 for value in seen if value not in "01")
        broken = None
        for position, (path, value) in enumerate(chain["flops"]):
            held = flop_values.get((index, position))
            want = str(stimulus[last - position][index] ^ value)
            if held != want:
                broken = f"flop {position} ({path}) holds {held}, expected {want}"
                break
        if wrong:
            misses.append(f"chain {index}: {wrong} of {len(seen)} bits wrong at scan_out[{index}], {unknown} unknown")
        if broken:
            misses.append(f"chain {index}: {broken}")
        state = "pass" if not wrong and not broken and not chain["error"] else "FAIL"
        passed += state == "pass"
        table.append((index, length, len(chain["flops"]), "odd" if chain["parity_expected"] else "even", state))

    # report
    with open(out / "chains.txt", "w") as report:
        report.write("chain  listed  traced  inversion  result\n")
        for index, length, traced, parity, state in table:
            report.write(f"{index:5d}  {length:6d}  {traced:6d}  {parity:9s}  {state}\n")
    lengths = [len(chain["flops"]) for chain in results if chain["flops"]]
    histogram = {}
    for length in lengths:
        histogram[length] = histogram.get(length, 0) + 1
    print(f"scan_shift_sim: {arguments.top}, {width} chains, {len(on_chains)} flops on chains of "
          + ", ".join(f"{length} ({count}x)" for length, count in sorted(histogram.items(), reverse=True)))
    print(f"scan_shift_sim: {cycles} shift cycles at {1000 // PERIOD_NS} MHz, {simulated - started:.0f} s "
          f"to trace, compile and run; chain table in {out / 'chains.txt'}")
    print(f"scan_shift_sim: {passed} of {width} chains shift the pattern through")
    # Chains with the same fault are reported on one line.
    grouped = {}
    for miss in misses:
        match = re.fullmatch(r"chain (\d+): (.*)", miss)
        if match and re.fullmatch(r"(stops|forks) after \d+ flops|scan_out\[\d+\] carries no flop", match.group(2)):
            text = re.sub(r"\[\d+\]", "", match.group(2))
            grouped.setdefault(text, []).append(int(match.group(1)))
        else:
            grouped.setdefault(miss, [])
    for text, chains in grouped.items():
        if chains:
            ranges = []
            for chain in chains:
                if ranges and chain == ranges[-1][1] + 1:
                    ranges[-1][1] = chain
                else:
                    ranges.append([chain, chain])
            names = ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)
            print(f"scan_shift_sim: MISS: chain{'s' if len(chains) > 1 else ''} {names}: {text}")
        else:
            print(f"scan_shift_sim: MISS: {text}")
    if misses:
        fail(f"{len(misses)} misses")
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
