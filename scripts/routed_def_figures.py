#!/usr/bin/env python3
"""Figures of a routed DEF that no check prints: pins, supply straps, wire by layer, diodes, the bus
feed-through, the clock trees, the cells behind the ports, the SRAM input drivers and the spare cells."""
import argparse
import re
import sys
from collections import Counter, defaultdict

UNIT = 1000.0
CELL_PREFIX = "sky130_fd_sc_hd__"
PASSING = re.compile(r"(bufinv|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|clkbuf|clkinv|buf|inv)_\d+$")
DELAY = re.compile(r"(dlygate|dlymetal|clkdlybuf)")
REGISTER = re.compile(r"(s?dfx|s?dfr|s?dfs|s?dfb|edf|sedf|dlx|dlr|dlxb)")
GATE = "sdlclkp_"


def short(master):
    return master.replace(CELL_PREFIX, "")


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_lefs(paths):
    directions, sizes = defaultdict(dict), {}
    for path in paths:
        master = pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "SIZE" and master:
                    sizes[master] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and words[1:2] == [master]:
                    master = None
    return directions, sizes


class Layout:
    def __init__(self, path, directions, sizes):
        self.directions, self.sizes = directions, sizes
        self.components, self.pins, self.nets = {}, {}, {}
        self.read(path)
        self.pin_nets = defaultdict(dict)
        self.driver, self.loads = {}, defaultdict(list)
        for name, net in self.nets.items():
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    if self.pins[pin]["direction"] == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    else:
                        self.loads[name].append(("PIN", pin))
                    continue
                self.pin_nets[instance][pin] = name
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[name] = (instance, pin)
                else:
                    self.loads[name].append((instance, pin))

    def read(self, path):
        section, entry = None, ""
        with open(path) as lines:
            for line in lines:
                text = line.strip()
                if section is None:
                    if text.startswith("DIEAREA"):
                        self.die = [int(value) / UNIT for value in re.findall(r"-?\d+", text)]
                    elif text.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                        section = text.split()[0]
                    continue
                if text.startswith("END "):
                    if entry:
                        self.store(section, entry)
                    section, entry = None, ""
                elif text.startswith("- "):
                    if entry:
                        self.store(section, entry)
                    entry = text
                else:
                    entry += " " + text

    def store(self, section, text):
        name = text.split()[1]
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            self.components[name] = (text.split()[2], int(place.group(1)) / UNIT, int(place.group(2)) / UNIT)
        elif section == "PINS":
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            self.pins[name] = {"net": re.search(r"\+ NET (\S+)", text).group(1), "text": text,
                               "direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else "SIGNAL"}
        else:
            head = text.split(" + ")[0]
            lengths, segments = Counter(), []
            routed = re.search(r"\+ ROUTED (.*?)(?: \+ (?!ROUTED)|;|$)", text)
            for part in re.split(r" NEW ", routed.group(1)) if routed else []:
                layer, last = part.split()[0], None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                    if last is None:
                        point = (int(x), int(y))
                    else:
                        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        if point != last:
                            lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / UNIT
                            segments.append((layer, last, point))
                    last = point
            self.nets[name] = {"connections": re.findall(r"\( (\S+) (\S+) \)", head), "lengths": lengths,
                               "segments": segments, "rule": (re.findall(r"\+ NONDEFAULTRULE (\S+)", text) or [None])[0]}

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        return self.directions.get(self.master(instance), {}).get(pin, "INPUT")

    def output(self, instance):
        for pin, net in self.pin_nets[instance].items():
            if self.direction(instance, pin) == "OUTPUT":
                return net
        return None

    def input_net(self, instance):
        return [net for pin, net in self.pin_nets[instance].items() if self.direction(instance, pin) == "INPUT"][0]

    def length(self, net):
        return sum(self.nets[net]["lengths"].values())

    def area(self, instance):
        return self.sizes[self.master(instance)]

    def cell_loads(self, net):
        return [(instance, pin) for instance, pin in self.loads.get(net, [])
                if instance == "PIN" or not self.master(instance).endswith("diode_2")]


def is_macro(master):
    return master.startswith("sky130_sram")


def is_register(master):
    name = short(master)
    return bool(REGISTER.match(name)) and not name.startswith(GATE)


def passes(master):
    return bool(PASSING.match(short(master)))


def edge_of(layout, x, y):
    if x < 1:
        return "west"
    if x > layout.die[2] - 1:
        return "east"
    return "south" if y < 1 else "north"


def pin_shapes(layout, name):
    """every rectangle of a pin, in um, with its layer"""
    shapes = []
    text = layout.pins[name]["text"]
    for port in text.split("+ PORT")[1:] if "+ PORT" in text else [text]:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
        x, y = int(place.group(1)), int(place.group(2))
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            left, bottom, right, top = map(int, box)
            shapes.append((layer, (x + left) / UNIT, (y + bottom) / UNIT, (x + right) / UNIT, (y + top) / UNIT))
    return shapes


def report_pins(layout):
    edges = defaultdict(list)
    for name, pin in layout.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        layer, left, bottom, right, top = pin_shapes(layout, name)[0]
        x, y = (left + right) / 2, (bottom + top) / 2
        edges[edge_of(layout, x, y)].append((name, x, y, layer, (round(right - left, 3), round(top - bottom, 3))))
    for edge in ("north", "south", "west", "east"):
        pins = edges[edge]
        along = sorted(x if edge in ("north", "south") else y for _, x, y, _, _ in pins)
        pitch = min(b - a for a, b in zip(along, along[1:]))
        print(f"pins {edge}: {len(pins)}, layers {sorted({p[3] for p in pins})}, shapes {sorted({p[4] for p in pins})}, "
              f"centres {along[0]:.2f} to {along[-1]:.2f}, closest pitch {pitch:.2f}")
        print(f"  signals {dict(sorted(Counter(bus_name(p[0]) for p in pins).items()))}")


def report_supplies(layout):
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = defaultdict(list)
        for layer, left, bottom, right, top in pin_shapes(layout, name):
            groups[layer, left, right, round(top - bottom, 3)].append((bottom + top) / 2)
        for (layer, left, right, width), centres in sorted(groups.items()):
            centres.sort()
            steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            print(f"straps {name} {layer}: {len(centres)} of {width} um, centres {centres[0]:.2f} to {centres[-1]:.2f}, "
                  f"steps {steps}, x {left:.2f} to {right:.2f}")


def report_layers(layout):
    total = Counter()
    for net in layout.nets.values():
        total.update(net["lengths"])
    print("wire by layer (mm): " + ", ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(total.items())))
    print(f"nets with wire on met5: {sum(1 for net in layout.nets.values() if net['lengths'].get('met5'))}")
    diodes = [name for name, component in layout.components.items() if component[0].endswith("diode_2")]
    spare = [name for name in diodes if name.startswith("spare_")]
    print(f"diodes: {len(diodes)}, {len(spare)} of them spare cells")
    carrying = []
    for name, pin in layout.pins.items():
        if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL":
            if any(instance != "PIN" and layout.master(instance).endswith("diode_2")
                   for instance, _ in layout.loads.get(pin["net"], [])):
                carrying.append(name)
    print(f"input pins whose nets carry a diode: {', '.join(sorted(carrying)) or 'none'}")


def forward(layout, port):
    """nets from an input port through buffers and inverters, the cells passed and the pins reached"""
    nets, passed, reached = [], [], []
    waiting = [layout.pins[port]["net"]]
    while waiting:
        net = waiting.pop()
        nets.append(net)
        for instance, pin in layout.cell_loads(net):
            if instance != "PIN" and passes(layout.master(instance)):
                passed.append(instance)
                waiting.append(layout.output(instance))
            else:
                reached.append((instance, pin))
    return nets, passed, reached


def backward(layout, port):
    nets, passed = [], []
    net = layout.pins[port]["net"]
    while True:
        nets.append(net)
        instance, pin = layout.driver[net]
        if instance == "PIN" or not passes(layout.master(instance)):
            return nets, passed, (instance, pin)
        passed.append(instance)
        net = layout.input_net(instance)


def report_bus(layout):
    heights = {}
    for name, pin in layout.pins.items():
        if name.startswith("bp_"):
            _, _, bottom, _, top = pin_shapes(layout, name)[0]
            heights[name] = (bottom + top) / 2
    for entry, leave, direction in (("bp_w_in", "bp_e_out", "eastward"), ("bp_e_in", "bp_w_out", "westward")):
        same = sum(1 for bit in range(72) if abs(heights[f"{entry}[{bit}]"] - heights[f"{leave}[{bit}]"]) < 0.5)
        print(f"bus {direction}: {same} of 72 bits leave at the height where they entered")
    registers = [name for name, component in layout.components.items()
                 if name.startswith("u_bp_pipe.") and is_register(component[0])]
    xs = [layout.components[name][1] for name in registers]
    ys = [layout.components[name][2] for name in registers]
    print(f"bus registers: {len(registers)}, x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f}")
    wiring = set()
    for group in ("bp_w_in", "bp_e_out", "bp_e_in", "bp_w_out"):
        lengths, ends = [], Counter()
        for bit in range(72):
            port = f"{group}[{bit}]"
            if layout.pins[port]["direction"] == "INPUT":
                nets, _, reached = forward(layout, port)
                ends.update(short(layout.master(instance)) for instance, _ in reached)
            else:
                nets, _, (instance, _) = backward(layout, port)
                ends[short(layout.master(instance))] += 1
            lengths.append(sum(layout.length(net) for net in nets))
            wiring.update(nets)
        print(f"bus {group}: pin to register {min(lengths) / 1000:.2f} to {max(lengths) / 1000:.2f} mm, registers {dict(ends)}")
    by_layer, tracks = Counter(), defaultdict(set)
    for net in wiring:
        by_layer.update(layout.nets[net]["lengths"])
        for layer, start, end in layout.nets[net]["segments"]:
            if start[1] == end[1] and abs(end[0] - start[0]) > 100 * UNIT:
                tracks[layer].add(start[1] / UNIT)
    print("bus wiring (mm): " + ", ".join(f"{layer} {length / 1000:.1f}" for layer, length in by_layer.most_common()))
    for layer, found in sorted(tracks.items()):
        print(f"bus tracks with runs over 100 um on {layer}: {len(found)}, y {min(found):.2f} to {max(found):.2f}")


def level_of(name, prefix):
    found = re.match(prefix + r"_(trunk|tap\d*|leaf|clone|macro|spare|root)_", name)
    if found:
        return re.sub(r"\d+$", "", found.group(1))
    if re.match(prefix + r"_\d+_\d+_pad", name):
        return "delay"
    found = re.match(prefix + r"_(\d+)_\d+$", name)
    return f"level {found.group(1)}" if found else None


def walk(layout, net):
    """every cell below a net but registers and macros; a clock gate is walked through from its clock pin"""
    found, waiting = [], [net]
    seen = set()
    while waiting:
        for instance, pin in layout.cell_loads(waiting.pop()):
            if instance == "PIN" or instance in seen:
                continue
            master = layout.master(instance)
            gate = short(master).startswith(GATE)
            if is_macro(master) or (is_register(master) and not gate) or (gate and pin != "CLK"):
                continue
            seen.add(instance)
            found.append(instance)
            if layout.output(instance):
                waiting.append(layout.output(instance))
    return found


def report_tree(layout, root, prefix):
    net = layout.output(root)
    levels = defaultdict(list)
    for instance in walk(layout, net):
        level = level_of(instance, prefix)
        if level is None:
            level = "gate of the design" if short(layout.master(instance)).startswith(GATE) else "other"
        levels[level].append(instance)
    print(f"tree {prefix} below {root}, its output wire {layout.length(net):.0f} um")
    tree_wire, upper_wire = Counter(), Counter()
    for level, instances in sorted(levels.items()):
        masters = Counter(short(layout.master(instance)) for instance in instances)
        fanouts, lengths, kinds, wire = [], [], Counter(), Counter()
        for instance in instances:
            out = layout.output(instance)
            loads = layout.cell_loads(out)
            fanouts.append(len(loads))
            lengths.append(layout.length(out))
            wire.update(layout.nets[out]["lengths"])
            for load, pin in loads:
                if load == "PIN":
                    kinds["port"] += 1
                    continue
                master = layout.master(load)
                kinds[level_of(load, prefix) or ("gate" if short(master).startswith(GATE) else "macro" if is_macro(master)
                                                  else "register" if is_register(master) else short(master))] += 1
        if level not in ("clone", "gate of the design"):
            tree_wire.update(wire)
        if level in ("trunk", "tap", "level 2", "root"):
            upper_wire.update(wire)
        print(f"  {level}: {len(instances)}, {dict(masters.most_common())}")
        print(f"    fan-out {min(fanouts)} to {max(fanouts)}, loads {dict(kinds)}, wire {min(lengths):.0f} to {max(lengths):.0f} um,"
              f" {sum(wire.values()) / 1000:.1f} mm: " + ", ".join(f"{layer} {length / 1000:.2f}" for layer, length in sorted(wire.items())))
        if level in ("level 1", "level 2"):
            chains = Counter()
            for instance in instances:
                count, net = 0, layout.input_net(instance)
                while layout.driver[net][0] != "PIN" and level_of(layout.driver[net][0], prefix) == "delay":
                    count += 1
                    net = layout.input_net(layout.driver[net][0])
                chains[count] += 1
            print(f"    behind a delay chain of n cells: {dict(sorted(chains.items()))}")
    print(f"  wire but the clock gates' outputs: {sum(tree_wire.values()) / 1000:.1f} mm, "
          + ", ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(tree_wire.items())))
    print(f"  wire of the levels above the buffers over the leaves: {sum(upper_wire.values()) / 1000:.1f} mm, "
          + ", ".join(f"{layer} {length / 1000:.2f}" for layer, length in sorted(upper_wire.items())))
    rules = Counter(layout.nets[layout.output(instance)]["rule"] for level in ("trunk", "tap", "level 2", "root", "delay")
                    for instance in levels.get(level, []))
    print(f"  rules of those wires and the delay cells': {dict(rules)}")


def report_trees(layout):
    report_tree(layout, "u_clk_rst.u_core_clock_mux.u_root", "core_tree")
    report_tree(layout, "u_clk_rst.u_host_test_mux.u_cell", "host_tree")


PORT_GROUPS = [
    ("hwy_rx_valid", "hwy_rx_chan", "hwy_rx_data"), ("hwy_tx_req", "hwy_tx_req_chan"),
    ("hwy_tx_valid", "hwy_tx_chan", "hwy_tx_data"), ("s_axis_tdata",), ("s_axis_tlast",), ("s_axis_tvalid",),
    ("m_axis_tready",), ("s_axis_tkeep",), ("s_axis_tready",),
    ("m_axis_tdata", "m_axis_tid", "m_axis_tkeep", "m_axis_tlast", "m_axis_tuser", "m_axis_tvalid"),
    ("bp_w_in", "bp_e_in"), ("bp_e_out", "bp_w_out"), ("rate_sel",), ("rst_core_n",), ("rst_host_n",), ("rst_bp_n",),
    ("scan_in",), ("scan_en",), ("test_mode",), ("scan_out",), ("clk_e1", "clk_t1", "clk_host", "clk_bp", "scan_clk")]


def reached_kind(layout, instance, pin):
    if instance == "PIN":
        return f"port {pin}"
    master = layout.master(instance)
    if is_macro(master):
        return "SRAM " + re.sub(r"\[\d+\]$", "", pin)
    return short(master) + "/" + pin


def report_ports(layout):
    for group in PORT_GROUPS:
        ports = sorted(name for name in layout.pins if bus_name(name) in group)
        at_pin, reached, delayed, open_ports = Counter(), Counter(), 0, 0
        for port in ports:
            net = layout.pins[port]["net"]
            if layout.pins[port]["direction"] == "INPUT":
                first = [instance for instance, _ in layout.cell_loads(net) if instance != "PIN"]
                open_ports += not first
                at_pin.update(short(layout.master(instance)) for instance in first)
                _, passed, ends = forward(layout, port)
                reached.update(reached_kind(layout, *end) for end in ends)
            else:
                at_pin[short(layout.master(layout.driver[net][0]))] += 1
                _, passed, end = backward(layout, port)
                reached[reached_kind(layout, *end)] += 1
            delayed += any(DELAY.match(short(layout.master(instance))) for instance in passed)
        print(f"ports {', '.join(group)}: {len(ports)}, unconnected {open_ports}, with a delay cell {delayed}")
        print(f"  at the pin {dict(at_pin.most_common())}")
        print(f"  reached {dict(reached.most_common(10))}")


def report_sram_inputs(layout):
    drivers, count = Counter(), 0
    for name, component in layout.components.items():
        if not is_macro(component[0]):
            continue
        for pin, net in layout.pin_nets[name].items():
            if layout.direction(name, pin) == "INPUT" and not pin.startswith("clk"):
                count += 1
                instance = layout.driver.get(net, ("none",))[0]
                drivers["port" if instance == "PIN" else short(layout.master(instance)) if instance != "none" else "none"] += 1
    print(f"SRAM inputs but the clocks: {count}, driven by {dict(drivers)}")


def report_spares(layout):
    kinds = Counter()
    for component in layout.components.values():
        name = short(component[0])
        kinds["fill and decap" if re.match(r"(fill|decap)_", name) else "taps" if "tap" in name
              else "macros" if is_macro(component[0]) else "cells"] += 1
    print(f"components: {dict(kinds)}")
    registers = [name for name, component in layout.components.items() if is_register(component[0])]
    spares = [name for name in layout.components if name.startswith("spare_")]
    leaves = [name for name in layout.components if re.match(r"(core|host)_tree_spare_", name)]
    islands = {re.match(r"spare_(\d+)_", name).group(1) for name in spares}
    spare_registers = [name for name in spares if name in registers]
    print(f"registers (flip-flops and latches): {len(registers)}, {len(spare_registers)} of them spare")
    print(f"spare cells: {len(spares)} in {len(islands)} islands, {sum(layout.area(n) for n in spares):.1f} um2, "
          f"{dict(Counter(short(layout.master(n)) for n in spares))}")
    leaf_kinds = Counter(re.sub(r"_\d+$", "", name) + " " + short(layout.master(name)) for name in leaves)
    print(f"spare leaf buffers: {len(leaves)}, {sum(layout.area(n) for n in leaves):.1f} um2, {dict(leaf_kinds)}")
    islands_with_registers = defaultdict(set)
    for name in spare_registers:
        clock = layout.pin_nets[name].get("CLK")
        driver = layout.driver.get(clock, ("none",))[0]
        islands_with_registers[re.sub(r"_\d+$", "", re.sub(r"\d+$", "", driver))].add(re.match(r"spare_(\d+)_", name).group(1))
    print(f"islands with spare registers by clock driver: {dict((k, len(v)) for k, v in islands_with_registers.items())}")


REPORTS = {"pins": report_pins, "supplies": report_supplies, "layers": report_layers, "bus": report_bus,
           "trees": report_trees, "ports": report_ports, "sram-inputs": report_sram_inputs, "spares": report_spares}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--only", default=",".join(REPORTS))
    arguments = parser.parse_args()
    directions, sizes = read_lefs(arguments.lefs)
    layout = Layout(arguments.def_file, directions, sizes)
    for name in arguments.only.split(","):
        REPORTS[name](layout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
