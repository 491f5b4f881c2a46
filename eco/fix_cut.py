#!/usr/bin/env python3
"""Finds, in a routed top netlist, the nets that carry the merge's forced-result conditions, and checks a patched
netlist.

The combinational cells are simulated on random register states, with the cells' functions read from Liberty.
Registers keep their RTL names and hold Q, which their QN output inverts.

    fix_cut.py find NETLIST LIBERTY... --out EDITS
        Writes one line for each net to be driven anew: net, polarity (true or inverted), the QN nets of the
        valid register and of the wait counter's bit 4, and the cell that drives the net now. A net that is only
        an inverter or buffer of another such net keeps its driver.
    fix_cut.py check NETLIST LIBERTY...
        Passes when the forced conditions are the valid register and bit 4 of its wait counter alone, and when no
        register input or output port depends on the FIFO's entry_full registers any more.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

WIDTH = 2048
BANK_LO = 23
SLOTS = 8
SOURCES = 5
FORCE_BIT = 4
MERGE = "u_result_merge"
TRACKER = "u_line_tracker"
ENTRIES = 32
CONDITIONS = {
    "vic_force": ("vic_valid", "vic_wait", ("vic_bank[0]", "vic_bank[1]")),
    "dn_force": ("dn_valid", "dn_wait", ("dn_entry[3]", "dn_entry[4]")),
}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            start = match.end()
            depth = 1
            at = start
            while depth:
                closing = text.find("}", at)
                opening = text.find("{", at)
                if opening != -1 and opening < closing:
                    depth += 1
                    at = opening + 1
                else:
                    depth -= 1
                    at = closing + 1
            body = text[start:at]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                head = segment[:segment.find("timing")] if "timing" in segment else segment
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def python_function(expression):
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    # juxtaposition means and in Liberty
    text = re.sub(r"([\])])\s+(v\[|\()", r"\1 & \2", text)
    return compile(text.strip(), expression, "eval")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.find(";") + 1:]
    instances = []
    assigns = []
    inputs = []
    outputs = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] == "wire":
            continue
        if words[0] in ("input", "output"):
            (inputs if words[0] == "input" else outputs).extend(declared(words[1]))
            continue
        if words[0] == "assign":
            left, right = words[1].split("=")
            assigns.append((left.strip().lstrip("\\"), right.strip().lstrip("\\")))
            continue
        master, rest = words
        if rest.startswith("\\"):
            name, rest = rest[1:].split(None, 1)
        else:
            name, rest = rest.split("(", 1)
            rest = "(" + rest
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", rest):
            pins[pin] = net.strip().lstrip("\\")
        instances.append((master, name.strip(), pins))
    return instances, assigns, inputs, outputs


def declared(text):
    bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    if bus:
        high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
        names = [n.strip().lstrip("\\") for n in rest.split(",")]
        return [f"{n}[{i}]" for n in names for i in range(min(high, low), max(high, low) + 1)]
    return [n.strip().lstrip("\\") for n in text.split(",")]


class Netlist:
    def __init__(self, path, liberty):
        self.cells = read_liberty(liberty)
        self.instances, self.assigns, self.inputs, self.outputs = read_netlist(path)
        self.registers = {}
        self.driver = {}
        self.gates = []
        for master, name, pins in self.instances:
            cell = self.cells.get(master)
            if cell is not None and cell["sequential"]:
                self.registers[name] = pins
            if cell is None or cell["sequential"]:
                continue
            outputs = [(pin, net) for pin, net in pins.items() if cell["pins"].get(pin, ("", None))[0] == "output"]
            if outputs:
                self.gates.append((master, name, pins, outputs))
                for pin, net in outputs:
                    self.driver[net] = (len(self.gates) - 1, name)
        self.functions = {}
        for master in {gate[0] for gate in self.gates}:
            self.functions[master] = {pin: python_function(function)
                                      for pin, (direction, function) in self.cells[master]["pins"].items()
                                      if direction == "output" and function}
        self.names = {}
        for name in self.registers:
            self.names[name.split("$")[0]] = name

    def order(self):
        """The gates in an order in which each follows the drivers of its inputs."""
        if hasattr(self, "_order"):
            return self._order
        readers = {}
        waiting = []
        for index, (master, name, pins, outputs) in enumerate(self.gates):
            drivers = set()
            for pin, net in pins.items():
                if self.cells[master]["pins"].get(pin, ("", None))[0] == "input" and net in self.driver:
                    drivers.add(self.driver[net][0])
            drivers.discard(index)
            waiting.append(len(drivers))
            for driver in drivers:
                readers.setdefault(driver, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in readers.get(index, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.gates):
            sys.exit(f"fix_cut: {len(self.gates) - len(order)} gates lie on combinational loops")
        self._order = order
        return order

    def register(self, rtl_name, unit=MERGE):
        name = self.names.get(f"{unit}.{rtl_name}")
        if name is None:
            sys.exit(f"fix_cut: no register {unit}.{rtl_name} in the netlist")
        return name

    def simulate(self, seed, changed=(), overrides=None):
        """Net values for random free values, drawn by name, so that two netlists of one design see the same
        register states: a register's value by its RTL name (QN is its complement), a macro's output by instance and
        pin, an input by port. The registers in changed get other values."""
        mask = (1 << WIDTH) - 1

        # A quarter of the samples are uniform; the others set a bit with a probability of 1/16, 15/16 or 1/64, so
        # that wide groups of registers are also seen all clear, all set or with a single bit.
        quarter = WIDTH // 4
        groups = [((1 << quarter) - 1) << (k * quarter) for k in range(4)]

        def draw(key):
            digest = hashlib.sha256(f"{seed}/{key}".encode()).digest()
            generator = random.Random(int.from_bytes(digest[:8], "little"))
            words = [generator.getrandbits(WIDTH) for _ in range(6)]
            sparse = words[0] & words[1] & words[2] & words[3]
            dense = words[0] | words[1] | words[2] | words[3]
            rare = sparse & words[4] & words[5]
            return (words[0] & groups[0]) | (sparse & groups[1]) | (dense & groups[2]) | (rare & groups[3])

        value = {"1'b0": 0, "1'b1": mask}
        for master, name, pins in self.instances:
            cell = self.cells.get(master)
            if cell is not None and not cell["sequential"]:
                continue
            for pin, net in sorted(pins.items()):
                if cell is not None and cell["pins"].get(pin, ("", None))[0] != "output":
                    continue
                if cell is not None and name in self.registers and pin in ("Q", "QN"):
                    key = name.split("$")[0] + ("#changed" if name in changed else "")
                    bits = draw(key)
                    if overrides and name.split("$")[0] in overrides:
                        bits = overrides[name.split("$")[0]]
                    value[net] = (~bits & mask) if pin == "QN" else bits
                else:
                    value[net] = draw(f"{name}/{pin}")
        for net in self.inputs:
            value[net] = draw(f"port/{net}")
        for index in self.order():
            master, name, pins, outputs = self.gates[index]
            v = {pin: value.get(net, 0) for pin, net in pins.items()}
            for pin, net in outputs:
                if pin in self.functions[master]:
                    value[net] = eval(self.functions[master][pin], {}, {"v": v}) & mask
        for left, right in self.assigns:
            if right in value:
                value[left] = value[right]
        return value

    def rtl_value(self, value, rtl_name, unit=MERGE):
        pins = self.registers[self.register(rtl_name, unit)]
        mask = (1 << WIDTH) - 1
        return ~value[pins["QN"]] & mask if "QN" in pins else value[pins["Q"]]


def bank_pending(netlist, value, bank):
    mask = (1 << WIDTH) - 1

    def same(low, high):
        return ~(low ^ bank[0]) & ~(high ^ bank[1]) & mask

    pending = 0
    for slot in range(SLOTS):
        pending |= netlist.rtl_value(value, f"entry_full[{slot}]") & same(
            netlist.rtl_value(value, f"g_entry[{slot}].stored[{BANK_LO}]"),
            netlist.rtl_value(value, f"g_entry[{slot}].stored[{BANK_LO + 1}]"))
    for source in range(SOURCES):
        pending |= netlist.rtl_value(value, f"arrival_valid[{source}]") & same(
            netlist.rtl_value(value, f"g_arrival[{source}].data_stored[{BANK_LO}]"),
            netlist.rtl_value(value, f"g_arrival[{source}].data_stored[{BANK_LO + 1}]"))
    return pending


def conditions(netlist, value, released):
    mask = (1 << WIDTH) - 1
    result = {}
    for name, (valid, wait, bank_bits) in CONDITIONS.items():
        ready = netlist.rtl_value(value, valid) & netlist.rtl_value(value, f"{wait}[{FORCE_BIT}]")
        if released:
            bank = tuple(netlist.rtl_value(value, bit) for bit in bank_bits)
            ready &= ~bank_pending(netlist, value, bank) & mask
        result[name] = ready
    return result


def matches(value, targets):
    mask = (1 << WIDTH) - 1
    found = {name: [] for name in targets}
    for net, bits in value.items():
        for name, target in targets.items():
            if bits == target:
                found[name].append((net, "true"))
            elif bits == (~target & mask):
                found[name].append((net, "inverted"))
    return found


def find(netlist, out):
    value = netlist.simulate(1)
    found = matches(value, conditions(netlist, value, released=True))
    lines = []
    for name, nets in found.items():
        if not nets:
            sys.exit(f"fix_cut: no net carries {name}")
        names = {net for net, _ in nets}
        valid, wait, _ = CONDITIONS[name]
        valid_qn = netlist.registers[netlist.register(valid)]["QN"]
        wait_qn = netlist.registers[netlist.register(f"{wait}[{FORCE_BIT}]")]["QN"]
        for net, polarity in nets:
            index, driver = netlist.driver[net]
            master, _, pins, _ = netlist.gates[index]
            inputs = [n for p, n in pins.items() if netlist.cells[master]["pins"].get(p, ("", None))[0] == "input"]
            if len(inputs) == 1 and inputs[0] in names:
                print(f"fix_cut: {name}: {net} ({polarity}) follows {inputs[0]} through {master} {driver}")
                continue
            print(f"fix_cut: {name}: {net} ({polarity}) is driven anew, now by {master} {driver}")
            lines.append("\t".join([name, net, polarity, valid_qn, wait_qn, driver]))
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check(netlist):
    failures = []
    value = netlist.simulate(1)
    targets = conditions(netlist, value, released=False)
    found = matches(value, targets)
    for name in targets:
        if not found[name]:
            failures.append(f"no net carries the new {name} (valid and wait bit {FORCE_BIT} alone)")
        else:
            print(f"fix_cut: {name}: carried by {', '.join(net for net, _ in found[name][:4])}")
    # The tracker's SNOOPS_DONE choice: the first waiting entry after held_entry, counting round from 31 to 0. It
    # is judged on every pointer with no entry, each single entry, each pair and 64 random sets waiting, since
    # random states alone seldom place two waiting entries on either side of the pointer.
    generator = random.Random(7)
    sets = [0] + [1 << e for e in range(ENTRIES)]
    sets += [(1 << e) | (1 << f) for e in range(ENTRIES) for f in range(e + 1, ENTRIES)]
    sets += [generator.getrandbits(ENTRIES) for _ in range(64)]
    cases = [(last, waiting) for last in range(ENTRIES) for waiting in sets]
    wrong = 0
    for start in range(0, len(cases), WIDTH):
        chunk = cases[start:start + WIDTH]
        overrides = {}
        for entry in range(ENTRIES):
            overrides[f"{TRACKER}.done_pending[{entry}]"] = sum(((waiting >> entry) & 1) << k
                                                              for k, (_, waiting) in enumerate(chunk))
        for bit in range(5):
            overrides[f"{TRACKER}.held_entry[{bit}]"] = sum(((last >> bit) & 1) << k for k, (last, _) in enumerate(chunk))
        chosen = netlist.simulate(1, overrides=overrides)
        for bit in range(5):
            got = chosen[netlist.registers[netlist.register(f"done_entry[{bit}]", TRACKER)]["D"]]
            for k, (last, waiting) in enumerate(chunk):
                if not waiting:
                    continue
                entry = next((last + step) % ENTRIES for step in range(1, ENTRIES + 1)
                             if (waiting >> ((last + step) % ENTRIES)) & 1)
                if ((got >> k) & 1) != ((entry >> bit) & 1):
                    wrong += 1
    if wrong:
        failures.append(f"the next SNOOPS_DONE entry is not the first waiting entry after held_entry in {wrong} "
                        f"bits of {len(cases)} cases")
    else:
        print(f"fix_cut: the next SNOOPS_DONE entry is the first waiting entry after held_entry in {len(cases)} cases")

    full = [netlist.register(f"entry_full[{slot}]") for slot in range(SLOTS)]
    changed = netlist.simulate(1, changed=set(full))
    readers = [pins["D"] for name, pins in netlist.registers.items() if name not in full and "D" in pins]
    readers += netlist.outputs
    differ = sorted({net for net in readers if value.get(net) != changed.get(net)})
    if differ:
        failures.append(f"{len(differ)} register inputs or outputs still depend on entry_full: {differ[:5]}")
    else:
        print(f"fix_cut: {len(readers)} register inputs and outputs do not depend on entry_full")
    for failure in failures:
        print(f"fix_cut: FAIL {failure}")
    print("fix_cut: " + ("FAIL" if failures else "PASS"))
    return not failures


def cone(netlist, layout, registers, out):
    """The fan-in cones of the named registers' D pins in the synthesized netlist, as edits of the layout."""
    leaves = {}
    cells = {}
    nets = {}
    targets = []
    stack = []
    by_base = {name.split("$")[0]: name for name in netlist.registers}
    layout_by_base = {name.split("$")[0]: name for name in layout.registers}
    for base in registers:
        found = sorted(name for name in by_base if name == base or name.startswith(base + "["))
        if not found:
            sys.exit(f"fix_cut: no register {base} in the synthesized netlist")
        for name in found:
            if name not in layout_by_base:
                sys.exit(f"fix_cut: register {name} is not in the layout")
            net = netlist.registers[by_base[name]]["D"]
            targets.append((layout_by_base[name], net))
            stack.append(net)
    outputs = {}
    for master, name, pins in netlist.instances:
        cell = netlist.cells.get(master)
        for pin, net in pins.items():
            if cell is not None and cell["pins"].get(pin, ("", None))[0] == "output":
                outputs[net] = (name, pin, master)
    # The copy stops at registers and at the outputs of cells that the RTL instantiates by name (the reset
    # synchronizers' bypass, for one), which the layout holds under the same name. Everything between is copied,
    # so that the copy is the synthesized logic gate for gate.
    layout_cells = {name: (master, pins) for master, name, pins in layout.instances}
    target_nets = {net for _, net in targets}
    while stack:
        net = stack.pop()
        if net in nets or net in leaves:
            continue
        if net in netlist.driver and net not in target_nets:
            driver = netlist.driver[net][1]
            if "." in driver and driver in layout_cells:
                pin = [p for p, n in netlist.gates[netlist.driver[net][0]][2].items() if n == net][0]
                if pin not in layout_cells[driver][1]:
                    sys.exit(f"fix_cut: {driver}/{pin} is not connected in the layout")
                leaves[net] = ("carried", layout_cells[driver][1][pin])
                continue
        if net in netlist.driver:
            index, name = netlist.driver[net]
            master, _, pins, gate_outputs = netlist.gates[index]
            nets[net] = name
            if name not in cells:
                cells[name] = (master, pins)
                for pin, input_net in pins.items():
                    if netlist.cells[master]["pins"].get(pin, ("", None))[0] == "input":
                        stack.append(input_net)
            continue
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("constant", net)
        elif net in outputs:
            name, pin, master = outputs[net]
            leaves[net] = ("register" if name in netlist.registers else "macro", name, pin)
        elif net in netlist.inputs:
            leaves[net] = ("port", net)
        else:
            sys.exit(f"fix_cut: net {net} of the cone has no driver")

    # the layout's nets for the leaves: a register's output by its RTL name, a macro's by instance and pin
    layout_pins = {}
    for master, name, pins in layout.instances:
        layout_pins[name] = pins
    lines = []
    mapped = {}
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "carried":
            mapped[net] = leaf[1]
        elif leaf[0] == "register":
            base = leaf[1].split("$")[0]
            if base not in layout_by_base:
                sys.exit(f"fix_cut: the cone reads register {base}, which the layout lacks")
            target = layout.registers[layout_by_base[base]].get(leaf[2])
            if target is None:
                sys.exit(f"fix_cut: {layout_by_base[base]}/{leaf[2]} is not connected in the layout")
            mapped[net] = target
        elif leaf[0] == "macro":
            if leaf[1] not in layout_pins or leaf[2] not in layout_pins[leaf[1]]:
                sys.exit(f"fix_cut: {leaf[1]}/{leaf[2]} is not in the layout")
            mapped[net] = layout_pins[leaf[1]][leaf[2]]
        elif leaf[0] == "port":
            sys.exit(f"fix_cut: the cone reads port {net}; ports are left alone")
        else:
            mapped[net] = None
    index = 0
    for net in sorted(nets):
        mapped[net] = f"fix_net_{index}"
        index += 1
    names = {}
    # The copies are placed late, between routed cells, so they take the low threshold flavour, which the
    # specification leaves free, in place of the regular one.
    for position, (name, (master, pins)) in enumerate(sorted(cells.items())):
        names[name] = f"fix_cone_{position}"
        lines.append(f"cell\t{names[name]}\t{re.sub('_ASAP7_75t_R$', '_ASAP7_75t_L', master)}")
    for name, (master, pins) in sorted(cells.items()):
        for pin, net in sorted(pins.items()):
            if net in ("1'b0", "1'b1"):
                lines.append(f"tie\t{names[name]}\t{pin}\t{net}")
            elif net in mapped:
                lines.append(f"connect\t{names[name]}\t{pin}\t{mapped[net]}")
    for register, net in targets:
        if net in ("1'b0", "1'b1") or net not in mapped:
            sys.exit(f"fix_cut: {register}/D is a constant or a leaf in the synthesized netlist")
        lines.append(f"redrive\t{register}\tD\t{mapped[net]}")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"fix_cut: cone of {len(targets)} registers: {len(cells)} cells, {len(nets)} nets, leaves {kinds}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["find", "check", "cone"])
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--synth", help="cone: the synthesized netlist of the patched RTL")
    parser.add_argument("--registers", nargs="*", default=[], help="cone: registers whose D cones are copied")
    args = parser.parse_args()
    if args.mode == "cone":
        cone(Netlist(args.synth, args.liberty), Netlist(args.netlist, args.liberty), args.registers, args.out)
        return
    netlist = Netlist(args.netlist, args.liberty)
    if args.mode == "find":
        if not args.out:
            sys.exit("fix_cut: find needs --out")
        find(netlist, args.out)
    elif not check(netlist):
        sys.exit(1)


if __name__ == "__main__":
    main()
