#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

CHECK = "ten-switch-timed"
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__(s|e|se)?df[a-z]+_\d+")


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def depth_change(line):
    plain = re.sub(r"\\.", "", line)
    return plain.count("(") - plain.count(")")


def read_table(path, columns):
    try:
        with open(path) as table:
            reader = csv.DictReader(table, delimiter="\t")
            if not reader.fieldnames or not set(columns) <= set(reader.fieldnames):
                fail(f"no {', '.join(columns)} columns in {path}")
            rows = list(reader)
    except OSError:
        fail(f"no {path}")
    for row in rows:
        if any(not row.get(column) for column in columns):
            fail(f"unparsed line in {path}: {row}")
    return rows


# rtl modules, their two-flop chains and their instances
def strip_source(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r'"(\\.|[^"\\])*"', '""', text)


def skip_parentheses(text, position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def generate_scopes(body):
    """Scope prefix at each labelled begin and end, in source order."""
    loops = {match.start(1) for match in
             re.finditer(r"\bfor\s*\((?:[^()]|\([^()]*\))*\)\s*(begin)\b", body)}
    events = []
    stack = []
    for match in re.finditer(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b", body):
        if match.group(0).startswith("begin"):
            label = match.group(2)
            if label and match.start() in loops:
                label += "[*]"
            stack.append(label)
        elif stack:
            stack.pop()
        events.append((match.end(), ".".join(part for part in stack if part)))
    return events


def scope_at(events, position):
    scope = ""
    for end, current in events:
        if end > position:
            break
        scope = current
    return scope


def read_modules(files):
    modules = {}
    for path in files:
        try:
            text = strip_source(open(path).read())
        except OSError:
            fail(f"no RTL file {path}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    if not modules:
        fail("no module in the RTL files")

    parsed = {}
    for name, body in modules.items():
        stages = sorted({f"{match.group(1)}stage1{match.group(2)}" for match in
                         re.finditer(r"\b(\w*?)stage2(\w*)\s*<=\s*\1stage1\2\s*;", body)})
        events = generate_scopes(body)
        instances = []
        for match in re.finditer(r"\b(\w+)\s*(?=[#\w])", body):
            if match.group(1) not in modules:
                continue
            position = match.end()
            if body[position] == "#":
                opening = body.find("(", position)
                position = skip_parentheses(body, opening)
            child = re.match(r"\s*(\w+)\s*\(", body[position:])
            if child:
                scope = scope_at(events, match.start())
                instances.append((match.group(1), ".".join(filter(None, (scope, child.group(1))))))
        parsed[name] = (stages, instances)
    return parsed


def first_stages(modules, top):
    if top not in modules:
        fail(f"no module {top} in the RTL files")
    found = []
    pending = [(top, "")]
    while pending:
        module, path = pending.pop()
        stages, instances = modules[module]
        found += [(f"{path}.{stage}" if path else stage, module) for stage in stages]
        pending += [(child, f"{path}.{name}" if path else name) for child, name in instances]
    return sorted(found)


def netlist_flops(path):
    flops = []
    try:
        with open(path) as netlist:
            for line in netlist:
                match = re.match(r"\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", line)
                if match and FLOP_CELL.fullmatch(match.group(1)):
                    flops.append(match.group(2).lstrip("\\"))
    except OSError:
        fail(f"no netlist {path}")
    if not flops:
        fail(f"no flip-flop in {path}")
    return flops


def stages(args):
    if not args.files:
        fail("no RTL files")
    modules = read_modules(args.files)
    groups = first_stages(modules, args.top)
    if not groups:
        fail(f"no two-flop synchronizer under {args.top} in the RTL files")
    names = {name for name, _ in groups}

    # the crossings that name a first stage must name one that the rtl shows
    try:
        crossings = tomllib.load(open(args.crossings, "rb")).get("crossing", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"unreadable crossings in {args.crossings}: {error}")
    for crossing in crossings:
        for name in crossing.get("to", []):
            if re.search(r"stage1\w*$", name) and name not in names:
                fail(f"crossing target {name} in {args.crossings} is no first stage of a synchronizer in the RTL")

    # flops of each first stage in the netlist, e.g. u_a.u_sync.stage1[3]$_DFF_PN0_
    flops = netlist_flops(args.netlist)
    members = {}
    for name, _ in groups:
        pattern = re.compile(re.escape(name).replace(r"\[\*\]", r"\[\d+\]") + r"(\[\d+\])*\$_[A-Z0-9_]+_")
        members[name] = sorted(flop for flop in flops if pattern.fullmatch(flop))
    empty = [name for name, _ in groups if not members[name]]
    if empty:
        fail(f"no flop in {args.netlist} for the first stage {', '.join(empty)}")

    with open(args.table, "w") as table:
        table.write("first_stage\tmodule\tflops\n")
        for name, module in groups:
            table.write(f"{name}\t{module}\t{len(members[name])}\n")
    with open(args.flops, "w") as table:
        table.write("first_stage\tflop\n")
        for name, _ in groups:
            for flop in members[name]:
                table.write(f"{name}\t{flop}\n")


# sdf without the first stages' checks
def read_cells(lines):
    """Yield the SDF as chunks: header or footer lines, and whole CELL entries."""
    depth = 0
    cell = None
    for line in lines:
        if cell is None and depth == 1 and line.lstrip().startswith("(CELL"):
            cell = []
        if cell is not None:
            cell.append(line)
        else:
            yield None, [line]
        depth += depth_change(line)
        if cell is not None and depth == 1:
            yield cell_instance(cell), cell
            cell = None
    if depth != 0 or cell is not None:
        fail("the SDF ends inside an entry")


def cell_instance(cell):
    for line in cell:
        match = re.match(r"\s*\(INSTANCE\s*(\S*?)\s*\)", line)
        if match:
            return unescape(match.group(1))
    return None


def without_checks(cell):
    kept = []
    depth = 0
    skipping = False
    for line in cell:
        if not skipping and depth == 1 and line.lstrip().startswith("(TIMINGCHECK"):
            skipping = True
            start = depth
        if not skipping:
            kept.append(line)
        depth += depth_change(line)
        if skipping and depth == start:
            skipping = False
    return kept


def is_check(line):
    return re.match(r"\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW) ", line)


def prepare(args):
    untimed = {row["flop"] for row in read_table(args.first_stages, ("first_stage", "flop"))}
    required = {name: 0 for name in args.required}
    dropped = set()
    checks = 0
    removed = 0
    with open(args.sdf) as source, open(args.out, "w") as out:
        for instance, lines in read_cells(source):
            if instance in required:
                required[instance] += sum(1 for line in lines if "(IOPATH " in line)
            if instance in untimed:
                kept = without_checks(lines)
                if len(kept) < len(lines):
                    dropped.add(instance)
                removed += sum(1 for line in lines if is_check(line)) - sum(1 for line in kept if is_check(line))
                lines = kept
            checks += sum(1 for line in lines if is_check(line))
            out.writelines(lines)
    missing = [name for name, count in required.items() if count == 0]
    if missing:
        fail(f"no IOPATH entries in the SDF for {', '.join(missing)}")
    if dropped != untimed:
        lacking = sorted(untimed - dropped)
        fail(f"the SDF has no timing checks for {len(lacking)} of the first-stage flops: {', '.join(lacking)}")

    # sinks with the earliest and latest rising arrival
    sinks = []
    with open(args.sinks) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                sinks.append((float(row["rise"]), row["pin"]))
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed line in {args.sinks}: {row}")
    if len(sinks) < 2:
        fail(f"fewer than two sinks in {args.sinks}")
    sinks.sort()
    early, late = sinks[0], sinks[-1]
    with open(args.include, "w") as include:
        for label, (_, pin) in (("early", early), ("late", late)):
            instance, _, port = pin.rpartition("/")
            include.write(f"wire {label}_sink_clk = u_bench.dut.\\{instance} .{port};\n")
            include.write(f'localparam string {label.upper()}_SINK = "{pin}";\n')
    with open(args.summary, "w") as summary:
        summary.write("item\tvalue\n")
        for name, count in required.items():
            summary.write(f"iopath {name}\t{count}\n")
        summary.write(f"timing checks\t{checks}\n")
        summary.write(f"first-stage checks removed\t{removed}\n")
        summary.write(f"early sink\t{early[1]}\t{early[0]:.4f}\n")
        summary.write(f"late sink\t{late[1]}\t{late[0]:.4f}\n")
        summary.write(f"sinks\t{len(sinks)}\n")


def verdict(args):
    if args.status == 124:
        fail(f"timed out after {args.timeout} s")
    try:
        log = open(args.log, errors="replace").read()
    except OSError:
        fail(f"no log {args.log}")
    lines = re.findall(rf"^{CHECK} (?:PASS|FAIL).*$", log, re.M)
    if not lines:
        fail(f"no result, exit status {args.status}")
    result = lines[-1]

    # the phase table that the simulation writes at its end
    phases = read_table(args.phases, ("point", "pin", "shortest_high", "shortest_low"))
    if sorted(row["point"] for row in phases) != ["early sink", "late sink", "mux output"]:
        fail(f"no rows for the mux output and both sinks in {args.phases}")

    # violations by instance, against the simulator's own count
    try:
        total = int(open(args.total).read().split()[0])
    except (OSError, IndexError, ValueError):
        try:
            reason = open(args.total_reason).read().strip() or "no reason given"
        except OSError:
            reason = "no reason given"
        fail(f"incomplete simulation log, {reason}, {result}")
    first_stages = read_table(args.first_stages, ("first_stage", "flop"))
    allowed = {row["flop"] for row in first_stages}
    synchronizers = len({row["first_stage"] for row in first_stages})
    # the simulation's time of the end of power-up, in ns, and the violations report's time unit
    try:
        powered_up = float(open(args.powered_up).read().split()[0])
    except (OSError, IndexError, ValueError):
        fail(f"no power-up time in {args.powered_up}")
    if powered_up < 0:
        fail("the resets were never released after power-up")
    by_instance = {}
    rows = 0
    at_power_up = 0
    with open(args.violations) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "check" not in reader.fieldnames:
            fail(f"no instance and check columns in {args.violations}")
        for row in reader:
            if not row["instance"] or not row["check"]:
                fail(f"unparsed line in {args.violations}: {row}")
            try:
                time = float(row["t"]) * args.report_unit
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed time in {args.violations}: {row}")
            rows += 1
            if time < powered_up:
                at_power_up += 1
                continue
            name = row["instance"]
            if name.startswith(args.scope + "."):
                name = name[len(args.scope) + 1:]
            key = (name, row["check"].lstrip("$"))
            by_instance[key] = by_instance.get(key, 0) + 1
    if rows != total:
        fail(f"{rows} violations in {args.violations} against {total} counted by the simulator")
    on_first_stages = sum(count for (name, _), count in by_instance.items() if name in allowed)
    elsewhere = rows - at_power_up - on_first_stages
    with open(args.report, "w") as report:
        report.write("instance\tcheck\tviolations\tfirst_stage\n")
        for (name, check), count in sorted(by_instance.items(), key=lambda item: (-item[1], item[0])):
            report.write(f"{name}\t{check}\t{count}\t{'yes' if name in allowed else 'no'}\n")

    passed = result.startswith(f"{CHECK} PASS:") and elsewhere == 0 and args.status == 0
    figures = result.split(":", 1)[1].strip() if ":" in result else ""
    problems = result.split(":", 1)[0][len(f"{CHECK} FAIL"):] if result.startswith(f"{CHECK} FAIL") else ""
    if args.status != 0:
        problems += f", exit status {args.status}"
    if elsewhere:
        listed = sorted({f"{name} {check}" for (name, check) in by_instance if name not in allowed})
        shown = ", ".join(listed[:5]) + (f" and {len(listed) - 5} more" if len(listed) > 5 else "")
        problems += f", {elsewhere} timing-check violations outside the first stages ({shown})"
    figures += (f", {elsewhere} timing-check violations outside the first stages and {on_first_stages} on the"
                f" {len(allowed)} first-stage flops of {synchronizers} synchronizers, whose checks were removed,"
                f" after power-up at {powered_up:.3f} ns; {at_power_up} before it, not judged")
    print(f"{CHECK} {'PASS' if passed else 'FAIL' + problems}: {args.corner}, {figures}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    derive = commands.add_parser("stages")
    derive.add_argument("--top", required=True)
    derive.add_argument("--netlist", required=True)
    derive.add_argument("--crossings", required=True)
    derive.add_argument("--table", required=True)
    derive.add_argument("--flops", required=True)
    derive.add_argument("files", nargs="*")
    first = commands.add_parser("prepare")
    first.add_argument("--sdf", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--first-stages", required=True)
    first.add_argument("--required", action="append", default=[])
    first.add_argument("--sinks", required=True)
    first.add_argument("--include", required=True)
    first.add_argument("--summary", required=True)
    second = commands.add_parser("verdict")
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    second.add_argument("--timeout", required=True)
    second.add_argument("--total", required=True)
    second.add_argument("--total-reason", required=True)
    second.add_argument("--violations", required=True)
    second.add_argument("--scope", required=True)
    second.add_argument("--first-stages", required=True)
    second.add_argument("--phases", required=True)
    second.add_argument("--powered-up", required=True)
    second.add_argument("--report-unit", type=float, required=True, help="ns per time unit of the violations report")
    second.add_argument("--report", required=True)
    second.add_argument("--corner", required=True)
    args = parser.parse_args()
    {"stages": stages, "prepare": prepare, "verdict": verdict}[args.command](args)


if __name__ == "__main__":
    main()
