"""Port arcs of the timing models against flat timing of the routed block."""
import argparse
import math
import re
import sys

import liberty

DROPPED = {"set_input_delay", "set_output_delay", "set_driving_cell", "set_clock_uncertainty"}
KEPT = {"current_design", "create_clock", "set_propagated_clock", "set_disable_timing", "set_max_delay",
        "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis", "set_timing_derate",
        "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_load", "set_clock_groups"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}


class Unreadable(Exception):
    pass


def statements(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


# clocks, ports' clocks and loads, derates and excepted ports of one mode's hand-off constraints
def read_constraints(path):
    found = {"periods": {}, "clocks": {}, "loads": {}, "derates": {}, "excepted": set(), "clock_ports": set(),
             "kept": []}
    for number, line in statements(path):
        command = line.split()[0]
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
        if command not in DROPPED | KEPT:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:100]}")
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed clock: {line}")
            found["periods"][match.group(1)] = float(match.group(2))
            found["clock_ports"].add(match.group(3))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\]", line)
            if not match or len(ports) != 1:
                raise Unreadable(f"{path}:{number}: unparsed port delay: {line[:100]}")
            found["clocks"].setdefault(ports[0], set()).add((match.group(1), match.group(2)))
        elif command == "set_load":
            match = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed load: {line}")
            found["loads"][match.group(2)] = float(match.group(1))
        elif command == "set_timing_derate" and re.fullmatch(r"set_timing_derate -(early|late) \S+", line):
            side, value = line.split()[1:]
            found["derates"][side[1:]] = float(value)
        elif command in EXCEPTIONS:
            found["excepted"].update(ports)
        if command in KEPT:
            found["kept"].append(line)
    if not found["periods"] or set(found["derates"]) != {"early", "late"}:
        raise Unreadable(f"{path}: no clocks, or no early and late derate")
    return found


def prepare(options):
    constraints = read_constraints(options.constraints)
    lines = list(constraints["kept"])
    for port, clocks in sorted(constraints["clocks"].items()):
        for direction, clock in sorted(clocks):
            lines.append(f"set_{direction}_delay 0 -add_delay -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    lines.append("set_input_transition 0 [all_inputs]")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_flat(path):
    found = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[0] != ["port", "direction", "slack_max", "slack_min"]:
        raise Unreadable(f"{path}: no header")
    for row in rows[1:]:
        if len(row) != 4:
            raise Unreadable(f"{path}: unparsed line: {row}")
        values = []
        for text in row[2:]:
            value = float(text) if re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", text) else math.inf
            values.append(value if abs(value) < 1e20 else math.inf)
        found[row[0]] = (row[1], *values)
    return found


# the model's arcs of each port, at clock and data transitions of 0 and the constraints' load on outputs
def read_arcs(path, loads):
    library = liberty.parse(path)
    templates = liberty.templates_of(library)
    cell = library.find("cell")[0]
    pins = [group for group in cell.groups if group.kind == "pin"]
    pins += [member for bus in cell.find("bus") for member in bus.find("pin")]
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                raise Unreadable(f"{path}: {name} has a {kind} arc, which the check does not read")
            if kind == "rising_edge":
                kind = "output_min" if "sdf_cond" in timing.attributes else "output_max"
            values = []
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                axes, template, rows = liberty.table(table, templates)
                # the model's output pin carries the block's own port wire as its capacitance, which the
                # top counts into the net with its load, so the table's first load is that wire
                own = pin.attributes.get(f"{table.kind[5:]}_capacitance", pin.attributes.get("capacitance", "0"))
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                         "total_output_net_capacitance": loads.get(name, 0.0) + float(own)}
                variables = [variable for variable in template["variables"] if variable]
                if any(variable not in point for variable in variables):
                    raise Unreadable(f"{path}: {name} {kind}: table axis {variables}")
                values.append(liberty.lookup(axes, rows, *[point[variable] for variable in variables]))
            if not values:
                raise Unreadable(f"{path}: {name} {kind} arc without tables")
            value = min(values) if kind == "output_min" else max(values)
            arcs.setdefault(name, {})[(kind, clock)] = value
    return arcs


def compare(options):
    rows = []
    faults = []
    skipped = {}
    for mode, corner, model, flat_path, constraints_path in zip(*[iter(options.runs)] * 5):
        constraints = read_constraints(constraints_path)
        flat = read_flat(flat_path)
        arcs = read_arcs(model, constraints["loads"])
        late, early = constraints["derates"]["late"], constraints["derates"]["early"]
        for port, (direction, slack_max, slack_min) in sorted(flat.items()):
            if port in constraints["clock_ports"]:
                continue
            clocks = constraints["clocks"].get(port, set())
            if port in constraints["excepted"] or len(clocks) != 1:
                reason = "path exceptions" if port in constraints["excepted"] else f"{len(clocks)} clocks"
                skipped.setdefault((mode, reason), set()).add(re.sub(r"\[\d+\]$", "", port))
                continue
            (_, clock), = clocks
            period = constraints["periods"][clock]
            model_arcs = arcs.get(port, {})
            if direction == "input":
                pairs = [("setup", model_arcs.get(("setup_rising", clock)), period - slack_max),
                         ("hold", model_arcs.get(("hold_rising", clock)), -slack_min)]
            elif direction == "output":
                maximum = model_arcs.get(("output_max", clock))
                minimum = model_arcs.get(("output_min", clock))
                pairs = [("clock to output, late", None if maximum is None else maximum * late, period - slack_max),
                         ("clock to output, early", None if minimum is None else minimum * early, slack_min)]
            else:
                faults.append(f"{mode} {corner} {port}: direction {direction}")
                continue
            for kind, model_value, flat_value in pairs:
                timed = math.isfinite(flat_value)
                if model_value is None and not timed:
                    continue
                group = re.sub(r"\[\d+\]$", "", port)
                if model_value is None or not timed:
                    faults.append(f"{mode} {corner} {port} {kind}: {'no model arc' if timed else 'untimed in flat timing'}")
                    continue
                difference = model_value - flat_value
                rows.append((mode, corner, group, kind, port, model_value, flat_value, difference))
                # a model that asks more than flat timing costs the top margin, one that asks less hides a
                # miss; the early clock-to-output asks more when it is earlier
                pessimism = -difference if kind == "clock to output, early" else difference
                if pessimism < -options.tolerance or pessimism > options.pessimism:
                    faults.append(f"{mode} {corner} {port} {kind}: model {model_value:.3f} ns, "
                                  f"flat {flat_value:.3f} ns, {difference * 1000:+.0f} ps")

    # the worst difference of each port group, arc kind, mode and corner
    worst = {}
    for row in rows:
        key = row[:4]
        if key not in worst or abs(row[7]) > abs(worst[key][7]):
            worst[key] = row
    lines = [f"{'mode':10} {'corner':6} {'group':16} {'arc':24} {'port':20} {'model':>8} {'flat':>8} {'diff ps':>8}"]
    for key in sorted(worst):
        mode, corner, group, kind, port, model_value, flat_value, difference = worst[key]
        lines.append(f"{mode:10} {corner:6} {group:16} {kind:24} {port:20} {model_value:8.3f} {flat_value:8.3f} "
                     f"{difference * 1000:+8.1f}")
    largest = max((abs(row[7]) for row in rows), default=0.0)
    verdict = "FAIL" if faults or not rows else "PASS"
    summary = (f"handoff arcs {verdict}: {len(rows)} arcs of {len(options.runs) // 5} models against flat timing, "
               f"largest difference {largest * 1000:.1f} ps, tolerance {options.tolerance * 1000:.0f} ps optimistic "
               f"and {options.pessimism * 1000:.0f} ps pessimistic, "
               f"{len(faults)} faults")
    notes = [f"not compared in {mode} ({reason}): {' '.join(sorted(groups))}" for (mode, reason), groups in sorted(skipped.items())]
    with open(options.report, "w") as handle:
        handle.write(summary + "\n\n" + "\n".join(faults + [""] + lines + [""] + notes) + "\n")
    print(summary)
    for fault in faults[:10]:
        print("  " + fault)
    if verdict == "FAIL":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    flat = commands.add_parser("prepare")
    flat.add_argument("constraints")
    flat.add_argument("output")
    check = commands.add_parser("compare")
    check.add_argument("--report", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="optimistic error allowed, ns")
    check.add_argument("--pessimism", type=float, required=True, help="pessimistic error allowed, ns")
    check.add_argument("runs", nargs="+", help="mode corner model flat.tsv constraints, repeated")
    options = parser.parse_args()
    try:
        if options.command == "prepare":
            prepare(options)
        else:
            if len(options.runs) % 5:
                sys.exit("handoff arcs FAIL: runs come in fives")
            compare(options)
    except (Unreadable, liberty.ParseError, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"handoff arcs FAIL: cannot read the views: {error}")


if __name__ == "__main__":
    main()
