#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
EXCLUDED = re.compile(r"^u_clock_div/|^u_reset_[a-z]+/")
SYNC_FIRST_STAGE = re.compile(r"^u_reset_[a-z]+/u_stage1$")
TEST_MUX = "u_clock_div/u_test_mux"
LOCKUP = re.compile(r"^scan_lockup_\d+$")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# CELL PINS
def read_outputs(paths):
    """Output pins of every module in the given Verilog files."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?:;|\)\s*;|,\s*(?=input|output|inout|\)))", body):
                for piece in declaration.group(1).split(","):
                    piece = re.sub(r"\[[^\]]*\]", " ", piece)
                    words = re.findall(r"[A-Za-z_]\w*", piece)
                    words = [w for w in words if w not in ("logic", "wire", "reg", "signed")]
                    if words:
                        pins.add(words[-1])
            outputs[cell_key(name)] = pins
    return outputs


def cell_key(master):
    return FLAVOR.sub("", master)


# NETLIST
def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.parse(open(path).read())

    def parse(self, text):
        tokens = tokenize(text)
        start = next((i for i, t in enumerate(tokens) if t == ("name", "module")), None)
        if start is None:
            raise NetlistError("no module")
        self.top = tokens[start + 1][1]
        index = start + 2
        while tokens[index][1] != ";":
            index += 1
        index += 1
        statement = []
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == ("name", "endmodule"):
                if statement:
                    raise NetlistError("statement without ';' before endmodule")
                return
            if token[1] == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        raise NetlistError("no endmodule")

    def statement(self, tokens):
        head = tokens[0][1]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest and rest[0][1] == "[":
                if rest[2][1] != ":" or rest[4][1] != "]":
                    raise NetlistError(f"range of {tokens}")
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if value == ",":
                    continue
                if kind != "name":
                    raise NetlistError(f"declaration {tokens}")
                if width:
                    self.widths[value] = width
                if head != "wire":
                    self.ports[value] = head
            return
        if head == "assign":
            raise NetlistError("assign statements are not handled")
        if len(tokens) < 4 or tokens[1][0] != "name" or tokens[2][1] != "(" or tokens[-1][1] != ")":
            raise NetlistError(f"unknown statement starting {tokens[:6]}")
        master, name = head, tokens[1][1]
        pins = {}
        body = tokens[3:-1]
        index = 0
        while index < len(body):
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != "." or body[index + 2][1] != "(":
                raise NetlistError(f"{name}: connection {body[index:index + 4]}")
            pin = body[index + 1][1]
            depth = 1
            end = index + 3
            while depth:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                end += 1
            pins[pin] = self.expression(body[index + 3:end - 1], name)
            index = end
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        self.instances[name] = (master, pins)

    def expression(self, tokens, where):
        if not tokens:
            return []
        if tokens[0][1] == "{":
            if tokens[-1][1] != "}":
                raise NetlistError(f"{where}: concatenation {tokens[:6]}")
            nets = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token[1] == "," and depth == 0:
                    nets += self.expression(part, where)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token[1], 0)
                part.append(token)
            return nets + self.expression(part, where)
        kind, value = tokens[0]
        if kind == "constant":
            return [None]
        if kind != "name":
            raise NetlistError(f"{where}: connection {tokens}")
        if len(tokens) == 1:
            if value in self.widths:
                high, low = self.widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]
        if tokens[1][1] == "[" and len(tokens) == 4 and tokens[3][1] == "]":
            return [f"{value}[{tokens[2][1]}]"]
        raise NetlistError(f"{where}: connection {tokens}")

    def connect(self, outputs):
        for name, direction in self.ports.items():
            bits = self.bits(name)
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.instances.items():
            out_pins = outputs.get(cell_key(master))
            if out_pins is None:
                raise NetlistError(f"{name}: no model of {master}")
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in out_pins:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None


# CLOCK DOMAINS
def clock_domain(netlist, instance):
    net = netlist.net(instance, "CLK")
    for _ in range(64):
        if net is None or net not in netlist.drivers:
            break
        source, pin = netlist.drivers[net]
        if source == "port":
            return pin
        if source == TEST_MUX:
            return "clk_axi"
        master = netlist.master(source)
        if CLOCK_GATE.match(master):
            net = netlist.net(source, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net(source, "A")
        else:
            break
    raise NetlistError(f"the clock of {instance} has no known root")


def reaches_port(netlist, net, port):
    """Inversions from the port to the net through buffers and inverters, or None."""
    inversions = 0
    for _ in range(64):
        if net not in netlist.drivers:
            return None
        source, pin = netlist.drivers[net]
        if source == "port":
            return inversions if pin == port else None
        master = netlist.master(source)
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            return None
        net = netlist.net(source, "A")
    return None


# CHAIN WALK
def next_links(netlist, net):
    """Scan loads that a chain net reaches through buffers and inverters."""
    found = []
    sync_inputs = []
    frontier = [(net, 0, [])]
    seen = {net}
    while frontier:
        current, inversions, cells = frontier.pop()
        for load, pin in netlist.loads.get(current, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions, cells))
                continue
            master = netlist.master(load)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((load, pin, inversions, cells))
            elif LATCH.match(master) and pin == "D" and LOCKUP.match(load):
                found.append((load, pin, inversions, cells))
            elif PLAIN_FLOP.match(master) and pin == "D" and SYNC_FIRST_STAGE.match(load):
                sync_inputs.append(load)
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = netlist.net(load, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    step = 1 if INVERTER.match(master) else 0
                    frontier.append((output, inversions + step, cells + [load]))
    return found, sync_inputs


def trace_chain(netlist, chain, failures):
    port = f"scan_in[{chain}]"
    net = port
    inversions = 0
    elements = []
    repeaters = 0
    ending = None
    for _ in range(100000):
        found, sync_inputs = next_links(netlist, net)
        if sync_inputs and not found:
            failures.append(f"chain {chain}: ends on the reset synchronizer's first stage {sync_inputs[0]}")
            break
        if not found:
            last = elements[-1] if elements else port
            failures.append(f"chain {chain}: broken after {last}, whose output reaches no scan input")
            break
        if len(found) > 1:
            targets = ", ".join(f"{load}/{pin}" for load, pin, _, _ in found)
            failures.append(f"chain {chain}: forks after {elements[-1] if elements else port} to {targets}")
            break
        load, pin, steps, cells = found[0]
        inversions += steps
        repeaters += len(cells)
        if load == "port":
            ending = pin
            break
        elements.append(load)
        if LATCH.match(netlist.master(load)):
            net = netlist.net(load, "Q")
        else:
            inversions += 1
            net = netlist.net(load, "QN")
        if net is None:
            failures.append(f"chain {chain}: {load} has no output net")
            break
    else:
        failures.append(f"chain {chain}: does not end")

    if ending is not None and ending != f"scan_out[{chain}]":
        failures.append(f"chain {chain}: ends at {ending}")
    return elements, inversions % 2, repeaters, ending


def check_chain(netlist, chain, elements, failures):
    flops = [e for e in elements if SCAN_FLOP.match(netlist.master(e))]
    latches = [e for e in elements if not SCAN_FLOP.match(netlist.master(e))]
    domains = {}
    for element in elements:
        domains[element] = clock_domain(netlist, element)

    # Crossings
    previous = None
    latch_between = None
    for element in elements:
        if element in latches:
            if previous is not None and domains[element] != domains[previous]:
                failures.append(f"chain {chain}: lockup latch {element} is clocked by {domains[element]}, "
                                f"the flop before it by {domains[previous]}")
            latch_between = element
            continue
        if previous is not None and domains[previous] != domains[element] and latch_between is None:
            failures.append(f"chain {chain}: {previous} ({domains[previous]}) to {element} ({domains[element]}) "
                            "without a lockup latch")
        previous = element
        latch_between = None

    # Flops that must stay out
    for flop in flops:
        if SYNC_FIRST_STAGE.match(flop):
            failures.append(f"chain {chain}: holds the reset synchronizer's first stage {flop}")
        elif EXCLUDED.match(flop):
            failures.append(f"chain {chain}: holds {flop}, which stays out of the chains")

    # Scan enable of each flop
    for flop in flops:
        se = netlist.net(flop, "SE")
        inversions = reaches_port(netlist, se, "scan_en") if se else None
        if inversions is None or inversions % 2:
            failures.append(f"chain {chain}: {flop} SE is not driven by scan_en")

    ordered = []
    for element in elements:
        if not ordered or ordered[-1] != domains[element]:
            ordered.append(domains[element])
    return flops, latches, ordered


def check_scan_out(netlist, chain, elements, failures):
    """The driver behind scan_out, through buffers and inverters."""
    net = f"scan_out[{chain}]"
    for _ in range(64):
        if net not in netlist.drivers:
            failures.append(f"chain {chain}: scan_out[{chain}] has no driver")
            return
        source, pin = netlist.drivers[net]
        if source == "port":
            failures.append(f"chain {chain}: scan_out[{chain}] is driven by the port {pin}")
            return
        master = netlist.master(source)
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net(source, "A")
            continue
        if SYNC_FIRST_STAGE.match(source):
            failures.append(f"chain {chain}: scan_out[{chain}] is driven by the reset synchronizer's first stage {source}")
        elif elements and source != elements[-1]:
            failures.append(f"chain {chain}: scan_out[{chain}] is driven by {source}, not by the chain's last element")
        return
    failures.append(f"chain {chain}: scan_out[{chain}] driver not found")


# REPORT
def write_include(path, chains):
    lengths = ", ".join(str(c["length"]) for c in chains)
    parities = ", ".join(str(c["parity"]) for c in chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SCAN_LENGTH [{len(chains)}] = '{{{lengths}}};\n")
        handle.write(f"localparam int SCAN_INVERT [{len(chains)}] = '{{{parities}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macros", required=True, help="folder of the macro models")
    parser.add_argument("--include", help="SystemVerilog include with the chain figures")
    parser.add_argument("--report", help="table of the chains")
    args = parser.parse_args()

    models = sorted(glob.glob(os.path.join(args.cells, "*.v"))) + sorted(glob.glob(os.path.join(args.macros, "*.sv")))
    if not models:
        sys.exit("FAIL: no cell or macro models found")
    failures = []
    try:
        netlist = Netlist(args.netlist)
        netlist.connect(read_outputs(models))
    except (NetlistError, OSError, IndexError) as error:
        print(f"FAIL: {args.netlist}: {error}")
        return 1

    for port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            print(f"FAIL: no port {port}")
            return 1

    # CHAINS
    chains = []
    in_chains = set()
    for chain in range(CHAIN_COUNT):
        try:
            elements, parity, repeaters, ending = trace_chain(netlist, chain, failures)
            flops, latches, domains = check_chain(netlist, chain, elements, failures)
            check_scan_out(netlist, chain, elements, failures)
        except NetlistError as error:
            failures.append(f"chain {chain}: {error}")
            elements, parity, repeaters, flops, latches, domains = [], 0, 0, [], [], []
        for flop in flops:
            if flop in in_chains:
                failures.append(f"chain {chain}: {flop} is in two chains")
            in_chains.add(flop)
        chains.append({"chain": chain, "length": len(flops), "parity": parity, "latches": latches,
                       "repeaters": repeaters, "domains": domains,
                       "first": flops[0] if flops else "-", "last": flops[-1] if flops else "-"})

    # Flops outside every chain
    scan_flops = {n for n, (m, _) in netlist.instances.items() if SCAN_FLOP.match(m)}
    plain_flops = sorted(n for n, (m, _) in netlist.instances.items() if PLAIN_FLOP.match(m))
    outside = sorted(scan_flops - in_chains)
    if outside:
        shown = ", ".join(outside[:5]) + (", ..." if len(outside) > 5 else "")
        failures.append(f"{len(outside)} scan flops are in no chain: {shown}")
    for flop in plain_flops:
        if not EXCLUDED.match(flop):
            failures.append(f"flop {flop} is no scan flop and is not one of the excluded flops")

    chained_latches = {l for c in chains for l in c["latches"]}
    for latch in sorted(n for n in netlist.instances if LOCKUP.match(n)):
        if latch not in chained_latches:
            failures.append(f"lockup latch {latch} is in no chain")

    # Clock gates take scan_en on their test input
    gates = [n for n, (m, _) in netlist.instances.items() if CLOCK_GATE.match(m)]
    for gate in gates:
        se = netlist.net(gate, "SE")
        inversions = reaches_port(netlist, se, "scan_en") if se else None
        if inversions is None or inversions % 2:
            failures.append(f"clock gate {gate} SE is not driven by scan_en")

    lengths = [c["length"] for c in chains]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths differ by {max(lengths) - min(lengths)} flops ({min(lengths)} to {max(lengths)})")

    lines = ["chain  flops  parity  latches  repeaters  clocks         first flop / last flop"]
    for c in chains:
        lines.append(f"{c['chain']:5}  {c['length']:5}  {'invert' if c['parity'] else 'same':6}  "
                     f"{len(c['latches']):7}  {c['repeaters']:9}  {'>'.join(c['domains']) or '-':13}  "
                     f"{c['first']} / {c['last']}")
    lines.append(f"scan flops {len(scan_flops)}, in chains {len(in_chains)}, outside {len(scan_flops - in_chains)}; "
                 f"plain flops {len(plain_flops)}: {', '.join(plain_flops)}")
    lines.append(f"clock gates {len(gates)}, all with scan_en on SE" if not any(f.startswith("clock gate") for f in failures)
                 else f"clock gates {len(gates)}")
    lines.append(f"lengths {min(lengths)} to {max(lengths)}, lockup latches "
                 f"{', '.join(l for c in chains for l in c['latches']) or 'none'}")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"scan chains {'FAIL' if failures else 'PASS'}: {len(chains)} chains, {sum(lengths)} flops")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if failures:
        if args.include and os.path.exists(args.include):
            os.remove(args.include)
        return 1
    if args.include:
        write_include(args.include, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
