#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
BUFFER = re.compile(r"(BUF|HB\d)")


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.masters = []
        self.names = []
        self.pins = []
        self.spans = []
        self.ports = {}
        self.aliases = {}
        self.loads = {}
        self.modules = 0
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped, word, number, punct = match.groups()
            if escaped is not None:
                name = escaped if SIMPLE_NAME.fullmatch(escaped) else "\\" + escaped
                yield ("name", name, match.start(), match.end())
            elif word is not None:
                yield ("name", word, match.start(), match.end())
            elif number is not None:
                yield ("number", number, match.start(), match.end())
            else:
                yield ("punct", punct, match.start(), match.end())

    def statements(self):
        statement = []
        for token in self.tokens():
            if token[1] == "endmodule" and not statement:
                yield [token]
            elif token[1] == ";":
                yield statement
                statement = []
            else:
                statement.append(token)
        if statement:
            raise ValueError(f"netlist ends inside a statement near offset {statement[0][2]}")

    def parse(self):
        for statement in self.statements():
            head = statement[0][1]
            if head == "module":
                self.modules += 1
            elif head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                self.assign(statement)
            else:
                self.instance(statement)
        if self.modules != 1:
            raise ValueError(f"expected one flat module, found {self.modules}")

    def declare(self, statement):
        width = 1
        position = 1
        if statement[1][1] == "[":
            width = abs(int(statement[2][1]) - int(statement[4][1])) + 1
            position = 6
        for token in statement[position:]:
            if token[0] == "name":
                self.ports[token[1]] = (statement[0][1], width)

    # Read a net, a bit of a bus, a constant or a concatenation as a list of bits
    def expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            kind, text = tokens[index][0], tokens[index][1]
            if kind == "name":
                if index + 3 < len(tokens) and tokens[index + 1][1] == "[" and tokens[index + 3][1] == "]":
                    bits.append(f"{text}[{tokens[index + 2][1]}]")
                    index += 4
                    continue
                bits.append(text)
            elif kind == "number":
                bits.append(None)
            index += 1
        return bits

    def assign(self, statement):
        equal = next(index for index, token in enumerate(statement) if token[1] == "=")
        left = self.expression(statement[1:equal])
        right = self.expression(statement[equal + 1:])
        for left_bit, right_bit in zip(left, right):
            if left_bit is not None and right_bit is not None:
                self.aliases.setdefault(left_bit, []).append(right_bit)
                self.aliases.setdefault(right_bit, []).append(left_bit)

    def instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        if statement[2][1] != "(":
            raise ValueError(f"cannot read the statement of {master} {name}")
        index = len(self.masters)
        pins = {}
        spans = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != "." or statement[position + 2][1] != "(":
                raise ValueError(f"{name} has a connection by position")
            pin = statement[position + 1][1]
            depth = 1
            end = position + 3
            while depth:
                if statement[end][1] == "(":
                    depth += 1
                elif statement[end][1] == ")":
                    depth -= 1
                end += 1
            inner = statement[position + 3:end - 1]
            pins[pin] = self.expression(inner)
            spans[pin] = (statement[position + 2][3], statement[end - 1][2])
            for bit in pins[pin]:
                if bit is not None:
                    self.loads.setdefault(bit, []).append((index, pin))
            position = end
        self.masters.append(master)
        self.names.append(name)
        self.pins.append(pins)
        self.spans.append(spans)

    def net(self, index, pin):
        bits = self.pins[index].get(pin, [])
        return bits[0] if len(bits) == 1 else None


def is_scan_flop(master):
    return master.startswith("SDF")


# Follow a net through buffers and inverters to the nets and pins it reaches
def fanout(netlist, start):
    nets = []
    loads = []
    seen = set()
    stack = [(start, 0)]
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append((net, inverted))
        for alias in netlist.aliases.get(net, []):
            stack.append((alias, inverted))
        for index, pin in netlist.loads.get(net, []):
            master = netlist.masters[index]
            output = netlist.net(index, "Y")
            if pin == "A" and output is not None and (BUFFER.match(master) or master.startswith("INV")):
                stack.append((output, inverted ^ master.startswith("INV")))
            else:
                loads.append((index, pin, inverted))
    return nets, loads


# Find the scan inputs and scan_out ports that a net reaches
def reach(netlist, start):
    nets, loads = fanout(netlist, start)
    endpoints = []
    for net, inverted in nets:
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            endpoints.append(("port", int(match.group(1)), inverted))
    for index, pin, inverted in loads:
        master = netlist.masters[index]
        if is_scan_flop(master) and pin == "SI":
            endpoints.append(("flop", index, inverted))
        elif master.startswith("DLL") and pin == "D":
            endpoints.append(("latch", index, inverted))
    return endpoints


def trace(netlist, chain):
    flops = []
    latches = []
    visited = set()
    polarity = 0
    net = f"scan_in[{chain}]"
    while True:
        endpoints = reach(netlist, net)
        where = f"after {len(flops)} flip-flops" + (f" at {netlist.names[flops[-1]]}" if flops else "")
        if not endpoints:
            return None, f"chain {chain} is cut {where}: the path reaches no scan input and no scan_out"
        if len(endpoints) > 1:
            return None, f"chain {chain} branches {where} into {len(endpoints)} scan inputs"
        kind, target, inverted = endpoints[0]
        polarity ^= inverted
        if kind == "port":
            if target != chain:
                return None, f"chain {chain} ends on scan_out[{target}]"
            return {"index": chain, "flops": flops, "latches": latches, "polarity": polarity}, None
        if target in visited:
            return None, f"chain {chain} loops through {netlist.names[target]}"
        visited.add(target)
        if kind == "latch":
            latches.append((target, len(flops)))
            net = netlist.net(target, "Q")
        else:
            flops.append(target)
            polarity ^= 1
            net = netlist.net(target, "QN")
        if net is None:
            return None, f"chain {chain} is cut at the unconnected output of {netlist.names[target]}"


def trace_all(netlist):
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        return [], ["the netlist has no scan_in or scan_out port"]
    count = netlist.ports["scan_in"][1]
    if netlist.ports["scan_out"][1] != count:
        return [], [f"scan_in has {count} bits and scan_out {netlist.ports['scan_out'][1]}"]
    chains = []
    errors = []
    for chain in range(count):
        result, error = trace(netlist, chain)
        if error:
            errors.append(error)
        else:
            chains.append(result)
    return chains, errors


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([\w$]+)", Path(path).read_text(), re.MULTILINE))
    return names


def gating_styles(paths):
    styles = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.DOTALL):
            match = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if match:
                styles[cell] = match.group(1)
    return styles


# Write models for the clock gates that read_liberty leaves out, and empty
# modules for cells that have no signal pins
def extra_models(netlist, model_files, liberty_files):
    known = module_names(model_files)
    connected = {}
    for master, pins in zip(netlist.masters, netlist.pins):
        connected[master] = connected.get(master, False) or bool(pins)
    missing = sorted(master for master in connected if master not in known)
    styles = gating_styles(liberty_files) if any(master.startswith("ICG") for master in missing) else {}
    lines = []
    errors = []
    for master in missing:
        if not connected[master]:
            lines += [f"module {master} ();", "endmodule", ""]
        elif styles.get(master) == "latch_posedge_precontrol":
            lines += [
                f"module {master} (CLK, ENA, SE, GCLK);",
                "  input CLK;",
                "  input ENA;",
                "  input SE;",
                "  output GCLK;",
                "  reg enable_latch;",
                "",
                "  always @*",
                "    if (!CLK) enable_latch = ENA | SE;",
                "",
                "  assign GCLK = CLK & enable_latch;",
                "endmodule",
                "",
            ]
        else:
            errors.append(f"no simulation model for {master}")
    return "\n".join(lines), errors


def prepare(arguments):
    print(f"scan: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    scan_flops = [index for index, master in enumerate(netlist.masters) if is_scan_flop(master)]
    print(f"scan: {len(netlist.masters)} cells, {len(scan_flops)} scan flip-flops", flush=True)

    # Trace every chain from its scan_in port
    chains, errors = trace_all(netlist)
    for chain in chains:
        latches = ", ".join(f"{netlist.names[latch]} after {position} flip-flops" for latch, position in chain["latches"])
        print(f"scan: chain {chain['index']} traced: {len(chain['flops'])} flip-flops, "
              f"{'inverting' if chain['polarity'] else 'non-inverting'}"
              f"{', lockup latch ' + latches if latches else ''}", flush=True)

    # Check that every scan flip-flop is in a chain
    problems = []
    in_chains = [flop for chain in chains for flop in chain["flops"]]
    if not errors:
        outside = sorted(set(scan_flops) - set(in_chains))
        if outside:
            names = ", ".join(netlist.names[flop] for flop in outside[:3])
            problems.append(f"{len(outside)} scan flip-flops are in no chain ({names})")
        lengths = [len(chain["flops"]) for chain in chains]
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flip-flop")

    # Check that scan_en reaches the test enable of every scan flip-flop and clock gate
    _, loads = fanout(netlist, "scan_en")
    enabled = {index for index, pin, inverted in loads if pin == "SE" and not inverted}
    gates = [index for index, master in enumerate(netlist.masters) if master.startswith("ICG")]
    print(f"scan: {len(gates)} clock gates", flush=True)
    without = [index for index in scan_flops + gates if index not in enabled]
    if without:
        names = ", ".join(netlist.names[index] for index in without[:3])
        problems.append(f"{len(without)} of the scan flip-flops and clock gates do not take scan_en at SE ({names})")

    models, model_errors = extra_models(netlist, arguments.models, arguments.liberty)
    errors += model_errors
    for error in errors + problems:
        print(f"scan: {error}", flush=True)
    if errors:
        return 1

    # Flush with zeros and ones, then shift a random pattern through
    longest = max(len(chain["flops"]) for chain in chains)
    flush = longest + 8
    generator = random.Random(arguments.seed)
    pattern = [0] * flush + [0xFF] * flush
    pattern += [generator.getrandbits(len(chains)) for _ in range(2 * flush + longest)]

    out = Path(arguments.out_dir)
    (out / "extra_cells.v").write_text(models)
    (out / "pattern.hex").write_text("".join(f"{value:02x}\n" for value in pattern))
    summary = {
        "chains": [{"index": chain["index"], "length": len(chain["flops"]), "polarity": chain["polarity"]}
                   for chain in chains],
        "flops": len(scan_flops),
        "flush": flush,
        "cycles": len(pattern),
        "problems": problems,
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    print(f"scan: pattern of {len(pattern)} cycles, flushes of {flush}", flush=True)
    return 0


# Find the shift that brings scan_in out on scan_out
def measure(bits_in, bits_out, longest):
    inverted_in = "".join("1" if bit == "0" else "0" for bit in bits_in)
    total = len(bits_out)
    for delay in range(0, min(2 * longest + 16, total)):
        window = bits_out[delay:]
        if window == bits_in[:total - delay]:
            return delay, 0
        if window == inverted_in[:total - delay]:
            return delay, 1
    return None, None


def check(arguments):
    out = Path(arguments.out_dir)
    summary = json.loads((out / "chains.json").read_text())
    pattern = [int(line, 16) for line in (out / "pattern.hex").read_text().split()]
    log = (out / "sim.log").read_text().splitlines()
    failed = list(summary["problems"])

    # Read the shifted values
    rows = [line.split() for line in log if line.startswith("SHIFT ")]
    finished = any(line.startswith("SHIFT DONE") for line in log)
    samples = {}
    for row in rows:
        if len(row) == 4:
            samples[int(row[1])] = (row[2], row[3])
    if not finished or len(samples) != summary["cycles"]:
        failed.append(f"the simulation stopped after {len(samples)} of {summary['cycles']} cycles")
    applied = [int(samples[cycle][0], 16) if cycle in samples else -1 for cycle in range(summary["cycles"])]
    if applied != pattern:
        failed.append("the bench did not apply the pattern as written")

    longest = max(chain["length"] for chain in summary["chains"])
    print("scan: chain  length  polarity       shifted out after  mismatches  result")
    for chain in summary["chains"]:
        index = chain["index"]
        length = chain["length"]
        bits_in = "".join(str((value >> index) & 1) for value in pattern)
        bits_out = ""
        for cycle in range(summary["cycles"]):
            value = samples.get(cycle, ("0", "x"))[1]
            bits_out += str((int(value, 16) >> index) & 1) if re.fullmatch(r"[0-9a-fA-F]+", value) else "x"

        # Compare every cycle once the chain's initial state is out
        expected = "".join(str(int(bit) ^ chain["polarity"]) for bit in bits_in)
        mismatches = [cycle for cycle in range(length, len(bits_out)) if bits_out[cycle] != expected[cycle - length]]
        delay, polarity = measure(bits_in, bits_out, longest)
        passed = not mismatches and delay == length and polarity == chain["polarity"]
        shifted = "never" if delay is None else f"{delay} cycles"
        print(f"scan: {index:5}  {length:6}  {'inverting' if chain['polarity'] else 'non-inverting':13}  "
              f"{shifted:17}  {len(mismatches):10}  {'PASS' if passed else 'FAIL'}")
        if not passed:
            first = f", first at cycle {mismatches[0]}" if mismatches else ""
            failed.append(f"chain {index} does not reproduce scan_in after {length} cycles{first}")

    lengths = [chain["length"] for chain in summary["chains"]]
    for problem in failed:
        print(f"scan: {problem}")
    verdict = "FAIL" if failed else "PASS"
    print(f"SCAN {verdict}: {len(lengths)} chains, {summary['flops']} scan flip-flops, "
          f"lengths {min(lengths)} to {max(lengths)}, {summary['cycles']} shift cycles")
    return 1 if failed else 0


# Copy the netlist with one link of a chain broken
def mutate(arguments):
    netlist = Netlist(arguments.netlist)
    chain, error = trace(netlist, arguments.chain)
    if error:
        print(f"scan: {error}")
        return 1
    flop = chain["flops"][len(chain["flops"]) // 2]
    pin = {"cut": "SI", "enable": "SE"}[arguments.fault]
    start, end = netlist.spans[flop][pin]
    text = netlist.text[:start] + "1'b0" + netlist.text[end:]
    Path(arguments.output).write_text(text)
    print(f"scan: tied {pin} of {netlist.names[flop]} in chain {arguments.chain} low in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and check a shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="trace the chains and write the pattern and extra models")
    command.add_argument("netlist")
    command.add_argument("--out-dir", required=True)
    command.add_argument("--models", nargs="+", required=True, help="Verilog files with cell and macro models")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("check", help="compare the simulation log with the traced chains")
    command.add_argument("--out-dir", required=True)

    command = commands.add_parser("mutate", help="write a netlist copy with one chain link broken")
    command.add_argument("netlist")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--fault", choices=["cut", "enable"], required=True)
    command.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "check": check, "mutate": mutate}[arguments.command](arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
