#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch from the ECO netlist
# =============================================================================

import argparse
import random
import re
import sys
from collections import defaultdict, deque

PATTERN_BITS = 32768
MASK = (1 << PATTERN_BITS) - 1
# Nets whose pattern has fewer ones or zeros than this are never matched,
# because a rare value can make two different functions look alike
WEAK_COUNT = 8


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    masters = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        function = None
        depth = 0
        pin_depth = None
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and depth == 1:
                cell = masters.setdefault(match.group(1), Master(match.group(1)))
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match and cell is not None and pin is None:
                pin, direction, function, pin_depth = match.group(1), None, None, depth
            match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', text)
            if match and cell is not None and pin is None:
                pin, direction, function, pin_depth = match.group(1) + "[]", None, None, depth
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and direction is None:
                    direction = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and function is None:
                    function = match.group(1)
            if cell is not None and re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b', text):
                cell.sequential = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "output":
                    cell.outputs[pin] = function
                elif direction == "input":
                    cell.inputs.add(pin)
                pin = None
            if cell is not None and depth <= 1:
                cell = None
    for master in masters.values():
        for pin, function in master.outputs.items():
            if function is None or re.search(r"\b(IQ|IQ_N|M0)\b", function):
                master.sequential = True
    return masters


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
    if not names <= inputs:
        raise ValueError(f"function '{text}' names unknown pins {sorted(names - inputs)}")
    return compile(expression, text, "eval")


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.cells = {}       # name -> master name
        self.pins = {}        # name -> {pin: net}
        self.ports = {}       # net -> direction, for ports
        self.port_of = {}     # net -> port name

    def finish(self, masters):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            master = masters.get(self.cells[name])
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def is_output(master, pin):
    if master is None:
        return pin.startswith("dout")
    bus = re.sub(r"\[\d+\]$", "[]", pin)
    return pin in master.outputs or bus in master.outputs


def read_dump(path):
    """Instances and ports as the database dump lists them."""
    netlist = Netlist()
    current = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "B":
            _, name, direction, net = fields
            if net:
                netlist.ports[net] = direction
                netlist.port_of[net] = name
        elif fields[0] == "I":
            current = fields[1]
            netlist.cells[current] = fields[2]
            netlist.pins[current] = {}
        elif fields[0] == "P":
            netlist.pins[current][fields[1]] = fields[3]
        else:
            raise ValueError(f"{path}: line not understood: {line.strip()}")
    return netlist


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|([{}(),.;=])|(\s+)")


def database_name(text, escaped):
    """Names as the database keeps them: brackets inside an escaped Verilog
    name are escaped, those of a bus bit are not."""
    if escaped:
        return text.replace("[", "\\[").replace("]", "\\]")
    return text


def read_verilog(path):
    """The flat netlist that synthesis writes."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "reg")):
            if statement.startswith("wire"):
                match = re.match(r"wire\s+\[(\d+):(\d+)\]\s+\\?(\S+)", statement)
                if match:
                    widths[match.group(3)] = (int(match.group(1)), int(match.group(2)))
            if statement.startswith("endmodule"):
                break
            if not statement.startswith("module"):
                continue
            statement = statement[statement.index(")") + 1:].strip() if "endmodule" not in statement else ""
            if not statement:
                continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)$", statement)
        if match:
            name = match.group(4)
            if match.group(2) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                widths[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = match.group(1).upper()
                    netlist.port_of[f"{name}[{bit}]"] = f"{name}[{bit}]"
            else:
                netlist.ports[name] = match.group(1).upper()
                netlist.port_of[name] = name
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not expected: {statement[:80]}")
        tokens = [t for t in TOKEN.finditer(statement + " ") if not t.group(6)]
        kind = tokens[0].group(2)
        name = database_name(tokens[1].group(1), True) if tokens[1].group(1) else tokens[1].group(2)
        pins = {}
        position = 2
        assert tokens[position].group(5) == "("
        position += 1
        while position < len(tokens):
            token = tokens[position]
            if token.group(5) == ")":
                break
            if token.group(5) == ",":
                position += 1
                continue
            assert token.group(5) == ".", statement[:200]
            pin = tokens[position + 1].group(2)
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                if token.group(5) == "{":
                    depth += 1
                elif token.group(5) == "}":
                    depth -= 1
                elif token.group(5) == ")" and depth == 0:
                    break
                elif token.group(5) == ",":
                    pass
                elif token.group(4):
                    value = token.group(4)
                    nets.append("1'b1" if value.endswith("1") else "1'b0")
                elif token.group(1) or token.group(2):
                    escaped = token.group(1) is not None
                    base = token.group(1) or token.group(2)
                    following = tokens[position + 1].group(3) if position + 1 < len(tokens) else None
                    if following:
                        position += 1
                        indices = [int(x) for x in following[1:-1].split(":")]
                        if len(indices) == 1:
                            nets.append(f"{database_name(base, escaped)}[{indices[0]}]")
                        else:
                            step = -1 if indices[0] >= indices[1] else 1
                            for bit in range(indices[0], indices[1] + step, step):
                                nets.append(f"{database_name(base, escaped)}[{bit}]")
                    elif base in widths:
                        high, low = widths[base]
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            nets.append(f"{database_name(base, escaped)}[{bit}]")
                    else:
                        nets.append(database_name(base, escaped))
                position += 1
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        netlist.cells[name] = kind
        netlist.pins[name] = pins
    return netlist


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def pattern(key, seed):
    return random.Random(f"{seed}:{key}").getrandbits(PATTERN_BITS)


def source_key(netlist, masters, net):
    """Key of a net that no combinational cell drives, shared by both netlists."""
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        return f"cell:{name}:{pin}"
    if net in netlist.port_of:
        return f"port:{netlist.port_of[net]}"
    return None


class Simulation:
    def __init__(self, netlist, masters, seed, zero_sources=(), compiled=None):
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.netlist = netlist
        order = []
        pending = {}
        ready = deque()
        for name, master_name in netlist.cells.items():
            master = masters.get(master_name)
            if master is None or master.sequential:
                for pin, net in netlist.pins[name].items():
                    if is_output(master, pin):
                        self.set_source(net, f"cell:{name}:{pin}", seed, zero_sources)
                continue
            if not master.outputs:
                continue
            inputs = [net for pin, net in netlist.pins[name].items() if pin in master.inputs]
            pending[name] = len(inputs)
        for net, direction in netlist.ports.items():
            if direction == "INPUT":
                self.set_source(net, f"port:{netlist.port_of[net]}", seed, zero_sources)
        waiting = defaultdict(list)
        for name in pending:
            master = masters[netlist.cells[name]]
            count = 0
            for pin, net in netlist.pins[name].items():
                if pin in master.inputs and net not in self.values and net in netlist.driver:
                    driver = netlist.driver[net][0]
                    if driver in pending:
                        waiting[driver].append(name)
                        count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.popleft()
            order.append(name)
            for follower in waiting[name]:
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(pending):
            raise ValueError(f"combinational loop through {len(pending) - len(order)} cells")
        compiled = compiled if compiled is not None else {}
        for name in order:
            master = masters[netlist.cells[name]]
            pins = netlist.pins[name]
            scope = {"MASK": MASK}
            for pin in master.inputs:
                scope[pin] = self.values.get(pins.get(pin), 0)
            for pin, function in master.outputs.items():
                if pin not in pins:
                    continue
                key = (master.name, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, master.inputs)
                self.values[pins[pin]] = eval(compiled[key], scope) & MASK

    def set_source(self, net, key, seed, zero_sources):
        self.values[net] = 0 if key in zero_sources else pattern(key, seed)


def weak(value):
    ones = bin(value).count("1")
    return ones < WEAK_COUNT or PATTERN_BITS - ones < WEAK_COUNT


# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
def endpoints(netlist, masters):
    """Register, clock-gate and macro inputs and output ports, by a key that
    both netlists share."""
    points = {}
    for name, master_name in netlist.cells.items():
        master = masters.get(master_name)
        if master is not None and not master.sequential:
            continue
        for pin, net in netlist.pins[name].items():
            if is_output(master, pin) or pin in ("CLK", "SCD", "SCE", "clk0", "clk1"):
                continue
            points[f"cell:{name}:{pin}"] = net
    for net, direction in netlist.ports.items():
        if direction == "OUTPUT":
            points[f"port:{netlist.port_of[net]}"] = net
    return points


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# The count changes the start decision only through the hook cells of the
# base (rtl/eco_hook_and.sv, rtl/eco_hook_or.sv), whose enable pins the base
# ties high and the ECO netlist drives from the count registers:
#
#   start_ok[p]       = may_start[p] & not_blocked[p] & count_ok[p]
#   start_ok_acked[p] = may_start_acked[p] & not_blocked[p] & count_ok[p]
#   blocked_above[q]  = waiting_above[q] | ~count_ok[q]
#
# The patch moves each tied enable pin onto the count_ok net and adds the
# count registers with the cones of their inputs. No base gate is added,
# removed or changed, and the tie cells keep their places.
HOOK = re.compile(r"^u_link_tx\..*_hook\.u_cell$")
# Inputs of an AND are alike, so a pin swap in the base flow is allowed there
ALIKE_INPUTS = re.compile(r"^sky130_fd_sc_hd__and\d+_\d+$")


class Patch:
    def __init__(self):
        self.cells = {}        # added cell -> (master, {pin: net})
        self.order = []
        self.nets = []         # added nets
        self.moves = []        # (new net, moved load pins)
        self.counts = defaultdict(int)

    def add(self, name, master, pins, group):
        self.cells[name] = (master, pins)
        self.order.append(name)
        self.counts[group] += 1


def tie_value(netlist, masters, net):
    """1 or 0 for a net held by a tie cell or a constant, else None."""
    if net in ("1'b1", "1'b0"):
        return net[-1]
    driver = netlist.driver.get(net)
    master = masters.get(netlist.cells[driver[0]]) if driver else None
    if master is None or master.inputs:
        return None
    value = (master.outputs.get(driver[1]) or "").strip()
    return value if value in ("0", "1") else None


def unit_name(name, prefix, kind):
    """u_link_tx._263_ becomes u_link_tx.eco_263, _12968_ eco_net_12968."""
    match = re.match(r"^(?:(.*)\.)?_(\d+)_$", name)
    if match:
        unit = match.group(1) + "." if match.group(1) else ""
        return f"{unit}{prefix}{kind}{match.group(2)}"
    return prefix + name


def apply(base, patch, masters):
    patched = Netlist()
    patched.cells = dict(base.cells)
    patched.pins = {name: dict(pins) for name, pins in base.pins.items()}
    patched.ports = base.ports
    patched.port_of = base.port_of
    for new, moved in patch.moves:
        for cell, pin in moved:
            patched.pins[cell][pin] = new
    for name, (master, pins) in patch.cells.items():
        patched.cells[name] = master
        patched.pins[name] = dict(pins)
    return patched


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the base database from the ECO netlist")
    parser.add_argument("--base", required=True, help="dump of the base database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--tcl", required=True, help="patch written as Tcl for eco.tcl")
    parser.add_argument("--prefix", default="eco_", help="name prefix of added cells and nets")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"],
                        help="output ports that the flow inserted, not compared")
    args = parser.parse_args()
    prefix = args.prefix

    masters = read_liberty(args.liberty)
    base = read_dump(args.base)
    eco = read_verilog(args.eco)
    for netlist in (base, eco):
        netlist.finish(masters)
    print(f"eco_patch: base {len(base.cells)} instances, ECO netlist {len(eco.cells)} cells")

    # New registers
    def registers(netlist):
        return {name for name, master in netlist.cells.items()
                if master in masters and masters[master].sequential and "Q" in netlist.pins[name]}
    new_registers = sorted(registers(eco) - registers(base))
    missing = sorted(registers(base) - registers(eco))
    missing = [name for name in missing if "D" in base.pins[name]]
    if not new_registers:
        sys.exit("eco_patch: the ECO netlist has no new register")
    print(f"eco_patch: {len(new_registers)} new registers, {len(missing)} base registers not in the ECO netlist")

    compiled = {}
    base_sim = Simulation(base, masters, 1, compiled=compiled)
    eco_sim = Simulation(eco, masters, 1, compiled=compiled)

    def by_value(sim, netlist):
        table = defaultdict(list)
        for net, value in sim.values.items():
            if net.startswith("1'b") or weak(value):
                continue
            if net in netlist.driver or net in netlist.port_of:
                table[value].append(net)
        return table

    def root(table, value):
        """Of base nets with one function, the one not driven through a
        buffer from another."""
        # Named nets first: ABC's private nets can agree with a named one on
        # every pattern and still differ in a rare state
        nets = sorted(table[value], key=lambda net: re.fullmatch(r"_\d+_", net) is not None)
        for net in nets:
            driver = base.driver.get(net)
            if not driver:
                return net
            master = masters.get(base.cells[driver[0]])
            inputs = [n for p, n in base.pins[driver[0]].items() if master and p in master.inputs]
            if not (len(inputs) == 1 and inputs[0] in nets):
                return net
        return nets[0]

    patch = Patch()
    net_names = {}

    def import_cone(net, table, group):
        """ECO cells behind a net, down to nets that the base already has."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in net_names:
                continue
            value = eco_sim.values.get(current)
            if current.startswith("1'b"):
                raise ValueError(f"cone of {net} reaches a constant")
            if value in table and not weak(value):
                net_names[current] = root(table, value)
                continue
            driver = eco.driver.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver and no match in the base")
            cell = driver[0]
            master = masters.get(eco.cells[cell])
            if master is None:
                raise ValueError(f"cone of {net} reaches macro {cell}")
            name = cell if cell in new_registers else unit_name(cell, prefix, "")
            net_names[current] = current if cell in new_registers else unit_name(current, prefix, "net_")
            if "." not in net_names[current]:
                net_names[current] = cell.rsplit(".", 1)[0] + "." + net_names[current]
            patch.nets.append(net_names[current])
            if name in patch.cells:
                continue
            pins = {}
            for pin, pin_net in eco.pins[cell].items():
                pins[pin] = pin_net
            patch.add(name, eco.cells[cell], pins, "register" if cell in new_registers else group)
            if master.sequential:
                continue
            for pin, pin_net in eco.pins[cell].items():
                if pin in master.inputs:
                    stack.append(pin_net)

    def resolve():
        """ECO net names of imported cells to their names in the patch."""
        for name, (master, pins) in patch.cells.items():
            for pin, net in list(pins.items()):
                if net in net_names:
                    pins[pin] = net_names[net]

    # Hook cells: each tied pin of the base that the ECO netlist drives from
    # the count moves onto the imported count_ok net
    base_table = by_value(base_sim, base)
    hooks = sorted(name for name in base.cells if HOOK.match(name))
    if not hooks:
        sys.exit("eco_patch: the base has no hook cell")
    for name in hooks:
        if name not in eco.cells:
            sys.exit(f"eco_patch: hook cell {name} is not in the ECO netlist")
        master = masters[base.cells[name]]
        inputs = sorted(master.inputs)
        tied = [pin for pin in inputs if tie_value(base, masters, base.pins[name].get(pin)) == "1"]
        driven = [pin for pin in inputs
                  if eco.pins[name].get(pin) in eco.driver
                  and tie_value(eco, masters, eco.pins[name][pin]) is None
                  and eco_sim.values.get(eco.pins[name][pin]) not in base_table]
        if len(driven) != 1 or not tied:
            sys.exit(f"eco_patch: hook cell {name}: tied pins {tied}, count pins {driven}")
        if driven[0] in tied:
            spare = driven[0]
        elif ALIKE_INPUTS.match(base.cells[name]):
            spare = tied[0]
        else:
            sys.exit(f"eco_patch: hook cell {name}: the count drives {driven[0]}, the base ties {tied}")
        import_cone(eco.pins[name][driven[0]], base_table, "count")
        patch.moves.append((eco.pins[name][driven[0]], [(name, spare)]))
    print(f"eco_patch: {len(hooks)} hook cells, each with one tied pin moved onto the count")

    # Inputs of the new registers, down to nets of the patched base, which
    # now carries the start strobe of the ECO revision
    resolve()
    patch.moves = [(net_names.get(net, net), pins) for net, pins in patch.moves]
    patched = apply(base, patch, masters)
    patched.finish(masters)
    patched_sim = Simulation(patched, masters, 1, compiled=compiled)
    table = by_value(patched_sim, base)
    for name in new_registers:
        for pin, net in eco.pins[name].items():
            if pin in masters[eco.cells[name]].inputs and pin != "CLK":
                import_cone(net, table, "register input")
    resolve()

    # Check: every endpoint of the patched base against the ECO netlist,
    # on patterns not used above
    patched = apply(base, patch, masters)
    patched.finish(masters)
    failures = 0
    compared = 0
    unknown = 0
    eco_points = endpoints(eco, masters)
    for seed in (7, 11):
        patched_check = Simulation(patched, masters, seed, compiled=compiled)
        eco_check = Simulation(eco, masters, seed, compiled=compiled)
        for key, net in endpoints(patched, masters).items():
            if key not in eco_points:
                unknown += 1
                continue
            if key.startswith("port:") and key[5:].split("[")[0] in args.inserted:
                continue
            compared += 1
            if patched_check.values.get(net, 0) != eco_check.values.get(eco_points[key], 0):
                failures += 1
                if failures <= 20:
                    print(f"eco_patch: endpoint {key} differs from the ECO netlist")
    print(f"eco_patch: {compared // 2} endpoints compared on {2 * PATTERN_BITS} patterns, "
          f"{unknown // 2} only in the base (clock-gate copies and new register pins), {failures} differ")
    if failures:
        sys.exit("eco_patch: the patched base does not match the ECO netlist")

    # Drivers of the count nets reach every slot gate, so added cells that
    # drive more than eight pins take the strongest drive of their kind
    load_count = defaultdict(int)
    for name, (master, pins) in patch.cells.items():
        for pin, net in pins.items():
            if pin in masters[master].inputs:
                load_count[net] += 1
    for name, (master, pins) in patch.cells.items():
        outputs = [net for pin, net in pins.items() if pin in masters[master].outputs]
        if masters[master].sequential or not any(load_count[net] > 8 for net in outputs):
            continue
        stronger = re.sub(r"_\d+$", "_4", master)
        if stronger in masters:
            patch.cells[name] = (stronger, pins)
            print(f"eco_patch: {name} drives {max(load_count[n] for n in outputs)} pins, {master} made {stronger}")

    with open(args.tcl, "w") as out:
        out.write("# Written by scripts/eco_patch.py\n")
        for net in patch.nets:
            out.write(f"eco_net {{{net}}}\n")
        for name in patch.order:
            master, pins = patch.cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell {{{name}}} {master} {{{connections}}}\n")
        for new, moved in patch.moves:
            pins = " ".join(f"{{{cell}}} {pin}" for cell, pin in moved)
            out.write(f"eco_move {{{new}}} {{{pins}}}\n")
    print(f"eco_patch: {len(patch.cells)} cells added: " +
          ", ".join(f"{count} {group}" for group, count in sorted(patch.counts.items())))


if __name__ == "__main__":
    main()
