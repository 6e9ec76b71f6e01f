#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 200
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse_range(tokens, at):
    """Read an optional [msb:lsb] at tokens[at]; return (msb, lsb, next)."""
    if tokens[at] != "[":
        return None, None, at
    if tokens[at + 2] != ":" or tokens[at + 4] != "]":
        raise NetlistError(f"unparsed range near {' '.join(tokens[at:at + 6])}")
    return int(tokens[at + 1]), int(tokens[at + 3]), at + 5


def parse_expression(tokens, at):
    """Read a net, a bit select, a constant or a concatenation; return (bits MSB first, next)."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while True:
            part, at = parse_expression(tokens, at)
            bits.extend(part)
            if tokens[at] == ",":
                at += 1
            elif tokens[at] == "}":
                return bits, at + 1
            else:
                raise NetlistError(f"unparsed concatenation near {token}")
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
        width, value = token.split("'")
        value = value[1:].replace("_", "")
        return [f"const:{bit}" for bit in value.rjust(int(width), "0")], at + 1
    if token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
        name = plain(token)
        if tokens[at + 1] == "[" and tokens[at + 3] == "]":
            return [f"{name}[{tokens[at + 2]}]"], at + 4
        return [("whole", name)], at + 1
    raise NetlistError(f"unparsed expression at {token}")


def parse_netlist(path, modules):
    tokens = tokens_of(pathlib.Path(path).read_text())
    at = 0
    module = None
    while at < len(tokens):
        token = tokens[at]
        if token == "module":
            module = Module(plain(tokens[at + 1]))
            at += 2
            if tokens[at] == "(":
                while tokens[at] != ")":
                    at += 1
                    if tokens[at] not in {",", ")"}:
                        module.ports.append(plain(tokens[at]))
                at += 1
            if tokens[at] != ";":
                raise NetlistError(f"{path}: unparsed module header of {module.name}")
            at += 1
        elif token == "endmodule":
            modules[module.name] = module
            module = None
            at += 1
        elif module is None:
            raise NetlistError(f"{path}: unparsed text outside a module at {token}")
        elif token in {"input", "output", "inout", "wire"}:
            msb, lsb, at = parse_range(tokens, at + 1)
            while True:
                name = plain(tokens[at])
                if token != "wire":
                    module.directions[name] = token
                    module.widths[name] = (msb, lsb)
                at += 1
                if tokens[at] == ",":
                    at += 1
                elif tokens[at] == ";":
                    at += 1
                    break
                else:
                    raise NetlistError(f"{path}: unparsed declaration of {name}")
        elif token == "assign":
            left, at = parse_expression(tokens, at + 1)
            if tokens[at] != "=":
                raise NetlistError(f"{path}: unparsed assign in {module.name}")
            right, at = parse_expression(tokens, at + 1)
            if tokens[at] != ";":
                raise NetlistError(f"{path}: unparsed assign in {module.name}")
            module.aliases.append((left, right))
            at += 1
        else:
            master = plain(token)
            name = plain(tokens[at + 1])
            if tokens[at + 2] != "(":
                raise NetlistError(f"{path}: unparsed statement at {token} {tokens[at + 1]}")
            at += 3
            connections = {}
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                if tokens[at] != "." or tokens[at + 2] != "(":
                    raise NetlistError(f"{path}: unparsed connection of {name}")
                pin = plain(tokens[at + 1])
                at += 3
                if tokens[at] == ")":
                    bits = []
                else:
                    bits, at = parse_expression(tokens, at)
                if tokens[at] != ")":
                    raise NetlistError(f"{path}: unparsed connection {pin} of {name}")
                connections[pin] = bits
                at += 1
            if tokens[at + 1] != ";":
                raise NetlistError(f"{path}: unparsed end of instance {name}")
            module.instances.append((master, name, connections))
            at += 2
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


def bits_of(module, name):
    """Every bit name of a port or net, MSB first."""
    msb, lsb = module.widths.get(name, (None, None))
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(bits, module, width_module=None, pin=None):
    """Replace whole-bus references by their bits."""
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            out.extend(bits_of(module, bit[1]))
        else:
            out.append(bit)
    return out


class Design:
    """Nets, drivers and pin directions of every module, for tracing the chains."""

    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cell_directions = cell_directions
        self.views = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.cell_directions.get(master, {}).get(pin)

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            left = expand(left, module)
            right = expand(right, module)
            if len(left) != len(right):
                raise NetlistError(f"{name}: assign of unequal widths")
            for one, other in zip(left, right):
                parent[find(one)] = find(other)
        drivers = {}
        pins = {}
        for master, instance, connections in module.instances:
            for pin, bits in connections.items():
                bits = expand(bits, module)
                if master in self.modules:
                    pin_bits = bits_of(self.modules[master], pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{name}: {instance}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    # A memory's bus pins, whose bits are never on a chain
                    pin_bits = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for pin_bit, net in zip(pin_bits, bits):
                    pins[(instance, pin_bit)] = find(net)
                    port = pin_bit.split("[")[0]
                    if self.direction(master, port) == "output":
                        drivers.setdefault(find(net), []).append((master, instance, pin_bit))
        masters = {instance: master for master, instance, _ in module.instances}
        self.views[name] = (find, drivers, pins, masters)
        return self.views[name]

    def trace(self, name, net, seen=None):
        """Walk back from a net to an input port; return (port bit, flops from the port on, inversions)."""
        find, drivers, pins, masters = self.view(name)
        module = self.modules[name]
        flops = []
        inversions = 0
        inputs = {find(bit): bit for port, direction in module.directions.items() if direction == "input"
                  for bit in bits_of(module, port)}
        net = find(net)
        seen = set() if seen is None else seen
        while True:
            if net in inputs:
                return inputs[net], list(reversed(flops)), inversions
            if net.startswith("const:"):
                raise NetlistError(f"{name}: the chain stops at a constant {net[6:]} before "
                                   f"{flops[-1] if flops else 'the output'}")
            if (name, net) in seen:
                raise NetlistError(f"{name}: the chain loops at net {net}")
            seen.add((name, net))
            found = drivers.get(net, [])
            if len(found) != 1:
                raise NetlistError(f"{name}: net {net} on the chain has {len(found)} drivers")
            master, instance, pin = found[0]
            if master in self.modules:
                port, inner_flops, inner_inversions = self.trace(master, pin, seen)
                flops.extend(f"{instance}/{flop}" for flop in reversed(inner_flops))
                inversions += inner_inversions
                net = pins[(instance, port)]
            elif re.match(r"SDFH", master) and pin == "QN":
                flops.append(instance)
                inversions += 1
                if (instance, "SI") not in pins:
                    raise NetlistError(f"{name}: scan flop {instance} has no scan input")
                net = pins[(instance, "SI")]
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = pins[(instance, "A")]
            elif re.match(r"INV", master) and pin == "Y":
                inversions += 1
                net = pins[(instance, "A")]
            elif re.match(r"AND2", master) and pin == "Y":
                net = self.past_enable(name, instance, pins)
            else:
                raise NetlistError(f"{name}: the chain passes through {master} {instance}.{pin}")


    def reaches_port(self, name, net, port):
        """True when a net is the given input port, or buffers of it."""
        find, drivers, pins, masters = self.view(name)
        module = self.modules[name]
        targets = {find(bit) for bit in bits_of(module, port)} if port in module.directions else set()
        net = find(net)
        for _ in range(64):
            if net in targets:
                return True
            found = drivers.get(net, [])
            if len(found) != 1 or not re.match(r"(BUF|HB)", found[0][0]) or found[0][2] != "Y":
                return False
            net = pins[(found[0][1], "A")]
        return False

    def past_enable(self, name, instance, pins):
        """The chain input of a scan port's gate, whose other input must be scan_en."""
        a, b = pins.get((instance, "A")), pins.get((instance, "B"))
        if a is None or b is None:
            raise NetlistError(f"{name}: gate {instance} on the chain lacks an input")
        if self.reaches_port(name, b, "scan_en"):
            return a
        if self.reaches_port(name, a, "scan_en"):
            return b
        raise NetlistError(f"{name}: gate {instance} on the chain is not enabled by scan_en")


def model_directions(paths):
    """Pin directions of every module in the cell and memory models."""
    directions = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for name, body in re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(plain(name), {})
            for kind, declared in re.findall(r"\b(input|output|inout)\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                             body, re.S):
                for item in declared.split(","):
                    names = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\[[^]]*\]", " ", item))
                    if names:
                        pins[plain(names[-1])] = kind
    return directions


def bench(module, clocks, chains, cycles):
    """A bench that shifts pattern.mem through every chain and writes scan_out after each edge."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        msb, lsb = module.widths.get(port, (None, None))
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  logic [{chains - 1}:0] pattern [{cycles}];")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  integer file;")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"pattern.mem\", pattern);")
    lines.append("    file = $fopen(\"scan_out.txt\", \"w\");")
    for port in module.ports:
        if module.directions[port] == "input" and port not in clocks and port not in {"scan_en", "scan_in"}:
            lines.append(f"    {port} = '0;")
    lines.append("    scan_en = 1'b1;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2 - 1};")
    lines.append("      $fwrite(file, \"%0d %b\\n\", cycle, scan_out);")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #1;")
    lines.append("    end")
    lines.append("    $fclose(file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, blocks first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the cells' simulation models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all pulsed at the shift clock")
    parser.add_argument("--work", required=True, help="folder for the bench and the simulation's output")
    parser.add_argument("--simulator", required=True,
                        help="command that simulates the file list work/files.f with scan_shift_tb as top")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    work = pathlib.Path(args.work).resolve()
    failures = []
    try:
        for path in args.netlist + args.cells + args.models:
            if not pathlib.Path(path).is_file():
                raise NetlistError(f"missing file {path}")
        work.mkdir(parents=True, exist_ok=True)
        for name in ("files.f", "extra_cells.v", "pattern.mem", "scan_shift_tb.sv", "scan_out.txt", "simulation.log"):
            (work / name).unlink(missing_ok=True)

        # Read the netlists and the cells' pin directions
        modules = {}
        for path in args.netlist:
            parse_netlist(path, modules)
            say(f"read {path}")
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        directions = model_directions(args.cells + args.models)
        say(f"{len(directions)} cell and memory models in {len(args.cells) + len(args.models)} files")

        # Check that every used cell has a model; only unconnected physical cells may lack one
        used = {master for module in modules.values() for master, _, _ in module.instances}
        extra = ""
        for master in sorted(used - set(directions) - set(modules)):
            connected = any(connections for module in modules.values()
                            for other, _, connections in module.instances if other == master)
            if connected:
                raise NetlistError(f"no model for {master}")
            extra += f"module {master}; endmodule\n"
        (work / "extra_cells.v").write_text(extra)

        # Trace every chain from its scan output back to its scan input
        design = Design(modules, directions)
        top = modules[args.top]
        scan_in = bits_of(top, "scan_in")
        scan_out = bits_of(top, "scan_out")
        chains = len(scan_out)
        lengths = {}
        inversions = {}
        for chain in range(chains):
            try:
                start, flops, inverted = design.trace(args.top, f"scan_out[{chain}]")
                if start != f"scan_in[{chain}]":
                    raise NetlistError(f"the chain starts at {start}")
                if not flops:
                    raise NetlistError("the chain holds no scan flop")
                lengths[chain] = len(flops)
                inversions[chain] = inverted % 2
                say(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted % 2 else 'not inverting'}, "
                    f"{flops[0]} to {flops[-1]}")
            except NetlistError as error:
                failures.append(f"chain {chain}: {error}")
                say(f"FAIL chain {chain}: {error}")
        # Count the scan flops, each block once per instance, against the chains' lengths
        def scan_flops(name):
            count = 0
            for master, _, _ in modules[name].instances:
                if master in modules:
                    count += scan_flops(master)
                elif master.startswith("SDFH"):
                    count += 1
            return count

        total = scan_flops(args.top)
        say(f"{total} scan flops in {args.top}, {sum(lengths.values())} on the traced chains")
        if total != sum(lengths.values()) and len(lengths) == chains:
            failures.append(f"{total - sum(lengths.values())} scan flops are on no chain")
            say(f"FAIL {total - sum(lengths.values())} scan flops are on no chain")
        if len(scan_in) != chains:
            raise NetlistError(f"{len(scan_in)} scan inputs for {chains} scan outputs")

        # Shift a random pattern through every chain at once
        cycles = max(list(lengths.values()) + [0]) + EXTRA_CYCLES
        rng = random.Random(args.seed)
        pattern = [[rng.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
        (work / "pattern.mem").write_text(
            "".join("".join(str(row[chain]) for chain in reversed(range(chains))) + "\n" for row in pattern))
        (work / "scan_shift_tb.sv").write_text(bench(top, args.clocks, chains, cycles))
        say(f"bench shifts {cycles} cycles at {SHIFT_PERIOD_NS} ns with scan_en high")

        # Simulate the bench on the netlists, with the cells read as a library
        sources = [*args.netlist, *args.models, *([work / "extra_cells.v"] if extra else []), work / "scan_shift_tb.sv"]
        (work / "files.f").write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in sources) +
                                      "".join(f"-v {pathlib.Path(path).resolve()}\n" for path in args.cells))
        say("simulating")
        simulated = time.time()
        simulation = subprocess.run(args.simulator, shell=True, cwd=work, capture_output=True, text=True)
        (work / "simulation.log").write_text(simulation.stdout + simulation.stderr)
        if simulation.returncode != 0:
            raise NetlistError(f"the simulation failed with exit code {simulation.returncode}, "
                               f"see {work / 'simulation.log'}")
        say(f"simulated in {time.time() - simulated:.0f} s")

        # Read what came out
        observed = []
        output = work / "scan_out.txt"
        if not output.is_file():
            raise NetlistError("the simulation wrote no scan_out.txt")
        for number, line in enumerate(output.read_text().splitlines()):
            match = re.fullmatch(rf"(\d+) ([01xXzZ]{{{chains}}})", line)
            if not match or int(match.group(1)) != number:
                raise NetlistError(f"unparsed line {number + 1} of scan_out.txt: {line!r}")
            # An unknown bit matches no pattern bit
            observed.append([int(bit) if bit in "01" else None for bit in reversed(match.group(2))])
        if len(observed) != cycles:
            raise NetlistError(f"{len(observed)} cycles written, {cycles} expected")

        # Check that each chain returns the pattern after its length, with its polarity
        # A value shifted in before edge c is in the chain's last flop after edge c + length - 1.
        for chain in range(chains):
            sent = [row[chain] for row in pattern]
            seen = [row[chain] for row in observed]
            if chain in lengths:
                delay = lengths[chain] - 1
                expected = [sent[cycle - delay] ^ inversions[chain] for cycle in range(delay, cycles)]
                if seen[delay:] == expected:
                    say(f"chain {chain}: pattern out after {lengths[chain]} edges, PASS")
                    continue
                mismatches = sum(a != b for a, b in zip(seen[delay:], expected))
                message = f"{mismatches} of {cycles - delay} bits differ from the pattern after {lengths[chain]} edges"
            else:
                message = "no structural length"
            found = [(delay, polarity) for delay in range(cycles - EXTRA_CYCLES // 2) for polarity in (0, 1)
                     if seen[delay:] == [sent[cycle - delay] ^ polarity for cycle in range(delay, cycles)]]
            message += f"; the pattern comes out after {found[0][0] + 1} edges" if found else \
                "; the pattern never comes out"
            failures.append(f"chain {chain}: {message}")
            say(f"FAIL chain {chain}: {message}")
    except NetlistError as error:
        failures.append(str(error))
        say(f"FAIL {error}")

    say(f"{time.time() - started:.0f} s")
    if failures:
        say(f"FAIL {len(failures)} problems")
        return 1
    say(f"PASS every chain of {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
