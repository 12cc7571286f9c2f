#!/usr/bin/env python3
"""Balance of a planned clock tree at the slow corner (the plan, Clocks and modes, Core clock tree).

Reads a table from flow/core_tree.tcl (tree_balance_table): for each buffer of the lowest level above
the leaves, the arrival and slew at the input of its chain, and for each leaf driver below it (clock
gate, leaf buffer or SRAM clock buffer) the arrival at its clock input and at one of its sinks. The
sinks of the skew are the register and SRAM clock pins and the clock gates' clock pins, so every
buffer's chain must bring

  - each gate's clock pin to at least LATEST - SKEW, and its registers to at most LATEST;
  - each leaf buffer's registers and each SRAM pin into [LATEST - SKEW, LATEST].

Each buffer takes the chain of delay cells and the size that leave its leaves the widest margin inside
that window. A choice is judged with the slow corner's Liberty tables: the delay cells, the buffer on
its load, and the leaves on the buffer's output slew. What the tables missed for the chain in place,
as measured, is carried into every choice. LATEST is the earliest latest sink that the choices can
give. Writes tree_pad edits and a report.
"""
import argparse
import collections
import itertools
import sys

from clock_tree_plan import Arc

WIRE_LOAD = 0.002  # pF between a delay cell and the next cell, placed side by side
LOAD_SLOPE = 1.2  # ns per pF: a top buffer's delay against its load at ss, fitted on run tr3 (the table gives 1.08)
HEADER = ["parent", "master", "pads", "arrival", "slew", "leaf", "leaf_master", "kind", "leaf_arrival", "sink_arrival"]


def read_table(path):
    parents = collections.OrderedDict()
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != HEADER:
            sys.exit(f"clock tree balance: {path}: unknown header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or fields[7] not in ("gate", "buffer"):
                sys.exit(f"clock tree balance: {path}:{number}: unread line")
            parent, master, pads, arrival, slew, leaf, leaf_master, kind, leaf_arrival, sink_arrival = fields
            try:
                entry = parents.setdefault(parent, {"master": master, "pads": tuple(pads.split(",")) if pads else (),
                                                    "arrival": float(arrival), "slew": float(slew), "leaves": {}})
                entry["leaves"][leaf] = (leaf_master, kind, float(leaf_arrival), float(sink_arrival))
            except ValueError:
                sys.exit(f"clock tree balance: {path}:{number}: unread number")
    if not parents:
        sys.exit(f"clock tree balance: {path}: no buffers")
    return parents


def inverse_load(arc, slew, delay):
    """The load at which an arc has a delay, for the slew at its input."""
    low, high = 0.0005, 1.0
    for _ in range(40):
        middle = (low + high) / 2
        if arc(slew, middle)[0] < delay:
            low = middle
        else:
            high = middle
    return low


def foretell(parent, before, arcs, gate_arc, leaf_arc, configurations):
    """For each choice, the leaves' clock input and sink arrivals that the tables foretell."""
    base = arcs[before["master"]]
    leaves_before = before["leaves"]
    delay = sum(arrival for _, _, arrival, _ in leaves_before.values()) / len(leaves_before) - before["arrival"]
    load = inverse_load(base, before["slew"], delay)
    base_delay, base_out = base(before["slew"], load)
    leaf_loads = {}
    for leaf, (master, kind, arrival, sink) in leaves_before.items():
        arc = gate_arc if kind == "gate" else leaf_arc(master)
        leaf_loads[leaf] = (arc, inverse_load(arc, base_out, sink - arrival))

    def forecast(pads, master):
        slew, added = parent["slew"], 0.0
        chain = list(pads) + [master]
        for index, pad in enumerate(pads):
            step, slew = arcs[pad](slew, arcs[chain[index + 1]].cap + WIRE_LOAD)
            added += step
        own, out = arcs[master](slew, load)
        shift = added + own - base_delay
        result = {}
        for leaf, (_, _, arrival, sink) in leaves_before.items():
            arc, leaf_load = leaf_loads[leaf]
            result[leaf] = (arrival + shift, sink + shift + arc(out, leaf_load)[0] - arc(base_out, leaf_load)[0])
        return result, out

    # what the tables missed for the chain in place, leaf by leaf, against the entry's own move
    entry_move = parent["arrival"] - before["arrival"]
    placed, _ = forecast(parent["pads"], parent["master"])
    errors = {leaf: (arrival - placed[leaf][0] - entry_move, sink - placed[leaf][1] - entry_move)
              for leaf, (_, _, arrival, sink) in parent["leaves"].items()}
    choices, slews = {}, {}
    for configuration in configurations:
        raw, slews[configuration] = forecast(*configuration)
        choices[configuration] = {leaf: (raw[leaf][0] + entry_move + errors[leaf][0],
                                         raw[leaf][1] + entry_move + errors[leaf][1]) for leaf in raw}
    return choices, slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the slow corner's Liberty")
    parser.add_argument("--table", required=True, help="the tree as it stands")
    parser.add_argument("--first", required=True, help="the tree before any chain, from the first round")
    parser.add_argument("--edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--parasitics", required=True, help="what the arrivals were read on, for the report")
    parser.add_argument("--skew", type=float, required=True, help="the window of the sinks' arrivals, ns")
    parser.add_argument("--pad-cells", nargs="+", required=True, help="delay cells a chain may hold")
    parser.add_argument("--pad-length", type=int, required=True, help="delay cells in a chain at most")
    parser.add_argument("--buffer-cells", nargs="+", required=True, help="sizes a balanced buffer may take, strongest first")
    parser.add_argument("--gate-cell", required=True, help="the clock gate, whose arc stands for every gate's")
    parser.add_argument("--max-slew", type=float, help="output slew that a balanced buffer may not pass, ns")
    parser.add_argument("--enough", type=float,
                        help="a margin in the window that suffices: the fewest delay cells that give it are taken")
    parser.add_argument("--top-table", help="the level above as it stands: its buffers take delay cells at their inputs "
                        "in the same choice, so that each one's chain and its buffers' sizes are chosen together")
    parser.add_argument("--top-first", help="the level above before any chain")
    parser.add_argument("--measure-only", action="store_true")
    arguments = parser.parse_args()
    if not arguments.measure_only and not arguments.edits:
        sys.exit("clock tree balance: --edits is needed to balance")

    text = open(arguments.liberty).read()
    arcs = {master: Arc(text, master, "X", "A") for master in arguments.pad_cells + arguments.buffer_cells}
    gate_arc = Arc(text, arguments.gate_cell, "GCLK", "CLK")
    current = read_table(arguments.table)
    first = read_table(arguments.first)
    if set(current) != set(first):
        sys.exit("clock tree balance: the tables hold different buffers")

    def leaf_arc(master):
        if master not in arcs:
            arcs[master] = Arc(text, master, "X", "A")
        return arcs[master]

    # the sinks as they stand
    sinks = [sink for parent in current.values() for _, _, _, sink in parent["leaves"].values()]
    gate_pins = [arrival for parent in current.values() for _, kind, arrival, _ in parent["leaves"].values() if kind == "gate"]
    latest = max(sinks)
    earliest = min(sinks + gate_pins)
    gates = f"clock gates' clock pins {min(gate_pins):.3f} to {max(gate_pins):.3f} ns" if gate_pins else "no clock gates"
    report = [f"clock tree balance, {arguments.parasitics}, slow corner without derate: {len(current)} buffers, "
              f"{sum(len(parent['leaves']) for parent in current.values())} leaf drivers",
              f"sinks {min(sinks):.3f} to {latest:.3f} ns, {gates}, skew {latest - earliest:.3f} ns "
              f"against {arguments.skew:.3f} ns"]
    chains = collections.Counter((parent["pads"], parent["master"]) for parent in current.values())
    report.append("chains in place (delay cells / buffer): " + ", ".join(
        f"{'+'.join(pad.split('__')[-1] for pad in pads) or 'none'}/{master.split('__')[-1]} x{count}"
        for (pads, master), count in sorted(chains.items())))
    if arguments.measure_only:
        with open(arguments.report, "w") as file:
            file.write("\n".join(report) + "\n")
        print("\n".join(report))
        return

    chains = [pads for length in range(arguments.pad_length + 1)
              for pads in itertools.combinations_with_replacement(arguments.pad_cells, length)]
    configurations = [(pads, master) for pads in chains for master in arguments.buffer_cells]

    forecasts, slews = {}, {}
    for name in current:
        forecasts[name], slews[name] = foretell(current[name], first[name], arcs, gate_arc, leaf_arc, configurations)
    if arguments.max_slew:
        for name in current:
            fitting = {item: leaves for item, leaves in forecasts[name].items() if slews[name][item] <= arguments.max_slew}
            forecasts[name] = fitting or {item: forecasts[name][item] for item in forecasts[name]
                                          if item[1] == arguments.buffer_cells[0]}

    # the level above: each buffer's chain of delay cells (its size stays) moves all the buffers below it
    # by what the tables foretell for the entry pins of those buffers
    top_of, top_shifts, top_current = {}, {}, {}
    if arguments.top_table:
        # a buffer below is named by itself, whether its chain's first delay cell or the buffer takes the net
        def by_buffer(table):
            for entry in table.values():
                entry["leaves"] = {leaf.split("_pad")[0]: value for leaf, value in entry["leaves"].items()}
            return table
        tops = by_buffer(read_table(arguments.top_table))
        tops_first = by_buffer(read_table(arguments.top_first))
        for top, entry in tops.items():
            master = entry["master"]
            if master not in arcs:
                arcs[master] = Arc(text, master, "X", "A")
            choices, _ = foretell(entry, tops_first[top], arcs, gate_arc, leaf_arc, [(pads, master) for pads in chains])
            now = choices[(entry["pads"], master)]
            top_current[top] = (entry["pads"], master)
            top_shifts[top] = {configuration: sum(choices[configuration][leaf][0] - now[leaf][0] for leaf in now) / len(now)
                               for configuration in choices}
            for below in entry["leaves"]:
                if below not in current:
                    sys.exit(f"clock tree balance: {below} below {top} is no balanced buffer")
                top_of[below] = top
        missing = set(current) - set(top_of)
        if missing:
            sys.exit(f"clock tree balance: {len(missing)} balanced buffers under no buffer of the level above")

    def shifted(name, configuration, shift):
        return {leaf: (arrival + shift, sink + shift) for leaf, (arrival, sink) in forecasts[name][configuration].items()}

    # the earliest latest sink that the choices allow
    def fastest(name):
        shifts = top_shifts[top_of[name]].values() if name in top_of else [0.0]
        return min(max(sink for _, sink in leaves.values()) + shift
                   for leaves in forecasts[name].values() for shift in shifts)
    target = max(fastest(name) for name in current)

    def margin(name, configuration, shift=0.0):
        worst = 1e9
        for leaf, (arrival, sink) in shifted(name, configuration, shift).items():
            kind = current[name]["leaves"][leaf][1]
            low = arrival if kind == "gate" else sink
            worst = min(worst, low - (target - arguments.skew), target - sink)
        return worst

    # the option with the widest margin; with a margin that suffices, the fewest delay cells among those
    # that reach it; ties go to the earlier option's order
    def pick(options, margin_of, cells_of, order_of):
        best = max(options, key=lambda item: (round(margin_of(item), 3), -cells_of(item), order_of(item)))
        if arguments.enough is not None:
            sufficing = [item for item in options if margin_of(item) >= arguments.enough]
            if sufficing:
                best = max(sufficing, key=lambda item: (-cells_of(item), round(margin_of(item), 3), order_of(item)))
        return best

    def choose(name, shift):
        return pick(list(forecasts[name]), lambda item: margin(name, item, shift), lambda item: len(item[0]),
                    lambda item: -arguments.buffer_cells.index(item[1]))

    # a buffer's entry cell, the first delay cell of its chain or the buffer itself, loads the level above
    def entry_cap(item):
        return arcs[item[0][0] if item[0] else item[1]].cap

    # each buffer of the level above takes the chain whose buffers below land best, with the fewest delay
    # cells among those that leave the margin asked for
    edits, margins, lows, highs = [], [], [], []
    shift_of = {name: 0.0 for name in current}
    if top_shifts:
        below = collections.defaultdict(list)
        for name, top in top_of.items():
            below[top].append(name)
        top_pads = 0
        for top, names in below.items():
            # a buffer below that changes its entry cell changes the load that this one drives: its delay
            # moves by the slope of its table, and the choice below is made again on that shift
            in_place = sum(entry_cap((current[name]["pads"], current[name]["master"])) for name in names)
            judged, final_shift = {}, {}
            for configuration, shift in top_shifts[top].items():
                moved = shift
                for _ in range(2):
                    chosen = [choose(name, moved) for name in names]
                    moved = shift + LOAD_SLOPE * (sum(entry_cap(item) for item in chosen) - in_place)
                chosen = [choose(name, moved) for name in names]
                final_shift[configuration] = moved
                judged[configuration] = (min(margin(name, item, moved) for name, item in zip(names, chosen)),
                                         len(configuration[0]) + sum(len(item[0]) for item in chosen))
            best = pick(list(judged), lambda item: judged[item][0], lambda item: judged[item][1], lambda item: 0)
            for name in names:
                shift_of[name] = final_shift[best]
            top_pads += len(best[0])
            if best != top_current[top]:
                edits.append(f"tree_pad {top} {best[1]} {{{' '.join(best[0])}}}")
        report.append(f"level above: {len(below)} buffers, {top_pads} delay cells chosen")
    for name, parent in current.items():
        best = choose(name, shift_of[name])
        margins.append(margin(name, best, shift_of[name]))
        for leaf, (arrival, sink) in shifted(name, best, shift_of[name]).items():
            lows.append(arrival if current[name]["leaves"][leaf][1] == "gate" else sink)
            highs.append(sink)
        if best != (parent["pads"], parent["master"]):
            edits.append(f"tree_pad {name} {best[1]} {{{' '.join(best[0])}}}")
    report.append(f"latest sink aimed at {target:.3f} ns; {len(edits)} buffers get a new chain or size; foreseen "
                  f"margins in the window {min(margins):+.3f} to {max(margins):+.3f} ns, "
                  f"{sum(1 for value in margins if value < 0)} buffers outside; foreseen sinks {min(lows):.3f} to "
                  f"{max(highs):.3f} ns, skew {max(highs) - min(lows):.3f} ns")
    with open(arguments.edits, "w") as file:
        file.write("# generated by scripts/clock_tree_balance.py\n" + "\n".join(edits) + "\n")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
