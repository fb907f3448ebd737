#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_patch.py  netlist difference mapped onto spare cell types
# ---------------------------------------------------------------
import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys
import tempfile

# Spare cell types and the simple gates that stand for them in mapping
SPARE_GATES = {
    "$_NOT_":  ("inv",   {"A": "A"},                       "Y"),
    "$_NAND_": ("nand2", {"A": "A", "B": "B"},             "Y"),
    "$_NOR_":  ("nor2",  {"A": "A", "B": "B"},             "Y"),
    "$_AOI3_": ("a21oi", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_MUX_":  ("mux2",  {"A": "A0", "B": "A1", "S": "S"},  "X"),
}

EXACT_SUPPORT = 20      # largest support proved by enumeration
VECTOR_WIDTH  = 4096    # random vectors for signatures


class PatchError(Exception):
    pass


# ===============================================================
# Liberty
# ===============================================================

def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = {"pins": {}, "functions": {}, "sequential": False, "gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = match.group(1)
                    cell["pins"][pin] = "input"
                    pin_depth = depth
                match = re.match(r"bus\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = match.group(1)
                    cell["pins"][pin] = "input"
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell["sequential"] = True
                if cell is not None and "clock_gating_integrated_cell" in text:
                    cell["gate"] = True
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def liberty_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return text


# ===============================================================
# Netlist
# ===============================================================

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        statements = [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]
        for statement in statements:
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [clean(name) for name in match.group(5).rstrip(";").split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if words[0] == "input" else self.outputs).extend(bits)
                continue
            if words[0] in ("wire", "reg"):
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*?)\s*;?$", statement, re.S)
                self.aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
            if not match:
                raise PatchError(f"{path}: statement not read: {statement[:80]}")
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master not in cells:
                raise PatchError(f"{path}: cell {master} of {name} has no Liberty view")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections, re.S):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin, cells[master]["pins"].get(pin.split("[")[0]))
                if direction is None:
                    raise PatchError(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


# ===============================================================
# Simulation
# ===============================================================

class Simulator:
    """Bit-parallel values of every net, from free variables: register
    outputs, inputs, macro outputs and clock gate outputs."""

    def __init__(self, netlist, cells, width):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.values = {}
        self.supports = {}
        self.variables = {}
        self.free = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0])) != "output":
                    continue
                if cell["sequential"] and not cell["gate"]:
                    function = cell["functions"].get(pin, "")
                    key = f"reg:{register_key(name)}"
                    self.free[net] = (key, function.strip() in ("IQN", "!IQ"))
                elif cell["gate"] or not cell["functions"].get(pin):
                    self.free[net] = (f"out:{name}.{pin}", False)
        for port in netlist.inputs:
            self.free[port] = (f"in:{port}", False)

    def set_variables(self, variables):
        self.variables = variables
        self.values = {}
        self.supports = {}

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self._try(current, stack)
            if result is not None:
                self.values[current], self.supports[current] = result
                stack.pop()
        return self.values[net]

    def support(self, net):
        net = self.netlist.resolve(net)
        self.value(net)
        return self.supports[net]

    def _try(self, net, stack):
        if net in ("1'b0", "1'h0"):
            return 0, frozenset()
        if net in ("1'b1", "1'h1"):
            return self.mask, frozenset()
        if net in self.free:
            key, inverted = self.free[net]
            value = self.variables[key]
            return (value ^ self.mask if inverted else value), frozenset([key])
        if net not in self.netlist.driver:
            raise PatchError(f"net {net} has no driver")
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[name]
        function = self.cells[master]["functions"][pin]
        inputs = {}
        missing = []
        support = set()
        for input_pin in re.findall(r"[A-Za-z_]\w*", function):
            source = self.netlist.resolve(pins.get(input_pin, "1'b0"))
            if source in self.values:
                inputs[input_pin] = self.values[source]
                support |= self.supports[source]
            else:
                missing.append(source)
        if missing:
            stack.extend(missing)
            return None
        result = eval(liberty_expression(function), {}, inputs) & self.mask
        return result, frozenset(support)


def random_variables(keys, width, rng):
    """Random values, each block of 64 vectors with its own weight for
    each variable, so that rare decodes are also reached."""
    variables = {}
    weights = (0.5, 0.5, 0.0625, 0.9375)
    for key in keys:
        value = 0
        for block in range(width // 64):
            weight = rng.choice(weights)
            bits = 0
            for bit in range(64):
                if rng.random() < weight:
                    bits |= 1 << bit
            value |= bits << (64 * block)
        variables[key] = value
    return variables


def all_keys(simulator):
    return sorted({key for key, _ in simulator.free.values()})


# ===============================================================
# Difference
# ===============================================================

def registers(netlist, cells):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell["sequential"] and not cell["gate"] and "D" in pins:
            found[register_key(name)] = name
    return found


def enumeration(index, width):
    """Bit j is bit index of j, over width = 2^support vectors."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    period = block * 2
    while period < width:
        pattern |= pattern << period
        period *= 2
    return pattern


def exact_equal(base_sim, new_sim, base_net, new_net, support, complement):
    """Both nets over every assignment of a shared support, by enumeration."""
    keys = sorted(support)
    width = 1 << len(keys)
    variables = {key: enumeration(index, width) for index, key in enumerate(keys)}
    mask = (1 << width) - 1
    saved = []
    for simulator in (base_sim, new_sim):
        saved.append((simulator.variables, simulator.values, simulator.supports, simulator.mask))
        simulator.mask = mask
        merged = dict.fromkeys(simulator.variables, 0)
        merged.update(variables)
        simulator.set_variables(merged)
    try:
        left = base_sim.value(base_net)
        right = new_sim.value(new_net)
    finally:
        for simulator, state in zip((base_sim, new_sim), saved):
            simulator.variables, simulator.values, simulator.supports, simulator.mask = state
    return left == ((right ^ mask) if complement else right)


def tcl_value(value):
    """A Tcl dict or list literal of a JSON value, for the layout step."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.fullmatch(r"[\w.$:\[\]-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def cone_module(netlist, cells, simulator, net, name):
    """Verilog of one net's cone, with the cone's free variables as inputs."""
    inputs = {}
    lines = []
    done = set()
    stack = [netlist.resolve(net)]

    def wire(source):
        return "w_" + re.sub(r"\W", "_", source)

    while stack:
        current = stack.pop()
        if current in done:
            continue
        done.add(current)
        if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
            continue
        if current in simulator.free:
            key, inverted = simulator.free[current]
            port = "v_" + re.sub(r"\W", "_", key)
            inputs[port] = key
            lines.append(f"  assign {wire(current)} = {'~' if inverted else ''}{port};")
            continue
        instance, pin = netlist.driver[current]
        master, pins = netlist.instances[instance]
        expression = liberty_expression(cells[master]["functions"][pin])
        for input_pin in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True):
            source = netlist.resolve(pins.get(input_pin, "1'b0"))
            value = source if source in ("1'b0", "1'h0", "1'b1", "1'h1") else wire(source)
            expression = re.sub(rf"\b{input_pin}\b", value, expression)
            stack.append(source)
        lines.append(f"  assign {wire(current)} = {expression};")
    ports = sorted(inputs)
    text = [f"module {name} ({', '.join(ports + ['y'])});"]
    text += [f"  input {port};" for port in ports]
    text += ["  output y;"]
    text += [f"  wire {wire(current)};" for current in sorted(done) if not current.startswith("1'")]
    text += lines
    text += [f"  assign y = {wire(netlist.resolve(net))};", "endmodule"]
    return "\n".join(text) + "\n", ports


def proved_equal(base, new, cells, base_sim, new_sim, base_net, new_net, complement, work):
    """A SAT proof that two cones of different netlists are equal."""
    left, left_ports = cone_module(base, cells, base_sim, base_net, "left")
    right, right_ports = cone_module(new, cells, new_sim, new_net, "right")
    if left_ports != right_ports:
        return False
    if complement:
        right = right.replace("  assign y = ", "  assign y = ~")
    source = os.path.join(work, "cut.v")
    with open(source, "w") as handle:
        handle.write(left + right)
    script = (f"read_verilog {source}; proc; miter -equiv -flatten -make_outputs left right cut; "
              "hierarchy -top cut; sat -verify -prove trigger 0 -show-inputs cut")
    status = subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return status.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="netlist difference mapped onto spare cell types")
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[], help="PORT, a clock of new registers")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_", help="cells of the layout that the RTL lacks")
    parser.add_argument("--inserted", action="append", default=[], help="PATTERN, outputs that layout adds")
    parser.add_argument("--load-limit", type=int, default=8, help="loads that a reused net may reach")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    base_registers = {key: name for key, name in registers(base, cells).items()
                      if not name.startswith(arguments.spare_prefix)}
    new_registers = registers(new, cells)

    added = sorted(set(new_registers) - set(base_registers))
    gone = sorted(set(base_registers) - set(new_registers))
    if gone:
        raise PatchError(f"registers of the layout missing from the new netlist: {', '.join(gone[:8])}")
    print(f"PATCH registers: {len(base_registers)} in the layout, {len(new_registers)} new netlist, "
          f"{len(added)} added: {' '.join(added)}")

    base_sim = Simulator(base, cells, VECTOR_WIDTH)
    new_sim = Simulator(new, cells, VECTOR_WIDTH)
    rng = random.Random(arguments.seed)
    keys = sorted(set(all_keys(base_sim)) | set(all_keys(new_sim)))
    variables = random_variables(keys, VECTOR_WIDTH, rng)
    base_sim.set_variables(variables)
    new_sim.set_variables(variables)
    added_keys = {f"reg:{name}" for name in added}

    # Registers whose next state changes: those that now read a new
    # register, and those whose next state differs on the vectors
    targets = []
    for key in sorted(new_registers):
        new_d = new.instances[new_registers[key]][1]["D"]
        if key in added:
            targets.append((key, new_d, None))
            continue
        base_d = base.instances[base_registers[key]][1]["D"]
        if new_sim.support(new_d) & added_keys or new_sim.value(new_d) != base_sim.value(base_d):
            targets.append((key, new_d, base_d))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if port in base.outputs and new_sim.value(port) != base_sim.value(port):
            raise PatchError(f"output {port} changes, which the patch does not map")
    print(f"PATCH changed registers: {' '.join(key for key, _, base_d in targets if base_d)}")

    # Signatures of the layout's nets, for reuse
    by_signature = {}
    for net in list(base.driver) + base.inputs:
        if net in base.driver and cells[base.instances[base.driver[net][0]][0]]["pins"]:
            pass
        try:
            value = base_sim.value(net)
        except PatchError:
            continue
        by_signature.setdefault(value, []).append(net)

    # Cut of each target's cone at nets that the layout already has and
    # that can take one more load
    def load_count(net):
        return len(base.loads.get(net, [])) + (1 if net in base.outputs else 0)

    uses = {}
    cut = {}
    logic = {}
    order = []
    reused = []
    stack = [new_d for _, new_d, _ in targets]
    mask = base_sim.mask
    while stack:
        net = new.resolve(stack.pop())
        if net in cut or net in logic:
            continue
        support = new_sim.support(net)
        if net in new_sim.free:
            key, inverted = new_sim.free[net]
            if key in added_keys:
                cut[net] = {"register": key[4:], "inverted": inverted}
                continue
        value = new_sim.value(net)
        found = None
        if not support & added_keys:
            for complement in (False, True):
                signature = (value ^ mask) if complement else value
                nets = [base_net for base_net in by_signature.get(signature, [])
                        if base_sim.support(base_net) == support
                        and load_count(base_net) + uses.get(base_net, 0) < arguments.load_limit
                        and (exact_equal(base_sim, new_sim, base_net, net, support, complement)
                             if len(support) <= EXACT_SUPPORT
                             else proved_equal(base, new, cells, base_sim, new_sim, base_net, net, complement,
                                               arguments.work))]
                if nets:
                    found = (complement, nets)
                    break
        if found:
            complement, nets = found
            if len(nets) == 1:
                uses[nets[0]] = uses.get(nets[0], 0) + 1
            cut[net] = {"base": nets, "inverted": complement, "exact": True}
            reused.append((net, nets[0], complement, len(support)))
            continue
        if net in new_sim.free:
            raise PatchError(f"net {net} ({new_sim.free[net][0]}) is a register or input that the layout lacks")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        function = cells[master]["functions"][pin]
        inputs = {input_pin: new.resolve(pins.get(input_pin, "1'b0"))
                  for input_pin in re.findall(r"[A-Za-z_]\w*", function)}
        logic[net] = (function, inputs)
        order.append(net)
        stack.extend(inputs.values())

    for net, base_net, complement, size in reused:
        proof = "enumerated" if size <= EXACT_SUPPORT else "proved by SAT"
        print(f"PATCH reuses {base_net}{' inverted' if complement else ''} for {net} "
              f"(support {size}, {proof})")
    print(f"PATCH logic to map: {len(logic)} gates of the new netlist")

    # Mapping onto the spare cells' functions
    os.makedirs(arguments.work, exist_ok=True)
    names = {}

    def port_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    inputs_used = sorted(cut, key=port_name)
    outputs = [new.resolve(new_d) for _, new_d, _ in targets]
    module_inputs = []
    for net in inputs_used:
        if cut[net].get("base") and cut[net]["inverted"]:
            module_inputs.append(f"{port_name(net)}_base")
            lines.append(f"  assign {port_name(net)} = ~{port_name(net)}_base;")
        else:
            module_inputs.append(port_name(net))
    for net in order:
        function, inputs = logic[net]
        expression = liberty_expression(function)
        for input_pin, source in sorted(inputs.items(), key=lambda item: -len(item[0])):
            expression = re.sub(rf"\b{input_pin}\b", port_name(source), expression)
        lines.append(f"  assign {port_name(net)} = {expression};")
    ports = module_inputs + [f"{port_name(net)}_out" for net in outputs]
    verilog = [f"module patch ({', '.join(ports)});"]
    verilog += [f"  input {name};" for name in module_inputs]
    verilog += [f"  output {port_name(net)}_out;" for net in outputs]
    verilog += [f"  wire {port_name(net)};" for net in inputs_used if cut[net].get("base") and cut[net]["inverted"]]
    verilog += [f"  wire {port_name(net)};" for net in order]
    verilog += lines
    verilog += [f"  assign {port_name(net)}_out = {port_name(net)};" for net in outputs]
    verilog.append("endmodule")
    source = os.path.join(arguments.work, "patch.v")
    with open(source, "w") as handle:
        handle.write("\n".join(verilog) + "\n")
    mapped = os.path.join(arguments.work, "patch_mapped.json")
    script = (f"read_verilog {source}; hierarchy -top patch; proc; flatten; techmap; opt; "
              f"abc -g NAND,NOR,AOI3,MUX; opt_clean; write_json {mapped}; stat")
    log = os.path.join(arguments.work, "mapping.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode:
        raise PatchError(f"mapping failed, see {log}")
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["patch"]

    # Patch description: a mapped bit is a module input (a reused net or
    # a new register), a constant or a new net
    reverse = {}
    for net, name in names.items():
        reverse[name] = net
    input_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            net = reverse[name[:-len("_base")] if name.endswith("_base") else name]
            input_bits[port["bits"][0]] = net

    def source_of(bit):
        if bit in ("0", "1"):
            return {"constant": int(bit)}
        if bit in input_bits:
            entry = cut[input_bits[bit]]
            if "register" in entry:
                return {"register": entry["register"], "pin": "Q_N" if entry["inverted"] else "Q"}
            return {"base": entry["base"], "exact": entry["exact"]}
        return {"new": f"n{bit}"}

    gates = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in SPARE_GATES:
            raise PatchError(f"mapping left a {cell['type']}")
        role, pins, output = SPARE_GATES[cell["type"]]
        gate = {"type": role, "inputs": {}, "output": f"n{cell['connections']['Y'][0]}", "cell": name}
        for pin, spare_pin in pins.items():
            gate["inputs"][spare_pin] = source_of(cell["connections"][pin][0])
        gate["output_pin"] = output
        gates.append(gate)

    patch = {"registers": [], "rewired": [], "gates": gates, "reused": len(reused)}
    clock_of = {}
    for key, new_d, base_d in targets:
        port_bit = module["ports"][f"{port_name(new.resolve(new_d))}_out"]["bits"][0]
        d_source = source_of(port_bit)
        if base_d is None:
            instance = new_registers[key]
            master, pins = new.instances[instance]
            clock = new.resolve(pins["CLK"])
            if clock not in arguments.clock:
                raise PatchError(f"register {key} is clocked by {clock}, not by a listed clock")
            reset = new.resolve(pins.get("RESET_B", "1'b1"))
            reset_support = new_sim.support(reset)
            reset_nets = [net for net in by_signature.get(new_sim.value(reset), [])
                          if base_sim.support(net) == reset_support
                          and exact_equal(base_sim, new_sim, net, reset, reset_support, False)]
            if not reset_nets:
                raise PatchError(f"register {key}: no net of the layout carries its reset {reset}")
            patch["registers"].append({"name": key, "clock": clock, "reset": reset_nets, "d": d_source})
        else:
            patch["rewired"].append({"register": base_registers[key], "pin": "D", "d": d_source,
                                     "old": base_d})
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(os.path.splitext(arguments.out)[0] + ".tcl", "w") as handle:
        handle.write(f"# Generated by scripts/eco_patch.py from {arguments.base} and {arguments.new}\n")
        handle.write(f"set patch {tcl_value(patch)}\n")
    counts = {}
    for gate in gates:
        counts[gate["type"]] = counts.get(gate["type"], 0) + 1
    print(f"PATCH gates: {len(gates)} ({', '.join(f'{count} {role}' for role, count in sorted(counts.items()))}), "
          f"registers {len(patch['registers'])}, rewired {len(patch['rewired'])}")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"PATCH FAIL {error}")
        sys.exit(1)
