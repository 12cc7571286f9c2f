#!/usr/bin/env python3
"""Plan of a clock tree from its sinks' places: core_clk below the clock mux, and clk_host below its
test mux (the plan, Clocks and modes, Core clock tree).

Registers are split into leaf groups, each under a leaf buffer at its centre. A clock gate drives at
most one such group of its registers, and a copy of the gate takes each further group. Leaf buffers,
clock gates and one buffer beside each SRAM clock pin form the leaf level. Each level above is made by
halving the level below across its longer side until every group's estimated load and count are within
the limits, with a buffer at the centre of each group, until the top level is small enough for a root
buffer each beside the clock mux, and fan-out buffers above those when they are many. All sinks pass
the same number of levels. Writes a Tcl file of edits for flow/core_tree.tcl and a report with the
estimated loads and arrivals.
"""
import argparse
import math
import re
import sys

# pin and wire capacitance in pF at ss, for the load estimate
REGISTER_CAP = 0.0018
GATE_CAP = 0.0036
MACRO_CAP = 0.01
WIRE_CAP = 0.00025  # pF per um on clock nets, from the placement estimate of run ct1
WIRE_RES = 0.00016  # kohm per um, met3 and met4


class Arc:
    """Rising output delay and slew of a cell's clock arc, from the slow corner's Liberty tables."""

    def __init__(self, text, cell, output, related):
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            sys.exit(f"clock tree plan: {cell} is not in the Liberty file")
        end = text.find("\n    cell (", start + 10)
        body = text[start:end if end > 0 else len(text)]
        pin = body.find(f'pin ("{output}")')
        if pin < 0:
            sys.exit(f"clock tree plan: {cell} has no pin {output}")
        body = body[pin:]
        starts = [match.start() for match in re.finditer(r"timing \(\)", body)] + [len(body)]
        blocks = [body[first:second] for first, second in zip(starts, starts[1:])]
        block = next((block for block in blocks if f'related_pin : "{related}"' in block and "cell_rise" in block), "")
        self.cap = float(re.search(r'\n\s*capacitance : ([\d.]+)', text[start:end]).group(1))
        self.delay = self.table(block, "cell_rise", cell)
        self.slew = self.table(block, "rise_transition", cell)

    @staticmethod
    def table(block, name, cell):
        match = re.search(name + r' \("[^"]*"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\((.*?)\);', block, re.S)
        if not match:
            sys.exit(f"clock tree plan: no {name} table for {cell}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        return slews, loads, rows

    @staticmethod
    def look(table, slew, load):
        slews, loads, rows = table

        def bracket(axis, value):
            index = max(0, min(len(axis) - 2, sum(1 for point in axis[1:-1] if point < value)))
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        i, u = bracket(slews, slew)
        j, v = bracket(loads, load)
        return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
                + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])

    def __call__(self, slew, load):
        return self.look(self.delay, slew, load), self.look(self.slew, slew, load)


class Node:
    def __init__(self, name, x, y, cap, kind):
        self.name, self.x, self.y, self.cap, self.kind = name, x, y, cap, kind
        self.children = []
        self.master = None


def halves(items):
    """Items split at the median across the longer side of their spread."""
    xs = [item.x for item in items]
    ys = [item.y for item in items]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    ordered = sorted(items, key=lambda item: (getattr(item, axis), item.name))
    cut = len(ordered) // 2
    return ordered[:cut], ordered[cut:]


def centre(items):
    return (sum(item.x for item in items) / len(items), sum(item.y for item in items) / len(items))


def wire_length(x, y, loads):
    xs = [x] + [load.x for load in loads]
    ys = [y] + [load.y for load in loads]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    return max(width + height, 0.7 * math.sqrt(len(xs) * width * height))


def load_of(items):
    x, y = centre(items)
    return wire_length(x, y, items) * WIRE_CAP + sum(item.cap for item in items)


def groups_within(items, max_load, max_count):
    """Items halved until each group's estimated load and count are within the limits."""
    if len(items) == 1 or (load_of(items) <= max_load and len(items) <= max_count):
        return [items]
    first, second = halves(items)
    return groups_within(first, max_load, max_count) + groups_within(second, max_load, max_count)


def out_of_macros(x, y, macros, core, margin=6.0):
    """A point moved to the nearest side of any macro that holds it, and into the core."""
    for x0, y0, x1, y1 in macros:
        if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
            moves = [(x - (x0 - margin), (x0 - margin, y)), ((x1 + margin) - x, (x1 + margin, y)),
                     (y - (y0 - margin), (x, y0 - margin)), ((y1 + margin) - y, (x, y1 + margin))]
            x, y = min(moves)[1]
    x = min(max(x, core[0] + margin), core[2] - margin)
    y = min(max(y, core[1] + margin), core[3] - margin)
    return x, y


def star_roots(arguments, level, levels, mux, arcs, strongest, load):
    """A root buffer beside the mux for each top buffer, under fan-out buffers."""
    mux_x, mux_y = mux
    roots = []
    for index, top in enumerate(level):
        node = Node(f"{arguments.prefix}root_{index}", mux_x + 3.0 * index, mux_y, arcs[strongest].cap, "buffer")
        node.children, node.master = [top], strongest
        roots.append(node)
    levels.append(("root", roots))

    # the root buffers drive single wires of 0.4 to 2.7 mm; one with a short wire is made as slow as the
    # longest, counting its slew into the buffer below, so that the branches near the mux are not early
    def root_time(root, master):
        top = root.children[0]
        delay, slew = arcs[master](arguments.root_slew, load(root))
        distance = abs(root.x - top.x) + abs(root.y - top.y)
        below, _ = arcs[top.master](slew, load(top)) if top.kind == "buffer" else (0.0, 0.0)
        return delay + WIRE_RES * distance * (WIRE_CAP * distance / 2 + top.cap) + below
    slowest = max(root_time(root, strongest) for root in roots)
    for root in roots:
        fitting = [master for master in arguments.root_cells if root_time(root, master) <= slowest]
        root.master = fitting[0] if fitting else strongest
        root.cap = arcs[root.master].cap
    # with many root buffers, the clock mux drives a few fan-out buffers beside it, each over a share of them
    tops = roots
    if len(roots) > arguments.fan_size:
        ordered = sorted(roots, key=lambda root: (root.children[0].x, root.name))
        count = math.ceil(len(roots) / arguments.fan_size)
        tops = []
        for index in range(count):
            share = ordered[index * len(ordered) // count:(index + 1) * len(ordered) // count]
            node = Node(f"{arguments.prefix}fan_{index}", mux_x + 3.0 * index, mux_y - 5.44, arcs[strongest].cap, "buffer")
            node.children, node.master = share, strongest
            tops.append(node)
        levels.append(("fan", tops))

    return tops


def split(items, parts):
    """Items halved at the median until there are the given number of groups of equal count."""
    if parts == 1 or len(items) == 1:
        return [items]
    first, second = halves(items)
    return split(first, parts // 2) + split(second, parts // 2)


def trunk_and_taps(arguments, level, levels, mux, buffer_cap, master, legal):
    """A trunk from the mux towards the centre of the buffers above the leaves, then tap levels.

    Each tap level splits its group into groups of equal count. A buffer over a group stands at the tap
    point of the group above and drives a single wire to the tap point of its own group, where the
    buffers of the level below stand. The last level's buffers, the top buffers, drive the buffers above
    the leaves."""
    prefix = arguments.prefix
    counter = {}

    def node(kind, x, y, children):
        index = counter.get(kind, 0)
        counter[kind] = index + 1
        item = Node(f"{prefix}{kind}_{index}", *legal(x, y), buffer_cap, "buffer")
        item.children, item.master = children, master
        return item

    by_depth = [[] for _ in arguments.tap_splits]

    # the tap points below one tap lie at the same wire length from it: each group's centre is moved
    # along its direction to the median length, so that the wires of the level match, but never out of
    # the group's own outline
    def top_groups(items, x, y):
        groups = split(items, arguments.tap_splits[-1])
        if arguments.top_load:
            # a top buffer drives its wire from the tap point and its buffers below
            def within(group):
                return (len(group) == 1 or wire_length(x, y, group) * WIRE_CAP + sum(item.cap for item in group)
                        <= arguments.top_load)
            while not all(within(group) for group in groups):
                groups = [part for group in groups for part in ([group] if within(group) else halves(group))]
        return groups

    def taps(items, depth, x, y):
        if depth + 1 == len(arguments.tap_splits):
            tops = [node("2", x, y, group) for group in top_groups(items, x, y)]
            by_depth[depth].extend(tops)
            return tops
        groups = split(items, arguments.tap_splits[depth])
        points = [centre(group) for group in groups]
        lengths = [abs(gx - x) + abs(gy - y) for gx, gy in points]
        median = sorted(lengths)[len(lengths) // 2]

        def tap_point(group):
            gx, gy = centre(group)
            length = abs(gx - x) + abs(gy - y)
            scale = median / length if length > 0 else 1.0
            tap_x = min(max(x + (gx - x) * scale, min(item.x for item in group)), max(item.x for item in group))
            tap_y = min(max(y + (gy - y) * scale, min(item.y for item in group)), max(item.y for item in group))
            return legal(tap_x, tap_y)

        # a tap buffer over the top level drives its wire and every top buffer at its tap point: where a
        # region's groups are spread, its top buffers are many (27 on one tap at 74,494 cells, 0.63 ns of
        # slew at their inputs at ss), so a group over the tap load is halved into two taps
        if depth + 2 == len(arguments.tap_splits) and arguments.tap_load:
            def tap_within(group):
                tap_x, tap_y = tap_point(group)
                load = ((abs(tap_x - x) + abs(tap_y - y)) * WIRE_CAP
                        + len(top_groups(group, tap_x, tap_y)) * buffer_cap)
                return len(group) == 1 or load <= arguments.tap_load
            while not all(tap_within(group) for group in groups):
                groups = [part for group in groups for part in ([group] if tap_within(group) else halves(group))]
        nodes = []
        for group in groups:
            item = node(f"tap{depth + 1}", x, y, taps(group, depth + 1, *tap_point(group)))
            by_depth[depth].append(item)
            nodes.append(item)
        return nodes

    # the first tap point: the centre of the buffers above the leaves, or the point on the trunk's path,
    # vertical first, at the trunk's reach from the mux
    mux_x, mux_y = mux
    centre_x, centre_y = centre(level)
    full = abs(mux_y - centre_y) + abs(mux_x - centre_x)
    if arguments.trunk_reach and full > arguments.trunk_reach:
        down = min(arguments.trunk_reach, abs(mux_y - centre_y))
        across = arguments.trunk_reach - down
        centre_x = mux_x + math.copysign(across, centre_x - mux_x)
        centre_y = mux_y - math.copysign(down, mux_y - centre_y)
    centre_x, centre_y = legal(centre_x, centre_y)
    first = taps(level, 0, centre_x, centre_y)
    for depth, nodes in reversed(list(enumerate(by_depth))):
        levels.append(("top" if depth + 1 == len(arguments.tap_splits) else f"tap {depth + 1}", nodes))

    # the trunk, vertical first, then across, in segments of equal length
    length = abs(mux_y - centre_y) + abs(mux_x - centre_x)
    count = max(1, math.ceil(length / arguments.trunk_segment))
    children = first
    trunk = []
    for index in reversed(range(count)):
        along = length * index / count
        down = min(along, abs(mux_y - centre_y))
        x = mux_x + math.copysign(along - down, centre_x - mux_x)
        y = mux_y - math.copysign(down, mux_y - centre_y)
        item = Node(f"{prefix}trunk_{index}", *legal(x, y), buffer_cap, "buffer")
        item.children, item.master = children, master
        children = [item]
        trunk.insert(0, item)
    levels.append(("trunk", trunk))
    return trunk[:1]


def main():
    global WIRE_CAP, WIRE_RES
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--root-net", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the tree's cells and nets")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="the slow corner's Liberty, for delays and pin capacitance")
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--leaf-size", type=int, required=True, help="registers under a leaf buffer or a clock gate")
    parser.add_argument("--leaf-load", type=float, required=True, help="estimated load of a leaf buffer, pF")
    parser.add_argument("--gate-load", type=float, required=True, help="estimated load of a clock gate, pF")
    parser.add_argument("--level-load", type=float, required=True, help="estimated load of a buffer above the leaves, pF")
    parser.add_argument("--level-size", type=int, required=True, help="children of a buffer above the leaves")
    parser.add_argument("--top-count", type=int, required=True,
                        help="buffers of the top level, each fed by a root buffer of its own beside the clock mux")
    parser.add_argument("--fan-size", type=int, required=True,
                        help="root buffers that the clock mux drives at most without fan-out buffers")
    parser.add_argument("--buffer", required=True, help="the buffer of the levels above the leaves")
    parser.add_argument("--root-cells", nargs="+", required=True,
                        help="buffers that a root buffer may be, weakest first; a root with a short wire takes a weaker one")
    parser.add_argument("--leaf-cell", required=True)
    parser.add_argument("--macro-cell", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--root-slew", type=float, required=True, help="slew at the root buffers' inputs, ns")
    parser.add_argument("--trunk-segment", type=float, default=0.0,
                        help="longest trunk wire between two trunk buffers, um; without it the root buffers stand beside the mux")
    parser.add_argument("--trunk-reach", type=float, default=0.0,
                        help="wire length from the mux at most, along the trunk's path, to the first tap point, um")
    parser.add_argument("--tap-splits", type=int, nargs="+", default=[8, 8],
                        help="groups that each tap level splits its group into, from the first tap point down")
    parser.add_argument("--top-load", type=float, default=0.0,
                        help="estimated load of a top buffer at most, pF; a group over it is halved again")
    parser.add_argument("--tap-load", type=float, default=0.0,
                        help="estimated load of a tap buffer over the top level at most, pF; a group over it is halved")
    parser.add_argument("--wire-cap", type=float, default=0.00025, help="clock wire capacitance, pF per um")
    parser.add_argument("--wire-res", type=float, default=0.00016, help="clock wire resistance, kohm per um")
    arguments = parser.parse_args()
    WIRE_CAP, WIRE_RES = arguments.wire_cap, arguments.wire_res

    text = open(arguments.liberty).read()
    arcs = {master: Arc(text, master, "X", "A")
            for master in [arguments.buffer, arguments.leaf_cell, arguments.macro_cell] + arguments.root_cells}
    arcs[arguments.gate_cell] = Arc(text, arguments.gate_cell, "GCLK", "CLK")
    strongest = arguments.buffer

    registers, gates, macro_pins, gated, macros = [], {}, [], {}, set()
    mux = None
    with open(arguments.sinks) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"clock tree plan: {arguments.sinks}:{number}: unread line")
            kind, inst, pin, master = fields[:4]
            x, y = float(fields[4]), float(fields[5])
            if kind == "mux":
                mux = (x, y)
            elif kind == "register":
                registers.append(Node(f"{inst}/{pin}", x, y, REGISTER_CAP, "sink"))
            elif kind == "gate":
                gates[inst] = (x, y, master)
            elif kind == "gated":
                gated.setdefault(master, []).append(Node(f"{inst}/{pin}", x, y, REGISTER_CAP, "sink"))
            elif kind == "macro":
                if len(fields) != 10:
                    sys.exit(f"clock tree plan: {arguments.sinks}:{number}: macro line without its outline")
                macros.add(tuple(float(value) for value in fields[6:10]))
                macro_pins.append(Node(f"{inst}/{pin}", x, y, MACRO_CAP, "sink"))
            else:
                sys.exit(f"clock tree plan: {arguments.sinks}:{number}: unknown kind {kind}")
    if mux is None or not registers:
        sys.exit("clock tree plan: no clock mux or no registers in the sinks")
    macros = sorted(macros)
    core = arguments.core

    def load(node):
        return (wire_length(node.x, node.y, node.children) * WIRE_CAP
                + sum(child.cap for child in node.children))

    def buffer(name, children, master):
        x, y = out_of_macros(*centre(children), macros, core)
        node = Node(name, x, y, arcs[master].cap, "buffer")
        node.children, node.master = children, master
        return node

    edits = []

    # leaf level: a buffer over each group of ungated registers, each clock gate over at most a group of
    # its registers (a gate of more is cloned), and a buffer at each SRAM clock pin
    leaves = [buffer(f"{arguments.prefix}leaf_{index}", group, arguments.leaf_cell)
              for index, group in enumerate(groups_within(registers, arguments.leaf_load, arguments.leaf_size))]
    for index, pin in enumerate(macro_pins):
        node = Node(f"{arguments.prefix}macro_{index}", *out_of_macros(pin.x, pin.y, macros, core),
                    arcs[arguments.macro_cell].cap, "buffer")
        node.children, node.master = [pin], arguments.macro_cell
        leaves.append(node)
    gate_nodes, clones = [], 0
    for name, (x, y, master) in sorted(gates.items()):
        pins = gated.get(name, [])
        if not pins:
            sys.exit(f"clock tree plan: clock gate {name} drives no register")
        for part, group in enumerate(groups_within(pins, arguments.gate_load, arguments.leaf_size)):
            if part == 0:
                node = Node(name, 0, 0, arcs[arguments.gate_cell].cap, "gate")
                if master != arguments.gate_cell:
                    edits.append(f"tree_resize {{{name}}} {arguments.gate_cell}")
            else:
                node = Node(f"{arguments.prefix}clone_{clones}", 0, 0, arcs[arguments.gate_cell].cap, "clone")
                node.original = name
                clones += 1
            node.x, node.y = out_of_macros(*centre(group), macros, core)
            node.children, node.master = group, arguments.gate_cell
            gate_nodes.append(node)
    level = leaves + gate_nodes
    levels = [("leaf", level)]

    # upper levels, until the top level is small enough to take a root buffer each; a trunk tree takes
    # only the level above the leaves from here
    depth = 1
    while True:
        parents = [buffer(f"{arguments.prefix}{depth}_{index}", group, strongest)
                   for index, group in enumerate(groups_within(level, arguments.level_load, arguments.level_size))]
        levels.append((f"level {depth}", parents))
        level, depth = parents, depth + 1
        if arguments.trunk_segment or len(level) <= arguments.top_count:
            break
        if depth > 12:
            sys.exit("clock tree plan: the levels do not converge to the top count")
    mux_x, mux_y = out_of_macros(mux[0], mux[1] - 3.0, macros, core)
    if arguments.trunk_segment:
        tops = trunk_and_taps(arguments, level, levels, (mux_x, mux_y), arcs[strongest].cap, strongest,
                              lambda x, y: out_of_macros(x, y, macros, core))
    else:
        tops = star_roots(arguments, level, levels, (mux_x, mux_y), arcs, strongest, load)
    # estimated arrivals at the slow corner, from the root buffers' inputs
    def wire_delay(node, child):
        distance = abs(node.x - child.x) + abs(node.y - child.y)
        return WIRE_RES * distance * (WIRE_CAP * distance / 2 + child.cap)

    arrivals = {}

    def assign(node, arrival, slew):
        if node.kind != "buffer" or node in leaves:
            arrivals[node.name] = (arrival, slew)
            return
        delay, out_slew = arcs[node.master](slew, load(node))
        for child in node.children:
            assign(child, arrival + delay + wire_delay(node, child), out_slew)
    for top in tops:
        assign(top, 0.0, arguments.root_slew)
    latest = max(arrival for arrival, _ in arrivals.values())

    # leaf arrivals at the sinks
    sink_times, gate_times = [], []
    for node in leaves + gate_nodes:
        arrival, slew = arrivals[node.name]
        delay, _ = arcs[node.master](slew, load(node))
        for child in node.children:
            sink_times.append(arrival + delay + wire_delay(node, child))
        if node.kind != "buffer":
            gate_times.append(arrival)

    # edits, from the roots down, so that each buffer's input net exists
    def net_of(node):
        return f"{node.name}_clk"

    buffers = []

    def walk(node, input_net):
        if node.kind == "gate":
            buffers.append(f"tree_sink {{{node.name}}} CLK {input_net}")
            return
        if node.kind == "clone":
            buffers.append(f"tree_clone {{{node.original}}} {node.name} {node.x - 2.0:.3f} {node.y - 1.36:.3f} {input_net}")
            for child in node.children:
                inst, pin = child.name.rsplit("/", 1)
                buffers.append(f"tree_sink {{{inst}}} {pin} {node.name}_gclk")
            return
        buffers.append(f"tree_buffer {node.name} {node.master} {node.x - 1.0:.3f} {node.y - 1.36:.3f} "
                       f"{{{input_net}}} {net_of(node)}")
        for child in node.children:
            if child.kind in ("buffer", "gate", "clone"):
                walk(child, net_of(node))
            else:
                inst, pin = child.name.rsplit("/", 1)
                buffers.append(f"tree_sink {{{inst}}} {pin} {net_of(node)}")
    for node in gate_nodes:
        if node.kind == "gate":
            edits.append(f"tree_move {{{node.name}}} {node.x - 2.0:.3f} {node.y - 1.36:.3f}")
    for top in tops:
        walk(top, arguments.root_net)

    with open(arguments.plan, "w") as file:
        file.write(f"# generated by scripts/clock_tree_plan.py from the sinks of net {arguments.root_net}\n")
        file.write("\n".join(edits + buffers) + "\n")

    report = [f"{arguments.prefix.rstrip('_')} plan: {len(registers)} registers, {len(gates)} clock gates and {clones} clones, "
              f"{len(macro_pins)} SRAM clock pins, {len(levels)} buffer levels"]
    report.append(f"estimated at the slow corner from the root buffers' inputs: leaf level reached at {latest:.3f} ns; "
                  f"sinks {min(sink_times):.3f} to {max(sink_times):.3f} ns, clock gates' clock pins "
                  f"{min(gate_times):.3f} to {max(gate_times):.3f} ns")
    report.append(f"{'level':10} {'cells':>7} {'fanout min/avg/max':>20} {'wire um min/avg/max':>22} "
                  f"{'load pF min/avg/max':>22}  masters")
    for name, nodes in reversed(levels):
        fanouts = [len(node.children) for node in nodes]
        wires = [wire_length(node.x, node.y, node.children) for node in nodes]
        loads = [load(node) for node in nodes]
        report.append(f"{name:10} {len(nodes):7} {min(fanouts):6} {sum(fanouts) / len(fanouts):6.1f} {max(fanouts):6} "
                      f"{min(wires):7.0f} {sum(wires) / len(wires):7.0f} {max(wires):7.0f} "
                      f"{min(loads):7.3f} {sum(loads) / len(loads):7.3f} {max(loads):7.3f}  "
                      + " ".join(f"{master.rsplit('_', 1)[-1]}x{sum(node.master == master for node in nodes)}"
                                 for master in sorted({node.master for node in nodes})))
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
