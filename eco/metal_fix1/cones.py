#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

# RECTIFICATION OF THE READ DATA
# The ID word's version moves from 1 to 2, so in the next state of the read data
# bit 0 loses the ID term and bit 1 gains it. Their fan-in is the whole read
# multiplexer, so instead of copying it the fix acts at each flop's D:
# new D0 = D0 and not t, new D1 = D1 or t, with t the read of word 0 as the
# register file takes it (reset released, AR accepted, word 0).
READ_TERM = [("u_axi_regs/rst_logic_n", 1), ("u_axi_regs/ar_offered", 1),
             ("u_axi_regs/ar_valid_sample", 1)] + \
            [(f"u_axi_regs/ar_word_sample[{bit}]", 0) for bit in range(10)]
RECTIFIED = {"u_axi_regs/r_data[0]": "clear", "u_axi_regs/r_data[1]": "set"}
RESPONSE_PORTS = ["s_axi_rresp[1]", "s_axi_bresp[1]"]
TIED_PORTS = ["s_axi_rresp[0]", "s_axi_bresp[0]"]


def fail(message):
    sys.exit(f"cones: {message}")


# LIBERTY
def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword, start=0, end=None):
    """Name, start, body start and end of each group 'keyword (name) { ... }'."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                fail(f"unbalanced group {match.group(1)}")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.start(), match.end(), index
        position = index


def read_cells(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for name, head, body, end in groups(text, "cell"):
            if name in cells:
                continue
            cell = {"pins": {}, "sequential": False, "flop": False, "file": path}
            inner = text[body:end]
            cell["flop"] = bool(re.search(r"\bff\s*\(", inner))
            if re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", inner):
                cell["sequential"] = True
                state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", inner)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", inner)
                cell["state"] = state.groups() if state else None
                cell["next_state"] = next_state.group(1).strip() if next_state else None
                cell["async"] = bool(re.search(r"\b(clear|preset)\s*:", inner))
            for pin, _, pin_body, pin_end in groups(inner, "pin"):
                pin_text = inner[pin_body:pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_text)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_text)
                cell["pins"][pin] = (direction.group(1) if direction else None,
                                     function.group(1).strip() if function else None)
            cells[name] = cell
    return cells


def verilog_function(function, inputs):
    """A Liberty function as a Verilog expression of the given pin nets."""
    if "'" in function:
        fail(f"function {function} uses a postfix complement")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^]|\S", function)
    out = []
    for token in tokens:
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("(", ")", "^"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif token in inputs:
            out.append(inputs[token])
        else:
            fail(f"function {function} names {token}, which is not an input")
    return " ".join(out)


def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|]|\S", function)
    words = {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "(": "(", ")": ")"}
    text = ""
    for token in tokens:
        if token in words:
            text += words[token]
        elif token in values:
            text += str(bool(values[token]))
        else:
            fail(f"cannot evaluate {function}")
    return int(eval(text))


def output_polarity(cell, pin):
    """1 if the output pin shows the complement of the D that the last edge took."""
    if not cell["state"] or not cell["next_state"] or cell["async"]:
        fail("not a plain flop")
    inputs = {p: 0 for p, (d, _) in cell["pins"].items() if d == "input"}
    low = evaluate(cell["next_state"], dict(inputs, D=0))
    high = evaluate(cell["next_state"], dict(inputs, D=1))
    if low == high:
        fail(f"next state {cell['next_state']} does not follow D")
    function = cell["pins"][pin][1]
    if function not in cell["state"]:
        fail(f"output {pin} is not the flop's state")
    return low if function == cell["state"][0] else 1 - low


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} has no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", pins))
        instances[name] = (master, connections)
    return module.group(1), ports, assigns, instances


def register_name(instance):
    """The register of a flop instance, without the synthesis suffix."""
    return instance.split("$")[0]


def identifier(name):
    return re.sub(r"\W", "_", name).strip("_")


# PREPARE
def prepare(args):
    cells = read_cells(args.libs)
    _, ports, assigns, instances = read_netlist(args.netlist)
    if assigns:
        fail(f"the patched netlist has {len(assigns)} assign statements, which are not read")
    with open(args.base_registers) as handle:
        base_registers = {register_name(line.strip()) for line in handle if line.strip()}

    driver = {}
    for name, (master, connections) in instances.items():
        if master not in cells:
            fail(f"cell {name} is of {master}, which no library has")
        for pin, net in connections.items():
            direction = cells[master]["pins"].get(pin, (None, None))[0]
            if direction == "output":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("", port)

    if args.spare_flop not in cells:
        fail(f"spare flop {args.spare_flop} is in no library")
    spare_polarity = output_polarity(cells[args.spare_flop], "QN")

    flops = {name: master for name, (master, _) in instances.items() if cells[master]["flop"]}
    registers = {register_name(name): name for name in flops}
    new = sorted(name for name in registers if name not in base_registers)

    def trace_port(port):
        """The flop output that a port follows through buffers and inverters, and the
        number of inversions on the way."""
        net = port
        inversions = 0
        while True:
            if net not in driver:
                fail(f"net {net} of port {port} has no driver")
            name, pin = driver[net]
            if not name:
                fail(f"port {port} follows input port {pin}")
            master, connections = instances[name]
            cell = cells[master]
            if cell["sequential"]:
                return name, pin, inversions
            inputs = [p for p, (d, _) in cell["pins"].items() if d == "input"]
            function = cell["pins"][pin][1] or ""
            if len(inputs) != 1 or function.replace(" ", "") not in (inputs[0], "!" + inputs[0], f"(!{inputs[0]})"):
                fail(f"port {port} is driven through {master} {name}, not a buffer or an inverter")
            inversions += function.count("!")
            net = connections[inputs[0]]

    # NEW REGISTERS
    # Each drives one response port, and none is in the base.
    responses = {}
    for port in RESPONSE_PORTS:
        flop, pin, inversions = trace_port(port)
        responses[register_name(flop)] = (port, flop, pin, inversions)
    if sorted(responses) != new:
        fail(f"new registers {new} are not those of the response ports {sorted(responses)}")
    for port in TIED_PORTS:
        net = port
        while True:
            name, pin = driver.get(net, ("", None))
            if not name:
                fail(f"port {port} is not tied low in the patched netlist")
            master, connections = instances[name]
            cell = cells[master]
            if cell["pins"][pin][1] == "0":
                break
            inputs = [p for p, (d, _) in cell["pins"].items() if d == "input"]
            if cell["sequential"] or len(inputs) != 1:
                fail(f"port {port} is not tied low in the patched netlist")
            net = connections[inputs[0]]

    clock_net = None
    for register in list(new) + list(RECTIFIED):
        if register not in registers:
            fail(f"register {register} is not in the patched netlist")
        flop = registers[register]
        cell = cells[flops[flop]]
        if cell["async"] or not cell["state"] or "D" not in cell["pins"]:
            fail(f"register {register} is a {flops[flop]}, not a plain D flop")
        clock = instances[flop][1].get("CLK")
        if clock_net is None:
            clock_net = clock
        elif clock != clock_net:
            fail(f"register {register} is on clock net {clock}, not {clock_net}")

    # CONES
    # Combinational cells back from each new register's D up to flop outputs and
    # input ports, all of which must be in the base
    module_inputs = {}
    module_outputs = {}
    statements = []
    cone_cells = {}

    def signal(net):
        """The module's name for a cone net."""
        if net in module_inputs or net in cone_cells:
            return identifier("n_" + net)
        name, pin = driver[net]
        if not name:
            module_inputs[net] = ("port", pin)
            return identifier("n_" + net)
        master, connections = instances[name]
        cell = cells[master]
        if cell["sequential"]:
            register = register_name(name)
            if register in responses:
                module_inputs[net] = ("new_register", register, pin)
            else:
                if register not in base_registers:
                    fail(f"cone input {name} is not a register of the base")
                module_inputs[net] = ("register", name, pin)
            return identifier("n_" + net)
        cone_cells[net] = name
        inputs = {p: signal(connections[p]) for p, (d, _) in cell["pins"].items()
                  if d == "input" and p in connections}
        function = cell["pins"][pin][1]
        if function is None:
            fail(f"output {pin} of {master} has no function")
        statements.append(f"  assign {identifier('n_' + net)} = {verilog_function(function, inputs)};")
        return identifier("n_" + net)

    bindings = []
    for register in new:
        port, flop, pin, inversions = responses[register]
        master, connections = instances[flop]
        cell = cells[master]
        # The spare flop has QN alone and drives the response buffer from it, so it
        # stores whatever makes its QN the port's value.
        flip = (output_polarity(cell, pin) + inversions + spare_polarity) % 2
        next_value = signal(connections["D"])
        name = identifier("spare_d_" + register)
        module_outputs[name] = ("spare_d", register)
        statements.append(f"  assign {name} = {'~' if flip else ''}({next_value});")
        bindings.append((port, register))

    # Feedback of a new register reads the spare flop's QN, which carries the port's value.
    for net, binding in list(module_inputs.items()):
        if binding[0] == "new_register":
            _, register, pin = binding
            port, flop, flop_pin, inversions = responses[register]
            spare = identifier("q_" + register)
            module_inputs[spare] = ("spare_q", register)
            statements.insert(0, f"  assign {identifier('n_' + net)} = {'~' if inversions % 2 else ''}{spare};")
            del module_inputs[net]

    # READ TERM AND RECTIFIED REGISTERS
    term = []
    for register, value in READ_TERM:
        if register not in registers or register not in base_registers:
            fail(f"register {register} of the read term is missing")
        flop = registers[register]
        master, connections = instances[flop]
        cell = cells[master]
        outputs = [p for p, (d, f) in cell["pins"].items() if d == "output"]
        if len(outputs) != 1:
            fail(f"register {register} has outputs {outputs}")
        pin = outputs[0]
        net = connections[pin]
        module_inputs.setdefault(net, ("register", flop, pin))
        inverted = output_polarity(cell, pin)
        term.append(identifier("n_" + net) if inverted != (value == 1) else "~" + identifier("n_" + net))
    statements.append(f"  assign read_word_0 = {' & '.join(term)};")
    for register, action in RECTIFIED.items():
        flop = registers[register]
        base = identifier("d_" + register)
        module_inputs[base] = ("base_d", flop)
        name = identifier("fix_d_" + register)
        module_outputs[name] = ("register_d", flop)
        if action == "clear":
            statements.append(f"  assign {name} = {base} & ~read_word_0;")
        else:
            statements.append(f"  assign {name} = {base} | read_word_0;")

    # MODULE
    names = {}
    for net, binding in module_inputs.items():
        names[net] = identifier(net if binding[0] in ("spare_q", "base_d") else "n_" + net)
    declared = set(names.values()) | set(module_outputs)
    wires = sorted({line.split()[1] for line in statements} - declared)
    with open(f"{args.out_dir}/patch_logic.v", "w") as handle:
        handle.write(f"module {args.top} (\n")
        handle.write(",\n".join([f"  input  {names[net]}" for net in sorted(module_inputs)] +
                                [f"  output {name}" for name in sorted(module_outputs)]))
        handle.write("\n);\n")
        for wire in wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(statements) + "\n")
        handle.write("endmodule\n")

    with open(f"{args.out_dir}/patch_ports.tcl", "w") as handle:
        handle.write("set patch_inputs {\n")
        for net in sorted(module_inputs):
            handle.write(f"  {names[net]} {{{' '.join(tcl_word(word) for word in module_inputs[net])}}}\n")
        handle.write("}\nset patch_outputs {\n")
        for name in sorted(module_outputs):
            handle.write(f"  {name} {{{' '.join(tcl_word(word) for word in module_outputs[name])}}}\n")
        handle.write("}\nset patch_responses {\n")
        for port, register in bindings:
            handle.write(f"  {tcl_word(port)} {tcl_word(register)}\n")
        handle.write("}\n")

    # LIBRARY OF THE SPARES
    wanted = set(args.spare_masters)
    missing = wanted - set(cells)
    if missing:
        fail(f"spare masters not in the libraries: {' '.join(sorted(missing))}")
    written = []
    for path in args.libs:
        keep = [name for name in wanted if cells[name]["file"] == path]
        if not keep:
            continue
        text = liberty_text(path)
        parts = []
        first = None
        for name, head, body, end in groups(text, "cell"):
            if first is None:
                first = head
            if name in keep:
                parts.append(text[head:end])
        out = f"{args.out_dir}/spare_{len(written)}.lib"
        with open(out, "w") as handle:
            handle.write(text[:first] + "\n".join(parts) + "\n}\n")
        written.append(os.path.abspath(out))
    with open(f"{args.out_dir}/spare_libs.txt", "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"cones: {len(cone_cells)} cells in the new registers' cones, {len(module_inputs)} inputs, "
          f"{len(module_outputs)} outputs, new registers {' '.join(new)}")


def tcl_word(word):
    return "{" + word + "}" if re.search(r"[\s\[\]$\\{}]", word) else word


# GATES
def gates(args):
    cells = read_cells(args.libs)
    _, _, assigns, instances = read_netlist(args.mapped)
    allowed = set(args.spare_masters)
    with open(args.out, "w") as handle:
        handle.write("set patch_gates {\n")
        for name, (master, connections) in sorted(instances.items()):
            if master not in allowed:
                fail(f"mapped cell {name} is a {master}, not a spare master")
            handle.write(f"  {{{tcl_word(name)} {master} {{" +
                         " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items())) + "}}\n")
        handle.write("}\nset patch_aliases {\n")
        for target, source in sorted(assigns.items()):
            if source.startswith("1'b"):
                fail(f"mapped output {target} is the constant {source}")
            handle.write(f"  {tcl_word(target)} {tcl_word(source)}\n")
        handle.write("}\n")
    print(f"cones: {len(instances)} mapped gates, {len(assigns)} aliases")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--base-registers", required=True)
    step.add_argument("--top", default="metal_fix1_patch")
    step.add_argument("--spare-flop", required=True)
    step.set_defaults(run=prepare)
    step2 = commands.add_parser("gates")
    step2.add_argument("--mapped", required=True)
    step2.add_argument("--out", required=True)
    step2.set_defaults(run=gates)
    for command in (step, step2):
        command.add_argument("--libs", nargs="+", required=True)
        command.add_argument("--spare-masters", nargs="+", required=True)
        command.add_argument("--out-dir", default=".")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
