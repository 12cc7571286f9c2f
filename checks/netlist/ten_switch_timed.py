#!/usr/bin/env python3
import argparse
import csv
import re
import sys

CHECK = "ten-switch-timed"


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def depth_change(line):
    plain = re.sub(r"\\.", "", line)
    return plain.count("(") - plain.count(")")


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


def prepare(args):
    untimed = set(args.untimed)
    required = {name: 0 for name in args.required}
    dropped = set()
    checks = 0
    with open(args.sdf) as source, open(args.out, "w") as out:
        for instance, lines in read_cells(source):
            if instance in required:
                required[instance] += sum(1 for line in lines if "(IOPATH " in line)
            if instance in untimed:
                kept = without_checks(lines)
                if len(kept) < len(lines):
                    dropped.add(instance)
                lines = kept
            checks += sum(1 for line in lines if re.match(r"\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW) ", line))
            out.writelines(lines)
    missing = [name for name, count in required.items() if count == 0]
    if missing:
        fail(f"no IOPATH entries in the SDF for {', '.join(missing)}")
    if dropped != untimed:
        fail(f"no timing checks in the SDF for {', '.join(sorted(untimed - dropped))}")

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
    with open(args.summary, "w") as summary:
        summary.write("item\tvalue\n")
        for name, count in required.items():
            summary.write(f"iopath {name}\t{count}\n")
        summary.write(f"timing checks\t{checks}\n")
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

    # violations by instance, against the simulator's own count
    try:
        total = int(open(args.total).read().split()[0])
    except (OSError, IndexError, ValueError):
        try:
            reason = open(args.total_reason).read().strip() or "no reason given"
        except OSError:
            reason = "no reason given"
        fail(f"incomplete simulation log, {reason}, {result}")
    by_instance = {}
    rows = 0
    with open(args.violations) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "check" not in reader.fieldnames:
            fail(f"no instance and check columns in {args.violations}")
        for row in reader:
            if not row["instance"] or not row["check"]:
                fail(f"unparsed line in {args.violations}: {row}")
            name = row["instance"]
            if name.startswith(args.scope + "."):
                name = name[len(args.scope) + 1:]
            key = (name, row["check"].lstrip("$"))
            by_instance[key] = by_instance.get(key, 0) + 1
            rows += 1
    if rows != total:
        fail(f"{rows} violations in {args.violations} against {total} counted by the simulator")
    allowed = sum(count for (name, _), count in by_instance.items() if name in args.allowed)
    counted = rows - allowed
    with open(args.report, "w") as report:
        report.write("instance\tcheck\tviolations\tallowed\n")
        for (name, check), count in sorted(by_instance.items(), key=lambda item: (-item[1], item[0])):
            report.write(f"{name}\t{check}\t{count}\t{'yes' if name in args.allowed else 'no'}\n")

    passed = result.startswith(f"{CHECK} PASS:") and counted == 0 and args.status == 0
    figures = result.split(":", 1)[1].strip() if ":" in result else ""
    problems = result.split(":", 1)[0][len(f"{CHECK} FAIL"):] if result.startswith(f"{CHECK} FAIL") else ""
    if args.status != 0:
        problems += f", exit status {args.status}"
    if counted:
        instances = len({name for (name, _) in by_instance if name not in args.allowed})
        problems += f", {counted} timing-check violations on {instances} instances"
    figures += f", {counted} timing-check violations ({allowed} on the select synchronizers' first stages, unchecked)"
    print(f"{CHECK} {'PASS' if passed else 'FAIL' + problems}: {args.corner}, {figures}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--sdf", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--untimed", action="append", default=[])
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
    second.add_argument("--allowed", action="append", default=[])
    second.add_argument("--report", required=True)
    second.add_argument("--corner", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else verdict(args)


if __name__ == "__main__":
    main()
