# Revision B's changed logic as edits of revision A's routed database

import copy
import gzip
import hashlib
import itertools
import os
import re
import sys

import odb

SAMPLES = 2048
MASK = (1 << (3 * SAMPLES)) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
SCAN_TWINS = [
    (re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$"), "SDFHx{}_ASAP7_75t_{}"),
    (re.compile(r"^DFFLQNx([123])_ASAP7_75t_(\w+)$"), "SDFLx{}_ASAP7_75t_{}"),
]


def fail(message):
    print(f"[ERROR FLW-0970] ECO cones: {message}", flush=True)
    sys.exit(1)


def info(message):
    print(f"[INFO FLW-0971] ECO cones: {message}", flush=True)


# Liberty functions

def liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 1
                position = pin.end()
                while depth and position < len(body):
                    depth += {"{": 1, "}": -1}.get(body[position], 0)
                    position += 1
                group = body[pin.end(): position]
                if re.search(r"direction\s*:\s*\"?output", group):
                    found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                    if found:
                        outputs[pin.group(1)] = translate(found.group(1))
            if outputs:
                functions[name] = outputs
    return functions


def translate(function):
    """A Liberty function as a Python expression over v['PIN'] and the sample mask M."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*+^&|']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = product()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {product()})"
        return left

    def product():
        left = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {exclusive()})"
        return left

    def exclusive():
        left = factor()
        while peek() == "^":
            take()
            left = f"({left} ^ {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            value = f"(M ^ {factor()})"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    return expression()


# Netlists

def register_name(name):
    """A register's name without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


class Netlist:
    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.kind = {}
        self.location = {}
        self.port_nets = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            name = net.getName()
            self.loads[name] = []
            for bterm in net.getBTerms():
                self.port_nets[bterm.getName()] = name
                if bterm.getIoType() == "INPUT":
                    self.driver[name] = ("port", bterm.getName())
                else:
                    self.loads[name].append(("port", bterm.getName()))
        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            pins = {}
            outputs = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND") or net.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                pins[pin] = net.getName()
                if iterm.isOutputSignal():
                    self.driver[net.getName()] = (name, pin)
                    outputs[pin] = net.getName()
                else:
                    self.loads[net.getName()].append((name, pin))
            if not pins:
                continue
            master_name = master.getName()
            if master.isBlock():
                self.kind[name] = "macro"
            elif SEQUENTIAL.match(master_name):
                self.kind[name] = "sequential"
            elif master_name in functions:
                self.kind[name] = "logic"
            else:
                fail(f"{name} is a {master_name}, whose function is unknown")
            self.cells[name] = (master_name, pins, outputs)
            box = inst.getBBox()
            self.location[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def outputs(self, name):
        return self.cells[name][2]

    def inputs(self, name):
        outputs = self.cells[name][2]
        return {pin: net for pin, net in self.cells[name][1].items() if pin not in outputs}

    def registers(self):
        """Registers and latches by their RTL name."""
        found = {}
        for name, kind in self.kind.items():
            master = self.master(name)
            if kind == "sequential" and not master.startswith("ICG"):
                found[register_name(name)] = name
        return found


VARIABLES = {}


def variable(key):
    """Random values of a register, macro output or input port: uniform, mostly 1 and mostly 0."""
    if key not in VARIABLES:
        parts = []
        for round in range(3):
            digest = hashlib.shake_256(f"{key}:{round}".encode()).digest(SAMPLES // 8)
            parts.append(int.from_bytes(digest, "little"))
        uniform = parts[0]
        mostly_one = parts[0] | parts[1] | parts[2]
        mostly_zero = parts[0] & parts[1] & parts[2]
        VARIABLES[key] = uniform | (mostly_one << SAMPLES) | (mostly_zero << (2 * SAMPLES))
    return VARIABLES[key]


COMPILED = {}


def simulate(netlist, aliases, targets=None, override=None):
    """Values of every net, or of the cones of the targets, with registers, latches, macro outputs and
    input ports as variables. A register named in aliases takes the variable of its equivalent, and
    override gives one register fixed values."""
    values = {}

    def source_value(net):
        source = netlist.driver[net]
        if source[0] == "port":
            return variable("port:" + source[1])
        inst, pin = source
        kind = netlist.kind[inst]
        if kind == "macro":
            return variable(f"macro:{inst}/{pin}")
        if kind != "sequential":
            return None
        if netlist.master(inst).startswith("ICG"):
            return variable("gate:" + inst)
        name = register_name(inst)
        if override is not None and override[0] == name:
            state = override[1]
        else:
            state = variable("register:" + aliases.get(name, name))
        return MASK ^ state if pin == "QN" else state

    def evaluate(inst, pin):
        master = netlist.master(inst)
        key = (master, pin)
        if key not in COMPILED:
            COMPILED[key] = eval("lambda v, M: " + netlist.functions[master][pin])
        inputs = {name: values.get(net, 0) for name, net in netlist.inputs(inst).items()}
        return COMPILED[key](inputs, MASK)

    # Depth first, with the nets on the current path kept, so that a loop is told from reconvergence
    for start in (netlist.driver if targets is None else targets):
        if start in values or start not in netlist.driver:
            continue
        stack = [(start, False)]
        path = []
        on_path = set()
        while stack:
            net, expanded = stack.pop()
            if expanded:
                path.pop()
                on_path.discard(net)
                inst = netlist.driver[net][0]
                for out_pin, out_net in netlist.outputs(inst).items():
                    values[out_net] = evaluate(inst, out_pin)
                continue
            if net in values:
                continue
            value = source_value(net)
            if value is not None:
                values[net] = value
                continue
            if net in on_path:
                fail("a combinational loop through " + " ".join(path[path.index(net):][:12]))
            path.append(net)
            on_path.add(net)
            stack.append((net, True))
            inst = netlist.driver[net][0]
            stack.extend((n, False) for n in netlist.inputs(inst).values() if n not in values and n in netlist.driver)
    return values


def observed(netlist, ends):
    """Registers whose values reach an output port, a macro or a clock gate, directly or through other
    registers. Synthesis leaves a register that only holds itself, and the flow may drop it."""
    seen = set()
    found = set()
    pending = [netlist.port_nets[pin] if inst == "port" else netlist.pins(inst)[pin]
               for key, (inst, pin) in ends.items() if not key.startswith("next:")]
    while pending:
        net = pending.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        inst = netlist.driver[net][0]
        if inst == "port" or netlist.kind[inst] == "macro":
            continue
        if netlist.kind[inst] == "sequential":
            if not netlist.master(inst).startswith("ICG") and register_name(inst) not in found:
                found.add(register_name(inst))
                if "D" in netlist.pins(inst):
                    pending.append(netlist.pins(inst)["D"])
            continue
        pending.extend(netlist.inputs(inst).values())
    return found


def find_aliases(old, new):
    """Registers that one netlist keeps apart and the other has merged, as equivalents by name.

    A register r of one side only stands for a register a of the other if r's next state, with a's
    values in place of r's own, equals a's next state. The next state is split on r's own values, so
    a register that holds itself (a sign bit's copies, say) is found too. Rounds repeat until no
    register is added, since one merged register can feed another."""
    old_registers = old.registers()
    new_registers = new.registers()
    aliases = ({}, {})
    sides = ((old, old_registers, new, new_registers, 0), (new, new_registers, old, old_registers, 1))
    for round in range(8):
        added = 0
        values = (simulate(old, aliases[0]), simulate(new, aliases[1]))
        for own, own_registers, other, other_registers, side in sides:
            lone = [r for r in own_registers if r not in other_registers and r not in aliases[side]]
            if not lone:
                continue
            other_next = {}
            for name, inst in other_registers.items():
                net = other.pins(inst).get("D")
                if net is not None:
                    state = variable("register:" + aliases[1 - side].get(name, name))
                    other_next.setdefault(values[1 - side].get(net, 0), []).append((name, state))
            for name in lone:
                inst = own_registers[name]
                net = own.pins(inst).get("D")
                if net is None:
                    continue
                low = simulate(own, aliases[side], [net], (name, 0))[net]
                high = simulate(own, aliases[side], [net], (name, MASK))[net]
                if low == high:
                    candidates = [other_name for other_name, state in other_next.get(low, [])]
                else:
                    candidates = [other_name for value, pairs in other_next.items() for other_name, state in pairs
                                  if value == (state & high) | ((MASK ^ state) & low)]
                if candidates:
                    aliases[side][name] = min(candidates)
                    added += 1
        if not added:
            break

    # Every pair is checked again with all of them in place
    while True:
        values = (simulate(old, aliases[0]), simulate(new, aliases[1]))
        wrong = []
        for own, own_registers, other, other_registers, side in sides:
            for name, target in aliases[side].items():
                own_net = own.pins(own_registers[name]).get("D")
                other_net = other.pins(other_registers[target]).get("D")
                if values[side].get(own_net) != values[1 - side].get(other_net):
                    wrong.append((side, name))
        if not wrong:
            return aliases, values
        for side, name in wrong:
            del aliases[side][name]


def endpoints(netlist, scan):
    """Nets whose values the design keeps or shows: next states, clock gate enables, macro inputs and
    output ports. Scan pins are left out, since revision B's netlist has no scan."""
    found = {}
    for inst, kind in netlist.kind.items():
        pins = netlist.pins(inst)
        master = netlist.master(inst)
        if kind == "sequential":
            if master.startswith("ICG"):
                if "ENA" in pins:
                    found["enable:" + inst] = (inst, "ENA")
            elif "D" in pins:
                found["next:" + register_name(inst)] = (inst, "D")
        elif kind == "macro":
            for pin in netlist.inputs(inst):
                if not pin.startswith("clk"):
                    found[f"macro:{inst}/{pin}"] = (inst, pin)
    for port, net in netlist.port_nets.items():
        if netlist.driver.get(net, ("", ""))[0] != "port" and not scan.match(port):
            found["port:" + port] = ("port", port)
    return found



# Rewiring
# A changed next state often differs from A's only behind one net, such as an enable. If the loads of
# one net of A, given some other values, make every endpoint behind it agree with B, those loads move
# to a net that carries those values, which is far smaller than copying each endpoint's cone.

def end_loads(netlist, ends):
    """Endpoint keys by the pin that reads them."""
    found = {}
    for key, (inst, pin) in ends.items():
        found[(inst, pin)] = key
    return found


FUNCTIONAL_PINS = re.compile(r"^(SI|SE|CLK)$")
SCAN_PORTS = re.compile(r"^scan_(in|out|en)\b")


def scan_only(netlist, inst, pin):
    """A load that leads only to scan inputs, such as a hold buffer in front of the next flop's SI."""
    if inst == "port":
        return bool(SCAN_PORTS.match(pin))
    if FUNCTIONAL_PINS.match(pin):
        return True
    if netlist.kind[inst] != "logic" or not BUFFER.match(netlist.master(inst)):
        return False
    loads = [load for net in netlist.outputs(inst).values() for load in netlist.loads.get(net, [])]
    return bool(loads) and all(scan_only(netlist, *load) for load in loads)


def fanout(netlist, start, ends_by_load):
    """Nets behind a net through logic, and the endpoints they reach."""
    region = set()
    ends = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in region:
            continue
        region.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst != "port" and netlist.kind[inst] == "logic":
                stack.extend(netlist.outputs(inst).values())
                continue
            key = ends_by_load.get((inst, pin))
            if key is not None:
                ends.add(key)
    return region, ends


def propagate(netlist, values, forced, region):
    """Values of the nets in a region, with some of its nets forced."""
    result = dict(forced)
    for start in region:
        if start in result:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None or source[0] == "port" or netlist.kind[source[0]] != "logic":
                result[net] = values.get(net, 0)
                stack.pop()
                continue
            inst = source[0]
            pending = [n for n in netlist.inputs(inst).values() if n in region and n not in result]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            inputs = {pin: result[n] if n in result else values.get(n, 0)
                      for pin, n in netlist.inputs(inst).items()}
            master = netlist.master(inst)
            for out_pin, out_net in netlist.outputs(inst).items():
                key = (master, out_pin)
                if key not in COMPILED:
                    COMPILED[key] = eval("lambda v, M: " + netlist.functions[master][out_pin])
                result[out_net] = COMPILED[key](inputs, MASK)
    return result


# Register buses
# A bus such as a one-hot pointer can change as a whole, with every endpoint behind it reading all of
# its bits, so that moving one bit alone sets no endpoint right. Its outputs then move together, each
# to a net of B, chosen so that in every sample the new values give B's values at every endpoint.

def sum_or(values):
    result = 0
    for value in values:
        result |= value
    return result


def bus_of(name):
    """A register's bus, its name without the last index."""
    found = re.match(r"^(.+)\\\[\d+\\\]$", name)
    return found.group(1) if found else None


def bus_move(patch, old, new_end_values, remaining, ends_by_load, end_nets, width):
    """The register bus of A whose outputs, moved together to B's nets, fix the most endpoints for
    the fewest gates, with its moves as (net, B's net, inverted)."""
    buses = {}
    for name, inst in old.registers().items():
        bus = bus_of(name)
        outputs = list(old.outputs(inst).values())
        if bus is not None and len(outputs) == 1:
            buses.setdefault(bus, []).append((name, outputs[0]))
    best = None
    for bus, members in sorted(buses.items()):
        if not 2 <= len(members) <= width:
            continue
        nets = [net for name, net in sorted(members)]
        region = set()
        ends = set()
        for net in nets:
            net_region, net_ends = fanout(old, net, ends_by_load)
            region |= net_region
            ends |= net_ends
        fixed = ends & remaining
        if len(fixed) < 2 or region & patch.used:
            continue

        # Samples in which each combination of the bus's values gives B's values at every endpoint
        agree = []
        for combination in range(1 << len(nets)):
            forced = {net: MASK if combination >> i & 1 else 0 for i, net in enumerate(nets)}
            values = propagate(old, patch.old_values, forced, region)
            allowed = MASK
            for key in ends:
                want = new_end_values.get(key)
                if want is not None:
                    end_net = end_nets[key]
                    allowed &= MASK ^ (values.get(end_net, patch.old_values.get(end_net, 0)) ^ want)
            agree.append(allowed)
        if sum_or(agree) != MASK:
            continue

        # Candidates for each bit: its own net, or a net of B in either polarity, that is 1 only where
        # some allowed combination has the bit at 1, and 0 only where one has it at 0
        patch.forbidden = region - set(nets)
        choices = []
        for i, net in enumerate(nets):
            ones = sum_or(allowed for combination, allowed in enumerate(agree) if combination >> i & 1)
            zeros = sum_or(allowed for combination, allowed in enumerate(agree) if not combination >> i & 1)
            own = patch.old_values.get(net, 0)
            options = []
            if own & (MASK ^ ones) == 0 and (MASK ^ own) & (MASK ^ zeros) == 0:
                options.append((0, None, False, own))
            for target, value in patch.new_values.items():
                if value in (0, MASK) or value == own:
                    continue
                for inverted, bit in ((False, value), (True, MASK ^ value)):
                    if bit & (MASK ^ ones) == 0 and (MASK ^ bit) & (MASK ^ zeros) == 0:
                        cost = patch.cost(target) + (1 if inverted else 0)
                        if cost < 1000:
                            options.append((cost, target, inverted, bit))
            options.sort(key=lambda option: (option[0], option[1] or "", option[2]))
            choices.append(options[:4])
        if not all(choices):
            patch.forbidden = set()
            continue

        # The cheapest choice that gives an allowed combination in every sample
        found = None
        for choice in itertools.product(*choices):
            if all(target is None for cost, target, inverted, bit in choice):
                continue
            covered = 0
            for combination, allowed in enumerate(agree):
                term = allowed
                for i, (cost, target, inverted, bit) in enumerate(choice):
                    term &= bit if combination >> i & 1 else MASK ^ bit
                covered |= term
            if covered != MASK:
                continue
            seen = set()
            gates = sum(patch.cost(target, seen) + (1 if inverted else 0)
                        for cost, target, inverted, bit in choice if target is not None)
            if found is None or gates < found[0]:
                found = (gates, choice)
        patch.forbidden = set()
        if found is None:
            continue
        gates, choice = found
        score = (len(fixed) - gates, len(fixed))
        if gates < len(fixed) and (best is None or score > best["score"]):
            moves = [(net, target, inverted) for net, (cost, target, inverted, bit) in zip(nets, choice)
                     if target is not None]
            best = {"score": score, "bus": bus, "moves": moves, "sources": set(nets), "region": region,
                    "fixed": fixed}
    return best


def rewire(patch, old, old_ends, new_ends, new_end_values, changed, limit, width):
    """Nets of A whose loads move to a net carrying B's values, one net or one register bus at a time,
    chosen greedily while a move fixes more endpoints than the gates it costs."""
    ends_by_load = end_loads(old, old_ends)
    end_nets = {key: (old.port_nets[pin] if inst == "port" else old.pins(inst)[pin])
                for key, (inst, pin) in old_ends.items()}
    new_by_value = {}
    for net, value in patch.new_values.items():
        if value not in (0, MASK):
            new_by_value.setdefault(value, []).append(net)
    new_nets = [net for net, value in patch.new_values.items() if value not in (0, MASK)]
    remaining = {key for key in changed if key in old_ends}
    fixes = []
    moved = []
    while remaining:
        counts = {}
        for key in remaining:
            seen = set()
            stack = [end_nets[key]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                source = old.driver.get(net)
                if source is None or source[0] == "port" or old.kind[source[0]] != "logic":
                    continue
                stack.extend(old.inputs(source[0]).values())
            for net in seen:
                counts[net] = counts.get(net, 0) + 1
        ranked = sorted(counts, key=lambda net: (-counts[net], net))[:limit]
        best = None
        for net in ranked:
            if best is not None and counts[net] < best[0]:
                break
            source = old.driver.get(net)
            if source is None or (source[0] != "port" and old.kind[source[0]] == "macro"):
                continue
            if old.block.findNet(net).getSigType() == "CLOCK":
                continue
            region, ends = fanout(old, net, ends_by_load)
            if not ends & remaining or region & patch.used:
                continue
            low = propagate(old, patch.old_values, {net: 0}, region)
            high = propagate(old, patch.old_values, {net: MASK}, region)
            allowed_low = MASK
            allowed_high = MASK
            for key in ends:
                want = new_end_values.get(key)
                if want is None:
                    continue
                end_net = end_nets[key]
                allowed_low &= MASK ^ (low.get(end_net, patch.old_values.get(end_net, 0)) ^ want)
                allowed_high &= MASK ^ (high.get(end_net, patch.old_values.get(end_net, 0)) ^ want)
            if allowed_low | allowed_high != MASK:
                continue
            care = allowed_low ^ allowed_high
            wanted = allowed_high & (MASK ^ allowed_low)
            if care == MASK:
                targets = new_by_value.get(wanted, [])
            else:
                targets = [n for n in new_nets if (patch.new_values[n] ^ wanted) & care == 0]
            patch.forbidden = region - {net}
            options = sorted((patch.cost(t), t) for t in targets[:50])
            patch.forbidden = set()
            if not options or options[0][0] >= 1000:
                continue
            fixed = ends & remaining
            gates = options[0][0]
            score = (len(fixed) - gates, len(fixed))
            if gates < len(fixed) and (best is None or score > best[1]):
                best = (counts[net], score, net, options[0][1], region, fixed)
        single = None
        if best is not None:
            _, score, net, target, region, fixed = best
            single = {"score": score, "bus": None, "moves": [(net, target, False)], "sources": {net},
                      "region": region, "fixed": fixed}
        bus = bus_move(patch, old, new_end_values, remaining, ends_by_load, end_nets, width)
        choice = bus if bus is not None and (single is None or bus["score"] > single["score"]) else single
        if choice is None:
            break
        region = choice["region"]
        fixed = choice["fixed"]
        forced = {}
        patch.forbidden = region - choice["sources"]
        for net, target, inverted in choice["moves"]:
            created = patch.resolve(target)
            forced[net] = patch.new_values[target]
            if inverted:
                created = patch.invert(created)
                forced[net] = MASK ^ forced[net]
            # Scan paths stay on the register, hold buffers included
            for inst, pin in old.loads[net]:
                if scan_only(old, inst, pin):
                    continue
                if inst == "port":
                    patch.edits.append(("port", pin, created))
                else:
                    patch.edits.append(("reconnect", inst, pin, created))
                moved.append(net)
            described = f"B's {target}, inverted" if inverted else f"B's {target}"
            fixes.append((net, described, created, sorted(fixed)))
            info(f"loads of {net} move to {created} ({described})")
        patch.forbidden = set()

        # The nets keep their drivers and values, and only what lay behind them changes
        values = dict(patch.old_values)
        values.update(propagate(old, patch.old_values, forced, region))
        for net in forced:
            values[net] = patch.old_values[net]
        patch.index(values)
        remaining -= fixed
        moves = f"bus {choice['bus']} moves as a whole" if choice["bus"] else f"{len(forced)} net moves"
        info(f"{moves}, which sets {len(fixed)} endpoints right")
    return remaining, fixes, moved


# Patch

class Patch:
    def __init__(self, old, new, old_values, new_values, prefix):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.prefix = prefix
        self.edits = []
        self.created = {}
        self.resolved = {}
        self.new_cells = []
        self.new_registers = []
        self.counter = 0
        self.by_value = {}
        for net, value in old_values.items():
            if value in (0, MASK):
                continue
            source = old.driver.get(net)
            if source is None or (source[0] != "port" and old.master(source[0]).startswith("ICG")):
                continue
            if old.block.findNet(net).getSigType() == "CLOCK":
                continue
            self.by_value.setdefault(value, []).append(net)
        self.forbidden = set()
        self.used = set()
        self.inverted = {}

        # Inverter for a bus bit that B carries only in the other polarity: the one B uses most
        inverters = {}
        for inst, kind in new.kind.items():
            master = new.master(inst)
            if kind == "logic" and len(new.functions[master]) == 1:
                output, function = next(iter(new.functions[master].items()))
                found = re.fullmatch(r"\(M \^ v\['(\w+)'\]\)", function)
                if found:
                    key = (master, found.group(1), output)
                    inverters[key] = inverters.get(key, 0) + 1
        self.inverter = max(inverters, key=lambda key: (inverters[key], key)) if inverters else None
        self.constants = {}
        for net, value in old_values.items():
            source = old.driver.get(net)
            if source and source[0] != "port" and old.master(source[0]).startswith("TIE") and value in (0, MASK):
                self.constants.setdefault(value, net)

    def index(self, values):
        """Nets of A's database by their values, after an edit changed some of them."""
        self.old_values = values
        self.by_value = {}
        for net, value in values.items():
            if value in (0, MASK) or net not in self.old.driver:
                continue
            source = self.old.driver[net]
            if source[0] != "port" and self.old.master(source[0]).startswith("ICG"):
                continue
            if self.old.block.findNet(net).getSigType() == "CLOCK":
                continue
            self.by_value.setdefault(value, []).append(net)

    def cost(self, net, seen=None):
        """Gates that resolving B's net would add."""
        seen = set() if seen is None else seen
        if (net in self.resolved and self.resolved[net] not in self.forbidden) or net in seen \
                or self.existing(net) is not None:
            return 0
        seen.add(net)
        source = self.new.driver.get(net)
        if source is None or source[0] == "port" or self.new.kind[source[0]] != "logic":
            return 1000 if source is None or source[0] == "port" or self.new.kind[source[0]] == "macro" else 1
        return 1 + sum(self.cost(n, seen) for n in self.new.inputs(source[0]).values())

    def name(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def existing(self, net):
        """A net of A's database with the same values, preferring one that a gate, not a buffer, drives."""
        value = self.new_values.get(net)
        source = self.new.driver.get(net)
        if value in (0, MASK):
            if source and source[0] != "port" and self.new.master(source[0]).startswith("TIE"):
                return self.constants.get(value)
            return None
        candidates = [c for c in self.by_value.get(value, []) if c not in self.forbidden]
        if not candidates:
            return None

        def rank(candidate):
            driver = self.old.driver[candidate]
            buffered = driver[0] != "port" and bool(BUFFER.match(self.old.master(driver[0])))
            return (buffered, candidate)
        return min(candidates, key=rank)

    def resolve(self, net):
        """The database net that carries B's net, copying its driving gates as needed."""
        if net in self.resolved and self.resolved[net] not in self.forbidden:
            return self.resolved[net]
        match = self.existing(net)
        if match is not None:
            self.resolved[net] = match
            self.used.add(match)
            return match
        source = self.new.driver.get(net)
        if source is None:
            fail(f"B's net {net} has no driver and no match in the database")
        if source[0] == "port":
            fail(f"B's input port {source[1]} has no net in the database")
        inst, pin = source
        kind = self.new.kind[inst]
        if kind == "macro" or (kind == "sequential" and self.new.master(inst).startswith("ICG")):
            fail(f"B's {inst}/{pin} drives {net}, which is not in the database")
        created = self.name("net")
        self.resolved[net] = created
        self.edits.append(("net", created))
        if kind == "sequential":
            if register_name(inst) in self.old.registers():
                fail(f"B's register {inst} is in the database, but not its output {net}")
            self.add_register(inst, pin, created)
        else:
            self.copy_gate(inst, {pin: created})
        return created

    def invert(self, net):
        """A new inverter's output, driven from a database net."""
        if net in self.inverted:
            return self.inverted[net]
        if self.inverter is None:
            fail("B's netlist has no inverter to copy")
        master, input_pin, output_pin = self.inverter
        cell = self.name("cell")
        output = self.name("net")
        self.new_cells.append((cell, master, None))
        self.edits.append(("net", output))
        self.edits.append(("cell", cell, master))
        self.edits.append(("connect", cell, input_pin, net))
        self.edits.append(("connect", cell, output_pin, output))
        self.inverted[net] = output
        return output

    def copy_gate(self, inst, outputs):
        cell = self.name("cell")
        self.created[inst] = cell
        self.new_cells.append((cell, self.new.master(inst), inst))
        self.edits.append(("cell", cell, self.new.master(inst)))
        for pin, net in self.new.inputs(inst).items():
            self.edits.append(("connect", cell, pin, self.resolve(net)))
        for pin, net in self.new.outputs(inst).items():
            target = outputs.get(pin)
            if target is None:
                target = self.resolved.get(net)
            if target is None:
                target = self.name("net")
                self.resolved[net] = target
                self.edits.append(("net", target))
            self.edits.append(("connect", cell, pin, target))
        return cell

    def add_register(self, inst, pin, net):
        """A register that A lacks, as the scan twin of B's flop; its D cone follows with the endpoints."""
        master = self.new.master(inst)
        twin = None
        for pattern, scan in SCAN_TWINS:
            found = pattern.match(master)
            if found:
                twin = scan.format(*found.groups())
        if twin is None:
            fail(f"B's register {inst} is a {master}, which has no scan twin")
        if pin != "QN":
            fail(f"B's register {inst} drives its {pin}")
        self.new_registers.append((inst, twin))
        self.created[inst] = inst
        self.edits.append(("cell", inst, twin))
        self.edits.append(("connect", inst, "QN", net))


def patched(old, new, patch, functions):
    """A's netlist with the edits made, for a last simulation against B."""
    result = copy.copy(old)
    result.driver = dict(old.driver)
    result.loads = {net: list(items) for net, items in old.loads.items()}
    result.cells = {name: (master, dict(pins), dict(outputs)) for name, (master, pins, outputs) in old.cells.items()}
    result.kind = dict(old.kind)
    result.port_nets = dict(old.port_nets)

    def attach(inst, pin, net):
        master, pins, outputs = result.cells[inst]
        pins[pin] = net
        if pin in outputs or pin in functions.get(master, {}) or pin == "QN":
            outputs[pin] = net
            result.driver[net] = (inst, pin)
        else:
            result.loads[net].append((inst, pin))

    def detach(inst, pin):
        master, pins, outputs = result.cells[inst]
        net = pins.pop(pin)
        if pin in outputs:
            del outputs[pin]
            del result.driver[net]
        else:
            result.loads[net].remove((inst, pin))

    for edit in patch.edits:
        kind = edit[0]
        if kind == "net":
            result.loads[edit[1]] = []
        elif kind == "cell":
            result.cells[edit[1]] = (edit[2], {}, {})
            result.kind[edit[1]] = "logic" if edit[2] in functions else "sequential"
        elif kind == "connect":
            if edit[2] not in ("SI", "SE"):
                attach(edit[1], edit[2], edit[3])
        elif kind == "reconnect":
            detach(edit[1], edit[2])
            attach(edit[1], edit[2], edit[3])
        elif kind == "port":
            result.loads[result.port_nets[edit[1]]].remove(("port", edit[1]))
            result.loads[edit[2]].append(("port", edit[1]))
            result.port_nets[edit[1]] = edit[2]
        elif kind == "remove":
            master, pins, outputs = result.cells[edit[1]]
            for pin in list(pins):
                detach(edit[1], pin)
            del result.cells[edit[1]]
            del result.kind[edit[1]]
    return result


def main():
    liberty = [path for path in os.environ["LIB_FILES"].split() if "fakeram" not in path]
    functions = liberty_functions(liberty)
    info(f"{len(functions)} combinational cells from {len(liberty)} Liberty files")

    old_db = odb.dbDatabase.create()
    odb.read_db(old_db, os.environ["ECO_BASE_DB"])
    new_db = odb.dbDatabase.create()
    odb.read_db(new_db, os.environ["ECO_NETLIST_DB"])
    old = Netlist(old_db.getChip().getBlock(), functions)
    new = Netlist(new_db.getChip().getBlock(), functions)
    info(f"A's database {len(old.cells)} cells, B's netlist {len(new.cells)} cells")

    # Both netlists are simulated from the same random register, macro and port values. An endpoint
    # (a next state, a clock gate's enable, a macro input or an output port) whose values differ
    # between them has changed.
    (old_aliases, new_aliases), (old_values, new_values) = find_aliases(old, new)
    for name, target in sorted(old_aliases.items()):
        info(f"A's register {name} stands for B's {target}")
    for name, target in sorted(new_aliases.items()):
        info(f"B's register {name} stands for A's {target}")
    old_ends = endpoints(old, SCAN_PORTS)
    new_ends = endpoints(new, SCAN_PORTS)
    for name in old_aliases:
        old_ends.pop("next:" + name, None)
    for name in new_aliases:
        new_ends.pop("next:" + name, None)
    for netlist, ends, side in ((old, old_ends, "A"), (new, new_ends, "B")):
        kept = observed(netlist, ends)
        unseen = sorted(key for key in ends if key.startswith("next:") and key[5:] not in kept)
        for key in unseen:
            del ends[key]
        if unseen:
            info(f"{len(unseen)} registers of {side} reach no port, macro or clock gate, and are left out: "
                 + ", ".join(key[5:] for key in unseen))

    def end_value(netlist, values, end):
        inst, pin = end
        net = netlist.port_nets[pin] if inst == "port" else netlist.pins(inst).get(pin)
        return values.get(net, 0), net

    # Clock gate copies
    # The tree's copies of a clock gate (NAME_cloneN, beside their registers) take the gate's enable,
    # through repair buffers at most, so they are no endpoints of their own: they follow the gate's,
    # and are checked with it.
    clones = {}
    for key in sorted(old_ends):
        found = re.match(r"^(enable:.+)_clone\d+$", key)
        if not found or found.group(1) not in old_ends:
            continue
        inst, pin = old_ends.pop(key)
        base_inst, base_pin = old_ends[found.group(1)]
        if end_value(old, old_values, (inst, pin))[0] != end_value(old, old_values, (base_inst, base_pin))[0]:
            fail(f"the enable of {inst} differs from that of {base_inst}")
        clones.setdefault(found.group(1), []).append((inst, pin))
    if clones:
        info(f"{sum(len(c) for c in clones.values())} clock gate copies follow the enables of {len(clones)} gates")

    changed = []
    for key in sorted(new_ends):
        new_value, new_net = end_value(new, new_values, new_ends[key])
        if key not in old_ends:
            changed.append(key)
            continue
        old_value, _ = end_value(old, old_values, old_ends[key])
        if old_value != new_value:
            changed.append(key)
    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        fail("endpoints of A that B lacks: " + ", ".join(removed))
    info(f"{len(changed)} endpoints changed")

    # The list kept with the change, if any, must name exactly these
    expected_path = os.environ.get("ECO_ENDPOINTS", "")
    if expected_path:
        expected = set()
        with open(expected_path) as stream:
            for line in stream:
                line = line.split("#")[0].strip()
                if line:
                    expected.add(line)
        if set(changed) != expected:
            fail(f"the changed endpoints differ from {expected_path}: found only "
                 + ", ".join(sorted(set(changed) - expected)) + "; listed only "
                 + ", ".join(sorted(expected - set(changed))))

    # Rewiring first, then cones
    # A changed endpoint's cone is copied from B, gate by gate, until it reaches a net whose values
    # some net of A's database already carries. An output port moves to the net that carries its new
    # value, and the net it leaves keeps its driver.
    patch = Patch(old, new, old_values, new_values, os.environ.get("ECO_PREFIX", "eco"))
    new_end_values = {key: end_value(new, new_values, end)[0] for key, end in new_ends.items()}
    remaining, fixes, cut = rewire(patch, old, old_ends, new_ends, new_end_values, changed,
                                   int(os.environ.get("ECO_REWIRE_CANDIDATES", "300")),
                                   int(os.environ.get("ECO_BUS_WIDTH", "4")))
    old_registers = old.registers()
    for key in changed:
        if key in old_ends and key not in remaining:
            continue
        inst, pin = new_ends[key]
        net = new.port_nets[pin] if inst == "port" else new.pins(inst)[pin]
        target = patch.resolve(net)
        if inst == "port":
            patch.edits.append(("port", pin, target))
            cut.append(old.port_nets[pin])
        elif key.startswith("next:") and key[5:] not in old_registers:
            if inst not in patch.created:
                patch.resolve(new.outputs(inst)["QN"])
            patch.edits.append(("connect", inst, pin, target))
        else:
            old_inst = old_registers[key[5:]] if key.startswith("next:") else inst
            cut.append(old.pins(old_inst)[pin])
            patch.edits.append(("reconnect", old_inst, pin, target))
            for clone, clone_pin in clones.get(key, []):
                cut.append(old.pins(clone)[clone_pin])
                patch.edits.append(("reconnect", clone, clone_pin, target))
        info(f"{key} from {target}")

    # Sweep
    # Gates whose last load the patch takes away go, and then those that fed only them.
    loads = {net: len(items) for net, items in old.loads.items()}
    for edit in patch.edits:
        if edit[0] in ("connect", "reconnect") and edit[3] in loads:
            loads[edit[3]] += 1
        if edit[0] == "port" and edit[2] in loads:
            loads[edit[2]] += 1
    for net in cut:
        loads[net] -= 1
    swept = []
    pending = list(cut)
    while pending:
        net = pending.pop()
        source = old.driver.get(net)
        if loads[net] > 0 or source is None or source[0] == "port":
            continue
        inst = source[0]
        if inst in swept or old.kind[inst] != "logic":
            continue
        if any(loads[n] > 0 for n in old.outputs(inst).values()):
            continue
        swept.append(inst)
        for input_net in old.inputs(inst).values():
            loads[input_net] -= 1
            pending.append(input_net)
    for inst in swept:
        patch.edits.append(("remove", inst))

    # Places
    # Each new cell goes to the mean of the cells it connects to, new ones included, after a few rounds.
    net_points = {}
    for net, items in old.loads.items():
        points = [old.location[i] for i, _ in items if i != "port" and i not in swept]
        source = old.driver.get(net)
        if source and source[0] != "port" and source[0] not in swept:
            points.append(old.location[source[0]])
        net_points[net] = points
    members = {}
    for edit in patch.edits:
        if edit[0] == "connect":
            members.setdefault(edit[1], []).append(edit[3])
    places = {}
    for round in range(20):
        for cell, nets in members.items():
            points = []
            for net in nets:
                points.extend(net_points.get(net, []))
                points.extend(places[c] for c, ns in members.items() if c != cell and net in ns and c in places)
            if points:
                places[cell] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for cell in members:
        if cell not in places:
            fail(f"{cell} connects to nothing that is placed")
        patch.edits.append(("place", cell, *places[cell]))

    # Clock and scan of new registers
    # A new flop hangs on the clock net of the nearest flop of A behind the same port or clock gate,
    # takes that flop's scan enable, and follows it in its chain.
    def clock_source(netlist, net, depth=0):
        source = netlist.driver.get(net)
        if source is None or depth > 40:
            return None
        if source[0] == "port":
            return "port:" + source[1]
        inst = source[0]
        master = netlist.master(inst)
        if master.startswith("ICG"):
            return "gate:" + inst
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            input_net = list(netlist.inputs(inst).values())[0]
            inverted = master.startswith(("INV", "CKINV"))
            upstream = clock_source(netlist, input_net, depth + 1)
            return upstream if not inverted or upstream is None else "inverted:" + upstream
        return None

    old_flops = {}
    for name, kind in old.kind.items():
        if kind == "sequential" and old.master(name).startswith("SDF"):
            old_flops.setdefault(clock_source(old, old.pins(name)["CLK"]), []).append(name)
    for inst, twin in patch.new_registers:
        domain = clock_source(new, new.pins(inst)["CLK"])
        neighbours = old_flops.get(domain, [])
        if not neighbours:
            fail(f"no flop of A is clocked like {inst} ({domain})")
        x, y = places[inst]
        neighbour = min(neighbours, key=lambda n: (abs(old.location[n][0] - x) + abs(old.location[n][1] - y), n))
        pins = old.pins(neighbour)
        patch.edits.append(("connect", inst, "CLK", pins["CLK"]))
        patch.edits.append(("connect", inst, "SE", pins["SE"]))
        patch.edits.append(("chain", inst, neighbour))
        info(f"new register {inst} ({twin}) on the clock net {pins['CLK']} of {neighbour}, in its chain")

    # The patched database, simulated, must give B's values at every endpoint
    result = patched(old, new, patch, functions)
    result_values = simulate(result, old_aliases)
    result_ends = endpoints(result, SCAN_PORTS)
    wrong = []
    for key, end in new_ends.items():
        if key not in result_ends:
            wrong.append(key + " (missing)")
        elif end_value(result, result_values, result_ends[key])[0] != new_end_values[key]:
            wrong.append(key)
        for clone, clone_pin in clones.get(key, []):
            if end_value(result, result_values, (clone, clone_pin))[0] != new_end_values[key]:
                wrong.append(f"{key} at {clone}")
    if wrong:
        fail(f"{len(wrong)} endpoints of the patched database differ from B's: " + ", ".join(wrong[:20]))
    info(f"the patched database gives B's values at all {len(new_ends)} endpoints")

    # Report and edits
    # The routing session makes the edits once it has started incremental global routing.
    counts = {}
    for cell, master, source in patch.new_cells:
        counts[master] = counts.get(master, 0) + 1
    info(f"{len(patch.new_cells)} gates and {len(patch.new_registers)} registers added, {len(swept)} cells swept")
    with open(os.environ["ECO_REPORT"], "w") as stream:
        stream.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            stream.write(f"  {key}\n")
        stream.write(f"added gates {len(patch.new_cells)}\n")
        for cell, master, source in patch.new_cells:
            origin = "inverter" if source is None else f"B's {source}"
            stream.write(f"  {cell} {master} ({origin})\n")
        stream.write(f"added registers {len(patch.new_registers)}\n")
        for inst, twin in patch.new_registers:
            stream.write(f"  {inst} {twin}\n")
        stream.write(f"rewired nets {len(fixes)}\n")
        for net, target, created, fixed in fixes:
            stream.write(f"  {net} to {created} ({target}), {len(fixed)} endpoints\n")
        stream.write(f"swept cells {len(swept)}\n")
        for inst in swept:
            stream.write(f"  {inst} {old.master(inst)}\n")
    with open(os.environ["ECO_EDITS"], "w") as stream:
        stream.write("# Edits written by flow/scripts/eco_cones.py\n")
        for edit in patch.edits:
            stream.write("eco_" + edit[0] + " " + " ".join("{" + str(part) + "}" for part in edit[1:]) + "\n")


main()
