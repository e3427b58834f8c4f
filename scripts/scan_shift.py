#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
MARGIN = 128


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield "name", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", other


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise Failure(f"{self.path}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise Failure(f"{self.path}: expected '{expected}' at token {self.position}, found '{value}'")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # a list of single-bit nets, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind = self.items[self.position][0]
        value = self.take()
        if kind == "number":
            return [value]
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    name = self.take()
                    if name != ",":
                        module.ports.append(name)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                width = self.bit_range()
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise Failure(f"{self.path}: parameterized instance of {cell} in {module.name}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"missing netlist {path}")
        modules.update(Parser(path.read_text(), path).modules())
    return modules


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.traces = {}

        # block pins joined to a concatenation are numbered from 0
        for module in modules.values():
            for name, (msb, lsb) in module.ranges.items():
                if name in module.directions and (lsb != 0 or msb < lsb):
                    raise Failure(f"port {name}[{msb}:{lsb}] of {module.name} does not end at bit 0")

    def module_loads(self, module):
        if module.name not in self.loads:
            loads = {}
            for name, (cell, pins) in module.instances.items():
                for pin, net in pins.items():
                    loads.setdefault(module.net(net), []).append((name, pin))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def chain_count(self, module):
        ins = module.bits("scan_in") if "scan_in" in module.ranges else []
        outs = module.bits("scan_out") if "scan_out" in module.ranges else []
        if not ins or len(ins) != len(outs):
            raise Failure(f"{module.name} has no scan_in and scan_out buses of equal width")
        return len(ins)

    # the scan inputs that a net reaches through buffers and inverters
    def endpoints(self, module, net):
        loads = self.module_loads(module)
        outputs = {module.net(bit): bit for bit in module.bits("scan_out")}
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], None, inverted))
            for name, pin in loads.get(net, []):
                cell, pins = module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, None, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    pending.append((module.net(pins["Y"]), inverted ^ bool(INVERTER.match(cell))))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", name, pin, inverted))
        return found

    # flops, inversion and the block chains passed, from scan_in[c] to scan_out[c]
    def trace(self, module, chain):
        key = (module.name, chain)
        if key in self.traces:
            return self.traces[key]
        start = f"scan_in[{chain}]"
        net = module.net(start)
        flops = []
        blocks = []
        length = 0
        inverted = False
        where = start
        while True:
            found = self.endpoints(module, net)
            if not found:
                raise Failure(f"chain {chain} of {module.name} stops at {where}: net {net} reaches no scan input")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise Failure(f"chain {chain} of {module.name} forks at {where}: {names}")
            kind, name, pin, parity = found[0]
            inverted ^= parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} of {module.name} ends at {name}")
                break
            cell, pins = module.instances[name]
            if kind == "flop":
                if name in flops:
                    raise Failure(f"chain {chain} of {module.name} loops at {name}")
                flops.append(name)
                length += 1
                inverted ^= True
                if "QN" not in pins:
                    raise Failure(f"chain {chain} of {module.name} stops at {name}: QN is open")
                net = module.net(pins["QN"])
            else:
                inner = int(pin[len("scan_in["):-1])
                inner_length, inner_inverted, _, _ = self.trace(self.modules[cell], inner)
                blocks.append((name, inner))
                length += inner_length
                inverted ^= inner_inverted
                out_pin = f"scan_out[{inner}]"
                if out_pin not in pins:
                    raise Failure(f"chain {chain} of {module.name}: {name}.{out_pin} is open")
                net = module.net(pins[out_pin])
            where = name
        self.traces[key] = (length, inverted, flops, blocks)
        return self.traces[key]

    # flops and block chains that no chain of the module passes
    def coverage(self, module, traced):
        on_chains = set()
        used_blocks = set()
        for _, _, flops, blocks in traced.values():
            on_chains.update(flops)
            used_blocks.update(blocks)
        flops = [name for name, (cell, _) in module.instances.items() if FLOP.match(cell)]
        missed = sorted(name for name in flops if name not in on_chains)
        blocks = []
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                count = self.chain_count(self.modules[cell])
                blocks += [(name, c) for c in range(count) if (name, c) not in used_blocks]
        return len(flops), missed, blocks


# The latch is written with a blocking assignment, so that the gated clock
# rises in the same region as the free clock and no flop behind the gate sees
# new data at its edge.
def icg_model(name):
    return (f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
            "  reg enable_latch;\n"
            "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
            "  assign GCLK = CLK & enable_latch;\n"
            "endmodule\n")


def cell_models(design, liberty, models, work):
    used = {}
    for module in design.modules.values():
        for cell, pins in module.instances.values():
            used.setdefault(cell, False)
            used[cell] |= bool(pins)

    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], work / "yosys.log", 600)
    have = set(re.findall(r"^module (\S+)\(", cells.read_text(), flags=re.M))

    sources = [cells]
    extra = []
    for cell, connected in sorted(used.items()):
        if cell in have or cell in design.modules:
            continue
        model = models / f"{cell}.sv"
        if CLOCK_GATE.match(cell):
            extra.append(icg_model(cell))
        elif model.is_file():
            sources.append(model)
        elif not connected:
            extra.append(f"module {cell}; endmodule\n")
        else:
            raise Failure(f"no simulation model for cell {cell}")
    if extra:
        (work / "extra_cells.sv").write_text("".join(extra))
        sources.append(work / "extra_cells.sv")
    return sources


# scan_out is recorded before each rising edge, so that the delay at which it
# repeats scan_in is the number of flops on the chain
def testbench(module, clocks, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             f"  logic [{chains - 1}:0] pattern [{cycles}];",
             f"  logic [{chains - 1}:0] scan_in;",
             f"  wire [{chains - 1}:0] scan_out;"]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out") or port in clocks:
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += ["  integer out_file;",
              "  initial begin",
              '    $readmemh("pattern.hex", pattern);',
              '    out_file = $fopen("scan_out.hex", "w");',
              f"    for (int t = 0; t < {cycles}; t++) begin",
              "      scan_in = pattern[t];",
              "      #5;",
              '      $fwrite(out_file, "%h\\n", scan_out);']
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end",
              '    $fwrite(out_file, "end\\n");',
              "    $fclose(out_file);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def run(command, log, seconds, cwd=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            # the compiler jobs that verilator starts are in the same group
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{command[0]} ran past {seconds} s (log {log})")
    if returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        raise Failure(f"{command[0]} exited with {returncode} (log {log})")


# the delay and polarity at which scan_out repeats scan_in
def measure(sent, seen, cycles):
    for delay in range(cycles - MARGIN // 2 + 1):
        mask = ((1 << (cycles - delay)) - 1) << delay
        shifted = (sent << delay) & mask
        if seen & mask == shifted:
            return delay, False
        if seen & mask == shifted ^ mask:
            return delay, True
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", type=Path, help="top netlist, then the netlists of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="*", type=Path, default=[], help="Liberty files of the standard cells")
    parser.add_argument("--models", type=Path, default=Path("tb/models"), help="folder of macro models")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    failures = []
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise Failure(f"missing tool {tool}")
        if not args.liberty:
            raise Failure("no Liberty files given")
        for path in args.liberty:
            if not path.is_file():
                raise Failure(f"missing Liberty file {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        work = args.work.resolve()

        # trace
        started = time.time()
        design = Design(read_netlists(args.netlists))
        if args.top not in design.modules:
            raise Failure(f"no module {args.top} in {' '.join(map(str, args.netlists))}")
        top = design.modules[args.top]
        clocks = [clock for clock in args.clocks if clock in top.directions]
        if not clocks:
            raise Failure(f"{args.top} has none of the clocks {' '.join(args.clocks)}")
        chains = design.chain_count(top)
        blocks = sorted(set(cell for cell, _ in top.instances.values() if cell in design.modules))
        for name in blocks + [args.top]:
            module = design.modules[name]
            count = design.chain_count(module)
            traced = {}
            for chain in range(count):
                try:
                    traced[chain] = design.trace(module, chain)
                except Failure as error:
                    failures.append(str(error))
            print(f"{name}: {count} chains")
            if len(traced) < count:
                continue
            flops, missed, unused = design.coverage(module, traced)
            print(f"{name}: {flops} flops, {flops - len(missed)} on chains")
            if missed:
                failures.append(f"{len(missed)} of {flops} flops of {name} are on no chain, first {missed[0]}")
            for block, chain in unused:
                failures.append(f"chain {chain} of {name}.{block} is on no chain of {name}")
        print(f"traced in {time.time() - started:.1f} s")

        # models and testbench
        longest = max([traced[c][0] for c in traced], default=0)
        if len(traced) < chains:
            longest = max(longest, sum(1 for c, _ in top.instances.values() if FLOP.match(c)))
        cycles = longest + MARGIN
        sources = cell_models(design, args.liberty, args.models, work)
        (work / "scan_shift_tb.sv").write_text(testbench(top, clocks, chains, cycles))
        generator = random.Random(args.seed)
        pattern = [generator.getrandbits(chains) for _ in range(cycles)]
        digits = (chains + 3) // 4
        (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))

        # build and shift
        started = time.time()
        (work / "scan_out.hex").unlink(missing_ok=True)
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb",
                   "-Mdir", str(work / "obj_dir"), "-o", "scan_shift_tb"]
        command += [str(path.resolve()) for path in sources + list(args.netlists)]
        command.append(str(work / "scan_shift_tb.sv"))
        run(command, work / "verilator.log", args.timeout)
        print(f"built in {time.time() - started:.1f} s")
        started = time.time()
        run([str(work / "obj_dir" / "scan_shift_tb")], work / "simulation.log", args.timeout, cwd=work)
        print(f"shifted {cycles} cycles in {time.time() - started:.1f} s")

        # compare
        words = (work / "scan_out.hex").read_text().split() if (work / "scan_out.hex").is_file() else []
        if len(words) != cycles + 1 or words[-1] != "end":
            raise Failure(f"simulation stopped after {max(len(words) - 1, 0)} of {cycles} cycles")
        print(f"{'chain':>5}  {'traced':>6}  {'shifted':>7}  {'inverts':>7}  route")
        for chain in range(chains):
            sent = sum(((pattern[t] >> chain) & 1) << t for t in range(cycles))
            seen = sum(((int(words[t], 16) >> chain) & 1) << t for t in range(cycles))
            found = measure(sent, seen, cycles)
            length, inverted, _, blocks = traced.get(chain, (None, None, None, []))
            route = " ".join(f"{name}/{inner}" for name, inner in blocks)
            shifted = "none" if found is None else str(found[0])
            polarity = "?" if inverted is None else ("yes" if inverted else "no")
            print(f"{chain:>5}  {length if length is not None else '-':>6}  {shifted:>7}  {polarity:>7}  {route}")
            if found is None:
                failures.append(f"chain {chain}: scan_out[{chain}] never repeats the pattern")
            elif length is not None and found != (length, inverted):
                failures.append(f"chain {chain}: traced {length} flops{' inverting' * inverted}, "
                                f"shifted {found[0]}{' inverting' * found[1]}")
    except Failure as error:
        failures.append(str(error))

    for failure in dict.fromkeys(failures):
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL ({args.top})")
        return 1
    print(f"SCAN SHIFT PASS ({args.top}, {chains} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
