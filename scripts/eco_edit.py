#!/usr/bin/env python3
"""Writes the functional edit of an ECO as OpenROAD Tcl.

usage: eco_edit.py LIBERTY BEFORE.v AFTER.v LAYOUT_CELLS OUTPUT.tcl

BEFORE.v and AFTER.v are the synthesized netlists of the frozen and the patched RTL. A net of AFTER
that computes the same function of the same registers and ports through the same cells as a net of
BEFORE is an existing net; a register whose inputs are not all existing nets is changed. The edit
copies each changed register's fan-in cone from AFTER down to existing nets, which it finds in the
layout by the instance and pin that drive them (LAYOUT_CELLS lists the layout's instances and
masters). A net whose driver is no longer in the layout is copied too.
"""
import hashlib
import random
import re
import sys
from collections import defaultdict


def read_liberty(path):
    """Output pins with their functions, and the sequential cells, of each Liberty cell."""
    functions, sequential = defaultdict(dict), set()
    cell = pin = None
    output = False
    for line in open(path):
        if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
            cell, pin = match[1], None
        elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
            pin, output = match[1], False
        elif cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            output = True
            functions[cell].setdefault(pin, None)
        elif cell and pin and output and (match := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)):
            functions[cell][pin] = match[1]
        elif cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
            sequential.add(cell)
    return functions, sequential


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances as {name: (master, {pin: [nets]})} and the module's input ports."""
    text = open(path).read()
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        name = net_name(match[3])
        if match[1] is None:
            inputs.add(name)
        else:
            high, low = int(match[1]), int(match[2])
            inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match[1], net_name(match[2]), match[3]
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
            value = pin[2].strip()
            if value.startswith("{"):
                nets = [net_name(part) for part in value.strip("{} \n").split(",")]
            else:
                nets = [net_name(value)] if value else []
            pins[pin[1]] = nets
        instances[name] = (master, pins)
    return instances, inputs


def layout_name(name):
    """The layout escapes the brackets of names that Yosys flattened."""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(instance, pins):
    """A register's name without the cell kind that Yosys appends ($_DFF_PN0_ and the like), or the
    name of its output for one that Yosys left unnamed."""
    if instance.startswith("_") and pins.get("Q"):
        return "Q=" + pins["Q"][0]
    return instance.split("$")[0]


PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def random_word(name):
    """The same random patterns for a register, port or macro output in both netlists."""
    return random.Random(hashlib.sha1(name.encode()).digest()).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, functions, sequential):
        self.instances, self.inputs = read_netlist(path)
        self.functions, self.sequential = functions, sequential
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                if pin in functions.get(master, ()):
                    self.driver[nets[0]] = (name, pin)
        # macro pins drive what no cell drives
        for name, (master, pins) in self.instances.items():
            if master in functions:
                continue
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if net not in self.driver and net not in self.inputs:
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
        self.words = {}

    def is_logic(self, instance):
        master = self.instances[instance][0]
        return master in self.functions and master not in self.sequential

    def outputs(self, master):
        return self.functions.get(master, {})

    def word(self, net):
        """The net's value under the random patterns of registers, ports and macro outputs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in self.inputs:
                self.words[current] = random_word("port:" + current)
                stack.pop()
                continue
            if current not in self.driver:
                self.words[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            if not self.is_logic(instance):
                key = register_name(instance, pins)
                if pin == "Q_N":
                    self.words[current] = MASK ^ random_word(f"register:{key}/Q")
                else:
                    self.words[current] = random_word(f"register:{key}/{pin}")
                stack.pop()
                continue
            inputs = {name: nets[0] for name, nets in pins.items() if name not in self.outputs(master) and nets}
            missing = [net for net in inputs.values() if net not in self.words]
            if missing:
                stack.extend(missing)
                continue
            expression = self.outputs(master)[pin]
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            values = {name: self.words[net] for name, net in inputs.items()}
            if expression.strip() == "1":
                value = MASK
            else:
                value = eval(expression, {"__builtins__": {}}, values) & MASK
            self.words[current] = value
            stack.pop()
        return self.words[net]


def main():
    liberty, before_path, after_path, layout_path, output = sys.argv[1:6]
    outputs, sequential = read_liberty(liberty)
    before = Netlist(before_path, outputs, sequential)
    after = Netlist(after_path, outputs, sequential)
    layout = {}
    for line in open(layout_path):
        name, master = line.split()
        layout[name] = master

    # Nets of the frozen netlist with their patterns: ports first, then nets whose driver the layout
    # still has, a buffer's input ahead of its output.
    existing = {}
    for port in before.inputs:
        existing[before.word(port)] = (port, None, 0)
    for net, (instance, _) in before.driver.items():
        if layout_name(instance) not in layout:
            continue
        rank = 2 if before.instances[instance][0].startswith("sg13g2_buf_") else 1
        word = before.word(net)
        if word not in existing or existing[word][2] > rank:
            existing[word] = (net, before.driver[net], rank)

    def reusable(net):
        """The existing net with the same patterns, if the layout still has its driver."""
        found = existing.get(after.word(net))
        return None if found is None else found[:2]

    before_registers = {register_name(name, pins): name for name, (_, pins) in before.instances.items()
                        if not before.is_logic(name)}
    changed, added = [], []
    for name, (master, pins) in sorted(after.instances.items()):
        if after.is_logic(name) or master not in outputs:
            continue
        old = before_registers.get(register_name(name, pins))
        inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in outputs[master] and nets}
        if old is None:
            added.append(name)
            continue
        old_pins = before.instances[old][1]
        if any(after.word(net) != before.word(old_pins[pin][0]) if pin in old_pins else True
               for pin, net in inputs.items()):
            changed.append(name)

    # cones, from each register input back to existing nets
    copied, order, cuts = set(), [], {}
    def copy_cone(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cuts or current in copied:
                continue
            found = reusable(current)
            if found is not None:
                cuts[current] = found
                continue
            instance, _ = after.driver[current]
            if not after.is_logic(instance):
                if instance in added:
                    cuts[current] = (current, "new register")
                    continue
                raise SystemExit(f"eco_edit: {current} comes from register {instance}, which the layout lacks")
            if expanded:
                copied.add(current)
                order.append(instance)
                continue
            stack.append((current, True))
            master, pins = after.instances[instance]
            for pin, nets in sorted(pins.items()):
                if pin not in outputs[master] and nets:
                    stack.append((nets[0], False))

    registers = changed + added
    for name in registers:
        master, pins = after.instances[name]
        for pin, nets in sorted(pins.items()):
            if pin not in outputs[master] and nets and pin not in ("CLK", "RESET_B"):
                copy_cone(nets[0])

    lines = [f"# generated by scripts/eco_edit.py from {before_path.split('/')[-2]}/{before_path.split('/')[-1]} and "
             f"{after_path.split('/')[-2]}/{after_path.split('/')[-1]}; do not edit",
             f"# registers changed: {len(changed)}, added: {len(added)}; logic cells copied: {len(order)}", ""]

    def net_ref(net):
        if net in cuts:
            old, driver = cuts[net]
            if driver is None:
                return f"[eco_port_net {{{old}}}]"
            if driver == "new register":
                return f"[eco_new_net {{{layout_name(net)}}}]"
            return f"[eco_driven_net {{{layout_name(driver[0])}}} {driver[1]}]"
        return f"[eco_new_net {{{layout_name(net)}}}]"

    lines.append("# logic")
    for instance in order:
        master, pins = after.instances[instance]
        cell = layout_name(f"rev2{instance}")
        lines.append(f"eco_add_cell {{{cell}}} {master}")
        for pin, nets in sorted(pins.items()):
            if nets:
                lines.append(f"eco_connect {{{cell}}} {pin} {net_ref(nets[0])}")
    lines.append("")
    lines.append("# registers")
    used = {net for instance in order for nets in after.instances[instance][1].values() for net in nets}
    for name in registers:
        master, pins = after.instances[name]
        cell = layout_name(name)
        if name in added:
            lines.append(f"eco_add_register {{{cell}}} {master}")
        else:
            lines.append(f"eco_change_register {{{cell}}}")
            old_pins = before.instances[before_registers[register_name(name, pins)]][1]
        for pin, nets in sorted(pins.items()):
            if not nets:
                continue
            if pin in outputs[master]:
                if name in added and nets[0] in used:
                    lines.append(f"eco_connect {{{cell}}} {pin} [eco_new_net {{{layout_name(nets[0])}}}]")
                continue
            if name not in added and after.word(nets[0]) == before.word(old_pins[pin][0]):
                continue
            if pin in ("CLK", "RESET_B"):
                found = reusable(nets[0])
                if found is None:
                    raise SystemExit(f"eco_edit: the layout has no net for {name}/{pin}")
                cuts[nets[0]] = found
                lines.append(f"eco_connect_tree {{{cell}}} {pin} {net_ref(nets[0])}")
            else:
                lines.append(f"eco_connect {{{cell}}} {pin} {net_ref(nets[0])}")
    lines.append("")
    open(output, "w").write("\n".join(lines))
    print(f"eco_edit: {len(changed)} registers changed ({', '.join(changed)}), {len(added)} added "
          f"({', '.join(added)}), {len(order)} logic cells copied, {len(cuts)} existing nets reused")


if __name__ == "__main__":
    main()
