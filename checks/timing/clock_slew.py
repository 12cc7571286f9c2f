#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from clock_pins import Unreadable, parse_runs, read_pins

LIMIT = re.compile(r"set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) (\S+) "
                   r"(\[current_design\]|\[get_ports \{([^}]*)\}\]|\[get_clocks \{([^}]*)\}\])")


def read_limits(folder):
    """Slew limits as the timer wrote them back: (scope, names, transitions, value)."""
    path = Path(folder) / "constraints.sdc"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    limits = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set_max_transition"):
            continue
        match = LIMIT.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"{path} line {number} unread: {line}")
        flags, value, target, ports, clocks = match.groups()
        transitions = {edge for edge in ("rise", "fall") if f"-{edge}" in flags} or {"rise", "fall"}
        if ports is not None:
            limits.append(("port", set(ports.split()), transitions, float(value)))
        elif clocks is not None:
            # a clock's data-path limit does not reach its tree
            if "-data_path" in flags and "-clock_path" not in flags:
                continue
            limits.append(("clock", set(clocks.split()), transitions, float(value)))
        else:
            limits.append(("design", set(), transitions, float(value)))
    return limits


def limit_of(name, pin, transition, limits):
    found = []
    for scope, names, transitions, value in limits:
        if transition not in transitions:
            continue
        if scope == "design" or scope == "port" and pin["kind"] == "port" and name in names \
                or scope == "clock" and names & pin["clocks"]:
            found.append(value)
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("runs", nargs="+", help="MODE:CORNER:FOLDER")
    arguments = parser.parse_args()

    rows, faults, over = [], [], []
    timed = {}
    try:
        runs = parse_runs(arguments.runs)
        for mode, corner, folder in runs:
            pins = read_pins(folder)
            limits = read_limits(folder)
            worst = None
            count = 0
            for name, pin in pins.items():
                timed.setdefault(corner, {}).setdefault(name, False)
                if not pin["clocks"]:
                    continue
                timed[corner][name] = True
                count += 1
                for transition in ("rise", "fall"):
                    limit = limit_of(name, pin, transition, limits)
                    if limit is None:
                        raise Unreadable(f"{mode} {corner}: no slew limit applies to {name}")
                    slew = pin["slew"][transition]
                    if worst is None or slew - limit > worst[0] - worst[1]:
                        worst = (slew, limit, name, transition)
                    if slew > limit:
                        over.append((slew - limit, mode, corner, name, transition, slew, limit))
            if worst is None:
                raise Unreadable(f"{mode} {corner}: no clock reaches any tree pin")
            rows.append((mode, corner, count, *worst))
        for corner, names in timed.items():
            never = sorted(name for name, seen in names.items() if not seen)
            if never:
                faults.append(f"{len(never)} tree pins carry a clock in no mode at {corner}, such as {never[0]}")
    except (Unreadable, ValueError) as error:
        faults.append(f"cannot measure: {error}")
    over.sort(reverse=True)
    if over:
        faults.append(f"{len({entry[3] for entry in over})} pins over their limit in {len({entry[1:3] for entry in over})} mode-corner runs")

    with open(arguments.report, "w") as report:
        report.write(f"clock-path slew, parasitics: {arguments.parasitics}\n\n")
        report.write(f"{'mode':10} {'corner':13} {'pins':>6} {'slew':>7} {'limit':>7}  worst pin\n")
        for mode, corner, count, slew, limit, name, transition in rows:
            report.write(f"{mode:10} {corner:13} {count:6} {slew:7.3f} {limit:7.3f}  {name} ({transition})\n")
        if over:
            report.write("\npins over their limit, worst first\n")
            for _, mode, corner, name, transition, slew, limit in over[:200]:
                report.write(f"{mode} {corner} {name} {transition} {slew:.3f} > {limit:.3f}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")

    verdict = "FAIL" if faults else "PASS"
    figures = []
    if rows:
        slew, limit, mode, corner, name = max(((row[3], row[4], row[0], row[1], row[5]) for row in rows),
                                              key=lambda item: item[0] - item[1])
        figures.append(f"worst {slew:.3f} ns against {limit:.3f} ns at {name} ({mode} {corner}), "
                       f"{len(rows)} mode-corner runs")
    print(f"clock slew {verdict}: " + "; ".join(figures + faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
