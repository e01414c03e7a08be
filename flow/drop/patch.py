#!/usr/bin/env python3
"""Netlist patch of a drop: the changed registers' logic cone of the block's netlist replaced by the
cone of the changed unit's own synthesis."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Liberty, Netlist, NetlistError, connectivity, plain_name, verilog_name  # noqa: E402


def register_name(instance_name):
    return plain_name(instance_name).split("$", 1)[0]


def register_matcher(patterns):
    """Register names by pattern: * is the only wildcard, and name[a]-[b] gives bits a to b."""
    expressions = []
    for pattern in patterns:
        bits = re.fullmatch(r"(.+)\[(\d+)\]-\[(\d+)\]", pattern)
        if bits:
            low, high = sorted((int(bits.group(2)), int(bits.group(3))))
            choices = "|".join(str(bit) for bit in range(low, high + 1))
            expressions.append(re.escape(bits.group(1)) + rf"\[({choices})\]")
        else:
            expressions.append(".*".join(re.escape(part) for part in pattern.split("*")))
    expression = re.compile("|".join(f"(?:{item})" for item in expressions))
    return lambda name: expression.fullmatch(name) is not None


def changed_registers(netlist, liberty, patterns, prefix=""):
    matches = register_matcher(patterns)
    found = {}
    for instance in netlist.instances.values():
        if instance.master in liberty.sequential and instance.name.startswith(prefix) \
                and matches(register_name(instance.name[len(prefix):])):
            found[instance.name] = instance
    return found


def old_cone(netlist, liberty, targets, data_pin):
    """Cells that compute only the changed registers' next state. Walk back from their data pins to
    registers, macros and ports, then drop every cell that also feeds logic outside the walk."""
    drivers, loads = connectivity(netlist, liberty)
    cone, frontier = set(), [instance.pins[data_pin] for instance in targets.values()]
    while frontier:
        net = frontier.pop()
        if net not in drivers:
            continue
        name, _ = drivers[net]
        instance = netlist.instances[name]
        if name in cone or instance.master in liberty.sequential:
            continue
        cone.add(name)
        outputs = liberty.output_pins(instance.master)
        frontier.extend(net for pin, net in instance.pins.items() if pin not in outputs)

    target_pins = {(name, data_pin) for name in targets}
    changed = True
    while changed:
        changed = False
        for name in sorted(cone):
            instance = netlist.instances[name]
            outputs = liberty.output_pins(instance.master)
            for pin, net in instance.pins.items():
                if pin not in outputs:
                    continue
                if net in netlist.ports or any(load not in target_pins and load[0] not in cone
                                               for load in loads.get(net, [])):
                    cone.discard(name)
                    changed = True
                    break
    return cone


def new_cone(unit, liberty, targets, data_pin):
    """Cells of the unit's synthesis behind the changed registers' data pins, and the register
    outputs and constants at its edge."""
    drivers, _ = connectivity(unit, liberty)
    cone, edge = set(), {}
    frontier = [instance.pins[data_pin] for instance in targets.values()]
    aliases = dict(unit.assigns)
    while frontier:
        net = frontier.pop()
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net not in drivers:
            if net in unit.ports:
                edge[net] = None
                continue
            raise NetlistError(f"net {net} of the unit has no driver")
        name, pin = drivers[net]
        instance = unit.instances[name]
        if instance.master in liberty.sequential:
            edge[net] = (name, pin)
            continue
        if name in cone:
            continue
        cone.add(name)
        outputs = liberty.output_pins(instance.master)
        frontier.extend(net for pin, net in instance.pins.items() if pin not in outputs)
    return cone, edge, aliases, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist after clock tree synthesis")
    parser.add_argument("--unit", required=True, help="the changed unit's synthesized netlist")
    parser.add_argument("--instance", required=True, help="the unit's instance path in the block (u_colour)")
    parser.add_argument("--registers", required=True, nargs="+", help="changed registers of the unit (out_data*)")
    parser.add_argument("--ports", nargs="*", default=[],
                        help="block nets on the unit's inputs, as port=net (in_data=result_data)")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="drop_", help="prefix of the new cells and nets")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--clock-port", default="clock", help="the unit's clock input")
    parser.add_argument("--buffer-prefix", default="sg13g2_buf_")
    parser.add_argument("--patched", required=True, help="patched netlist to write")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists for apply.tcl")
    parser.add_argument("--summary", required=True, help="the patch's figures as JSON")
    arguments = parser.parse_args()

    try:
        liberty = Liberty(arguments.liberty)
        block, unit = Netlist(arguments.netlist), Netlist(arguments.unit)
        separator = "."
        # The block's floorplan removed the buffers that ABC leaves, so the unit's go as well.
        for instance in list(unit.instances.values()):
            if instance.master.startswith(arguments.buffer_prefix):
                outputs = liberty.output_pins(instance.master)
                (source,) = [net for pin, net in instance.pins.items() if pin not in outputs]
                (target,) = [net for pin, net in instance.pins.items() if pin in outputs]
                if target in unit.ports:
                    continue
                unit.assigns.append((target, source))
                del unit.instances[instance.name]
        unit_targets = changed_registers(unit, liberty, arguments.registers)
        if not unit_targets:
            raise NetlistError(f"no register of the unit matches {' '.join(arguments.registers)}")

        # Changed registers keep their names and masters; those the block lacks are new
        block_targets, new_registers = {}, set()
        for name, instance in unit_targets.items():
            full = arguments.instance + separator + name
            if full not in block.instances:
                new_registers.add(name)
                continue
            if block.instances[full].master != instance.master:
                raise NetlistError(f"register {full} is a {block.instances[full].master} in the block "
                                   f"and a {instance.master} in the unit")
            if arguments.data_pin not in block.instances[full].pins:
                raise NetlistError(f"register {full} has no {arguments.data_pin} connection")
            block_targets[full] = block.instances[full]
        gone = set(changed_registers(block, liberty, arguments.registers, arguments.instance + separator))
        gone -= set(block_targets)
        if gone:
            raise NetlistError(f"register {sorted(gone)[0]} of the block is not in the unit")

        removed = old_cone(block, liberty, block_targets, arguments.data_pin)
        added, edge, aliases, unit_drivers = new_cone(unit, liberty, unit_targets, arguments.data_pin)

        # Ports of the unit as the block's nets
        port_map = {}
        for item in arguments.ports:
            port, _, net = item.partition("=")
            port_map[port] = net
        block_nets = {net for instance in block.instances.values() for net in instance.pins.values()}
        block_nets |= set(block.ports)

        def port_net(net):
            port, _, bit = net.partition("[")
            if port not in port_map:
                raise NetlistError(f"the changed logic reads the unit's input {net}, which has no net in the block")
            target = port_map[port] + ("[" + bit if bit else "")
            for form in (target, target.replace("[", "\\[").replace("]", "\\]")):
                if form in block_nets:
                    return form
            raise NetlistError(f"the block has no net {target} for the unit's input {net}")

        # Unit nets at the edge become the outputs of the same registers in the block
        net_map = {}
        for net, driver in edge.items():
            if driver is None:
                net_map[net] = port_net(net)
                continue
            name, pin = driver
            if name in new_registers:
                continue
            full = arguments.instance + separator + name
            if full not in block.instances or pin not in block.instances[full].pins:
                raise NetlistError(f"the changed logic reads {full}/{pin}, which the block lacks")
            if block.instances[full].master != unit.instances[name].master:
                raise NetlistError(f"register {full} is a {block.instances[full].master} in the block "
                                   f"and a {unit.instances[name].master} in the unit")
            net_map[net] = block.instances[full].pins[pin]

        def resolve(net):
            while net in aliases and net not in unit_drivers:
                net = aliases[net]
            return net

        new_nets = {}

        def block_net(net):
            net = resolve(net)
            if net in net_map:
                return net_map[net]
            if net in unit.ports:
                net_map[net] = port_net(net)
                return net_map[net]
            if net not in new_nets:
                new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
            return new_nets[net]

        taken = set(block.instances)
        new_cells = []
        for index, name in enumerate(sorted(added)):
            instance = unit.instances[name]
            cell_name = f"{arguments.prefix}{index}"
            if cell_name in taken:
                raise NetlistError(f"cell name {cell_name} is taken in the block")
            new_cells.append((cell_name, instance.master, {pin: block_net(net) for pin, net in instance.pins.items()}))

        clock_pins = []
        for name in sorted(new_registers):
            instance = unit.instances[name]
            full = arguments.instance + separator + name
            new_cells.append((full, instance.master, {pin: block_net(net) for pin, net in instance.pins.items()}))
            pins = [pin for pin, net in instance.pins.items() if resolve(net) == arguments.clock_port]
            if len(pins) != 1:
                raise NetlistError(f"new register {full} has no single pin on {arguments.clock_port}")
            clock_pins.append((full, pins[0]))

        reconnections = []
        for name, instance in unit_targets.items():
            if name in new_registers:
                continue
            full = arguments.instance + separator + name
            reconnections.append((full, arguments.data_pin, block_net(instance.pins[arguments.data_pin])))
        clash = set(new_nets.values()) & ({net for i in block.instances.values() for net in i.pins.values()}
                                          | set(block.ports))
        if clash:
            raise NetlistError(f"net name {sorted(clash)[0]} is taken in the block")
    except NetlistError as error:
        print(f"patch: {error}", file=sys.stderr)
        return 1

    # Patched netlist
    rewired = {name: (pin, net) for name, pin, net in reconnections}
    lines = [statement + ";" for statement in block.header + block.declarations]
    lines += [f"wire {verilog_name(net)};" for net in sorted(new_nets.values())]
    lines += [f"assign {verilog_name(left)} = {verilog_name(right)};" for left, right in block.assigns]
    for name, instance in block.instances.items():
        if name in removed:
            continue
        if name not in rewired:
            lines.append(instance.text + ";")
            continue
        pins = dict(instance.pins)
        pins[rewired[name][0]] = rewired[name][1]
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f"{instance.master} {verilog_name(name)} ({connections});")
    for name, master, pins in new_cells:
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f"{master} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    Path(arguments.patched).write_text("\n".join(lines) + "\n")

    # Tcl lists for the database edit
    def tcl_word(text):
        return "{" + text + "}"

    tcl = ["set drop_remove {"]
    tcl += [f"  {tcl_word(name)}" for name in sorted(removed)]
    tcl += ["}", "set drop_nets {"]
    tcl += [f"  {tcl_word(net)}" for net in sorted(new_nets.values())]
    tcl += ["}", "set drop_add {"]
    for name, master, pins in new_cells:
        pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
        tcl.append(f"  {{{tcl_word(name)} {master} {{{pairs}}}}}")
    tcl += ["}", "set drop_connect {"]
    tcl += [f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}" for name, pin, net in reconnections]
    tcl += ["}", "set drop_registers {"]
    tcl += [f"  {{{tcl_word(name)} {pin}}}" for name, pin in clock_pins]
    tcl.append("}")
    Path(arguments.tcl).write_text("\n".join(tcl) + "\n")

    summary = {"registers": len(reconnections), "new_registers": sorted(arguments.instance + separator + name
                                                                       for name in new_registers),
               "removed": len(removed), "added": len(new_cells), "new_nets": len(new_nets), "edge": len(edge)}
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"patch: {len(reconnections)} registers rewired, {len(new_registers)} new, {len(removed)} cells removed, "
          f"{len(new_cells)} added, {len(edge)} nets read at the edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
